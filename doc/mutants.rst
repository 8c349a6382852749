Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level, runs the ten bench runs against each, and
counts a mutant as caught when a run fails or hangs. The draw is fixed, so a
rerun gives the same mutants. At the lane level the mutants are drawn in
``u_lane0`` of the top's bench (the other three lanes stay as written), and at
the top level over the whole of ``bert``.

The sign-off runs at commits ef7a625 (lane) and f900c2f (top) left nine
survivors in the lane and five in the top. We answered five with new checks in
the bench (commits 0aa3afe and 83372a8) and found the other nine unobservable
at the chip's pins. The figures after the change come from the sign-off
command's function checks (``make function-lane`` and ``make function-bert``,
which run ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``) at
commit bea31c0.

.. list-table:: Mutant score
   :header-rows: 1

   * - level
     - draw
     - bar
     - before
     - after (bea31c0)
   * - lane
     - all
     - 85%
     - 26 of 30
     - 27 of 30
   * - lane
     - control
     - 70%
     - 15 of 20
     - 18 of 20
   * - bert
     - all
     - 85%
     - 26 of 30
     - 27 of 30
   * - bert
     - control
     - 70%
     - 19 of 20
     - 19 of 20

Survivors
---------

Numbers are the check's own. A mutant named "held value" changes only the
value a register keeps when its ``if`` is not taken.

