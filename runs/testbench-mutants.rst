Surviving mutants of the testbench
==================================

The mutant check (``signoff run CONFIG --only mutants``) was run on the
testbench of commit 7001a67 at both levels, with the default draw and with
``--seed 2``. Each survivor was then looked at for the output behaviour that
it changes at the ports of ``polc_top``, which are all that the testbench
reads. The partition level runs the same testbench, with the mutated
``polc_partition`` standing for all four instances, so a partition mutant
shows only through the top's ports too.

No survivor could be answered with a check at the top's ports that the
specification states. Some partition survivors, however, break rules of the
interface specification's partition port table, or show only under port
orders that the table allows and the top never makes. The partition bench
(``tb/polc_partition_tb.sv``, commit c7a20b6) drives ``polc_partition`` on
its own ports and checks those rules. It has been an extra bench of
``signoff/polc_partition.toml`` since commit 394eec3, and its fourth run,
``+test=orders +seed=4``, was added at commit 4bd112d. The partition level
was run again at both commits. The top level was not run again, because its
configuration and testbench are unchanged.

.. list-table:: Mutants caught, of 30 in all modules (bar 26) and of 20 in control logic (bar 14)
   :header-rows: 1

   * - Level
     - Draw
     - Bench at
     - All modules
     - Control logic
   * - ``polc_partition``
     - default
     - 7001a67
     - 27
     - 16
   * - ``polc_partition``
     - default
     - 394eec3
     - 29
     - 17
   * - ``polc_partition``
     - default
     - 4bd112d
     - 29
     - 17
   * - ``polc_partition``
     - ``--seed 2``
     - 7001a67
     - 24 (FAIL)
     - 16
   * - ``polc_partition``
     - ``--seed 2``
     - 394eec3, and unchanged at d34f91b
     - 24 (FAIL)
     - 17
   * - ``polc_partition``
     - ``--seed 2``
     - 4bd112d
     - 28
     - 17
   * - ``polc_top``
     - default
     - 7001a67
     - 30
     - 16
   * - ``polc_top``
     - ``--seed 2``
     - 7001a67
     - 26
     - 18

Method
------

Each survivor was judged in three ways:

- from the RTL and the specification, for the output behaviour it can
  change and the inputs that would be needed;
- by a cycle-by-cycle comparison of every top output (``cmd_valid``,
  ``cmd_type``, ``cmd_data``, ``link_ready``, in every cycle, valid or not)
  with the unmutated RTL, in all 11 runs of the testbench;
- by the same comparison in 12 random-traffic runs of a scratch test (60
  frames each, slope beats spaced 0 to 50 link cycles apart, frames abandoned
  after 0 to 31 beats and followed by COMMIT, GAIN or WRITE_R, WRITE_D
  between frames, random output backpressure, sparse and dense matrices).
  The scratch test is not committed.

The survivors fall into two classes.

A, no output changes. The mutant changes internal state, or a partition's
own output, but no input that the specification allows makes it show at the
top's ports. None of these showed any difference in any cycle of the 23
compared runs.

B, timing only. The mutant sends the same beats with the same values, a few
cycles earlier or later. The specification bounds the frame period (2,400
cycles) and the latency (128 cycles) but fixes no exact cycle, and these
mutants stay inside both bounds, so no rule of the specification separates
them from the RTL. A check pinned to the RTL's own cycle counts would be
written from the RTL, which the testbench may not be.

The survivors of the second draw were judged again at commit 4bd112d, at the
partition's own ports. Each was run alone on the four runs of the partition
bench, from all-ones and from random start states. Every POL slope, sum pair
and pass pulse, with its cycle, was compared with the unmutated RTL's, in a
scratch copy of the bench that printed them. The copy is not committed.

Survivors
---------

``polc_partition``, default draw:

