spare: gate read on spare_999_nand2_1, 5.0 um from its pins
