Pin order
=========

Every signal pin of ``bert`` and of the lane sits on the die boundary where
the floorplan scripts place it (``flow/bert/footprint.tcl`` and
``flow/lane/pins.tcl``). The PHY pins face west in the PHY's lane and bit
order, the control port and the test pins face north, and the lane bus faces
the top's spine on the lane's east edge. Positions are pin centres in um, in
the level's own coordinates with the origin at its south-west corner. They
belong to the current floorplans (lane 2,204.64 x 684.18 um, die 2,300.4 x
3,036 um) and hold for both speed grades, since the sign-off of ``lane_1066``
and ``bert_1066`` keeps the ports, pins, pin order and outline of the
1,000 MT/s grade's routed lane and top. The pin order check of each hand-off
set compares them pin by pin with the set's abstracts.

Lane
----

West edge
~~~~~~~~~

The PHY pins are on Metal3, 0.8 x 0.2 um, 1.26 um apart, and run from south
to north in two groups, one on each side of the keep-out's blockage (y =
192.74 to 442.74 um). Each group keeps at least 4.8 um clear of the
blockage, rounded away from it to the 0.42 um track grid. That puts the
south group at 52.92 to 187.74 um (108 pins) and the north group at 447.72
to 562.38 um (92 pins).

Each DQ keeps its write data, read data and delay code together. Within each
bus the bit index rises by one every 1.26 um going north.

.. list-table:: Lane west edge, DQ groups (bits, y in um)
   :header-rows: 1

   * - DQ
     - ``phy_wr_data``
     - ``phy_rd_data``
     - ``phy_dq_delay``
   * - 0
     - [0:7] 52.92 to 61.74
     - [0:7] 63.00 to 71.82
     - [0:6] 73.08 to 80.64
   * - 1
     - [8:15] 81.90 to 90.72
     - [8:15] 91.98 to 100.80
     - [7:13] 102.06 to 109.62
   * - 2
     - [16:23] 110.88 to 119.70
     - [16:23] 120.96 to 129.78
     - [14:20] 131.04 to 138.60
   * - 3
     - [24:31] 139.86 to 148.68
     - [24:31] 149.94 to 158.76
     - [21:27] 160.02 to 167.58
   * - 4
     - [32:39] 447.72 to 456.54
     - [32:39] 457.80 to 466.62
     - [28:34] 467.88 to 475.44
   * - 5
     - [40:47] 476.70 to 485.52
     - [40:47] 486.78 to 495.60
     - [35:41] 496.86 to 504.42
   * - 6
     - [48:55] 505.68 to 514.50
     - [48:55] 515.76 to 524.58
     - [42:48] 525.84 to 533.40
   * - 7
     - [56:63] 534.66 to 543.48
     - [56:63] 544.74 to 553.56
     - [49:55] 554.82 to 562.38

The strobe group closes the south group, above DQ 3.

.. list-table:: Lane west edge, strobe group
   :header-rows: 1

   * - pins
     - y (um)
   * - ``phy_dqs_sample[0]`` to ``[7]``
     - 168.84 to 177.66
   * - ``phy_dqs_delay[0]`` to ``[6]``
     - 178.92 to 186.48
   * - ``phy_wr_en``
     - 187.74

East edge
~~~~~~~~~

The lane bus is on Metal3, 0.8 x 0.2 um, 4.20 um apart, 121 pins from y =
89.88 to 593.88 um. The list is centred on the edge's midpoint and ``clk``
is inserted at its middle entry, which puts it at 341.88 um. Scan chains 0
and 1 start and end at the south end, chains 2 and 3 at the north end.

.. list-table:: Lane east edge, south to north
   :header-rows: 1

   * - pins
     - y (um)
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
     - 89.88 to 102.48
   * - ``bist_active``, ``bist_start``, ``bist_done``, ``bist_fail``
     - 106.68 to 119.28
   * - ``seq_wr_slot``, ``seq_rd_slot``, ``seq_wr_restart``,
       ``seq_rd_restart``
     - 123.48 to 136.08
   * - ``sweep_offset[0]`` to ``[7]``
     - 140.28 to 169.68
   * - ``sweep_group[0]`` to ``[4]``
     - 173.88 to 190.68
   * - ``sweep_search``, ``sweep_dwell``, ``sweep_dwell_end``,
       ``sweep_clear``, ``sweep_map_clear``
     - 194.88 to 211.68
   * - ``test_mode``, ``scan_en``, ``rst_n``
     - 215.88 to 224.28
   * - ``cfg_id[0]``, ``cfg_id[1]``, ``cfg_req``, ``cfg_write``,
       ``cfg_lane[0]``, ``cfg_lane[1]``
     - 228.48 to 249.48
   * - ``cfg_addr[0]`` to ``[10]``
     - 253.68 to 295.68
   * - ``cfg_wdata[0]`` to ``[9]``
     - 299.88 to 337.68
   * - ``clk``
     - 341.88
   * - ``cfg_wdata[10]`` to ``[31]``
     - 346.08 to 434.28
   * - ``cfg_ack``, ``cfg_err``
     - 438.48, 442.68
   * - ``cfg_rdata[0]`` to ``[31]``
     - 446.88 to 577.08
   * - ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]``, ``scan_out[3]``
     - 581.28 to 593.88

