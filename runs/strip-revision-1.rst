First build of the strip revision
=================================

The strip revision lays out the base's scan-inserted netlists in a die
406.08 um high, with partitions of 235.008 by 194.4 um. It builds with
``REVISION=strip`` into ``build/pnr/strip`` from ``flow/partition/strip.tcl``
and ``flow/top/strip.tcl``, which override the base's settings, and it is
signed off with ``signoff/polc_partition_strip.toml`` and
``signoff/polc_top_strip.toml``. Every flow step ran with ``THREADS=4`` and
every sign-off run with ``-j 4``.

Base kept as built
------------------

The base was built once from ``make synth finish-partition views-partition
finish-top`` at commit 7001a67, and both levels' ``6_final.def`` were kept.
After each change to a file that the base reads (the revision variable, the
scan order, the feed corridor and the routed repair), the base was built
again and both DEFs compared equal byte for byte with ``cmp``. The last
comparison was made on the flow of commit 95a2866, which later commits
leave as it is, once make had rebuilt every step of both levels that the
changes reach.

Same scan-inserted netlists
---------------------------

The strip stitches its chains in the order of the base's
``scan_chains.txt`` and does not stitch by location. ``make
scan-compare-partition REVISION=strip`` (and ``scan-compare-top``) writes
each revision's scan-inserted netlist from the synthesized netlist and its
chain order alone, compares the two connection by connection, and traces
the chains of the strip's final netlist through its repair buffers:

.. code-block:: text

   scan_compare: the same 23839 instances, connected alike
   scan_compare: pass, build/pnr/strip/polc_partition/scan/scan.v has the chains of build/pnr/polc_partition/scan/scan.v
   scan_compare: pass, build/pnr/strip/polc_partition/6_final.v has the chains of build/pnr/polc_partition/scan/scan.v
   scan_compare: the same 22291 instances, connected alike
   scan_compare: pass, build/pnr/strip/polc_top/6_final.v has the chains of build/pnr/polc_top/scan/scan.v

The two partition netlists are also equal byte for byte. With two
flip-flops of chain 1 swapped in a copy of the order, the check failed as it
should:

.. code-block:: text

   scan_compare: FAIL chain 1: lengths 1312 and 1312, 2 positions differ, first at 100
   scan_compare: FAIL instances: 0 in the reference only, 0 in the other only, 3 connected differently, ...

The base's order was found on the base's placement. Stitched after the
strip's own global placement, it gave chains of 96 mm of estimated wire,
against 10 mm in the base. The strip therefore stitches before global
placement, so that the placer sees the chains. Measured flop to flop on the
placed DEF, the chains then take 30 mm, against 9.3 mm in the base, and the
legalized wire length is 415 mm, against 409 mm.

Partition
---------

With both bands at about 12.6 um (columns at 12.96 um), global routing
overflowed 2,747 gcell edges by 4,484 tracks, all but a few in the north
band, and none in the south band. The north band holds the words between
the channels, the final mux and the prefetch buffer (six words of 128
bits), which the placer puts above columns E and F in both revisions. The
detailed router still had 111 violations in its sixth iteration when the run
was stopped. The
columns were then placed at 8.64 um, which keeps the base's 17.12 um north
band and gives the whole cut to the south band (8.1 um). Global routing then
left 3 edges one track over, against 5 in the base.

The first whole sign-off run failed ``electrical`` on one branch of the
``scan_en`` tree:

.. code-block:: text

   fail slew/func/SS: 31 pins over; worst load_slew7393/A 0.3719 ns (at most 0.32), ...

