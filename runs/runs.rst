Runs
====

Each run that decided something has a record in this folder. Figures are at
the SS corner (0.63 V, 100 C) with 5% on-chip variation, 10% on the macros and
27 ps setup uncertainty unless a record says otherwise. Figures that rest on
the macros' typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - commit
