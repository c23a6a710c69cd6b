# Catskill-TGA on IHP SG13G2

Catskill-TGA is the four-port Ethernet throughput and frame-loss test engine of
a carrier Ethernet test ASIC, ported from sky130 to IHP SG13G2 at 133 MHz. For
each port and frame size it runs a binary search over offered rate: it sends
sequenced PRBS-31 test frames to the MAC, checks what returns for loss,
duplicates, reordering and bit errors, and judges each trial against a loss
threshold. Four copies of the hardened partition `tga_port` stand in a row
along the south edge of the top `tga_top`, which holds the search controller,
the template store, the trial log and the APB registers. The same RTL builds a
sky130 reference netlist at 83 MHz. Release 1.1 adds an interrupt at every
trial verdict, made as an ECO on the routed release 1.0 top. Release 1.2 is a
150 MHz speed grade of release 1.1, built in full and a drop-in with the same
outlines and pins. Release 1.2.1 signs that grade off, with a testbench whose
stimulus follows the clock period, RTL assertions that wait for the first
reset, and the grade's own build settings. Release 1.3 rebuilds the release
1.1 function with spare cells in the base layers of both levels. Release 1.3.1
changes the routed release 1.3 top in metal alone, on five masks: the verdict
interrupts move to a register pair of their own (review case E2 removed), and
software can tell release 1.3.1 from the older releases with two reads.
Release 1.4 rebuilds the release 1.3.1 function in full with 77 more clock
gates, a drop-in at both levels with the same outlines, pins and spare
clusters, and draws 30% of release 1.3.1's power on the workload (the
partition 24% of release 1.3's).

![tga_top, routed](doc/tga_top_routed.png)

The routed top, drawn from its DEF by `make doc/tga_top_routed.png`: the four
partitions along the south edge, and the band to the north with the search
logic at its centre, the template store and the trial log.

## Targets and results

Figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit b6149eb with an empty build folder (runs/release131.rst), which signs
off every release in one command: the whole sign-off of the partition, the
release 1.0 top, the release 1.1 top (`tga_top-eco1`), both levels of the
150 MHz grade, both spares levels of release 1.3 and the metal ECO of release
1.3.1 (`tga_top-eco2`, also with `--release`), SIGNOFF PASS at every one, and
the project's own checks on every build, all passing. No recorded figure of
releases 1.0 to 1.3 moved. The routed netlists, DEFs and GDS of releases 1.0,
1.1 and 1.3 are those of release 1.3's build. No build of release 1.2.1 was
kept to compare the grade with. The table gives releases 1.0 to 1.2.1; releases 1.3
and 1.3.1 follow in their sections.

