Design review
=============

Each row is a fault shown against the plan by a concrete case, with the fix
now in the plan or the *Interface specification* and the test or run that
must cover it. Rows R1 to R12 come from the review of the plan before design
work. Rows S1 to S6 are cases found later, each of which held for the plan
as written and is fixed in the specification, and S7 is a fault that the
bench found in the RTL. Serious means a wrong result, a hang or a missed
target that needed a change of the plan. Minor means a fault confined to a
corner of the settings, or a shortfall that the flow's repair meets once
its cost is counted. The status gives what has been run of each row's
cover and its result, or planned where nothing has been run.

The rows of each release give its cover as it ran then. From release 1.7
every product is laid out from its RTL, and the release 1.1 ECO, the
metal-only ECO flow and the release hash checks that rows of releases 1.1 to
1.6 name are outside the build. They run at commit d3da00b.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - With a loop of 8 reads and 8 writes at latencies of 1, write data
       fetched 2 cycles ahead and expected words fetched on arrival needed
       the one pattern SRAM port twice in 3 of every 16 slots.
     - serious
     - One fetch per DQ bus slot in bus order, a fixed lead before the slot,
       from the write or the expected pointer. The expected word then waits
       in a delay line as long as the read return latency.
     - bench run "patterns" (interleaved bursts at the shortest
       turnaround, every word checked)
     - passes (bench run patterns)
   * - R2
     - A pattern, program or map read while its unit ran waited for a port
       that never frees, and a STOP write queued behind it on the
       one-transfer bus, so the control port deadlocked. A map read that got
       through missed the three updates in flight.
     - serious
     - SLVERR at once while the owning unit runs, bounded wait states while
       it is idle, and map accesses only after the update pipeline drains.
     - bench run "ctrlport" (each SRAM window busy and idle, response and
       data checked)
     - passes (bench run ctrlport)
   * - R3
     - The 30 um gap east of a moved lane 1 had to carry about 143 nets of
       lane 0 plus lane 1's own, 220 to 290 tracks where Metal2 and Metal4
       give about 125.
     - serious
     - Lane 1 stays in the column (R10). The lane buses are broadcast with
       one merged return and the results travel over the ``cfg_`` bus, so
       the spine carries about 155 nets and is sized from that count.
     - global route of the top with no overflow in the spine, and the
       channel-width script
     - passes (make bert-route): 7 edges of the top's global route over
       the reduced capacity and none over the tracks. Channels of 5.04,
       15.12 and 5.04 um (make check-floorplan)
   * - R4
     - With base codes 20 and 100, offsets -100 to +107 held the second DQ
       at code 127 for 81 dwells. One map word collected all 81 and the
       window finder stretched its run.
     - minor
     - A DQ whose code falls outside 0..127 is out of range for that step,
       and its map update and window-finder step are suppressed.
     - bench run "map" (base codes far apart, both ends checked)
     - passes (bench run map)
   * - R5
     - A registered lane reset is a scan cell, and a 0 shifted through it
       reset the lane. A registered ``test_mode`` did the same to the
       scan-out gate and the clock gates, a register on ``scan_in`` joined a
       top chain, and case analysis stopped at those registers.
     - serious
     - ``test_mode``, ``scan_en``, ``bist_active`` and the scan ports go
       straight from pin to logic. Under ``test_mode`` the reset
       synchronizers and the lane's reset register are bypassed.
     - scan shift simulation of all 20 chains (0101 and walking one), and
       sign-off timing in the shift mode
     - placed and routed timing in shift pass (make placed-timing, make
       bert-route). Shift simulation and sign-off timing planned
   * - R6
     - A core reset lost an accepted map read and RVALID never rose. A
       control reset followed by a status read returned the old map word.
     - serious
     - Under a core reset the slave accepts nothing new and completes
       accepted transfers with SLVERR. A control reset cancels the core
       half's pending response.
     - bench runs "resets" and "resets_random" (each reset alone in every
       cycle of a transfer, then an access in the first cycle after it, at
       the minimum length)
     - passes (bench runs resets and resets_random)
   * - R7
     - Reset by the core reset, the control clock stopped or ran at 125 MHz
       during it. Without a reset the divider stayed unknown, and reset by
       the control reset its synchronizer waited on the clock it controls.
       A gate passing every other pulse gives 4 ns high and 12 ns low, not
       the 8/8 of ``-divide_by 2``.
     - serious
     - ``clk_ctrl`` is defined with ``-edges {1 2 5}``. The divider's reset
       was first limited to a joint reset, and S2 later replaced that with
       a divider that toggles through every reset.
     - four-state simulation (``ctrl_clk`` known after reset), bench run
       "resets" (``ctrl_clk`` running during each reset)
     - passes (make xcheck, bench run resets)
   * - R8
     - With PHY signals registered at the top, the strobe loop took 6 cycles
       at the block's pins against a limit of 4.
     - serious
     - PHY signals pass the top as buffered wires, and the loop takes 3
       cycles from pin to pin.
     - bench run "strobe" (``strobe_loop_cycles`` at the top's ports,
       goal of at most 4)
     - passes (bench run strobe, ``strobe_loop_cycles`` 3)
   * - R9
     - A late decision at strobe code 127 wrapped the code to 0.
     - minor
     - The code is clamped to 0..127.
     - bench run "strobe" (loop driven into both ends)
     - passes (bench run strobe)
   * - R10
     - A lane of 28,000 cells at 18 um2 plus its SRAMs needs 1.43 mm2 at
       62%. With lane 1 moved east, an east gap and a full-width north band,
       the die came to 7.4 mm2 (7.2 mm2 at its tightest), over the 7 mm2
       limit.
     - serious
     - Every lane carries the keep-out's blockage (0.19 mm2 lost instead of
       about 0.6), the top is a north band and a narrow spine, and
       ``CANDIDATES`` is chosen nearest 130,000 cells among values whose
       die stays within 7 mm2.
     - cell count and area of the first synthesis in ``runs/``, the
       utilization script at 62%, and the die-area goal added at RTL freeze
     - first synthesis recorded in ``runs/``. Die 2,300.4 x 3,036 um
       (6.98 mm2) and lane utilization 61.42% at the floorplan (make
       check-floorplan). Die-area goal planned
   * - R11
     - The east gap was sized by what was left over, not by the nets it had
       to carry (the case of R3, seen from the track count).
     - serious
     - The spine is sized from its net count at about 60% of the Metal2 and
       Metal4 tracks.
     - global route of the top, and the channel-width script
     - passes (make bert-route): spine of 70.8 um of rows, where 155 nets
       need 62 um, and no global route edge over the tracks
   * - R12
     - The 512x64 data and mask pins need 1.05 to 1.11 ns of hold at the
       slow corner, about 1.15 ns with the uncertainty, which a flop and one
       buffer do not reach.
     - minor
     - A buffer and a delay cell are planned on each of about 350 driven
       SRAM inputs a lane and counted in its area.
     - sign-off timing (hold at both corners in every mode), and the cell
       count after hold repair in ``runs/``
     - routed hold +0.09 ns (lane) and +0.06 ns (top) at both corners in
       every mode, with 384 hold buffers in the lane (make bert-route).
       Sign-off timing planned
   * - S1
     - A dwell counted in cycles could fall between the reads of a sparse
       program. It compared no word, scored no error, and counted as a
       pass.
     - serious
     - Dwells count read slots, the dwell tags travel with the expected
       words, and a dwell with no compared word is no result.
     - bench run "training" (sparse-read program)
     - passes (bench run training)
   * - S2
     - With the divider reset while both resets were asserted, ``ctrl_clk``
       stopped during a joint reset.
     - serious
     - The divider toggles through every reset, and its phase is set by one
       synchronous clear after the core reset ends.
     - bench run "resets" (``ctrl_clk`` edges counted during each reset and
       during both)
     - passes (bench run resets)
   * - S3
     - An asynchronous reset of one domain, asserted as the other domain
       captured a bridge register, handed it a half-cleared request or
       response.
     - serious
     - Both resets are synchronized for assertion as well as release, and
       the other domain stops capturing the bridge registers one cycle
       before the reset reaches them.
     - bench runs "resets" and "resets_random" (assertion swept over every
       cycle of a transfer)
     - passes (bench runs resets and resets_random)
   * - S4
     - With a PHY sample latency above 0, the strobe loop moved again on
       samples taken before its last move took effect, and hunted.
     - serious
     - After each move, 3 + ``DQS_HOLDOFF`` samples make no move, and no
       move is made while the strobe does not toggle.
     - bench run "strobe"
     - passes (bench run strobe)
   * - S5
     - A program that writes PRBS data once and then rereads it could not
       restart the expected stream, so every pass after the first failed.
     - serious
     - ``WR_RESTART`` and ``RD_RESTART`` flags in the program word and on
       the ``seq_`` bus.
     - bench run "patterns"
     - passes (bench run patterns)
   * - S6
     - Control-port writes to an SRAM during BIST were acknowledged and lost
       behind the wrapper's mux, and the BIST select could change while an
       SRAM was enabled, on a path that no mode times.
     - serious
     - SLVERR for SRAM-backed accesses during BIST, BIST START refused while
       a unit runs, and no SRAM enabled in the 4 cycles before and after
       each change of the BIST select.
     - bench run "mbist", and an assertion in the SRAM wrappers
     - passes (bench run mbist; make guard, the mbist run with the guard
       bound to all 22 SRAM wrappers). The guard fails on a copy whose top
       macros are enabled 3 cycles after the select rises (make
       guard-fault)
   * - S7
     - With a short hold, the scheduler's next group reached the lanes at
       once, while a dwell's last read strobes were still in the
       sequencer's strobe delay line. The lanes scored those reads for the
       next group, and a search with dwells of two reads gave an error-free
       DQ the result 0x80000507 in ``ALIGN``. Related to S1.
     - serious
     - The alignment group is carried with each read strobe through the
       sequencer's strobe delay line, like the dwell tags.
     - bench run "map" (alignment search with dwells of 2 read slots and
       no settle or hold)
     - passes (bench run map)