- 11 (all), ``polc_prediction.v:240``, ``write_lane == 3'd7`` stuck at 1 in
  ``last_write_q``. Class B. ``ppass_done`` rises at the first of round 7's
  eight prediction writes and lasts 8 cycles, so the sequencer leaves the
  prediction pass 7 cycles early. All D reads and captures are done by then,
  and the next frame needs round 7's predictions only at its last residual
  beat. Back-to-back frames come 7 to 8 cycles sooner: the workload run gives
  ``frame_cycles 2143`` instead of 2151, and every check passes.
  Caught at 394eec3 by the partition bench, ``+test=frames``:
  ``ppass_done high for more than one cycle``.
- 16 (all), ``polc_prediction.v:271``, reset value of ``fill_1_valid``
  inverted. Class A. One fill of the prediction buffer with no read behind
  it lands right after reset, tagged 0. The zeroing after reset writes that
  address within 8 cycles and clears the entry, long before the first
  packet is taken (260 cycles).
- 22 (all), ``polc_lane.v:45``, reset value of ``p_accumulate`` stuck at 1
  (lane 5). Class A. The prediction sum gathers values until the lane's
  first enabled edge. Every prediction round restarts the sum with its first
  command, and the sum is read only at a round's end.
  Caught at 394eec3 by the partition bench, ``+test=frames +seed=2
  +gaps=3``: lane 5's POL slopes are wrong after the first prediction pass.
  It shows only with gaps between the commands of a prediction pass, which
  the port table allows and the top never makes. Seeds 2 and 4 pass
  without gaps, and seeds 1, 3 and 5 fail with them.
- 103 (control), ``polc_prediction.v:154``, ``!zeroing`` stuck at 1 in
  ``write_lane``. Class A. It differs only if a capture comes during the 64
  cycles of zeroing after a reset, and the first capture needs 128 issues of
  a prediction pass.
- 105 (control), ``polc_coef_channel.v:67``, reset value of
  ``read_valid_q`` inverted (channel 2). Class A. The pre-mux select is
  loaded during reset, and every read loads it again before its word is used.
- 106 (control), ``polc_partition_control.v:181``, ``op_valid_2 &&
  !op_r_2`` stuck at 1 in ``capture``. Class A. A capture also comes at the
  end of each R pass. It writes round 7's predictions with the lanes'
  prediction sums, which still hold the values that the last prediction pass
  wrote there (after a reset, values that the frame's own prediction pass
  overwrites before any read), and it adds a ``ppass_done`` pulse about 10
  cycles after ``rpass_done``, while the sequencer is in the final step,
  which clears the pulses that it has seen.
  Caught at 394eec3 by the partition bench, ``+test=frames``:
  ``ppass_done`` outside a prediction pass.
- 111 (control), ``polc_lane.v:53``, ``op_r`` stuck at 0 in ``!op_r``
  (lane 4). Class A. Lane 4's prediction sum also gathers the R pass's
  products, and the first command of each prediction round restarts it.

``polc_partition``, ``--seed 2``:

- 2 (all), ``polc_prediction.v:43``, ``buffer_valid[entry]`` stuck at 1 in
  ``fire``. Class A. A POL slope could use an invalid buffer entry whose tag
  matches. Only a reset or a prediction write makes such an entry, in a
  prediction pass or the zeroing after reset, and the entry is fetched again
  within about 10 cycles. No residual beat reaches a partition during a
  prediction pass or before the 260-cycle zeroing ends.
  Caught at 4bd112d by the partition bench, ``+test=orders``: ``POL slope 0
  of beat: got c998, expected 1b2e``. The run resets the partition after a
  prediction pass and sends residual beat 0 during the zeroing. The reset
  clears the buffer's valid bits but keeps its words, so the mutant returns
  the last pass's predictions at once, where the interface specification,
  section Arithmetic, makes every prediction 0 after a core reset.
