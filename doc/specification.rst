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
frame whose slope beats arrive at least 32 core cycles apart (the sensor
rate), the first of them at least 32 core cycles after the previous slope
beat and after the previous prediction pass has ended, and which no
configuration packet (WRITE_D, WRITE_R, GAIN, SUBSET, COMMIT or COV_CONTROL;
STATUS and COV_READ do not count) precedes within its frame period. Where the
previous slope beat belongs to a frame cut short, the first slope beat must
arrive at least 48 core cycles after it and at least 16 core cycles after the
header that cut that frame, and the cut frame's own slope beats must have
arrived at least 32 core cycles apart. Each of them that arrived less than 32
core cycles after the one before adds at most the difference to the latency of
the frame behind it. A frame that meets the condition finds the lanes idle.
R words and predictions are read ahead of the broadcast and of the residual
beat, so the coefficient read path is not on this path.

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
     - In the row above
   * - Down bus, prediction add and POL return
     - 3
     - 3
   * - Gather and broadcast
     - 3
     - 1
   * - Wait in the gather buffer for the four-cycle spacing
     - 0
     - 0 to 2
   * - R pass of the last eight slopes
     - 32
     - 32
   * - MAC pipeline
     - 3
     - 2
   * - Drain of 128 sums, two a cycle, with its start
     - 64
     - 66
   * - Update, multiply, output register and transfer
     - 4
     - 5
   * - Total
     - 117
     - 113 to 115

The RTL column comes from the simulator's trace of the latency run at the
rated clock periods. Its slope beats follow a schedule of one every 32 core
cycles, each offered from the first falling link edge after its time, so that
they come 23 or 24 link cycles (31.6 or 33.0 core cycles) apart. The input
path ends at the edge at which the decoder takes the beat into the down-bus
register. The head of the input buffer is read ahead, so the FIFO read and the
decode fall in the last cycle of that path, which takes 3.4 to 4.4 cycles with
the phase of the two clocks. From that edge on, each row counts register
stages: the partition's input register, the POL register and the gather's
broadcast register; each partition's broadcast register; 32 issues of R words;
the product and the accumulation, which also flags the pass's end; 64 releases
of a pair of sums, the first in the cycle that sees the pass end, then the
partition's drain register and its sum register; and the integrator's sum
register, the product, the update, the output register and the cycle in which
the receiver takes the beat. These rows add up to 109 cycles from the take,
which STATUS field 15 (from release 1.1) reads. The gather sends slopes four
cycles apart, so where an earlier beat of the frame reached the core later in
its 32-cycle slot than the last one, the last beat's first slope waits in the
gather buffer for its turn, by up to 2 cycles, and field 15 then reads up to
111. The testbench's latency run measures the worst frame from the handshake
of the last slope beat to that of the last command beat in whole cycles
(FIGURE ``latency_cycles``), and the README gives its result. At 4 lanes the R
pass of the last eight slopes takes 64 cycles, so the plan's total is 149
cycles against a bound of 160. Any register stage that the RTL places on this
path must appear in the table.

A slope beat that arrives less than 32 core cycles after the one before it
adds at most the difference. The R pass takes four cycles a slope, 32 a beat,
so an early beat waits in the input buffer, and the wait carries on to the
frame's last beat unless later beats come further apart. In a frame cut short
it carries on to the header that cuts the frame, which waits behind that
frame's beats, and so to the frame behind it.

Behind a frame cut short, the lanes first broadcast the slopes already sent
down, one every four cycles. The block takes the next FRAME header ten cycles
after the header reaches the head of the input buffer or nine cycles after the
last of those slopes is broadcast, whichever is later. A slope beat of the
next frame that arrives before then waits behind its header, and the R pass
makes up the wait only where later beats come further apart. Over the cases
run, this raised the next frame's latency by up to 13 cycles at the rated
clock periods and by up to 16 with a slower link clock. With its first slope
beat 32 core cycles after the cut frame's last one the latency reached 128
cycles, and with its first slope beat 1 core cycle after its header 129 (130
with a 2,424 ps link clock). At the rated periods a link sender's beats at
least 32 core cycles apart are at least 24 link cycles, 33 core cycles, apart,
and the R pass then makes up the wait within the frame. The run record
"Latency path in the simulator" gives these figures and the runs that made
them.

Order of requests
-----------------

The interface specification, section Packet rules, fixes the outcome wherever
a request meets a running pass or another request. The block meets those
rules with the mechanisms below. The common aim is that a sequence of packets
gives the same results whatever the gaps between them, and that no request
waits for input that lies behind it in the FIFO.

The decoder takes packets only between frames. A header that arrives before
the 32nd slope beat of a frame abandons the frame. The decoder counts the
frames that it completes, and this count (modulo 2^16) orders the requests
against the frames.

COMMIT waits until no R pass and no final step runs. Both finish without
further input, which keeps COMMIT from holding up the link. WRITE_R writes the
shadow bank at once and GAIN replaces the staged gain at once. Neither waits.

WRITE_D waits until the prediction pass of every frame completed before it has
ended. A later frame cannot start until the WRITE_D packet has been taken, so
no prediction pass can start while D is being written. New D words first
affect the prediction pass that follows the next frame.

