Rosestone-POLC specification
============================

Rosestone-POLC is the pseudo-open-loop (POL) slope synthesis and
reconstruction block of one channel of an adaptive-optics controller. Each
frame brings 256 residual slopes from four wavefront sensors. The block adds
the slopes that its previous commands are predicted to cause, reconstructs
128 actuator values from these POL slopes, and integrates them with a leak
into the mirror commands. It also accumulates the covariance of a chosen set
of 64 POL slopes, which the host reads back for its tomographic fit.

The block is built in ASAP7 for a 1.1 GHz core clock. It is one top level,
``polc_top``, holding four instances of one hardened partition,
``polc_partition``. Partition p serves sensor p (slopes 64p to 64p+63) and
actuators 32p to 32p+31. The top holds the link, the sequencing, the
integrator and the covariance engine, and broadcasts each POL slope and each
command to all four partitions.

You will need the interface specification alongside this document. It gives
the ports, the packet formats, the arithmetic and the outcome of each
request. This document describes how the block produces that behaviour, and
how it is laid out and clocked.

Function
--------

A frame goes through three steps. The prediction of each slope, computed from
D and the previous frame's commands, is added to the residual to give the POL
slope. Each POL slope is multiplied into R to give one reconstructor sum per
actuator. The integrator then combines these sums with the stored states into
new states and commands. The exact definitions are in the interface
specification, section Arithmetic.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Largest magnitude
     - At the limit
   * - Residual r, command c, POL slope s
     - 16-bit signed, integer
     - 2^15
     - s and c saturate
   * - Interaction matrix D
     - 16-bit signed, 12 fraction bits
     - 2^15
     - n/a
   * - Reconstructor R
     - 16-bit signed, 15 fraction bits
     - 2^15
     - n/a
   * - Gain g
     - 16-bit unsigned, the fraction g/65,536
     - 65,535
     - n/a
   * - Prediction sum
     - 40-bit signed, 12 fraction bits
     - 128 x 2^15 x 2^15 = 2^37
     - Cannot overflow
   * - Stored prediction p
     - 28-bit signed, integer
     - 2^25
     - Cannot overflow
   * - Reconstructor sum u
     - 40-bit signed, 15 fraction bits
     - 256 x 2^15 x 2^15 = 2^38
     - Cannot overflow
   * - u >> 7
     - 33-bit signed, 8 fraction bits
     - 2^31
     - Cannot overflow
   * - Update sum before saturation
     - 33-bit signed, 8 fraction bits
     - 2^32
     - Saturates to 32 bits
   * - Integrator state x
     - 32-bit signed, 8 fraction bits
     - 2^31
     - Saturated
   * - Rounding sum x + 128
     - 33-bit signed, 8 fraction bits
     - 2^31 + 128
     - Cannot overflow
   * - Covariance entry
     - 64-bit signed, integer
     - 2^30 added a frame
     - Wraps after 2^33 frames at full scale

A product of two 16-bit values is at most 2^30 in magnitude. The prediction
sum over 128 commands therefore stays within 2^37 and the reconstructor sum
over 256 slopes within 2^38, and both fit the 40-bit accumulators with room
to spare. The shift by 12 removes the fraction bits of D. A prediction is
then at most 2^25 and fits its 28-bit store with a factor of four in hand. The
shift by 7 brings u from the 15 fraction bits of R to the 8 fraction bits of
the state.

Each term of the state update is a value of at most 2^31 scaled by a factor
of at most 1. Their sum fits 33 bits and only the final saturation to 32
bits can limit it. The rounding add before the command is 33 bits wide,
because x = 2^31 - 1 is reachable and x + 128 would wrap in 32 bits. A
command saturates once the state passes 2^23 in magnitude.

A frame adds at most 2^30 to a covariance entry, and an entry can wrap only
after 2^33 frames of full-scale slopes. That is more than five hours at one
frame every 2,400 cycles.

