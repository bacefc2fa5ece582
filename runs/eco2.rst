Saturating STATUS field 14: a metal-only ECO at the top of both revisions
=========================================================================

Release 1.3 makes STATUS field 14, ``commands_saturated``, hold 65,535 from
the beat that would take it past 65,535, where releases 1.1 and 1.2 wrap it.
The RTL, model and bench changes are patches in ``eco/saturation``, applied
after release 1.1's to a copy of the sources (run record "STATUS field 14
saturating, in the testbench"). The layouts change in metal alone: 21 spares
of release 1.2's pool at the top of each revision are rewired, and no cell
is added, removed, moved or resized. The partition is release 1.2's. The
specification's section Saturating command count gives the logic, the
mapping onto the pool, the nets and masks that change and the size bound,
which the sign-off configurations held from their first sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``eco/saturation/patch.txt``
     - The mapping: each taken spare's connections and the four released pins
       that move
   * - ``eco/saturation/edit.tcl``
     - Reads release 1.2's top database, finds the counter's registers by
       name and the spares by cluster and kind, checks their distance,
       clears their ``dont_touch``, rewires them and the moved pins, clears
       the changed nets' wires, and estimates the new paths on placement
   * - ``eco/saturation/route.tcl``
     - Routes the changed nets on M2 to M4 in a session of its own, on the
       edited DEF, with every other net made special and its wiring fixed
   * - ``eco/saturation/wires.py``
     - Turns the router's wiring of the changed nets into commands that
       rebuild it in the edited database, checks the patched DEF against
       release 1.2's net by net, and lists the masks that changed
   * - ``eco/saturation/finish.tcl``
     - Wires the changed nets into the edited database and writes the
       database, DEF, netlist and SPEF, with the timing through the taken
       spares
   * - ``eco/saturation/reference.py``
     - Applies the mapping to release 1.1's equivalence reference
   * - ``eco/saturation/mappings/``
     - The two mappings tried first, with their estimates in the
       specification
   * - ``checks/patch_compare.py``
     - Holds each revision's change from release 1.2 to the mapping,
       connection by connection, and the two revisions' changes equal

Unless a line says otherwise, the figures come from the development build,
whose release 1.2 layouts pass the released checksums, at commit d865379 (the
layouts are the same at every later commit), and from whole sign-off runs of
``polc_top_eco2`` and ``polc_top_strip_eco2`` on it.

The ECO step
------------

``make saturation-top`` runs the five steps on a revision in under a minute.
The edit step reads the mapping, takes 21 spares of clusters g10, g11, g21
and g22, moves four released pins and clears the wires of the 28 released
nets that change. The router then sees 33,330 held nets in the base (33,190
in the strip) as special wiring and routes the 49 changed nets: 1,512 um of
global route in the base and 967 um in the strip, with no violation. The
patched DEF equals release 1.2's in every section but the nets, and in every
net but the 49, which carry the router's wiring exactly (``wires.py
check``).

.. list-table:: The ECO step, router's timer on its own extraction
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, patched
     - Strip, release 1.2
     - Strip, patched
   * - Setup at SS, worst path
     - +7.3 ps
     - +2.7 ps
     - +24.3 ps
     - +19.8 ps
   * - Hold at FF, worst path
     - +9.0 ps
     - +9.0 ps
     - +7.5 ps
     - +7.5 ps
   * - clk_core at the top's registers, SS
     - 440.4 to 475.2 ps
     - 442.0 to 476.8 ps
     - 415.1 to 453.5 ps
     - 415.2 to 453.6 ps

The worst setup path at SS is in both revisions the counter's own carry
chain, from a clip flag through the low adder and the six AND gates to bit
14. It lost 4.6 ps in each revision. ``make saturation-trace`` (run on the
development build after the sign-off, whose layouts the release run rebuilt
byte for byte) times that path at SS alone on release 1.2's top and on the
patched top, each on its own SPEF, and splits the change:

