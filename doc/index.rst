Tomato-SRA
==========

Tomato-SRA is the QUIC stream reassembly block of one 200 Gb/s transport pipe,
implemented flat in ASAP7 at 850 MHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
   pin_map
