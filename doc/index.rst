Calorimeter back-end board
==========================

.. toctree::
   :maxdepth: 2

   design
   interface
   pins
   clocks
   link
   core
   fit
   bins
   sdram
   budgets
   protocols
   model
   verification
   testbench
   design_review
