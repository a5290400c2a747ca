Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup slack at the slow
corner, hold is the worst hold slack of the slow and fast corners, overflow is global-route
overflow, and area is the standard-cell area. Figures without a clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm²)
     - note
   * - :doc:`r001_first_synthesis`
     - synthesis
     -
     -
     -
     -
     -
     - 0.550
     - cell count per unit; ``MAX_READS`` = 64
   * - :doc:`r002_trial_placement`
     - placement
     - +0.470
     - 0
     - -0.339
     -
     -
     - 0.601
     - ideal clocks, scan flops and clock gates in
   * - :doc:`r002_trial_placement`
     - global route (stock tree)
     - -2.65
     - -61.4
     - -2.13
     - 0
     - not run
     - 0.701
     - stock clock tree: skew 4.4 ns, insertion 6.3 ns
