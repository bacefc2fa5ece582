Rosestone-POLC interface
========================

Rosestone-POLC receives residual slopes and configuration packets on one
input link and sends mirror commands and replies on one output link. This
document gives every port of both levels, the packet formats, the
software-visible state and the outcome wherever two requests meet on one
resource. It is written so that you can verify the block from it alone.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_core``
     - in
     - n/a
     - Core clock, 909 ps period
   * - ``rst_core_n``
     - in
     - asynchronous
     - Core reset, active low
   * - ``clk_link``
     - in
     - n/a
     - Input link clock, 1,250 ps period, asynchronous to ``clk_core``
   * - ``rst_link_n``
     - in
     - asynchronous
     - Link reset, active low
   * - ``link_data[127:0]``
     - in
     - ``clk_link``
     - Input beat
   * - ``link_type[1:0]``
     - in
     - ``clk_link``
     - Input beat type
   * - ``link_valid``
     - in
     - ``clk_link``
     - Input beat present
   * - ``link_ready``
     - out
     - ``clk_link``
     - The block takes the beat
   * - ``cmd_data[127:0]``
     - out
     - ``clk_core``
     - Output beat
   * - ``cmd_type[1:0]``
     - out
     - ``clk_core``
     - Output beat type
   * - ``cmd_valid``
     - out
     - ``clk_core``
     - Output beat present
   * - ``cmd_ready``
     - in
     - ``clk_core``
     - The receiver takes the beat
   * - ``scan_en``
     - in
     - static in functional mode
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - scan
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan
     - Scan chain outputs

A beat is transferred on a rising clock edge at which both valid and ready are
high. Once ``cmd_valid`` is high, ``cmd_data`` and ``cmd_type`` hold until the
beat is taken. ``link_ready`` may fall in any cycle. The sender may drop
``link_valid`` before its beat is taken, and the beat that it offers next is a
new beat. Either clock may run at its rated period or slower.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - 0
     - ``clk_link``
     - Link-side registers of the top
   * - 1 to 3
     - ``clk_core``
     - Core registers of the top
   * - 4 to 7
     - ``clk_core``
     - Chain 4+k runs ``scan_in[4+k]`` through chain k of ``u_partition_0``,
       ``u_partition_1``, ``u_partition_2`` and ``u_partition_3`` in that
       order, to ``scan_out[4+k]``

Scan is muxed-D. In shift mode both clocks run at 10 ns. The kit's scan
flip-flop has an inverting output, so a chain may invert its data.
Synchronizer stages are not on the chains. Until scan insertion the RTL ties
every ``scan_out`` low.

Beat types
----------

.. list-table::
   :header-rows: 1

   * - ``type``
     - Input link
     - Output link
   * - 0
     - Slope beat, eight residual slopes
     - Command beat, eight commands
   * - 1
     - Packet header
     - Frame or reply header
   * - 2
     - Payload beat
     - Reply payload beat
   * - 3
     - Dropped and counted (``beats_type3``)
     - Never sent

Slopes, commands and matrix entries are 16-bit two's complement. Element i of
a beat (0 to 7) occupies bits ``16i+15`` to ``16i``.

Input packets
-------------

Every packet starts with a header beat. Bits 7 to 0 hold the opcode. Fields
that an opcode does not use are ignored. A COV_CONTROL with only the start
or the stop bit set still takes a place in the covariance command queue.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Header fields
     - Beats that follow
   * - 0x01
     - FRAME
     - Tag in bits 31 to 16
     - 32 slope beats
   * - 0x02
     - WRITE_D
     - Count N in bits 31 to 16, start address A in bits 43 to 32
     - N payload beats
   * - 0x03
     - WRITE_R
     - Count N in bits 31 to 16, start address A in bits 43 to 32
     - N payload beats
   * - 0x04
     - GAIN
     - Gain in bits 47 to 32
     - none
   * - 0x05
     - SUBSET
     - none
     - 4 payload beats
   * - 0x06
     - COMMIT
     - Bit 32 swaps the R banks, bit 33 loads the staged gain
     - none
   * - 0x07
     - COV_CONTROL
     - Bit 32 clears, bit 33 starts, bit 34 stops
     - none
   * - 0x08
     - COV_READ
     - none
     - none
   * - 0x09
     - STATUS
     - none
     - none

