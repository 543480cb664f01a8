Counter-update engine
=====================

``counter_engine`` applies Interlaken Look-Aside counter updates from the
adjacent PCS to 8,192 counter pairs held in eight hardened ``counter_slice``
partitions, with the core PLL ``core_pll`` integrated at the top. It is built
in ASAP7 at 1.03125 GHz.

.. toctree::
   :maxdepth: 1

   interface
   plan
   design_review
   models
   verification
   floorplan
   pll_views
   checks
   integration