BIST select guard
-----------------

The guard of S6 is a checker bound to every SRAM wrapper beside the
testbench. At each change of the wrapper's BIST select it counts the cycles
before and after in which every enable at the macro was low, and fails the run
when either count is below 4. It also counts the cycles in which the macro's
address held. Up to release 1.0 an address that moved inside the window was
reported on a line of its own and did not fail the run, since the
*Interface specification* (section Memory BIST) then forbade only an enabled
SRAM around the change. From release 1.1 the specification states the whole
rule, and an address move inside the window fails the run as an enable does.
In the mbist run every unit that owns an SRAM must have a
guarded wrapper, and every wrapper must see the select change. A core reset may
end a BIST run in any cycle, so the guard rests from ``rst_n`` low until 8
cycles after it rises. Its verdict follows the bench's own at the end of the
run.

The guard's report binds to the top module the bench names (``BERT_TOP``),
and the run fails unless exactly one report stands above every wrapper, so a
guard that is not bound to the design's top judges nothing and fails
(``make guard-unbound-fault``).

The guard runs in make guard and in CI, and not in the sign-off's bench runs:
the sign-off's design check refuses a bench that binds into the design. It was
also seen to fail when the binding of the two-port wrappers was left out (16
units without a guarded wrapper) and on a copy whose results SRAM never sees
the select.

In make guard at commit bea31c0 all 22 wrappers were bound and each saw 10
changes of the select, from 5 BIST runs. The fewest idle cycles per wrapper
were:

.. list-table::
   :header-rows: 1

   * - wrappers
     - idle before
     - idle after
     - address held before
     - address held after
   * - program SRAM (1)
     - 11
     - 6
     - 2
     - 6
   * - results SRAM (1)
     - 16 or more
     - 6
     - 2
     - 6
   * - pattern SRAMs (4)
     - 9
     - 8
     - 9
     - 8
   * - map banks (16)
     - 16 or more
     - 8
     - 16 or more
     - 8

