First placement of both levels
==============================

Both levels were taken from synthesis to detailed placement on the designed
floorplan (`make bert-place`, about 65 s for the whole chain at four threads),
and timed with `make placed-timing`: each sign-off mode's own constraints on
the placed database, slow and fast corners in sessions of their own, ideal
clocks and placement parasitics. Hold is not repaired before the clock tree.

The first placement missed the -0.4 ns aim at both levels, but only on paths
from ``test_mode`` and ``scan_en``::

    lane  test_mode -> scan-out gate -> scan_out[0]      slack -0.73 ns
    bert  test_mode -> u_lane*/scan_out -> scan_out[11]  slack -0.87 ns
    bert  scan_en -> u_lane3/scan_en                     slack -0.16 ns

The flow's constraints left the test pins free with the lane-bus budget of
4 ns in and 4 ns out, which is more than the 7.75 ns that a period leaves, so
no layout could meet them. Both pins are held by case analysis in every
sign-off mode. The flow's constraints now carry a false path from them, with
that reason written beside it; the sign-off modes are unchanged.

The top's first floorplan, with an 80 um spine, left the north band 224 um
high, and global routing of the placed top overflowed on about 6,800 edges
around the program SRAM's pins. The spine was narrowed to 70.8 um of rows
(its 155 nets need 54 um at 60% of the Metal2 and Metal4 tracks), the
channels to 5 and 15 um, and the band grew to 269 um. A trial global route
then overflowed on 0 edges in the lane and 10 at the top. Removing the
lane abstract's blanket TopMetal1 obstruction, so that top signals can pass
over the lanes between the supply straps, took the top from 211 edges to
about 10.

The top's program SRAM read path had +0.05 ns until its output flops were
confined to a slice at the macro's pins; it then had +0.53 ns.

.. list-table:: Placed setup WNS at the slow corner (ns)
   :header-rows: 1

   * - level
     - mode
     - before
     - after
   * - lane
     - flow constraints
     - -0.73
     - +0.62
   * - lane
     - func, mbist, shift
     - not run
     - +0.63, +0.63, +7.10
   * - bert
     - flow constraints
     - -0.87
     - +0.53
   * - bert
     - func, mbist, shift
     - not run
     - +0.62, +0.62, +8.17

The lane's worst path in func mode is the pattern SRAM's read into its output
flops (SRAM output slack +0.63 ns, inputs +5.37 ns). Hold at placement is
-0.29 ns (func, slow) to -0.50 ns (shift, slow), to be repaired behind the
tree. Utilization at the floorplan is 61.41% in the lane. Nothing was routed
in detail, and no sign-off check beyond ``--early`` was run on these layouts.
