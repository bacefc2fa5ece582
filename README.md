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

## Release 1.0

**Release 1.0 is commit 1e43863.** The block is **signed off** at both
levels in both floorplan revisions, at the release bars. `make signoff
THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release` on a clean checkout of
1e43863 rebuilt both levels of both revisions to GDS, ran the sign-off
command with `--release` on all four configurations (nothing pending, and
the partition's own bench not counted) and then the project's own checks on
each revision, and every one passed, in 86 minutes. `make handoff` on the
same checkout then built the views of both revisions, and the top's timing
model agreed with flat timing at SS, TT and FF.

```
SIGNOFF PASS polc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS polc_partition_strip: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
SIGNOFF PASS polc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS polc_top_strip: 31 passed; not applicable: antenna, rebuilt, faults
```

The run record is runs/release-1.0.rst. The commits after 1e43863 change
only documents, records and a timing probe in tools/. Its layouts are byte
for byte those of the clean run at 5da1942 (runs/clean-signoff-2.rst), and
every sign-off figure but the mutant shares and run times is the same.

The second floorplan revision, the strip revision, cedes 17.28 um along the
north edge to the neighboring block. It lays out the base's scan-inserted
netlists in a die 406.08 um high, and its sign-off compares its ports and
logic at both levels, and its pins at the top, with the base's final
layouts. You build one revision with `REVISION=base` or `REVISION=strip` on
any layout or sign-off target, and a plain `make signoff` builds and signs
off both.

<img src="doc/images/polc_top-strip_routed.png" alt="Routed top level, strip revision" width="480">

## Targets and results

The RTL is frozen at commit b15f427 (see below). Every figure in the two
tables comes from the release run at 1e43863: the sign-off command's report
of the configuration named, or the project's own checks on that run's final
netlists and sign-off's parasitics. The hold buffers were counted on the
same layouts in the clean run at 5da1942.

| Target | Limit | Base | Strip |
|---|---|---|---|
| Frame period, 8 lanes, on every level's final netlist | at most 2,400 cycles | 2,151 cycles | 2,151 cycles |
| Latency, last slope beat to last command beat, on every final netlist | at most 128 cycles | 115 cycles | 115 cycles |
| Partition setup, func, SS | slack at least 0 | +30.8 ps | +33.8 ps |
| Partition hold, func, FF | slack at least 0 | +9.2 ps | +9.5 ps |
| Partition static IR drop | at most 1.5% | 0.81% | 0.64% |
| Partition utilization | 46%, and at most 54% in the strip | 45.56% | 47.60% |
| Top setup, func, SS | slack at least 0 | +26.4 ps | +54.5 ps |
| Top hold, func, FF | slack at least 0 | +10.0 ps | +9.1 ps |
| Top static IR drop | at most 1.5% | 1.40% | 1.29% |
| DRC, LVS, routing rules, both levels | no error beyond a stock block's, no open | pass | pass |
| Flat setup across the hierarchy, func, SS | slack at least 0 | +4.5 ps | +21.0 ps |
| Flat hold across the hierarchy, func, SS and FF | slack at least 0 | +26.2 ps and +9.2 ps | +26.8 ps and +9.0 ps |
| Flat timing in shift mode, setup at SS and hold at FF | slack at least 0 | +324.8 ps and +9.2 ps | +368.1 ps and +9.0 ps |
| clk_core insertion delay, whole hierarchy, SRAM clock pins included, SS and FF | at most 595 ps | 550.4 ps and 421.5 ps | 527.0 ps and 401.9 ps |
| clk_core skew, whole hierarchy, SS and FF | at most 100 ps | 85.8 ps and 73.3 ps | 65.2 ps and 70.3 ps |
| SLVT share of cells | at most 35% | 12.8% of the block (top 19.5%, partition 11.2%) | 15.2% (top 30.8%, partition 11.5%) |
| No control output unknown after reset, four-state, final netlists | none | pass | pass |
| Scan shift through every chain | every chain | partition 4 of 4, top 8 of 8 | partition 4 of 4, top 8 of 8 |
| Die | 1.4 wide over high in the base; at most 250,928 and 240,686 um2 (goals) | 592.704 by 423.36 um, 250,927 um2 | 592.704 by 406.08 um, 240,685 um2 |
| Netlists and pins against the base | the same logic and ports; pins but the north scan pins identical | not applicable | frozen check passes at both levels; north pins moved with the edge (`make revision-pins`) |
| Power at the workload, top with its four partitions | none (estimate, see below) | 429.3 mW | 429.8 mW |
| Testbench coverage | 90% of lines and branches | top 99.5% and 98.9%, partition 100% | the same |
| Mutants caught, default draw, at the release (main bench only) | 26 of 30, 14 of 20 in control | top 30 and 16, partition 27 and 16 | the same |

Power is an upper estimate. Sign-off adds the specification's figure for
each SRAM to the power in the SRAM's own Liberty view, so every SRAM is
counted twice, and the static IR drops rest on that power. The integration
notes break the power down (section "Power"). The kit's SRAM models have
typical timing only. The frame
and latency lines of the gate-level runs are in runs/netlist-figures.txt
(written by `make netlist-figures`). The channels between the partitions and
the spine are 10.8 um, and 10.368 um between north and south partitions
(floorplan), within 12 um. Both levels keep to M1 to M5 and M1 to M7.

| Level | Cells at synthesis | Cells after routing, base and strip | Hold buffers, base and strip | Scan chains |
|---|---|---|---|---|
| `polc_partition` | 23,827 | 30,092 and 30,425 | not counted | 4 of 1,311 or 1,312 flops |
| `polc_top` | 22,278 | 29,380 and 29,239 | 1,639 and 1,598 | 144 on `clk_link`, 3 of about 1,818, 4 of about 5,246 through the partitions |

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
- Both levels of both revisions from netlist to GDS with scan chains,
  flow-built clock trunks, routing and the partition's views (`flow/`). The
  strip revision reads the base's scan-inserted netlists.
- Release 1.0 at commit 1e43863: sign-off of all four configurations at the
  release bars from one clean checkout (`make signoff
  SIGNOFF_FLAGS=--release`), the project's own checks on both revisions and
  the hand-off views of both, from the same checkout (runs/release-1.0.rst).
  The main figures of each configuration are recorded in `runs/signoff.csv`,
  and the strip's netlists and pins are judged against the base by the
  frozen check.
- Clock insertion delay across the hierarchy, from 582.9 and 586.2 ps to
  550.4 and 527.0 ps at SS (runs/clock-insertion.rst), and the top's hold
  buffers, from 4,720 to 1,639 in the base (runs/top-hold-repair.rst).
- The clock feed's corridor in both revisions, so that no rebuild can route
  the feed from the corner island on low layers.
- The project's own checks of flat timing, clock insertion and skew, SLVT
  share, partition utilization, scan shift, the four-state reset check and
  the strip's north pins on both revisions' final netlists (`checks/`,
  `tests/scan/`, `tests/reset/`).
- The hand-off views of both revisions (`make handoff`, runs/handoff.rst),
  with the top's timing model within 1 ps of flat timing at every corner,
  and the integration notes (doc/integration.rst) on the release run.
- Continuous integration: `make ci` passed 11 of 11 steps on clean clones
  with an empty home folder, in 1,677 s at commit 5da1942 and in 1,266 s at
  791c25b, after which only this file and runs/release-1.0.rst changed.

Open:

- The hand-off's timing model and the integration notes' second clock table
  take the router's extraction, on which the insertion delay reads 65 to
  75 ps earlier at SS than on sign-off's parasitics, since sign-off reads the
  wide clock trunk wires at their normal width. Both sets of figures are
  given in doc/integration.rst.
- Flat setup across the hierarchy in the base keeps 4.5 ps, on a lane sum
  path inside `u_partition_0`, against 26.5 to 35.6 ps for the same path in
  the other three copies. The router's timer counts two inputs of each of
  the path's three full adders as switching together in that copy, which
  adds 9 to 10 ps to each arc; with that term off, all four copies read
  37.2 ps and the design's worst flat setup 26.2 ps (a probe described in
  tools/README.rst). The flat timing check keeps the term.