- 7 (all), ``polc_clock_gate.v:13``, ``reset`` inverted in ``enable |
  reset`` (lane 4). Class A. The lane's clock runs free outside reset, and
  during reset follows the lane enable. Extra edges come only where the
  lane's accumulate flags are 0. The R sums are cleared at each R pass start
  and the prediction sum restarts each round, so registers that miss the
  reset are rewritten before use.
  Caught at 4bd112d by ``+test=orders``: ``sum pair 2: got
  0000000000_fff696651b, expected 0000000000_0000000000``. The run resets
  the partition while the lanes are idle and drains the sums before any R
  pass. Lane 4's gate stays shut through that reset, so its sums keep the
  last frame's values. A core reset resets every core register (interface
  specification, section Resets), and the gates open in reset so that gated
  registers see it (specification, section Resets), so the bench expects
  zero sums.
- 11 (all), ``polc_prediction.v:214``, bit 1 of the fourth stage of the fill
  priority stuck at 1, in ``fill_offset``. Class A. When the first miss lies
  at rotated offset 4 or 5, the fill goes to 6 or 7. Once a beat starts, the
  rotation by the step brings entries 4, 5 and 7 to offset 3 or less, and
  each is fetched just before the step reaches it. At 4bd112d the four runs of
  the partition bench give the same outputs in the same cycles as the RTL.
- 20 (all), ``polc_partition_control.v:135``, ``op_valid_1`` set instead of
  cleared on reset and pass start. Class A. One extra operation follows each
  pass start. It is a prediction operation, which the round's first command
  overwrites, or an R operation, which the R pass's clear removes, and it
  never ends a pass.
  Caught at 4bd112d by ``+test=orders``: ``sum pair 0: got
  00034d93d8_fff283e141, expected 003328bee6_001fe24a04``. The run cuts an R
  pass short and then starts a prediction pass. The cut pass never ended, so
  the extra operation after that start is an R operation with no clear
  behind it, and it rotates the R sums and adds a product into them. The
  port table has the sums hold until the next R pass starts.
- 26 (all), ``polc_prediction.v:206``, ``fill_first[2]`` inverted. Class B.
  The buffer fills from entry 4 instead of 0, so a beat that arrives while
  its predictions are still being fetched returns its slopes up to a cycle
  later. In the ``resets`` and ``rules`` runs the first difference is a beat
  1 cycle late after an abandoned frame. The testbench waits for the output
  before it goes on, so later beats shift by the sum of such delays.
  At the partition's ports ``+test=orders`` shows the same kind of change.
  Residual beat 0, sent during the zeroing, returns its slopes 46 cycles
  after the beat instead of 42, and the later outputs of the run come 4 or
  8 cycles later, with the same values in the same order. The port table
  gives no cycle for the return.
- 28 (all), ``polc_partition_control.v:159``, ``clear_2`` stuck at 0.
  Class A. The lanes' clock is not opened in the second cycle of the clear.
  The held clear clears the sums at the next open edge, before any product
  is added.
  Caught at 4bd112d by ``+test=orders``: ``sum pair 0: got
  ffbd5434f2_fffe3eb3f8, expected 0000000000_0000000000``. The run drains
  the sums 16 cycles after ``ctl_rpass_start`` and before the first slope.
  The port table has the start clear the sums, and with the mutant the
  lanes' clock stays shut, and the sums uncleared, until the first issue.
- 90 (control), ``polc_partition_control.v:172``, ``op_valid_2`` stuck at 1
  in ``lane_enable``. Class A. The lanes' clocks run free. An operation
  loads its operands, its product and its accumulate flags on consecutive
  edges, all of which the unmutated enable opens too, so the extra edges
  fall between operations and only reload registers whose flags are 0.
  The four runs of the partition bench give the same outputs in the same
  cycles as the RTL.
- 96 (control), ``polc_partition_control.v:207``, reset value of
  ``sum_valid`` inverted. Class A. The partition shows ``sum_valid`` in reset
  and the cycle after. The integrator takes sums only on its own drain tags,
  and the sum data is 0 then.
  Caught at 394eec3 by the partition bench, ``+test=frames``: ``sum_valid``
  with no drain pending, in the first cycle after the reset is released.