In release 1.0 the address of the program and results SRAMs moved 2 cycles
before the select rose. Both followed the control port's command address
while their unit was idle, and the BIST START write is such a command. Both
macros were disabled then, so no access was made at the moved address, but
the guard asked for no address change in the window either. This stood as a
listed miss (``bist_guard_address`` in ``signoff/pending``) and the frozen
RTL was left as it was. Release 1.1 closed it (F1 below): with the ECO's
RTL, make guard gave 11 and 6 cycles at the program SRAM and 16 and 6 at
the results SRAM. The address hold is now part of ``rtl/``, and a copy of
``rtl/`` without it is one of the guard's fault cases.

make guard-fault runs the same test on a copy of the RTL in which the
controller starts the engines in the first cycle of the select instead of the
fourth. The two top macros are then enabled 3 cycles after the select rises,
and the guard fails the run on both at each of the 5 rises while every other
check of the run passes. The lanes still see 5 idle cycles after the rise,
because their start passes two more registers.

Closure items
-------------

These items were raised against the signed-off layouts of both levels and
are closed or listed here with their runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 25 10

   * - id
     - item
     - fix, or reason for none
     - run
     - status
   * - C1
     - Flat timing missed hold by 0.034 ns on 33 control-port outputs in
       shift mode at the fast corner. The lanes' registers were clocked
       0.08 to 0.19 ns (slow) and 0.05 to 0.09 ns (fast) after the top's,
       because each lane had a branch of its own, 340 or 1,030 um long,
       and every branch took longer than the top's root.
     - An H-tree feeds the lanes through equal wire, and the top's register
       tree hangs on a root of the same length. The register arrivals of
       both levels now agree within 0.024 ns at both corners.
     - ``runs/flat_closure.rst``, ``runs/signoff_clean.rst``
     - closed, flat hold +0.014 ns, no violating endpoint
   * - C2
     - The outline at RTL freeze became a locked goal on the die area of
       each level.
     - none needed
     - sign-off ``goals`` in both runs of ``runs/signoff_clean.rst``
     - met, 1,508,371 and 6,984,014 um2
   * - C3
     - ``make signoff`` had never run end to end from a clean checkout.
     - Every step now runs after a failure, and ``--record`` can be passed.
     - ``runs/signoff_clean.rst`` (commit 838f34e, 48.6 minutes),
       ``runs/release.rst`` (commit 3acb456, 43.6 minutes, with the hand-off
       set and the release runs)
     - passes, SIGNOFF PASS at both levels in both runs
   * - C4
     - Mutants survived the bench (lane 4 of 30 and 5 of 20, top 4 of 30
       and 1 of 20).
     - New bench checks for five survivors; the other nine are equivalent
       or out of reach from the chip's pins (``doc/mutants.rst``).
     - sign-off ``mutants`` at commit bea31c0 and in the release run
     - lane 27 of 30 and 18 of 20, top 27 of 30 and 19 of 20
   * - C5
     - The guard around each change of the BIST select had no assertion.
     - The guard checker above, at all 22 wrappers.
     - make guard, make guard-fault
     - enables held off at least 6 cycles; address moves at two disabled
       macros listed as ``bist_guard_address``

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 25 10

   * - id
     - change
     - reason
     - run
     - status
   * - F1
     - The program and results SRAMs' address registers load the command
       address only with a request (``eco/address_hold.patch``), carried into
       1.0's routed top by the ECO of ``doc/eco.rst``. The lanes are
       unchanged.
     - make guard at release commit 3acb456 saw both addresses move 2 cycles
       before the BIST select rose (``bist_guard_address``). The *Interface
       specification* (section Memory BIST) now holds addresses too.
     - make guard and make guard-fault, the ECO stage, the sign-off runs of
       release 1.1 (``runs/release_1_1.rst``)
     - closed, pending list empty
   * - F2
     - The sweep offset holds through the drain, a slot issued as a stop
       acts carries no dwell marks, the results SRAM serves the control
       port until the copy owns the bus, and a sweep START clears
       ``DWELL_WORDS``. The address hold of F1 is now part of ``rtl/``.
     - the failing cases of T1 to T4 (bench runs ``dwell_ends`` and
       ``copy_race`` on the RTL of release 1.6)
     - the bench runs before and after (``runs/mend_tests.rst``), the
       layouts of every product and their sign-off runs
       (``runs/release_1_7.rst``)
     - closed

Speed grade 1,066 MT/s
----------------------

These rows come from the review of the 1,066 MT/s grade's plan against the
grade's locked limits and against release 1.1's records, constraints, flow
hooks and SRAM Liberty. They are numbered within this section, apart from
the S rows of the main table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - S1
     - Release 1.1 could no longer be rebuilt beside the grade. It was
       rebuilt as release 1.0's layouts and the ECO, and the ECO's start
       check compared 13 built files with release 1.0's by hash (the lane's
       abstract and three views, the top's synthesized netlist, and both
       levels' routed database, DEF, netlist and GDS). The plan cut the
       lane view's reset arc in the shared views constraints, moved the
       SRAMs' clock arrival in the shared clock hooks, and built the grade
       into ``build/lane`` and ``build/bert``. Each of the three changed
       what the 1,000 MT/s build reads or overwrote what the check reads.
     - serious
     - The grade builds in folders of its own, and the lane's views, GDS
       and report reach the grade's top through variables. A change that
       only the grade needs applies only under the grade's setting. A
       shared file changes only where the 1,000 MT/s build's outputs stay
       byte for byte, which the start check shows in the same run.
     - one ``make signoff`` from a clean checkout that builds both grades,
       with the ECO's start check passing and the 1,000 MT/s sign-off
       figures within the record
     - passes (release 1.2 run: start check of 13 files passed before and
       after the ECO, ``record`` passed at ``lane`` and ``bert``)
   * - S2
     - A lane view written with ``test_mode`` held at 0, the plain fix for
       the pessimistic ``rst_n`` arc, has no ``scan_out`` arc, because each
       lane ``scan_out`` is an AND of the last chain flop and
       ``test_mode``. The top times all three modes with one view per
       corner, so it would leave ``scan_out[15:0]`` untimed in shift, and
       no warning would say so.
     - serious
     - The views' constraints cut only the scan bypass leg of the lane's
       reset mux, with the reason beside it, and leave the test pins free.
     - the top's shift mode at sign-off times every ``scan_out`` pin (no
       unconstrained endpoint), and flat timing in shift agrees with it
     - passes (release 1.2 run: ``constrained`` passed at ``bert_1066``,
       all 16 lane ``scan_out`` pins timed in shift at +8.66 to
       +10.36 ns, flat +8.49 ns at the worst, ``scan_out[1]``)

