Metal-only changes
==================

A change to the block after its base layers are fixed is kept here, beside
the frozen design, and never in ``rtl/``, ``tb/`` or ``design.json``, which
stay those of the release that it changes. Each change has a folder of its
own.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the change to the RTL, a patch for ``patch -p1`` from the root
   * - ``tb.patch``
     - the change to the testbench, which adds checks and never removes
       or loosens one
   * - ``plusargs.txt``
     - the testbench runs of the change: every run of the release in its
       order, with the change's tests after some of them
   * - ``change.eco``
     - the description that the metal-only stage applies to the release's
       routed database, in the nets and instances of that database

``make change`` applies both patches to copies in ``build/eco/CHANGE``,
writes the change's design description there, synthesizes the copy for the
equivalence check, and applies the description to the release's routed
database with ``make layout-metal-eco``. The layout is made again only when
the content of the description, the stage's scripts or the release's
routed DEF moves. ``make change-views`` writes the change's hand-off views,
``make change-checks`` and ``make change-views-checks`` run the project's
checks on its layout, and ``make signoff-change`` runs the sign-off command
on ``signoff/mdd_CHANGE.toml``. ``CHANGE`` defaults to ``rev01``.

.. list-table::
   :header-rows: 1

   * - change
     - revision
     - release
     - what it does
   * - ``rev01``
     - 0x01
     - 1.4, on release 1.3's base layers
     - ``IRQ_STATUS[2]``, set by each dropped recovery request, its enable
       ``IRQ_ENABLE[2]`` as a term of ``ahb_irq``, and ``ID`` 0x4D44_0101

The changes in ``tests/eco/`` are trials of the stage and belong to no
release.