North and south edges
~~~~~~~~~~~~~~~~~~~~~

No signal pins. The lane's supply pins ``VDD`` and ``VSS`` are its TopMetal1
straps.

Top
---

West edge
~~~~~~~~~

Every PHY pin of ``bert`` is on Metal3, 0.8 x 0.2 um, at the height of the
lane pin on its net, so a pin of lane k at lane height y sits at die height
y plus lane k's origin. The lanes are at x = 20.16 um, and the strip between
the die edge and the lanes holds the port buffers. Lane k's pins carry bit
64k + i of ``phy_wr_data`` and ``phy_rd_data`` for lane bit i, 56k + i of
``phy_dq_delay``, 8k + i of ``phy_dqs_sample``, 7k + i of ``phy_dqs_delay``
and bit k of ``phy_wr_en``.

``clk`` sits in the channel between lanes 1 and 2, at the channel's centre
rounded to the 0.42 um grid. ``phy_ca`` starts 4.8 um above lane 3, rounded
up to the grid, with a pitch of 1.26 um and bit 0 southmost.

.. list-table:: Top west edge, south to north
   :header-rows: 1

   * - pins
     - y (um)
   * - lane 0 (origin 5.04), DQ 0 to 3 and the strobe group
     - 57.96 to 192.78
   * - lane 0, DQ 4 to 7
     - 452.76 to 567.42
   * - lane 1 (origin 694.26), DQ 0 to 3 and the strobe group
     - 747.18 to 882.00
   * - keep-out, no pins
     - 887 to 1,137
   * - lane 1, DQ 4 to 7
     - 1,141.98 to 1,256.64
   * - ``clk``
     - 1,386.00
   * - lane 2 (origin 1,393.56), DQ 0 to 3 and the strobe group
     - 1,446.48 to 1,581.30
   * - lane 2, DQ 4 to 7
     - 1,841.28 to 1,955.94
   * - lane 3 (origin 2,082.78), DQ 0 to 3 and the strobe group
     - 2,135.70 to 2,270.52
   * - lane 3, DQ 4 to 7
     - 2,530.50 to 2,645.16
   * - ``phy_ca[0]`` to ``[39]``
     - 2,772.00 to 2,821.14

North edge
~~~~~~~~~~

The control port and the test pins are on Metal4, 0.2 x 0.8 um, spread
evenly between the halos of the program SRAM (east side at x = 1,074.48 um)
and the results SRAM (west side at x = 1,857.96 um). The pitch is the
largest multiple of 0.48 um that fits the 159 pins, 4.80 um, and they run
from x = 1,077.12 to 1,835.52 um, west to east.

.. list-table:: Top north edge, west to east
   :header-rows: 1

   * - pins
     - x (um)
   * - ``s_axi_awaddr[0]`` to ``[15]``
     - 1,077.12 to 1,149.12
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1,153.92, 1,158.72
   * - ``s_axi_wdata[0]`` to ``[31]``
     - 1,163.52 to 1,312.32
   * - ``s_axi_wstrb[0]`` to ``[3]``
     - 1,317.12 to 1,331.52
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1,336.32, 1,341.12
   * - ``s_axi_bresp[0]``, ``[1]``
     - 1,345.92, 1,350.72
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1,355.52, 1,360.32
   * - ``s_axi_araddr[0]`` to ``[15]``
     - 1,365.12 to 1,437.12
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1,441.92, 1,446.72
   * - ``s_axi_rdata[0]`` to ``[31]``
     - 1,451.52 to 1,600.32
   * - ``s_axi_rresp[0]``, ``[1]``
     - 1,605.12, 1,609.92
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1,614.72, 1,619.52
   * - ``s_axi_aresetn``, ``ctrl_clk``, ``rst_n``, ``test_mode``,
       ``scan_en``
     - 1,624.32 to 1,643.52
   * - ``scan_in[0]`` to ``[19]``
     - 1,648.32 to 1,739.52
   * - ``scan_out[0]`` to ``[19]``
     - 1,744.32 to 1,835.52