Frame schedule
--------------

The lanes of the four partitions work through three phases for each frame.
The sizing parameter ``LANES`` is 8 (see section Lanes), and the figures
below are given for 8 lanes, with 4 lanes in the budget table.

R pass
   Each slope beat (eight slopes) goes down to its owning partition, which
   adds its stored predictions and returns eight POL slopes. The top
   broadcasts one POL slope every 4 cycles to all four partitions. For slope j
   each partition reads four 128-bit R words, one for each group q of eight
   actuators, and lane l adds into the sums of actuators 32p+8q+l.

Final step
   After slope 255 the top drains the 32 sums of each partition, two a cycle,
   partition 0 first. The integrator latches the frame gain from the active
   gain as the step begins, reads one state pair for each pair of sums,
   computes the new commands and sends the frame header and 16 command beats.

Prediction pass
   The top broadcasts commands c_0 to c_127 eight times. In round g (0 to 7)
   lane l accumulates row 8g+l of the partition's D rows on a fifth
   accumulator, which leaves the R sums intact. During the first round the
   sums are drained again, and the integrator recomputes the new states with
   the same frame gain and writes them into the other half of the state SRAM.
   Each round's eight predictions are written to the prediction SRAM as the
   round ends.

The states are written in the prediction pass rather than in the final step
because the state SRAM has one port, which the final step keeps busy with
reads. Writing there would lengthen the latency path.

Cycle budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure, core cycles
     - Required
     - 8 lanes
     - 4 lanes
   * - R pass
     - n/a
     - 1,024
     - 2,048
   * - Final step
     - n/a
     - about 70
     - about 70
   * - Prediction pass
     - n/a
     - 1,024
     - 2,048
   * - Frame period
     - 2,400 (4,800 at 4 lanes)
     - about 2,160
     - about 4,230
   * - Latency, last slope beat to last command beat
     - 128 (160 at 4 lanes)
     - 117
     - 149
   * - Covariance update of one frame
     - below the frame period
     - 2,048
     - 2,048

Each partition reads one 128-bit coefficient word a cycle. A slope needs four
R words. It takes 4 cycles, and the R pass takes 256 x 4 = 1,024 cycles. A
slope beat then lasts 8 x 4 = 32 cycles, which is the rate at which the
sensors send them. The R pass therefore keeps pace with the input and costs
no time beyond its pipeline.

The final step drains 16 pairs from each of four partitions in 64 cycles, and
the state reads run alongside. About four cycles of multiply and output bring
it to about 70 cycles.

The prediction pass broadcasts 128 commands in each of 8 rounds, one a cycle,
which is 8 x 128 = 1,024 cycles.

The three phases add up to about 2,120 cycles, and the pipeline at the pass
boundaries brings the frame period to about 2,160 cycles. That is 240 cycles
(10%) below the required 2,400. At 4 lanes each D or R word feeds the lanes
for two cycles. Both passes double, and each lane keeps eight R sums. The
frame period becomes about 4,230 cycles against 4,800.

Slope beats of the next frame that arrive during the prediction pass wait in
the input FIFO. It holds 32 beats and a frame is 33 beats with its header.
The link is backpressured for the remainder.

The covariance engine computes 64 x 64 = 4,096 products for each captured
frame on two lanes, which takes 2,048 cycles. That is 112 cycles below the
planned frame period, and the engine keeps up with frames sent back to back.
Frames captured while the engine sends a reply wait in the snapshot ring of
16 frames. A reply can therefore be held up by output backpressure for about
16 frame periods before a frame is skipped.

Memory port use
~~~~~~~~~~~~~~~

The SRAMs have a single port, except the FIFO register files, which have a
write port on ``clk_link`` and a read port on ``clk_core`` and see one write
and one read for each beat in any phase. The table gives the accesses of the
other partition and top SRAMs. No macro is asked for more than one access a
cycle.

