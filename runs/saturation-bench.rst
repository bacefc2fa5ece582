STATUS field 14 saturating, in the testbench
============================================

Release 1.3 makes STATUS field 14, ``commands_saturated``, hold 65,535 from
the command beat that would take it past 65,535, where releases 1.1 and 1.2
wrap it at 2^16 (interface specification, section Output packets). The
patches in ``eco/saturation`` apply to the copy after release 1.1's patches:
``rtl.patch`` changes the counter in ``polc_integrator.v``, ``model.patch``
has the reference model saturate the field, and ``bench.patch`` has the
testbench's scoreboard and its count at the ports saturate it and adds the
run ``+test=saturation``. ``make saturation-source`` builds the copy in
``build/eco2/source``. The runs below were made on the bench of commit
a0491cc with ``THREADS=4`` and ``-j 4``, one at a time, on a machine
shared with other work (load average 9 to 10 of 15 cores), which makes CPU
times vary by a quarter from run to run.

The run
-------

``+test=saturation`` takes the field past 65,535 by traffic alone. It loads D
at zero and R with two columns of its own for each actuator at gain 0xFFFF,
as the health run does, so that each frame's slopes set every state exactly.
It then sends 511 frames back to back whose 128 commands all clip, each
followed by 128 stray beats (slope and payload beats in turn), and after them
frames at the sensor rate whose clipped commands it chooses beat by beat,
each also followed by as many stray beats. A STATUS goes out after each
frame, once every command beat has gone, so each reply samples the count
between two command beats. Every reply is compared whole with the
scoreboard, field 14 also with the clipped commands of the beats ahead of
its header, and fields 14 and 4 with the values below, which the run
computes from the commands and beats that it sent.

.. list-table::
   :header-rows: 1

   * - Reply after
     - Clipped commands sent
     - Stray beats sent
     - Field 14
     - Field 4, ``beats_stray``
   * - 511 frames of clipped commands
     - 65,408
     - 65,408
     - 65,408
     - 65,408
   * - A frame with 120 clipped commands in beats 0 to 14 and 3 in beat 15
       (just below)
     - 65,531
     - 65,531
     - 65,531
     - 65,531
   * - A frame whose beat 15 alone clips 4 commands (lands on 65,535)
     - 65,535
     - 65,535
     - 65,535
     - 65,535
   * - A frame whose beat 15 alone clips 3 commands (would pass to 65,538)
     - 65,538
     - 65,538
     - 65,535
     - 2
   * - A frame of 128 clipped commands
     - 65,666
     - 65,666
     - 65,535
     - 130
   * - A frame with no clipped command
     - 65,666
     - 65,667
     - 65,535
     - 131
   * - A core reset, then STATUS first
     - 0
     - 0
     - 0
     - 0
   * - A frame with 16 clipped commands in beats 0, 7 and 15
     - 16
     - 7
     - 16
     - 7

So ``beats_stray`` passes 2^16 in the same frames as field 14 and wraps
where field 14 holds. A frame at the sensor rate starts once the prediction
pass before it has ended: the first try sent it 400 cycles after the reply,
its slope beats waited in the input buffer behind that pass, and the bench's
lower bound on field 15, which takes such frames as unwaited, failed 5 times
(``STATUS latency_max 142, expected 709 to 1095``).

The run sends 517 frames and 90,941 input beats over 1.02 ms of simulated
time. Its CPU time was 11.2 s in the bench that ``tb/bench.mk`` builds, 13.4
to 15.6 s in the self-test's builds below, and 19.3 and 19.5 s in sign-off's
(two runs), which builds at -O1 with four-state starts and its probe.
Sign-off's twelve runs took 32.0 and 33.1 s together (figure
``rtl_simulation_s``), under the 40 s that it aims at for all runs together,
and the run itself is under the 40 s a run of ``"seconds": 40`` in
``designs/polc_top_eco2.json``, which stands. The other eleven runs took
12.7 to 13.6 s.

