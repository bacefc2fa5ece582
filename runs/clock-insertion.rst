Clock insertion delay across the hierarchy
==========================================

``clk_core`` runs from its pin at the south-west corner through the port
buffer on the corner island, along the south margin to the spine's foot, up
the riser to the hub, out along an arm of the H-tree to a partition's clock
pin, and through the partition's trunk and a tap's tree to the register. The
specification allows 595 ps of insertion delay and 100 ps of skew over every
sink of both levels. On the signed-off layouts the clock-tree check measured
582.9 ps and 91.9 ps in the base and 586.2 ps and 84.2 ps in the strip
revision at SS, which left the chip's balance of sibling channels little to
work with. This record covers the two changes to the partition's clock tree
that take about 40 ps off the insertion delay in both revisions.

How it was measured
-------------------

Every figure below comes from ``checks/clock_tree.tcl`` (``make
clock-tree``) on the final netlists and SPEF files that sign-off's extraction
writes (``signoff run ... --only parasitics -j 4``, which also writes
``layout/final.v``), one output folder for each level and revision. The
"before" figures are from the layouts of d34f91b. The strip's were taken
from its signed-off outputs, and the base's from a fresh extraction of its
layouts. The "after" figures are from layouts built at ``THREADS=4`` with
the flow of 003c057, which differs from the built one only in comments and
a progress message. Make ran synthesis again, which gave netlists equal byte
for byte to the old ones, and every layout step of both levels and both
revisions. The new floorplans and placements were not compared with the old
ones.

The segments were read off the launch clock path of the latest and the
earliest sink at each corner, with derates off as in the check. Each
segment ends at the output of the named buffer:

* Port buffer: the pin's driving cell and ``clk_core_port_buffer``.
* Corner feed: the 284 um wire from the island to the spine's foot and
  ``clk_core_riser_0_buffer``.
* Riser: the wire up the spine and ``clk_core_hub_buffer``.
* Top H-tree: an arm buffer and its wire, to the input of the partition's
  first trunk buffer.
* Partition trunk: to the output of the sink's tap, delay buffers included.
* Leaf: the tree below the tap, to the register's clock pin.

For a register of the top, the part from the spine's foot to its tap
(riser wire, ``clk_core_top_buffer``, the balance buffers and the tap) is
given under Riser, and its tree under Leaf.

Segments, in ps
---------------

.. list-table::
   :header-rows: 1

   * - Revision, corner, sink
     - Port buffer
     - Corner feed
     - Riser
     - Top H-tree
     - Partition trunk
     - Leaf
     - Total
   * - Base SS, latest, before (``u_partition_0``, channel 0 register)
     - 36.0
     - 81.7
     - 81.7
     - 63.9
     - 206.8
     - 112.9
     - 582.9
   * - Base SS, latest, after (``u_partition_0``, channel 0 register)
     - 35.9
     - 82.2
     - 82.1
     - 71.6
     - 183.8
     - 89.1
     - 544.9
   * - Base SS, earliest, before (``u_partition_3``, ``u_r1_ram_2`` clock)
     - 36.0
     - 81.7
     - 81.7
     - 58.6
     - 157.3
     - 75.7
     - 491.0
   * - Base SS, earliest, after (``u_partition_3``, ``u_r1_ram_2`` clock)
     - 35.9
     - 82.2
     - 82.1
     - 69.7
     - 135.2
     - 57.5
     - 462.8
   * - Base FF, latest, before (``u_partition_0``, channel 0 register)
     - 21.2
     - 67.9
     - 66.4
     - 51.1
     - 160.1
     - 74.0
     - 440.8
   * - Base FF, latest, after (``u_partition_0``, channel 0 register)
     - 21.2
     - 68.2
     - 66.9
     - 58.3
     - 142.9
     - 58.9
     - 416.5
   * - Base FF, earliest, before (top, ``u_integrator`` register)
     - 21.2
     - 67.9
     - 169.0
     - none
     - none
     - 99.8
     - 357.9
   * - Base FF, earliest, after (top, ``u_integrator`` register)
     - 21.2
     - 68.2
     - 156.3
     - none
     - none
     - 89.0
     - 334.7
   * - Strip SS, latest, before (``u_partition_1``, channel 0 register)
     - 35.2
     - 90.5
     - 77.5
     - 64.4
     - 206.5
     - 112.2
     - 586.2
   * - Strip SS, latest, after (``u_partition_0``, channel 0 register)
     - 35.9
     - 82.2
     - 77.3
     - 68.1
     - 190.2
     - 91.4
     - 545.2
   * - Strip SS, earliest, before (``u_partition_2``, ``u_r1_ram_3`` clock)
     - 35.2
     - 90.5
     - 77.5
     - 62.9
     - 157.9
     - 78.1
     - 502.0
   * - Strip SS, earliest, after (``u_partition_3``, ``u_r1_ram_3`` clock)
     - 35.9
     - 82.2
     - 77.3
     - 64.8
     - 134.1
     - 61.9
     - 456.2
   * - Strip FF, latest, before (``u_partition_1``, channel 0 register)
     - 20.7
     - 75.8
     - 62.7
     - 51.4
     - 159.9
     - 73.7
     - 444.2
   * - Strip FF, latest, after (``u_partition_0``, channel 0 register)
     - 21.2
     - 68.2
     - 62.7
     - 55.6
     - 148.4
     - 59.9
     - 416.1
   * - Strip FF, earliest, before (top, ``u_covariance`` register)
     - 20.7
     - 75.8
     - 181.9
     - none
     - none
     - 86.2
     - 364.6
   * - Strip FF, earliest, after (top, ``u_covariance`` register)
     - 21.2
     - 68.2
     - 133.7
     - none
     - none
     - 108.5
     - 331.6

