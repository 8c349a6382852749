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