.. list-table:: The counter's carry path to bit 14, router's extraction at SS
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - Slack, release 1.2 and patched
     - +7.28 and +2.72 ps
     - +24.34 and +19.79 ps
   * - Clock side (launching and capturing clock, reconvergence credit, setup figure)
     - +0.18 ps of slack (launching +1.72 ps, capturing +1.57 ps)
     - -0.15 ps
   * - Data path, 17 cells and their wires
     - +4.72 ps (cells +4.66, wires +0.06)
     - +4.35 ps (cells +4.30, wires +0.05)
   * - Stages whose net is coupled to a changed net, coupling and delay change
     - four: the launching register's output (0.18 fF to ``eco2_low_9_15``,
       +0.48 ps), the AO33's (0.28 fF to ``eco1_n02951``, +0.70 ps), two
       carry nets (0.11 and 0.13 fF to ``eco1_n21233`` and ``eco1_n02946``,
       +0.49 and +0.68 ps)
     - two: two carry nets (0.28 and 0.16 fF to ``eco1_n02947``, +1.22 and
       +0.77 ps)
   * - Other stages
     - 0.00 to 0.51 ps each, effective load within 0.04 fF
     - -0.01 to 0.82 ps each, effective load within 0.12 fF

So the loss is in the data path, not the clock. The changed nets that couple
to it are counter registers' outputs (``eco1_n02946``, ``eco1_n02947``,
``eco1_n02951``) and an inverted register bit (``eco1_n21233``) that now
also feed the lookahead's spares, and one of the lookahead's own nets
(``eco2_low_9_15``), all rerouted on M2 to M4 beside the carry chain. Each
coupled stage is up to 1.2 ps slower, and its slower output slew costs the
next stages up to 0.8 ps more, with hardly any change in their own load.
The clock's later arrival in the base (1.6 to 1.7 ps at both ends) goes
with new coupling on the clock's nets: ``clk_core_gates`` gains 0.42 fF,
and a leaf net of ``clk_core`` 0.49 fF; the clock's stages were not timed
one by one.
Across the whole top, 328 held nets in the base (174 in the strip) couple
to a changed net, with total capacitance changes of up to 0.82 fF; 3,607
(2,022) other held nets change by at most 0.41 fF, whose cause the trace
does not settle. The trace reads the router's extraction only; sign-off's
own extraction gave the top's setup at SS 3.4 ps lower in the base and 4.3
ps lower in the strip (+26.6 to +23.2 ps and +47.7 to +43.4 ps). The
placement estimate had put the loss at 1.2 ps.

Masks
-----

``wires.py masks`` compares each changed net's wiring in the patched DEF
with its wiring in release 1.2's. Every other net's wiring is as released on
every layer, so these are the only changes to the metal and via masks.

.. list-table:: Masks changed: nets whose released wiring leaves the mask, and nets whose new wiring comes onto it
   :header-rows: 1

   * - Mask
     - Base, removed
     - Base, added
     - Strip, removed
     - Strip, added
   * - M1
     - 21
     - 47
     - 24
     - 49
   * - V1 (VIA12)
     - 21
     - 47
     - 24
     - 49
   * - M2
     - 28
     - 49
     - 27
     - 49
   * - V2 (VIA23)
     - 28
     - 49
     - 27
     - 49
   * - M3
     - 28
     - 49
     - 28
     - 49
   * - V3 (VIA34)
     - 18
     - 48
     - 20
     - 48
   * - M4
     - 19
     - 48
     - 20
     - 48
   * - V4 (VIA45)
     - 1: hold enable
     - 0
     - 5: QN7, QN8, QN15, q13, hold enable
     - 0
   * - M5
     - 1: hold enable
     - 0
     - 5: QN7, QN8, QN15, q13, hold enable
     - 0
   * - V5 (VIA56)
     - 1: hold enable
     - 0
     - 1: hold enable
     - 0
   * - M6
     - 1: hold enable
     - 0
     - 1: hold enable
     - 0
   * - M7, V6 and above
     - 0
     - 0
     - 0
     - 0