The covariance run flag lives in the decoder and changes as each COV_CONTROL
packet is taken. A SUBSET packet is accepted or dropped by this flag, which
already reflects all earlier packets. An accepted table is staged and loaded
into the engine once the current R pass has ended. A frame thus sees one
table only. The flag also travels with each frame to the engine and decides
whether the frame is captured.

COV_CONTROL and COV_READ enter the engine's four-entry queue together with the
number of frames completed before them. The engine executes a command once it
has dealt with exactly that many frames (accumulated, skipped because the ring
was full, or passed over as not captured), and before it deals with any later
frame. If you send a clear right after a frame's last slope beat, it still
clears that frame, and a read sent there still contains it. At most 16 frames
wait in the ring and one is in capture, which keeps the count modulo 2^16
free of ambiguity.

One STATUS reply can be pending at a time. The command output sends it whole
between other replies, and samples its fields as its header goes out. A
further STATUS that finds one pending is dropped and counted. Only command
beats interleave with a reply.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Macros
   * - top
     - Link receiver (``u_link_receiver``)
     - Input register on ``clk_link``, the 32-beat two-clock FIFO with Gray
       pointers, reset of both FIFO sides
     - ``u_fifo_ram_0`` to ``u_fifo_ram_2``
   * - top
     - Packet decoder
     - Headers, routing of slope beats and matrix words to the down bus, staged
       gain, subset table, covariance run flag and command push, status
       counters
     - none
   * - top
     - Sequencer
     - Phases, frame boundary, partition control, COMMIT and WRITE_D waits,
       zeroing after a core reset
     - none
   * - top
     - POL gather
     - Return mux from the four partitions, a 16-entry buffer, the broadcast
       register, the slope stream to the covariance engine
     - none
   * - top
     - Integrator (``u_integrator``)
     - Frame gain, two update datapaths, state SRAM
     - ``u_state_ram``
   * - top
     - Covariance engine (``u_covariance``)
     - Subset capture, snapshot ring, two 16x16 lanes with 64-bit
       accumulation, command queue, clear and readback
     - ``u_cov_ram_0`` to ``u_cov_ram_3``, ``u_snapshot_ram``
   * - top
     - Command output
     - Frame header and command beats first, replies between them
     - none
   * - partition
     - Coefficient read path (``u_coef_read``)
     - One 128-bit word a cycle from 12 macros, a registered 4:1 pre-mux per
       macro channel (``u_channel_0`` to ``u_channel_3``), then a final mux
     - ``u_d_ram_0`` to ``u_d_ram_3``, ``u_r0_ram_0`` to ``u_r0_ram_3``,
       ``u_r1_ram_0`` to ``u_r1_ram_3``
   * - partition
     - Lanes
     - ``LANES`` 16x16 multipliers into 40-bit accumulators, four R sums and
       one prediction sum per lane
     - none
   * - partition
     - Prediction unit (``u_prediction``)
     - Prediction SRAM, add and saturate, POL return
     - ``u_prediction_ram``
   * - partition
     - Partition control
     - Pass counters, drain, ``rpass_done`` and ``ppass_done``, zeroing of
       the predictions after reset
     - none

SRAMs, clock gates and synchronizers are instantiated only through wrappers
in ``rtl/common``, and each wrapper names its macro instance ``u_macro``. The
layout scripts find the macros by these instance names.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Level
     - Count
     - Contents and word layout
   * - ``fakeram_256x128``
     - partition
     - 4
     - D. Word w (interface specification, section WRITE_D and WRITE_R) lies
       in ``u_d_ram_(w[9:8])`` at address w[7:0]
   * - ``fakeram_256x128``
     - partition
     - 8
     - R banks 0 and 1. Word w of bank b lies in ``u_rb_ram_(w[9:8])`` at
       address w[7:0]
   * - ``fakeram7_64x28``
     - partition
     - 1
     - Address i holds the prediction of slope 64p+i in bits 27 to 0
   * - ``fakeram7_256x256``
     - top
     - 4
     - Covariance. Word n (0 to 1,023) holds entries 4n to 4n+3, entry 4n+i in
       bits 64i+63 to 64i, and lies in ``u_cov_ram_(n mod 4)`` at address n/4
   * - ``fakeram7_64x256``
     - top
     - 1
     - Snapshot ring of 16 slots. Word 4s+m holds subset entries 16m to 16m+15
       of slot s, entry e in bits 16(e mod 16)+15 to 16(e mod 16)
   * - ``fakeram7_128x64``
     - top
     - 1
     - States in two halves of 64 words. Word 64h+n holds the state of
       actuator 2n in bits 31 to 0 and of actuator 2n+1 in bits 63 to 32
   * - ``fakeregfile_32x46``
     - top
     - 3
     - Input FIFO. An entry holds one beat, 2 type bits and 128 data bits,
       across the three register files (8 bits unused)

A partition holds 13 SRAMs and the top 9, which makes 61. The halves of the
state SRAM alternate frame by frame. The final step of a frame reads the half
that the prediction pass after the previous frame wrote.

The kit ships no simulation model for some of these macros, and its
``fakeram`` model ORs a write into the old word. The testbench therefore uses
a model of each macro type written for the project. A read returns the word
one cycle after the read edge, and the output is undefined after a write or
an idle cycle. The design uses the output only in the cycle after a read.

The timing models of the kit's macros are single characterizations with a
flat 218 ps access time and 50 ps setup. Timing through the SRAMs is therefore
an estimate at all corners.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Registers
   * - ``clk_core``
     - 909 ps
     - 10 ns
     - Everything but the link side
   * - ``clk_link``
     - 1,250 ps, asynchronous to ``clk_core``
     - 10 ns
     - Link input register, FIFO write side and write pointer