Any other opcode is dropped and counted (``opcodes_unknown``), and the payload
beats behind it are dropped as stray beats.

FRAME
~~~~~

Slope beat b (0 to 31) of a frame carries residual slopes 8b to 8b+7. Slopes
64p to 64p+63 belong to sensor p, which partition p serves. The frame is
complete when its 32nd slope beat is taken. The tag is returned in the
header of the frame's commands.

WRITE_D and WRITE_R
~~~~~~~~~~~~~~~~~~~

Payload beat k writes one 128-bit coefficient word at address (A + k) modulo
4,096. Address bits 11 and 10 select the partition p, and bits 9 to 0 the word
w within it. A count of 0 writes nothing.

.. list-table::
   :header-rows: 1

   * - Matrix
     - Word w of partition p
     - Element i of the word
   * - D, interaction matrix
     - w = 128g + j, for g from 0 to 7 and column j from 0 to 127
     - D(64p + 8g + i, j), slope row by command column
   * - R, reconstructor
     - w = 4j + q, for slope column j from 0 to 255 and q from 0 to 3
     - R(32p + 8q + i, j), actuator row by slope column

D has 12 fraction bits and R has 15. WRITE_R always writes the shadow bank,
which is the bank that the R pass does not use.

SUBSET
~~~~~~

The subset table has 64 entries, each a slope index from 0 to 255. Entry e
lies in payload beat e/16 (integer division), bits ``8(e mod 16)+7`` to
``8(e mod 16)``. An index may appear in several entries. After a core reset
entry e holds e.

Output packets
--------------

Header bits that no field below uses are 0, in the frame's header and in the
STATUS and COV_READ reply headers alike. Each frame produces one header beat
and 16 command beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Type
     - Contents
   * - Header
     - 1
     - Bits 7 to 0 hold 0x01, bits 31 to 16 the frame's tag, bits 63 to 32 the
       number of frames completed since the last core reset, this one included
   * - Command beat b, 0 to 15
     - 0
     - Commands 8b to 8b+7

Actuators 32p to 32p+31 belong to partition p. The command of actuator a is
``c_a``, defined in the specification's section on arithmetic.

A COV_READ reply is a header and 2,048 payload beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Type
     - Contents
   * - Header
     - 1
     - Bits 7 to 0 hold 0x08, bits 31 to 16 hold 2,048, bits 63 to 32 the
       number of frames accumulated since the last clear
   * - Payload beat k, 0 to 2,047
     - 2
     - Entry 2k in bits 63 to 0 and entry 2k+1 in bits 127 to 64

Entry 64a + b is the covariance C(a, b) of subset entries a and b, a 64-bit
two's complement sum that wraps modulo 2^64.

A STATUS reply is a header (bits 7 to 0 hold 0x09, bits 31 to 16 hold 2) and
two payload beats of sixteen 16-bit fields. Field f lies in payload beat f/8,
bits ``16(f mod 8)+15`` to ``16(f mod 8)``. The fields are sampled as the
reply's header enters the core's output stage, at least one core cycle before
the header is transferred. Counters clear on a core reset only, and wrap at
2^16 but for field 14, which saturates.

.. list-table::
   :header-rows: 1

   * - Field
     - Name
     - Counts or holds
   * - 0
     - ``frames_done``
     - Frames whose commands were sent
   * - 1
     - ``frames_abandoned``
     - Frames cut short by a header or by a link reset
   * - 2
     - ``packets_cut``
     - WRITE_D, WRITE_R and SUBSET packets cut short by a header or by a link
       reset
   * - 3
     - ``beats_type3``
     - Input beats of type 3
   * - 4
     - ``beats_stray``
     - Slope beats outside a frame and payload beats outside a packet
   * - 5
     - ``opcodes_unknown``
     - Headers with an unknown opcode
   * - 6
     - ``subset_dropped``
     - SUBSET packets dropped because the covariance runs
   * - 7
     - ``cov_commands_dropped``
     - COV_CONTROL and COV_READ packets that found the queue full
   * - 8
     - ``snapshots_skipped``
     - Frames not accumulated because the snapshot ring was full
   * - 9
     - ``status_dropped``
     - STATUS packets that found a STATUS reply pending
   * - 10
     - ``gain_active``
     - The committed gain
   * - 11
     - ``gain_staged``
     - The staged gain
   * - 12
     - ``flags``
     - Bit 0 the active R bank, bit 1 the covariance run flag, others 0
   * - 13
     - ``cov_frames``
     - Frames accumulated since the last clear, low 16 bits
   * - 14
     - ``commands_saturated``
     - Commands clipped to the 16-bit range in the command beats sent ahead
       of the reply's header, saturating at 65,535
   * - 15
     - ``latency_max``
     - The largest frame latency in core cycles, saturating at 65,535