.. list-table::
   :header-rows: 1
   :widths: 5 5 7 18 22 43

   * - level
     - number
     - draw
     - place
     - change
     - outcome
   * - lane
     - 6
     - all
     - ``rtl/common/march_engine.v:57``, engine of map bank 1
     - ``!injected`` stuck at 1 in ``op_inject``: every read of the injected
       address is compared against the flipped value, not only the first
     - Not observable with a fault-free macro. The first injected read sets
       ``fail`` and ``fail_addr``, which hold until the next start, so the
       later flipped compares change no output. It would show only if bit 0
       of that word read wrong at the first read, which the kit's SRAM model
       cannot do. The proof missed this because it cuts the macro out.
   * - lane
     - 7
     - all
     - ``rtl/lane/lane_stream.v:235``
     - the pattern access loads ``access_is_write`` in every cycle without a
       request instead of in the request cycle
     - Not reachable from the top. ``access_is_write`` is read at the grant,
       at the earliest one cycle after the request, and the lane's
       ``cfg_write`` then still holds the request's value, because the
       bridge sets its command one cycle before it raises ``cfg_req``. Only a
       bench driving the lane pins, with ``cfg_write`` changing together with
       ``cfg_req``, would see it. No lane-level bench exists.
   * - lane
     - 19
     - all
     - ``rtl/lane/lane_map.v:132``
     - ``access_word`` is loaded by a map request in every access state, not
       only in ``ACCESS_IDLE``
     - Not reachable from the top. A second map request reaches a lane only
       after the lane has answered the first, since the bridge handles one
       transfer at a time and the results copy reads registers only.
   * - lane
     - 29
     - all
     - ``rtl/lane/lane_map.v:41``
     - ``next_odd_addr[21]`` stuck at 0: DQ 5's map updates at taps 32 to 63
       and 96 to 127 land 32 taps lower
     - Missed because the map run read only a few words at the ends of the
       swept range. Caught by run map after commit 0aa3afe, which reads all
       512 words of lane 0 after the out-of-range sweep.
   * - lane
     - 102
     - control
     - ``rtl/lane/lane_map.v:132``
     - held value of ``access_is_write`` in ``ACCESS_IDLE`` stuck at 1
     - Equivalent. The register is read only in ``ACCESS_WAIT``, and every
       change to ``ACCESS_WAIT`` loads it from the request.
   * - lane
     - 104
     - control
     - ``rtl/lane/lane_align.v:184``
     - ``score[94]`` (candidate 0, DQ 5, bit 14) inverted at the register
       output
     - Missed because every search used dwells of 16 reads: the flipped bit is
       added back at each word, so it cancels after an even number of words.
       Caught by run training after commit 83372a8, whose searches use dwells
       of 17, 18 and 19 reads.
   * - lane
     - 105
     - control
     - ``rtl/common/march_engine.v:59``, engine of map bank 3
     - ``phase`` stuck at 1: the engine skips the reads of the four
       two-operation elements
     - Missed because an injected fault is found again by the reads of the
       last element, at the same address. Caught by run mbist after commit
       0aa3afe, which reads the fail state 1,200 cycles into a run, after the
       second element has read every injected address and before any map
       bank starts its last element (2,304 cycles).
   * - lane
     - 109
     - control
     - ``rtl/lane/lane_stream.v:221``
     - ``access_pending`` has no reset
     - Equivalent. While the lane is in reset the port is idle, so a set
       ``access_pending`` is granted and cleared in the first clock of the
       reset, which lasts at least 16 cycles. Its reset value is never seen.
   * - lane
     - 110
     - control
     - ``rtl/lane/lane_align.v:201``
     - ``any_word`` stuck at 1: a search dwell with no compared word updates
       ``ALIGN``
     - Missed because no search had a dwell without a compared word. Caught
       by run training after commit 0aa3afe, which runs a search and a delay
       sweep whose reads all meet writes and expects ``ALIGN``, ``WINDOW`` and
       ``DWELL_WORDS`` to stay 0.
   * - bert
     - 0
     - all
     - ``rtl/lane/lane_map_bank.v:127``, lane 0 bank 3
     - ``wr_data`` has no reset
     - Equivalent. The register reaches the macro only with ``wr_en``, and
       the three forwarding paths of the update read it only after a write
       that loaded it.
   * - bert
     - 14
     - all
     - ``rtl/lane/lane_map.v:132``, lane 0
     - held value of ``access_word[2]`` in ``ACCESS_IDLE`` stuck at 0
     - Equivalent, as lane 102: the register is read only in ``ACCESS_WAIT``
       and ``ACCESS_READ``, and every request loads it.
   * - bert
     - 22
     - all
     - ``rtl/top/bert.v:513``
     - ``bus_err`` stuck at 0: a lane's SLVERR is lost
     - Not reachable. A lane answers SLVERR only for a pattern or map access
       during BIST or a map access during the map clear, and the bridge
       refuses both itself: ``bist_busy`` covers ``bist_active`` and 4 more
       cycles, and ``map_clear_busy`` ends 4 cycles after the lanes' clear,
       while a request takes 3 cycles from the bridge to a lane.
   * - bert
     - 27
     - all
     - ``rtl/common/reset_sync.v:23``, core reset
     - ``rst_n_pin`` inverted in the test-mode path of ``warn_n``: in test
       mode the slave takes the core as out of reset while ``rst_n`` is low
     - Missed because the bench offered no transfer in test mode, and its
       monitor does not judge the readies in test mode. Caught by run resets
       after commit 0aa3afe, which offers a read for 8 control cycles while
       ``rst_n`` holds the core in reset in test mode and expects
       ``s_axi_arready`` to stay 0.
   * - bert
     - 109
     - control
     - ``rtl/common/march_engine.v:69``, lane 3 bank 2
     - ``start`` inverted as the condition that clears ``injected``: the
       engine clears it in every idle cycle and keeps it at a start
     - Equivalent. The controller leaves dozens of idle cycles between the
       end of one run and the next start, so ``injected`` is 0 at every start
       either way.

How they were checked
---------------------

Each caught survivor was first rebuilt by hand in a copy of the RTL in the
build folder. Every copy passed all ten runs of the bench before commit
0aa3afe and failed the run named above after it. The sign-off reruns then
confirmed the catches under the fixed draw.

The first rerun, at commit 235717d, caught all five but lost one that had
been caught before: the top's control mutant 99 (``rtl/lane/lane_align.v:42``,
the saturation test of a candidate score stuck at 1, which saturates the score
at the first carry out of its low four bits). Commit 0aa3afe had cut the
search dwells to 15 to 17 reads, and with 15 reads the true alignment's score
of one error a word stayed below 16. Commit 83372a8 set the dwells to 17, 18
and 19, which catches both that mutant and lane mutant 104. Commit bea31c0
moved the BIST select guard out of the sign-off's bench (see the *Design
review*, section BIST select guard) and changed no check of the bench. The
runs at 235717d and 83372a8 were ``--only bench,coverage,mutants``.

.. list-table:: Runs
   :header-rows: 1

   * - commit
     - lane all
     - lane control
     - bert all
     - bert control
   * - ef7a625 and f900c2f
     - 26 of 30
     - 15 of 20
     - 26 of 30
     - 19 of 20
   * - 235717d
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - 83372a8
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20
   * - bea31c0
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20

