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
   * - first full pass
     - ``020887a``
     - routed, GDS, complete sign-off
     - +4.7 (extracted)
     - 0
     - -14.5 (FF)
     - 0 (global route)
     - 1 router marker; 53,411 V6 spacing markers in the grid
     - 53,374
     - 2026-12-25-first-full-pass.rst
