Runs
====

Each row is one run of the flow on a committed revision. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the macros and
30 ps of setup uncertainty, hold at the fast corner with 8 ps. Clocks are
ideal before the clock tree. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - 448f59c (QUERIES_IN_FLIGHT 24)
     - detailed placement
     - -5,399
     - -674.0
     - -11.6
     - not routed
     - not routed
     - 92,751
     - 12,043
     - run01_trial_place.rst
   * - 2
     - d69f656 (trial RTL, QUERIES_IN_FLIGHT 16)
     - detailed placement
     - -5,182
     - -661.0
     - -10.4
     - not routed
     - not routed
     - 91,716
     - 11,709
     - run02_trial16_place.rst