| Target | Limit | Partition | Top, release 1.0 | Top, release 1.1 (ECO) | Partition, 150 MHz (release 1.2.1) | Top, 150 MHz (release 1.2.1) |
| --- | --- | --- | --- | --- | --- | --- |
| Setup slack, func, slow corner (1.08 V, 125 C), at 7.5 ns, or 6.666 ns in the grade | >= 0 | +0.807 ns | +0.675 ns | +0.426 ns | +1.006 ns | +0.354 ns |
| Hold slack, func, fast corner | >= 0 | +0.099 ns | +0.070 ns | +0.055 ns | +0.123 ns | +0.124 ns |
| Shift mode, 40 ns, setup / hold | >= 0 | +28.35 / +0.099 ns | +19.09 / +0.070 ns | +19.09 / +0.055 ns | +28.11 / +0.123 ns | +19.10 / +0.124 ns |
| Flat timing across the hierarchy, both modes, slow and fast (own check) | >= 0 | | setup +0.608 ns, hold +0.056 ns | setup +0.323 ns, hold +0.047 ns | | setup +0.306 ns, hold +0.113 ns |
| Static IR drop, fed at the die-edge ends of the top's TopMetal2 straps and where they cross each partition | 2.0% / 1.0% | 0.039% | 0.423% | 0.428% | 0.047% | 0.489% |
| Power on the workload (sign-off) | | 15.2 mW | 70.8 mW | 70.9 mW | 16.5 mW (+9.0%) | 77.6 mW (+9.4% on release 1.1) |
| DRC and LVS | clean | clean | clean | clean | clean | clean |
| Die area (goal) | 1,116,000 / 6,710,000 um2 | 1,115,344 um2 | 6,703,482 um2 | 6,703,482 um2 | 1,115,344 um2 | 6,703,482 um2 |
| Same outline and pins as the release (frozen check) | holds | | | holds | holds | holds |
| ECO: cells added / moved, nets routed again (goals) | 800 / 0 / 2,500 | | | 693 / 0 / 2,174 | | |
| Throughput at minimum frames, full rate | 100% | 100% (bench `test=workload`) | | 100% | | 100% |
| Final counter read to first calendar write | at most 10 cycles | 9 (bench, RTL assertion) | | 9 | | 9 |
| Testbench, twelve runs, at the configuration's period | all pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 at 6.666 ns | 12 of 12 at 6.666 ns |
| Gate-level runs, both netlists, random starts 1 to 3 and all ones | all pass | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Receive runts counted, no count lost | holds | holds (bench `test=runts`, RTL assertions, proof by k-induction and PDR, `make proof`) | | | holds (bench `test=runts`) | |
| Verdict interrupts as the interface states, release 1.0 software unchanged | holds | | | holds (bench `hold,verdicts`, `one_stream,old_software`, `loss,all_ones`) | | holds (same runs) |
| Trace of sky130 reference against routed IHP netlist, zero delay (own check) | identical | 52,982 cycles identical | | 52,982 cycles identical | | 53,704 cycles identical at 6.666 ns |
| Same trace with extracted delays, slow and fast (own check) | identical | **not met** on release 1.0: differs from cycle 2,868 (runs/trace.rst) | | 52,980 cycles identical at both corners | | 53,702 cycles identical at both corners |
| Hold between `pclk` and `clk` flops in a capture of both clocks, slow / fast (own check, no limit) | | | +0.497 / +0.168 ns | -1.377 / -0.630 ns at the request synchronizer | | -1.647 / -0.730 ns at the request synchronizer |
| Kit cells only in wrappers, nothing unmapped (own check) | holds | holds in both kits and the RTL | | holds | | holds in both kits and the RTL |
| Scan: four chains per level, flushed (own check) | holds | chains of 993, 993, 993 and 992 flops | chains of 4,866, 4,866, 4,866 and 4,859 flops | chains of 4,866, 4,866, 4,882 and 4,859 flops | chains of 993, 993, 993 and 992 flops | chains of 4,870, 4,870, 4,870 and 4,863 flops |
| Partition outline | aspect <= 2:1, 52% start | frozen core 1,308.96 x 816.48 um, aspect 1.60, 52.1% at the start, 56.3% after routing | die 5,456.64 x 1,228.50 um | unchanged | the release's, 52.1% at the start | the release's |
| Channels between partitions | <= 30 um | | 20 um | 20 um | | 20 um |
| Cells placed after repair (plan's estimates) | about 16,000 / 14,000, chip 78,000 | 15,556 (17,595 routed) | 19,015 (22,561 routed); chip 81,239 (+4.2%) | 22,987 routed | 17,383 routed | 22,710 routed |
| Coverage, lines / branches | >= 90% | 100% / 97.6% | 99.8% / 98.2% | 99.75% / 98.18% | 100% / 97.66% | 99.75% / 98.20% |
| Mutants, all / control | >= 85% / 70% | 86.7% / 85% | 96.7% / 95% | 96.7% / 95% | 86.7% / 85% | 96.7% / 95% |

## Release 1.4

Release 1.4 is the release 1.3.1 function with clock gates on the register
groups that load rarely: 53 in the partition (counter arrays, receive checker,
frame generator, skid buffer, shaper, template bank, input registers) and 24 at
the top (search slices, controller, loader, trial log, register block), each on
its own load condition, a flag of its cause or the change of slowly moving data
(specification, Release 1.4: power). It is built in full from synthesis, with
release 1.3's outline, pins, pin order and spare clusters and four scan chains a
level. Nothing that a port or a register shows changes, so software sees
release 1.3.1.

The release is tag v1.4.1 (commit 24dab48), the second layout of the top.
It clears the template store's controls at a `clk` edge, so that a core reset
that meets a store write keeps or drops that write alone (specification,
Template store controls), and the top's hold repair on extracted wires now
reads the shift constraints and mends the core reset synchronizer's removal
check by taking its clock from higher up the tree (runs/release14_top.rst).
The partition is that of the first layout, tag v1.4 (5ca95f7): its netlist,
DEF, LEF and Liberty are the same files. The figures come from the whole runs
with `--record` and the `--release` runs of both levels on the development
build of 77fa9ce, whose stage inputs the tagged commit holds unchanged. The
first layout's figures are in runs/release14.rst.

| Figure | Limit or goal | Partition | Top with its four partitions |
| --- | --- | --- | --- |
| Verdict | PASS | SIGNOFF OPEN (mutants, pending) | SIGNOFF OPEN (levels, pending) |
| Power on the workload (sign-off) | 13.70 / 64.40 mW | 3.673 mW (release 1.3: 15.231, -75.9%) | 21.825 mW (release 1.3.1: 71.585, -69.5%; first layout 21.627) |
| Setup / hold, func, slow / fast | >= 0 | +0.951 / +0.130 ns | +0.273 / +0.125 ns (first layout +0.360 / +0.126) |
| Static IR drop | 2.0% / 1.0% | 0.030% | 0.280% |
| Outline, pins and pin order against release 1.3 | frozen | holds | holds |
| Mutants, all / control | 85% / 70% | 80% / 90% | 90% / 90% |
| Template store controls, none cleared as the reset asserts (own check) | holds | | holds, synthesized and routed (first layout: 11 registers) |
| Core reset synchronizer removal in shift mode, chip's flat timing, fast / slow (own check) | >= 0 | | +0.232 / +0.630 ns (first layout +0.139 / +0.458) |
| Gate enables, worst setup slack at the slow corner (own check) | >= 0 | +1.307 ns (113 gates, 53 new) | +0.673 ns (125 gates, 24 new) |
| Locked bench, twelve runs, release 1.4 RTL and routed netlists | all pass | 12 of 12 on each | 12 of 12 on each |
| Trace of the routed chip against release 1.3.1's, zero delay (own check) | identical | | 52,982 cycles identical at every port |
| Trace with extracted delays, slow and fast (own check) | identical | | 52,980 cycles identical at both corners |
| Release probe swept against resets on the release 1.4 RTL (own check) | no misread | | 342,456 probes, 0 misreads |
| Equivalence with the release 1.3.1 RTL | proved | the partition's netlist | each changed unit of the top, against release 1.3.1 with the store's controls cleared at the edge |
| Hold in a capture of both clocks, slow / fast (own check, no limit) | | | -1.735 / -0.769 ns at the request synchronizer (release 1.3: -1.314 / -0.635) |

Closed:

- The power goal at both levels, by a wide margin: the partition falls from
  15.23 to 3.67 mW and the chip from 71.59 to 21.82 mW. The breakdown
  before and after, by group, unit, cell class and gate, is in `runs/power/`.
- A core reset that meets a template store write keeps or drops that write and
  changes no other entry or half. `make lowpower-store-controls` checks the
  synthesized and routed top and fails on release 1.3's top and on the first
  layout's RTL.
- The core reset synchronizer's removal check in shift mode is timed and
  repaired where it exists, and the chip's flat timing passes in both modes at
  both corners. The earlier 0.35 ns of hold uncertainty on its clock pins,
  which acted on no check from `rst_n`, is gone.
- Function shown unchanged: the locked bench on the release 1.4 RTL and the
  routed netlists, the routed chip's trace against release 1.3.1's with and
  without delays, the probe sweep, and equivalence with the release 1.3.1 RTL
  (the whole partition, and the top by units, since its whole netlist was out of
  the checker's reach).
- The project's checks on the build (`make lowpower-checks`, `-fails`), the gate
  enables' timing (`make lowpower-gate-enables`), capture hold beside release
  1.3's, and the hand-off in `build/lowpower/handoff/`, 38 views compared with the
  build and every view read back (`make lowpower-handoff`, `-fails`).
- The design review of the plan (doc/design_review.rst, P1 to P6) and its one
  serious case, groups gated on their own change that stayed unknown in a
  four-state netlist, fixed before sign-off.

![tga_top, release 1.4](doc/tga_top_lowpower_routed.png)

Open:

- The partition's mutation test: 24 of 30 caught (80%, limit 85%), listed in
  signoff/pending. Three survivors lie in entries 3 and 4 of the counters' update
  queue, which the locked bench never fills past two (`make queue-depth`), and a
  fourth only opens a gate more often. The queue's unit bench finds the three
  (`make check-counter-queue-fails`). The top's `levels` check is open because
  the partition is, so neither level is SIGNOFF PASS, and the `--release` runs,
  which allow nothing open, fail on these rows alone, with every recorded
  figure met (record 16 of 16 and 17 of 17).
- `make signoff` over every release, release 1.4 included, ran on a clean
  checkout of commit 862dcb1 with an empty build folder, on eight cores
  (4 h 28 min, runs/signoff_clean.rst): the eight configurations of releases 1.0
  to 1.3.1 SIGNOFF PASS, each with every recorded figure met (record 16 of 16
  or 17 of 17), `tga_top-eco2 --release` PASS, and every project check passes.
  Both release 1.4 levels are SIGNOFF OPEN (the partition's mutants, 24 of 30 caught, 80%, limit 85%; the top's
  levels check because of it), with record 16 of 16 and 17 of 17, and their
  `--release` runs fail on these rows alone, so the command exits 2.
- The top's equivalence with release 1.3.1 stands on its units.
- The second layout's top has 12% more wire and 2.2% more cell area than the
  first (global routing detoured round congestion), and its setup slack fell
  from +0.360 to +0.273 ns. The cause in placement was not looked for.
- `runs/power/release14_tga_top.rst` still compares the first layout's top with
  release 1.3.1, since the release 1.3.1 run that it reads was not repeated;
  `runs/power/tga_top-lowpower.rst` is the second layout's.
- The core reset's assertion reaches the last port 0.28 ns ahead of the second
  clock edge after `rst_n` falls, at the slow corner with extracted delays,
  where the locked bench checks it, and no constraint holds that margin
  (runs/release14_top.rst).

## Release 1.3.1

Release 1.3.1 removes review case E2 from the routed release 1.3 top in metal
alone, with 163 of its spare gates: software for release 1.0 that tests
`pslverr` runs unchanged, and the verdict interrupts move to `VERDICT_STATUS`
and `VERDICT_ENABLE` at `0x10` and `0x14` (interface description, Verdict
registers of release 1.3.1; specification, Release 1.3.1: verdict registers in
metal). An access refused for a core reset returns read data `0x0000_0001`,
so that the release probe (`ID`, then `VERDICT_ENABLE`) holds whatever reset
meets it, on a processor path that returns the read data of an error response.
The release is tag v1.3.1 (commit 4275497). Its figures come from the record
run above (clean clone of b6149eb) and from the partition's and the ECO top's
whole runs and the ECO top's `--release` run on a clean clone of the release
commit, which gave the same build (runs/release131.rst).

| Figure (sign-off) | Limit | Release 1.3 top | `tga_top-eco2` |
| --- | --- | --- | --- |
| Verdict | PASS | SIGNOFF PASS | SIGNOFF PASS, whole run and `--release`, no pending row |
| Cells added, removed, resized, moved | frozen | | 0, 0, 0, 0 |
| Spares used, nets routed again | | | 163 of 476, 804 |
| Masks changed (`make eco2-masks`) | Metal1 to Metal3 and their vias | | 5 of 13: Metal1, Via1, Metal2, Via2, Metal3 |
| Setup, func, slow / typ / fast | >= 0 | +0.589 / +2.647 / +3.227 ns | +0.177 / +2.646 / +3.227 ns |
| Hold, func, slow / typ / fast | >= 0 | +0.360 / +0.215 / +0.110 ns | +0.358 / +0.215 / +0.110 ns |
| Setup / hold, shift, slow | >= 0 | +19.218 / +0.360 ns | +19.217 / +0.358 ns |
| Power on the workload / static IR drop | 2.0% | 71.57 mW / 0.451% | 71.59 mW / 0.453% |
| Coverage, lines / branches; mutants, all / control | >= 90%; 85% / 70% | | 99.755% / 98.221%; 96.7% / 95% |
| Testbench, twelve runs with the verdict pair and release probe | all pass | | 12 of 12 (16 of 16 bench items) |
| Trace with extracted delays, slow and fast (own check) | identical | 52,980 cycles | 52,980 cycles identical at both corners |
| Hold in a capture of both clocks, slow / fast (own check, no limit) | | -1.314 / -0.635 ns | -1.311 / -0.634 ns, the same path |
| Release probe swept against resets on releases 1.0, 1.1 and 1.3.1 (own check) | no misread | | 1,027,368 probes, 0 misreads |

Closed:

- SIGNOFF PASS of `tga_top-eco2`, whole run and `--release`, with the locked
  testbench (`eco2/tb.patch`, `eco2/model.patch`) and no pending row; the
  ECO's DEF and routed netlist are byte for byte the rehearsal's of 8265f2f.
- The bench of release 1.3.1 is the project's (`make eco2-bench`, in `make
  signoff`): the twelve runs of the design file pass on the release 1.3.1 RTL
  and on the ECO's netlist; release 1.1 and the release 1.3 netlist fail with
  the listed messages and read as an older release at all 30 probe points;
  each of the 13 bad cases is rejected by its own error line
  (runs/eco2_bench.rst). The proposal folder is gone.
- The probe swept as the design review did, with the restart after an APB
  reset and resets that start before the probe, on three releases and three
  core periods (`make check-probe-sweep`, fails on a bridge with one refusal
  branch left at 0).
- The verdict pulse check on the register pair of release 1.3.1 (`make
  eco2-irq-pulse`, four bad register blocks rejected).
- The ECO's checks on the release build: masks, the wiring stage's open check,
  every changed net joined in the flow's and sign-off's parasitics, the trace
  with extracted delays, the project's checks and capture hold.
- The hand-off (`make eco2-handoff` in `build/handoff-eco2/`): the top's views
  as for release 1.1 with DEF and SDF at each corner, the mask comparison and
  the spare used by each patch gate, each view read back and compared with its
  build file (`make eco2-handoff-fails`). What changes for software and for the
  chip is in doc/integration.rst.
- `make signoff` signs off every release in one command and ran once from a
  clean checkout (3 h 2 min, all passing, runs/release131.rst).

![tga_top, release 1.3.1 metal ECO](doc/tga_top_eco2_change.png)

Open:

- A core reset that meets a template store write can write the word into
  another entry or half, since the store's enable, write and address registers
  clear bit by bit as the reset asserts. Release 1.4 mends it (specification,
  Template store controls); this build stays as it is.
- The router moved released wiring on Metal1 to Metal3 near the change (804
  nets routed again), and setup falls from +0.589 ns to +0.177 ns on the CSR
  read path through the patch.
- The probe asks the processor's path to return the read data of an error
  response; a path that aborts or replaces it cannot tell the releases apart.
- The probe sweep runs the RTL at zero delay; with both resets released
  together no `VERDICT_ENABLE` read is refused, so that kind checks only the
  restart. At the 25 ns period that the checks also use, the specification's
  80 ns reset minimum is fewer than four `clk` cycles.
- The request synchronizer's first stage misses hold in a capture that pulses
  both clocks, as since release 1.1 (no limit).

## Release 1.3

Release 1.3 is commit f716190 (tag v1.3): the release 1.1 function built
again at 133 MHz from synthesis with spare clusters in the base layers of
both levels, a drop-in for release 1.1 with the same outlines, pins and pin
order. Releases 1.0 and 1.1 rebuild byte for byte at f716190, and no flow
script of the grade changed (runs/release13.rst). Figures come
from `make spares-signoff SIGNOFF_FLAGS=--record` and `make
spares-signoff-release` on a clean checkout of f716190 with an empty build
folder (runs/release13.rst).

| Figure (sign-off) | Limit | `tga_port-spares` | release 1.1 partition | `tga_top-spares` | release 1.1 top (ECO) |
| --- | --- | --- | --- | --- | --- |
| Verdict, whole run and `--release` | PASS | SIGNOFF PASS, both | SIGNOFF PASS | SIGNOFF PASS, both | SIGNOFF PASS |
| Setup slack, func, slow, 7.5 ns | >= 0 | +0.835 ns | +0.807 ns | +0.589 ns | +0.426 ns |
| Hold slack, func, fast | >= 0 | +0.116 ns | +0.099 ns | +0.110 ns | +0.055 ns |
| Placed cells | | 18,140 | 17,595 | 23,440 | 22,987 |
| Cell area | | 388,170 um2 (+1.9%) | 380,755 um2 | 418,180 um2 (+1.7%) | 411,005 um2 |
| Power on the workload | | 15.23 mW | 15.16 mW | 71.57 mW | 70.90 mW |
| Static IR drop | 2.0% / 1.0% | 0.040% | 0.039% | 0.451% | 0.428% |
| Spares | about 2% of cell area | 26 clusters, 442 spares, 156 ties | | 28 clusters, 476 spares, 168 ties | |
| Trace with extracted delays, both levels together, slow and fast (own check) | identical | 52,980 cycles identical at both corners | | the same run | |

Closed:

- The spare plan in the specification (Release 1.3: spare cells), revised
  once before any sign-off, the spare stage after global placement from
  committed lists, and `make check-spares`, which counts the spares against
  the plan and rejects a missing or connected one (runs/spares.rst).
- SIGNOFF PASS at both levels, `--release` included, and every project check
  passing on the same build, the trace with extracted delays among them. The
  rebuild wins back 0.163 ns of the 0.249 ns of setup that the release 1.1
  ECO lost.
- The hand-off views of release 1.3 in `build/spares/handoff/`, read back
  (`make spares-handoff`; runs/release13.rst).
- On the same build, later: `make spares-checks-fails` rejected all 13 bad
  cases, and `make spares-capture-hold` gives -1.314 / -0.635 ns (slow /
  fast) at the request synchronizer's first stage in a capture that pulses
  both clocks, as in release 1.1, and +0.604 / +0.179 ns on the next path
  (runs/release13.rst, doc/integration.rst).

Open:

- A core reset that meets a template store write can write the word into
  another entry or half, since the store's enable, write and address registers
  clear bit by bit as the reset asserts. Release 1.4 mends it (specification,
  Template store controls); this build stays as it is.
- Review case E2 stands, as in release 1.1; release 1.3.1 removes it.

## Release 1.2.1

Release 1.2.1 is commit 9d9219f. It signs off the 150 MHz grade of release 1.2
with no change to the grade's function or to any netlist of releases 1.0 to
1.2, which `make` still rebuilds byte for byte (runs/release.rst). Its build
is the one that runs/grade_ready.rst rehearsed.

Closed:

- The testbench whose clock-derived stimulus follows the period, now held by
  the lock (runs/proposed_bench.rst, kept as the record of the proposal):
  the line-rate slot time from the specification's rule, the MAC paced
  exactly at 2.5 Gb/s, and `pclk` edges midway between `clk` edges, checked
  at every edge. At 7.5 ns it drives the release stimulus, so the release
  levels' figures are unchanged. `make check-bench-period` (in `make
  checks`) keeps three faults that it must reject at 6.666 ns: the 7.5 ns slot
  time, a wheel three cycles fast a slot, and the `pclk` rule at 8.0 ns.
- The RTL's five assertions wait for their domain's first reset, in a region
  that synthesis skips (runs/assert_guard.rst).
- The grade's own build settings: the PDK's memory Liberty and a 0.30 ns
  margin on the repair on extracted wires, with no option given. The 0.40 ns
  margin was judged before detailed routing and not taken: it sizes the
  `inv_2` on 229 fF but leaves the `buf_1` and `inv_1` of the CSR read path,
  and routes 14 more nets (runs/grade_ready.rst).
- SIGNOFF PASS at both grade levels in the whole sign-off and with
  `--release`, every project check passing on the grade build, the trace with
  extracted delays identical at both corners among them. signoff/pending is
  empty. The grade's hand-off views come from this build (runs/handoff.rst).

Open:

- A core reset that meets a template store write can write the word into
  another entry or half, since the store's enable, write and address registers
  clear bit by bit as the reset asserts. Release 1.4 mends it (specification,
  Template store controls); this build stays as it is.
- The CSR read path of the grade top (+0.432 ns; the top's worst path, +0.354
  ns, is a clock gate's enable) still runs through a `buf_1`
  on 62 fF and an `inv_1`, which no margin of the repair on extracted wires
  removed.
- The testbench's own limits: the release 1.1 verdict sweep needs the number
  of `pclk` phases to divide 3, which nothing checks, and the line-rate run
  still passes a wheel two cycles fast a slot, at any period
  (runs/proposed_bench.rst).
- Bridge mutants B1 and B2 pass the testbench's reset runs. `make
  check-bridge-race` shows B1 to be equivalent at the ports under the
  interface's reset rule and B2 to change them only above a 13.3 ns core
  period.
- In a capture that pulses both clocks together, the request synchronizer's
  first stage misses hold by 1.647 ns (slow) and 0.730 ns (fast) on the grade
  top, as on release 1.1; the test program must mask it.
- Review case E2 (release 1.0 software that writes ones to bits 15:8 of
  `IRQ_ENABLE` turns the verdict interrupts on) stands in every release up to
  1.3; release 1.3.1 is to remove it.
- Releases up to 1.2.1 have no spare cells; release 1.3 adds them.
- The kit's SRAM cell `RM_IHPSG13_1P_BLDRV` has Metal1 pin shapes off the
  5 nm grid. Sign-off takes the kit's macros, and a partition whose own run
  has passed, as black boxes, so only a top run started before its
  partition's sees them. Run the partition's sign-off first, as `make
  signoff` does.

## Release 1.2

Release 1.2 is the 150 MHz speed grade of release 1.1, at commit 38c92de.
Release 1.2.1 closes its open items below but the capture hold and the power
estimate, and signs it off; its figures here are those of release 1.2. It
has the release 1.1 function, verdict interrupts included, with `clk` at
6.666 ns at the slow corner and every other target as before. `GRADE=150`
(`grade.mk`) builds both levels in full in `build/grade150` from a copy of the
tree with the release 1.1 patches and the grade's own (`grade/150`), so the
released netlists do not change and `make` still rebuilds releases 1.0 and 1.1
exactly. The grade is a drop-in: the same outlines, every pin in its release
place, the same row of partitions. It is **not signed off**: both grade levels
give SIGNOFF OPEN. Every check passes except those that the locked
testbench's run failing at 6.666 ns holds open, one `gatesim` case of the top,
and the project's trace with extracted delays.

Closed:

- The grade's timing plan in the specification (Release 1.2), from a census of
  the routed release levels at 7.5 ns and cut to 6.666 ns
  (runs/grade_census.rst): every memory read with its slack and budget, the
  port, crossing and clock budgets, power and IR drop, and the endpoints that
  fail by scaling. A reviewer with no part in it found eleven cases (G1 to G11
  in doc/design_review.rst, three serious), each with its fix and the run
  that covers it, before the flow changed.
- Closure in the layout, with no RTL change (runs/grade.rst): the partition's
  memories clocked from the trunk about 1 ns ahead of its registers, setup
  repair on extracted wires behind detailed routing, and every pin placed from
  the routed release DEF. At sign-off: setup +1.006 / +0.345 ns and hold
  +0.123 / +0.132 ns (partition / top), DRC and LVS clean, IR drop 0.047% /
  0.523%, and the `[frozen]` check of ports, pins, pin order and outline held
  against the release DEFs with no exception.
- Sign-off configurations `tga_port-grade150` and `tga_top-grade150` with the
  locked grade limits; their figures are recorded in runs/signoff.csv.
- The project's checks on the grade build pass (runs/release.rst): kit
  cells, four-state reset, scan flush, flat timing, the trace comparison at
  zero delay against a sky130 reference built from the grade's tree at 12 ns,
  TopMetal2 spacing and IR feed points. The constraints set no clock-path slew
  limit, so that measurement does not apply. The trace comparison found that
  the simulations ran the bench at the cell models' 10 ps precision in the IHP
  runs only, which every project simulation now overrides (tools/README.rst).
- The grade's hand-off views in `make handoff` (`build/grade150/handoff`), all
  25 read-backs passed (runs/handoff.rst).
- CI runs the grade's lock, design and bench checks and `signoff run --early`
  at both grade levels.
- Corrections to release 1.1: the ECO's nets routed again is sign-off's
  `nets_rerouted`, 2,174 (the nets it added or removed and the kept nets whose
  wires differ from the release top's DEF, runs/eco.rst); review case E5 is
  shown by a register block simulation, `make check-irq-pulse`, which also
  corrected the row and the interface text; the capture hold between `pclk`
  and `clk` flops is a make target on each top build (`make
  capture-hold-builds`), with its figures in the integration notes.

Open:

- A core reset that meets a template store write can write the word into
  another entry or half, since the store's enable, write and address registers
  clear bit by bit as the reset asserts. Release 1.4 mends it (specification,
  Template store controls); this build stays as it is.
- The locked testbench's `test=line_rate` run fails at 6.666 ns on the RTL and
  both netlists. It programs the slot time of 60-byte frames for 7.5 ns
  cycles (574 sixteenths), which offers 112% of line rate at 6.666 ns, and
  its search ends at 219 where the bench predicts 230. With 646, the value of
  the specification for this clock, a copy of the bench passes. The bench is
  locked and unchanged, so the run and the coverage and mutant checks, which
  need every run to pass, stand in signoff/pending. `signoff run --release`
  fails at both grade levels for that reason, at the top also on `levels`,
  since the partition is open.
- The trace comparison with extracted delays does not hold on the grade with
  the locked testbench (it holds with the proposed one, Release 1.2.1): it
  differs from cycle 18,844 at slow and 19,213 at fast, with every timing
  check clean and the bench passing. The bench's 20 ns `pclk` drifts by 2 ps
  a cycle against the 6.666 ns `clk`, and once a `pclk` edge falls within a
  cell delay of a `clk` edge the routed top's synchronizer takes the APB
  request one cycle later than the zero-delay reference does (runs/grade.rst,
  signoff/pending).
- From random start 3, the grade top's synthesized netlist failed every run at
  the first clock edge on the receive checker's RTL assertion `due_kept`,
  which judged state before any reset. Closed in release 1.2.1: the
  assertions wait for the first reset, and the pending row is gone.
- In a capture that pulses both clocks together, the request synchronizer's
  first stage misses hold by 1.887 ns (slow) and 0.847 ns (fast) on the grade,
  as on release 1.1; the test program must mask it.
- Power on the workload is 16.5 mW per partition and 78.5 mW for the top,
  9.0% and 10.8% above 133 MHz, below the plan's estimate of at least 12.5%
  (runs/grade.rst).
- The release 1.1 items below that are not marked as closed here stay open
  for the grade too.

## Release 1.1

Release 1.1 is commit faa3b2a. It adds interrupt bits at every trial verdict
of every port (`IRQ_STATUS` and `IRQ_ENABLE` bits 15:8, doc/interface.rst), as
an ECO on the routed release 1.0 top, and corrects the hand-off. The release
1.0 RTL, testbench and scripts are unchanged, `make` still builds the 1.0
database of both levels, and the partition is the release's.

Closed:

- Specification, interface and reference model of the verdict interrupts,
  then the RTL, testbench and shift-constraint patches in `eco/`, which
  `make eco-source` applies to a copy. A review of the change found seven
  cases (E1 to E7 in doc/design_review.rst), among them that release 1.0
  software did not run unchanged; verdict bits are now set only while
  enabled.
- The ECO as a scripted stage on the routed top (`make eco-gds`, runs/eco.rst):
  283 copied gates and 16 flops, the cones cut where z3 proves a net equal to
  a released one, the new flops on existing clock leaves and in scan chain 2,
  repairs that touch only the change's cells and nets, no released cell moved.
  Its sign-off configuration `signoff/tga_top-eco1.toml` holds the locked top
  limits, a `[frozen]` table on the routed release top and goals on cells
  added, moved and nets rerouted. Nets routed again is sign-off's count of the
  nets that the ECO added or removed and of the kept nets whose wires differ
  from the release top's DEF.
- The four delay cells ahead of the request synchronizer (2.2 ns at the slow
  corner, inserted by the shift-mode hold repair for an input that shift
  never captures) are removed, and the ECO's shift constraints leave out that
  input's hold check with their reason. The trace comparison with extracted
  delays now holds at both corners on the ECO build.
- SIGNOFF PASS at `tga_port`, `tga_top` and `tga_top-eco1` in one
  `make signoff` on a clean checkout, every project check passing on the
  release and ECO builds, and `signoff run --release` passing at all three
  (runs/release.rst).
- Hand-off corrections: standalone constraints per mode and corner with the
  clock arrivals written out, read back without the sign-off helper; why the
  top's views carry no crossing bounds; the scan capture in the integration
  notes; the runt rule's proof committed (`make proof`); the flat timing's
  drivers without parasitics named; each level's worst paths in the release
  record. `make eco-handoff` hands off the changed top beside the release
  partition, every view read back (runs/handoff.rst).
- signoff/pending is empty.

Open:

- A core reset that meets a template store write can write the word into
  another entry or half, since the store's enable, write and address registers
  clear bit by bit as the reset asserts. Release 1.4 mends it (specification,
  Template store controls); this build stays as it is.
- In a scan capture that pulses both clocks together, the request
  synchronizer's first stage misses hold by 0.63 ns at the fast corner now that
  its delay cells are gone, so its captured value is unknown and the test
  program must mask it (doc/integration.rst, Capture).
- Software for release 1.0 that writes ones into the unlisted bits 15:8 of
  `IRQ_ENABLE` turns the verdict interrupts on (review case E2); the register
  layout that the change asked for cannot tell such a write apart.
- The ECO's setup slack (+0.426 ns) is below the release's: the copied cones
  load released decode nets whose drivers kept their size, and the new read
  paths are spread along the band. The ECO is not faster than a rebuild of the
  top on this machine (runs/eco.rst).
- The bench cannot reach some cycle-level outcomes of the interrupt table
  (listed in runs/eco.rst and the design review). The capture hold between the
  clocks, measured by hand at release 1.1, is now `make capture-hold`, and
  review case E5 is shown by `make check-irq-pulse` (release 1.2).

## Release 1.0

Release 1.0 is commit 0d593bd (tag v1.0): `make signoff` on a clean checkout of
it with an empty build folder gave SIGNOFF PASS at both levels, goals included,
and every project check passed, and `signoff run --release` then passed at both
levels on that build (runs/release.rst). Release 1.1 rebuilds the same 1.0
database.

Closed:

- Specification, interface, design review (R1 to R14, S1 to S6) and
  integration notes in doc/, with the south-edge pin table generated from the
  routed top.
- RTL of both levels at full size, `STREAMS` = 10, with the kit chosen by
  `KIT` (`ihp` or `sky130`) and every memory, clock gate and kit cell behind a
  wrapper in `rtl/kit/`. RTL freeze is at commit 960c600. The one change since
  is the receive flow control (commit 443aec3), so that frames of one or two
  words are counted and no count is lost.
- The self-checking top-level testbench (twelve runs, about 22 s of
  simulation) against a SystemVerilog reference model.
- Both levels from RTL to GDS with the stage scripts of `flow/`, the partition
  outline frozen at the RTL-freeze size, and the hand-off views with their
  read-back (`make handoff`, doc/integration.rst).
- IR drop judged at the chip's feed points: the top's TopMetal2 straps at their
  die-edge ends, and each partition where those straps cross it
  (runs/ir.rst).
- SIGNOFF PASS at both levels in `make signoff` on a clean checkout of
  0d593bd, goals included, and every project check passing on that build
  (runs/release.rst, runs/checks.rst), and `signoff run --release` passing at
  both levels on the same build.
- signoff/pending is empty.

Open:

- A core reset that meets a template store write can write the word into
  another entry or half, since the store's enable, write and address registers
  clear bit by bit as the reset asserts. Release 1.4 mends it (specification,
  Template store controls); this build stays as it is.
- The trace comparison with extracted delays (`make check-trace-sdf`) does not
  hold at either corner on the release 1.0 build. From cycle 2,868 on the trace
  differs from the sky130 trace, because the request synchronizer's delay cells
  make a request cross from `pclk` to `clk` one cycle later (runs/trace.rst).
  Release 1.1 removes them, and there it holds.
- Weak points that the bench cannot reach from the ports: mutant survivors in
  runs/mutants.rst (with a queue-depth claim that was not measured again),
  two request races of the interface table, and the checks listed as not run
  in runs/checks.rst.
- Left to the chip and not run at block level: metal fill and the kit's density
  rules, and the drop from the chip's supply to the feed points
  (doc/integration.rst).

## Building

The design needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`, KLayout's Python module in
`$PYTHON_EXE`, and the `signoff` command, which is the project's sign-off.
`build/` may be a link to a scratch folder.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command that CI runs, ending with a pass/fail count (27 min 14 s on a clean clone of 9799f72 with an empty HOME: 17 passed, 0 failed; over the 20-minute aim, see below) |
| `make signoff` | every release: both levels from RTL to GDS, the release 1.1 ECO, both levels of the 150 MHz grade, both spares levels, the release 1.3.1 ECO and both release 1.4 levels, then the whole sign-off of all ten configurations two at a time, both release 1.4 levels and `tga_top-eco2` again with `--release`, and the project's own checks on every build beside them; `SIGNOFF_FLAGS=--record` is passed to the whole runs. Its last run, and why it exits 2, are under Release 1.4, Open |
| `make lowpower-gds`, `make lowpower-checks`, `make lowpower-trace-sdf`, `make lowpower-capture-hold` | release 1.4: both levels of the release 1.3.1 function with `lowpower/rtl.patch`, from RTL to GDS in `build/lowpower/` (release 1.3's DEFs give outline and pins), the project's checks (with `make lowpower-store-controls` on the top's netlists), the trace with extracted delays and the capture hold on it |
| `make lowpower-ci-flow`, `make lowpower-early` | release 1.4's partition through global placement with the flow's checks and the equivalence proof, and the early sign-off of both release 1.4 levels, as CI runs them |
| `make lowpower-signoff`, `make lowpower-signoff-release`, `make lowpower-handoff` | release 1.4's whole runs, partition first (`SIGNOFF_FLAGS=--record` when figures move), the `--release` runs, and the hand-off in `build/lowpower/handoff/` compared with the build (`make lowpower-handoff-fails`) |
| `make lowpower-function` | release 1.4 against release 1.3.1: the locked bench on the RTL and routed netlists, the routed chip's trace, the probe sweep, equivalence (partition whole, top by units), the counter queue's unit bench, each with its bad case |
| `make power-breakdown`, `make power-compare`, `make lowpower-estimate`, `make lowpower-gate-enables` | sign-off's power by unit, cell class, gate and register group (`runs/power/`), before and after, the flow's own estimate on the workload after placement and the tree, and the setup slack at every gate's enable |
| `make grade-gds` | the 150 MHz grade alone: patched copy (`grade-source`), both levels from RTL to GDS with the setup repair on extracted wires, in `build/grade150/` (the grade's floorplans read the routed release levels), with the PDK's memory Liberty and a 0.30 ns margin on the repair on extracted wires (release 1.2.1); `GRADE_MEMORY_VIEWS=platform GRADE_ROUTE_REPAIR_MARGIN=0.05` give release 1.2's grade build |
| `make grade-checks`, `make grade-trace-sdf` | the project's own checks and the trace with extracted delays on the grade build, at 6.666 ns |
| `make grade-early` | the grade's early sign-off checks, as CI runs them |
| `make eco-gds` | the ECO alone: patched copy (`eco-source`), its synthesis, the ECO stage and repair round on the routed release top, DEF, GDS and timing reports in `build/tga_top-eco1/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and standalone constraints per mode and corner of both release 1.0 levels, the sky130 reference and the trace comparison in `build/handoff/`, each view read back by another tool, and the same for the 150 MHz grade in `build/grade150/handoff/` (`make grade-handoff`) |
| `make eco-handoff` | the same for release 1.1, the changed top beside the release partition, in `build/handoff-eco1/` |
| `make checks`, `make eco-checks` | the project's own checks (kit cells, four-state reset, assertions after the first reset, the testbench at the grade's period, bridge handshake races, scan flush, flat timing, trace comparison, TopMetal2 spacing, IR feed points) on the release build or the ECO build |
| `make spares-gds`, `make spares-checks`, `make check-spares` | release 1.3: both levels of the release 1.1 function with spare clusters in `build/spares/`, the project's checks on it, and the spare count |
| `make spares-signoff`, `make spares-signoff-release`, `make spares-handoff` | release 1.3's sign-off: both spares configurations, partition first, then its project checks and the trace with extracted delays (`SIGNOFF_FLAGS=--record` when figures move); the `--release` runs; the hand-off in `build/spares/handoff/` |
| `make spares-checks-fails`, `make spares-capture-hold` | release 1.3: the bad cases of the project's checks, and the capture hold, on the spares build |
| `make eco2-gds`, `make eco2-masks`, `make eco2-spef-connect`, `make eco2-trace-sdf`, `make eco2-checks`, `make eco2-capture-hold`, `make eco2-picture` | release 1.3.1: the metal-only ECO on the routed spares top in `build/tga_top-eco2/`, its wiring stage failing on an open in the router's check (`make eco2-wires-fails`), the masks it changes (fails if one above Metal3 does), every changed net joined in each corner's parasitics (`make eco2-spef-connect-fails`), the trace with extracted delays, the project's checks, capture hold and the picture of the change |
| `make eco2-bench` | release 1.3.1's testbench on the release 1.1 and 1.3.1 RTL with its 13 bad cases, or with `ECO2_BENCH_NETLISTS=1` (`make eco2-bench-netlists`) on the release 1.3 and ECO netlists; each run is held to 40 s of processor time (600 s on netlists), which the load beside it does not raise |
| `make eco2-signoff`, `make eco2-handoff` | the ECO's whole sign-off, its `--release` run and the changed nets in sign-off's parasitics (after `make spares-signoff`); the hand-off in `build/handoff-eco2/`, compared with the build (`make eco2-handoff-fails`) |
| `make check-probe-sweep`, `make eco2-irq-pulse` | the release probe swept against core, APB and both resets on the release 1.0, 1.1 and 1.3.1 RTL at three core periods (`make check-probe-sweep-fails`); the verdict pulse check on the register pair of release 1.3.1 |
| `make check-trace-sdf`, `make eco-trace-sdf` | the trace comparison with extracted delays and timing checks at slow and fast (runs/trace.rst, runs/eco.rst); it fails on the release build, a listed miss, and passes on the ECO build |
| `make capture-hold-builds` | the hold between `pclk` and `clk` flops in a capture of both clocks on the release 1.0, ECO and grade tops (`make capture-hold` on one) |
| `make check-irq-pulse` | the register block simulation of verdict bits cleared within a few cycles of being set (design review E5) |
| `make sky130` | the sky130 reference synthesis at 12 ns |
| `make random-start` | the testbench's reset cases from random start states |
| `make proof` | the proof of the receive checker with its counter queue, by k-induction and PDR (runs/proof.rst); `make proof-fails` refutes it on a checker without the runt wait |

CI runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels of releases 1.0 and 1.4 and on the ECO, the lock, design and
bench checks of both grade levels and of the release 1.3.1 top, the partition
flow of releases 1.0 and 1.4 through global placement with its checks and the
equivalence proof, `signoff --early` on both levels of releases 1.0 and 1.4,
the ECO and both grade levels, and the floorplan and scan target check, each
check also on a bad input where the project wrote it. The release 1.4
partition's run ends SIGNOFF PARTIAL with its mutants row open (signoff/pending),
which exits 0. Each sign-off run takes three jobs, so CI never asks for more
than the 15 cores.

CI misses its 20-minute aim: it took 27 min 14 s at 9799f72. The two release
1.4 runs bound it, each spending about 14 minutes before its mutants start
(one core compiles the partition's bench model, the top's mutant model takes
9 to 11 minutes) and 13 to 14 more on its mutants at three jobs. The other
runs and the flow steps take about as long beside them. Nothing is left out
to save time. Tool-specific settings, the synthesis script and the tools'
versions are in `tools/`. The rest of the flow is plain OpenROAD Tcl in
`flow/`.
