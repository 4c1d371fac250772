Tumbes-LST
==========

The CXL.mem far-memory load-store tracker of the server processor's memory
complex, in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   protocol_model
   testbench
   checks
   integration
