STATUS fields 14 and 15 in the testbench
========================================

The first change after release adds ``commands_saturated`` and
``latency_max`` to the STATUS reply (interface specification, section Output
packets). Its RTL is ``eco/rtl.patch``. ``eco/model.patch`` has the reference
model count field 14 and leave field 15 at 0, and ``eco/bench.patch`` has
the testbench check both fields and adds the run ``+test=health``.
``make eco-source`` applies the three patches to the copy in
``build/eco/source``. The runs below were made on that copy with the bench
patch of commit 5ff85e5, before that commit was rebased onto 466c33c, which
changes no file that the copy takes. They used ``THREADS=4`` and ``-j 4``.
The input-path probe, the failing inputs and the run past field 14's wrap
were made at cece0c2, whose copy differs only in not binding the partition
entry monitor into the bench.

Checks
------

Every STATUS reply that the testbench compares is checked in two ways.
Field 14 is compared with the model, through the scoreboard or the case's
vectors, and also with the clipped commands of the command beats sent ahead
of the reply's header, which the scoreboard gives beat by beat. The second
comparison holds for a reply sent between a frame's command beats too.

Field 15 must lie between two bounds. The upper bound is the largest
``latency_cycles`` less 4 over the frames whose last command beat went ahead
of the reply's header. The lower bound is the largest ``latency_cycles``
less 5 over the paced frames whose last command beat went before the STATUS
packet was taken. Both saturate at 65,535. A frame counts as paced when its
last slope beat is held to a set time, as in the latency, replies and health
runs. Only such a beat is known not to wait in the input buffer, so the
other runs check the upper bound alone. The model leaves field 15 at 0, and
the vectors runs mask it in the expected reply and apply the same rule.

The health run loads D at zero, gives each actuator two R columns of its
own and commits the gain 0xFFFF, so that each frame's slopes set every
state exactly. It sends frames at the sensor rate, with no state, some
states, every state or states on both thresholds (8,388,479 and 8,388,480,
-8,388,736 and -8,388,737) outside the command range, and a STATUS after
each. Six STATUS packets are timed to go out between a frame's command
beats, four frames run with ``cmd_ready`` low half the time, and two stalls
hold one frame's last command beat while the next frame's last slope beat is
taken. The first stall is released at once, so the first frame's latency is
the larger, and the second is released one beat in 256 cycles, so the second
frame's is. A last stall of 66,000 cycles takes field 15 to 65,535, and a
core reset then returns both fields to 0. The run takes 1.2 s of CPU time.

Input path
----------

The difference between ``latency_cycles`` and the frame latency H - T is the
input path. The specification's table of the latency path (section Latency
path) gives its first stage as 3.4 to 4.4 core cycles, from the link
handshake to the core's take, and ``latency_cycles`` rounds up to whole
cycles, so the difference is 4 or 5 cycles for a beat that does not wait.

A scratch copy of the bench, not committed, read the decoder's
``frame_complete`` to find T and printed the difference for each frame. It
ran the 12 runs and a latency run of 300 frames (``+frames=300``). Over the
paced frames of the health run and the longer latency run, the link edge of
the last slope beat fell from 0.009 to 0.896 ns after a core edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Paced frames
     - Difference 4
     - Difference 5
     - Other frames, difference
   * - latency, 300 frames
     - 300
     - 168
     - 132
     - none
   * - health
     - 23
     - 15
     - 8
     - none
   * - latency
     - 6
     - 2
     - 4
     - none
   * - replies
     - 6
     - 3
     - 3
     - 27, 922 to 957
   * - the other 9 runs
     - 0
     - none
     - none
     - 163, 4 to 960

The difference was 4 where the link edge came up to 0.497 ns after a core
edge and 5 from 0.578 ns on. Frames sent back to back wait in the buffer
behind the R pass, which is why the other frames cannot bound the field from
below. In the health run the RTL's field 15 equalled the largest H - T at
20 of the 21 STATUS replies that the run prints, and read 65,535 at the
last, where that was 66,108.

