Partition clock tree: the stock builder against a flow-built trunk
==================================================================

With the stock tree builder alone, the partition's mean clock arrival at the
registers was 345 ps at SS. The top's trunk and H-tree need about 200 ps of
the 595 ps insertion budget, so that left almost no margin. The layout showed
the cause: horizontal layers are blocked over the SRAM columns, so the
builder's tree wandered down channel 2 to reach channels 0 and 1.

The flow now builds the trunk itself (commits 94c5ec3 and a8f2cbd). It runs
from the clock pin along the die's north and south edges on 0.12 um wires,
with one tap for each half of each channel, and the builder makes only the
small trees below the eight taps and the eight lane clock gates. Delay buffers
bring the groups together, coarsely before routing and again on extracted
wires in the routed repair stage. Running the trunk inside the rows failed:
a wide M4 wire has to step down to M3 at every power strap, every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean arrival SS
     - Mean arrival FF
     - Skew (flow's extraction)
   * - Stock builder
     - 345 ps
     - not recorded
     - not recorded
   * - Flow-built trunk, routed repair
     - 277 ps
     - 183 ps
     - 22.5 ps at SS, 21 ps at FF

The sign-off command reads the wide trunk wires at the LEF's normal width
(its note says that nets with a non-default rule were held to the LEF's
spacing). For ``clock_north_2_net`` the flow extracts 30.8 fF and 1,636 ohm
and the sign-off SPEF has 20.3 fF and 4,037 ohm, so channels 0 to 2 read 25 to
30 ps later there: a mean of 286.5 ps and a skew of 52 ps. Both are within
the limits.
