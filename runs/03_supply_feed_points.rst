Supply feed points and static IR drop
=====================================

Run 7's routed database (``7_eco.def``), 110,865 cells. The grid has M1 and M2 rails, M9 straps 0.6 um wide that
alternate the nets every 2.7 um, and M8 straps only across the SRAM row. Sign-off's limit is 3% a rail.

Sign-off's power and IR checks take their activity from the bench's workload run, which fails on the RTL as on
the final netlist (``ERROR reference, cycle 26926: feed 1 record differs``), so both checks stop there in a
whole run. The figures below come from a probe configuration outside the repository that differs from
``signoff/mdd.toml`` only in ``[power] workload = "test=model_cases"``, a run that passes. They are estimates:
that run is lighter than the workload, and the SRAMs have typical views only.

Bump pads alone
---------------

The first model put the chip's bumps 50 um apart on each rail, the VSS array offset by half a pitch, each bump
on a 16 um pad joining the M9 straps of its rail under it::

    fail drop/VDD: 12.37 % (at most 3), 86.6 mV at u_feed_a.u_schema.u_ram (6.34, 23.328)
    fail drop/VSS: 15.823 % (at most 3), 111 mV at u_feed_b.u_schema.u_ram (242.546, 22.944)

The M9 straps run north to south, and outside the SRAM row no supply layer runs across them. An M9 strap that no
pad covers reaches a bump only through the M2 rails, and two thirds of them are so. The worst points are the
corner SRAMs, which have no rails under them, 35 um from the nearest VSS pad column.

Narrow M8 straps over rails of their own net, every 11 rows, were tried to spread the current across the M9
straps. The grid generator then found 44 rail channels it could not repair (``PDN-0179 Unable to repair all
channels``) and the layout was not built; a second grid of M8 and M9 alone removed M9 straps as floating.

Bump rows
---------

On a flip-chip die the bumps sit on the redistribution layer, which runs a strap of the rail along each bump row
and vias down onto the top metal. The feed points are now the crossings of those straps with the block's M9
straps of the same rail, with the bumps 40 um apart on each rail and the rows of the two rails alternating every
20 um, centred on the die (``flow/power_sources.py``). The straps' own drop belongs to the chip's share of the
supply budget.

========================  ==========  ==========  ======================
feed model                VDD         VSS         source
========================  ==========  ==========  ======================
pads, 50 um a rail        12.37%      15.82%      sign-off probe, 81 mW
pads, 50 um a rail        8.01%       16.50%      flow, 119 mW
rows, 50 um a rail        2.66%       1.87%       flow, 119 mW
rows, 40 um a rail        1.31%       1.60%       flow, 119 mW
rows, 40 um a rail        1.26% max   1.26% max   sign-off probe, 81 mW
========================  ==========  ==========  ======================

Sign-off's probe reports only its worse rail, 1.26% (8.8 mV), for both items.
The flow's figures come from its own drop analysis with an input activity of 0.2 and 0.9 mW on each SRAM. Of
sign-off's 81.3 mW, 57.5 mW are the SRAMs' (Liberty's internal power and the 0.9 mW a macro).

Open
----

The block relies on the chip's redistribution straps above it, at 40 um or less on each rail, to spread its
supply current. Without them, or with bumps on pads only, the grid needs a horizontal supply layer of its own
over the logic, which the grid generator refused in the form tried here. The whole run's power and IR checks
wait on the bench's workload.
