Top from placement to GDS
=========================

The top was taken from its placed database to GDS against the lane's views
from the routed lane, with the same tracks, global route reserves, hold
margin and fill as the lane. The top flow takes about 90 s from synthesis,
and ``make bert-route`` builds both levels from a clean folder in under
4 minutes.

Clock tree
----------

The tree builder stopped at once on the top::

  [ERROR CTS-0900] Clock clk_core: the tree does not reach its root.

The lane's timing view gave its ``clk`` pin a capacitance of 17.84 pF, the
whole tree inside the lane, while the pin's own net holds one inverter and
0.05 pF of load. No buffer could drive four such pins. The views now write
the pin's own net load. With that view the builder made a tree once, but
stopped with CTS-0900 again on the next placement of the same netlist, so
the top's clock structure is now built by hand above the tree:

- a trunk of eight ``sg13g2_buf_16`` from ``clk`` along the channel between
  lanes 1 and 2 to a tap in the spine (1.0 ns at the slow corner)
- from the tap, a branch of two buffers up or down the spine to each lane's
  ``clk`` pin, and two buffers to the root of the register tree
- the register tree, built by the tree builder below that root and below
  the control clock gate (``-clk_nets``), with the lane's settings.

The lanes' registers are to come level with the top's, so the number of
buffers on the branches and at the root was set by measurement at the slow
corner (lane pin arrival plus the view's insertion delay of about 0.93 ns,
against the top registers' mean):

.. list-table::
   :header-rows: 1

   * - buffers, branch and root
     - lane pins (ns)
     - top registers, mean (ns)
     - lane registers against the top's (ns)
     - hold buffers at the tree
   * - 4 and 1
     - 1.49 to 1.60
     - 2.09
     - +0.4 to +0.5
     - 346
   * - 2 and 3
     - 1.39 to 1.49
     - 2.60
     - -0.2 to -0.1
     - 543
   * - 2 and 2
     - 1.32 to 1.41
     - 2.24
     - 0.0 to +0.1
     - 449

Control clock gate
------------------

With ``-clk_nets`` the tree builder does not balance the branch behind the
control clock gate. It put the gate on a leaf, so the 93 control registers
came 0.55 ns after the rest, and the routed top failed hold in shift mode,
where the control port's inputs count from the mean arrival of
``clk_scan``::

  u_control_slave.s_axi_arready$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.90    2.55   -0.36 (VIOLATED)

After the tree the gate's clock pin now moves up the register tree to the
latest net that brings its registers no later than the others. A net that
left them 0.17 ns late still missed by 40 ps. These runs had four buffers
on each lane branch and one at the root.

.. list-table::
   :header-rows: 1

   * - gate clocked from
     - control registers against the rest (ns)
     - shift hold, slow (ns)
     - shift hold, fast (ns)
   * - a leaf
     - +0.55
     - -0.357
     - -0.191
   * - the nearest net by arrival
     - +0.17
     - -0.020
     - -0.038
   * - the latest net that is not late
     - -0.24
     - +0.157
     - +0.021

Antennas and routing
--------------------

Before global routing a ``sg13g2_antennanp`` goes beside each lane input
and each gate that a lane drives, 1,284 in all, because the lane's abstract
has no antenna values. Global routing left 7 to 9 edges over the reduced
capacity, all with free tracks. Detailed routing ended with no violation,
and the router's antenna pass added two bridges on one net and two diodes.
The stricter copy of the kit's antenna deck, which also counts a driver
that only a higher metal joins, found no marker in the top's GDS (14
minutes on one thread).

Results
-------

From a clean build (``make bert-route``), with the lane's views from its
``6_final``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.55
     - +0.23
   * - func, fast
     - +3.65
     - +0.07
   * - mbist, slow
     - +0.55
     - +0.21
   * - shift, slow
     - +8.59
     - +0.20
   * - shift, fast
     - +10.46
     - +0.06

The routed top has 12,025 cells of its own (no fill) in about 216,500 um2,
besides the four lanes and two SRAMs. The routed netlist is proved equal to
the RTL with ``scan_en`` and ``test_mode`` held at 0.

Not checked here: the kit's DRC and LVS decks, IR drop, flat timing across both levels and sign-off's own
extraction. The top is timed by the lane's Liberty views, so the lane's
inner paths and the real skew between the levels are only as good as those
views.
