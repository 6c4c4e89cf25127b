include = "signoff/mdd.common.toml"
name = "mdd-rev01"

# Metal revision 0x01: release 1.3's routed layout with the change's description applied by the metal-only ECO
# stage. The design description is the change's, generated into the build folder with the patched RTL and
# testbench, so that the project's own stay release 1.3's.
design = "build/eco/rev01/design.json"

# as for the release, whose audits of the constraints take most of an hour on this size
patience = 3

[files]
synth = "build/eco/rev01/syn/mdd.v"
def = "build/pnr/results/asap7/mdd/rev01/rev01.def"
gds = "build/pnr/results/asap7/mdd/rev01/rev01.gds"

# Only the metal layers below the supply straps may change: every cell stays where it was, fill included, and the
# spares and ties that the change takes are rewired in M1 to M7 and V1 to V6.
[frozen]
start = "build/pnr/results/asap7/mdd/base/7_eco.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]

# the change's own targets
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.125

[[goal]]
figure = "hold_slack_ns"
min = 0.015

[[goal]]
figure = "power_mw"
max = 99.4

[[goal]]
figure = "ir_drop_pct"
max = 3.0

# the status bit set by the wrong counter's step register; the layout is made again from the damaged description
[[fault]]
patch = "tests/faults/rev01_set_term.patch"
build = "make change-layout"
fails = "equiv"
needs = ["build/pnr/results/asap7/mdd/base/7_eco.def", "build/pnr/results/asap7/mdd/base/7_eco.odb"]

# the revision's hand-off views
[[rebuilt]]
committed = "views/rev01/mdd.lef"
built = "build/views-rev01/mdd.lef"

[[rebuilt]]
committed = "views/rev01/mdd_*.lib"
built = "build/views-rev01/mdd_*.lib"
