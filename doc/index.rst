Saluzzo-FRC
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   floorplan
   checks
   eco
