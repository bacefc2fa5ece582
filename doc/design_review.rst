Rosestone-POLC design review
============================

Before design work began, the plan of the block was reviewed by reviewers who
had no part in it and had only the requirements and the plan to go on. They
worked concrete cases through it step by step, recomputed its area, timing,
clock and power budgets, and reported only the faults that they could show
with a failing case. A second reading of the corrected plan against its packet
rules and its power budget found five more cases (rows 16 to 20). Each fault
is fixed in the plan, which is kept here as the specification. A later change
to the architecture is reviewed the same way and adds its rows to this table.
Release 1.3's interface change to STATUS field 14 and its spare mapping were
read the same way, after the first runs of the ECO and before the first
sign-off run of the patched tops, and row 21 came from that reading.
The saturating rule held in every case worked through the interface rule and
the mapping, and in the exhaustive next-state check of the counter
(``tests/saturation/cone_check.py``) on the patched top and its equivalence
reference.

A fault is serious where it gives a wrong result, a deadlock or a missed
target, and minor where it is a gap in a budget or a rule. Bench runs are
named by their plusargs, and ``+test=xcheck`` is the four-state reset check.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - COMMIT followed by WRITE_R. WRITE_R waited for the bank swap at the
       next frame boundary, which needs the FRAME and slope beats queued
       behind it. The FIFO filled, ``link_ready`` stayed low and the link
       deadlocked.
     - Serious
     - Packets are taken only between frames, and a header inside a frame
       abandons it. COMMIT waits only for the R pass and final step in
       flight, which finish without further input. WRITE_R does not wait.
     - ``+test=rules``
   * - 2
     - A gain of 0x4000 was active and 0x8000 was committed during the final
       step. The mirror received a command of 64, but the first round of the
       prediction pass recomputed the state with the new gain, and the state
       and next prediction assumed 128.
     - Serious
     - The frame gain is latched as the final step begins, and the first
       round uses it. No term is computed ahead with the next gain.
     - ``+test=vectors +case=config``, ``make model-check``
   * - 3
     - A COMMIT sent only to load the gain also swapped R back to the stale
       shadow bank.
     - Serious
     - COMMIT has separate flags to swap the banks and to load the gain.
     - ``+test=vectors +case=config``
   * - 4
     - After a core reset the states and predictions held random data that no
       packet could write. The first commands were wrong and decayed only as
       (1-g)^k. The bank and gain also returned to 0 without the host being
       told.
     - Serious
     - The block zeroes the states and predictions after a core reset before
       it takes a packet. The interface specification states that D and R
       survive a core reset and that the bank and gains return to 0, so the
       host reloads the gain and commits.
     - ``+test=resets`` from a random start state, ``+test=xcheck``
   * - 5
     - Registers behind clock gates missed the synchronous reset, because a
       gate opened only on its functional enable. ``sum_valid`` stayed unknown
       after reset.
     - Serious
     - A clock gate opens while the reset of its domain is asserted.
     - ``+test=xcheck``, ``+test=resets``
   * - 6
     - COV_READ followed by a clear. Either the clear overtook the read and the
       reply held a cleared matrix, or the decoder stalled for about 4,100
       cycles and the next frame missed its latency bound.
     - Serious
     - Covariance commands enter an in-order queue of four in the engine and
       do not stall the decoder. A command that finds the queue full is
       dropped and counted.
     - ``+test=vectors +case=covariance`` with output backpressure,
       ``+test=latency``
   * - 7
     - Rewriting the shadow R bank with new data corrupted it in simulation,
       because the kit's SRAM model ORs a write into the old word. Some macros
       had no model.
     - Serious
     - The project writes a simulation model of each macro type.
     - ``+test=vectors +case=rewrite``
   * - 8
     - The partition outline left out the taps and the hold buffers in front
       of about 1,700 SRAM inputs. A core of 228 by 198 um reached about 48%
       instead of 46%.
     - Serious
     - The core is sized from the placed instance area, about 47,100 um2 (234
       by 202 um), and set again from the first placement.
     - Partition utilization check (``flow/check_floorplan``) on the placed
       and final layouts
   * - 9
     - The latency path left out stages (the ``clk_link`` cycles converted to
       core cycles, the synchronizer sampling, an R word read after the
       broadcast), which left about 8 cycles of margin. A frame that waited
       in the FIFO behind a prediction pass did not make up the wait.
     - Minor
     - Every stage is listed, R words and predictions are read ahead, and the
       bound is stated for a frame that starts after the previous prediction
       pass has ended.
     - ``+test=latency`` on the RTL and on the netlists of both revisions
   * - 10
     - The 595 ps insertion budget held with LVT clock buffers (about 490 ps)
       but not with RVT ones (about 640 ps).
     - Minor
     - The clock trees use LVT or SLVT buffers, and the top trunk runs on M6
       and M7.
     - Clock insertion and skew script, to be written with the clock trees
   * - 11
     - A single ``scan_in`` and ``scan_out`` cannot carry one chain per clock
       domain, and the scan-inserted netlists freeze before the strip
       revision.
     - Minor
     - ``scan_in`` and ``scan_out`` are buses with at least one chain per
       domain.
     - Scan shift simulation, to be written with scan insertion
   * - 12
     - A WRITE_D in progress when a prediction pass starts collides with the
       pass on the single-port D SRAM.
     - Minor
     - A prediction pass does not start while a WRITE_D packet is in
       progress. The ordering of row 17 now implies this.
     - ``+test=rules`` with WRITE_D right after a frame's last slope beat
   * - 13
     - ``rst_link_n`` alone in the middle of a WRITE_R left the decoder
       expecting payload beats.
     - Minor
     - The core-side copy of ``rst_link_n`` clears the decoder's packet state.
     - ``+test=resets``
   * - 14
     - The rounding add x + 128 wraps at x = 2^31 - 1, which is reachable.
     - Minor
     - The add is 33 bits wide.
     - ``+test=vectors +case=saturation``, ``make model-check``
   * - 15
     - The FIFO was said to hold a whole frame, but a frame is 33 beats and
       the FIFO holds 32.
     - Minor
     - Corrected. Backpressure covers the last beat.
     - ``+test=workload``
   * - 16
     - A clear sent right after the 32nd slope beat of frame k acted before
       the slopes of frame k reached the snapshot, so frame k stayed in the
       matrix. A read sent there left frame k out. After a long reply, up to
       16 earlier frames could still wait in the ring when a command ran.
     - Serious
     - Each queued command carries the number of frames completed before it,
       and the engine executes it after those frames and before any later
       one.
     - ``+test=vectors +case=covariance`` with a clear right after a frame's
       last slope beat, ``+test=rules``
   * - 17
     - The same packet order gave different predictions depending on when
       WRITE_D arrived, before or after the prediction pass of the frame just
       completed had started.
     - Serious
     - WRITE_D waits until the prediction pass of every completed frame has
       ended. New D first affects the prediction pass after the next frame.
     - ``+test=vectors +case=config``
   * - 18
     - A SUBSET sent after a covariance stop was dropped, because the stop was
       still queued in the engine. A SUBSET sent after a queued start was
       accepted.
     - Serious
     - SUBSET is judged by the run flag as packets are taken, and the table
       loads after the current R pass.
     - ``+test=vectors +case=covariance``
   * - 19
     - The IR-drop budget of the top left out the current of the four
       partitions, whose SRAMs draw 148 mW against 17 mW for the SRAMs of the
       top.
     - Serious
     - The power grid of the top is sized and checked with the four
       partitions as loads.
     - Static IR-drop analysis of the top with the power of the partitions,
       at the first full layout. Not run yet.
   * - 20
     - No rule said what a STATUS request does while a covariance reply is
       being sent.
     - Minor
     - One STATUS reply can be pending. It is sent whole between replies, and
       a further request is dropped and counted. Only command beats
       interleave with a reply.
     - ``+test=rules``
   * - 21
     - The specification gives each spare's distance from its centre to the
       centre of the counter's 16 registers, but the base figures run to the
       mean of the registers' lower-left corners, 0.54 um left of and 0.14 um
       below their centre. On release 1.2's base top, spare_g21_nand2 lies
       22.3 um from the registers' centre (22.8 um in the table),
       spare_g11_nor2 16.3 um (15.7 um) and spare_g11_oa22 16.0 um (15.5 um).
     - Minor
     - The ECO measures from the mean of the registers' centres, and the
       table gives the distances that it reports. The patched layouts are
       byte for byte those of the earlier measure.
     - The ECO's log (``make saturation-top``), which prints each taken
       spare's distance
