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

<img src="doc/images/polc_top_spares.png" alt="Top level of release 1.2, the spare-cell pool in green" width="480">

## Release 1.3

**Release 1.3 is commit eb61460.** It makes STATUS field 14
(`commands_saturated`) hold 65,535 from the command beat that would take it
past 65,535, where releases 1.1 and 1.2 wrap it at 2^16 (interface
specification, STATUS fields). It is a metal-only change at the top of both
revisions, made from release 1.2's spares: 21 spares of four clusters near
the counter are rewired, and no cell is added, removed, moved or resized at
either level. The overflow is found by lookahead over the counter's upper
bits, in parallel with its carry chain. The 49 changed nets are routed on
M2 to M4 with every other net held as released, and M7 and V6 and above
stay as released. M5, M6, V4 and V5 lose the released wiring of the hold
enable, which a strong spare now drives, and in the strip M5 and V4 also
that of four nets that carry the counter's state only on M5 there. The
partition is release 1.2's. The specification (section Saturating command
count) gives the mapping, the masks and the size bound, and runs/eco2.rst
records the ECO.

<img src="doc/images/polc_top_eco2.png" alt="Release 1.3 around the counter: taken spares in red, the counter's registers in orange, the changed wiring in blue, the remaining pool in green" width="480">

`make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release` on a clean
checkout of eb61460 rebuilt releases 1.0 to 1.2's layouts of both levels
and revisions, found all 69 of their databases, netlists and views equal to
the released ones (`spares/released.sha256`, GDS write dates aside), patched
both tops, signed off the two spared partitions and the two patched tops at
the release bars, ran the project's own checks on both revisions and
compared the two revisions' patches connection by connection, and every one
passed, in 108 minutes. `make handoff` on the same checkout then built
release 1.3's views of both revisions with the list of spares left and of
masks changed, with the top's timing model within 5 ps of flat timing at
SS, TT and FF (runs/release-1.3.rst).

```
release_checksums: PASS (69 files)
SIGNOFF PASS polc_partition_strip_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS polc_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS polc_top_strip_eco2: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS polc_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
patch_compare: PASS (21 spares and 4 moved pins alike in base, strip)
```