Power revision of the 1,066 MT/s grade
--------------------------------------

The power revision gives the grade clock gates on the register groups that
load in every cycle but hold nothing new. Synthesis turns each register
enable of the RTL into one of the kit's clock gates (``sg13g2_slgcp_1``,
with ``scan_en`` as its test enable), so the RTL side is an enable on each
such group. The enables are in ``power/clock_enables.patch`` on the RTL in
``rtl/``, and ``make power-rtl`` writes the patched copy, with the revision
register and the identification, to ``build/power/rtl``, which the grade's
synthesis and sign-off read.

Release 1.2's sign-off power run of the lane on the workload gave 54.1 mW,
of which 40.4 mW went to the clock pins of the 6,377 scan flops. Only 1,540
of them changed on that run. Of the 4,837 that never changed, 1,960 already
loaded under an enable and 2,877 loaded in every cycle.

Every new enable is exact. A register outside a valid word or slot holds
zeros, so a stage loads only when a valid bit enters it or leaves it, and a
closed stage holds the value it would have loaded. Registers that are read
only with a dwell's end word load with that word's end tag. The SRAM
clocks and the control clock gate are unchanged, and every gated register
keeps its asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 20 10

   * - id
     - finding
     - fix
     - covered by
     - status
   * - P1
     - A gate that follows a unit's mode cuts the control port's SRAM
       access and the map clear. A control write to a map word then never
       gets its ``access_done``, ``cfg_ack`` never comes, and the bridge
       waits for a core reset. Switching the map off in a sweep would
       freeze the update pipeline's valid bits at 1.
     - The map's read port opens for an update, for a control access from
       its request until it is answered (``access_state`` not idle), and
       for one more cycle to clear its enable. The update and write
       history stages open for their own valid bits. The map clear writes
       through the write port, whose registers already load under their
       own enable. The map enable reaches only the request valid bits,
       which load in the cycle of every dwell end and in the two after
       it, so they clear whatever the enable does. The pattern SRAM's
       enables open for a fetch slot, a pending access or a set
       ``sram_men``.
     - bench runs ctrlport, map and resets
     - passes on the RTL and on both levels' netlists (sign-off ``bench``
       and ``gatesim`` of ``lane_1066`` and ``bert_1066``, release 1.3 run)
   * - P2
     - The stream group is idle only on lane 0, whose return latency is 0
       in the bench. Lanes 1 to 3 run at 1, 2 and 3, and a read that lost
       to a write keeps its dwell tags with an empty word.
     - Each stage of the expected delay line carries its read's slot bit
       (a stage is now 82 bits) and loads when a slot enters or leaves it.
       The dwell tags of the slot pipeline and of the compare stages load
       with the slot bits of their stage (``rd_2`` to ``rd_5``, and
       ``slot_1`` to ``slot_4`` in the compare).
     - bench runs workload and training
     - passes on the RTL and the netlists, all four lanes in the top's
       runs (release 1.3 run)
   * - P3
     - The clock tree puts each SRAM's clock ahead of the flops that
       capture its read data, so a clock gate in front of those flops
       would undo the lead.
     - The 256 capture flops of each lane and the 192 of the top get no
       enable, and ``power/ungated_lane.txt`` and ``power/ungated_bert.txt`` list them so that synthesis keeps
       them off any gate. The March engines' ``rdata_q`` moved to a block
       of its own for that.
     - the clock tree step's SRAM lead report and the flat SRAM classes
     - passes: leads 0.56 to 0.90 ns (lane) and 0.57 to 0.66 ns (top),
       flat SRAM outputs +0.548 ns (release 1.3 run)
   * - P4
     - The power targets did not add up: a lane at 37.9 mW with the top's
       own 17.5 mW unchanged gives 169.1 mW at the top, over its 163.7 mW,
       and an idle flop costs 5.8 uW, not 6.3 uW. The top's sign-off adds
       each lane at the lane's own last sign-off power, so every top
       scenario would carry four lanes at the lane's default scenario.
     - The top's own registers are gated too (270 gates). Each top scenario
       states the lane's figure of the same scenario (``macro_mw.lane`` in
       ``signoff/power/bert_1066.SCENARIO.toml``), and the power check
       compares that figure with the lane's run.
     - scenario table of both levels at release 1.2 and at the revision
       (power note), ``make GRADE=1066 power-check``
     - passes: lane 50.3% and top 49.9% below release 1.2 on compare
       (release 1.3 run)
   * - P5
     - There is no compare or training mode signal, and a training flag
       rebuilt from the dwell marks runs 8 to 16 cycles ahead of the dwell
       logic, so a gate that closes on the last mark cuts off the last
       dwell.
     - No enable reads a unit's mode or a training flag. The dwell sums
       load on a marked word, an end word or a sweep clear of the compare's
       own stage, and the alignment's search flag, group base and
       candidate tree load with the end tag of their own word.
     - bench runs training, map and workload
     - passes on the RTL and the netlists (release 1.3 run)