- Hold at FF keeps 9 to 10 ps at every level and revision, just above the
  repair margins, and the top's hold repair still places about 1,600
  buffers, most of them before SRAM inputs, whose hold time is 50 ps.
- Surviving mutants: each judged in runs/testbench-mutants.rst. The
  partition bench catches eight of them. The rest change no output at the
  top's ports, or only the cycle in which an output comes, which the
  specification does not fix. At the release, which does not count the
  partition bench, the main bench alone caught 27 of 30 of the partition's
  default draw and 16 of 20 in its control logic.

Weaknesses found by probes and left as they are: a second draw of mutants
(`--seed 2`) catches 28 of 30 in the partition with the partition bench's
`+test=orders` run (24 without it). Its survivors change only the timing of
buffer fills or no output at all. The 16-bit frame counts wrap in one
workload run of 65,552 frames, which passed once but takes 29 minutes and
belongs to no bench or CI step. No covariance command has waited in its
queue across that wrap, and the covariance wrap at 2^64 is not exercised.
The partition registers its reset once more, so a beat offered to a
partition in the first cycle after its reset ends would probably be
dropped; the top never offers one then, and no test covers it.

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
| `make ci` | Testbench, coverage and mutants at both levels, synthesis, the partition's flow through global placement, equivalence of the placed netlist, early sign-off of both levels in both revisions and the floorplan check |
| `make model-check` | Reference model self-test and the generated test vectors |
| `make bench`, `make bench-xcheck` | The testbench's runs on the RTL, and the four-state reset check |
| `make bench-partition` | The partition bench's runs on the partition's RTL |
| `make synth` | Synthesis of both levels |
| `make finish-partition`, `make finish-top` | Each level from its netlist to GDS |
| `make views-partition` | The partition's LEF and its Liberty at SS, TT and FF |
| `make signoff` | Every level of both revisions to GDS, the sign-off command on all four configurations, then the project's own checks on each revision; `REVISION=base` or `strip` does one (`SIGNOFF_JOBS` sets the sign-off command's job count, `THREADS` the layout steps', whose results here were all made at 4; `SIGNOFF_FLAGS=--release` judges the release bars) |
| `make own-checks` | Flat timing, clock insertion and skew, SLVT share, partition utilization, scan shift of both levels, the four-state reset check and, in the strip, the north pins, on the final netlists of one revision |
| `make netlist-figures` | The testbench's frame and latency figures from sign-off's gate-level runs of every final netlist, into runs/netlist-figures.txt |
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
| doc/integration.rst | Integration notes for the neighboring blocks and chip integration: outline, pins, supplies, clocks, port timing, resets and power of both revisions |
| runs/handoff.rst | The hand-off views, their comparison with flat timing and the figures for integration |
| tools/README.rst | The tools, their versions and which one runs each step |