.. list-table::
   :header-rows: 1

   * - Macros
     - R pass
     - Final step
     - Prediction pass
     - Outside the passes
   * - D, ``u_d_ram_0`` to ``u_d_ram_3``
     - none
     - none
     - Round g reads ``u_d_ram_(g/2)``, one word a cycle
     - WRITE_D words, at most one a cycle
   * - Active R bank
     - Slopes 64m to 64m+63 read ``u_rB_ram_m``, one word a cycle
     - none
     - none
     - none
   * - Shadow R bank
     - WRITE_R words, at most one a cycle
     - WRITE_R words
     - WRITE_R words
     - WRITE_R words
   * - Prediction, ``u_prediction_ram``
     - Eight reads for each residual beat
     - none
     - Eight writes at the end of each round
     - 64 writes to zero after a core reset
   * - State, ``u_state_ram``
     - none
     - 64 reads of the current half
     - 64 reads of the current half and 64 writes to the other, in the first
       round
     - 128 writes to zero after a core reset

Here B is the active bank and m is 0 to 3. The R words of slope j lie in
macro j/64 and the D words of round g in macro g/2. Only one macro of a
matrix is read at a time.

The covariance SRAMs work independently of the phases. A snapshot update reads
and writes each covariance word once, which is 256 reads and 256 writes for
each of the four macros in 2,048 cycles. Each port is busy a quarter of the
time. A clear writes 256 words to each macro, a reply reads 256 words from
each, and the zeroing after a core reset takes 256 cycles. The snapshot ring
takes four words when a captured frame ends and returns them when its update
starts.

Latency path
~~~~~~~~~~~~

The latency runs from the moment a frame's last slope beat is taken on the
input link to the moment its last command beat is sent. The bound holds for a
frame whose first slope beat arrives after the previous prediction pass has
ended, and which no configuration packet precedes within its frame period.
Such a frame finds the lanes idle. R words and predictions are read ahead of
the broadcast and of the residual beat, so the coefficient read path is not on
this path.

.. list-table:: Latency path at 8 lanes, in core cycles
   :header-rows: 1

   * - Stage
     - Planned
     - RTL
   * - Link input register, FIFO write, pointer synchronizer and its sampling
     - 6
     - 3.4 to 4.4
   * - FIFO read and decode to the down bus
     - 2
     - 1
   * - Down bus, prediction add and POL return
     - 3
     - 2
   * - Gather and broadcast
     - 3
     - 1
   * - R pass of the last eight slopes
     - 32
     - 32
   * - MAC pipeline
     - 3
     - 3
   * - Drain of 128 sums, two a cycle, with its start
     - 64
     - 66
   * - Update, multiply and output register
     - 4
     - 4
   * - Total
     - 117
     - 113

The RTL column comes from the simulator with slope beats at the sensor rate,
one every 32 core cycles. Beats that arrive faster than the R pass consumes
them wait in the gather buffer, so the last slope is broadcast later and the
latency grows by up to 12 cycles. The testbench's latency run measures the
worst frame from the handshake of the last slope beat to that of the last
command beat (FIGURE ``latency_cycles``), and the README gives its result.
At 4 lanes the R pass of the last eight slopes takes 64 cycles, so the plan's
total is 149 cycles against a bound of 160. Any register stage that the RTL
places on this path must appear in the table.

Levels and limits
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Layers
     - Estimated cells
     - IR-drop share
   * - Partition
     - ``polc_partition``
     - ``u_partition_0`` to ``u_partition_3``
     - M1 to M5
     - 26,000
     - 1.5%
   * - Top
     - ``polc_top``
     - one
     - M1 to M7
     - 22,300 (planned at 16,000 before synthesis)
     - 1.5%

Both levels are timed in the functional and shift modes. The clock
insertion delay, the skew, the utilization, the Vt mix and flat timing across
the hierarchy are measured by scripts of the project.

