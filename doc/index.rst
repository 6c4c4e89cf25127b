mdd
===

The ``mdd`` block decodes the A and B copies of a futures market-data feed,
keeps the sequence state of up to 2048 instruments, and passes normalized
records to the book builder. It runs at 805.664 MHz on ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
