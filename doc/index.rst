faizabad-gt global event correlator
===================================

.. toctree::
   :maxdepth: 1

   formats
   schedule
   processing
   store
   registers
   units
   interface
   clocks
   resets
   pins
   floorplan
   io-timing
   link
   output
   host
   model
   protocol-models
   verification
   mutation
   design_review