Data crosses between the clocks only through the input FIFO. Its Gray-coded
pointers pass through two-stage synchronizers (``polc_sync``), and the entries
are read only after the synchronized write pointer shows them. The reset
synchronizers are the only other crossing. Clock gates are instances of
``polc_clock_gate``, built on the integrated clock gate of the kit.

Resets
~~~~~~

What each reset does, and its minimum length, are given in the interface
specification, section Resets. Each reset port is synchronized by two
flip-flops (``polc_reset_sync``) in each of the two domains, and only these
flip-flops see the raw reset. All other control registers reset
synchronously, because the kit's scan flip-flops have no asynchronous reset.
Datapath pipeline registers carry no reset.

Assertion is seen two edges after the reset pin falls, and it must then be
held long enough for all handshakes to clear. That is why the minimum length
counts cycles of both clocks, which must run during reset.

A clock gate opens while the reset of its domain is asserted (the gate enable
is the functional enable or the reset), because a gated register would
otherwise miss the synchronous reset. The FIFO is emptied from both sides by
either reset. Its link side sees either reset synchronized in ``clk_link``,
and its core side either reset synchronized in ``clk_core``.

After a core reset the sequencer zeroes both halves of the state SRAM, the
partitions zero their predictions and the covariance engine zeroes its
matrix. The block takes no packet until all three are done. The D and R SRAMs
are not cleared.

Test
~~~~

Scan is muxed-D, with chains by clock domain as given in the interface
specification, section Scan chains. Each partition has four chains, all on
``clk_core``. The number of chains is fixed at scan insertion and
frozen with the scan-inserted netlists, which both layout revisions share.

Each chain follows the placement from one end of its band to the other. At
the top, the flip-flops behind one clock gate stand together on their chain,
so that neighbours on a chain share a clock branch and their shift paths need
few hold buffers. The partition's registers hang on taps without gates, and
there the chains follow position alone.

Clock gates take ``scan_en`` on their test input and are open during shift.
Synchronizer stages, of the resets and of the FIFO pointers, are kept off the
chains. The kit's scan flip-flop has only an inverted output, so a
chain may invert its data, and the scan shift simulation allows for that.

Floorplan and clocking
----------------------

Utilization is the area of all placed instances (cells, taps and macros) over
the core area, as the placer and sign-off report it.

Partition
~~~~~~~~~

.. list-table:: Partition area
   :header-rows: 1

   * - Item
     - Area, um2
   * - 12 ``fakeram_256x128``, 16.72 x 84.0 um each
     - 16,854
   * - ``fakeram7_64x28``, 14.63 x 6.0 um
     - 88
   * - Standard cells, about 26,000
     - about 4,000
   * - Tap cells, and hold buffers in front of about 1,700 SRAM inputs
     - about 750
   * - Placed instance area
     - about 21,700
   * - Core area at 46% utilization
     - about 47,100

A core of 234 by 202 um (47,268 um2) gives 45.9%. The outline is set again
from the instance area of the first placement.

The twelve coefficient macros stand in six columns of two, 168 um tall. Each
column turns its pin edge towards one of four vertical channels, which hold
the logic:

.. list-table::
   :header-rows: 1

   * - Channel
     - Position
     - Macros
   * - 0
     - Outer edge, one column
     - ``u_d_ram_0``, ``u_d_ram_1``
   * - 1
     - Between columns, two columns
     - ``u_d_ram_2``, ``u_d_ram_3``, ``u_r0_ram_0``, ``u_r0_ram_1``
   * - 2
     - Between columns, two columns
     - ``u_r0_ram_2``, ``u_r0_ram_3``, ``u_r1_ram_0``, ``u_r1_ram_1``
   * - 3
     - Inner edge, one column
     - ``u_r1_ram_2``, ``u_r1_ram_3``

Each channel holds its registered pre-mux (``u_coef_read.u_channel_c``) and
the write repeaters for its macros. Channel 3 also holds the lanes, the final
mux, the prediction SRAM and all partition pins. Bands about 17 um high above
and below the macros carry the words between channels, which gives the height
of 168 + 2 x 17 = 202 um.

The 218 ps access leaves a macro most of a cycle to reach the pre-mux register
in its own channel. The registered word then has a whole cycle to reach the
final mux in channel 3, up to about 200 um away.

Top level
~~~~~~~~~

The top is a 2 by 2 array of partitions around a vertical spine about 94 um
wide, which holds all top logic and top SRAMs. The west partitions are placed
R0 and the east ones MY. The pin edge of each partition then faces the spine
across a gap of at most 12 um. The north and south partitions are 10 um apart.
Partitions 0 and 1 are placed south-west and north-west, partitions 2 and 3
south-east and north-east.

The die is then 2 x 234 + 2 x 12 + 94 um plus a few microns at the edges,
about 594 um wide, and 2 x 202 + 10 um plus the edges, about 424 um high. Its
width is 1.40 times its height.

The spine (about 39,900 um2) holds 13,400 um2 of SRAMs and about 2,500 um2 of
cells for the 16,000 cells of the top. The covariance SRAMs stand two at each
end of the spine. The FIFO sits at mid-height on the west side of the spine,
near the link pins, and the integrator and command output on the east side,
near the command pins.

