Release 1.1
===========

Release 1.1 is commit 4751f77. It is release 1.0 with STATUS fields 14 and 15
added by an ECO on both revisions' released top layouts (run record "First
change after release: STATUS fields 14 and 15 as an ECO"). ``make signoff
THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
it with an empty ``build/``, and ``make handoff THREADS=4``, ``make
netlist-figures`` and ``make handoff-clock-tree`` (once for each revision)
then ran on the same checkout. ``make signoff`` took 137 minutes of wall time and ended with status 0. The commits after 4751f77
change only documents, records, the ECO's picture script and tools/README.rst,
which no target of the run reads.

Sign-off
--------

One run built both levels of both revisions, ran the ECO on both released
tops and signed off all six configurations at the release bars, each
partition first, then its top, then the ECO'd top, and then ran the project's
own checks on the released and the ECO'd design of each revision.

::

   SIGNOFF PASS polc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS polc_partition_strip: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS polc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS polc_top_strip: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS polc_top_strip_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS polc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every ``report.json`` of the run says ``"release": true``. The released
layouts equal, byte for byte (DEF), those of release 1.0's run, and the ECO'd
tops those of the ECO's development build, so every sign-off figure of the
four released configurations is release 1.0's, and every one of the ECO'd
tops is the ECO record's, apart from run times.

At the release the partition's own bench does not count, so the main bench
alone judged the partition's mutants (27 of 30 and 16 of 20, bars 26 and
14), as in release 1.0. The ECO configurations have no extra bench.

.. list-table:: Sign-off's figures of the ECO'd tops, with the released tops of the same run
   :header-rows: 1

   * - Figure
     - ``polc_top``
     - ``polc_top_eco1``
     - ``polc_top_strip``
     - ``polc_top_strip_eco1``
   * - Setup WNS, func, SS
     - +26.4 ps
     - +26.7 ps
     - +54.5 ps
     - +47.7 ps
   * - Hold WNS, func, FF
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
     - 429.3 mW
     - 429.4 mW
     - 429.8 mW
     - 430.0 mW
   * - ``clk_core`` latency and skew at the top's registers
     - 515.2 and 34.2 ps
     - 515.8 and 34.0 ps
     - 482.5 and 34.1 ps
     - 483.0 and 36.0 ps
   * - Cells placed
     - 29,380
     - 29,912
     - 29,239
     - 29,772
   * - Cells added, removed, resized, moved against the start
     - not applicable
     - 532, 0, 0, 0
     - 2,729, 2,870, 8,434, 26,371 (against the base)
     - 533, 0, 0, 0
   * - Nets rerouted against the start
     - not applicable
     - 946
     - 33,967 (against the base)
     - 1,108
   * - Bench coverage, lines and branches
     - 99.5%, 98.9%
     - 99.5%, 99.0%
     - 99.5%, 98.9%
     - 99.5%, 99.0%
   * - Mutants, all modules and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20

Own checks
----------

``make own-checks`` and ``make own-checks-eco`` ran on each revision within
``make signoff`` and passed. The released design's figures equal release
1.0's; those of the ECO'd design are:

.. list-table::
   :header-rows: 1

   * - Check
     - Base, ECO'd
     - Strip, ECO'd
   * - Flat setup, func, SS
     - +4.5 ps
     - +21.0 ps
   * - Flat hold, func, SS and FF
     - +26.2 and +9.2 ps
     - +26.8 and +9.0 ps
   * - Flat timing, shift, setup at SS and hold at FF
     - +324.8 and +9.2 ps
     - +325.8 and +9.0 ps
   * - ``clk_core`` insertion delay and skew, SS
     - 550.5 and 85.8 ps
     - 527.0 and 65.2 ps
   * - ``clk_core`` insertion delay and skew, FF
     - 421.5 and 73.3 ps
     - 401.9 and 70.3 ps
   * - SLVT share of the block
     - 12.8%
     - 15.2%
   * - Partition utilization
     - 45.56%
     - 47.60%
   * - Four-state reset check on the final netlists
     - pass
     - pass
   * - Scan shift, partition and top chains
     - 4 of 4, 8 of 8
     - 4 of 4, 8 of 8
   * - North pins against the base
     - not applicable
     - pass

Hand-off
--------

``make handoff`` took 3 minutes and ended with status 0. It wrote 26 files
for each revision into ``build/handoff/release-1.1/REVISION``, the ECO'd top
with the released partition, and each manifest begins:

::

   # release 1.1
   # revision base
   # commit 4751f77d6bcba6e71ea0bce4f08f40b3da256cda

The top's Liberty model agreed with flat timing at SS, TT and FF in both
revisions: the largest difference at a port group was 0.8 ps, and at the
earliest and latest register of each clock 0.0 ps (tolerance 5 ps). ``make
handoff-clock-tree`` read ``clk_core`` on the hand-off's netlists and the
router's extraction at 483.1 ps of insertion and 88.1 ps of skew at SS in the
base, and 461.3 ps and 76.5 ps in the strip revision, against 482.9, 87.9,
452.9 and 68.2 ps in release 1.0. The new registers that hang on the strip's
leaves bring its latest register 8.4 ps later. The integration notes
give every port and clock figure of the run. ``make netlist-figures`` added
the ECO configurations' gate-level frame and latency lines (2,151 and 115
cycles) to runs/netlist-figures.txt.

Not run
-------

``make handoff HANDOFF_RELEASE=1.0`` was not run on this checkout; release
1.0's views are those of its own run. No second mutant draw was judged at the
release.
