Rosestone-POLC integration notes
================================

Rosestone-POLC is delivered as one hard block, ``polc_top``, with four
copies of the hardened partition ``polc_partition`` inside it. It comes in
two floorplan revisions: the base, 592.704 by 423.36 um, and the strip
revision, which keeps the width and cedes 17.28 um along the north edge to
the host interface. Both revisions lay out the same scan-inserted netlists
and keep every west, east and south pin where the base has it, so the mirror
drive (east) and the input link (west) see the same block in both.

Release 1.1 adds two loop-health figures to the STATUS reply (fields 14 and
15, below) by an ECO on the released top of each revision. Release 1.2 adds a
pool of spare cells to the partition and the top of both revisions, so that a
later change can be made in metal alone (section "Spare cells"). Release 1.3
makes field 14 saturate, in metal alone on those spares at the top (section
"STATUS fields 14 and 15"). None of them changes the outline, the
pins, the supply pins or any released cell's place, so your floorplan and
pin planning need no change.

``make handoff`` builds release 1.3's views for both revisions into
``build/handoff/release-1.3/base`` and ``build/handoff/release-1.3/strip``:
the merged GDS, LEF abstracts, Liberty models at SS, TT and FF, netlists with
and without supply pins, SPEF, the top's constraints for each mode, each
level's list of spare cells left, the list of masks that release 1.3
changes, and a manifest of checksums that names the release and the
revision. ``make handoff HANDOFF_RELEASE=1.2``, ``1.1`` and ``1.0`` build the
earlier releases' views into ``build/handoff/release-1.2`` and so on.
The LEF is the reference for every shape given here, and the partition's
abstract of release 1.2 equals release 1.0's byte for byte. Unless a table
says otherwise, every figure comes from the release run of release 1.2 at
commit fd7367a (run record "Release 1.2"), or the development build's runs
on the same, byte-identical layouts: the
sign-off command's reports on the spared configurations, the project's own
checks on sign-off's netlists and parasitics, and the hand-off's comparison
of the top's model with flat timing. The pool moved the port figures by at
most 1 ps and the clock figures by at most 0.1 ps. Release 1.3's own figures
are in the section "Release 1.3's figures", and releases 1.0 and 1.1's in
their run records.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Die, um
     - Area, um2
     - Partitions, um
   * - Base
     - 592.704 by 423.36
     - 250,927
     - 235.008 by 203.04
   * - Strip
     - 592.704 by 406.08
     - 240,685
     - 235.008 by 194.4

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - M6
     - ``clk_link``, ``rst_link_n``, ``link_data[127:0]``, ``link_type[1:0]``,
       ``link_valid``, ``link_ready`` (134)
     - y = 166.68 to 256.68 um in both revisions
   * - East
     - M6
     - ``cmd_data[127:0]``, ``cmd_type[1:0]``, ``cmd_valid``, ``cmd_ready``
       (132)
     - y = 166.68 to 256.68 um in both revisions
   * - South
     - M7
     - ``clk_core``, ``rst_core_n`` (2)
     - x = 6.0 to 30.0 um, at the south-west corner
   * - North
     - M7
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (17)
     - x = 262.0 to 331.0 um, on the north edge of each revision

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pairs of vertical M7 straps, 0.544 um wide, across the
whole height of the die: at a pitch of 10.8 um over the spine and 2.7 um over
the partitions, which draw most of the current. Every strap is a pin. Your
grid must land on them with M8 straps and V7 vias over the whole block, not
at its edge alone, and must keep its own drop within its share. The block
uses none of M8 and above.

The specification allows 3% of static IR drop for a cell inside a partition,
shared between the levels at 1.5% each. The block's own drops, measured by
sign-off with an ideal supply at the M7 pins, are:

.. list-table::
   :header-rows: 1

   * - Revision
     - Top
     - Partition
   * - Base
     - 1.40% (9.8 mV)
     - 0.81% (5.7 mV)
   * - Strip
     - 1.29% (9.1 mV)
     - 0.64% (4.5 mV)

