Bengaline-ACL
=============

Bengaline-ACL is the DPU's range-and-prefix security-group classifier in ASAP7 at 1.125 GHz. It
returns one 32-bit result for every 112-bit key, 9 cycles after the key, at up to
1.0547 G lookups/s, and changes rules and port boundaries without stopping lookups.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   ir_top