.. list-table:: Top-level pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``clk_link``, ``rst_link_n``, ``link_data``, ``link_type``,
       ``link_valid``, ``link_ready``
     - West
     - M6
     - Centred on mid-height
   * - ``cmd_data``, ``cmd_type``, ``cmd_valid``, ``cmd_ready``
     - East
     - M6
     - Centred on mid-height
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - North
     - M7
     - Over the spine
   * - ``clk_core``, ``rst_core_n``
     - South
     - M7
     - At the west corner

The pins use M6 and M7, because their wires run over the partitions, which
route on M1 to M5. Each partition has 273 pins, all on its inner edge.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the south-west corner. The top tree runs along the
south edge to the foot of the spine (about 290 um), up the spine to mid-height
(about 210 um), and from there as an H-tree to the four partition clock pins,
which lie at mid-height of the inner edges (about 60 um across and 105 um up
or down). That is about 670 um at the top. Inside a partition the tree runs
up to 234 um across and 101 um along the inner edge, about 360 um with its
branches.

All four partitions thus see the same top insertion delay and the same
broadcast distance. The partition diagonal to the clock corner, which would
otherwise see both the longest broadcast and the latest clock, has no worse
path than the others.

The path of about 1,030 um takes about 490 ps at the slow corner with LVT
buffers and about 640 ps with RVT buffers, against the 595 ps limit. The trees
therefore use LVT or SLVT buffers, and the top trunk runs on M6 and M7. The
registers of the top are balanced to the insertion delay inside the
partitions, so that the skew across the hierarchy stays within 100 ps.

Power grid
~~~~~~~~~~

The static IR drop is limited to 3% per rail for a cell inside a partition,
which sees the drop of the top's grid at the partition's supply pins plus the
drop of its own grid. The drops of the two levels add, and each level is
given 1.5%.

The top's grid carries the current of the four partitions as well as its own.
The SRAMs of one partition draw 12 x 3 + 1 = 37 mW, which is 148 mW for four,
against 17 mW for the SRAMs of the top (4 x 3 + 1 + 1 + 3 x 1). The top's grid
is therefore sized and checked with all four partitions as loads. Each is
modelled as a macro drawing its SRAM power plus its measured logic and clock
power.

Top level as built
~~~~~~~~~~~~~~~~~~

The layout of the first revision adds five things to the plan above.

Port islands
   The clock and reset pins at the south-west corner, the link pins and the
   command ready pin lie about 240 um from the spine, too far for the ports'
   own drivers. Their input buffers stand on short rows in the die's margin
   beside the pins, clear of the partitions' halo: one island at the corner,
   one along the west edge and one along the east edge. Each island has its own
   taps, rails and M5 straps, and the placer is kept out of it.

Supply pins over the partitions
   The top's supply pins are M7 straps over the whole die. Most of the current
   goes to the partitions (about 92 mW each at the power corner), so the
   straps over them are pins as well as those over the spine, and the parent
   feeds the block from above over its whole area.

Grid pitch
   M6 straps run across the die and land on each partition's M5 supply pins.
   The M6 straps and the M7 straps over the partitions stand at a pitch of
   2.7 um, since each partition's current enters the top's grid through them.
   M6 straps are 0.544 um wide, the widest that M6 allows, and one pair lies
   over the corner island, which halves the resistance of its 240 um feed from
   the spine.

Clock feed corridor
   M2 to M5 are closed along the south margin between the corner island and
   the spine's foot. The clock feed from the island to the spine therefore runs
   on M6 and M7 in every build. Left open, the global router took it on M2 and
   M4 in the strip revision, and the partitions' clock pins came about 100 ps
   late.

Clock balance
   The trunk and the H-tree are placed SLVT buffers on M6 and M7 wires of the
   narrowest wide width, as in the partition's tree. In the partition the
   three first trunk buffers hang on the clock pin itself, and each tap
   drives its registers' tree directly, which leaves out two buffer stages of
   about 25 ps each at the slow corner. The top's own registers
   are balanced to the partitions' clock pins at the slow corner, 25 ps later
   than the partition's timing views alone ask, because those views give about
   25 ps less clock latency inside the partition than flat timing over both
   levels finds.

Strip revision
~~~~~~~~~~~~~~

The strip revision keeps the die width and cedes a strip of 4% of the height,
along the north edge, to the neighboring block. The height becomes about
407 um. All four partitions take one new shape of 234 by about 193 um
(45,200 um2). The macro columns keep their 168 um, the bands shrink to about
13 um, and utilization rises to about 48%,
within the 54% allowed. The width is then 1.46 times the height.

The west, east and south pins and the clock pin keep their coordinates, and
the north scan pins move down with the edge. The scan-inserted netlists are
the same as in the first revision, and only the layout changes. The base's
layout flow writes each level's scan-inserted netlist from its chain order,
and the strip revision reads that file and neither swaps nor stitches again.
The strip's sign-off compares its ports and logic at both levels, and its
pins at the top, with the base's final layout, and the project's pin check
covers the north pins, which that comparison passes over.

As built, the bands are not equal. The north band carries the words to the
final mux and holds the prefetch buffer, and with both bands at about 12.6
um it overflowed global routing while the south band had room to spare. The
columns therefore stand 8.64 um above the core's lower edge, which keeps the
first revision's 17.12 um north band and leaves 8.1 um below.