Sign-off
--------

``polc_top_eco2`` and ``polc_top_strip_eco2`` include their locked limits,
take the design with both releases' patches and the equivalence reference
with this change's edits, and read release 1.2's spared partition views and
its sign-off report. Their ``[frozen]`` start is the revision's release 1.2
top DEF, with ports, pins, outline, placement, base layers and clock tree
kept and the masks M7 and V6 held, and their goals hold the size bounds.

The first whole runs, at commit d865379 with ``-j 4`` on the development
build, passed 30 checks each. Only ``record`` failed, as the configurations
had no row in ``runs/signoff.csv`` yet, and the sign-off command records only
in a run of its own, not in a release run. Whole runs with ``--record`` at
commit 7d7c79c (``-j 7``, the same layouts, the bench with the self-test's
changes) then gave, each in about 77 minutes:

::

   SIGNOFF PASS polc_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS polc_top_strip_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

and wrote their 17 figures each to ``runs/signoff.csv``, against which later
runs are compared. Their figures equal those of the first runs below.

.. list-table:: Sign-off, development runs at d865379, against release 1.2's spared tops
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, patched
     - Strip, release 1.2
     - Strip, patched
   * - Setup, func, SS
     - +26.6 ps
     - +23.2 ps
     - +47.7 ps
     - +43.4 ps
   * - Hold, func, FF
     - +10.0 ps
     - +10.0 ps
     - +9.1 ps
     - +9.1 ps
   * - Static IR drop
     - 1.40%
     - 1.40%
     - 1.29%
     - 1.29%
   * - Power at the workload
     - 429.444 mW
     - 429.448 mW
     - 430.004 mW
     - 430.006 mW
   * - Wire length
     - 620,208 um
     - 621,419 um
     - 602,433 um
     - 603,118 um
   * - clk_core latency and skew
     - 515.8 and 34.0 ps
     - 517.4 and 33.9 ps
     - 483.0 and 36.0 ps
     - 483.1 and 36.1 ps
   * - Cells added, removed, resized, moved
     - 516, 0, 0, 0 (the pool)
     - 0, 0, 0, 0
     - 516, 0, 0, 0 (the pool)
     - 0, 0, 0, 0
   * - Nets rerouted (bound 49)
     - 194 (the pool)
     - 49
     - 120 (the pool)
     - 49
   * - Mutants caught, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20

``equiv`` proved each patched netlist against the reference with the same
patch, and ``rtl`` against the RTL with both releases' patches. ``frozen``
found the ports, pins, outline, placement, base layers, clock tree and the
masks M7 and V6 as in release 1.2. The bench, with the new
``+test=saturation``, passed on the RTL and in ``gatesim`` on the reference
and both final netlists. Each run took about 104 minutes, most of it in the
deck's 516 and 492 windows beside the other's run.

The release run of release 1.3, a clean ``make signoff`` with the release
bars and ``make handoff``, ran on a clean checkout of eb61460 and passed at
all four configurations (run record "Release 1.3"). Two attempts came
before it. A first attempt passed
the rebuild of releases 1.0 to 1.2 and the comparison of their 69 files with
the checksums on a clean checkout of fc11bba, and then stopped, since it
asked the sign-off command to record as well. A second, on a clean checkout
of 397f730 with ``SIGNOFF_FLAGS=--release``, passed the comparison again
(``release_checksums: PASS (69 files)``) and signed off both spared
partitions at the release bars::

   SIGNOFF PASS polc_partition_strip_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS polc_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

It was stopped 61 minutes in, with the patched tops' sign-off runs under way
(``frozen`` had passed in the base), since the session's time ran out. The
third, at eb61460, ran to the end in 108 minutes.

Own checks
----------

