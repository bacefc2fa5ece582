Layout and sign-off runs
========================

Setup is at SS and hold at FF, both with 5% on-chip variation, 10% on the
SRAMs and the specification's uncertainties. Before the clock tree the clocks
are ideal. Area counts cells, taps and macros. Overflow is the global
router's, and DRC counts the detailed router's violations. The records below
the table cover each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area, um2
   * - Placement without repair
     - partition
     - global placement
     - -279 ps
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - Placement with repair (3877379)
     - partition
     - placement
     - +38.1 ps
     - 0
     - not run
     - not run
     - not run
     - 20,878
   * - Placement, trial floorplan (3877379)
     - top
     - placement
     - -15.5 ps
     - -36.4 ps
     - not run
     - 0
     - not run
     - not recorded
   * - Clean build to GDS, stock clock tree
     - partition
     - GDS
     - -2.0 ps (sign-off)
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - Clean build to GDS, flow-built trunk (f103aba)
     - partition
     - GDS and views
     - +26.5 ps (+28.9 at sign-off)
     - 0
     - +9.5 ps (+10.0 at sign-off)
     - 5 edges one track over, with free tracks
     - 0
     - 21,534
   * - Whole sign-off run, SIGNOFF PASS (8a74f07)
     - partition
     - sign-off
     - +28.9 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     - 21,543
   * - Final route and whole sign-off run (add0a3c)
     - top
     - sign-off
     - +12.6 ps
     - 0
     - +11.5 ps
     - 0 (26 edges over the adjusted capacity, with free tracks)
     - 0
     - 250,927 die, 4,843 of cells
   * - Whole sign-off run with its record, SIGNOFF PASS (7001a67, layout of add0a3c)
     - top
     - sign-off
     - +12.6 ps
     - 0
     - +11.5 ps
     - 0
     - 0
     - 250,927 die, 4,843 of cells
   * - make signoff on a clean checkout of 04f5fa9, SIGNOFF PASS at both levels
     - partition and top
     - sign-off and own checks
     - +28.9 ps and +12.6 ps
     - 0
     - +10.0 ps and +11.5 ps
     - 0
     - 0
     - 21,534 placed in the partition, 250,927 die
   * - First route to GDS (6c4511b)
     - top
     - GDS
     - +26.0 ps
     - 0
     - +7.8 ps
     - 0
     - 0
     - 209,206
   * - Strip, bands of 12.6 um (604f3be)
     - partition
     - detailed route, stopped
     - +0.1 ps at global route
     - 0
     - +8.0 ps at global route
     - 2,747 edges over the adjusted capacity
     - 111 when stopped
     - not recorded
   * - Strip, build to GDS and whole sign-off run, SIGNOFF PASS (95a2866)
     - partition
     - sign-off
     - +36.1 ps
     - 0
     - +11.1 ps
     - 3 edges one track over, with free tracks
     - 0
     - 21,533
   * - Strip, build to GDS and whole sign-off run, SIGNOFF PASS (95a2866)
     - top
     - sign-off
     - +28.2 ps
     - 0
     - +9.5 ps
     - 17 edges over the adjusted capacity, with free tracks
     - 0
     - 240,685 die, 4,668 of cells
   * - Chains stitched by clock gate, build from placement and sign-off's slack check (d818c16)
     - top
     - sign-off, slack only
     - +24.0 ps
     - 0
     - +4.8 ps
     - 44 edges over the adjusted capacity, with free tracks
     - 0
     - 250,927 die, 4,595 of cells
   * - Strip, chains in the new base order, build from placement and sign-off's slack check (1b58938)
     - top
     - sign-off, slack only
     - +18.4 ps
     - 0
     - +6.9 ps
     - 30 edges over the adjusted capacity, with free tracks
     - 0
     - 240,685 die, 4,564 of cells
   * - Clock tree without the partition's root and tap root buffers, base and strip (003c057)
     - both
     - sign-off extraction and clock-tree check
     - top +16.2 ps and +48.2 ps, partition +30.8 ps and +31.5 ps
     - 0
     - top +9.9 ps and +5.2 ps, partition +9.2 ps and +8.8 ps
     - not recorded
     - 0
     - 21,524 and 21,532 placed in the partition
   * - Base top on the new partition clock tree, sign-off's slack, clocks and electrical checks (003c057)
     - top
     - sign-off, three checks, electrical FAIL (8 pins of ``scan_en``'s tree at up to 0.333 ns against 0.32 ns)
     - +16.2 ps
     - 0
     - +9.9 ps
     - not recorded
     - 0
     - not recorded
   * - Both revisions rebuilt with the ``scan_en`` repair, partial sign-off runs with their records (b89d333)
     - all four
     - sign-off, eight to ten checks; the base top's routing FAIL (one Rect Only shape on M7)
     - partition +30.8 and +33.8 ps, top +26.4 and +54.5 ps
     - 0
     - partition +9.2 and +9.5 ps, top +10.0 and +9.1 ps
     - not recorded
     - base top 1 (router), strip 0
     - 4,383 and 4,390 of cells in the partition, 4,590 and 4,634 in the top
   * - make signoff on a clean checkout of 5da1942, both revisions, SIGNOFF PASS at all four configurations
     - all four
     - sign-off and own checks
     - partition +30.8 and +33.8 ps, top +26.4 and +54.5 ps
     - 0
     - partition +9.2 and +9.5 ps, top +10.0 and +9.1 ps
     - not recorded
     - 0
     - 21,524 and 21,525 placed in the partition, 250,927 and 240,685 die
   * - Release 1.0: make signoff with the release bars on a clean checkout of 1e43863, both revisions, SIGNOFF PASS at all four configurations; make handoff on the same checkout
     - all four
     - sign-off, own checks and hand-off views
     - partition +30.8 and +33.8 ps, top +26.4 and +54.5 ps
     - 0
     - partition +9.2 and +9.5 ps, top +10.0 and +9.1 ps
     - not recorded
     - 0
     - 21,524 and 21,525 placed in the partition, 250,927 and 240,685 die
   * - ECO of release 1.1 on both revisions' released tops (make eco-top), whole sign-off runs of both ECO configurations on the development build at 9d5b760 with the size goals added, and their power recorded on the release 1.0 build
     - top, both revisions
     - ECO, sign-off and own checks
     - +26.7 and +47.7 ps
     - 0
     - +10.0 and +9.1 ps
     - not recorded
     - 0
     - 532 and 533 cells added, none moved, removed or resized
   * - Release 1.1: make signoff with the release bars on a clean checkout of 4751f77, both revisions, SIGNOFF PASS at all six configurations; make handoff on the same checkout
     - all six
     - sign-off, own checks and hand-off views
     - partition +30.8 and +33.8 ps, top +26.4 and +54.5 ps, ECO'd top +26.7 and +47.7 ps
     - 0
     - partition +9.2 and +9.5 ps, top +10.0 and +9.1 ps, ECO'd top +10.0 and +9.1 ps
     - not recorded
     - 0
     - 532 and 533 cells added by the ECO, 250,927 and 240,685 die
   * - Release 1.2: make signoff with the release bars on a clean checkout of fd7367a, both revisions, SIGNOFF PASS at the four spared configurations; make handoff on the same checkout
     - all four spared
     - sign-off, own checks and hand-off views
     - partition +30.8 and +33.7 ps, top +26.6 and +47.7 ps
     - 0
     - partition +9.2 and +9.5 ps, top +10.0 and +9.1 ps
     - not recorded
     - 0
     - 540 spare and tie cells added in each partition and 516 at each top, 250,927 and 240,685 die
   * - Release 1.3: make signoff with the release bars on a clean checkout of eb61460, both revisions, SIGNOFF PASS at the two spared partitions and the two patched tops; make handoff on the same checkout
     - spared partitions and patched tops
     - sign-off, own checks and hand-off views
     - partition +30.8 and +33.7 ps, patched top +23.2 and +43.4 ps
     - 0
     - partition +9.2 and +9.5 ps, patched top +10.0 and +9.1 ps
     - not recorded
     - 0
     - no cell added at either level, 49 nets rerouted at each top, 250,927 and 240,685 die

Records
-------

- partition-placement-repair.rst: the partition's placement without and with
  timing repair.
- partition-clock-trunk.rst: the stock clock tree builder against a
  flow-built trunk in the partition.
- partition-signoff-1.rst: the first two whole sign-off runs of the
  partition.
- top-signoff-1.rst: the first whole sign-off run of the top, and the flat
  timing across the hierarchy on it.
- testbench-mutants.rst: the surviving mutants of both levels in the default
  draw and a second draw, the partition bench's runs that catch some of
  them, why the ports can't show the rest, and the frame counter's wrap.
- clean-signoff-1.rst: make signoff on a clean checkout, both levels and
  the project's own checks.
- strip-revision-1.rst: the strip revision's first builds of both levels,
  the fixes they needed and their sign-off runs.
- handoff.rst: the hand-off views of both revisions, what `make handoff` builds, the top's
  timing model against flat timing at every corner, and the clock and port
  figures for integration.
- top-hold-repair.rst: the top's hold buffers by class and mode, and the
  chains stitched by clock gate that remove most of them.
- clock-insertion.rst: the clock path across the hierarchy in segments, and
  the two partition changes that take about 40 ps off its insertion delay in
  both revisions.
- clean-signoff-2.rst: make signoff of both revisions on one clean checkout,
  the changes that led to it and the failures on the way.
- release-1.0.rst: release 1.0, make signoff with the release bars and make
  handoff on one clean checkout, the views' manifests, the cause of the
  base's flat setup margin, and what was not run.
- partition-reset.rst: when a partition takes its first transfer after its
  reset, the partition bench's run at the ports and the main bench's entry
  monitor.
- eco1-bench.rst: STATUS fields 14 and 15 in the testbench, the input path
  measured frame by frame and the new checks failing on faulty copies.
- eco1.rst: the first change after release as an ECO on both revisions'
  released tops, its edits, its sign-off and what failed on the way.
- release-1.1.rst: release 1.1, make signoff with the release bars at all
  six configurations and make handoff of release 1.1's views on one clean
  checkout.
- spare-checks.rst: release 1.2's spare-pool checks on synthetic pools, their
  bad-input cases, and the checksums of releases 1.0 and 1.1 against a second
  build.
- spares.rst: release 1.2's spare-cell pool as an ECO on both levels of both
  revisions, the reach of each kind, its sign-off and own checks, and what
  failed on the way.
- release-1.2.rst: release 1.2, make signoff with the release bars at the
  four spared configurations and make handoff of release 1.2's views on one
  clean checkout.
- saturation-bench.rst: release 1.3's saturating STATUS field 14 in the
  testbench, the run that takes it past 65,535 by traffic, the faulty copies
  that it fails, and its sign-off bench and mutant runs.
- eco2.rst: release 1.3's saturating STATUS field 14 as a metal-only ECO on
  both revisions' release 1.2 tops, the masks that it changes, its
  development sign-off and own checks, and what failed on the way.
- release-1.3.rst: release 1.3, make signoff with the release bars at the
  two spared partitions and the two patched tops, and make handoff of
  release 1.3's views on one clean checkout.
- latency-path.rst: the latency path of the RTL stage by stage in the
  simulator, slope beats faster than the sensor rate, the frame behind a
  frame cut short, a frame cut short whose own slope beats came early,
  STATUS and COV_READ between frames, and clocks slower than rated.