The enables are ORs of registers, one or two gates ahead of a clock gate.
Two take the stage select of their data mux as well: a stage of the
expected delay line compares the return latency with its index, and a stage
of the top's slot delay compares the insert position with its index. Both
selects come from configuration registers that do not change during a run.

The groups and their enables are listed below, with their flops in release
1.2's netlists. The reason gives when each group holds still. The figures
of idle flops come from the workload run of the lane (lane 0), and the
reasons hold on all four lanes.

.. list-table:: Gated groups of each lane
   :header-rows: 1
   :widths: 26 7 30 37

   * - register group
     - flops
     - enable
     - reason
   * - expected delay line, stages 0 to 7
     - 656
     - slot bit entering or leaving the stage
     - Stages beyond the lane's return latency never hold a slot (1 to 7
       on lane 0, 2 to 7 on lane 1, and so on). The others hold still
       between reads.
   * - dwell tags, ``tag_2`` to ``tag_5``
     - 64
     - ``rd_slot || rd_2``, then ``rd_k-1 || rd_k``
     - zero outside read slots, idle between reads and in write bursts
   * - compare tags, ``exp_tag_1``, ``exp_tag_2``, ``tag_3``, ``tag_4``
     - 54
     - ``exp_slot || slot_1``, then ``slot_k-1 || slot_k``
     - as the dwell tags
   * - write data, ``phy_wr_data``, ``phy_wr_en``
     - 65
     - ``wr_5 || phy_wr_en``
     - zero outside write slots, idle on every read-only run
   * - pattern SRAM enables
     - 3
     - ``wr_2 || rd_2 || access_pending || sram_men``
     - at 0 without a fetch or control access, idle on PRBS runs
   * - pattern read data, ``access_rdata``
     - 32
     - ``read_wait[2] || access_done``
     - zero outside a control response
   * - error bits, ``errors_3``
     - 64
     - ``exp_valid_2 || valid_3``
     - zero outside compared words
   * - error counts, ``count_4``, ``dwell_inc_4``, ``marked_4``
     - 65
     - ``valid_3 || valid_4``
     - zero outside compared words
   * - error total, ``total_5``
     - 7
     - ``valid_4 || valid_5``
     - zero outside compared words
   * - dwell sums, ``dwell_sum``, ``word_sum``
     - 144
     - ``marked_4 || end_4 || sweep_clear``
     - move only on dwell words and at the end word
   * - map requests, even and next odd
     - 200
     - ``dwell_end || drain_pending``
     - set only in the cycle after a dwell end
   * - map requests, odd
     - 100
     - ``drain_pending || odd_valid != 0``
     - set only two cycles after a dwell end
   * - map read data, ``access_rdata``
     - 32
     - ``access_state[1] || access_done``
     - zero outside a control response
   * - map bank read port, four banks
     - 104
     - ``update_valid || access_busy || rd_en``
     - idle between dwell ends and control accesses
   * - map bank update pipeline, four banks
     - 212
     - ``u0_valid || u1_valid || u2_valid``
     - idle between dwell ends
   * - map bank write history, four banks
     - 164
     - ``wr_en || hist1_valid``
     - idle without an update, a control write or a map clear
   * - candidate counts, ``count_4``
     - 96
     - ``marked_3``
     - read only by the score of a marked word
   * - alignment search flag and group base, three stages
     - 30
     - ``dwell_end``, ``end_3``, ``end_4``
     - read only at a dwell's end word
   * - alignment candidate tree and its base
     - 158
     - ``end_5``
     - read only by the update after an end word
   * - March engines, pattern SRAM and four map banks
     - 316
     - ``running || mem_read || check_1 || check_2``
     - idle outside BIST runs
   * - register response, ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - 34
     - ``cfg_req || cfg_ack || pat_done || map_done``
     - zero outside a response
   * - window pass bits and taps
     - 64
     - ``dwell_end``
     - read only by the step after a dwell end

The lane gains 13 flops: the slot bit of each delay stage, ``rd_5`` in the
stream and ``slot_1`` to ``slot_4`` in the compare. Of the 2,877 flops that
loaded in every cycle without changing, 2,492 are now in a gated group. The
other 385 are the 256 SRAM read captures, the lane's input registers, the
DQ delay codes (which follow the sweep offset), and single control bits
such as ``wr_2`` to ``wr_5``, ``dwell_end`` and ``access_done``, where a
clock gate would cost as much as it saves.

.. list-table:: Gated groups of the top
   :header-rows: 1
   :widths: 26 7 30 37

   * - register group
     - flops
     - enable
     - reason
   * - read slot delay, 24 stages
     - 216
     - insert at the stage, or a slot strobe in this or the next stage
     - Only stages at and below the insert position ever hold a slot, and
       each holds still between slots.
   * - write slot delay, 24 stages
     - 48
     - as the read slot delay
     - as the read slot delay
   * - lane bus request fields, four ports
     - 184
     - ``cfg_req_in``
     - read by the lanes only with a request
   * - lane bus response, four ports
     - 132
     - ``cfg_ack || cfg_ack_out``
     - zero outside an acknowledge
   * - March engines, program and results SRAMs
     - 173
     - ``running || mem_read || check_1 || check_2``
     - idle outside BIST runs

On the revision's RTL, the sign-off bench passes all ten runs at both
levels with release 1.2's figures (3,372 workload cycles, 5,142 BIST
cycles), and coverage and mutants meet their bars. The *Mutant survivors*
(section Power revision of the 1,066 MT/s grade) lists the figures and the
survivors. The four-state check passes on the revision's copy
(``make GRADE=1066 xcheck``), and so does the BIST select guard (``make
GRADE=1066 guard``): all 22 SRAM
wrappers idle at least 9 cycles before and 6 after each of the 220 select
changes, with their addresses held as long. Scan and the netlist runs
follow the revision's synthesis.

Spare cells and metal-only ECO of the 1,066 MT/s grade
------------------------------------------------------

