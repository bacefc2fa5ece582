# Rosestone-POLC

Rosestone-POLC is the pseudo-open-loop slope synthesis and reconstruction
block of a multi-object adaptive-optics controller. Each frame brings 256
residual wavefront slopes from four sensors on the input link. The block adds
the slopes that the previous commands predict, reconstructs 128 actuator
commands with a double-banked reconstructor, integrates them with a leak and
sends them to the mirror drive. It also accumulates the covariance of a
chosen 64-slope subset for the host's tomographic fit. It is built in ASAP7
at 1.1 GHz as one top level, `polc_top`, holding four copies of one hardened
partition, `polc_partition`, with 61 SRAMs in all.

<img src="doc/images/polc_top_routed.png" alt="Routed top level" width="480">

The block is **not signed off**. The partition, `polc_partition`, is signed
off: its whole run of the sign-off command at commit 8a74f07 ended `SIGNOFF
PASS polc_partition: 28 passed`. The top's first whole run still fails on
static IR drop and LVS at the partition pins, and the flat timing across the
hierarchy misses setup on the POL return. These items are listed below and
in `signoff/pending`.

## Results

The RTL is frozen at commit b15f427 (see below). Each figure names the run
that made it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame period, 8 lanes | at most 2,400 cycles | 2,151 cycles | testbench `+test=workload`, RTL at b15f427 |
| Latency, last slope beat to last command beat | at most 128 cycles | 115 cycles | testbench `+test=latency`, RTL at b15f427 |
| Partition setup, func, SS | slack at least 0 | +28.9 ps | whole sign-off run of the partition at 8a74f07, SIGNOFF PASS |
| Partition hold, func, FF | slack at least 0 | +10.0 ps | same run |
| Partition static IR drop | at most 1.5% | 0.78% | same run |
| Partition DRC, LVS, routing | no error beyond a stock block's | pass | same run |
| Partition utilization | 46% | 45.6% | same run |
| Partition clock, mean arrival and skew | within the top's 595 ps and 100 ps | 286.5 ps and 52 ps at SS | same run |
| Top setup, func, SS | slack at least 0 | +34.7 ps | first whole sign-off run of the top, figures recorded in 916992e |
| Top hold, func, FF | slack at least 0 | +8.7 ps | same run |
| Top static IR drop | at most 1.5% | **3.94%** (VDD), 3.83% (VSS) | same run |
| Top LVS | no open | **464 nets open** at partition pins | same run |
| Flat setup across the hierarchy, func, SS | slack at least 0 | **-215.1 ps** on partition-to-top paths | `make flat-timing` on the partition's sign-off netlist and the top's first routed netlist (6c4511b) |
| Flat hold across the hierarchy, func | slack at least 0 | +10.3 ps at SS, +9.1 ps at FF | same |
| clk_core insertion delay, whole hierarchy | at most 595 ps | 520.1 ps at SS, 383.3 ps at FF | `make clock-tree`, same layouts |
| clk_core skew, whole hierarchy | at most 100 ps | 61.1 ps at SS, 74.7 ps at FF | same |
| SLVT share of cells | at most 35% | 8.2% of the block | `make vt-mix`, same layouts |
| Outline, width over height | 1.4 | 592.704 by 423.36 um, 1.400 | top floorplan |
| Channels between partitions and spine | at most 12 um | 10.8 um, 10.368 um between north and south | top floorplan |
| Routing layers | partition M1 to M5, top M1 to M7 | held | sign-off routing checks of both levels |
| Testbench coverage | 90% of lines and branches | top 99.5% and 98.9%, partition 100% | `signoff --only coverage`, RTL at b15f427, testbench at 464376a |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 and 16, partition 27 and 16 | `signoff --only mutants`, RTL at b15f427, testbench at 464376a |
| Scan chains | one per clock domain at least | partition 4, top 8 (one on `clk_link`) | `make scan-check-partition`, `make scan-check-top` |

| Level | Cells at synthesis | Cells after routing | Scan chains |
|---|---|---|---|
| `polc_partition` | 23,805 | 30,041 | 4 of 1,311 or 1,312 flops |
| `polc_top` | 22,278 | 30,782 | 144 on `clk_link`, 3 of about 1,818, 4 of about 5,246 through the partitions |

## Closed and open

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its self-test and five generated test cases
  (`model/`, `tests/cases/`).
- Full-size RTL of both levels, with every SRAM, clock gate and synchronizer
  behind a wrapper (`rtl/`), frozen at b15f427.
- Self-checking testbench with eleven runs, all passing on the RTL (`tb/`).
- Constraints of both levels in the functional and shift modes
  (`constraints/`).
- Both levels from netlist to GDS with scan chains, flow-built clock trunks,
  routing and the partition's views (`flow/`).
- Sign-off of the partition: `SIGNOFF PASS` at commit 8a74f07, with its main
  figures recorded in `runs/signoff.csv`.
- Continuous integration: `make ci` passed 9 of 9 steps in 1,100 s on a clean
  clone of commit 1b5691f.
- Scan shift simulation through every chain of both levels (`tests/scan/`).
- The project's own checks of flat timing, clock insertion and skew, SLVT
  share and partition utilization (`checks/`).

Open:

- Top static IR drop of 3.94% against its 1.5% share, worst at the FIFO's
  register files. The grid over the spine is being strengthened.
- Top LVS: 464 nets open where the partition's pins have no placed shape in
  the merged GDS.
- Flat setup across the hierarchy: -215 ps on the POL return from the
  partitions into the gather buffer, where the top's hold repair put 11
  buffers on each path against the partition's timing view.
- `scan_out[7:4]` at the top are unconstrained in the top's whole run,
  because the partition views it read were written before the partition's
  scan chains.
- The top's record of its main figures, and its levels check, which needs
  the partition's passing run on the GDS that the top holds.
- `make signoff` has not yet been run from a clean checkout, and the
  testbench has not yet been run on the final netlists outside the sign-off
  command's gate-level check.
- The strip revision has not been started.

Weaknesses found by probes and left as they are: a second draw of mutants
(`--seed 2`) catches only 24 of 30 in the partition, below the bar of 26,
with survivors that change only the timing of buffer fills or no output at
all. Counter wrap at 2^16 and covariance wrap at 2^64 are not exercised.

## RTL freeze

The RTL was frozen at commit b15f427, once the testbench passed every run
and both levels had reached GDS with it. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit.

## Building and testing

You need the machine's installed tools (tools/README.rst names them and
which one runs each step), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | Testbench, coverage and mutants at both levels, synthesis, the partition's flow through global placement, equivalence of the placed netlist, early sign-off of both levels and the floorplan check |
| `make model-check` | Reference model self-test and the generated test vectors |
| `make bench`, `make bench-xcheck` | The testbench's runs on the RTL, and the four-state reset check |
| `make synth` | Synthesis of both levels |
| `make finish-partition`, `make finish-top` | Each level from its netlist to GDS |
| `make views-partition` | The partition's LEF and its Liberty at SS, TT and FF |
| `make signoff` | Every level to GDS, the sign-off command on each, then the project's own checks |
| `make own-checks` | Flat timing, clock insertion and skew, SLVT share and partition utilization |
| `make scan-check-partition`, `make scan-check-top` | Scan shift simulation through every chain |

`build/` holds every generated file and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function, frame schedule and budgets, units, memories, floorplan, clocking and outline |
| doc/interface.rst | Ports of both levels, packets, packet rules and resets |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| runs/runs.rst | The run table and a record of each run that decided something |
| tools/README.rst | The tools, their versions and which one runs each step |
