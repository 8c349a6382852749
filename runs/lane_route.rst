Lane from placement to GDS
==========================

The lane was taken from its placed database through the clock tree, hold
repair at both corners, global and detailed routing, fill and the final
report, and its views were written again from ``6_final``. The whole lane
flow now takes about 90 s on 4 threads, detailed routing 5 s of it.

Clock tree
----------

The tree is built with clusters of at most 8 sinks, the kit's fanout limit,
and a skew bound of 0.15 ns. The SRAM clock pins leave ``clk`` before the
tree is built. Afterwards each SRAM is clocked from a copy of the leaf buffer
that clocks most of its output flops, on the same parent net, because every
leaf already drives 8 sinks. The SRAM clock then arrives with its output
flops or slightly ahead of them.

The first tree, at 160 um between buffers (close to the builder's least
distance of 40 rows), was 22 levels deep. A longer distance cut the depth
and the latency, with the same skew and slew:

.. list-table::
   :header-rows: 1

   * - ``CTS_BUF_DISTANCE``
     - levels
     - clock cells
     - latency (ps)
     - skew (ps)
   * - 160
     - 22
     - 1,056
     - 1,871 to 1,947
     - 76
   * - 400
     - 10
     - 976
     - 1,266 to 1,338
     - 72
   * - 700
     - 8
     - 964
     - 1,112 to 1,183
     - 71

We kept 700 um, since the top balances its tree against this latency.

Global route
------------

With the reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the
first global route left edges over their reduced capacity, all at the
keep-out's east corners, where every wire from the logic south and north of
the keep-out turns::

  [INFO GRT-9010] 242 gcell edges exceed the adjusted capacity by 600 tracks; all have free tracks.

The physical tracks were not full (Metal2 67%, Metal3 52% of the reduced
capacity over the lane), so we cut the reserves instead of the logic. A
region adjustment along the keep-out's edge made it worse, because it adds
to the layer's cut rather than replacing it. Moving the pattern SRAM from
50 um to 100 um east of the keep-out widened the corridor below it and
spread the hot spot, but did not remove it.

.. list-table::
   :header-rows: 1

   * - corridor (um)
     - Metal2, Metal3, above
     - edges over the reduced capacity
     - tracks over
   * - 50
     - 0.65, 0.5, 0.15
     - 242
     - 600
   * - 100
     - 0.65, 0.5, 0.15
     - 245
     - 436
   * - 100
     - 0.5, 0.35, 0.15
     - 94
     - 149
   * - 100
     - 0.4, 0.3, 0.15
     - 47
     - 57
   * - 100
     - 0.3, 0.3, 0.15
     - 18
     - 18
   * - 100
     - 0.3, 0.2, 0.1
     - 4 to 8
     - 4 to 8

The last setting is kept. Every remaining edge has free tracks, and
detailed routing ended clean in five iterations (310, 46, 33, 20, 0
violations). The router's antenna pass then added 4 diodes, and
``check_antennas`` finds nothing.

Hold
----

Behind the tree, with the port budgets read again against the mean clock
arrival, hold repair at both corners with a margin of 0.1 ns inserted 317
buffers, and global routing another 67. The timing check of the routed
stage first failed hold by 0.74 ns on the ``cfg_`` inputs, because it read
the mode constraints without ``clock_tree_built`` and so counted the input
delays from the ideal clock. With that set for stages behind the tree, the
same layout passes.

Results
-------

From a clean build (``make bert-route``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.58
     - +0.30
   * - func, fast
     - +3.15
     - +0.09
   * - mbist, slow
     - +0.58
     - +0.23
   * - shift, slow
     - +6.81
     - +0.23
   * - shift, fast
     - +8.44
     - +0.09

The routed lane has 31,058 cells (no fill) and 1,014,011 um2 of cells and
macros, 68% of the core. The SRAM output paths keep +0.58 ns at the slow
corner, and the routed netlist is proved equal to the RTL with ``scan_en``
and ``test_mode`` held at 0.

Not checked here: the kit's DRC and LVS decks, the stricter antenna deck,
IR drop and sign-off's own extraction. The views now give the clock pin
the load of its own net (0.045 pF at the slow corner), because the written
model had put the whole tree's 17.8 pF there.
