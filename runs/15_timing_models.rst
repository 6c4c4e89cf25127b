Run 15: timing models and hand-off constraints
==============================================

The timing models of the hand-off views were written from a copy of
``constraints/func.sdc`` without its ``set_driving_cell`` line. The model
writer of the layout tool keeps no exception that names a ``-to`` or
``-through`` point, and warns of it in every model log. The reset exceptions were therefore lost, and ``rst_n`` had a setup and a
hold arc against ``clk``, and ``hresetn`` against both clocks, although
each enters only the first stage of a synchronizer. No model was written
for shift mode, and the hand-off SDC files were plain copies of the
project's constraints, which source the sign-off command's helper for the
mean clock arrival.

Cause and fix
-------------

``make views`` now resolves each mode's constraints on the final layout
(``flow/views_sdc.tcl``). It loads the three corners and their parasitics
at once, sources the project's file and records every constraint command
that the file gives at its own level, with each object by name. The
records are written as ``mdd_func.sdc`` and ``mdd_shift.sdc`` in the order
of the project's file, with the comments of each paragraph, so that every
exception keeps its written reason. A port delay names the register clock
pin that stands for the mean arrival of its clock at every corner (for
``clk`` in run 15 ``u_rec_out.queue_q[701]$_DFFE_PP_/CLK``, for ``hclk``
``u_ahb_bridge.fabric_wdata_q[10]$_DFFE_PP_/CLK``). Neither file sources
anything, which make checks.

The same records give the constraints that the models are written from
(``work/MODE_model.sdc``). They leave out ``set_driving_cell``, so that the
clock port's driver counts into no arc, and they turn each exception from
an input port into a false path from that port, which the model writer
keeps. The generator stops when such a port reaches any endpoint that is
not named by its exception, so the false path removes nothing else.
Each of the six models is written in a process of its own with only its
corner loaded.

Exceptions in the models
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - exception (both modes unless noted)
     - in the model
     - why
   * - ``rst_n`` to ``u_core_reset_sync`` stage 1, max delay 1241 ps, no hold
     - no arc on ``rst_n``
     - the pin is asynchronous, and its bound lies inside the block
   * - ``hresetn`` to the fabric and bridge reset synchronizers, likewise
     - no arc on ``hresetn``
     - as for ``rst_n``
   * - bridge toggles and interrupt level into their first stage
     - left out by the writer
     - ends inside the block, between registers
   * - bridge request and response words into their capture registers
     - left out by the writer
     - ends inside the block, between registers
   * - scan lockup latch to the next SI pin (``func`` only)
     - kept (``-from`` only)
     - between registers

Every other port keeps its setup and hold arcs against its clock, and
every output its clock-to-output arc. ``scan_en`` has no arc in either
mode, because case analysis holds it.

Commands
--------

::

  make views LAYOUT_THREADS=2

The views were written from a copy of the layout of run 19, which is equal
byte for byte to that of sign-off run 18.
The log is ``build/views/logs/sdc_MODE.log`` and
``build/views/logs/timing_MODE_CORNER.log``.

Not done
--------

The comparison of each model with the block's flat timing for each port
group, its make target and its failure on the old model, and the read of
the hand-off SDC files in plain OpenROAD with their slack against the
project's constraints were not run, for lack of time. The claim that the
exceptions left out by the writer touch no port path therefore rests on
their endpoints, which are register pins, and on the ``-from`` clocks of
the toggle exceptions, which could in principle also launch from an AHB
input. Writing the views twice from the same layout gave identical
files (the LEF, the six models and the two SDC files).
