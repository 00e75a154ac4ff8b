Mazzanova-TPF
=============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   skew_schedule
   handoff
   release_notes