For the ones that are not reachable, we bound a probe to the lane units for
one pass of all ten runs (the probe is not kept). Over all runs and lanes no
map access waited in ``ACCESS_WAIT`` for more than one cycle, no map request
arrived while a map access was in progress, the lane's ``cfg_write`` never
changed in the cycle of a pattern SRAM request, no lane answered with
``cfg_err``, and no March engine was started in the cycle after a run ended.
The coverage report agrees: the lane's SLVERR branches in ``lane_regs`` and
``lane_map`` are among the few lines that no run reaches.

Lane mutants 7 and 19 would need a lane-level bench that drives the lane bus
in ways the top never does. That bench is not written.

Release 1.1, top level
----------------------

Release 1.1 changes only the program and results SRAMs' address registers,
which now load the command address only with a request. We ran the top's
function checks of the sign-off command (``lock``, ``design``, ``bench``,
``coverage`` and ``mutants``, 4 jobs) on the ECO's RTL, the patched copy that
``make eco-rtl`` wrote, at commit 9fc3e2e. All five checks passed. The bench
is that of release 1.0, and none of the 55 drawn mutants fell in the two
changed registers. A rerun of the same checks with ``make function-bert JOBS=4`` at
commit 163d7e5 gave the same figures and survivors, with 3.19 s of
simulation over the ten runs.

.. list-table:: Function checks of the top
   :header-rows: 1

   * - figure
     - release 1.0 (release run at 3acb456)
     - release 1.1 (9fc3e2e)
   * - bench runs passed
     - 10 of 10
     - 10 of 10, 2.35 s of simulation in all
   * - lines covered
     - 99.4%
     - 99.4% (1605 of 1615)
   * - branches covered
     - 98.4%
     - 98.4% (607 of 617)
   * - mutants, all (bar 85%)
     - 27 of 30
     - 27 of 30
   * - mutants, control (bar 70%)
     - 19 of 20
     - 19 of 20

The check replaced five drawn mutants that its proof showed to change no
output (numbers 9, 20 and 21 of the full draw, 94 and 102 of the control
draw). Four survived. We analysed each again from its place and change in the
ECO's RTL. None can be caught from the chip's pins, so the bench is
unchanged.

.. list-table:: Survivors of release 1.1
   :header-rows: 1
   :widths: 5 7 18 22 48

   * - number
     - draw
     - place
     - change
     - outcome
   * - 0
     - all
     - ``rtl/lane/lane_map_bank.v:127``, lane 0 bank 3
     - ``wr_data`` has no reset
     - Equivalent at the pins. After a reset the macro takes ``wr_data``
       only with ``wr_en``, and the update's adder takes it only through
       ``match1``, ``match2`` or ``match3``. ``match2`` and ``match3``
       follow a write, which loads ``wr_data``. ``match1`` follows an update
       in the write stage, which loads ``wr_data`` in the same cycle unless
       ``bist_active`` is high. An update that meets ``bist_active`` there
       is dropped, because ``bist_active`` stays high for at least 16
       cycles, and a core reset that cuts it short reaches the lane one
       cycle later and clears ``wr_en`` before the write. Only the
       write-data pin of port B differs, while the port is disabled.
   * - 14
     - all
     - ``rtl/lane/lane_map.v:132``, lane 0
     - ``access_word[2]`` loads 0 in ``ACCESS_IDLE`` when no request comes,
       instead of holding
     - Not observable at the pins. Every request loads all nine bits, so
       ``ACCESS_WAIT`` and ``ACCESS_READ`` use the right word, and the read
       result is chosen by bit 8 alone. Bits 7 to 0 also drive the read address
       of all four banks in every cycle without an update, so the mutant
       moves bit 2 of that address two cycles after an access ends, while
       the read port is disabled. The macro ignores its address then. Such
       a move breaks the *Interface specification* (section Memory BIST)
       only within 4 cycles of a change of the BIST select, which the BIST
       select guard watches outside the sign-off's bench. Unlike the release
       1.0 note above, we do not count this mutant as equivalent, because
       the register reaches a macro pin.
   * - 22
     - all
     - ``rtl/top/bert.v:513``
     - ``bus_err`` stuck at 0: a lane's SLVERR is lost
     - Not reachable. A lane answers SLVERR only for a pattern or map access
       while ``bist_active`` is high, or for a map access while its map
       clear is pending or running. The bridge refuses both itself. It
       sends a pattern access only while ``bist_busy`` is low, and a map
       access only while ``bist_busy``, ``map_clear_busy`` and
       ``sweep_running`` are low. ``bist_busy`` rises with ``bist_active``
       and falls 4 cycles after it, and ``map_clear_busy`` falls one cycle
       after the lanes' clear ends. A sent request passes three registers
       before a lane sees it, and neither a BIST run nor a map clear can
       start meanwhile, since both need a command through the bridge, which
       handles one transfer at a time. The results copy reads lane
       registers only.
   * - 109
     - control
     - ``rtl/common/march_engine.v:69``, lane 3 bank 2
     - ``start`` inverted as the condition that clears ``injected`` while
       the engine is idle
     - Equivalent at the pins. The mutant clears ``injected`` in every idle
       cycle without a start and holds it at a start. ``injected`` is read
       only while the engine runs. Between the end of one run and the next
       start the controller passes at least 4 cycles in each of
       ``FINISH``, ``FALL`` and ``RISE``, all without a start, so
       ``injected`` is 0 at every start, as in the written RTL. After a
       reset it is 0 either way.