.. list-table:: Timing targets
   :header-rows: 1

   * - Target
     - Value
   * - Setup corner
     - SS, 0.63 V, 100 C
   * - Hold corners
     - SS and FF
   * - Setup uncertainty
     - 27 ps
   * - Hold uncertainty
     - 8 ps
   * - Input and output delay on ``link_`` ports
     - 560 ps
   * - Input and output delay on ``cmd_`` ports
     - 365 ps
   * - ``clk_core`` insertion delay
     - at most 595 ps
   * - ``clk_core`` skew across the hierarchy
     - at most 100 ps
   * - SLVT cells
     - at most 35%

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every crossing between the top and a partition is registered on both sides.
Each partition input is registered in channel 3 and each partition output
comes from a register there. On the top, the down bus, the broadcast and the
control signals leave registers in the spine, and the POL return and the sums
are registered as they arrive. A crossing thus has one clock cycle less the
setup uncertainty, 909 - 27 = 882 ps, for both levels together.

.. list-table:: Share of a crossing, slow corner
   :header-rows: 1

   * - Part
     - Top side
     - Partition side
   * - Clock to output
     - 50 ps
     - 50 ps
   * - Buffered wire, about 200 um from a spine register to the farthest
       partition pin (12 um gap, up to 94 um across the spine, 106 um to the
       pin at mid-height)
     - 150 ps
     - none
   * - Receiving mux on the POL return and the sums
     - 50 ps
     - none
   * - Skew allowed across the hierarchy
     - 100 ps
     - none
   * - Fan-out of ``down_valid`` to 128 input registers, or of the broadcast
       to eight lanes
     - none
     - 100 ps
   * - Hold buffers in front of the input registers
     - none
     - 150 ps
   * - Capture register clocked ahead of the mean
     - none
     - 50 ps

The top's side needs about 350 ps of every crossing. The partition's
functional constraints therefore give the top 500 ps of each input crossing
and 545 ps of each output crossing, both counted from the mean clock arrival
at the partition's registers, with a minimum of 0. An output then keeps 337
ps, of which clock to output and a pin buffer use 100 to 130 ps, and an input
keeps 382 ps, of which the partition uses about 330. The inputs were first
given 545 ps like the outputs, and the routed partition then missed setup by
2 ps on ``down_valid``. A minimum delay of 0 makes the partition meet hold on
its own, and the flat timing across the hierarchy judges the real crossing.
In the shift mode every scan port gets 6 ns in and out, which leaves 2 ns of
the 10 ns period for the top's wire between two partitions of a chain.

Lanes
-----

``LANES`` is the number of multiply-accumulate lanes in a partition. It is
planned at 8, and 4 to 8 is acceptable. Only 8 lanes meet a frame every 2,400
cycles, since at 4 lanes the frame period is about 4,230 cycles and the
latency 149 cycles, which meet only the doubled figures of 4,800 and 160.

.. list-table:: Cell counts at first synthesis, slow corner, registers kept
   :header-rows: 1

   * - Level
     - Plan
     - Synthesis
     - Planned from now on
   * - Partition, 8 lanes
     - 26,000
     - 23,805
     - 26,000
   * - Top
     - 16,000
     - 22,278
     - 22,300
   * - Whole block, four partitions and the top
     - 120,000
     - 117,498
     - 126,300

``LANES`` is set to 8. The partition at 8 lanes lies 8% under the estimate,
and 4 lanes would give fewer cells still, so 8 lanes is also the count nearest
the estimate. Clock tree, hold buffers and scan add about 10% after
synthesis, which brings the partition to the estimate. The top is 39% over its
estimate. The covariance engine alone takes about 9,400 cells, of which about
2,000 are the capture and subset-table registers, and the integrator's two
update datapaths take about 6,500. The planned size of the top is corrected to
22,300 cells. The spine's area was sized with margin and still holds it at
about 44% utilization after placement.
