Vinnytsia-CTX
=============

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   integration
   design_review