The top's figure includes the four partitions as loads at their own
sign-off's power. A cell inside a partition therefore sees at most 2.2% (base)
and 1.9% (strip) below the voltage at the block's M7 pins.

Clocks
------

``clk_core`` (909 ps) enters at the south-west corner. Its port buffer stands
on a small island of rows beside the pin, and a feed on M6 and M7 runs along
the south margin to the foot of the spine, where a riser and an H-tree carry
it to the top's registers and to each partition's clock pin. Each partition
has its own trunk and taps. ``clk_link`` (1,250 ps) enters on the west edge
with the link pins and clocks only the link side of the top.

The insertion delay of ``clk_core`` below runs from the ``clk_core`` pin,
driven by the specification's driving cell, to every register and SRAM clock
pin of both levels, on sign-off's parasitics and without derates. Balance
your sibling channels against these figures.

.. list-table:: ``clk_core`` on sign-off's parasitics
   :header-rows: 1

   * - Revision
     - Corner
     - Earliest register
     - Latest register
     - Skew
   * - Base
     - SS
     - 464.6 ps
     - 550.5 ps
     - 85.8 ps
   * - Base
     - FF
     - 348.2 ps
     - 421.5 ps
     - 73.3 ps
   * - Strip
     - SS
     - 461.8 ps
     - 527.0 ps
     - 65.2 ps
   * - Strip
     - FF
     - 331.6 ps
     - 401.9 ps
     - 70.3 ps

The latest sinks are registers inside the partitions in every case. Sign-off's extraction reads
the clock trunk's wide wires at their normal width, so these figures are
pessimistic. The router's extraction, which models the wide wires and from
which the top's Liberty model is written, gives the figures below. Balance
against the sign-off figures where you need a bound, and take the model's for
timing the channel in your own analysis, since the model carries them.

.. list-table:: ``clk_core`` and ``clk_link`` on the router's extraction (``make handoff-clock-tree`` and the top's model)
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk_core``, earliest to latest register
     - ``clk_core`` skew
     - ``clk_core`` in the model, with 5% derates
     - ``clk_link`` in the model, with 5% derates
   * - Base
     - SS
     - 395.1 to 483.1 ps
     - 88.1 ps
     - 351.2 to 491.7 ps
     - 131.7 to 152.8 ps
   * - Base
     - TT
     - 318.2 to 381.2 ps
     - 62.9 ps
     - 285.7 to 389.9 ps
     - 102.2 to 119.0 ps
   * - Base
     - FF
     - 276.5 to 326.7 ps
     - 50.2 ps
     - 249.9 to 335.8 ps
     - 86.6 to 101.3 ps
   * - Strip
     - SS
     - 384.8 to 461.3 ps
     - 76.5 ps
     - 344.5 to 468.8 ps
     - 149.8 to 173.1 ps
   * - Strip
     - TT
     - 312.0 to 362.5 ps
     - 50.5 ps
     - 281.3 to 370.3 ps
     - 117.0 to 135.7 ps
   * - Strip
     - FF
     - 274.0 to 316.1 ps
     - 42.1 ps
     - 248.5 to 324.7 ps
     - 99.4 to 116.4 ps

Sign-off's clock check gives ``clk_link`` an arrival of 161.7 ps at SS and 117.9 ps at
FF in the base, and 180.9 ps and 131.8 ps in the strip revision.

In shift mode (``scan_en`` high) both clocks run at 10 ns, and the port
budgets of the scan pins are 3.0 ns.

Port timing
-----------

The specification gives each interface a share of its clock's cycle. Inside
the block, inputs and outputs are registered, and the block's figures assume
a ``BUFx2_ASAP7_75t_R`` driving each input and a 10 fF load on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, input and output
   * - ``link_*``
     - ``clk_link``
     - 560 ps
   * - ``cmd_*``
     - ``clk_core``
     - 365 ps
   * - ``scan_*``, shift mode
     - both, 10 ns
     - 3.0 ns
   * - ``scan_in[0]`` and ``scan_out[0]``, functional mode
     - ``clk_link``
     - 560 ps
   * - The other ``scan_*``, functional mode
     - ``clk_core``
     - 365 ps