A command is clipped when its value before clipping, (x + 128) >> 8 for the
state x, lies outside -32,768 to 32,767, which is when x is above 8,388,479
or below -8,388,736. A reply can go out between a frame's command beats, and
``commands_saturated`` then counts exactly the beats ahead of its header.

Each command beat adds its clipped commands to ``commands_saturated`` while
the sum stays at or below 65,535. A beat that lands on 65,535 leaves the field
at 65,535. A beat that would take it past 65,535, from below or from 65,535,
sets exactly 65,535, and the field holds 65,535 through every later beat
until a core reset returns it to zero. A reply carries the count after the
last command beat ahead of its header, so a reply sampled between two beats
reads the count after the first. From a count of 65,531, for example:

.. list-table::
   :header-rows: 1

   * - Last command beat ahead of the reply's header
     - Commands it clips
     - Field 14 in the reply
   * - The beat that leaves the count at 65,531
     - any
     - 65,531
   * - The next beat, which lands on 65,535
     - 4
     - 65,535
   * - The next beat, which would take it to 65,538
     - 3
     - 65,535
   * - Any later beat
     - 0 to 8
     - 65,535
   * - None since a core reset
     - none
     - 0

Had the beat after 65,531 clipped 8 commands, it would have set 65,535 in the
same way. Releases 1.1 and 1.2 wrap field 14 at 2^16 like the other
counters, so there the reply after the third beat above reads 2 (65,538
modulo 65,536), and after a beat of 8 from 65,531 it reads 3.

A frame's latency is H - T, where T is the core cycle in which the core takes
the frame's last slope beat from the input buffer and H the cycle in which
its last command beat is transferred. It enters ``latency_max`` two cycles
after H. A reply includes every frame whose last command beat was transferred
before the STATUS packet was taken on the input link, and no frame whose last
command beat follows the reply's header. A frame in between may or may not be
included. A second frame's last slope beat can be taken while the first
frame's last command beat waits on ``cmd_ready``, and each frame is then
measured separately.

The testbench's ``latency_cycles`` (specification, section Latency path) runs
from the transfer of the last slope beat on the input link, so it also counts
the input path: the link input register, the FIFO write, the pointer
synchronizer and its sampling, and the FIFO read. That path takes 3.4 to 4.4
core cycles, and ``latency_cycles`` exceeds the frame's latency by 4 or 5
cycles when the beat does not wait in the input buffer. A beat that waits
there, behind earlier slope beats or a held header, adds its wait. The health
and latency runs of the testbench found 4 or 5 on each such frame (run
record, STATUS fields 14 and 15 in the testbench).

Release 1.0 reads 0 in fields 14 and 15.

Interleaving on the output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Command beats have priority. A frame's header and command beats are sent in
order, and reply beats can fall between any two of them. Only one reply is
sent at a time, and a reply's beats are sent in order with none of another
reply's between them. Type 2 beats therefore always belong to the reply whose
header came last.

Packet rules
------------

