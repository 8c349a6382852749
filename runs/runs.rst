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