Failing inputs
--------------

Each check was run once on a scratch copy of the patched RTL with one fault,
with ``+test=health``, ``+test=vectors +case=saturation`` and
``+test=vectors +case=basic``. None of the copies is committed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
     - First message
   * - Clip threshold 8,388,480 instead of 8,388,479
     - health, 20 errors
     - ``STATUS commands_saturated 6, expected 7 from the command beats ahead
       of the reply``, with the scoreboard's ``reply beat 8 mismatch``
   * - Fields 14 and 15 swapped in the decoder
     - all three
     - ``STATUS commands_saturated 142, expected 22 from the command beats
       ahead of the reply`` (saturation), with the vectors' ``reply beat 2
       mismatch``
   * - Frame latency one cycle longer (ages start at 2)
     - health, 2 errors
     - ``STATUS latency_max 111, expected 109 to 110 from the frames sent``
   * - Oldest age wraps instead of saturating
     - health, 2 errors
     - ``STATUS latency_max 4870, expected 65535 to 65535 from the frames
       sent`` and ``latency_max did not saturate at 65,535``
   * - The second frame's age cleared as the first leaves
     - health, 1 error
     - ``STATUS latency_max 4351, expected 4869 to 4870 from the frames
       sent``, after the slow release

The saturation case's states lie far outside the range, so only the health
run finds the threshold fault. The vectors runs find no fault in field 15
but the swap, since their frames give no lower bound.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-source``
     - the three patches apply, and of the vectors only
       ``saturation.reply.hex`` changes, in its STATUS reply (field 14 reads
       22)
   * - ``python3 model/test_model.py``, in the copy
     - 18 tests pass
   * - ``make bench`` of the copy's ``tb/bench.mk``, from the copy
     - 12 of 12 runs pass, health in 1.2 s of CPU time
   * - ``make bench-xcheck`` of the copy, in the four-state simulator
     - BENCH PASS
   * - ``signoff run signoff/polc_top_eco1.toml --only
       lock,design,bench,coverage,mutants``
     - bench 16 of 16 items, coverage 99.5% of lines (1,231 of 1,237) and
       98.97% of branches (579 of 585), mutants 30 of 30 and 16 of 20 in
       control, PASS
   * - ``signoff run signoff/polc_top_eco1.toml --only mutants --seed 2``
     - 25 of 30 and 18 of 20, FAIL
   * - ``signoff run signoff/polc_top.toml --only lock,design,bench``
     - bench 15 of 15 items, PASS
   * - ``+test=health +clip_frames=520``
     - BENCH PASS in 11.5 s of CPU time

The ECO configuration's sign-off run ended with these lines:

::

   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 610 s

Sign-off runs the bench from the project's root, so the ECO configuration's
vectors runs take ``+case_dir=build/eco/source/tests/cases``. Without it the
first sign-off run read the release's vectors and failed the saturation case
on field 14.

The default draw's survivors are the release's four (91, 94, 99 and 109),
and its one mutant in the new logic, 21 in ``u_latency_monitor``, was caught
by the health run. The second draw's one mutant in the new logic, 10, is a
survivor, answered in Surviving mutants of the testbench, section ECO
configuration. Its other survivors are the release's survivors of that
draw.

The run with ``+clip_frames=520`` sent 520 frames of clipped commands, 66,560
in all, and field 14 read 1,757 after 733, past its wrap at 65,536, as the
scoreboard and the count at the ports both expected. It takes longer than
the run list allows and belongs to no bench.

Not checked
-----------

Field 15's lower bound comes only from paced frames, so in the other runs a
field that reads too low passes. The bounds are one cycle apart, and a
latency one cycle off shows only on frames whose difference sits at the
other end of the range, which the health run has at both ends. The case in
which a frame's last slope beat is taken in the same cycle as another
frame's last command beat is sent was not aimed at. The second mutant draw
stays below its bar of 26 because of survivor 10, which no input that the
specification allows can reach. The strip revision's ECO configuration,
gate-level runs and the ECO's layout checks were not run here.