Outline
~~~~~~~

The outline was set from the routed partition, whose placed instances
(cells, taps and macros) cover about 21,540 um2. At 46% that asks for a core
of 46,830 um2. The partition keeps the core of the first floorplan, 47,244
um2 inside a die of 235.008 by 203.04 um, which is within 1% of that and gives
45.6%. Both sides lie on the 0.432 um grid that the top uses.

.. list-table:: Outline of the first revision
   :header-rows: 1

   * - Item
     - Width, um
     - Height, um
   * - Partition die
     - 235.008
     - 203.04
   * - Margin at each die edge
     - 3.456
     - 3.456
   * - Channel between a partition and the spine
     - 10.8
     - none
   * - Spine
     - 94.176
     - full height
   * - Channel between north and south partitions
     - none
     - 10.368
   * - Die, 2 x 235.008 + 2 x 10.8 + 94.176 + 2 x 3.456 wide and 2 x 203.04
       + 10.368 + 2 x 3.456 high
     - 592.704
     - 423.36

The die is 250,927 um2, and its width is exactly 1.4 times its height. The
die area stands as a goal among the top's locked limits, 250,928 um2 for the
base and 240,686 um2 for the strip revision.

In the strip revision the die keeps its width and its height becomes 940 x
0.432 = 406.08 um, which cedes 17.28 um (4.08%) along the north edge. Each
partition becomes 235.008 by 194.4 um (720 rows), which puts the same
instance area at about 47.6%, and the north and south partitions keep their
10.368 um channel.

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
the hierarchy are measured by scripts of the project. Scripts of the project
also shift a pattern through every scan chain of the final netlists, and run a
short four-state simulation of the final netlists in which no control output
may be unknown once reset has acted.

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

First change after release
--------------------------

Release 1.1 fills STATUS fields 14 (``commands_saturated``) and 15
(``latency_max``), as the interface specification describes them. The
released RTL, layouts and views of release 1.0 stay as they are. The change
is an RTL patch applied to a copy of the sources, and an ECO on each
revision's released top layout. The partition does not change.

Logic
~~~~~

The integrator judges each command's clipping from the state that the
update datapath wrote beside it, since a command clips exactly when its
state lies outside -8,388,736 to 8,388,479. The three assembly slices keep
the clip flags of their command pairs, and when a command beat leaves the
integrator, its eight flags are added to a 16-bit counter. A beat is counted
in the cycle in which it is offered to the command output, and a STATUS
header can only enter the output stage in a cycle in which no command beat is
offered or queued, so the count at the header holds exactly the beats ahead
of it.

A new unit, ``polc_latency_monitor``, ages the frames between the decoder's
``frame_complete`` and the command output's ``frame_sent``. It keeps two ages,
since a second frame can complete while the first one's last command beat
waits on ``cmd_ready``, and a third cannot: its final step needs the output
queue that the first frame's beats still hold. The largest age at
``frame_sent`` is kept, and every age saturates at 65,535.

The command output samples the two fields with the others into 32 more
snapshot bits, and sends them in bits 127 to 96 of the second payload beat,
which were 0.

Size of the ECO
~~~~~~~~~~~~~~~

The ECO adds what the patched RTL adds and nothing else. The cones of the new
registers are taken from the synthesis of the patched RTL, whose register
names match the released netlist's. In the output and skid registers, bits
127 to 96 of the second payload beat were 0 in the released logic, so an
AND-OR in front of each of those 64 D pins adds the snapshot bit without
touching a released gate. Its select is built from the command output's own
state registers and the integrator's beat tag.

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - Part
     - Cells
   * - New registers: field 14's counter (16), the slices' clip flags (6), the
       latency monitor (50) and the snapshot bits (32)
     - 104
   * - Logic of the new registers, from the patched RTL's synthesis
     - 321
   * - Select of the second payload beat (8), and for each of its 32 bits an
       inverter and two AND-ORs
     - 104
   * - Before repair
     - 529
   * - Bound with repair buffers on the new nets, about a tenth more
     - 600

No released cell is moved, removed or resized, so ``cells_moved``,
``cells_removed`` and ``cells_resized`` are 0. The nets that the ECO routes
are the new cells' output nets (at most 600), the released nets that gain
loads (the launching registers' outputs or their buffered copies, 122 in
both revisions, the 64 D nets of the output and skid registers, and at most
16 clock leaves), at most 802 nets in all, and the neighbours that the
router moves to fit the new wires, allowed at half as many again.
``nets_rerouted`` is bounded at 1,200.
The sign-off configurations of both ECO tops hold these bounds as goals.

Clocks and test
~~~~~~~~~~~~~~~

The new registers hang on existing leaves of their clocks: the snapshot bits
on the snapshot gate's leaves, the clip flags on their slices' gates' leaves,
and the counter and the latency monitor on leaves of the free-running tree
within 40 um whose arrival lies nearest that of the released registers that
launch into them. No clock buffer is added.

The 104 new registers are left off the scan chains, which keep their released
order, length and ports, so that the released test patterns and the scan
port budgets stand. Their faults are not reached by scan, which leaves 104
of the top's 5,703 registers (1.8%) untested by it. The new registers are
flip-flops without a scan input (DFFHQNx1).

Spare-cell pool
---------------

