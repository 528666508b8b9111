Runs
====

One row a run that decided something. Figures at SS unless noted; hold at the
corner named. Area is the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial netlist
     - ``fd15c85``
     - detailed placement, ideal clocks
     - -57.7
     - -105.1
     - 9.3 (SS)
     - not routed
     - not routed
     - 53,374
     - 2026-12-25-trial-netlist.rst