- 107 (control), ``polc_prediction.v:150``, ``capture`` stuck at 0 in
  ``write_lane``. Class A. ``write_lane`` is 0 at every capture anyway: it is
  reset to 0 and wraps to 0 after each round's eight writes. A capture
  needs 128 issues of a prediction pass after the last capture, pass start
  or reset, and by then the eight writes are done, even when the 64 cycles of
  zeroing after a reset have held them. No input reaches a difference, and
  the four runs of the partition bench give the same outputs in the same
  cycles as the RTL.
- 110 (control), ``polc_prediction.v:214``, ``miss_rotated[2]`` inverted in
  ``fill_found``. Class B. An entry at offset 2 that is the only miss waits
  until the step moves. As with 26, the first difference is a beat 1 cycle
  late after an abandoned frame. In ``+test=orders`` at 4bd112d the
  first of the partition's eight beats sent one every 8 cycles returns its
  slopes 2 cycles later than on the RTL. The 64 slopes still come on
  consecutive cycles with the same values, and every later output is 2
  cycles late.

``polc_top``, default draw:

- 91 (control), ``polc_sequencer.v:139``, ``state != STATE_ABORT`` stuck at 0
  in ``abort_wait``. Class B. An abandoned frame's wait ends once the gather
  has been empty for 7 cycles rather than 7 cycles after the abandonment.
  The partitions still get at least 7 cycles after the last broadcast, and
  they latch the R bank at the pass start. The output after an abandoned
  frame comes 7 or more cycles earlier (7 to 11 in the ``rules`` run).
- 94 (control), ``polc_integrator.v:180``, constant inverted in
  ``update_broadcast``. Class A. The final step's commands are also
  broadcast. They enter the partitions' broadcast queues, which the
  prediction pass start flushes. The last one arrives a cycle before that
  start.
- 99 (control), ``polc_packet_decoder.v:401``, reset stuck off for
  ``count_cov_dropped``. Class A for the inputs that the specification
  allows. The register's input is 0 from the second cycle of a reset, and its
  counter is reset throughout. Only a reset of under 2 cycles would show it,
  and the minimum is 16.
- 109 (control), the same mutant as the partition's 20, in
  ``u_partition_1``. Class A.

``polc_top``, ``--seed 2``:

- 3 (all), ``polc_prediction.v:282``, bit 2 of the select of
  ``desired_tag[fill_entry]`` stuck, in ``fill_1_tag`` (``u_partition_3``).
  Class A. An entry that was used earlier in the current beat, and is being
  fetched for the next beat, is tagged with the current beat. It then misses
  and is fetched again once the beat ends. It could be used only by the same
  beat of a new frame within about 10 cycles. An abandoned frame ends only
  after all its slopes have been broadcast, at least 32 cycles after the
  beat, and 7 more.
- 7 (all), ``polc_clock_gate.v:15``, scan enable inverted at one lane's
  clock gate (``u_partition_2``, lane 2). Class A. The lane's clock runs
  free.
- 17 (all), ``polc_sram_256x128.v:11``, chip enable of ``u_d_ram_3`` stuck
  at 1 (``u_partition_0``). Class A. The macro also reads on idle cycles,
  and no read tag uses those words.
- 19 (all), ``polc_partition.v:46``, reset value of ``bcast_valid_q``
  inverted (``u_partition_1``). Class A. A value enters the partition's
  broadcast queue in the first cycle after reset. No pass runs, and the
  first pass start flushes the queue.
- 98 (control), ``polc_partition_control.v:172``, ``op_valid_1`` inverted in
  ``lane_enable`` (``u_partition_1``). Class A for the inputs that the top
  gives a partition. The lanes would miss the product of an issue with no
  issue in the cycles before and after it. Issues come in runs: four a slope
  in an R pass, from R words prefetched six deep at one a cycle, and one a
  cycle through a prediction pass, whose commands are broadcast one a cycle
  without gaps.
- 100 (control), ``polc_coef_channel.v:34``, reset value of ``ram_enable``
  inverted (``u_partition_1``, channel 1). Class A. The channel's macros are
  read during reset.

