include = "signoff/mdd.common.toml"
design = "design.json"

# The timing audit of func at SS, a search from each of 1,905 ports before and after the exceptions, took 35
# minutes of its one-hour time-out in run 62, and ran out on a host 1.9 times slower. Three times every time-out
# leaves room for a host twice as slow whose cores the other checks share.
patience = 3

[files]
synth = "build/syn/mdd.v"
def = "build/pnr/results/asap7/mdd/base/7_eco.def"
gds = "build/pnr/results/asap7/mdd/base/7_eco.gds"

# faults special to this design, each planted in a copy of the project and its build
[[fault]]
patch = "tests/faults/capture_one_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/walker_fixed_length.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/walker_next_tail.patch"
fails = "bench"

# the routed DEF is damaged in place, as an ECO stage that ignored the cell list would leave it
[[fault]]
name = "offlist_cell_after_eco"
build = "python3 tests/faults/offlist_eco.py build/pnr/results/asap7/mdd/base/7_eco.def"
command = "make check-cells DESIGN=build/pnr/results/asap7/mdd/base/7_eco.def"
says = "off the list 1 instances"
needs = ["build/pnr/results/asap7/mdd/base/7_eco.def"]

# hand-off views that integration reads without a build
[[rebuilt]]
committed = "views/mdd.lef"
built = "build/views/mdd.lef"

[[rebuilt]]
committed = "views/mdd_*.lib"
built = "build/views/mdd_*.lib"