Cause
-----

The latest sinks are the whole of channel 0, not an outlier. Before the
change the strip's ``u_coef_read.u_channel_0`` registers read 572 to 586 ps
at SS, channels 1 and 2 566 to 569 ps on average and the lanes about 540
ps. The partition's trunk and leaf make up about 55% of the latest path, and
much of that is buffer stages:

.. code-block:: text

   57.93  261.03 ^ clk_core_north_buffer/Y (BUFx24_ASAP7_75t_SL)
   32.76  293.80 ^ u_partition_1/clock_root/Y (BUFx24_ASAP7_75t_SL)
   24.82  318.62 ^ u_partition_1/clock_root_north/Y (BUFx24_ASAP7_75t_SL)
   49.70  368.32 ^ u_partition_1/clock_north_1/Y (BUFx24_ASAP7_75t_SL)
   43.13  411.44 ^ u_partition_1/clock_north_2/Y (BUFx24_ASAP7_75t_SL)
   62.50  473.95 ^ u_partition_1/clock_tap_0_north/Y (BUFx24_ASAP7_75t_SL)
   25.59  499.53 ^ u_partition_1/clkbuf_0_clock_tap_0_north_net/Y (BUFx24_ASAP7_75t_SL)
   24.93  524.46 ^ u_partition_1/clkbuf_2_3_0_clock_tap_0_north_net/Y (BUFx8_ASAP7_75t_SL)
   22.83  547.29 ^ u_partition_1/clkbuf_3_3__f_clock_tap_0_north_net/Y (BUFx4_ASAP7_75t_SL)
   37.69  584.98 ^ u_partition_1/clkbuf_leaf_7_clock_tap_0_north_net/Y (BUFx4_ASAP7_75t_SL)

These lines are the strip's launch path at SS before the change. Two of its BUFx24
stages did no work. ``clock_root`` only split the pin's net three ways to
``clock_root_north``, ``clock_root_core`` and ``clock_root_south``, which
stand within 12 um of it. The tree builder heads each tap's tree with a root
buffer (``clkbuf_0_*``), which it placed 10 to 32 um from its tap, itself a
BUFx24.

The wide trunk wires are a real cost too, but no flow setting can recover
it. In the strip, sign-off's SPEF gives ``clk_core_port`` 3,556 ohm and 27.7
fF where the flow's own extraction gives 860 ohm and 46.3 fF, and the
partition's ``clock_north_2_net`` 4,394 ohm against 1,943 ohm, because
sign-off reads nets with a non-default rule at the layer's normal width. A
rough Elmore estimate from these figures put the gain of a riser in two
segments at a few ps, since the added BUFx24 costs about as much as the
shorter wire saves, and it was not tried. The feed cannot be split without a
second island in the south margin, which needs a new top floorplan. The 25
ps balance lead only moves the top's own registers, whose latest ended 22.5
ps (base) and 21.0 ps (strip) under the partitions' latest sink, so it does
not set the insertion delay.

Fix
---

* ``flow/partition/settings.tcl`` and ``flow/partition/strip.tcl``: the root
  buffer is gone, and the three first trunk buffers hang on the clock pin
  (33aff5d). The partition's trunk to the latest tap takes 23 ps (base) and
  16 ps (strip) less at SS. The pin's capacitance in the SS view rises from
  2.9 fF to 9.1 fF (base) and 9.9 fF (strip), which costs the top's arm 4 to
  8 ps.
