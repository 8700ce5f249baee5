============
Petoskey-BRR
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   weaknesses
