Partition placement without timing repair
=========================================

The first timing-driven global placement of the partition (commit 3877379,
``make place-partition``) left the worst setup slack at -279 ps at SS with
ideal clocks. The failing paths started at the residual-shift control in
channel 3 and ended at the pre-mux registers of channel 2. The placer had
pulled one gate of that control about 100 um into channel 2, between the
SRAM columns, and the path crossed the macro columns twice.

A setup repair pass now follows global placement (``repair_timing -setup
-skip_pin_swap``). It skips pin swaps so that the placed netlist stays easy
for the equivalence check to pair with the RTL.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS at SS
     - TNS
   * - Without repair
     - -279 ps
     - not recorded
   * - With repair (commit 3877379)
     - +38.1 ps
     - 0

The equivalence check proved the repaired placed netlist equal to the RTL in
10 s. Routing and hold were not run at this stage.
