Hold buffers of the top level
=============================

The top's flow repairs hold after the clock tree and after global routing
with a margin of 10 ps (``hold_margin``), and on extracted wires with 5 ps
(``routed_hold_margin``), on top of the 8 ps hold uncertainty. The layout as
signed off (flow of commit d34f91b) held 4,720 hold buffers among its 32,593
cells without fillers and taps, more than the figure of about 3,440 among
the project's open points (Closed and open). They were counted as the instances that the repair names ``hold``, and each
was classed by the endpoint that it feeds, traced through buffers.

Every run below used ``THREADS=4``. Hold is at FF and setup at SS, in the
functional mode unless a line says otherwise.

Modes
-----

The flow repairs hold in the functional mode only. The kit's scan flip-flop
checks hold on SI whether SE is high or low, so the functional mode times the
chain links as well, and the shift mode's constraints give the same hold
endpoints with the same slacks. Both modes were timed on the placement at
the repair's entry (``cts_before_repair`` in ``flow/top/cts.tcl``) and on
both final layouts, and the two modes' lists were equal line for line.
A buffer on a chain link is therefore needed by the shift mode alone, and a
buffer in front of a D or SRAM input by the functional mode alone.

Paths at the repair's entry
---------------------------

The paths were read at the fast corner just before the first hold repair,
with the tree built and balanced. The table counts endpoints below the
repair's target of 10 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below 10 ps
     - Of them below 0
     - Worst slack
   * - Chain neighbours, top flop to top flop (shift)
     - 1,161
     - 133
     - -11.0 ps
   * - Chain ends between the partitions and the top (shift)
     - 0
     - 0
     - +178 ps at a partition's ``scan_in``, +37.4 ps at the top's ports
   * - Functional paths into SRAMs and flops (func)
     - 659
     - 212
     - -11.2 ps

Chain neighbours need delay for clock skew between clock gate branches.
The worst, ``u_integrator.sum_pair[62]`` to
``u_covariance.u_datapath.new_low_inverted[113]/SI``, has no wire and only
the flop's 26.9 ps from clock to QN. Its launch clock passes
``u_integrator.u_sum_gate`` and arrives at 365.1 ps, and its capture clock
passes ``u_covariance.u_datapath.u_new_low_gate`` and arrives at 422.5 ps.
After 33.5 ps of reconvergence credit the capture is still 23.9 ps late,
and with the 6.1 ps hold time and the uncertainty the slack is -11.0 ps.
Of the 1,161 neighbours below target, 1,154 sat under two different clock
gates, or under a gate and the free registers' tree. The chains had been
stitched by position alone, and only 2,855 of their 5,559 links joined
flops of one gate.

Chain ends need no delay. Chains 4 to 7 run from the top's ``scan_in[7:4]``
through the four partitions in series, and the runs between them are long
enough (eight buffers from ``scan_in[4]`` to ``u_partition_0``) that the
worst hold slack at a partition's ``scan_in`` is +178 ps. A lockup latch
would add nothing there.

Functional paths need delay for the SRAMs' 50 ps hold time and for skew
between gate branches. The worst, from
``u_integrator.u_datapath_high.next_state[13]`` through one NOR gate to
``u_integrator.u_state_ram`` ``wd_in[45]``, arrives 68 ps after its clock
against the macro's 50 ps hold time, with the SRAM clocked 21 ps later
after reconvergence credit. The others are the write data of the snapshot, state and FIFO SRAMs and the
staging registers of ``u_covariance.u_capture``, which shift between
registers of different gates.

Fix
---

At the top, ``flow/scan/scan_stitch.tcl`` now finds the clock gate above
each scan flip-flop (or its clock port for a free register) and keeps each
gate's flops together. Within a clock, the flops are sorted by their gate's mean
position along the pin edge before the bands and halves are cut, and each
half is stitched gate by gate, each gate as one serpentine run. The chain
order is still decided in the base after the first global placement, and
the strip takes it from the base's ``scan_chains.txt`` as before.

After the change 5,468 of the 5,559 links join flops of one gate, and 9
neighbours stand below the 10 ps target at the repair's entry, none below
zero. The functional endpoints are unchanged in kind (407 below target).

Results
-------

Both top layouts were rebuilt from placement with ``make finish-top
THREADS=4`` on the partition as signed off, first on the flow of commit
1b58938 and the strip with ``REVISION=strip`` after the base. The base was
built a second time on the flow of commit d818c16, which changes only the
partition's stitching, and its DEF equalled the first build's byte for
byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - Strip, before
     - Strip, after
   * - Hold buffers
     - 4,720
     - 1,800
     - 3,211
     - 1,574
   * - on chain links
     - 2,838
     - 55
     - 1,792
     - 70
   * - into SRAM inputs and the gates before them
     - 1,230
     - 1,177
     - 1,107
     - 1,134
   * - into D inputs
     - 651
     - 568
     - 310
     - 367
   * - at the top's scan ports
     - 1
     - 0
     - 2
     - 3
   * - Cells without fillers and taps
     - 32,593
     - 29,601
     - 30,594
     - 29,069
   * - Cell area without taps, um2
     - 4,843
     - 4,595
     - 4,668
     - 4,564
   * - Setup, flow, SS
     - +4.0 ps
     - +16.1 ps
     - +21.8 ps
     - +6.1 ps
   * - Hold, flow, FF, func and shift
     - +11.6 ps
     - +8.0 ps
     - +8.9 ps
     - +10.3 ps
   * - Setup, sign-off, SS
     - +12.6 ps (clean run)
     - +24.0 ps
     - +28.2 ps (whole run at 95a2866)
     - +18.4 ps
   * - Hold, sign-off, FF
     - +11.5 ps (clean run)
     - +4.8 ps
     - +9.5 ps (whole run at 95a2866)
     - +6.9 ps
   * - Chain wire, flop to flop, estimated at stitching
     - 9.8 mm
     - 17.2 mm
     - not reported
     - not reported
   * - Global route edges over the adjusted capacity, all with free tracks
     - 26
     - 44
     - 17
     - 30
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The hold buffers' own area fell from 387 um2 to 153 um2 in the base. The
chains take about twice the wire, and the global router's overflow, though
it still has free tracks, grew in both revisions. The worst hold path of
the new base is the chain start from ``scan_in[2]``, at +8.0 ps without a
buffer.