The run crosses 65,535 once, so the beat that would pass it comes from
65,535, not from below. ``+crossings=2`` adds a second crossing after the
core reset: 511 more frames to 65,424 (16 before them), a frame of 104
clipped commands to 65,528, one whose beat 15 alone clips 8, which would
take the field to 65,536 (reply: 65,535), and a frame of one clipped command
(65,535). It passed in 30.7 s of CPU time in the self-test's build, and took
39.9 s in sign-off's, which brought the twelve runs to 54 s and drew
sign-off's note that over 40 s makes gatesim and mutants slow. Sign-off's
run list therefore keeps one crossing, and the self-test below runs
``+test=saturation +crossings=2`` on the good copy and on every faulty one,
so that a beat passing 65,535 from below is tried on the RTL in every CI run.
At the gate level, the project's next-state check of the counter
(``tests/saturation/cone_check.py``, design review row 21's reading) covers
every count, clip pattern and reset on the patched netlists.

Sign-off allows twelve runs at most, and the design already had twelve. The
basic and saturation vectors, which ran with the same settings, now share
one run, ``+test=vectors +cases=basic,saturation``, which plays both cases
as before, each after its own reset; the other runs are as they were.
``tb/bench.mk`` of the copy keeps its runs and adds
``test=saturation,crossings=2``, 13 in all.

Faulty copies
-------------

``make saturation-bench-selftest`` (``tests/saturation/saturation.mk``)
copies the RTL and bench of ``build/eco2/source`` to
``build/saturation-selftest/COPY``, applies one patch of ``tests/saturation``
to each faulty copy, builds the bench and runs ``+test=saturation
+crossings=2``. It
passes when the good copy passes and every faulty copy fails, judged as
``make bench`` judges a run. Each patch's first line names its fault.

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Result
     - CPU
     - Checks that failed
   * - good
     - none
     - pass
     - 13.4 s
     - none
   * - ``wraps.patch``
     - release 1.2's counter, which wraps
     - FAIL, 9 errors
     - 14.2 s
     - after the beat that would pass (2, expected 65,535) and after both
       later frames (130), each in fields 14 at the ports, against the
       scoreboard and against the run's count
   * - ``late.patch``
     - holds 65,535 only from the beat after the one that would pass, which
       wraps
     - FAIL, 3 errors
     - 13.9 s
     - after the beat that would pass only (2, expected 65,535)
   * - ``early.patch``
     - holds 65,535 from 65,528 on
     - FAIL, 3 errors
     - 13.5 s
     - just below (65,535, expected 65,531)
   * - ``noreset.patch``
     - a core reset leaves field 14 as it was
     - FAIL, 6 errors
     - 15.8 s
     - after the core reset (65,535, expected 0) and after the frame behind
       it (65,535, expected 16)
   * - ``counters.patch``
     - every event counter saturates at 65,535
     - FAIL, 6 errors
     - 14.3 s
     - ``beats_stray`` after the beat that would pass (65,535, expected 2)
       and after the later frames (65,535, expected 130 and 131)
   * - ``atmax.patch``
     - holds once the field reads 65,535, as ``latency_max``'s ages do, so
       a beat that would pass from below wraps
     - one crossing: pass, it escapes the run; two crossings: FAIL, 6 errors
     - 16.1 s, 28.8 s
     - with two crossings, first ``commands_saturated 0 after the beat that
       would pass 65,535 from below, expected 65535``

The table gives the first run of the self-test, on the bench before
``+crossings`` was added, with one crossing. The self-test now runs two, and
at commit a066c0e it judged all seven copies rightly, the good copy passing
in 30.6 s of CPU time and each faulty copy failing in 26.0 to 31.3 s::

   make saturation-bench-selftest THREADS=4
   saturation-bench-selftest: 0 of 7 copies judged wrongly

With two crossings the wrapping and late copies fail on both crossings, and
the early copy also just below the second. No copy fails the check on
landing alone: any counter that holds 65,535 reads 65,535 there, and the
check would show one that holds a value below it or wraps on landing.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/polc_top_eco2.toml -j 4 --only
       lock,design,bench --out build/signoff-bench-eco2``
     - lock N/A (the clone had no locked set beside it), design 14 of 14 items, bench
       16 of 16 items (the 12 runs, the instance, both clocks and the
       reset) in 61 s, PARTIAL
   * - ``signoff run signoff/polc_top_eco2.toml -j 4 --only mutants --out
       build/signoff-mutants-eco2``
     - mutants 30 of 30 over all modules (bar 26) and 16 of 20 in control
       logic (bar 14), PASS, in 737 s; the same at commit e23aa5f, in 702 s
   * - ``signoff run signoff/polc_top_eco2.toml -j 4 --only mutants --seed 2
       --out build/signoff-mutants-eco2-seed2``, at commit e23aa5f
     - 25 of 30 over all modules and 18 of 20 in control logic, FAIL (bar
       26), in 684 s

None of these runs needed the configuration's partition views, reports,
DEF or GDS, which this build does not hold. The default draw's four survivors, 91,
94, 99 and 109, are release 1.0's four, as in release 1.1's run
(eco1-bench.rst). One mutant was set aside (10, a clock gate's test pin)
and one proved equal (15), and both were redrawn. No mutant of either draw
lies in the new counter (``polc_integrator.v``, the 17-bit sum and the
register below it), so no survivor there asked for a better test. The second
draw gives release 1.1's figures (eco1-bench.rst): its survivors are 3, 7,
10, 18 and 20 over all modules and 98 and 100 in control logic, 10 being
the latency monitor's guard that no input reaches, which that record
answers. The others lie in the partition, a clock gate's test pin and an
SRAM's enable, none in release 1.3's change.

Since neither draw reached the new counter, a scratch copy (not committed)
put nine mutants of the signoff kinds into it, each chosen by a plusarg, and
ran ``+test=saturation`` and ``+test=health`` on each. The new run caught
all nine, three of them alone.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``+test=saturation``
     - ``+test=health``
   * - Bit 16 of the sum stuck at 0 (the field wraps)
     - FAIL, 9 errors
     - pass
   * - Bit 16 of the sum stuck at 1
     - FAIL, 9 errors
     - FAIL
   * - Bit 0 of the held constant inverted (65,534)
     - FAIL, 9 errors
     - pass
   * - Bit 15 of the held constant inverted (32,767)
     - FAIL, 9 errors
     - pass
   * - Bit 16 of the sum's first operand inverted
     - FAIL, 18 errors
     - FAIL
   * - Bit 4 of the second operand inverted (16 more a beat)
     - FAIL, 9 errors
     - FAIL
   * - Reset lost
     - FAIL, 6 errors
     - FAIL, 2 errors
   * - Enable stuck at 1 (counts in cycles without a beat)
     - FAIL, 9 errors
     - FAIL
   * - Bit 0 of the sum inverted
     - FAIL, 6 errors
     - FAIL

``make bench`` of the copy's ``tb/bench.mk``, from ``build/eco2/source``,
passed its 13 runs in 65 s, ``test=saturation`` in 16.0 s and the other 12
in 11.7 s of CPU time.

Netlists
--------

Sign-off's bench check runs every run on the RTL alone: the design's files
in ``build/eco2/source``, with the four partitions as their RTL. Its gatesim
check runs every run, ``+test=saturation`` among them, on two netlists of
each configuration, each from three random starts and from all ones, so
eight times:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Synthesized netlist (``files.synth``)
     - Final netlist, written from ``files.def``
   * - ``polc_top_eco2``
     - ``build/eco2/reference/synth.v``
     - ``build/eco2/pnr/polc_top/6_final.def``
   * - ``polc_top_strip_eco2``
     - ``build/eco2/reference/synth.v``, shared
     - ``build/eco2/pnr/strip/polc_top/6_final.def``

The mutant check runs the runs on the RTL with one mutant on. None of these
netlists exists in this build, so gatesim was not run, and the saturation
run's time on them is not known. It is about 1.1 million core cycles, four
times the longest other run, so it will take most of gatesim's time.

Not checked
-----------

Sign-off's listed run tries a beat that would pass 65,535 from 65,535
alone, not from below it, so a field that holds only once it reads 65,535
passes sign-off's bench, gatesim and mutant runs (``atmax.patch``). The
self-test's second crossing catches it on the RTL, and the next-state check
of the patched netlists covers the case at the gate level.
A reply between two command beats of one
frame is not aimed at near the boundary: the health run checks such replies
against the beats ahead of them below the boundary, and the field's value
after each beat is what the run checks. The strip revision's configuration
was not run.
