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
   budgets
   protocols
   model
   verification
   testbench
   design_review