East and south edges
~~~~~~~~~~~~~~~~~~~~

No signal pins. The supply pins ``VDD`` and ``VSS`` are the TopMetal2 straps
across the die.

16-bit channel top ``bert_x16``
-------------------------------

The derivative's pins are placed by ``flow/bert_x16/footprint.tcl`` on a die of
2,300.4 x 1,663.86 um, and the positions below were read from its routed DEF.
Its two lanes stand at the origins of lanes 0 and 1 of ``bert``, so their PHY
pins, the keep-out and ``clk`` sit at the same heights as on ``bert``. The
lane's own pins are those of the lane above.

West edge
~~~~~~~~~

Every PHY pin of ``bert_x16`` is on Metal3, 0.8 x 0.2 um, at the height of the
lane pin on its net, as on ``bert``. Lane k's pins carry bit 64k + i of
``phy_wr_data`` and ``phy_rd_data`` for lane bit i, 56k + i of
``phy_dq_delay``, 8k + i of ``phy_dqs_sample``, 7k + i of ``phy_dqs_delay``
and bit k of ``phy_wr_en``.

``clk`` sits in the 15.12 um channel above lane 1, at the channel's centre
rounded to the 0.42 um grid. ``phy_ca`` starts 4.8 um above that channel, in
the north band, rounded up to the grid, with a pitch of 1.26 um and bit 0
southmost.

.. list-table:: bert_x16 west edge, south to north
   :header-rows: 1

   * - pins
     - y (um)
   * - lane 0 (origin 5.04), DQ 0 to 3 and the strobe group
     - 57.96 to 192.78
   * - lane 0, DQ 4 to 7
     - 452.76 to 567.42
   * - lane 1 (origin 694.26), DQ 0 to 3 and the strobe group
     - 747.18 to 882.00
   * - keep-out, no pins
     - 887 to 1,137
   * - lane 1, DQ 4 to 7
     - 1,141.98 to 1,256.64
   * - ``clk``
     - 1,386.00
   * - ``phy_ca[0]`` to ``[39]``
     - 1,398.60 to 1,447.74

North edge
~~~~~~~~~~

The control port and the test pins are on Metal4, 0.2 x 0.8 um, in the order
of ``bert``, spread evenly between the halos of the program SRAM (east side at
x = 1,074.66 um) and the results SRAM (west side at x = 1,858.18 um). With
143 pins the largest multiple of 0.48 um that fits is 5.28 um, and they run
from x = 1,077.60 to 1,827.36 um, west to east.

.. list-table:: bert_x16 north edge, west to east
   :header-rows: 1

   * - pins
     - x (um)
   * - ``s_axi_awaddr[0]`` to ``[15]``
     - 1,077.60 to 1,156.80
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1,162.08, 1,167.36
   * - ``s_axi_wdata[0]`` to ``[31]``
     - 1,172.64 to 1,336.32
   * - ``s_axi_wstrb[0]`` to ``[3]``
     - 1,341.60 to 1,357.44
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1,362.72, 1,368.00
   * - ``s_axi_bresp[0]``, ``[1]``
     - 1,373.28, 1,378.56
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1,383.84, 1,389.12
   * - ``s_axi_araddr[0]`` to ``[15]``
     - 1,394.40 to 1,473.60
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1,478.88, 1,484.16
   * - ``s_axi_rdata[0]`` to ``[31]``
     - 1,489.44 to 1,653.12
   * - ``s_axi_rresp[0]``, ``[1]``
     - 1,658.40, 1,663.68
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1,668.96, 1,674.24
   * - ``s_axi_aresetn``, ``ctrl_clk``, ``rst_n``, ``test_mode``,
       ``scan_en``
     - 1,679.52 to 1,700.64
   * - ``scan_in[0]`` to ``[11]``
     - 1,705.92 to 1,764.00
   * - ``scan_out[0]`` to ``[11]``
     - 1,769.28 to 1,827.36

East and south edges
~~~~~~~~~~~~~~~~~~~~

No signal pins. The supply pins ``VDD`` and ``VSS`` are the TopMetal2 straps
across the die.
