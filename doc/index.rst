Saluzzo-FRC
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   verification
   design_review
   model_proj
   model_cache
   floorplan
   checks
   eco
   integration