``make own-checks-saturation`` on each revision, on those runs' netlists and
parasitics with release 1.2's spared partition, passed every check, with
release 1.2's figures throughout: the counter's paths are not the worst of
the flat design, whose worst setup path lies inside a partition.

.. list-table:: Own checks on the development runs at d865379
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Flat setup, func, SS
     - +4.5 ps (inside u_partition_0; +22.4 ps inside the top)
     - +20.4 ps
   * - Flat hold, func, SS and FF
     - +26.2 and +9.1 ps
     - +26.8 and +9.0 ps
   * - Flat timing in shift mode, setup at SS and hold at FF
     - +324.8 and +9.1 ps
     - +325.8 and +9.0 ps
   * - clk_core insertion delay and skew, SS
     - 550.5 and 85.8 ps
     - 527.0 and 65.2 ps
   * - clk_core insertion delay and skew, FF
     - 421.5 and 73.3 ps
     - 401.9 and 70.2 ps
   * - SLVT share, block
     - 12.8%
     - 15.2%
   * - Partition utilization
     - 45.69%
     - 47.74%
   * - Reset, four-state, final netlists
     - pass
     - pass
   * - Scan shift, partition and top
     - 4 of 4, 8 of 8
     - 4 of 4, 8 of 8
   * - North pins against the base
     - not applicable
     - pass
   * - Remaining pool's reach at the top, general kinds and ``fa``, ``maj``,
       95th percentile and largest
     - 16.7 and 46.4 um, 12.0 and 18.8 um
     - 19.3 and 42.2 um, 11.1 and 17.7 um

The taken spares count as logic in the reach. The 95th percentile of the
general kinds rose from 13.5 to 16.7 um in the base (AND-OR spares) and from
13.1 to 19.3 um in the strip, against 25 um, and the largest distance over
the kinds stayed at 46.4 and 42.2 um, so the pool left near the counter
misses no limit.

``make saturation-compare`` found the same 83 connections changed from
release 1.2 to release 1.3 in both revisions, each as the mapping names it
(``checks/patch_compare.py``), and both revisions' remaining pools alike,
with the 21 taken spares connected alike (``checks/spare_compare.py
--patch``). The exhaustive next-state check of the counter
(``tests/saturation/cone_check.py``) passed on the base's patched netlist
and on the reference, and failed on release 1.2's, which wraps (run in the
design review's reading of release 1.3). ``make patch-checks-selftest`` sees each of the
new checks fail on bad copies, 11 of 11 cases as expected.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Cause and fix
   * - Overflow from the carry chain's end, c15 & q15, eight spares of g11
     - Estimated 279 ps short of the counter's released worst path
     - c15 is the chain's last signal and already leaves 7 ps. The overflow
       is now built in parallel, by lookahead over the upper bits.
   * - Lookahead, with the hold enable driven through its released AND2
     - Estimated 189 ps short
     - The AND2 and the x1 spares are slow on the 16 loads and the long
       wires. A strong spare now drives the hold enable, at the price of
       rerouting its net, whose released wiring leaves M5 and M6.
   * - First routed mapping, bit 2's OR in cluster g22
     - Strip setup at SS -13.7 ps, from bit 2's sum through the spare 32 um
       away
     - Bit 2's OR moved to g11, as an OA21 whose third input takes the beat,
       and the beat's AND to g21. Base +2.7 ps, strip +19.8 ps.
   * - Final database read back from the patched DEF
     - clk_core 10 ps later and FF hold 2 ps worse than release 1.2's on the
       same wiring, in the router's extraction
     - The DEF alone does not give the database that extraction reads. The
       changed nets' wiring is now encoded into the edited database instead,
       and the patched DEF is written from it.
   * - First sign-off runs
     - ``record`` failed: no row for either configuration
     - Whole runs with ``--record`` wrote the rows (below).
   * - A release run with ``--release --record``
     - Refused by the sign-off command, which records only in a run of its
       own
     - The rows come from the development runs with ``--record``; the
       release run was made later with ``--release`` alone.
