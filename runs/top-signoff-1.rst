First whole sign-off run of the top
===================================

The first whole run of ``signoff/polc_top.toml`` read the routed top of
commit 6c4511b, with the partition's views written from its placed layout.
Timing, clocks, DRC, equivalence, structure and the listed crossings passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup WNS, func, SS
     - +34.7 ps
   * - Hold WNS, func, FF
     - +8.7 ps
   * - Clock latency, top registers
     - 515 ps
   * - Clock skew, top registers
     - 34 ps

It failed on these items, each now a row of ``signoff/pending``:

- ``ir``: ``drop/VDD 3.9364 % (at most 1.5), 27.6 mV at
  u_link_receiver.u_fifo_ram_1.u_macro``, and 3.83% on VSS. The three FIFO
  register files stand on the spine's west side at mid-height, where the
  grid had only its M2 rails and widely spaced M5 straps over them. The grid
  now has M5 straps over the middle of the register files, every M7 strap as
  a supply pin and wider M6 straps (commits f130355 and 4ddeebf). The drop
  after that change has not yet been judged by a whole run.
- ``lvs``: ``464 of 34146 nets open: u_partition_3/sum_data[8] with no placed
  shape``. The partition's pins in the merged GDS did not meet the top's
  wires. Commit 7b51583 keeps the partition's own via cells where their names
  meet the top's, and the merge is still being checked.
- ``constrained`` and ``crossings``: ``scan_out[4]`` to ``scan_out[7]`` are
  unconstrained, and the path from ``u_partition_3.scan_out[3]`` is an
  unlisted crossing, because the partition's Liberty view was written before
  its scan chains and has no arc to them.
- ``levels``: no passing whole run of the partition on the GDS that the top
  holds.

The flat timing across the hierarchy (``make flat-timing``), run on the
partition's sign-off netlist and this top, missed setup by 215.1 ps on 260
endpoints (TNS -27,332.7 ps), all on paths from the partitions into the top.
The worst starts at ``u_partition_3/u_prediction.pol_valid`` and ends at
``u_pol_gather.buffer[8][13]``. It carries 11 hold buffers, about 400 ps,
that the top's hold repair put in front of the gather buffer. The top was
repaired against the partition's placed timing view, not the routed one, which
is the likely cause; the two views' arcs have not been compared. Inside the
partitions the slack is +36.9 ps and inside the top +30.6 ps. Flat hold passed
at +10.3 ps (SS) and +9.1 ps (FF). The planned fix is to time the top on the
routed partition's views, one corner each, and repeat the repair. It has not
yet been judged by the flat check.

Final whole run of the top
--------------------------

The fixes that followed, each in the top's flow:

- IR drop: every M7 strap a supply pin, M5 straps 0.216 um wide centred over
  the FIFO's register files, M6 straps at M6's widest width (0.544 um), and
  M6 and the M7 over the partitions at a 2.7 um pitch. Once the partitions'
  92 mW each was counted, the drop at each partition's supply pins had been
  17 mV, and the corner's port island 15.6 mV.
- LVS: the top was rebuilt on the routed partition's views. One via cell of
  the partition then shared its name with one of the top's and had other
  cuts, so the GDS merge renames such cells.
- ``scan_out[7:4]``: cleared by the partition's views written after its scan
  chains.
- Flat timing: with the routed partition's views the hold repair no longer
  loads the POL return, and the top's registers are balanced 25 ps later
  than the views ask, because the views under-state the partition's clock
  latency against flat timing (FF skew had read 102 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (6c4511b)
     - Final run (add0a3c)
   * - Setup WNS, func, SS
     - +34.7 ps
     - +12.6 ps
   * - Hold WNS, func, FF
     - +8.7 ps
     - +11.5 ps
   * - Static IR drop, VDD
     - 3.94%
     - 1.41%
   * - LVS
     - 464 nets open
     - pass
   * - Flat setup across the hierarchy (own check)
     - -215.1 ps
     - +12.2 ps
   * - Insertion and skew across the hierarchy at SS (own check)
     - 520.1 ps, 61.1 ps
     - 582.9 ps, 91.9 ps

The final run passed every check and ended FAIL only on five pending rows
that no longer matched a failure, and on ``record``. The higher insertion and
skew come from the later balance of the top's registers and still pass.