The slack left at each port group, worst over the group, setup then hold,
is flat timing of both levels in the functional mode under the hand-off's
constraints, in which each budget counts from the clock edge at the block's
port:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - ``link_data``, ``link_type``, ``link_valid``
     - ``link_ready``
     - ``cmd_ready``
     - ``cmd_data``, ``cmd_type``, ``cmd_valid``
     - ``scan_in``
     - ``scan_out``
   * - Base SS
     - +303.3 / +33.8 ps
     - +431.1 / +126.5 ps
     - +134.6 / +33.5 ps
     - +98.4 / +130.6 ps
     - +86.2 / +17.3 ps
     - +74.1 / +186.0 ps
   * - Base TT
     - +399.1 / +30.6 ps
     - +482.5 / +105.2 ps
     - +216.4 / +30.5 ps
     - +219.5 / +92.8 ps
     - +190.3 / +14.3 ps
     - +210.5 / +124.4 ps
   * - Base FF
     - +455.7 / +25.8 ps
     - +511.6 / +91.9 ps
     - +260.7 / +27.9 ps
     - +280.0 / +69.4 ps
     - +244.2 / +7.8 ps
     - +271.2 / +83.2 ps
   * - Strip SS
     - +336.3 / +33.9 ps
     - +177.9 / +330.4 ps
     - +161.7 / +67.5 ps
     - +173.1 / +101.0 ps
     - +87.5 / +19.5 ps
     - +65.6 / +204.0 ps
   * - Strip TT
     - +416.5 / +32.1 ps
     - +312.9 / +242.9 ps
     - +233.0 / +58.5 ps
     - +265.5 / +70.1 ps
     - +194.6 / +17.1 ps
     - +208.8 / +128.9 ps
   * - Strip FF
     - +464.7 / +26.6 ps
     - +387.6 / +193.4 ps
     - +272.7 / +52.9 ps
     - +312.4 / +52.4 ps
     - +246.8 / +15.2 ps
     - +276.6 / +85.1 ps

