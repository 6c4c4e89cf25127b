package sram_check_pkg;

  // the scan test fills every macro, shifts, then has each one compare its words
  event load;
  event compare;
  int loaded;
  int compared;
  int changed_words;

  function automatic logic [63:0] word_pattern(int address, int instance_key);
    logic [63:0] value;
    value = 64'h9e37_79b9_7f4a_7c15 * (64'(address) + 64'd1);
    value = value ^ (value >> 29) ^ (64'(instance_key) << 17);
    return value;
  endfunction

endpackage
