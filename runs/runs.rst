Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 8 candidates
     - lane
     - synthesis
     - 0.00 (estimate)
     -
     -
     -
     -
     - 1,010,738
     - first_synthesis.rst
   * - first synthesis, 3 candidates, RET_LAT 0 to 7
     - lane
     - synthesis
     - 0.01 (estimate)
     -
     -
     -
     -
     - 855,524
     - first_synthesis.rst
   * - first placement, flow constraints
     - lane / bert
     - placement
     - -0.73 / -0.87
     - -2.86 / -7.14
     - not repaired
     - trial 0 / 10 edges
     -
     - 871,390 / 6.98 mm2 die
     - placement.rst
   * - placement, test pins out of the flow's timing
     - lane / bert
     - placement
     - +0.63 / +0.62 (func, slow)
     - 0 / 0
     - -0.29 / -0.34 (func, slow)
     - not run
     -
     - 871,390 / 6.98 mm2 die
     - placement.rst