Sign-off's slack check passed on the new base (``signoff run
signoff/polc_top.toml --only slack -j 4 --out build/so-top-slack``, after
``--only slack`` on the partition as signed off into
``build/signoff-partition``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 290 s
   figures: period_ns=0.909 setup_slack_ns=0.023995 hold_slack_ns=0.004831

The strip's slack check, after ``--only slack`` on its partition (which
gave +36.1 ps and +11.1 ps, as its record), passed with setup +18.4 ps and
hold +6.9 ps. Both revisions' worst hold path is the same chain start, from
``scan_in[2]`` to ``u_integrator.ctl_drain[1]/SI``, in both modes. The
port's minimum input delay counts from a register near the mean clock
arrival, which sign-off takes at 348.9 ps in the base, and ``ctl_drain[1]``
on the free registers' tree is clocked at 403.0 ps. The flow's timer gives that path 3.2 ps more than
sign-off, so the routed repair, at 5 ps, left it alone. The next paths, at
+10.7 ps and more, are chain links inside ``u_covariance.u_datapath`` and
``u_integrator`` that the repair brought to its target.

Partition
---------

The partition shares the stitching script, so it was rebuilt from placement
with its chains in runs by gate (``make finish-partition views-partition
THREADS=4``). It ended with 1,974 hold buffers against 1,704, +25.3 ps of
setup and +9.9 ps of hold in the flow, and 14.1 mm of chain wire against
10.2 mm. Its free registers hang on eight taps, one for each half of each
channel, so a run of free registers still crosses taps, and the longer
chains moved its placement. Runs by gate therefore apply to the top alone.
With the final script the partition's rebuild gave a DEF, LEF and Liberty
views equal byte for byte to those signed off, and its chain order is
unchanged.

Margins
-------

The margins were measured against the stage that follows them. In the
base as signed off, the worst hold slack fell from +11.4 ps after the
global route's repair to +1.4 ps on the first extraction, so the 10 ps
margin before routing is used in full. The flow's final figure (+11.6 ps)
and sign-off's (+11.5 ps) differ by 0.1 ps, so the routed margin of 5 ps is
more than the extraction needs, but the routed repair added 329 buffers
before the fix and none after it. With the chains regrouped, a trial with
no margin at the clock tree stage (global routing still at 10 ps) ended
with 1,740 hold buffers against 1,800, and +10.6 ps of hold. That gain is
too small to move the repair's settings, which stay as they were.

Open points
-----------

The SRAM inputs need their buffers. About 1,150 of the remaining 1,800 sit
in front of the write data of the snapshot, state and FIFO SRAMs, whose
50 ps hold time leaves a path of one gate about 10 ps short at FF. The D inputs of
``u_covariance.u_capture`` need theirs because its staging and active
registers sit under different gates. Only a tree that brings those
branches level would remove them.

The new order moves the top's registers in the tree. The flow's figure for
clk_core skew across the hierarchy at SS rose from 72.9 ps to 88.9 ps after
routing (the latest top register from 493.1 ps to 509.2 ps). The project's
own clock tree check, which counts the SRAMs' clock pins too, read 91.9 ps
on the clean run against a limit of 100 ps. On the new base, with the
partition as signed off, ``make clock-tree flat-timing`` on the two
``--only slack`` runs' netlists and parasitics passed:

.. code-block:: text

   clock_tree: SS insertion delay 583.6 ps, limit 595.0 ps, pass
   clock_tree: SS skew 90.8 ps, limit 100.0 ps, pass
   flat_timing: func SS setup WNS 19.9 ps, TNS 0.0 ps, pass
   flat_timing: func FF hold WNS 10.0 ps, TNS 0.0 ps, pass
   flat_timing: shift FF hold WNS 10.0 ps, TNS 0.0 ps, pass

The skew keeps 9.2 ps of its limit, against 8.1 ps on the clean run, and
flat setup is +19.9 ps against +12.2 ps. The same checks on the strip's two
slack runs gave an insertion delay of 578.5 ps and a skew of 86.1 ps at SS
(586.2 ps and 84.2 ps in its record), flat setup of +10.3 ps and flat hold
of +10.3 ps at FF, all passing.

Not run: whole sign-off runs of either revision, the project's other own
checks (utilization, SLVT share, the reset check and the partition's scan
check), and the equivalence of the new top netlist. The strip's
scan-inserted netlist was written again from the new base order and matched
the base's (``make scan-compare-top REVISION=strip``), and ``make
scan-check-top`` passed 8 of 8 chains on the new base and on the strip.
Every top run, the margin trial and the sign-off runs used the partitions'
layouts as signed off.
