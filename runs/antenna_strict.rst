Strict antenna check on release 1.0
===================================

The strict antenna check (``make antenna-strict``) and its fault case
(``make antenna-strict-fault``) were run side by side with the scripts of
commit 3bdc2cd, each on 4 threads, on a copy of release 1.0's merged top GDS
(top cell ``bert`` with the four lanes' layout and 1,306 antenna diodes,
1,284 of them at lane pins), given as ``ANTENNA_GDS``. The report cases
(``make antenna-strict-report-fault``) were run on the same commit.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time, peak memory
   * - clean GDS
     - ANTENNA STRICT PASS, no item in any of the 31 rule categories
     - 12 min 10 s, 2.43 GB
   * - GDS without ``lane_antenna_611``
     - ANTENNA STRICT FAIL, 8 items, all at ``u_lane1`` and none elsewhere;
       the target passes
     - 13 min 20 s with the copy, 2.40 GB
   * - report cases
     - every case failed or passed as expected
     - 3 s

The deck works on one core for most of a run (102% of a core over the run).

Fault case
----------

The case removes the diodes on the net of ``u_lane1`` pin ``scan_in[0]``,
found by tracing the top's wiring from the pin, which gives the one diode
``lane_antenna_611`` beside the lane's east edge. The pin was chosen by wire
area. Traced one metal level at a time, as the deck joins them, its top wire
holds 14.8 um2 of Metal3 and 56.3 um2 of Metal4 before the driver's diffusion
joins on Metal5, against 0.181 um2 of gate at the lane's input buffer. Without
the diode that alone is a ratio near 394.

The deck reported both gates of the buffer ``input1293`` (``sg13g2_buf_1``)
in ``u_lane1``:

.. code-block:: text

   FAIL Ant.b_Metal4 bert (2219.39, 759.56) in u_lane1 (lane) / input1293 (sg13g2_buf_1) ratio 420.1
   FAIL Ant.b_Metal4 bert (2219.39, 761.28) in u_lane1 (lane) / input1293 (sg13g2_buf_1) ratio 420.1

The same two gates appear again under Metal5, TopMetal1 and TopMetal2, since
the cumulative ratio carries upward. The ratio of 420.1 adds up as Metal1
0.7, Metal2 25.9, Metal3 81.7 and Metal4 311.8. Metal1 and Metal2 are the
lane's own wire. Metal5 and above count nothing, because the driver protects
the gate from Metal5 on.

Not run
-------

The check was not run on the ECO top's GDS, which this build folder does not
hold, and ``make signoff`` was not run. The fault case was chosen on release
1.0's layout. A new layout of the top can route ``scan_in[0]`` of ``u_lane1``
differently, and the case then needs choosing again.
