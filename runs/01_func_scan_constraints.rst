Scan ports and chains in functional mode
========================================

Runs 1 and 2, on the synthesized netlist of 92,775 cells, through global placement (``make layout-ci``).

Failure
-------

The layout gate stopped on 35 unconstrained endpoints::

    FAIL timing setup: Warning: There are 35 unconstrained endpoints.
    FAIL timing setup:   scan_out[0]
    ...
    FAIL timing setup:   u_ahb_bridge.hrdata_q[0]$_DFF_P_/SI
    FAIL timing setup:   u_bridge_reset_sync.stage1_q$_DFF_P_/D
    FAIL timing setup:   u_cap_pipe.west_q[292]$_DFF_P_/SI

They were the 16 scan outputs, the SI pin at the head of each of the 16 chains and the first stages of the three
reset synchronizers. The early sign-off run had also flagged the lockup latch's path from hclk into a clk flop's
SI pin as a crossing without a bound, and the false paths from ``scan_in`` and to ``scan_out`` as matching no path.

Diagnosis
---------

In functional mode the scan ports had no port delay, so nothing timed the chain ends, and a false path from a
port without a delay matches no path. The false path into every SI pin also removed the bound on the one
crossing in the chains, the lockup latch from the hclk flops into the clk flops. The reset synchronizers are
different: their only path starts at an unclocked port and is bounded by ``set_max_delay``, which
``check_setup`` still lists, while sign-off counts it as constrained ("timed by set_max_delay alone").

Fix
---

* ``scan_in`` and ``scan_out`` get half a core period outside in functional mode (620 ps, the record ports'
  budget) on the clock of the flop at their end of the chain. The flop is found through the port's buffer and any
  repeaters, so the constraint holds before stitching (the ports reach nothing), after it, and after hold repair
  puts buffers on the chain ends. ``scan_in[2]`` leads the chain with the hclk flops and is timed to hclk.
* The false paths on the scan ports and into the SI pins are gone; the chains are timed as paths of their own
  clock. The lockup latch gets ``set_max_delay 1241 -ignore_clock_latency`` and ``set_false_path -hold``, like the
  bridge's crossings, only where the stitching has made it.
* The flow reads the constraints again after stitching (``3_place.sdc``).
* The layout gate passes an endpoint that ``check_setup`` lists when a constrained path to it exists.
  Run on the old constraints it still fails (21 failures, scan outputs and chain heads).
* ``signoff/mdd.toml`` gives the scan ports their functional budget, ``[0, 0.62]`` ns.

Results
-------

===================================  ==============  ==============
check                                run 1           run 2
===================================  ==============  ==============
unconstrained endpoints              35              0 (3 bounded)
check_floorplan                      not reached     83 of 83
signoff --early on 3_3_place_gp.def  FAIL (sdc)      PARTIAL, 5 passed
signoff --early on 2_floorplan.def   not run         PARTIAL, 5 passed
===================================  ==============  ==============

Not checked here: the crossings check, which only a whole sign-off run makes, on the lockup latch's path.
