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

The block is **not yet signed off**. The partition, `polc_partition`, is
signed off: its whole run of the sign-off command at commit 8a74f07 ended
`SIGNOFF PASS polc_partition: 28 passed`. The top's final whole run, on the
layout of commit add0a3c, passed every check; it ended FAIL only on pending
rows that no longer matched a failure, and on its missing record of main
figures. A run with `--record` is the last step to the top's sign-off. The
project's own checks (flat timing, clock insertion and skew, Vt mix,
utilization) pass on these layouts.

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
| Top setup, func, SS | slack at least 0 | +12.6 ps | final whole sign-off run of the top, layout of add0a3c |
| Top hold, func, FF | slack at least 0 | +11.5 ps | same run |
| Top static IR drop | at most 1.5% | 1.41% | same run |
| Top DRC, LVS | no error beyond a stock block's, no open | pass | same run |
| Flat setup across the hierarchy, func, SS | slack at least 0 | +12.2 ps | `make own-checks` on the partition's run of 8a74f07 and the top's run of add0a3c |
| Flat hold across the hierarchy, func | slack at least 0 | +25.4 ps at SS, +10.0 ps at FF | same |
| clk_core insertion delay, whole hierarchy, SRAM clock pins included | at most 595 ps | 582.9 ps at SS, 440.8 ps at FF | same |
| clk_core skew, whole hierarchy | at most 100 ps | 91.9 ps at SS, 83.0 ps at FF | same |
| SLVT share of cells | at most 35% | 11.9% of the block (top 15.0%, partition 11.1%) | same |
| Outline, width over height | 1.4 | 592.704 by 423.36 um, 1.400 | top floorplan |
| Channels between partitions and spine | at most 12 um | 10.8 um, 10.368 um between north and south | top floorplan |
| Routing layers | partition M1 to M5, top M1 to M7 | held | sign-off routing checks of both levels |
| Testbench coverage | 90% of lines and branches | top 99.5% and 98.9%, partition 100% | `signoff --only coverage`, RTL at b15f427, testbench at 464376a |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 and 16, partition 29 and 17 | `signoff --only mutants`, RTL at b15f427; top with the testbench at 464376a, partition with the partition bench added at c399da1 |
| Scan chains | one per clock domain at least | partition 4, top 8 (one on `clk_link`) | `make scan-check-partition`, `make scan-check-top` |

| Level | Cells at synthesis | Cells after routing | Scan chains |
|---|---|---|---|
| `polc_partition` | 23,805 | 30,041 | 4 of 1,311 or 1,312 flops |
| `polc_top` | 22,278 | 32,580 | 144 on `clk_link`, 3 of about 1,818, 4 of about 5,246 through the partitions |

## Closed and open

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its self-test and five generated test cases
  (`model/`, `tests/cases/`).
- Full-size RTL of both levels, with every SRAM, clock gate and synchronizer
  behind a wrapper (`rtl/`), frozen at b15f427.
- Self-checking testbench with eleven runs, and a partition bench with three
  runs on the partition's own ports, all passing on the RTL (`tb/`).
- Constraints of both levels in the functional and shift modes
  (`constraints/`).
- Both levels from netlist to GDS with scan chains, flow-built clock trunks,
  routing and the partition's views (`flow/`).
- Sign-off of the partition: `SIGNOFF PASS` at commit 8a74f07, with its main
  figures recorded in `runs/signoff.csv`.
- The top's final whole run on add0a3c: timing, IR drop, DRC, LVS, clocks,
  equivalence and gate-level simulation pass.
- Continuous integration: `make ci` passed 9 of 9 steps in 1,100 s on a clean
  clone of commit 1b5691f.
- Scan shift simulation through every chain of both levels (`tests/scan/`).
- The project's own checks of flat timing, clock insertion and skew, SLVT
  share and partition utilization (`checks/`).

Open:

- The top's record of its main figures (`runs/signoff.csv`), which a whole
  run with `--record` writes, and then a whole run that prints `SIGNOFF
  PASS` for the top.
- The clock insertion delay across the hierarchy is 12 ps under its limit at
  SS, and the skew 8 ps. The top's registers are balanced 25 ps later than the
  partition's views ask, because those views under-state the partition's
  clock latency against flat timing.
- About 3,440 of the top's cells are hold buffers, mostly on scan paths,
  from the hold margins of the repair steps. Smaller margins were not tried.
- `make signoff` has not yet been run from a clean checkout, and the strip
  revision has not been started.

Weaknesses found by probes and left as they are: a second draw of mutants
(`--seed 2`) catches only 24 of 30 in the partition, below the bar of 26,
also with the partition bench at c399da1,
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
| `make bench-partition` | The partition bench's runs on the partition's RTL |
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