To check the reach of mutant 14 we rebuilt it by hand in a copy of the ECO's
RTL, with a probe that prints each move of bit 2 and each change of
``bist_active`` in the lanes. The copy passed make guard's mbist run, and in
nine runs of the bench in the simulator (all except ``resets_random``) the
closest move came 182 cycles before a change of the select. For mutant 22 the
same kind of probe showed ``map_clear_busy`` falling one cycle after the
lanes' clear in the map and ctrlport runs. The coverage report agrees with
the analysis of mutant 22: ``lane_regs.v:199``, ``lane_map.v:133`` and the
SLVERR arm of ``control_bridge.v:208`` are among the points that no run
reaches. Neither probe is kept.

Power revision of the 1,066 MT/s grade
--------------------------------------

The power revision adds register enables for clock gating to the grade's
RTL (see the *Design review*, section Power revision of the 1,066 MT/s
grade). We ran the sign-off command's ``bench``, ``coverage`` and
``mutants`` checks of both grade levels on the patched copy that
``make power-rtl`` writes, with the bench of release 1.2 unchanged. All
passed.

.. list-table:: Function checks of the power revision
   :header-rows: 1

   * - figure
     - lane_1066, release 1.2
     - lane_1066, power revision
     - bert_1066, power revision
   * - bench runs passed
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - lines covered
     - 99.1% (875 of 883)
     - 98.8% (951 of 963)
     - 99.2% (1687 of 1701)
   * - branches covered
     - 98.5% (325 of 330)
     - 98.6% (410 of 416)
     - 98.5% (700 of 711)
   * - mutants, all (bar 85%)
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control (bar 70%)
     - 18 of 20
     - 19 of 20
     - 19 of 20

The one branch that the revision leaves unreached is the ``bist_active``
arm of the pattern SRAM's enables in ``lane_stream``. Those enables load
only around a fetch or a control access, and neither comes while BIST holds
the macros, so the arm is reached only when a run or an access meets a
rising select.

The edits moved the draw of some mutants. Two mutants hold a new enable at
1, the load of stage 5 of the expected delay line (lane 13) and the update
pipeline's enable in a map bank (bert 109), and the proof replaced both as
changing no output. The bench caught the six that hold a new enable at 0
or invert it (lane 20, 95, 102, 105 and 108, bert 108). No enable mutant
survived. Four mutants survived at each level.

