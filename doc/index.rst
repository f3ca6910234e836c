SNAKEFLY-BBM
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   top
   registers_and_clocks
   partition_core
   partition_flash
   floorplan
   clock_trunk
   integration
   models
   verification
   design_review
