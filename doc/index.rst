Freeport-BCID
=============

Freeport-BCID (``bcid``) is the bunch-crossing identification block of a
calorimeter trigger filter chip, hardened as one flat ASAP7 macro at 941 ps.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   read_ports
   design_review
