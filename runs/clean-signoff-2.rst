Both revisions from one clean build
===================================

``make signoff THREADS=4 SIGNOFF_JOBS=5`` ran on a fresh clone of commit
5da1942 with an empty ``build/``. It synthesized both levels once, built the
base's partition to placement and wrote its scan-inserted netlist, then built
the base's layouts and the strip's partition side by side, and then signed
off both revisions side by side, each partition before its top, with the
project's own checks after each top. It took 112 minutes of wall time, and ``make handoff`` on the same
checkout then took 3 minutes.
The commits after 5da1942 change only documents and records.

Changes since the last clean run
--------------------------------

The layouts differ from those of the first clean run in five ways.

- The base's top closes M2 to M5 over the clock feed's corridor along the
  south margin, as the strip already did, so no rebuild can put the feed on
  low layers (commit 4efec96). The placement moved a little with it, and
  with it the chain order that both revisions share.
- The strip revision reads the base's scan-inserted netlists instead of
  swapping and stitching again, and its sign-off compares its ports and logic
  at both levels, and its pins at the top, with the base's final layouts
  (commit d7fba94). The netlist comparison script is retired, and the pin
  script keeps only the north pins and the die's other edges, which the
  frozen check passes over.
- The partition's clock tree leaves out two idle buffer stages
  (run record "Clock insertion delay across the hierarchy").
- The top's chains keep each clock gate's flip-flops together, which takes
  the top's hold buffers from 4,720 to 1,639 in the base and from 3,211 to
  1,598 in the strip (run record "Hold buffers of the top level").
- Two repairs that the rebuilt base top needed, described below.

Failures on the way
-------------------

A base top rebuilt with the new partition failed sign-off's electrical check
on eight pins of the ``scan_en`` tree (worst ``rebuffer198/A``, 0.333 ns
against 0.32 ns). Both modes hold ``scan_en`` constant, so the flow's timer
never saw that tree's slews. The top's global-route repair now lifts the case
for a first repair of slew and load with a 15% margin (commit b89d333), and
electrical passed at both revisions' tops afterwards.

The base top with the chains stitched by clock gate then failed sign-off's
routing check on one shape::

   fail rules/Rect_Only/M7: 3 in .../routing/violations.txt: clk_core_riser_0 at 296.256 211.640 um, ...

The router had reported the same shape and left it (``Violations left: 1
Rect Only on M7``): the riser's wide wire narrowed to a taper on M7 near the
hub buffer's pin. Routing the riser first did not change the route. The
top's route step now destroys the wire of every net of a violation that is
left and routes it again with every other wire in place (commit fef4164),
which leaves no violation. Only the base's riser took that step.

A partial sign-off run of a top with ``--record`` wrote 62 mW as its power,
against about 430 mW in whole runs, since it counts no partition power
without a whole run of the partition. The tops' power records were left at
the whole runs' figures.

Records
-------

The recorded figures of all four configurations were renewed from partial
runs (``--only placement,routing,power,slack,constrained,exceptions,
electrical,clocks``, with ``frozen`` and, at the tops, ``ir``) on layouts
byte-identical to the clean run's, except for the base top's riser, which was
routed again afterwards (commit 5da1942).

Sign-off
--------

Every layout of the run equals, byte for byte (DEF), the layout on which the
records were renewed, and the base's top equals the one built after the
riser's repair.

::

   SIGNOFF PASS polc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS polc_partition_strip: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS polc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS polc_top_strip: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Strip partition
     - Strip top
   * - Setup WNS, func, SS
     - +30.8 ps
     - +26.4 ps
     - +33.8 ps
     - +54.5 ps
   * - Hold WNS, func, FF
     - +9.2 ps
     - +10.0 ps
     - +9.5 ps
     - +9.1 ps
   * - Static IR drop
     - 0.81%
     - 1.40%
     - 0.64%
     - 1.29%
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - Power at the workload
     - 91.8 mW
     - 429.3 mW
     - 91.9 mW
     - 429.8 mW
   * - Cells after routing
     - 30,092
     - 29,380
     - 30,425
     - 29,239
   * - Die area
     - 47,716 um2
     - 250,927 um2
     - 45,686 um2
     - 240,685 um2

The strip configurations' frozen check passed at both levels, with the note
``pins: frozen.except allows 17 changes`` at the top (the scan pins). The
gate-level runs of the testbench on each final netlist gave
``frame_cycles 2151`` and ``latency_cycles 115`` from four start states each,
at all four configurations (runs/netlist-figures.txt, ``make
netlist-figures``).

Own checks
----------