* ``flow/partition/cts.tcl``: after the tree builder, each tap drives its
  tree directly and the root buffer below it is removed (003c057). The leaf
  takes 21 ps (strip) and 24 ps (base) less at SS. The clock gates keep
  their root buffers, since an ICG cannot drive a whole tree.

A first attempt let ``clock_root`` drive the north and south runs itself
instead. The router then took the shared run along the rows at y = 101.5 um
on M4, stepping down to M3 at every strap, and the latest group on the
flow's extraction came out at 348 ps (base) and 372 ps (strip), against 312
ps in the strip before the change. It was dropped before any sign-off
extraction.

The balancing needed no change. The partitions' routed repair added 5
(base) and 4 (strip) delay buffers, and the top balanced its own registers
with 5 (base) and 4 (strip) buffers in front of ``clk_core_top_buffer``,
against 7 in the strip before.

Results
-------

Flat figures from the clock-tree check, and each level's worst slack as
sign-off's timing wrote it during the extraction run (its slack check was
not judged there):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Strip before
     - Strip after
   * - Insertion delay, SS
     - 582.9 ps
     - 544.9 ps
     - 586.2 ps
     - 545.2 ps
   * - Skew, SS
     - 91.9 ps
     - 82.1 ps
     - 84.2 ps
     - 89.0 ps
   * - Insertion delay, FF
     - 440.8 ps
     - 416.5 ps
     - 444.2 ps
     - 416.1 ps
   * - Skew, FF
     - 83.0 ps
     - 81.8 ps
     - 79.6 ps
     - 84.5 ps
   * - Partition setup, func, SS
     - +28.9 ps
     - +30.8 ps
     - +36.1 ps
     - +31.5 ps
   * - Partition hold, func, FF
     - +10.0 ps
     - +9.2 ps
     - +11.1 ps
     - +8.8 ps
   * - Top setup, func, SS
     - +12.6 ps
     - +16.2 ps
     - +28.2 ps
     - +48.2 ps
   * - Top hold, func, FF
     - +11.5 ps
     - +9.9 ps
     - +9.5 ps
     - +5.2 ps
   * - Flat setup across the hierarchy, func, SS
     - +12.2 ps
     - +4.5 ps
     - +10.3 ps
     - +17.5 ps
   * - Partition utilization (``make utilization``, before from the signed-off runs)
     - 45.58%
     - 45.56%
     - 47.6%
     - 47.61%

Both revisions now keep about 50 ps under the insertion limit at SS. Every
level routed with no router violation and no antenna fault, but the rebuilt
base top fails sign-off's slew limit on its ``scan_en`` tree, as the open
points below describe.

Open points
-----------

* The flat setup of the base fell from +12.2 ps to +4.5 ps, on a lane path
  inside ``u_partition_0`` (``g_lane[4].u_lane.product[2]`` to
  ``r_sum_3[39]``). The same path takes +35.6 ps in ``u_partition_1`` with
  the same clock arrivals, because its data arrives 32 ps later in
  ``u_partition_0``. Copy 0 was already the worst before (+19.9 ps against
  +32.3 ps in the base, +10.3 ps against +35.8 ps in the strip). Why one
  copy of the same netlist and SPEF times slower was not found.
* Hold at FF lost up to 4.3 ps (the strip's top at +5.2 ps). Hold repair and
  its margins were left as they are.
* The skew of the strip rose by 4.8 ps, to 89.0 ps at SS.
* The base top now fails sign-off's electrical check at SS (``signoff run
  signoff/polc_top.toml --only slack,clocks,electrical``): 8 pins of the
  ``scan_en`` buffer tree are over the 0.32 ns slew limit, the worst
  ``rebuffer198/A`` at 0.333 ns. Its slack and clocks checks pass. This is
  the hazard that the functional case on ``scan_en`` hides from the flow's
  timer at the top, which the old base layout escaped. The top's routed
  repair was left as it is, since it lies outside the clock tree's scripts.
  It has to be mended before the rebuilt base top can be signed off.
* The same run of both partitions (``polc_partition.toml`` and
  ``polc_partition_strip.toml``) passed slack, clocks and electrical, the
  clock pin's larger load included. The strip top passed its electrical
  check (``--only electrical``), and its slack and clocks checks were not
  run.
* Not run on the new layouts: whole sign-off runs at either level, DRC and
  LVS of the GDS, IR drop, power, the scan and reset checks, and
  equivalence.
* The segment figures were read with a scratch script beside the check and
  are not part of the project's checks.
