First synthesis of the lane
===========================

We synthesized the lane at every legal candidate count, at the slow corner
against 8 ns with the technology LEF for wire estimates, before any layout.
The netlists are not committed. Cell counts include the five SRAMs.

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - cells
     - buffers
     - registers
   * - 3
     - 27,830
     - 1,673
     - 6,724
   * - 4
     - 29,246
     - 1,638
     - 6,874
   * - 5
     - 31,954
     - 1,918
     - 7,214
   * - 6
     - 33,021
     - 1,929
     - 7,378
   * - 7
     - 34,455
     - 1,744
     - 7,566
   * - 8
     - 35,903
     - 1,913
     - 7,696
   * - 9
     - 37,712
     - 1,901
     - 8,049

At eight candidates the lane came to 1.011 mm2 of cells and macros, so its
core at 62% utilization, with the 250 um keep-out square, is 1.69 mm2 and
four lanes alone take 6.8 mm2. The outline limit of 7 mm2 rules that out.
The candidates cost about 1,400 cells each, less than planned, because the
registers that every count shares dominate: 6,700 of the 27,800 cells at
three candidates are flops, and each is 49 um2 before scan.

Where the flops go at three candidates:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - expected delay line (16 stages of 81 bits)
     - 1,296
   * - alignment candidates and history
     - 1,651
   * - error map pipeline
     - 967
   * - capture and compare
     - 900
   * - PRBS generators (16 of 31 bits)
     - 496
   * - window finder
     - 376
   * - BIST engines
     - 317

We made two changes.

- ``CANDIDATES`` is 3. With the top's planned 18,000 cells the chip is then
  about 129,000 cells, the value nearest 130,000, and it is the only count
  that leaves room for the outline. A full alignment search takes 22 dwells.
- The read return latency ``RET_LAT`` spans 0 to 7 cycles instead of 0 to 15,
  which halves the expected delay line. Eight cycles (64 ns) beyond the DQ
  bus slot cover the PHY's capture pipeline with margin.

.. list-table:: Lane after the changes
   :header-rows: 1

   * - figure
     - before (8 candidates)
     - after
   * - cells
     - 35,903
     - 25,474
   * - registers
     - 7,696
     - 6,075
   * - cell and macro area (um2)
     - 1,010,738
     - 855,524
   * - core at 62% with keep-out (mm2)
     - 1.69
     - 1.44
   * - slack estimate at 8 ns (ns)
     - 0.004
     - 0.006

The slack figure is the synthesis tool's own layout estimate, and it fills
spare slack with smaller cells, so it says little about the real margin.
The latest path after the change runs through a map bank's bypass and
saturating add. The die area that these lanes give is derived in the plan;
the top's own synthesis decides the rest.