::

   base:  flat_timing: func SS setup WNS 4.5 ps, TNS 0.0 ps, pass
   base:  flat_timing: func SS hold WNS 26.2 ps, TNS 0.0 ps, pass
   base:  flat_timing: func FF hold WNS 9.2 ps, TNS 0.0 ps, pass
   base:  flat_timing: shift SS setup WNS 324.8 ps, TNS 0.0 ps, pass
   base:  flat_timing: shift FF hold WNS 9.2 ps, TNS 0.0 ps, pass
   base:  clock_tree: SS insertion delay 550.4 ps, limit 595.0 ps, pass
   base:  clock_tree: SS skew 85.8 ps, limit 100.0 ps, pass
   base:  clock_tree: FF insertion delay 421.5 ps, limit 595.0 ps, pass
   base:  clock_tree: FF skew 73.3 ps, limit 100.0 ps, pass
   base:  vt_mix: block with 4 partitions: 149748 cells, LVT 22334, RVT 108245, SLVT 19169 (12.8%), limit 35.0%, pass
   base:  utilization: 21523.6 um2 placed in a core of 47244.1 um2, 45.56%, target 46.0% +- 1.0, pass
   base:  reset check: PASS in 3 s
   base:  scan shift: 4 of 4 chains pass in 3 s
   base:  scan shift: 8 of 8 chains pass in 6 s
   strip: flat_timing: func SS setup WNS 21.0 ps, TNS 0.0 ps, pass
   strip: flat_timing: func SS hold WNS 26.8 ps, TNS 0.0 ps, pass
   strip: flat_timing: func FF hold WNS 9.0 ps, TNS 0.0 ps, pass
   strip: flat_timing: shift SS setup WNS 368.1 ps, TNS 0.0 ps, pass
   strip: flat_timing: shift FF hold WNS 9.0 ps, TNS 0.0 ps, pass
   strip: clock_tree: SS insertion delay 527.0 ps, limit 595.0 ps, pass
   strip: clock_tree: SS skew 65.2 ps, limit 100.0 ps, pass
   strip: clock_tree: FF insertion delay 401.9 ps, limit 595.0 ps, pass
   strip: clock_tree: FF skew 70.3 ps, limit 100.0 ps, pass
   strip: vt_mix: block with 4 partitions: 150939 cells, LVT 19757, RVT 108212, SLVT 22970 (15.2%), limit 35.0%, pass
   strip: utilization: 21525.1 um2 placed in a core of 45223.0 um2, 47.60%, target 47.6% +- 1.0, pass
   strip: reset check: PASS in 3 s
   strip: scan shift: 4 of 4 chains pass in 3 s
   strip: scan shift: 8 of 8 chains pass in 6 s
   strip: revision_pins: pass, the die keeps its west, south and east edges and the north pins moved with the edge

Setup at FF is reported but not judged, since the specification times setup
at SS only. Against the first clean run, the insertion delay fell from 582.9
to 550.4 ps in the base and from 586.2 to 527.0 ps in the strip, with the
skew at 85.8 ps (91.9 before) and 65.2 ps (84.2 before). The base's flat
setup fell from +12.2 to +4.5 ps, on a lane sum path of ``u_partition_0``
whose copies in the other partitions keep 24.0 to 29.2 ps. Its launch clock
arrives at 544.6 ps, late in the partition's tree. A report of the same path
(``g_lane[4]``, ``product[2]`` to ``r_sum_3[39]``) in each copy gave 4.5,
35.6, 35.6 and 26.5 ps. The clocks of copies 0 and 1 differ by about 5 ps,
and the rest is three full adders of the sum chain (``_29749_``,
``_29751_``, ``_29753_``), each 10 to 12 ps slower in copy 0 at the same
input slew and load. Each copy's ports are driven differently at the top,
and arcs of the full adder that depend on the state of its other inputs are a
likely cause, which was not verified.

The hand-off's comparison of the top's model with flat timing passed at SS,
TT and FF in both revisions, within 1 ps on every port group. On the
router's extraction (``make handoff-clock-tree``) the insertion delay reads
482.9 ps (base) and 452.9 ps (strip) at SS, 65 to 75 ps earlier than on
sign-off's parasitics.

Not run or not checked
----------------------

- ``signoff run --release`` was not run.
- The hold buffers of the final layouts were counted by name in the DEF
  (1,639 in the base's top, 1,598 in the strip's), not classed again by
  path.
- The clock segments of the run record on the clock were measured before
  the top's chains were stitched by clock gate, and not again on these
  layouts.
- The equivalence of the routed netlists with the RTL rests on the sign-off
  command's equiv and rtl checks, which passed at all four configurations.
  The project's own equivalence run covers only the partition's placed
  netlist in CI.