Release 1.4 put spare cells and a metal-programmable revision register on
the base layers of both levels of the grade, and built the metal-only ECO
flow to carry its next fix (*Spare cells*, *Metal-only ECO of the
1,066 MT/s grade*). These rows come from the review of that plan against
release 1.3's flow hooks, scan stitching, floorplan and scan checks, the ECO
of release 1.1, the clock gating note, the register map and the locked
bench's reads of empty offsets. M1 was the RTL change, a patch on release
1.1's RTL in the grade's build beside the clock enables.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 20 10

   * - id
     - finding
     - fix
     - covered by
     - status
   * - E1
     - The stitcher chains every placed scan flop, so spare flops put in
       before it join the chains with a dead clock, and spare flops put in
       after it fail the floorplan check's "every flop on a chain" and the
       scan description's coverage.
     - Spares go in after the stitch under the prefix ``spare_``. The
       stitcher leaves the prefix off the chains and logs its count; the
       floorplan check, the chain check, the STIL writer and its trace count
       spare flops apart (the STIL file lists them in a block of their own),
       and fail on a spare flop in a chain.
     - ``make GRADE=1066 check-floorplan scan-sim``, and the fault cases
       ``check-floorplan-spare-fault`` and ``scan-spare-fault``
     - passes (release 1.4 run: all 6,388 lane and 2,094 top flops on
       chains, the 47 and 39 spare flops on none, 227 listed apart in the
       STIL file; both fault cases fail as expected)
   * - E2
     - In the lane 4,872 of 6,388 registers are behind clock gates and the
       free-running leaves hold eight sinks, the kit's fanout limit, so a
       spare flop cannot be clocked by a metal change alone.
     - Each spare flop's clock pin is a sink of the free-running tree of its
       region, built with the tree, with D, SCD and SCE tied low and RESET_B
       tied high. A used spare flop needs only D and Q rewired. One flop a
       cluster, since its clock pin costs about 5.7 uW.
     - the spare report (each spare flop's leaf and its path to ``clk``),
       ``make GRADE=1066 power-check`` (within 2% of release 1.3), the lane
       rehearsal, which uses a spare flop
     - passes (release 1.4 run: every spare flop on a free-running leaf of
       at most 8 sinks, one top flop on the control clock in its region;
       power at most 1.9% over release 1.3; the lane rehearsal used
       ``spare_c26_flop`` with only D and Q rewired)
   * - E3
     - The floorplan's tie repair replaces a tie that drives loads by new
       ones under other names, and synthesis folds a tie's constant into
       the logic that reads it, so a revision bit's metal connection might
       not exist in the base. At revision 0 nothing shows it.
     - Each bit's kit tie drives A1 of a kit read multiplexer, both kept by
       name through synthesis. The top's floorplan hook, which runs before
       the tie repair, holds them and places a tie of the other value beside
       each bit's tie.
     - ``make GRADE=1066 revision-check revision-check-routed`` with
       ``revision-check-fault`` (a bit folded), the revision test on the RTL
       and both netlists with ``revision-sim-fault`` (a bit flipped), the top
       rehearsal
     - passes (release 1.4 run: each bit's tie alone on its read gate
       after synthesis and routing, each twin 1.92 um away; the top
       rehearsal moved bit 0 to its twin and reads 1)
   * - E4
     - Release 1.1's ECO outputs are hashed nowhere, so a metal flow built on
       release 1.1's ECO scripts could move the released top unseen.
     - The metal flow lives in ``metal/``, which release 1.1's ECO does not
       read. Release 1.1's routed top (database, DEF, netlist, GDS with its
       time stamps zeroed) was compared with its reference hashes in every
       1,000 MT/s build up to release 1.6.
     - ``make release-1.1-check`` after every ``make flow`` up to release
       1.6, with ``release-1.1-fault`` (a netlist line added)
     - passes (release 1.4 run: all 4 files equal; the fault case fails
       on the edited netlist)
   * - E5
     - A 100 um grid gives about 97 clusters (4.2%) and 63.1% utilization
       at the floorplan, over the check's 63%, and clusters added for dense
       regions push it further.
     - About 2% of the lane's cell area: 47 clusters on a grid of about
       145 um, with the nearest grid clusters moved to the register block,
       the compare and the map control. The top, which has no utilization
       bound, takes clusters over its band and spine at about 150 um.
     - ``make GRADE=1066 check-floorplan`` (spares counted in the
       utilization), the spare report
     - passes (release 1.4 run: 47 lane clusters, 62.32% at the
       floorplan; 39 top clusters)
   * - M1
     - A fix made in metal alone could change nothing that software reads,
       so the chip could not tell its metal revision.
     - ``spare/revision.patch`` adds ``METAL_REVISION`` (RO, top offset
       0x0C0, REVISION[7:0]) to the top's registers, each bit a kit tie on a
       kit read multiplexer. The locked bench never reads 0x0C0.
     - ``make GRADE=1066 revision-sim revision-offset``, the sign-off
       ``bench``, ``coverage`` and ``mutants`` of ``bert_1066``
     - passes (release 1.4 run: bench, coverage 99.2% and 98.5%, mutants
       27 of 30 and 19 of 20 at ``bert_1066``; no bench run reads 0x0C0,
       and the test reads 0 on the RTL and both netlists)

Identification in metal: metal revision 1 of the 1,066 MT/s grade
-----------------------------------------------------------------

