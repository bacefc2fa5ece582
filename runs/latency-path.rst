Latency path in the simulator
=============================

This record measures the latency path of the RTL stage by stage and the
conditions under which the specification's bound of 128 core cycles holds
(specification, section Latency path): slope beats faster than the sensor
rate, a frame behind a frame cut short, a frame cut short whose own slope
beats came early, STATUS and COV_READ traffic between frames, and clocks
slower than rated. It backs the latency table and the
conditions of that section, and the rate condition of the integration notes
(section Throughput and latency).

How it was run
--------------

``python3 runs/latency-path/study.py --jobs 12`` on the RTL and bench of
commit 1f1346d, which the later commits leave unchanged, took 3 minutes and
wrote its report to ``build/latency-path/report.txt``; the excerpts below
are from it. The section on the cut frame's own slope beats comes from the
script of commit 295af2a, which adds that section's sequence. Clean
clones of 295af2a and of the commit before it, run side by side with
``--jobs 6``, gave reports that differ only in that section and a blank
line before it. The script copies the RTL, model, bench, tests and
constraints, applies the ECO patches of releases 1.1 and 1.3 to one copy
(release 1.3) and none to the other (release 1.0), inserts the sequences of
``runs/latency-path/study.sv`` into each copy's bench class, binds the event
probe of ``runs/latency-path/probe.sv`` into it and builds it with the
bench compiler of ``tools/tools.mk`` (``SIM_BENCH``). The committed bench
holds neither the sequences nor the probe. Every run must end in BENCH PASS
and every figure must be found, or the script stops with status 1: it did
so with the bench compiler replaced by ``false`` (``false failed with status
1``) and on a bench without the place where the sequences go (``the bench
of release 1.0 lacks the places where the study's sequences go``).

Every run loads D and both R banks, runs ``cmd_ready`` always high and, but
where a period is named, runs ``clk_core`` at 909 ps and ``clk_link`` at
1,250 ps. Latency is the bench's figure: from the link handshake of a
frame's last slope beat to that of its last command beat, rounded up to
whole core cycles.

The probe prints the core edge at which it samples each event. A register's
output seen at edge e was loaded at edge e - 1; a decision that a register
takes at the edge (the decoder's take, the gather's send, an issue, the
final start, the output stage's load) is seen at the edge that takes it.

The path, stage by stage
------------------------

The latency run (``test=latency``, 100 frames, one every 2,400 core cycles,
slope beats on a 32-cycle schedule, each offered from the first falling link
edge after its time) gives the same figures on release 1.0 and release 1.3.
T is the edge at which the decoder takes the frame's last slope beat, H - T
runs from there to the edge at which the last command beat is transferred,
and the gather's wait is the number of cycles that the last beat's first POL
slope waits in the gather buffer for the four-cycle spacing:

::

  gather wait 0  H-T 109  input 3.81 to 4.36  total 112.81 to 113.36  frames 24
  gather wait 1  H-T 110  input 3.47 to 4.35  total 113.47 to 114.35  frames 64
  gather wait 2  H-T 111  input 3.52 to 3.79  total 114.52 to 114.79  frames 12
  FIGURE latency_cycles 115

The wait comes from the link's timing. The beats reach the core on link
edges, up to a link cycle and a core cycle later than their schedule, while
the gather spaces its broadcasts four cycles from the one before. Where an
earlier beat of the frame arrived later in its 32-cycle slot than the last
one, the last beat's slopes follow the earlier ones' spacing. The figure of
115 is the total's 114.79 rounded up.

For a frame with no wait (take at edge 17356), the probe saw:

::

  +  3  POL register of the last beat's first slope seen
  +  3  gather sends the last beat's first slope
  +  5  R pass: first issue of the last eight slopes
  + 36  R pass: last issue
  + 39  pass end seen by the sequencer
  + 39  final start, first drain release
  +105  last sum pair seen by the integrator
  +108  last command beat into the output register
  +109  last command beat transferred

With the RTL's registers between these events, the 109 cycles are, by edge
after T: +1 the partition's input register, +2 the POL register, +3 the
gather's broadcast register; +4 each partition's broadcast register; +5 to
+36 the 32 issues of R words; +37 the product, +38 the accumulation with the
pass-end flag; +39 to +102 the 64 releases of a pair of sums, the first in
the cycle in which the sequencer sees the pass end; +103 the partition's
drain register, +104 its sum register; +105 the integrator's sum register,
+106 the product, +107 the update, +108 the output register, and +109 the
edge at which the receiver takes the beat. The specification's table groups
them as 3, 1, 32, 2, 66 and 5 cycles, with the gather's wait as a row of 0
to 2.

Slope beats faster than the sensor rate
---------------------------------------

Frames behind an idle block (``test=study_rate``), the slope beats evenly
spaced on absolute times, four frames at each spacing:

::

  beats every 32 core cycles  (29088 ps): latency 115 114 115 114
  beats every 24 link cycles  (30000 ps): latency 113 114 113 113
  beats every 23 link cycles  (28750 ps): latency 126 124 124 125
  beats every 31 core cycles  (28179 ps): latency 145 144 145 146
  beats every 30 core cycles  (27270 ps): latency 176 175 176 176
  beats every 28 core cycles  (25452 ps): latency 238 238 238 237
  beats every 24 core cycles  (21816 ps): latency 360 360 361 361
  beats every 16 core cycles  (14544 ps): latency 609 609 611 609
  beats every 8 core cycles   ( 7272 ps): latency 858 857 858 858

Each beat that comes d cycles early waits d cycles more in the input buffer,
since the R pass takes 32 cycles a beat: 31 beats 1 cycle early add 31
cycles (145 against 114), and 31 beats 24 cycles early add 744 (858).

A frame behind a frame cut short
--------------------------------

``test=study_pair`` runs each case twice at the same phase of both clocks:
first a FRAME cut after k slope beats (k from 1 to 31) by the next FRAME
header, whose first slope beat comes s core cycles after the cut frame's
last one and f core cycles after the header; then the same frame alone,
behind an idle block. Slope beats come every 32 core cycles on absolute
times. Each cell gives the latest latency behind the cut over k and, in
brackets, the most that the cut added over the same frame alone:

::

  link 1.25 ns        f=1        f=4        f=8       f=12       f=16       f=20       f=24       f=32
    s=32        129 (+13)  128 (+13)  128 (+13)  128 (+13)  128 (+13)  128 (+13)  128 (+13)  128 (+13)
    s=36        129 (+13)  125 (+11)   124 (+9)   124 (+9)   124 (+9)   124 (+9)   124 (+9)   124 (+9)
    s=40        128 (+13)  125 (+11)   121 (+7)   120 (+5)   120 (+5)   120 (+5)   120 (+5)   120 (+5)
    s=44        128 (+13)  125 (+11)   121 (+7)   117 (+3)   115 (+1)   115 (+1)   115 (+1)   115 (+1)
    s=48        129 (+13)  125 (+11)   121 (+7)   118 (+3)   116 (+0)   116 (+0)   116 (+0)   116 (+0)
    s=52        128 (+13)  125 (+10)   121 (+7)   117 (+3)   115 (+0)   115 (+0)   115 (+0)   115 (+0)
    s=56        129 (+13)  125 (+11)   121 (+6)   118 (+3)   116 (+0)   116 (+0)   116 (+0)   116 (+0)
    s=64        128 (+13)  124 (+10)   121 (+7)   117 (+3)   115 (+0)   115 (+0)   115 (+0)   115 (+0)
    frames alone: latency 113 to 116
  link 1.818 ns
    s=32        129 (+15)  127 (+13)  127 (+13)  127 (+13)  127 (+13)  127 (+13)  127 (+13)  127 (+13)
    s=44        129 (+15)  127 (+13)   121 (+7)   117 (+3)   116 (+2)   116 (+2)   116 (+2)   116 (+2)
    s=48        129 (+15)  127 (+11)   121 (+7)   117 (+3)   116 (+2)   116 (+2)   116 (+2)   116 (+2)
    s=64        129 (+15)  127 (+11)   121 (+7)   119 (+5)   116 (+2)   116 (+2)   116 (+2)   116 (+2)
    frames alone: latency 114 to 116
  link 2.424 ns
    s=32        130 (+13)  128 (+14)  128 (+14)  128 (+14)  128 (+14)  128 (+14)  128 (+14)  128 (+14)
    s=44        130 (+16)  127 (+13)   122 (+8)   119 (+5)   118 (+3)   118 (+3)   118 (+3)   118 (+3)
    s=48        130 (+15)  127 (+12)   122 (+7)   119 (+4)   118 (+3)   118 (+3)   118 (+3)   118 (+3)
    s=64        130 (+15)  127 (+13)   122 (+7)   119 (+4)   118 (+3)   118 (+3)   118 (+3)   118 (+3)
    frames alone: latency 114 to 118

The report gives every row of s (32, 36, 40, 44, 48, 52, 56, 64) at all
three link periods; the rows left out here lie between those shown. The
link periods of 1,818 and 2,424 ps fit 16 and 12 link cycles into exactly
32 core cycles, so there every beat comes exactly 32 core cycles after the
one before.

The cause is the header's wait. Over the 5,952 cut frames of these runs,
the next FRAME header was taken 10 to 40 cycles after it reached the head of
the input buffer and 9 to 43 cycles after the cut frame's last slope was
broadcast, in every case at exactly 10 after the head or 9 after that slope,
whichever is later:

::

  header behind a frame cut short, 5952 cases: taken 10 to 40 cycles after reaching the buffer's head and 9 to 43
  cycles after the cut frame's last slope was broadcast; at exactly 10 after the head or 9 after that slope,
  whichever is later, in 5952

A slope beat that arrives before the header is taken waits behind it, and
beats 32 cycles apart leave the R pass no time to make the wait up. With the
first slope beat at least 48 core cycles after the cut frame's last one and
at least 16 after the header, the frame behind the cut stayed within the
latency of frames alone at all three link periods. With beats 32 core cycles
apart otherwise, a first slope beat 1 cycle after its header reached 129
cycles at the rated periods and 130 with a 2,424 ps link, above the bound;
the specification's condition leaves such a frame out.

At the rated periods a sender whose beats are at least 32 core cycles apart
sends them at least 24 link cycles, 33 core cycles, apart. The same pairs
with every slope beat 24 link cycles apart (``spacing_ps=30000``, k 1 to 31,
header 0 to 32 cycles after the cut frame's last beat):

::

  strict, beats 24 link cycles apart at 909 / 1,250 ps, k 1 to 31, h 0 to 32: behind the cut 113 to 114, alone 113 to 114, most added +1

A frame cut short whose own slope beats came early
--------------------------------------------------

``test=study_burst``: a FRAME header and k of its slope beats (k from 1 to
31), then the next FRAME header, which cuts that frame, 96 core cycles after
the first header or 48 after the cut frame's last slope beat, whichever is
later, and the next frame's first slope beat 32 core cycles after its
header, its other beats 24 link cycles (33 core cycles) apart. The cut
frame's beats come back to back on consecutive link cycles (1.4 core cycles
apart), on releases 1.3 and 1.0 at 8 phases of the two clocks for each k,
or evenly spaced from 8 core cycles to 24 link cycles apart, on release 1.3
at 4 phases. The first slope beat of the frame behind the cut comes s core
cycles after the cut frame's last one and f after its header, so that the
frame meets the other parts of the specification's condition. A beat's
shortfall is 32 core cycles less its distance from the slope beat before it
where that is less than 32, from the link handshakes; the margin is 128 plus
the sum of the cut frame's shortfalls, less the latency of the frame behind
the cut, at its least:

::

  release 1.3, cut frame's beats back to back    ( 1250 ps): 248 cases, latency 113 to 959, s  83.9 to 127.9, f 31.6 to 33.0, within 248, margin 14.0
  release 1.0, cut frame's beats back to back    ( 1250 ps): 248 cases, latency 113 to 959, s  83.9 to 127.9, f 31.6 to 33.0, within 248, margin 14.0
  release 1.3, cut frame's beats 8 core cycles   ( 7272 ps): 124 cases, latency 113 to 765, s  78.4 to 121.0, f 31.6 to 33.0, within 124, margin 14.0
  release 1.3, cut frame's beats 16 core cycles  (14544 ps): 124 cases, latency 113 to 525, s  78.4 to 112.8, f 31.6 to 33.0, within 124, margin 14.0
  release 1.3, cut frame's beats 24 core cycles  (21816 ps): 124 cases, latency 113 to 284, s  78.4 to 104.5, f 31.6 to 33.0, within 124, margin 14.0
  release 1.3, cut frame's beats 28 core cycles  (25452 ps): 124 cases, latency 113 to 165, s  78.4 to 100.4, f 31.6 to 33.0, within 124, margin 14.0
  release 1.3, cut frame's beats 31 core cycles  (28179 ps): 124 cases, latency 113 to 114, s  78.4 to  99.0, f 31.6 to 33.0, within 124, margin 14.0
  release 1.3, cut frame's beats 23 link cycles  (28750 ps): 124 cases, latency 113 to 114, s  78.4 to  97.6, f 31.6 to 33.0, within 124, margin 14.0
  release 1.3, cut frame's beats 32 core cycles  (29088 ps): 124 cases, latency 113 to 114, s  78.4 to  97.6, f 31.6 to 33.0, within 124, margin 14.0
  release 1.3, cut frame's beats 24 link cycles  (30000 ps): 124 cases, latency 113 to 114, s  78.4 to  96.3, f 31.6 to 33.0, within 124, margin 14.0

In all 1,488 cases the frame behind the cut took no more than 128 cycles
plus the cut frame's shortfalls, and in each case at least 14 cycles less.
With the cut frame's beats 24 link cycles apart it took at most 114. The
report also lists each k; with the beats back to back on release 1.3
(release 1.0 gives the same lines):

::

  k=1  latency 113 to 114  shortfalls   0.0 to   0.0  closest beats    -  margin 14.0
  k=2  latency 113 to 114  shortfalls  30.6 to  30.6  closest beats  1.4  margin 44.6
  k=4  latency 113 to 114  shortfalls  90.5 to  91.9  closest beats  1.4  margin 104.5
  k=5  latency 128 to 130  shortfalls 121.1 to 122.5  closest beats  1.4  margin 120.5
  k=6  latency 160 to 162  shortfalls 151.7 to 153.1  closest beats  1.4  margin 118.7
  k=12 latency 349 to 351  shortfalls 335.5 to 336.9  closest beats  1.4  margin 113.5
  k=29 latency 893 to 895  shortfalls 856.1 to 857.5  closest beats  1.4  margin 90.5
  k=31 latency 957 to 959  shortfalls 917.4 to 918.7  closest beats  1.4  margin 87.4

The cut frame's beats wait in the input buffer behind its R pass, 32 core
cycles a beat, and the header that cuts the frame reaches the buffer's head
behind them (the rule of the section above: taken 10 cycles after reaching
the head or 9 after the last slope's broadcast). From k = 5 on, each beat
more adds about 32 cycles to the frame behind the cut.

STATUS and COV_READ between frames
----------------------------------

``test=study_replies``: 60 frames every 2,400 core cycles on the latency
run's schedule, with a STATUS packet 0 to 199 cycles after each frame's last
slope beat, a COV_READ 0 to 119 cycles after every other frame's, and a
STATUS 1 to 40 cycles before each next header, with the covariance running.
The bench's value checks are off in this run, since a STATUS samples its
fields at once; only the timing is judged.

::

  replies, 60 frames with 120 STATUS and 30 COV_READ packets taken: latency 113 to 115

Slower clocks
-------------

The bench's own runs passed at periods above the rated ones:

::

  slow, test=rules,period_ns=2.0,link_period_ns=5.0: BENCH PASS
  slow, test=workload,period_ns=2.0,link_period_ns=5.0: BENCH PASS
  slow, test=resets,period_ns=2.0,link_period_ns=5.0: BENCH PASS
  slow, test=replies,period_ns=2.0,link_period_ns=1.25: BENCH PASS
  slow, test=rules,period_ns=0.909,link_period_ns=5.0: BENCH PASS

What this record does not cover
-------------------------------

- The conditions are judged from sampled cases, not proven: each grid cell
  runs 31 values of k, each at its own phase of the two clocks, at three
  link periods and the rated core period. No core period but 909 ps was run
  for latency.
- The runs are of the RTL only; the gate-level latency figures are
  sign-off's (runs/netlist-figures.txt).
- The bench's value checks were off in the STATUS and COV_READ run.
- A frame whose first slope beat comes soon after its header, behind a frame
  cut short, can exceed the bound: 129 cycles at the rated periods with
  beats 23 or 24 link cycles apart, 129 and 130 with link periods of 1,818
  and 2,424 ps and beats exactly 32 core cycles apart. So can a frame behind
  a frame cut short whose own beats came less than 32 core cycles apart.
  The specification's condition excludes both; the design prevents neither.
- The cut frame's early beats were run with the next frame's header at one
  distance (96 core cycles after the cut frame's header or 48 after its last
  beat) and its first slope beat 32 cycles after that header, at the rated
  periods only.