What would catch them
---------------------

The partition bench answers the three survivors that break rules of the
partition port table: ``ppass_done`` as an 8-cycle pulse (default 11), a
``ppass_done`` pulse at the end of an R pass (default 106) and ``sum_valid``
with no drain after reset (``--seed 2`` 96). It also catches default 22,
which needs gaps in a prediction pass. Its ``+test=orders`` run, added at
4bd112d, catches ``--seed 2`` survivors 2, 7, 20 and 28, each under a port
order that the port table allows and the top never makes.

.. list-table:: Runs of the partition bench
   :header-rows: 1

   * - Run
     - What it drives
   * - ``+test=frames``
     - Reset, all of D and both R banks, then three frames: R pass with
       shadow-bank and D writes after the partition's own beats, drain,
       prediction pass with the second drain in its first round, and two
       more drains at the end
   * - ``+test=frames +seed=2 +gaps=3``
     - The same, with up to 3 idle cycles between slopes, commands, drains
       and matrix words
   * - ``+test=resets +seed=3``
     - An R pass cut short and restarted, a reset in an R pass and one in a
       prediction pass, each followed by a residual beat 80 cycles after the
       release
   * - ``+test=orders +seed=4``
     - Reset, all of D and both R banks and one frame. Then a reset while
       the lanes are idle and a drain before any R pass, residual beat 0
       during the zeroing, a drain between an R pass start and its first
       slope, an R pass cut short and followed by a prediction pass with its
       drains, the partition's eight residual beats one every 8 cycles, and
       a last frame

The bench checks, at every edge, the rules of the port table: both pass
pulses last one cycle, ``rpass_done`` comes only after the 256th slope of
an R pass and ``ppass_done`` only after the 1,024th command of a prediction
pass, once each. Each ``sum_valid`` answers a drain cycle, pairs 0 to 15 in
turn. ``pol_valid`` comes only as the eight slopes of a residual beat on
consecutive cycles. No control output is unknown after reset, or high
during a reset once it has acted. The bench computes the POL slopes, the R
sums and the predictions as the section Arithmetic defines them, and
expects zero predictions from 80 cycles after a reset.

Each check was also seen to fail once on a change made by hand to a scratch
copy of the RTL, which was not committed. The partition bench's three runs
were made on each copy in the bench simulator, and the unknown-output check
in the four-state simulator with ``+test=resets +seed=3``.

.. list-table:: Checks seen failing on scratch changes
   :header-rows: 1

   * - Change
     - First error
     - Runs that failed
   * - No zeroing of the predictions after reset
     - ``POL slope 0 of beat: got 7fff, expected e318``
     - ``resets``
   * - No saturation of the POL slope
     - ``POL slope 0 of beat: got 0b59, expected 7fff``
     - all three
   * - Prediction taken as bits 38 to 11 of its sum
     - ``POL slope 2 of beat: got bbbc, expected deb8``
     - all three
   * - ``rpass_done`` also at the end of each prediction round
     - ``rpass_done with 256 slopes of the R pass taken, outside an R pass``
     - all three
   * - ``pol_valid`` dropped at a beat's fifth slope
     - ``pol_valid fell after 4 of a beat's 8 POL slopes``
     - all three
   * - The two sums of a pair swapped
     - ``sum pair 0: got 000025624a_000801b4ef, expected
       000801b4ef_000025624a``
     - all three
   * - ``sum_valid`` unknown in reset
     - ``control output unknown: pol_valid 0 sum_valid x``
     - ``resets``, four-state

The ``orders`` run relies on a few more rules. A core reset resets every core
register (interface specification, section Resets), so a drain before the
first R pass after a reset returns zero sums. ``ctl_rpass_start`` clears the
sums, so a drain between the start and the first slope returns zeros. That
drain begins 16 cycles after the start, because no rule gives the cycle of
the clear. The sums hold until the next R pass starts, and so they also
survive a prediction pass that follows a cut R pass. A residual beat that
arrives during the zeroing after a reset meets zero predictions, and its
slopes may wait for the zeroing to end. At the end of every run, each
residual beat must have returned its eight POL slopes.