Packets and slope beats are taken in the order in which they arrive. The
rules below fix the outcome wherever a packet meets a running pass or another
request. No rule makes the block wait for input that lies behind the request.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A header arrives before the 32nd slope beat of a frame
     - The frame is abandoned and counted in ``frames_abandoned``. It updates
       no state and sends no commands. The header is then processed.
   * - A header arrives before the last payload beat of a packet
     - The packet is cut short and counted in ``packets_cut``. Words already
       written stay written. A cut SUBSET changes no entry.
   * - FRAME while the previous frame's passes run
     - The frame's slope beats wait until the previous frame's prediction pass
       has ended. The link backpressures once the input buffer is full.
   * - WRITE_R in any phase, or when idle
     - Writes the shadow bank at once, never waits, and changes no result
       until a COMMIT swaps the banks.
   * - GAIN in any phase, or when idle
     - Replaces the staged gain at once. The active gain is unchanged.
   * - COMMIT
     - Waits until no R pass and no final step runs, then swaps the banks if
       bit 32 is set and copies the staged gain to the active gain if bit 33
       is set. A frame after the COMMIT uses the new bank and gain, and a
       frame before it uses the old ones. With neither bit set it changes
       nothing. Before the first frame after a core reset it acts at once.
   * - WRITE_D
     - Waits until the prediction pass of every frame completed before it has
       ended, then writes. The new D first affects the prediction pass that
       follows the next frame to complete.
   * - SUBSET while the covariance run flag is set
     - Dropped and counted in ``subset_dropped`` when its header is taken.
       Its four payload beats are still taken as its own and are not stray.
   * - SUBSET while the run flag is clear
     - Loads the table once the current R pass has ended. Frames completed
       after the SUBSET use the new table.
   * - COV_CONTROL
     - Updates the run flag as the packet is taken: clear first, then stop if
       bit 34 is set, else start if bit 33 is set. The clear acts after every
       frame completed before the packet has been accumulated or skipped, and
       before any later frame.
   * - COV_READ
     - The reply holds the sums of exactly the frames captured (completed
       with the run flag set) before the packet and after the last clear
       before it.
   * - COV_CONTROL or COV_READ with four commands queued
     - Dropped and counted in ``cov_commands_dropped``. The run flag is not
       changed. A command leaves the queue when the engine starts it.
   * - A frame completes while the run flag is set
     - Its subset is captured into the snapshot ring and accumulated in turn.
       If the ring is full the frame is skipped and counted in
       ``snapshots_skipped``.
   * - STATUS while no STATUS reply is pending
     - One reply is queued and sent whole between other replies. A STATUS
       reply is pending from the taking of its STATUS packet until its last
       beat enters the output stage.
   * - STATUS while a STATUS reply is pending
     - Dropped and counted in ``status_dropped``.
   * - A reply while ``cmd_ready`` is low
     - The reply waits. Slope beats keep flowing until the output stalls the
       final step, and after that the input buffer fills and the link
       backpressures.
   * - Type 3 beat anywhere
     - Dropped and counted in ``beats_type3``. A packet or frame around it
       continues.
   * - A payload beat inside a frame, or a slope beat inside a WRITE_D,
       WRITE_R or SUBSET packet
     - Dropped and counted in ``beats_stray``. The frame or packet around it
       continues.

The covariance run flag, the subset table and the queue order are judged in
packet order, so a sequence of packets gives the same covariance whatever the
gaps between them, except where the snapshot ring overflows or the queue is
full.

Arithmetic
----------

The block computes, for frame k with residuals r and active matrices D and R,
gain g and commands c(k-1) of the previous frame:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - Prediction p_i
     - (sum over j of D(i, j) c_j(k-1)) >> 12, a 40-bit sum stored in 28 bits
   * - POL slope s_i
     - sat16(r_i + p_i)
   * - Reconstructor sum u_a
     - sum over j of R(a, j) s_j, 40 bits
   * - State x_a(k)
     - sat32(floor((65536 - g) x_a(k-1) / 2^16) + floor(g (u_a >> 7) / 2^16))
   * - Command c_a(k)
     - sat16((x_a(k) + 128) >> 8), the sum formed in 33 bits
   * - Covariance C(a, b)
     - The sum, over the frames captured since the last clear, of s_t(a)
       s_t(b), where t(e) is subset entry e; no mean is removed

All shifts are arithmetic and all divisions round towards minus infinity.
After a core reset every x_a and every prediction is 0. The gain is the
active gain latched when the frame's final step begins.

Resets
------