In shift mode the worst slack over the whole block, ports included, is
+324.8 ps of setup at SS and +9.1 ps of hold at FF in the base, and +325.8
ps and +9.0 ps in the strip revision (the project's flat timing check). The
top's Liberty model is written in the functional mode only. Its check arcs
hold the 5% on-chip variation, and its delay arcs and clock latency do not,
so apply 5% on cell and net delay at the parent, as the comparison did. Take
the raw resets' timing from flat timing: their bound ignores clock latency,
which the model counts, so the model shows 100 to 150 ps more slack on
them. The SRAMs' timing views are typical only and are derated by 10% at
SS and FF, so every figure that passes through an SRAM is an estimate.

Resets
~~~~~~

``rst_core_n`` and ``rst_link_n`` are active low and asynchronous. Each is
synchronized by two flip-flops in every clock domain that it reaches, so you
may assert and release them at any time. Each must be held for at least 16
cycles of ``clk_core`` and 16 cycles of ``clk_link``, with both clocks
running. After ``rst_core_n`` the block zeroes its state memories, which
takes 260 core cycles, before it takes a packet. ``link_ready`` stays low
while the link side or the input buffer is in reset, and ``cmd_valid`` stays
low while the core is in reset.

Scan
~~~~

The block has eight muxed-D chains: chain 0 on ``clk_link``, chains 1 to 3 on
``clk_core`` in the top, and chains 4 to 7 through the four partitions. Hold
``scan_en`` low in functional mode. The kit's scan flip-flop has an inverting
output, so a chain may invert its data. Releases 1.1 to 1.3 keep the chains of
release 1.0, so the released test patterns stand. Release 1.1's 104 new
registers are on no chain, and scan does not reach their faults. The spare
flip-flops of release 1.2 are on no chain either.

STATUS fields 14 and 15
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, field 14 of the STATUS reply, ``commands_saturated``,
counts the commands clipped to the 16-bit range since the last core reset,
and field 15, ``latency_max``, holds the largest frame latency in core
cycles, from the core's taking of a frame's last slope beat to the transfer
of its last command beat, saturating at 65,535. The interface specification
(section Output packets) defines both and when a reply includes a
frame. Your loop supervisor can read the latency at the input link's port as
field 15 plus 4 or 5 cycles for a frame whose last slope beat did not wait in
the input buffer. Release 1.0 reads 0 in both fields.

From release 1.3, field 14 saturates: each command beat adds its clipped
commands while the sum stays at or below 65,535, a beat that would take the
field past 65,535 sets exactly 65,535, and the field then holds 65,535 until
a core reset returns it to 0. Releases 1.1 and 1.2 wrap it at 2^16. Every
other counter of the reply keeps wrapping. A reply that reads 65,535 in
field 14 therefore means 65,535 clipped commands or more since the last core
reset, and your loop supervisor needs no longer poll faster than the field
could wrap. The interface specification (section Output packets) gives the
rule at the boundary.

Release 1.3 makes the change in metal alone, at the top of both revisions,
from spares of release 1.2's pool. Its masks differ from release 1.2's in M1
to M6 and V1 to V5, and M7, V6 and the layers above are release 1.2's; the
partition is release 1.2's. The hand-off lists the masks changed with the
nets on each (``eco/polc_top_masks.tsv``) and the spares left for the next
change (``spares/polc_top_spares.tsv``, 419 spares and 76 tie cells at the
top). M5, V4, M6 and V5 change only where the released wiring of the hold
enable, and in the strip revision of four more nets, was removed.

Spare cells
-----------

Release 1.2 adds a pool of spare cells to every level, 540 cells in each
partition and 516 at the top, in clusters where the logic stands: 36 general
clusters over the partition's channels and bands, 32 over the top's spine,
and 12 arithmetic clusters over the full adders of each level. A general
cluster holds an inverter and a buffer in LVT and a strong one of each in
SLVT, a NAND, a NOR, two AND-ORs, two OR-ANDs and an XOR in LVT, a scan
flip-flop (``SDFHx1``, RVT) and at the top also a plain flip-flop
(``DFFHQNx1``, RVT). An arithmetic cluster holds a full adder and a majority
cell. The specification's section Spare-cell pool gives the mix and how far
each cell lies from a spare of each kind.

Each spare's inputs, clock and scan pins included, are tied low by its
cluster's ``TIELOx1`` cells, and its outputs are open, so the pool draws only
leakage: 2.6 uW in each partition and 2.3 uW at the top at TT, 12.9 uW over
the block. The spare flip-flops stand on no clock tree and no scan chain.
Every spare, tie cell and tie net carries ``dont_touch`` in the layout
database, and every name starts with ``spare_``: ``spare_gNN_KIND`` in a
general cluster, ``spare_aNN_KIND`` in an arithmetic one, tie cells
``spare_gNN_tie0`` and ``tie1`` driving the nets ``spare_gNN_lo0`` and
``lo1``. Both revisions hold the same spares, each placed by its own
floorplan. The hand-off lists each level's spares with their cell, place,
orientation and tie net (``spares/polc_partition_spares.tsv`` and
``spares/polc_top_spares.tsv`` under the release's folder).

Release 1.3 takes 21 of the top's spares, in clusters g10, g11, g21 and g22,
for the saturating field 14, and its hand-off lists the 419 spares and 76
tie cells left at the top. The partition's pool is whole.

Release 1.3's figures
---------------------

Release 1.3 changes the top's wiring near the counter of STATUS field 14
only, and its port slack and clock figures stay within 2 ps of release
1.2's. The figures below come from release 1.3's hand-off views and own
checks (``make handoff``, ``make handoff-clock-tree`` and ``make
own-checks-saturation``), first on the development build at commit d865379
and then in the release run at commit eb61460 (run record "Release 1.3"),
which gave every figure of this section again: its hand-off files equal the
development build's byte for byte, the GDS write dates aside. The top's
timing model agreed with flat timing within 5 ps at SS, TT and FF in both
revisions.

.. list-table:: Slack at each port group, flat timing, func mode, setup / hold
   :header-rows: 1

   * - Revision, corner
     - ``link_data``, ``link_type``, ``link_valid``
     - ``link_ready``
     - ``cmd_ready``
     - ``cmd_data``, ``cmd_type``, ``cmd_valid``
     - ``scan_in``
     - ``scan_out``
   * - Base SS
     - +303.3 / +33.8 ps
     - +431.1 / +126.5 ps
     - +135.8 / +32.4 ps
     - +97.1 / +131.8 ps
     - +85.7 / +16.0 ps
     - +72.8 / +187.4 ps
   * - Base TT
     - +399.1 / +30.6 ps
     - +482.5 / +105.2 ps
     - +217.3 / +29.7 ps
     - +218.5 / +93.7 ps
     - +190.1 / +13.4 ps
     - +210.7 / +125.4 ps
   * - Base FF
     - +455.7 / +25.8 ps
     - +511.6 / +91.9 ps
     - +262.6 / +28.5 ps
     - +280.5 / +71.3 ps
     - +245.3 / +8.3 ps
     - +272.6 / +85.1 ps
   * - Strip SS
     - +336.3 / +33.9 ps
     - +177.9 / +330.4 ps
     - +163.2 / +69.0 ps
     - +174.5 / +102.5 ps
     - +88.9 / +20.8 ps
     - +67.0 / +205.4 ps
   * - Strip TT
     - +416.5 / +32.1 ps
     - +312.9 / +242.9 ps
     - +233.6 / +59.1 ps
     - +266.1 / +70.6 ps
     - +195.1 / +17.6 ps
     - +209.4 / +129.5 ps
   * - Strip FF
     - +464.7 / +26.6 ps
     - +387.6 / +193.4 ps
     - +273.1 / +53.2 ps
     - +312.7 / +52.9 ps
     - +247.2 / +15.6 ps
     - +277.0 / +85.5 ps

.. list-table:: ``clk_core`` on sign-off's parasitics
   :header-rows: 1

   * - Revision
     - Corner
     - Earliest register
     - Latest register
     - Skew
   * - Base
     - SS
     - 464.6 ps
     - 550.5 ps
     - 85.8 ps
   * - Base
     - FF
     - 348.2 ps
     - 421.5 ps
     - 73.3 ps
   * - Strip
     - SS
     - 461.8 ps
     - 527.0 ps
     - 65.2 ps
   * - Strip
     - FF
     - 331.6 ps
     - 401.9 ps
     - 70.2 ps

.. list-table:: ``clk_core`` and ``clk_link`` on the router's extraction
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk_core``, earliest to latest register
     - ``clk_core`` skew
     - ``clk_core`` in the model, with 5% derates
     - ``clk_link`` in the model, with 5% derates
   * - Base
     - SS
     - 395.1 to 484.8 ps
     - 89.7 ps
     - 351.2 to 493.4 ps
     - 131.7 to 152.8 ps
   * - Base
     - TT
     - 318.2 to 382.2 ps
     - 64.0 ps
     - 285.7 to 391.0 ps
     - 102.2 to 119.0 ps
   * - Base
     - FF
     - 276.5 to 327.6 ps
     - 51.1 ps
     - 249.9 to 336.7 ps
     - 86.6 to 101.3 ps
   * - Strip
     - SS
     - 384.8 to 461.4 ps
     - 76.7 ps
     - 344.5 to 468.9 ps
     - 149.8 to 173.1 ps
   * - Strip
     - TT
     - 312.0 to 362.5 ps
     - 50.5 ps
     - 281.3 to 370.3 ps
     - 117.0 to 135.7 ps
   * - Strip
     - FF
     - 274.0 to 316.1 ps
     - 42.1 ps
     - 248.5 to 324.7 ps
     - 99.4 to 116.4 ps


Throughput and latency
----------------------

With all eight lanes, a frame of 256 slopes takes 2,151 core cycles against
the specification's 2,400, and with slope beats at the sensor rate, one every
32 core cycles, the last command beat leaves 115 cycles after the last slope
beat, against 128 (the specification, section Latency path, gives the
conditions). The testbench measured both on the RTL and
on the final netlist of every level in both revisions, from four start
states each (sign-off's gate-level runs, whose lines the project keeps as
runs/netlist-figures.txt).

Power
-----

At the workload of the testbench's ``+test=workload`` run, sign-off gives
429.4 mW for the base and 430.0 mW for the strip revision, as in release 1.1,
0.15 mW more than release 1.0's 429.3 and 429.8 mW. The spare pool adds
12.9 uW of leakage, which moves neither figure by more than 0.02 mW. The top counts each of its four partitions at the power
of the partition's own sign-off run, 91.8 mW in the base and 91.9 mW in the
strip revision.

Sign-off counts every SRAM twice. It takes the power in the SRAM's own
Liberty view, which at the workload is about 3.1 mW for each ``fakeram`` and
5.2 mW for each ``fakeregfile_32x46``, and adds the specification's figure
for the macro on top of it: 3 mW for each ``fakeram7_256x256`` and
``fakeram_256x128``, and 1 mW for every other SRAM. The totals are therefore
upper estimates, and so are the IR drops under "Supply pins", which sign-off
computes at the same power. Less the added figures, 165 mW in all, release
1.0's power is 264.3 mW for the base and 264.8 mW for the strip revision.
The breakdown below is release 1.0's; release 1.1 adds its 0.15 mW to the
top's standard cells.

.. list-table:: Power at the workload in mW, release 1.0 run at commit 1e43863
   :header-rows: 1

   * - Share
     - Base top
     - Base partition, each
     - Strip top
     - Strip partition, each
   * - Clock network cells, dynamic
     - 2.66
     - 4.02
     - 2.69
     - 4.04
   * - Sequential cells, dynamic
     - 2.93
     - 6.75
     - 2.94
     - 6.70
   * - Combinational cells, dynamic
     - 4.68
     - 3.75
     - 4.86
     - 3.87
   * - Standard cells' leakage
     - 0.09
     - 0.04
     - 0.14
     - 0.04
   * - SRAMs by their own Liberty views (9 at the top, 13 in a partition)
     - 34.66
     - 40.25
     - 34.61
     - 40.25
   * - Specification's figure added for the SRAMs
     - 17.00
     - 37.00
     - 17.00
     - 37.00
   * - Partitions as counted at the top
     - 367.26
     -
     - 367.59
     -
   * - Total
     - 429.27
     - 91.81
     - 429.83
     - 91.90

The totals, the partitions' figures and the power of each standard-cell
group with its leakage (``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``) are sign-off's. ``make power-breakdown`` splits
each group into dynamic power and leakage and sums the SRAMs. It runs
OpenSTA's ``report_power`` on the sign-off run's final netlist, typical
parasitics and workload activity, with the run's own copies of the macro
views, and traces the clock network from the clock ports to the register and
macro clock pins. Its group totals and its SRAM sum equal sign-off's
figures to within 0.001 mW at both levels and in both revisions. The added
figure is the count of each SRAM times the specification's figure, and the
top's ``macro_power_mw`` (418.9 mW in the base) is the sum of the last three
rows. Over the whole block, the base's 429.3 mW holds 68.6 mW of standard
cells, 195.6 mW from the SRAMs' own views and 165.0 mW of added figures.

Strip revision
--------------

The strip revision changes only the layout. Its netlists are the base's
scan-inserted netlists, which sign-off compares with the base's final layout
at both levels, and its west, east, south and clock pins have the base's
shapes. The north scan pins keep their x positions and layer and move down
17.28 um with the edge. Each partition is 8.64 um lower (235.008 by 194.4
um), the south pair keeps its place, and the north pair stands 8.64 um lower
than in the base. The timing, clock and IR figures of the two revisions
differ as the tables give, and both meet every limit of the specification.
