include = "signoff/mdd.common.toml"

# The timing audit of func at SS, a search from each of 1,905 ports before and after the exceptions, took 35
# minutes of its one-hour time-out in run 62, and ran out on a host 1.9 times slower. Three times every time-out
# leaves room for a host twice as slow whose cores the other checks share.
patience = 3

[files]
synth = "build/syn/mdd.v"
def = "build/pnr/results/asap7/mdd/base/7_eco.def"
gds = "build/pnr/results/asap7/mdd/base/7_eco.gds"
