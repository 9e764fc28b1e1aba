Dequeue batcher
===============

.. toctree::
   :maxdepth: 2

   specification
   interface
   credit
   models
   design_review
   integration