Release 1.2 adds a pool of spare cells to the partition and the top of both
revisions, so that a change found after the base layers are made can be made
in metal alone. The pool is an ECO on the released layouts: release 1.0's
partition and release 1.1's ECO'd top. The RTL and the logic do not change.

Mix
~~~

The pool offers the functions that the logic and its likely fixes use. Most
spares are LVT, which is quicker than the RVT of most of the logic. The
strong inverter and buffer are SLVT, for a fix on a near-critical path or a
long wire. The flip-flops are RVT, like every register of the level.

.. list-table:: Cells of a general cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - ``inv``, ``inv_strong``
     - ``INVx2`` LVT, ``INVx4`` SLVT
     - Inversion, polarity fixes, repeaters
   * - ``buf``, ``buf_strong``
     - ``BUFx2`` LVT, ``BUFx6f`` SLVT
     - Delay and load fixes
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1`` LVT
     - Gating and enables
   * - ``ao21``, ``ao22``
     - ``AO21x1``, ``AO22x1`` LVT
     - AND-OR selects, the mux logic of the channels and the command output
   * - ``oa21``, ``oa22``
     - ``OA21x2``, ``OA22x2`` LVT
     - OR-AND conditions
   * - ``xor2``
     - ``XOR2x2`` LVT
     - Parity, compares and sum bits
   * - ``sdff``
     - ``SDFHx1`` RVT
     - A register of the kind that the scan chains use
   * - ``dff`` (top only)
     - ``DFFHQNx1`` RVT
     - A register of the kind of the top's synchronizers and ECO registers
   * - ``tie0``, ``tie1``
     - ``TIELOx1`` LVT
     - The cluster's ties

An arithmetic cluster holds a full adder (``fa``, ``FAx1`` LVT), a majority
cell (``maj``, ``MAJx2`` LVT) and one tie cell (``tie0``). The lanes' sums in
the partition's channel 3 and the covariance and integrator sums in the top's
spine are built from these two cells.

The pool adds 72 SLVT cells of 540 in the partition and 64 of 516 at the top,
which keeps the share of SLVT cells far below the limit of 35%.

Size and spread
~~~~~~~~~~~~~~~

Each level has 36 (partition) or 32 (top) general clusters and 12 arithmetic
clusters. A general cluster holds 12 spares at the partition and 13 at the
top, each with two ties, and an arithmetic cluster holds two spares and a tie.

.. list-table:: Pool of each level
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Tie cells
     - Cells
     - Share of the placed cells
   * - Partition
     - 36 + 12
     - 456
     - 84
     - 540
     - 1.8% of 30,092
   * - Top
     - 32 + 12
     - 440
     - 76
     - 516
     - 1.7% of 29,912

The clusters stand where the logic is. Their centres come from a weighted
k-means over the positions of the level's logic cells, counted in bins of
2 um, and each centre then moves to the nearest bin that holds cells, so that
it never falls over a macro. The last four general and two arithmetic centres
first go one by one to the cells farthest from every other centre, and
k-means then refines all of them, so that cells away from the bulk of the
logic are served too. Logic cells are the standard cells but taps,
fillers, ties, and the clock tree's buffers and inverters, which the frozen
clock tree keeps. The arithmetic clusters are found the same way over the
full adders and majority cells alone. In the partition the clusters spread
over the four channels beside the coefficient macros and the bands above and
below them, with most in channel 3, which holds the lanes. At the top they
spread over the spine, which holds the link receiver, the sequencing, the
integrator, the covariance engine and the command output.

The top's port buffers along the die's west and east edges and in its south
corner stand in rows of their own, 14 sites wide and full, so no spare fits
beside them. They are left out of the clusters and of the reach below. Their
nearest spares stand at the spine's edge, about 250 um away, and a fix there
would resize the port buffer in place.

The reach is the distance between cell centres from a cell to the nearest
spare of a kind, and its 95th percentile is taken by nearest rank. Plain
k-means on the released layouts gave 95% of the partition's logic cells a
cluster centre within 22 um and every cell one within 54 um, and 17 um and
63 um at the top. The limits leave room for the spread of a cluster's cells,
which legalization places within a few microns of the centre. Plain k-means
left two of the partition's full adders 100 um from any arithmetic cluster,
which the outlying centres now serve.

.. list-table:: Reach limits, for each spare kind
   :header-rows: 1

   * - Kind
     - Measured from
     - 95th percentile
     - Largest
   * - General, partition
     - Every logic cell
     - 25 um
     - 60 um
   * - General, top
     - Every logic cell but the edge port buffers
     - 25 um
     - 80 um
   * - Arithmetic, both levels
     - Every full adder, majority cell and half adder
     - 15 um
     - 30 um

How spares sit
~~~~~~~~~~~~~~

Every input of a spare, the clock and scan pins of its flip-flops included,
is tied low by one of its cluster's ``TIELOx1`` cells. A general cluster's
kinds are shared out in the order of the table, the first half on ``tie0``
and the rest on ``tie1``. In the partition ``tie0`` then holds 8 inputs and
``tie1`` 20, and at the top 11 and 19. Outputs are open. The flip-flops are
on no clock tree and no scan chain, and their clocks stay at 0. A spare thus
draws only leakage, and no timing path starts or ends at it.

