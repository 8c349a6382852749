First hand-off set of the 16-bit channel
========================================

We built the hand-off set of ``bert_x16`` with ``GRADE=x16`` from the routed
top that the sign-off run ``bert_x16`` of the build at d0af4d7 judged, and
from the grade's routed lane with its run ``lane_1066``. Every input file
had the hash that those runs recorded. The keep-out was given on the command
line (``KEEPOUT="0 887 250 1137"``), the value of the derivative's flow
settings, which were not yet in this clone.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - scan description (``make GRADE=x16 handoff-scan``)
     - PASS. 12 chains traced from the pins agree with the flow's chain
       files: 1,597 flops in each lane chain, 470 or 471 in the top's
       chains 8 to 11, and 123 spare flops on no chain
   * - shift simulation (``make GRADE=x16 scan-sim``)
     - SCAN PASS in 12,810 shift cycles, the walking one equal to the
       length of every chain and no mismatch
   * - merged GDS
     - PASS. 2 lanes and 3, 1 and 8 SRAMs of the three kinds, none
       differing from its own layout
   * - abstract and read-back
     - PASS at both levels. 2,300.4 x 1,663.86 um, 586 pins in the LEF,
       DEF and GDS, and only TopMetal1, TopVia2, TopMetal2 and the boundary
       inside the keep-out
   * - pin order
     - PASS. 584 signal pins of ``bert_x16``, 0 mismatches
   * - Liberty at three corners and the views check
     - PASS
   * - spare reports
     - PASS. 752 spares a lane, 464 in 29 clusters at the top
   * - parasitics
     - FAIL. The sign-off run's verdict is FAIL
   * - stand-alone SDC
     - six files written, one reference pin each
   * - flat timing (``make x16-flat-timing``)
     - FAIL. Hold at input ports in shift: -0.121 ns at the slow corner (48
       endpoints), -0.053 ns typical (41) and -0.009 ns fast (12). Every
       other class passes in every mode and corner

Causes
------

The parasitics step takes a sign-off run only with the verdict PASS or OPEN.
The run ``bert_x16`` failed on its DRC, LVS and levels checks, because the
build's ``lane_1066`` run had judged another copy of the lane's GDS, and on
its record, which has no row for ``bert_x16`` yet. Its input hashes all
agree with the files handed off. Without the parasitics no manifest is
written, so ``make GRADE=x16 handoff-sta``, ``handoff-fault`` and
``handoff-sta-fault`` stop before their checks.

The hold failures are control port inputs in shift mode, such as
``s_axi_wdata[27]`` into ``u_control_slave.req_wdata[27]``. The input delay
counts from the registers' mean clock arrival (2.637 ns at the slow corner),
while the north band's registers see the clock at 3.323 ns. In this layout
the top's registers arrive 0.44 ns after the lanes' at the slow corner (late
means 3.295 and 2.854 ns). The layout must bring the top's registers level
with the lanes' before the set can be handed off.

Checked by hand
---------------

To see that the rest of the set works for the derivative, we ran the
commands of ``handoff-sta``, ``handoff-fault`` and ``handoff-sta-fault`` as
make writes them, with the sign-off run's parasitics in a folder of their
own and without the manifest's guard. These runs are not a hand-off.

- The read-back of the six stand-alone SDC files agrees with flat timing in
  all 24 slack figures to 0.0 ps, and in the counts of held and spare
  endpoints.
- Every fault case of ``handoff-fault`` failed for its reason, the pin order
  ones under the section ``bert_x16``, and the die size cases with the
  derivative's own outline.
- Each of the four faults of ``handoff-sta-fault`` failed the read-back for
  the reason its case names.
- ``make GRADE=x16 scan-sim-fault`` and ``handoff-scan-fault`` pass, with
  the bad top chain file of chains 8 to 11, the moved cell in chain 9 and
  the derivative's STIL file refused as the 32-bit block's.

Second layout
-------------

The layout was then balanced after the tree (88be397), and its own sign-off
run passed every check but the record, which still had no row for
``bert_x16``, so its verdict is again FAIL. On that layout and run:

- scan description, shift simulation, merged GDS, abstract, read-back, pin
  order, views and spare reports pass as before, with the same chain
  lengths and spare counts;
- flat timing passes in every mode and corner, worst setup +0.598 ns (func
  and mbist, slow) and worst hold +0.008 ns (fast);
- the parasitics are refused for the verdict alone, every input hash
  agreeing with the run's;
- by hand, as above, the read-back agrees with flat timing in all 24 slack
  figures, the 11 fault cases of ``handoff-fault`` and the 4 of
  ``handoff-sta-fault`` fail for their reasons.

A further sign-off run of the same layout recorded its row and gave PASS.
From it, at commit 15f2379 on a clean tree, ``make x16-flat-timing`` passed
with the same figures, and ``make GRADE=x16 handoff`` wrote the whole set
(55 files, manifest with the ``grade x16`` line). The read-back of the
stand-alone SDC agreed with flat timing in all 24 slack figures, and ``make
GRADE=x16 handoff-fault handoff-sta-fault`` passed, each case failing for its
reason.

The 32-bit block
----------------

With ``GRADE=1066`` the STIL file and the scan reports are byte for byte
those of the grade's build, apart from the commit in the STIL's annotation,
and the six stand-alone SDC files and their reference report are the same
apart from the commit line. The commands of the scan and hand-off targets
expand as before with ``GRADE=1000`` and ``GRADE=1066``.