The first four of these checks were each seen failing on the mutant that
they answer, in the second draw's run at 4bd112d. The last, on beats left
unanswered, has not been seen failing. The ``orders`` run also failed on
each of mutants 2, 7, 20 and 28 with seeds 1 to 7, from all-ones start
states and, for every seed but 4, from random ones. It passed on the RTL
with seeds 1 to 8.

At 4bd112d the ``--seed 2`` draw of the whole partition reaches 28 of 30,
above its bar of 26, and control logic stays at 17 of 20. Survivors 11 and
26 remain in all modules, and 90, 107 and 110 in control logic. Mutants 26
and 110 move only the cycle of a POL return, at the partition's ports as at
the top's, and no rule gives a cycle for the return. No run of the partition
bench changes any output of 11, 90 and 107 in any cycle, and the reasons
above argue from the RTL that no allowed input can. The default draw stays
at 29 of 30 and 17 of 20, with the same survivors (16, 103, 105 and 111).

The sign-off command counts the partition bench towards both bars, but not at
a release. There the main bench alone binds, and it catches 27 of 30 of the
default draw and 24 of 30 of the second, with 16 of 20 in control logic in
both.

These runs were made at commit 394eec3:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/polc_partition.toml -j 4 --only
       bench,mutants``
     - bench 14 of 14 runs; mutants 29 of 30 and 17 of 20, PASS
   * - The same with ``--seed 2``
     - bench 14 of 14 runs; mutants 24 of 30 (FAIL) and 17 of 20
   * - ``signoff run signoff/polc_partition.toml -j 4 --only
       lock,design,bench,coverage``
     - PASS; coverage 100% of lines and branches
   * - ``make bench THREADS=4``
     - 11 of 11 runs, ``frame_cycles 2151``, ``latency_cycles 115``
   * - ``make bench-partition THREADS=4``
     - 3 of 3 runs

At 7001a67, before the partition bench, ``make bench-xcheck`` passed and
``--only lock,design,bench,coverage,mutants`` passed at both levels with the
default draw. Coverage was then 100% of the partition's lines (378) and
branches (181), and 99.5% of the top's lines (1,201 of 1,207) and 98.9% of
its branches (562 of 568).

The partition bench's ``+test=frames`` and ``+test=resets +seed=3`` runs
also pass in the four-state simulator. The gate-level runs (``--only
gatesim``) were not made, because no synthesized netlist of the partition was
at hand. The top level's mutant check was not run again.

These runs were made at commit 4bd112d, and the first of them at d34f91b
before it:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/polc_partition.toml --only mutants --seed 2 -j
       4``, at d34f91b
     - 24 of 30 (FAIL) and 17 of 20, survivors 2, 7, 11, 20, 26, 28, 90,
       107 and 110
   * - The same at 4bd112d
     - 28 of 30 and 17 of 20, PASS
   * - ``signoff run signoff/polc_partition.toml --only mutants -j 4``
     - 29 of 30 and 17 of 20, PASS
   * - ``signoff run signoff/polc_partition.toml --only
       lock,design,bench,coverage -j 4``
     - PASS; bench 14 of 14 items, coverage 100% of lines and branches
   * - ``signoff run signoff/polc_partition_strip.toml --only design,bench
       -j 4``, then ``--only lock,coverage``
     - PASS, with the partition bench's four runs passing in the coverage
       check
   * - ``make bench-partition THREADS=4``
     - 4 of 4 runs
   * - ``make bench THREADS=4``
     - 11 of 11 runs, ``frame_cycles 2151``, ``latency_cycles 115``
   * - ``+test=orders +seed=4`` in the four-state simulator
     - BENCH PASS