Release 1.5 took release 1.4's routed layouts as the grade's base and added
the block's identification to the top as a metal-only ECO, with three fixes
to the metal flow and a current density check of the supply grids
(``doc/metal_eco.rst``, ``doc/electromigration.rst``, *Interface
specification*, section Identification). These rows come from the review of
that plan against release 1.4's revision patch, the top's read path, the
metal flow and its rehearsals, the sign-off configurations, the spare note
and a routed top of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 20 10

   * - id
     - finding
     - fix
     - covered by
     - status
   * - I1
     - Applied in the grade's patches, the identification would be
       synthesized into the base: release 1.4's hashes fail and the
       derivation finds no change.
     - ``metal/identification.patch`` goes on the metal ECO's own RTL copy
       after ``metal/revision_1.patch`` (``METAL_PATCHES_ident``). The base
       was synthesized from ``designs/bert_1066.json`` as before, and
       ``bert_1066`` signed off ``designs/bert_1066_ident.json`` with the
       ECO's netlist.
     - ``make release-1.4-check`` after every grade flow up to release
       1.6, with ``release-1.4-fault``; the derivation report
     - passes (release 1.5 run: all 12 files of the lane and top equal
       release 1.4's; the derivation lists bit 0's move and the D pins of
       ``reg_rdata`` bits 8, 13, 17, 22, 25, 27 and 30 alone)
   * - I2
     - The hand-off and the checks read the base, or reject the ECO.
     - Each consumer read a named layout (``doc/metal_eco.rst``, section
       Which layout each check reads): the hand-off set, the antenna,
       revision, identification and current density checks the released
       top, the floorplan, scan and spare placement checks the base. The
       spare report of the ECO counts used spares and the moved twin apart.
     - ``make GRADE=1066 handoff`` with its manifest,
       ``identification-sim-handoff``, ``spare-report-ident`` and its fault
       case
     - passes (release 1.5 run: the manifest names ``metal_ident``, the
       hand-off netlists read 0x4A422101)
   * - I3
     - The select net has room for seven more loads, so an identification
       with more 1 bits stops the mapping.
     - Where a source has no room, the mapping puts a free spare buffer on
       it and drives the new loads from that.
     - sign-off ``electrical``, ``make metal-fault`` (24 OR terms, every
       buffer in use, a full select)
     - passes (release 1.5 run: the seven terms fill the select and its
       buffer to 8 loads each, no spare buffer needed; the 24-term case
       takes 3 spare buffers)
   * - I4
     - Electromigration judged at the sign-off's typical power would miss
       21% of the current at 1.32 V and the ungated 1,000 MT/s grade's
       peak, and the top has no stated feed.
     - Power runs apart from the sign-off configurations, at the fast
       corner with each grid's highest workload; the top fed at its
       TopMetal2 pins, each strap also judged as fed from one end.
     - ``make em-check`` on the four grids, ``make em-fault``
     - passes (release 1.5 run: worst ratio 0.68, Metal1 at a lane's cell
       pins; the narrowed strap fails at 1.44)
   * - I5
     - With one NAND2 and one NOR2 a cluster, a fix of 15 such gates needs
       at least 9 clusters.
     - The mapping lets spares stand in for each other's kinds (an AOI21 or
       OAI21 for a NOR2 or NAND2 with a tie), charges for each cluster it
       opens, and builds an OR term from one multiplexer with a tie.
     - the lane's test change: clusters, farthest spare, sign-off slack
     - passes (release 1.5 run: 20 spares in 5 clusters against 21 in 11,
       farthest 179.4 um against 332.5 um, read path +0.436 ns against
       +0.234 ns)