``rst_core_n`` and ``rst_link_n`` are active low and may be asserted and
released at any time. Each is synchronized by two flip-flops in every domain
that it reaches. Every other register is reset synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 16 cycles of ``clk_core`` and 16 cycles of ``clk_link``, both running
     - Resets every core register, empties the input buffer from both sides
       and drops any beats in it. After release the block zeroes the states,
       the predictions and the covariance matrix, which takes 260 core cycles,
       before it takes any packet. The active bank, both gains, the counters,
       the run flag and the queue return to 0, and the subset table to entry e
       = e. D and both R banks keep their contents, so you reload the gain and
       commit after a core reset.
   * - ``rst_link_n`` alone
     - 16 cycles of ``clk_link`` and 16 cycles of ``clk_core``, both running
     - Resets the link-side registers, empties the input buffer from both
       sides and drops any beats in it. The decoder's packet state is cleared.
       A frame in progress is abandoned and counted, and a packet in progress
       is cut and counted. Passes already running finish, and every stored
       value and counter is kept. A header that waits (FRAME, WRITE_D,
       COMMIT) stays in the input buffer, so a link reset drops it uncounted.
   * - Both
     - The longer of the two
     - As ``rst_core_n``

At power-up, hold ``rst_core_n``, alone or with ``rst_link_n``, for its
minimum length. ``link_ready`` stays low while the link side or the input
buffer is in reset, and ``cmd_valid`` stays low while the core is in reset. A
beat offered in the first cycle after a reset ends is taken as soon as
``link_ready`` is high.

Partition ports
---------------

Each partition (``polc_partition``) has the ports below. Every input is
registered at the partition's edge and every output comes from a register, so
each crossing between the top and a partition has a whole cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock
   * - ``rst_core_n``
     - in
     - Synchronous reset from the top's synchronizer, active low
   * - ``down_valid``
     - in
     - A down-bus beat is present
   * - ``down_kind[1:0]``
     - in
     - 0 residual beat, 1 D word, 2 R word of bank 0, 3 R word of bank 1
   * - ``down_addr[9:0]``
     - in
     - Word address, or for a residual beat the beat b (0 to 7) within the
       partition in bits 2 to 0
   * - ``down_data[127:0]``
     - in
     - Coefficient word or eight residuals
   * - ``bcast_valid``
     - in
     - A broadcast value is present
   * - ``bcast_data[15:0]``
     - in
     - POL slope j in an R pass, or command j in a prediction pass, in order
   * - ``ctl_rpass_start``
     - in
     - One-cycle pulse that starts an R pass: sums clear, the slope count
       returns to 0 and R words are fetched from bank ``ctl_bank``
   * - ``ctl_bank``
     - in
     - Active R bank, steady through an R pass
   * - ``ctl_ppass_start``
     - in
     - One-cycle pulse that starts a prediction pass
   * - ``ctl_drain``
     - in
     - Each cycle in which it is high releases the next pair of sums
   * - ``pol_valid``
     - out
     - A POL slope is present
   * - ``pol_data[15:0]``
     - out
     - POL slopes 8b to 8b+7 of the partition for each residual beat b, in
       order
   * - ``sum_valid``
     - out
     - A pair of sums is present
   * - ``sum_data[79:0]``
     - out
     - Pair n (0 to 15): u of actuator 32p+2n in bits 39 to 0 and of 32p+2n+1
       in bits 79 to 40
   * - ``rpass_done``
     - out
     - One-cycle pulse once the 256th slope of an R pass is accumulated
   * - ``ppass_done``
     - out
     - One-cycle pulse once a prediction pass has written all 64 predictions
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[3:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - Scan chain outputs

The top sends one residual beat at most every 8 cycles to a partition, and
the partition returns its eight POL slopes on consecutive cycles. In an R pass
the top broadcasts slopes 0 to 255 at most one every 4 cycles. In a prediction
pass it broadcasts commands 0 to 127 eight times over, at most one a cycle. A
drain releases pairs 0 to 15 and then starts again at pair 0. The sums hold
until the next R pass starts, so they can be drained twice. D and R words are
written only while no pass reads the matrix concerned. After its reset a
partition zeroes its 64 predictions within 80 cycles.

A partition registers ``rst_core_n`` once more and resets its input
registers from that register. It takes its first transfer at the second
rising edge of ``clk_core`` at which ``rst_core_n`` is sampled high, one
cycle after the first. A ``down_valid``, ``bcast_valid``,
``ctl_rpass_start``, ``ctl_ppass_start`` or ``ctl_drain`` that is sampled
high at the first such edge, or while ``rst_core_n`` is low, is dropped and
changes no state or output. The holding registers of ``down_kind``,
``down_addr``, ``down_data`` and ``bcast_data`` are not reset and may load
a dropped transfer's values, but nothing reads them until a transfer that is
taken loads them again. The top offers no transfer before the second edge.
