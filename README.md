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

The block is **signed off** at both levels. `make signoff` on a clean
checkout of commit 04f5fa9 rebuilt both levels to GDS, ran the sign-off
command on each and then the project's own checks, and every one passed:

```
SIGNOFF PASS polc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS polc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

The partition's configuration has since gained a bench on the partition's
own ports, and its whole run on the same layout at commit a6ca0e6 again ended
`SIGNOFF PASS polc_partition: 28 passed`. The run record is
runs/clean-signoff-1.rst. A clean clone of commit 555feda, which adds the
strip revision to the flow, rebuilt both base layouts byte-identical (DEF)
to the signed-off ones.

The second floorplan revision, the strip revision, cedes 17.28 um along the
north edge to the neighboring block. It lays out the same scan-inserted
netlists in a die 406.08 um high and passed a whole sign-off run at each
level (`SIGNOFF PASS polc_partition_strip: 27 passed` and `SIGNOFF PASS
polc_top_strip: 29 passed`, on the flow of commit 95a2866, with `--record`).
Whole runs at commit 555feda then confirmed both and matched their records
(`SIGNOFF PASS polc_partition_strip: 28 passed`, `SIGNOFF PASS
polc_top_strip: 30 passed`).
Its record is runs/strip-revision-1.rst, and you build it with `REVISION=strip`
on any layout or sign-off target.

<img src="doc/images/polc_top-strip_routed.png" alt="Routed top level, strip revision" width="480">

## Results

The RTL is frozen at commit b15f427 (see below). Each figure names the run
that made it. "Clean run" is `make signoff` on the clean checkout of 04f5fa9,
whose layouts are byte-identical (DEF) to those of the partition's run at
8a74f07 and the top's at add0a3c.

| Target | Limit | Result | Run |
|---|---|---|---|
| Frame period, 8 lanes | at most 2,400 cycles | 2,151 cycles, on the RTL and on both levels' final netlists | testbench `+test=workload`; on the netlists, sign-off's gate-level runs in the clean run |
| Latency, last slope beat to last command beat | at most 128 cycles | 115 cycles, on the RTL and on both levels' final netlists | testbench `+test=latency`, as above |
| Partition setup, func, SS | slack at least 0 | +28.9 ps | clean run, SIGNOFF PASS |
| Partition hold, func, FF | slack at least 0 | +10.0 ps | clean run |
| Partition static IR drop | at most 1.5% | 0.78% | clean run |
| Partition DRC, LVS, routing | no error beyond a stock block's | pass | clean run |
| Partition utilization | 46% | 45.58% | clean run, and `make utilization` in it |
| Partition clock, mean arrival and skew | within the top's 595 ps and 100 ps | 286.5 ps and 52 ps at SS | clean run |
| Top setup, func, SS | slack at least 0 | +12.6 ps | clean run, SIGNOFF PASS |
| Top hold, func, FF | slack at least 0 | +11.5 ps | clean run |
| Top static IR drop | at most 1.5% | 1.41% | clean run |
| Top DRC, LVS | no error beyond a stock block's, no open | pass | clean run |
| Flat setup across the hierarchy, func, SS | slack at least 0 | +12.2 ps | own checks in the clean run |
| Flat hold across the hierarchy, func | slack at least 0 | +25.4 ps at SS, +10.0 ps at FF | own checks in the clean run |
| Flat timing in shift mode | slack at least 0 | setup +469.6 ps at SS, hold +10.0 ps at FF | own checks in the clean run |
| clk_core insertion delay, whole hierarchy, SRAM clock pins included | at most 595 ps | 582.9 ps at SS, 440.8 ps at FF | own checks in the clean run |
| clk_core skew, whole hierarchy | at most 100 ps | 91.9 ps at SS, 83.0 ps at FF | own checks in the clean run |
| SLVT share of cells | at most 35% | 11.9% of the block (top 15.0%, partition 11.1%) | own checks in the clean run |
| No control output unknown after reset, four-state | none | pass on both levels' final netlists | `make reset-check` in the clean run |
| Scan shift through every chain | every chain | partition 4 of 4, top 8 of 8 | `make scan-check-partition`, `make scan-check-top` in the clean run |
| Outline, width over height | 1.4 | 592.704 by 423.36 um, 1.400 | top floorplan |
| Die area | at most 250,928 um2 (goal) | 250,927 um2 | clean run |
| Channels between partitions and spine | at most 12 um | 10.8 um, 10.368 um between north and south | top floorplan |
| Routing layers | partition M1 to M5, top M1 to M7 | held | sign-off routing checks of both levels |
| Testbench coverage | 90% of lines and branches | top 99.5% and 98.9%, partition 100% | clean run |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 and 16; partition 27 and 16 by the main bench, 29 and 17 with the partition bench | clean run; the partition's whole run at a6ca0e6 |
| Scan chains | one per clock domain at least | partition 4, top 8 (one on `clk_link`) | `make scan-check-partition`, `make scan-check-top` |

Strip revision, from the whole runs of runs/strip-revision-1.rst (flow of
95a2866) and the project's checks on them:

| Target | Limit | Result |
|---|---|---|
| Partition setup, func, SS, and hold, FF | slack at least 0 | +36.1 ps and +11.1 ps |
| Partition static IR drop | at most 1.5% | 0.59% |
| Partition utilization | at most 54% | 47.6% |
| Top setup, func, SS, and hold, FF | slack at least 0 | +28.2 ps and +9.5 ps |
| Top static IR drop | at most 1.5% | 1.30% |
| Top DRC, LVS | no error beyond a stock block's, no open | pass |
| Die | 592.704 by 406.08 um, at most 240,686 um2 (goal) | 240,685 um2 |
| West, east and south pins and the clock pins, against the base | identical | 134, 132 and 2 identical (`make revision-pins REVISION=strip`) |
| Scan-inserted netlists, against the base | the same | the same, connection by connection (`make scan-compare-partition`, `scan-compare-top`) |
| clk_core insertion delay and skew, whole hierarchy, SS | at most 595 ps and 100 ps | 586.2 ps and 84.2 ps |
| Flat setup and hold across the hierarchy, func | slack at least 0 | +10.3 ps at SS, +9.5 ps hold at FF |
| Frame period and latency on the final netlists | at most 2,400 and 128 cycles | 2,151 and 115 cycles |

| Level | Cells at synthesis | Cells after routing | Scan chains |
|---|---|---|---|
| `polc_partition` | 23,827 | 30,041 | 4 of 1,311 or 1,312 flops |
| `polc_top` | 22,278 | 32,580 | 144 on `clk_link`, 3 of about 1,818, 4 of about 5,246 through the partitions |

## Closed and open

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its self-test and five generated test cases
  (`model/`, `tests/cases/`).
- Full-size RTL of both levels, with every SRAM, clock gate and synchronizer
  behind a wrapper (`rtl/`), frozen at b15f427.
- Self-checking testbench with eleven runs, and a partition bench with four
  runs on the partition's own ports, all passing on the RTL (`tb/`).
- Constraints of both levels in the functional and shift modes
  (`constraints/`).
- Both levels from netlist to GDS with scan chains, flow-built clock trunks,
  routing and the partition's views (`flow/`).
- Sign-off of both levels from a clean checkout (`make signoff` at 04f5fa9),
  with the main figures of each level recorded in `runs/signoff.csv`.
- The project's own checks of flat timing, clock insertion and skew, SLVT
  share, partition utilization, scan shift and the four-state reset check on
  both levels' final netlists (`checks/`, `tests/scan/`, `tests/reset/`).
- Continuous integration: `make ci` passed 9 of 9 steps in 1,175 s on a clean
  clone of commit a53d364 with an empty home folder.

Open:

- The strip revision has not been through `make signoff` on a clean
  checkout. Its layouts come from the flow of 95a2866, which later commits
  leave as it is for the strip.
- In the strip revision the insertion delay across the hierarchy keeps only
  8.8 ps of its limit, and its chains take about three times the base's
  wire, since they keep the base's order.
- Two hazards that the strip met stand in the base too, where they happen not
  to bite: the router may take the top's clock feed from the corner island to
  the spine on low layers (closed off in the strip only, so that the base's
  layout stays as signed off), and the functional case on `scan_en` hides its
  tree's slew from the flow's timer (now repaired on extracted wires at both
  revisions).
- The clock insertion delay across the hierarchy is 12 ps under its limit at
  SS, and the skew 8 ps. The top's registers are balanced 25 ps later than the
  partition's views ask, because those views under-state the partition's
  clock latency against flat timing.
- About 3,440 of the top's cells are hold buffers, mostly on scan paths,
  from the hold margins of the repair steps. Smaller margins were not tried.
- Surviving mutants: 27 in all over both levels and two draws, each judged in
  runs/testbench-mutants.rst. The partition bench catches eight of them. The
  rest change no output at the top's ports, or only the cycle in which an
  output comes, which the specification does not fix. The sign-off command
  counts the partition bench towards the mutant bars but not at a release,
  where the main bench alone catches 27 of 30 of the partition's default
  draw and 24 of 30 of its second.

- The hand-off views (`make handoff`) take the router's extraction, on which
  the clock insertion delay across the hierarchy reads 498.7 ps at SS in the
  base revision, against 582.9 ps on sign-off's parasitics in the clean run.
  Integration's clock figures should come from a sign-off run.

Weaknesses found by probes and left as they are: a second draw of mutants
(`--seed 2`) caught only 24 of 30 in the partition, below the bar of 26,
until the partition bench's `+test=orders` run raised it to 28 of 30 at
commit 4bd112d. Its survivors change only the timing of buffer fills or no
output at all. The 16-bit frame counts wrap in one workload run of 65,552
frames, which passed once but takes 29 minutes and belongs to no bench or
CI step. No covariance command has waited in its queue across that wrap,
and the covariance wrap at 2^64 is not exercised.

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
| `make signoff` | Every level to GDS, the sign-off command on each, then the project's own checks (`SIGNOFF_JOBS` sets the sign-off command's job count, `THREADS` the layout steps', whose results here were all made at 4) |
| `make own-checks` | Flat timing, clock insertion and skew, SLVT share, partition utilization, scan shift of both levels and the four-state reset check on the final netlists |
| `make scan-check-partition`, `make scan-check-top` | Scan shift simulation through every chain |
| `make handoff` | The views that neighbours and chip integration take, for both revisions (`REVISION=base` or `strip` for one), with the top's timing model checked against flat timing at SS, TT and FF |
| `make handoff-clock-tree` | Clock insertion delay and skew across the hierarchy on the hand-off's netlists and parasitics |

`build/` holds every generated file and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function, frame schedule and budgets, units, memories, floorplan, clocking and outline |
| doc/interface.rst | Ports of both levels, packets, packet rules and resets |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| runs/runs.rst | The run table and a record of each run that decided something |
| runs/handoff.rst | The hand-off views, their comparison with flat timing and the figures for integration |
| tools/README.rst | The tools, their versions and which one runs each step |
