Release 1.2
===========

Release 1.2 is commit fd7367a. It is release 1.1 with a pool of spare cells
added by an ECO to the partition and the top of both revisions (run record
"Spare-cell pool: an ECO on both levels of both revisions"). ``make signoff
THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` ran on a fresh clone of it
with an empty ``build/``, and ``make handoff THREADS=4`` and ``make
handoff-clock-tree`` (once for each revision) then ran on the same checkout.
``make signoff`` took 114 minutes of wall time and ended with status 0.
The commits after fd7367a change only documents, records and the pictures,
which no target of the run reads. ``make handoff-clock-tree`` passed in both
revisions.

Sign-off
--------

One run built releases 1.0 and 1.1's layouts of both levels and revisions,
checked them against the released checksums, added the pool to all four
layouts, signed off the four spared configurations at the release bars, each
partition before its top, ran the project's own checks on both revisions'
spared designs and compared the two revisions' spares.

::

   SIGNOFF PASS polc_partition_strip_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS polc_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS polc_top_strip_spares: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS polc_top_spares: 31 passed; not applicable: antenna, rebuilt, faults

Before the pool went in, ``make release-checksums`` found every rebuilt
database, netlist and view of releases 1.0 and 1.1 equal to the released
ones, the GDS files but for their write dates:

::

   release_checksums: checking 41 files of .../spares/released.sha256 in .../build
   release_checksums: PASS (41 files)

After the sign-off, ``make spare-compare-levels`` found the same spares and
ties in both revisions' netlists at both levels (540 in the partition, 516
at the top), and passed.

Every ``report.json`` of the run says ``"release": true``. The spared
layouts equal, byte for byte (DEF and database), those of the development
build on which the ECO's record and ``runs/signoff.csv`` were taken, so every
sign-off figure of the run is the ECO record's, apart from run times.

At the release the partition's own bench does not count, so the main bench
alone judged the partition's mutants (27 of 30 and 16 of 20 in control logic, bars 26 and 14), as in
releases 1.0 and 1.1. The tops caught 30 of 30 and 16 of 20.

Own checks
----------

``make own-checks-spares`` ran on each revision within ``make signoff`` and
passed, with the figures of the ECO's record (run record "Spare-cell pool",
section Own checks).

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
     - 527.0 and 65.2 ps, 401.9 and 70.3 ps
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
   * - Spare reach, partition and top
     - pass, pass
     - pass, pass

Hand-off
--------

``make handoff`` took 4 minutes and ended with status 0. It wrote 28 files
for each revision into ``build/handoff/release-1.2/REVISION``: the 26 views
of release 1.1's hand-off, now of the spared partition and top, and the two
lists of spares (456 spares and 84 tie cells in the partition, 440 and 76 at
the top). The top's model agreed with flat timing within 5 ps at SS, TT and
FF in both revisions:

::

   compare_views: base SS pass, every compared figure within 5.0 ps
   compare_views: strip FF pass, every compared figure within 5.0 ps
   manifest: 28 files of release 1.2, base revision, at fd7367a in build/handoff/release-1.2/base/manifest.txt
   manifest: 28 files of release 1.2, strip revision, at fd7367a in build/handoff/release-1.2/strip/manifest.txt

The partition's LEF in the hand-off has the checksum of release 1.0's
(``4af33ada...``), as the build's own comparison found. ``make
handoff-clock-tree`` gave the clock figures of the integration notes' second
clock table (base SS: 483.1 ps insertion, 88.1 ps skew).

Not run
-------

``make signoff-all``, which signs off releases 1.0 and 1.1's six
configurations before release 1.2's four, was not run; release 1.1's run
signed those six off on the same layouts, which this run rebuilt byte for
byte. ``make netlist-figures`` was not run on the spared netlists, whose
sign-off runs measured the same frame and latency figures (2,151 and 115
cycles).