Also noted, and done: a used spare flop's ``RESET_B`` goes to the nearest
driver of its register's reset with room under the fanout limit, with
inverters where the register resets to 1 (the lane's test register has the
lane's reset); the route stage's timing is taken at the slow and the fast
corner in sessions of their own with the functional constraints and the
sign-off's extraction settings, and ``make metal-timing-compare`` holds it
within 0.05 ns of the sign-off through the moved pins; release 1.4's
reference hashes include the database, SDC and scan chain list.

Derivative: the 16-bit channel, ``bert_x16``
--------------------------------------------

These rows come from the review of the derivative's plan against the
released project: the floorplan and pin order notes, the test note, the
top's RTL, the bench, the sign-off configurations, the reference hash lists,
the Makefile and release 1.5's power figures. Figures are from the release
1.6 run (``runs/release_1_6.rst``) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - D1
     - Every part of the bench assumed a top named ``bert`` with four
       lanes: the bench and reference model, the PHY model's 256-bit ports,
       the scan and four-state benches with 20 chains, and the BIST select
       guard bound to ``bert``. On ``bert_x16`` the guard was never bound,
       and the mbist run gave BENCH PASS with no GUARD line.
     - serious
     - The bench takes ``BERT_TOP`` and ``BERT_LANES`` as defines whose
       defaults (``bert``, 4) leave the 32-bit block's runs as they were.
       The guard's report binds to ``BERT_TOP`` and the run fails unless
       one report stands above every wrapper. The derivative's design file
       sets ``bert_x16`` and 2.
     - the bench logs of ``lane``, ``bert``, ``lane_1066`` and
       ``bert_1066`` before and after (``runs/bench_lanes.rst``),
       ``make guard-unbound-fault`` (report bound to ``bert``, to ``lane``
       and left out), ``make x16-guard``, the derivative's scan shift at
       12 chains and four-state check
     - passes (the same runs, CHECK and FIGURE lines before and after;
       ``bert_1066`` coverage 99.18% and 98.46%, mutants 27 of 30 and 19 of
       20 (``runs/bench_lanes.rst``); ``bert_x16`` bench 10 of 10 runs,
       coverage 99.18% and 98.46%, mutants 27 of 30 and 16 of 20, channel 128 bits a cycle,
       BIST 5,142 cycles, guard at 12 wrappers with 120 select changes,
       SCAN PASS through 12 chains)
   * - D2
     - 55% of release 1.5's top in mbist is 75.7 mW, but two lanes draw
       58.8 mW there and the top's own logic 20.1 mW, which does not fall
       with the lane count, so a cap scaled with the lanes cannot be met.
     - serious
     - Each scenario is held to two lanes of release 1.5 plus the top's
       own figure of that scenario with 2% to spare: 65.7, 117.1 and
       80.5 mW (``x16/power_targets.txt``). The windows are the
       derivative's own (``make x16-power-windows``).
     - ``make x16-power-check`` at the three scenarios, with its fault
       case
     - passes (compare 62.40, sweep 112.68, mbist 76.92 mW; IR drop at
       most 0.48%)
   * - D3
     - Release 1.5's released top and the lane's views were in no
       reference hash, though the derivative shares the patches, hooks,
       spare insertion and views that make them.
     - serious
     - ``runs/release_1.5.sha256`` holds the identification ECO's routed
       database, DEF, netlist and zeroed GDS, its synthesized netlist, and
       the lane's abstract and Liberty at three corners. Every build up to
       release 1.6 checked it after the ECO (``make release-1.5-check``),
       beside release 1.1's and 1.4's checks.
     - ``make signoff`` and CI of release 1.6 ran the three checks; ``make
       release-1.5-fault`` failed on an edited fast lane view
     - passes (9 of 9 files equal; the check also caught the lane's views
       written again from a placed lane by the derivative's first make
       rule, which is fixed)

Also noted, and done: the floorplan check asserted the keep-out at a third of
the die height. The derivative's check (``make x16-check-floorplan``) takes
lane 1's blockage as the keep-out's place, and its fault case moves the
keep-out 40 um south.

Release 1.7: sweep, results copy and keep-out
---------------------------------------------

These rows are faults found in the RTL and the flow of all three products
after release 1.6, each with a failing case. The RTL changes are in
``rtl/``, so every product is laid out again from its RTL
(``runs/release_1_7.rst``). The bench runs that cover them fail on the RTL
before the change and pass after it (``runs/mend_tests.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - T1
     - The scheduler set the offset to 0 at the last step and at once on a
       stop, while the ended dwell's read strobes were still in the
       sequencer's read delay line. The lanes take a slot's offset when its
       strobe arrives, so the last dwell of a search was mapped and scored
       at offset 0 (DQ 0 held 84 at its tap and 16 at ``DQ_BASE``), a
       stopped sweep's last window step went to ``DQ_BASE``, and the PHY
       captured the last group's words at the base codes (``ALIGN`` named
       alignment 52 instead of 63). S7 had moved the group into the delay
       line and left the offset behind.
     - serious
     - The offset holds through the drain, which covers ``SEQ_RD_LAT``,
       ``RET_LAT`` and the lane's pipeline, and returns to 0 as RUNNING
       clears. The codes are back at ``DQ_BASE`` 3 cycles later
       (*Interface specification*, section Sweep).
     - bench run ``dwell_ends`` (three searches at ``SEQ_RD_LAT`` 8, 31 and
       20, eight stopped delay sweeps and six stopped searches, three
       alignment searches)
     - passes (88 and 0 on every DQ, no stop missed, ``ALIGN`` 0x8000003F)
   * - T2
     - The bridge applied the busy rule while ``copy_busy`` was still 0 in
       the cycle in which the results copy accepted an automatic start, and
       raised its request a cycle later. The SRAM served the control port
       only while the copy was idle, so the request was dropped, the bridge
       waited for an answer and the copy for the bridge. The control port
       hung until a core reset.
     - serious
     - The results SRAM serves the control port until the copy owns the
       bus, so the access is answered and the copy then leaves PENDING. The
       automatic copy is the one start that no control write makes, so no
       other unit can become busy while the bridge dispatches to it.
     - bench run ``copy_race`` (results reads and writes and lane register
       reads at every control cycle around the copy's start, at both
       periods and lane counts)
     - passes (every access answered within 16 control cycles)
   * - T3
     - A STOP in the cycle of a dwell's last read slot: the slot left with
       its dwell marks, so every lane ended the dwell and gave its result,
       while the abort took the place of the count in ``SWEEP_POSITION``.
       17 of 48 stops with short dwells disagreed.
     - serious
     - A slot issued in the cycle in which a stop acts carries no marks, so
       that dwell has not ended. A dwell whose last read slot was issued
       before the stop acted gives its result and is counted.
     - bench run ``dwell_ends`` (48 stops with dwells of 2 to 4)
     - passes (0 of 48 disagree)
   * - T4
     - With a read latency below 8 no dwell end reaches a lane, and
       ``DWELL_WORDS`` kept the count of the sweep before.
     - minor
     - A sweep START clears ``DWELL_WORDS`` in every lane.
     - bench run ``dwell_ends``
     - passes (0 after both cases)
   * - T5
     - The 32-bit top's flow opened TopMetal1 over the keep-out and put no
       obstruction on TopMetal1 or TopMetal2 there, and only the
       derivative's floorplan check judged the top metals over the square.
     - serious
     - The 32-bit top closes the square to signals on both top metals as
       the derivative does (``flow/common/keepout.tcl``). The floorplan check
       of ``bert`` and the hand-off read-back judge the top metals in every
       build. Release 1.1's and release 1.5's routed tops had no signal shape
       there (``runs/keepout_top_metals.rst``).
     - ``make check-floorplan-routed``, ``make
       check-floorplan-keepout-fault``, the hand-off read-back and its case
       ``gds_signal_in_keepout``
     - passes

Release 1.8: power of the grade's lane
--------------------------------------

Release 1.7's layouts of the 1,066 MT/s grade missed the power revision's
bound of 2% over release 1.3 in three scenarios. The lane is laid out again
with a lighter clock tree, and both tops over it (``runs/release_1_8.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - U1
     - The power check failed on release 1.7's layouts: lane compare
       +3.34%, lane sweep +2.10% and top compare +3.09% against release
       1.3. The lane's port buffers, now at their pins, and repair buffers
       on the expected data drew 0.2 to 0.3 mW more than in release 1.4.
       The lane's clock tree, built to the library's own slew with
       ``sg13g2_buf_16`` at leaves of 8 registers, drew 8.6 mW.
     - minor
     - The grade's lane builds its tree under a clock-path slew of 0.19 ns
       (``CTS_CLOCK_SLEW``), which halves the tree's cells and keeps the
       registers' clock pins at 98 ps at the typical corner, within the
       sign-off's 150 ps. Both tops balance against the lane's new
       insertion (1.269 ns).
     - ``make GRADE=1066 power-check``, the derivative's
       ``x16-power-check``, the sign-off's ``clocks`` check
     - passes