Both draws and the lock, design, bench and coverage checks were run again at
92bf400, where only documents had changed since 4bd112d, and gave the same
figures and the same survivors. The gate-level runs were again not made,
since this build folder holds no synthesized or routed netlist of the
partition, and the top level's mutant check was not run again.

Frame counter wrap
------------------

The decoder counts the frames that it completes modulo 2^16, and orders the
covariance commands against the frames by that count (specification,
section Order of requests). The covariance engine keeps its own 16-bit count
of the frames that it has dealt with, and the STATUS counters wrap at 2^16
(interface specification, section Output packets). No port or packet sets
these counts, so a run reaches the wrap only after 65,536 complete frames,
about 141 million core cycles.

No run of the testbench or of sign-off reaches the wrap, because it takes far
longer than a bench run may. One workload run of 65,552 frames was made
once, at commit 4bd112d, on the testbench that ``make bench`` builds:

::

   build/bench/obj/polc_tb +test=workload +frames=65552 +period_ns=0.909

It passed in 28 min 41 s, at 74.5 us of simulated time a second. Its last
lines were:

::

   [128121072.6 ns] workload: steady frame period 2150.0 core cycles
   [128125111.3 ns] workload: status checked after the workload
   [128125474.9 ns] workload: 2171415 input beats, 1116436 output beats, 65552 frames, 2 replies
   [128125474.9 ns] workload: all checks passed
   BENCH PASS

Every frame header's 32-bit count went past 65,536 in that run. The STATUS
reply after the workload gave ``frames_done`` and ``cov_frames`` wrapped to
16, and the COV_READ after it, queued with the count 16, returned the sums of
all 65,552 frames, both as the scoreboard expected. No covariance command
waited in the queue across the wrap, so that case is not exercised. The run
belongs to no bench and to no step of ``make ci``, so a later change to the
counts would not be caught.

ECO configuration
-----------------

``signoff/polc_top_eco1.toml`` judges the patched copy of the RTL that adds
STATUS fields 14 and 15, with the testbench's patched runs, ``+test=health``
among them (run record, STATUS fields 14 and 15 in the testbench). Both
draws were made with the bench patch of commit 5ff85e5, before its rebase
onto 466c33c, which changes no file that the patched copy takes.

.. list-table:: Mutants caught in the ECO configuration, of 30 in all modules (bar 26) and of 20 in control logic (bar 14)
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Mutants in the new logic
   * - default
     - 30
     - 16
     - 21, caught by ``+test=health``
   * - ``--seed 2``
     - 25 (FAIL)
     - 18
     - 10, survived

The new logic is ``u_latency_monitor``, the clip and count logic in
``u_integrator`` and the field wiring in ``u_packet_decoder`` and
``u_command_output``. The default draw's survivors are the release's 91, 94,
99 and 109, answered above. The second draw's survivors other than 10 are
the release's survivors of that draw (17 and 19 there are 18 and 20 here),
also answered above, so the new mutant is what takes the draw below the bar.

- 21 (all), ``polc_latency_monitor.v:36``, bit 4 of the age that
  ``oldest_age`` takes when no frame enters stuck at 1. Caught by
  ``+test=health`` at its first STATUS reply: ``STATUS latency_max 222,
  expected 109 to 110 from the frames sent``.
- 10 (all), ``polc_latency_monitor.v:22``, ``in_flight[1]`` stuck at 1 in
  ``in_flight != 2'd0``, in ``leaving``. Class A. ``leaving`` then follows
  ``frame_sent`` alone, which differs only if a frame's last command beat is
  sent while the monitor counts no frame in flight. Every frame that sends
  commands has completed first, and the count keeps up with two frames,
  since a third cannot complete while the first's last command beat waits.
  The third frame's slope beats wait for the second frame's prediction pass,
  which waits for its final step, and that step stalls on the output queue
  that the first frame and the second's header hold. A core reset clears the
  monitor with the output stage, and a link reset touches neither. In a scratch copy of the patched RTL with
  this mutant, the 12 runs of the patched bench printed the same lines as on
  the RTL, every STATUS field included.