The frozen checks found ports, pins, outline, placement, base layers, clock
tree and the masks M7 and V6 as in release 1.2, with 49 nets rerouted
against the bound of 49. Top setup at SS is +23.2 ps in the base and +43.4
ps in the strip (+26.6 and +47.7 ps in release 1.2); hold at FF, IR drop
and power are release 1.2's. The counter's next state is checked over every
input on the patched netlists (tests/saturation/cone_check.py). The later
commits add the trace of the counter's carry path (`make
saturation-trace`) and the latency-path study (runs/latency-path.rst), and
otherwise change documents and comments only; `make signoff` at them builds
the same release. `make handoff` writes release 1.3's views, and `make
handoff HANDOFF_RELEASE=1.2` (or 1.1, 1.0) an earlier release's.

## Release 1.2

**Release 1.2 is commit fd7367a.** It adds a pool of spare cells to the
partition and the top of both revisions, as a base-layer ECO on the released
layouts (release 1.0's partition, release 1.1's ECO'd top), so that a change
found after the base layers are made can be made in metal alone. Each
partition gets 540 cells, 456 spares in 36 general and 12 arithmetic
clusters with 84 tie cells, and each top 516, 440 spares with 76 tie cells:
inverters and buffers, NAND and NOR, AND-OR and OR-AND, XOR, full adders,
majority cells and the flip-flops that each level uses. Their inputs are
tied low, their outputs open, their flip-flops on no clock tree and no scan
chain, and every one carries `dont_touch` in the database and a name that
starts with `spare_`. No released cell moves, is removed or resized, and the
abstract, pins, outline and clock trees stay as released. Both revisions
hold the same spares, each placed by its own floorplan. The specification
(section Spare-cell pool) gives the mix, the size, the reach limits and the
ECO's size bounds, and runs/spares.rst records the ECO.

`make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release` on a clean
checkout of fd7367a rebuilt releases 1.0 and 1.1's layouts of both levels
and revisions, found all 41 of their databases, netlists and views equal to
the released ones (`spares/released.sha256`, GDS write dates aside), added
the pool to all four layouts, signed off the four spared configurations at
the release bars, ran the project's own checks on both revisions and
compared the two revisions' spares, and every one passed, in 114 minutes.
`make handoff` on the same checkout then built release 1.2's views of both
revisions with each level's list of spares, with the top's timing model in
agreement with flat timing at SS, TT and FF (runs/release-1.2.rst).

```
SIGNOFF PASS polc_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS polc_partition_strip_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS polc_top_spares: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS polc_top_strip_spares: 31 passed; not applicable: antenna, rebuilt, faults
```

The commits up to 7462304 changed only documents, records and the pictures.
Release 1.3 rebuilds release 1.2's spared layouts and views and finds them
equal to their checksums before it patches the tops. To rebuild release 1.2
alone, check out fd7367a and run `make signoff`; at later commits `make
signoff-all` signs off its four configurations with the others, and `make
handoff HANDOFF_RELEASE=1.2` writes its views.

<img src="doc/images/polc_partition_spares.png" alt="Partition of release 1.2, the spare-cell pool in green" width="400">

## Release 1.1

Release 1.1 is commit 4751f77. It fills STATUS fields 14
(`commands_saturated`) and 15 (`latency_max`) as a functional ECO on both
revisions' released top layouts: 104 registers and 428 other cells (429 in
the strip revision) in free sites, with no released cell moved, removed or
resized (runs/eco1.rst). The RTL change, the reference model's and the
bench's are patches in `eco/`, which `make` applies to a copy. Its release
run signed off all six configurations of releases 1.0 and 1.1 at the release
bars from one clean checkout (runs/release-1.1.rst). Release 1.2 rebuilds
its ECO'd tops byte for byte and adds the pool to them. To rebuild release
1.1 alone, check out 4751f77 and run `make signoff`; `make signoff-all` at
release 1.2 signs off its configurations and release 1.0's too, and `make
handoff HANDOFF_RELEASE=1.1` writes its views.

<img src="doc/images/polc_top_eco1.png" alt="ECO'd top level, the ECO's cells in red" width="480">

## Release 1.0

Release 1.0 is commit 1e43863, signed off at the release bars at all four
configurations from one clean checkout (runs/release-1.0.rst). Its RTL, its
flow and its databases are unchanged in releases 1.1 and 1.2: `make signoff`
rebuilds them byte for byte before the ECOs run on them, `make signoff-all`
signs them off again, and `make handoff HANDOFF_RELEASE=1.0` writes its
views. To rebuild it alone, check out 1e43863 and run `make signoff`.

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
tables is release 1.3's and comes from the release run at eb61460
(runs/release-1.3.rst): the sign-off command's report of the configuration
named (`polc_partition_spares`, `polc_top_eco2` and their strip twins), or
the project's own checks on that run's final netlists and sign-off's
parasitics, unless the row names release 1.2's run at fd7367a
(runs/release-1.2.rst). The development build's runs (runs/eco2.rst) gave
the same figures on byte-identical layouts. Releases 1.0 to 1.2's
own figures are in runs/release-1.0.rst to runs/release-1.2.rst. The hold
buffers were counted on release 1.0's layouts in the clean run at 5da1942.

| Target | Limit | Base | Strip |
|---|---|---|---|
| Frame period, 8 lanes, on every level's final netlist | at most 2,400 cycles | 2,151 cycles | 2,151 cycles |
| Latency, last slope beat to last command beat, on every final netlist | at most 128 cycles | 115 cycles | 115 cycles |
| Partition setup, func, SS | slack at least 0 | +30.8 ps | +33.7 ps |
| Partition hold, func, FF | slack at least 0 | +9.2 ps | +9.5 ps |
| Partition static IR drop | at most 1.5% | 0.81% | 0.64% |
| Partition utilization | 46%, and at most 54% in the strip | 45.69% | 47.74% |
| Top setup, func, SS | slack at least 0 | +23.2 ps | +43.4 ps |
| Top hold, func, FF | slack at least 0 | +10.0 ps | +9.1 ps |
| Top static IR drop | at most 1.5% | 1.40% | 1.29% |
| DRC, LVS, routing rules, both levels | no error beyond a stock block's, no open | pass | pass |
| Flat setup across the hierarchy, func, SS | slack at least 0 | +4.5 ps | +20.4 ps |
| Flat hold across the hierarchy, func, SS and FF | slack at least 0 | +26.2 ps and +9.1 ps | +26.8 ps and +9.0 ps |
| Flat timing in shift mode, setup at SS and hold at FF | slack at least 0 | +324.8 ps and +9.1 ps | +325.8 ps and +9.0 ps |
| clk_core insertion delay, whole hierarchy, SRAM clock pins included, SS and FF | at most 595 ps | 550.5 ps and 421.5 ps | 527.0 ps and 401.9 ps |
| clk_core skew, whole hierarchy, SS and FF | at most 100 ps | 85.8 ps and 73.3 ps | 65.2 ps and 70.2 ps |
| SLVT share of cells | at most 35% | 12.8% of the block (top 19.2%, partition 11.2%) | 15.2% (top 30.2%, partition 11.5%) |
| No control output unknown after reset, four-state, final netlists | none | pass | pass |
| Scan shift through every chain | every chain | partition 4 of 4, top 8 of 8 | partition 4 of 4, top 8 of 8 |
| Die | 1.4 wide over high in the base; at most 250,928 and 240,686 um2 (goals) | 592.704 by 423.36 um, 250,927 um2 | 592.704 by 406.08 um, 240,685 um2 |
| North pins against the base | moved with the edge, the other edges' pins kept | not applicable | pass (`make revision-pins`) |
| Spare ECO against the released layouts (release 1.2; the partition's figures are also the release 1.3 run's) | ports, pins, outline, placement, clock tree and logic kept but the pool; the specification's size bounds | frozen check passes at both levels; partition 540 cells added, none moved, removed or resized, 146 nets rerouted (at most 540 and 500); top 516 and 194 (at most 516 and 460) | the same; partition 540 and 152; top 516 and 120 |
| Metal-only ECO against release 1.2's top (release 1.3) | ports, pins, outline, placement, base layers, clock tree, M7 and V6 and above kept; no cell added, removed, resized or moved; at most 49 nets rerouted | frozen check passes; 0, 0, 0, 0 cells; 49 nets rerouted | the same; 49 nets rerouted |
| Final netlists against the logic | equivalent | partition: equiv passes against the released reference; top: equiv against release 1.1's reference with the same patch, rtl against the RTL with both releases' patches | the same |
| Spare reach, 95th percentile and largest, general kinds and `fa`, `maj` | 25 and 60 um (top 25 and 80 um), 15 and 30 um | partition (release 1.2's run) 19.2 and 39.3 um, 11.8 and 16.0 um; top, the pool left after release 1.3, 16.7 and 46.4 um, 12.0 and 18.8 um | partition 19.2 and 45.4 um, 12.3 and 16.8 um; top 19.3 and 42.2 um, 11.1 and 17.7 um |
| Spares of both revisions | the same instances, cells and ties, and the same patch | pass at both levels (`make spare-compare-levels`, release 1.2's run); release 1.3's 21 taken spares, 4 moved pins and 83 changed connections alike, 419 spares left at the top (`make saturation-compare`) | |
| Released databases rebuilt | byte for byte, GDS write dates aside | 69 of 69 files of releases 1.0 to 1.2, both revisions (`make release-checksums`) | |
| Power at the workload, top with its four partitions | none (estimate, see below) | 429.4 mW | 430.0 mW |
| Testbench coverage | 90% of lines and branches | top 99.5% and 99.0%, partition 100% | the same |
| Mutants caught, default draw, at the release (main bench only) | 26 of 30, 14 of 20 in control | top 30 and 16, partition 27 and 16 | the same |

Power is an upper estimate. Sign-off adds the specification's figure for
each SRAM to the power in the SRAM's own Liberty view, so every SRAM is
counted twice, and the static IR drops rest on that power. The integration
notes break the power down (section "Power"). The kit's SRAM models have
typical timing only. The frame
and latency lines of the gate-level runs of releases 1.0 and 1.1 are in
runs/netlist-figures.txt (written by `make netlist-figures`), and release
1.2's sign-off runs give the same figures. The channels between the partitions and
the spine are 10.8 um, and 10.368 um between north and south partitions
(floorplan), within 12 um. Both levels keep to M1 to M5 and M1 to M7.

| Level | Cells at synthesis | Cells after routing, base and strip | Hold buffers, base and strip | Scan chains |
|---|---|---|---|---|
| `polc_partition` | 23,827 | 30,092 and 30,425, and 30,632 and 30,965 with the pool | not counted | 4 of 1,311 or 1,312 flops |
| `polc_top` | 22,278 | 29,380 and 29,239, 29,912 and 29,772 with release 1.1's ECO, and 30,428 and 30,288 with the pool | 1,639 and 1,598 | 144 on `clk_link`, 3 of about 1,818, 4 of about 5,246 through the partitions |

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
- Release 1.1 at commit 4751f77: sign-off of all six configurations at the
  release bars from one clean checkout, the own checks on both revisions'
  released and ECO'd designs and release 1.1's hand-off views, from the
  same checkout (runs/release-1.1.rst).
- STATUS fields 14 and 15 (release 1.1): specified in the interface
  specification, counted by the reference model (field 14), checked by the
  bench against the model and the measured latencies with and without
  backpressure (runs/eco1-bench.rst), and built as an ECO on both
  revisions' released tops, signed off with their frozen layouts, size goals
  and the own checks (runs/eco1.rst).
- Power read correctly: the top's macro power holds the four partitions
  besides its SRAMs, and sign-off counts each SRAM twice, so power and the
  IR drops are upper estimates; the integration notes break the power down
  (`make power-breakdown`).
- When a partition first takes a transfer after its reset, stated in the
  interface specification, tested at the partition's ports by the partition
  bench's `+test=release` run, and watched in every run of `make bench` by a
  monitor bound into each partition (runs/partition-reset.rst).
- Release 1.2 at commit fd7367a: sign-off of the four spared configurations
  at the release bars from one clean checkout, with releases 1.0 and 1.1's
  databases rebuilt and found equal to the released ones, the own checks on
  both revisions' spared designs and release 1.2's hand-off views, from the
  same checkout (runs/release-1.2.rst).
- The spare-cell pool of release 1.2 (runs/spares.rst): specified with its
  mix, size, reach limits and the ECO's size bounds (specification, section
  Spare-cell pool), added by `spares/spares.tcl` to the partition and the
  top of both revisions, the spared partition's views written again with its
  abstract equal to the released LEF byte for byte, and signed off with
  frozen checks against the released layouts and the size goals. The
  project checks the pool's reach on each layout (`make spare-reach`), the
  two revisions' spares against each other (`make spare-compare`) and the
  rebuilt releases 1.0 and 1.1 against their checksums (`make
  release-checksums`); each was seen to fail on bad inputs
  (runs/spare-checks.rst). The hand-off of release 1.2 lists each level's
  spares for the next change.
- Continuous integration: `make ci` runs its 17 steps in three lanes side by
  side, and passed all 17 on a clean clone of fd7367a with an empty home
  folder in 687 s, while the release run built its layouts beside it, and
  in 699 s at 7b99fe2, after which only this file changed, against 1,608 s
  for release 1.1's 13 serial steps. It adds the early
  sign-off of the four spare-pool configurations. Release 1.3 adds four
  steps (its bench on the patched copy, both patched tops' lock and early
  checks, and the saturation self-test), and 21 of 21 passed on a clean
  clone of 18c125c with an empty home folder in 1,657 s, beside the two
  recording sign-off runs of release 1.3, in 1,066 s at 1c1b563 with
  the machine to itself, in 1,143 s at 552799d, after the release run
  and the trace target, and in 796 s at d1c886c, after the latency-path
  study and its documents, and in 803 s at 5089b30, after its section on a
  cut frame's own slope beats and their documents, after which only this
  file changed.

- Release 1.3's saturating field 14 (runs/eco2.rst, runs/saturation-bench.rst):
  the interface rule at the boundary, the RTL, model and bench patches in
  `eco/saturation`, a bench run that takes the field past 65,535 by traffic
  and fails on six faulty copies of the RTL (`make
  saturation-bench-selftest`), the mapping onto 21 spares read against the
  interface and the netlists by a reviewer with no part in it (design review,
  row 21), the metal-only ECO on both revisions' release 1.2 tops with every
  other net held (`make saturation-top`), its sign-off configurations with
  frozen base layers and masks and the size goals, whole development
  sign-off runs and every own check on both revisions, and the comparison of
  both revisions' patches connection by connection (`make
  saturation-compare`), each new check seen to fail on bad copies (`make
  patch-checks-selftest`).
- Release 1.3 at commit eb61460: sign-off of the two spared partitions and
  the two patched tops at the release bars from one clean checkout, with
  releases 1.0 to 1.2's 69 files rebuilt and found equal to the released
  ones, the own checks and the patch comparison on both revisions and
  release 1.3's hand-off views, from the same checkout (runs/release-1.3.rst).
- `make signoff` builds release 1.3: releases 1.0 to 1.2 rebuilt and their
  69 files checked against `spares/released.sha256` (release 1.2's spared
  layouts and views added), both tops patched, the spared partitions and
  patched tops signed off and the own checks run on both revisions.
- `make -n` no longer shows the base's scan netlists out of date: the place
  step writes its chain order before its database, and its files are now
  one group of targets.
- The latency path measured stage by stage on releases 1.0 and 1.3's RTL
  (runs/latency-path.rst, `python3 runs/latency-path/study.py`, on the RTL
  of 1f1346d), and the specification's latency table and the bound's
  conditions (section Latency path) set from it: the slope-beat rate, the
  frame behind a frame cut short and the cut frame's own slope beats, and
  the packets that count as configuration. The interface specification
  states, as the RTL has them, the link sender's withdrawn offers, the
  clocks' slower periods, when a STATUS reply stops being pending, when a
  command leaves the covariance queue, where a waiting header stays at a
  link reset, the zero bits of every output header, the covariance's
  definition and the reset at power-up; the integration notes give the
  link-side scan ports' budget.

Open:

- Release 1.3 reroutes the hold enable of the counter's bits 3 to 15, whose
  released wiring on M5 and M6 comes off, and in the strip four nets whose
  released wiring on M5 comes off, so only M7, V6 and above are held whole.
  Every other net keeps its released wiring on every layer.
- Sign-off's bench run of release 1.3 passes 65,535 once, from 65,535 itself.
  A beat that passes it from below runs only in the self-test's second
  crossing on the RTL, so sign-off's gate-level runs and mutants would not
  see a counter that holds only once it reads 65,535; the next-state check
  of the patched netlists covers that case.
- The review of release 1.3's mapping read it after the first runs of the
  ECO, not before them, and before the first sign-off runs.
- Release 1.3's patch costs the counter's carry path 4.6 ps of setup in
  each revision on the router's extraction (+7.3 to +2.7 ps in the base,
  +24.3 to +19.8 ps in the strip; the top's setup at sign-off went from
  +26.6 to +23.2 and +47.7 to +43.4 ps). `make saturation-trace` puts it in
  the data path: rerouted register outputs and a lookahead net couple 0.1 to 0.3 fF onto
  two to four of the chain's nets, whose stages and the next ones are up to
  1.2 ps slower (runs/eco2.rst, section The ECO step). It is a cost of routing
  the changed nets beside the chain, and is left as it is.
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
  default draw and 16 of 20 in its control logic. In a second draw on the
  ECO configuration (25 of 30), one survivor lies in the new logic: the
  latency monitor's guard against a frame leaving with none in flight,
  which no input can reach.
- The 104 registers of release 1.1 are on no scan chain, so that the
  released chains and patterns stand; scan does not reach their faults.
- The equivalence reference of release 1.1 is the released synthesized
  netlist with the ECO's edits, not a plain synthesis of the patched RTL,
  which maps the covariance multipliers anew so that sign-off's equivalence
  check leaves 192 of their registers undecided. Sign-off's rtl check
  compares the ECO netlists with the patched RTL itself, with those
  multipliers resting on random runs as in release 1.0.
- Field 15's lower bound is checked only on frames whose slope beats the
  bench paces, and its bounds are one cycle apart; the wrap of field 14
  runs only as a one-off run outside the run list (runs/eco1-bench.rst);
  that wrap is release 1.1's and 1.2's behaviour, which release 1.3 replaces.
- `make signoff-all`, which signs off releases 1.0 to 1.2's ten
  configurations before release 1.3's four, was not run at release 1.3; the
  release run rebuilt those releases' layouts and found them equal to the
  checksums, and their own release runs signed them off.
- CI runs the ECO configurations' lock, design and bench, not their coverage
  and mutants, which the sign-off runs judge, and the spare and patched
  configurations' lock and early checks on the released placement and
  synthesized netlist, since CI builds no spared or patched layout.
- The top's 134 port buffers at the die's west and east edges and in its
  south corner stand in full rows of their own, so no spare fits beside
  them. They are left out of the top's reach, and their nearest spares stand
  at the spine's edge, about 250 um away.
- The pool's reach is measured between cell centres, not along routes, and
  a general cluster's two tie cells carry 8 and 20 inputs in the partition
  (11 and 19 at the top), since the kinds are shared out in order.
- The own clock tree and scan shift checks leave out flip-flops by their
  `spare_` names, so a register misnamed so would escape them.
- Behind a frame cut short, a frame whose first slope beat comes soon after
  its header waits for the header's take, 10 cycles after the header reaches
  the input buffer's head, and keeps that wait where its beats come 23 or 24
  link cycles apart at the rated clock periods (129 cycles) or exactly 32
  core cycles apart with a slower link clock (129 cycles with 1,818 ps, 130
  with 2,424 ps); with every beat 24 link cycles apart at the rated periods
  it took at most 114. Slope beats of the cut frame itself that came less
  than 32 core cycles apart add at most their shortfall to the frame behind
  it, which took up to 959 cycles behind 31 beats sent back to back
  (runs/latency-path.rst). The specification's bound leaves such frames out,
  as it does beats faster than the sensor rate; the design does not prevent
  either. The bound's conditions rest on sampled cases at three link
  periods, not on a proof.

Weaknesses found by probes and left as they are: a second draw of mutants
(`--seed 2`) catches 28 of 30 in the partition with the partition bench's
`+test=orders` run (24 without it). Its survivors change only the timing of
buffer fills or no output at all. The 16-bit frame counts wrap in one
workload run of 65,552 frames, which passed once but takes 29 minutes and
belongs to no bench or CI step. No covariance command has waited in its
queue across that wrap, and the covariance wrap at 2^64 is not exercised.
The partition entry monitor binds into the design, which sign-off's bench
may not do, so only the project's own `make bench` carries it.

## RTL freeze

The RTL was frozen at commit b15f427, once the testbench passed every run
and both levels had reached GDS with it, and `rtl/` is locked as released in
release 1.0. A change after release is a patch in `eco/` on a copy of the
sources, made on the released databases by an ECO, as release 1.1 is.
Release 1.2 changes no logic: its pool adds cells whose outputs drive
nothing. Release 1.3's change is a patch in `eco/saturation`, applied after
release 1.1's, and made in metal on release 1.2's spares.

## Building and testing

You need the machine's installed tools (tools/README.rst names them and
which one runs each step), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | Testbench, coverage and mutants at both levels, the bench of releases 1.1 and 1.3 on their patched copies, the saturation self-test, the bench's own runs with the partition entry monitor, synthesis, the partition's flow through global placement, equivalence of the placed netlist, early sign-off of both levels in both revisions, with and without the spare-cell pool, and of both patched tops, and the floorplan check, in three lanes side by side with each step's output in `build/ci/` |
| `make model-check` | Reference model self-test and the generated test vectors |
| `make bench`, `make bench-xcheck` | The testbench's runs on the RTL, and the four-state reset check |
| `make bench-partition` | The partition bench's runs on the partition's RTL |
| `make synth` | Synthesis of both levels |
| `make finish-partition`, `make finish-top` | Each level from its netlist to GDS |
| `make views-partition` | The partition's LEF and its Liberty at SS, TT and FF |
| `make signoff` | Release 1.3: every level of both revisions to GDS, the ECO on both tops and the spare-cell pool on all four layouts as released, the check of those databases against `spares/released.sha256`, the saturating field's metal-only ECO on both tops, the sign-off command on the two spared partitions and the two patched tops, the project's own checks on both revisions and the comparison of both revisions' patches; `REVISION=base` or `strip` does one revision without the two comparisons (`SIGNOFF_JOBS` sets the sign-off command's job count, `THREADS` the layout steps', whose results here were all made at 4; `SIGNOFF_FLAGS=--release` judges the release bars) |
| `make signoff-all` | The same, with releases 1.0 to 1.2's ten configurations signed off first and their own checks |
| `make saturation-top`, `make own-checks-saturation`, `make saturation-compare`, `make saturation-pictures` | One revision's patched top in `build/eco2/pnr`, the own checks with the remaining pool's reach on it, both revisions' patches compared connection by connection, and pictures of both patched tops |
| `make saturation-bench-selftest`, `make patch-checks-selftest` | The saturation run on the patched RTL and six faulty copies, and the patch checks on bad copies of the patched netlists |
| `make spares-layouts`, `make signoff-spares`, `make own-checks-spares` | One revision's spared layouts in `build/spares/pnr`, their sign-off, and the own checks with the spare reach on them |
| `make spare-compare-levels`, `make spares-pictures` | Both revisions' spares compared at each level, and pictures of the four spared layouts |
| `make own-checks` | Flat timing, clock insertion and skew, SLVT share, partition utilization, scan shift of both levels, the four-state reset check and, in the strip, the north pins, on the final netlists of one revision |
| `make netlist-figures` | The testbench's frame and latency figures from sign-off's gate-level runs of every final netlist, into runs/netlist-figures.txt |
| `make scan-check-partition`, `make scan-check-top` | Scan shift simulation through every chain |
| `make eco-source`, `make eco-synth`, `make eco-reference` | Release 1.1's patched copy of the RTL, model, bench and vectors in `build/eco/source`, its synthesis, and the equivalence reference (the released synthesized netlist with the ECO's edits) |
| `make eco-top` | The ECO on one revision's released top, into `build/eco/pnr` (`REVISION=strip` for the strip) |
| `make signoff-eco`, `make own-checks-eco` | The sign-off command on one revision's ECO'd top, and the project's own checks on it |
| `make eco-pictures` | Pictures of both ECO'd tops with the ECO's cells marked |
| `make handoff` | Release 1.2's views that neighbours and chip integration take, for both revisions, with each level's list of spares (`REVISION=base` or `strip` for one, `HANDOFF_RELEASE=1.1` or `1.0` for the earlier releases' views), with the top's timing model checked against flat timing at SS, TT and FF |
| `make handoff-clock-tree` | Clock insertion delay and skew across the hierarchy on the hand-off's netlists and parasitics |
| `make spare-reach` | Distance from the logic of one spared layout in `build/spares/pnr` to the nearest spare of each kind, against the reach limits (`SPARE_LEVEL=polc_partition` or `polc_top`, `REVISION`, `SPARE_REACH_GENERAL_P95` and the like) |
| `make spare-compare` | The spare pools of both revisions at one level, which must match spare by spare and pin by pin, with every spare's inputs on its cluster's tie nets and its outputs open |
| `make release-checksums` | The released databases, netlists and views of releases 1.0 and 1.1 against spares/released.sha256, byte for byte but for the GDS write dates (`RELEASE_ROOT` names another build's project root) |
| `make spare-checks-selftest` | The three checks above on synthetic spare pools and altered copies of the released layouts, each expected to pass or fail (`SPARES_TEST_RELEASE` names the release build) |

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
| runs/eco1.rst | Release 1.1's ECO: its edits, its sign-off and what failed on the way |
| runs/eco1-bench.rst | STATUS fields 14 and 15 in the testbench |
| runs/release-1.3.rst, runs/release-1.2.rst, runs/release-1.1.rst, runs/release-1.0.rst | The release runs |
| runs/spares.rst | Release 1.2's spare-cell ECO, its sign-off and what failed on the way |
| runs/spare-checks.rst | Release 1.2's spare-pool checks on synthetic pools and the release checksums |
| runs/saturation-bench.rst | Release 1.3's saturating field 14 in the testbench, its faulty copies and sign-off runs |
| runs/eco2.rst | Release 1.3's metal-only ECO on the spares: mapping, masks, timing and its trace, sign-off and what failed on the way |
| runs/latency-path.rst | The latency path stage by stage in the simulator, and the bound's conditions: beat rate, frames behind a cut frame and the cut frame's own beats, replies, slower clocks |
| tools/README.rst | The tools, their versions and which one runs each step |