Every spare and tie cell, and each tie net, carries ``dont_touch`` in the
layout database, so that no repair uses or removes it. A later change clears
it on the spares that it takes. Names follow one pattern, so that a query for
``spare_*`` finds the pool:

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - Spare of a general cluster
     - ``spare_gNN_KIND``, NN from 00
   * - Spare of an arithmetic cluster
     - ``spare_aNN_KIND``
   * - Tie cell
     - ``spare_gNN_tie0``, ``spare_gNN_tie1``, ``spare_aNN_tie0``
   * - Tie net
     - ``spare_gNN_lo0``, ``spare_gNN_lo1``, ``spare_aNN_lo0``

Both revisions of a level hold the same spares, with the same names, cells
and ties. Each revision places them by its own floorplan, so that each level
keeps one netlist for both revisions.

A later change in metal alone takes spares from the clusters nearest the
logic that it fixes. It moves their inputs from the tie net to the logic,
connects their outputs, and routes only the changed nets, so that every cell
and fill keeps its place and the base layers stay as released. Its sign-off
configuration can then keep ``base_layers`` against this release's layout.

Size of the ECO
~~~~~~~~~~~~~~~

The ECO adds the pool and nothing else, so ``cells_added`` is 540 in the
partition and 516 at the top. No released cell is moved, removed or resized,
so ``cells_moved``, ``cells_removed`` and ``cells_resized`` are 0. The nets
that the ECO routes are the tie nets, 84 in the partition and 76 at the top.
Each reaches 6 to 20 pins within a few microns, and the router may move
neighbouring wires to reach them. These neighbours are allowed at about five
for each tie net, which bounds ``nets_rerouted`` at 500 in the partition and
460 at the top. The sign-off configurations of the four spared layouts hold
these bounds as goals.

Saturating command count
------------------------

Release 1.3 makes STATUS field 14 (``commands_saturated``) saturate at
65,535, as the interface specification describes it, where releases 1.1 and
1.2 wrap. The change is an RTL patch on the copy that carries release 1.1's
patches, and a metal-only ECO on each revision's release 1.2 top, made
from spares of its pool. No cell is added, removed, moved or resized at
either level, and the partition is release 1.2's.

Logic
~~~~~

The counter adds each beat's clipped commands, 0 to 8, to a 16-bit count.
The low three bits and the count meet in a small adder whose carry into bit 3
(c3) follows the beat's clip flags, and bits 3 to 15 then increment by c3
through a chain of AND gates. A beat overflows exactly when c3 is 1 and bits 3
to 15 are all 1 (U), so the overflow is c3 & U, and U comes from the
registers alone, well ahead of c3.

On an overflowing beat the patch keeps bits 3 to 15, which are all 1, by
raising their hold enable, and sets bits 0 to 2. The released hold enable
(net ``eco1_n23335``, 16 loads) is ``~beat & ~reset``. The patch moves it to
a strong spare that drives ``hold | (overflow & beat & ~reset)``. Bits 1 and 2
take ``sum | overflow`` in place of their sum bit, whose gate already ANDs it
with the beat, and bit 0 takes ``D | (overflow & beat & ~reset)`` in front of
its register's D pin.

The released carry chain leaves the counter's worst setup path 7.3 ps of
slack at SS in the base (24.3 ps in the strip), from c3 through the chain's
six AND gates to bits 14 and 15. A patch that takes its overflow from the end
of the chain, or from its middle, adds its gates to that path, so the
overflow is built in parallel with the chain.

Mapping onto the pool
~~~~~~~~~~~~~~~~~~~~~

The patch takes 21 spares of four general clusters. Cluster g11 is the
nearest to the counter in the strip and fourth in the base, and holds the
cells on the overflow's path. The product U, which has time to spare, takes
the next clusters out. Distances run from the spare's centre to the mean of
the centres of the counter's 16 registers, base and strip.

