Release 1.3
===========

Release 1.3 is commit eb61460. It is release 1.2 with STATUS field 14
(``commands_saturated``) saturating at 65,535, made as a metal-only ECO on
release 1.2's spares at the top of both revisions (run record "Saturating
command count: a metal-only ECO on release 1.2's spares"). ``make signoff
THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` ran on a fresh clone of it
with an empty ``build/``, and ``make handoff THREADS=4`` and ``make
handoff-clock-tree`` (once for each revision) then ran on the same checkout.
``make signoff`` took 108 minutes of wall time and ended with status 0;
``make handoff`` took 4 minutes and ended with status 0, and ``make
handoff-clock-tree`` passed in both revisions. The commits after eb61460 add
the trace of the counter's carry path (``make saturation-trace``, which no
target of the run reads) and change documents and records.

Sign-off
--------

One run rebuilt releases 1.0 to 1.2's layouts of both levels and revisions,
checked them against the released checksums, patched both revisions' tops,
signed off the two spared partitions and the two patched tops at the release
bars, each partition before its top, ran the project's own checks on both
revisions' patched designs and compared the two revisions' patches.

::

   release_checksums: checking 69 files of .../spares/released.sha256 in .../build
   release_checksums: PASS (69 files)
   SIGNOFF PASS polc_partition_strip_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS polc_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS polc_top_strip_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS polc_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The checksum comparison found every rebuilt database, netlist and view of
releases 1.0, 1.1 and 1.2 equal to the released ones, the GDS files but for
their write dates, before the tops were patched. Every ``report.json`` of the
run says ``"release": true``. The ``record`` check compared each
configuration's figures with its rows in ``runs/signoff.csv`` and passed at
all four.

.. list-table:: Sign-off figures of the release run (each configuration's ``report.json``)
   :header-rows: 1

   * - Figure
     - ``polc_top_eco2``
     - ``polc_top_strip_eco2``
     - ``polc_partition_spares``
     - ``polc_partition_strip_spares``
   * - Setup, func, SS
     - +23.2 ps
     - +43.4 ps
     - +30.8 ps
     - +33.7 ps
   * - Hold, func, FF
     - +10.0 ps
     - +9.1 ps
     - +9.2 ps
     - +9.5 ps
   * - Static IR drop
     - 1.40%
     - 1.29%
     - 0.81%
     - 0.64%
   * - Power at the workload
     - 429.4 mW
     - 430.0 mW
     - 91.8 mW
     - 91.9 mW
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 540, 0, 0, 0 (release 1.2's pool)
     - 540, 0, 0, 0 (release 1.2's pool)
   * - Nets rerouted (bound)
     - 49 (49)
     - 49 (49)
     - 146 (500)
     - 152 (500)
   * - Mutants caught, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

At the tops, ``frozen`` found ports, pins, outline, placement, base layers,
clock tree and the masks M7 and V6 as in release 1.2 (8 of 8 items in each
revision), ``equiv`` proved each patched netlist against the reference with
the same patch, ``rtl`` against the RTL with both releases' patches, and
the bench with its ``+test=saturation`` run passed on the RTL and in
``gatesim``. At the release the partition's own bench does not count, so
the main bench alone judged the partition's mutants, as in releases 1.0 to
1.2.

The patched layouts (DEF, database, netlist and SPEF) equal, byte for byte,
those of the development build on which the ECO's record, the recording
runs and ``runs/signoff.csv`` were taken, so every sign-off figure of the
run is the ECO record's, apart from run times.

Own checks
----------

``make own-checks-saturation`` ran on each revision within ``make signoff``
and passed, and ``make saturation-compare`` then passed:

::

   patch_compare: base: 30441 released instances, 83 connections changed, 83 named by the patch
   patch_compare: strip: 30301 released instances, 83 connections changed, 83 named by the patch
   patch_compare: PASS (21 spares and 4 moved pins alike in base, strip)
   spare_compare: base: 440 spares (21 taken by the patch) and 76 ties in build/eco2/pnr/polc_top/6_final.v
   spare_compare: strip: 440 spares (21 taken by the patch) and 76 ties in build/eco2/pnr/strip/polc_top/6_final.v
   spare_compare: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - Flat setup, func, SS
     - +4.5 ps
     - +20.4 ps
   * - Flat hold, func, SS and FF
     - +26.2 and +9.1 ps
     - +26.8 and +9.0 ps
   * - Flat timing, shift, setup at SS and hold at FF
     - +324.8 and +9.1 ps
     - +325.8 and +9.0 ps
   * - ``clk_core`` insertion delay and skew, SS and FF
     - 550.5 and 85.8 ps, 421.5 and 73.3 ps
     - 527.0 and 65.2 ps, 401.9 and 70.2 ps
   * - SLVT share of the block
     - 12.8%
     - 15.2%
   * - Partition utilization
     - 45.69%
     - 47.74%
   * - Four-state reset check, scan shift (partition and top chains)
     - pass, 4 of 4 and 8 of 8
     - pass, 4 of 4 and 8 of 8
   * - North pins against the base
     - not applicable
     - pass
   * - Reach of the remaining top pool, general kinds' 95th percentile and largest; ``fa`` and ``maj`` largest
     - 13.3 to 16.7 um and 46.4 um; 18.8 and 18.1 um, pass
     - 13.1 to 19.3 um and 42.2 um; 16.9 and 17.7 um, pass

The spare reach at the top counts the 21 taken spares as logic, so the
remaining pool serves them too.

Hand-off
--------

``make handoff`` wrote 29 files for each revision into
``build/handoff/release-1.3/REVISION``: release 1.2's 28 views, now of the
patched top, the list of spares left (419 spares and 76 tie cells at the top;
the partition's list is release 1.2's) and the list of masks changed. The
top's model agreed with flat timing within 5 ps at SS, TT and FF in both
revisions:

::

   compare_views: base SS pass, every compared figure within 5.0 ps
   compare_views: base TT pass, every compared figure within 5.0 ps
   compare_views: base FF pass, every compared figure within 5.0 ps
   manifest: 29 files of release 1.3, base revision, at eb61460 in build/handoff/release-1.3/base/manifest.txt
   compare_views: strip SS pass, every compared figure within 5.0 ps
   compare_views: strip TT pass, every compared figure within 5.0 ps
   compare_views: strip FF pass, every compared figure within 5.0 ps
   manifest: 29 files of release 1.3, strip revision, at eb61460 in build/handoff/release-1.3/strip/manifest.txt

Every hand-off file but the GDS equals, byte for byte, the development
build's hand-off of release 1.3, from which doc/integration.rst (section
Release 1.3's figures) took its port slack and clock figures; the GDS files
differ in their write dates. ``make handoff-clock-tree`` gave the second
clock table's figures (base SS: 484.8 ps insertion, 89.7 ps skew; strip SS:
461.4 and 76.7 ps).

Not run
-------

``make signoff-all``, which signs off releases 1.0 to 1.2's ten
configurations before release 1.3's, was not run; release 1.2's run signed
off its four on the same layouts, which this run rebuilt and found equal to
the checksums, and releases 1.0 and 1.1's runs their six. ``make
netlist-figures`` was not run on the patched netlists, whose sign-off runs
measured the same frame and latency figures (2,151 and 115 cycles). Sign-off's
bench run of the saturating field passes 65,535 from 65,535 only; the pass
from below runs in ``make saturation-bench-selftest``, which CI runs and this
run did not.