.. list-table:: Survivors of the power revision
   :header-rows: 1
   :widths: 5 5 7 18 22 43

   * - level
     - number
     - draw
     - place
     - change
     - outcome
   * - lane
     - 4
     - all
     - ``rtl/lane/lane_map_bank.v:161``, bank 2
     - ``hist1_data[3]`` inverted on its way into ``hist2_data``
     - Not reached by the bench. ``hist2_data`` is added to an update
       only through ``match3``, when an update reads the word that the
       write port wrote two cycles before and not the one it wrote in the
       cycle before. The mutant sits on the line that the revision gave the
       write history's enable, so it is new to the draw, but it changes
       the data path, not the enable.
   * - lane
     - 5
     - all
     - ``rtl/lane/lane_map.v:142``
     - ``access_word`` loads the request address in every cycle of
       ``ACCESS_IDLE``, not only with a request
     - Not observable at the pins, as release 1.1's survivor 14. Every
       request loads the word, so ``ACCESS_WAIT`` and ``ACCESS_READ`` use
       the right one. In ``ACCESS_IDLE`` the word reaches only the banks'
       read address, in the cycle that clears ``rd_en``, while the read
       port is disabled.
   * - lane
     - 6
     - all
     - ``rtl/common/march_engine.v:57``, engine of map bank 1
     - ``!injected`` stuck at 1 in ``op_inject``
     - The mutant and reason of release 1.0's survivor 6.
   * - lane
     - 104
     - control
     - ``rtl/lane/lane_map.v:142``
     - held value of ``access_is_write`` in ``ACCESS_IDLE`` stuck at 1
     - Equivalent, as release 1.0's survivor 102. The register is read only
       in ``ACCESS_WAIT``, and every change to ``ACCESS_WAIT`` loads it
       from the request.
   * - bert
     - 0
     - all
     - ``rtl/lane/lane_map_bank.v:130``, lane 0 bank 3
     - ``wr_data`` has no reset
     - The mutant and reason of release 1.1's survivor 0.
   * - bert
     - 14
     - all
     - ``rtl/lane/lane_map.v:142``, lane 0
     - ``access_word[2]`` loads 0 in ``ACCESS_IDLE`` when no request comes
     - The mutant of release 1.1's survivor 14. With the revision the
       banks' read address loads only for an update, a control access or
       the cycle that clears ``rd_en``, so the mutant moves that address
       less often than before, and only while the read port is disabled.
   * - bert
     - 23
     - all
     - ``rtl/top/bert.v:513``
     - ``bus_err`` stuck at 0: a lane's SLVERR is lost
     - The mutant and reason of release 1.1's survivor 22.
   * - bert
     - 112
     - control
     - ``rtl/common/march_engine.v:69``, lane 3 bank 2
     - ``start`` inverted as the condition that clears ``injected`` while
       the engine is idle
     - The mutant and reason of release 1.1's survivor 109.

The runs were ``--only bench`` and ``--only coverage,mutants`` with 2 jobs
at each level, on the RTL of commit 082d654. The netlist runs of the
revision come with its synthesis.

Identification of the 1,066 MT/s grade
--------------------------------------

Release 1.5 signed off the top's RTL copy with metal revision 1 and the
identification ORed in at 0x0C0 (the identification ECO's copy in
``build/metal/ident/rtl``). We ran the sign-off command's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` checks of ``bert_1066``
on it with 4 jobs, at commit 5451f05 with the bench unchanged. All passed.

.. list-table:: Function checks of the identification
   :header-rows: 1

   * - figure
     - bert_1066, power revision
     - bert_1066, identification
   * - bench runs passed
     - 10 of 10
     - 10 of 10
   * - lines covered
     - 99.2% (1687 of 1701)
     - 99.2% (1688 of 1702)
   * - branches covered
     - 98.5% (700 of 711)
     - 98.5% (702 of 713)
   * - mutants, all (bar 85%)
     - 27 of 30
     - 27 of 30
   * - mutants, control (bar 70%)
     - 19 of 20
     - 19 of 20

The draw is the power revision's, shifted by the patch's lines. No mutant
fell on the identification's own logic. The one on ``reg_rdata``, whose
assignment the patch changed, drops its reset and was proved equivalent
again (number 10, the power revision's 9). The four survivors are the power
revision's (bert 0, 14, 23 and 112) with the same reasons.

At this release the identification is part of the grade's RTL copy
(``build/power/rtl``, with metal revision 0), which the function checks of
``lane_1066`` and ``bert_1066`` read, and the 1,000 MT/s grade's function
checks read ``rtl/`` itself, address hold included.

The bench never reads 0x0C0 (``make GRADE=1066 revision-offset``), so a
later draw that hits the identification's terms would leave a survivor that
only the identification test catches (``make GRADE=1066
identification-sim``, *Spare cells*, section Revision register).