.. list-table:: Spares taken
   :header-rows: 1

   * - Spare
     - Cell
     - Base, strip (um)
     - Function
   * - spare_g21_nand2
     - NAND2x1
     - 22.3, 14.8
     - ~q9 | ~q13
   * - spare_g21_ao21
     - AO21x1
     - 22.2, 14.4
     - QN3 | QN4
   * - spare_g21_ao22
     - AO22x1
     - 21.0, 13.2
     - QN5 | QN6
   * - spare_g21_oa22
     - OA22x2
     - 22.5, 14.1
     - QN7 | QN8
   * - spare_g21_nor2
     - NOR2x1
     - 22.1, 14.6
     - ~(QN10 | QN11)
   * - spare_g10_nor2
     - NOR2x1
     - 30.4, 27.4
     - ~(QN12 | QN14)
   * - spare_g10_nand2
     - NAND2x1
     - 30.6, 29.1
     - QN10 | QN11 | QN12 | QN14
   * - spare_g10_ao21
     - AO21x1
     - 29.4, 29.1
     - any of bits 3 to 6 low
   * - spare_g10_ao22
     - AO22x1
     - 31.0, 28.7
     - any of bits 7, 8, 10, 11, 12 and 14 low
   * - spare_g10_oa22
     - OA22x2
     - 30.8, 28.8
     - any of bits 9, 13 and 15 low
   * - spare_g22_ao21
     - AO21x1
     - 22.6, 31.3
     - any of bits 3 to 8, 10 to 12 and 14 low
   * - spare_g22_ao22
     - AO22x1
     - 22.0, 31.1
     - ~U
   * - spare_g11_nor2
     - NOR2x1
     - 16.3, 4.2
     - overflow = ~(~U | ~c3)
   * - spare_g11_inv
     - INVx2
     - 16.6, 3.8
     - beat
   * - spare_g21_oa21
     - OA21x2
     - 21.5, 14.4
     - beat & ~reset
   * - spare_g11_ao21
     - AO21x1
     - 17.6, 5.0
     - hold | (overflow & beat & ~reset)
   * - spare_g11_buf_strong
     - BUFx6f (SLVT)
     - 17.1, 3.6
     - drives the hold enable's 16 loads
   * - spare_g11_buf
     - BUFx2
     - 16.9, 4.5
     - overflow for bits 0 to 2
   * - spare_g11_oa22
     - OA22x2
     - 16.0, 4.2
     - bit 0's D | (overflow & beat & ~reset)
   * - spare_g11_ao22
     - AO22x1
     - 18.0, 5.4
     - bit 1's sum | overflow
   * - spare_g11_oa21
     - OA21x2
     - 16.6, 4.8
     - (bit 2's sum | overflow) & beat & ~reset

QNn is register n's QN output and qn its inverted copy. The released cells
that drive the patch's inputs are the counter's registers (QN3 to QN8, QN10
to QN12, QN14 and QN15) and their output inverters (q9 and q13), the
inverter of the low adder's carry (``eco1_39801``, c3 inverted), the
inverters of the beat and of the core reset (``eco1_26757`` and
``eco1_26775``), bit 0's AND-OR (``eco1_39792``), and the full adders of
bits 1 and 2 (``eco1_39796`` and ``eco1_39799``). Four released pins move: the
hold enable's AND2 (``eco1_39791``) drives a new net into the strong spare's
AND-OR, bit 0's register takes its D from spare_g11_oa22, and bits 1 and 2's
AND-ORs (``eco1_39797`` and ``eco1_39800``) take their sum from the spares.
Every other input of a taken spare stays on its tie. eco/saturation/patch.txt
lists the mapping, and the ECO and the equivalence reference read it.

Nets and masks
~~~~~~~~~~~~~~

The patch changes 49 nets. Of these, 21 are new: the output nets of 20
spares and the net from the released AND2 into the strong spare's AND-OR. The
28 released nets are the 13 register outputs and the three inverter outputs
(c3, the beat and the core reset inverted) that gain a spare's input, the
hold enable, which changes driver, bit 0's D net and the two sum nets, which
lose a pin and gain a spare's, and the eight tie nets of the four clusters,
which lose pins. The changed nets are routed on M2 to M4, with M1
for pin access, in a session where every other net's wiring is fixed.

.. list-table:: Masks
   :header-rows: 1

   * - Masks
     - Change
   * - M1 to M4, V1 to V3
     - The changed nets' new wiring, and the removal of their released wiring
   * - M5, V4
     - Removal of the released wiring of the hold enable (both revisions), and
       of four nets that gain a spare's input in the strip: QN7, QN8, QN15 and
       q13
   * - M6, V5
     - Removal of the hold enable's released wiring
   * - M7, V6 and above
     - Held

The strong spare must drive the hold enable's 16 loads, so the hold enable is
routed again, and its released wiring on M5 and M6 comes off. For bits 7, 8
and 13, neither the register's output nor its inverted copy lies below M5 in
the strip, and for bit 15 each polarity lies below M5 in one revision only.
Both revisions share one netlist, so the strip opens M5 and V4 for these four
nets. Every other net of each revision keeps its released wiring on every
layer, which make checks net by net against release 1.2's DEF.

Timing and size
~~~~~~~~~~~~~~~

Placement estimates before the first routing put the worst setup path
through the taken spares 17.4 ps above the counter's released worst path in
the base (45.1 ps against 27.7 ps on the estimate's own scale, which reads the
released path 20.4 ps better than its extracted 7.3 ps), and 35.8 ps above it
in the strip. The counter's released worst path loses 1.2 ps in the base and
1.0 ps in the strip to the loads that the patch adds, so about 6 ps of
extracted setup slack was expected to remain in the base.

The bound on ``nets_rerouted`` is the 49 changed nets, since no other net may
move, and ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0. The sign-off configurations of both patched tops hold
these as goals, and keep ports, pins, outline, placement, base layers, clock
tree, and the masks M7 and V6.

Two mappings were tried first and estimated the same way. Taking the overflow
from the chain's end (c15 & q15, eight spares of g11) missed the counter's
worst path by 279 ps, and the lookahead of this mapping driving the hold
enable through its released AND2 missed it by 189 ps, since that gate and
the spares' x1 drives are slow on the long wires. eco/saturation/mappings
keeps both.

The pool that the patch leaves still meets the reach limits of the section
Spare-cell pool at the top of both revisions, the taken spares counted as
logic: the general kinds' 95th percentile rises to 16.7 um in the base and
19.3 um in the strip, and their largest distance stays at 46.4 and 42.2 um.
Near the counter, untouched clusters stand 7.3, 13.5 and 13.5 um from the
centre of its registers in the base (g16, g09 and g15) and 21.9 um in the
strip (g25), from the mean of their spares' centres, and g11 keeps its strong
inverter, NAND, XOR and flip-flops, g21 its inverters, buffers, XOR and
flip-flops.

The equivalence reference of the patched tops is release 1.1's reference
with this mapping: the 21 spares as new cells of the same masters, their
other inputs tied low, and the same four pins moved.