Both modes hold ``scan_en`` constant, so the router's timer gave that tree
no slews and no repair saw it. The routed repair now lifts the case for a
``repair_design`` on extracted wires, which buffered that branch in the
strip (worst slew then 299.8 ps in the router's timer) and changed nothing
in the base.

.. list-table:: Partition, slow corner for setup and fast corner for hold
   :header-rows: 1

   * - Figure
     - Base (7001a67)
     - Strip, bands of 12.6 um
     - Strip (95a2866)
   * - Die, um
     - 235.008 x 203.04
     - 235.008 x 194.4
     - 235.008 x 194.4
   * - Bands below and above the columns, um
     - 16.74, 17.12
     - 12.42, 12.80
     - 8.10, 17.12
   * - Gcell edges over capacity after repair at global route
     - 5
     - 2,747
     - 3
   * - Setup WNS at global route, before and after repair
     - -20.4, +10.3 ps
     - -121.4, +0.1 ps
     - -32.7, +27.2 ps
   * - Setup WNS, final layout
     - +26.5 ps
     - not reached
     - +30.7 ps
   * - Hold WNS, final layout
     - +8.1 ps
     - not reached
     - +9.4 ps
   * - Clock mean arrival at the registers, SS
     - 277.0 ps
     - not reached
     - 277.1 ps
   * - Routing violations
     - 0
     - 111, stopped
     - 0
   * - Instance area, final layout
     - 21,534 um2 (45.6%)
     - not reached
     - 21,533 um2 (47.6%)

Partition sign-off
------------------

The second whole run (``signoff run signoff/polc_partition_strip.toml -j 4
--out build/signoff-partition-strip --record``, 33 minutes, commit 95a2866)
ended with:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 1956 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS polc_partition_strip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote the strip's rows of ``runs/signoff.csv``, so ``record`` had
nothing to compare. No later run has compared them.

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - Figure
     - Base, third run (8a74f07)
     - Strip, second run (95a2866)
   * - Setup WNS, func, SS
     - +28.9 ps
     - +36.1 ps
   * - Hold WNS
     - +10.0 ps
     - +11.1 ps
   * - Port skew, SS (limit 45.5 ps)
     - 16.7 ps
     - 26.5 ps
   * - Static IR drop, VDD (limit 1.5%)
     - 0.78%
     - 0.59%
   * - Power
     - 92.0 mW
     - 92.2 mW
   * - Wire length
     - 444,276 um
     - 459,805 um
   * - Core area
     - 47,244 um2
     - 45,223 um2

Top
---

On the strip floorplan the global router took the 284 um feed of
``clk_core`` from the corner island to the spine's foot on M2 and M4, with
365 ps of slew at the riser, although the tree stage asks for M6 and M7
(``set_net_routing``, which the router treats as a wish). The partitions'
clock pins read 314 ps before repair at global route and 548 ps after it,
since the repair then buffered the feed, and the flat insertion delay read
848 ps. The strip's floorplan now closes M2 to M5 along the south margin
between the island and the spine. The base has no such corridor.

.. list-table:: Top, end of the flow
   :header-rows: 1

   * - Figure
     - Base (7001a67)
     - Strip, feed free
     - Strip (95a2866)
   * - Setup WNS, SS
     - +4.0 ps
     - +2.9 ps
     - +21.8 ps
   * - Hold WNS, FF
     - +11.6 ps
     - +10.7 ps
     - +8.9 ps
   * - Partition clock pins, SS
     - 196.2 to 202.9 ps
     - 545.7 to 550.5 ps
     - 196.4 to 202.7 ps
   * - Flat insertion delay and skew, SS (flow's estimate)
     - 493.1 ps, 72.9 ps
     - 847.6 ps, 80.8 ps
     - 497.8 ps, 80.0 ps
   * - Routing violations
     - 0
     - 0
     - 0

``make revision-pins REVISION=strip`` found the 134 west, 132 east and 2
south pins identical, ``clk_core`` and ``clk_link`` among them, and the 17
north pins moved down by 17.28 um. With ``link_valid`` moved by 0.432 um in
a copy of the strip's DEF it failed:

.. code-block:: text

   revision_pins: FAIL link_valid on the west edge is not identical: ... (35, 255696) ... in the base, ... (35, 256128) ... here

``make floorplan-check REVISION=strip`` passed all 35 items at each level.

Top sign-off and the project's checks
-------------------------------------

The top's whole run (``signoff run signoff/polc_top_strip.toml -j 4 --out
build/signoff-top-strip --record``, commit 95a2866) read the strip
partition's views and its passing run. It took 71 minutes, most of them in
DRC, and ended with:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4216 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS polc_top_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

As at the partition, the run wrote the strip's rows and no later run has
compared them.

.. list-table:: Top sign-off figures
   :header-rows: 1

   * - Figure
     - Base, final run (add0a3c)
     - Strip (95a2866)
   * - Setup WNS, func, SS
     - +12.6 ps
     - +28.2 ps
   * - Hold WNS
     - +11.5 ps
     - +9.5 ps
   * - Static IR drop, VDD (limit 1.5%)
     - 1.41%
     - 1.30%
   * - Die area
     - 250,927 um2
     - 240,685 um2
   * - Wire length
     - 608,121 um
     - 586,020 um
   * - Power
     - 430.4 mW
     - 430.7 mW

The project's checks then ran on both strip sign-off outputs (``make
clock-tree flat-timing REVISION=strip``) and passed. The insertion delay
keeps 8.8 ps of the 595 ps limit.

.. list-table:: Across the hierarchy, the project's checks
   :header-rows: 1

   * - Figure
     - Base, final run (add0a3c)
     - Strip (95a2866)
   * - Insertion delay, SS
     - 582.9 ps
     - 586.2 ps
   * - Skew, SS
     - 91.9 ps
     - 84.2 ps
   * - Insertion delay and skew, FF
     - not recorded
     - 444.2 ps, 79.6 ps
   * - Flat setup WNS, func, SS
     - +12.2 ps
     - +10.3 ps
   * - Flat hold WNS, func, SS and FF
     - +10.3 ps, +9.1 ps (first run, 6c4511b)
     - +28.8 ps, +9.5 ps
   * - Flat hold WNS, shift, SS and FF
     - not recorded
     - +28.8 ps, +9.5 ps

The rest of ``make own-checks`` also passed on the strip, each target run
on its own with ``REVISION=strip``: ``vt-mix`` (SLVT 12.3% of the block),
``reset-check``, and ``scan-check-partition`` and ``scan-check-top`` (4 and
8 chains shifted). ``utilization`` was run with ``UTILIZATION_PCT=47.6`` on
the command line, the strip's target, which the checks now take themselves
with ``REVISION=strip``:

.. code-block:: text

   utilization: 21532.6 um2 placed in a core of 45223.0 um2, 47.61%, target 47.6% +- 1.0, pass


Confirming runs
---------------

Whole runs without ``--record`` then read the same layouts at commit 555feda,
where the strip partition's configuration also runs the partition's port
bench, and compared their figures with the recorded rows:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS polc_partition_strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS polc_top_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The second line pair is the top's run, which read the strip partition's
passing run of 95a2866 for its ``levels`` check.
