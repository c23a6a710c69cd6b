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
trial verdict, made as an ECO on the routed release 1.0 top.

![tga_top, routed](doc/tga_top_routed.png)

The routed top, drawn from its DEF by `make doc/tga_top_routed.png`: the four
partitions along the south edge, and the band to the north with the search
logic at its centre, the template store and the trial log.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit faa3b2a with an
empty build folder (runs/release.rst): the whole sign-off of the partition,
the release 1.0 top and the release 1.1 top (`tga_top-eco1`), each SIGNOFF PASS,
and the project's own checks on both builds (runs/checks.rst). Release 1.0
figures are those of its own release run at 0d593bd, which the same rebuild
repeats exactly. The ECO's own figures are in runs/eco.rst.

| Target | Limit | Partition | Top, release 1.0 | Top, release 1.1 (ECO) |
| --- | --- | --- | --- | --- |
| Setup slack, func, slow corner (1.08 V, 125 C), 7.5 ns | >= 0 | +0.807 ns | +0.675 ns | +0.426 ns |
| Hold slack, func, fast corner | >= 0 | +0.099 ns | +0.070 ns | +0.055 ns |
| Shift mode, 40 ns, setup / hold | >= 0 | +28.35 / +0.099 ns | +19.09 / +0.070 ns | +19.09 / +0.055 ns |
| Flat timing across the hierarchy, both modes, slow and fast (own check) | >= 0 | | setup +0.608 ns, hold +0.056 ns | setup +0.323 ns, hold +0.047 ns |
| Static IR drop, fed at the die-edge ends of the top's TopMetal2 straps and where they cross each partition | 2.0% / 1.0% | 0.039% | 0.423% | 0.428% |
| DRC and LVS | clean | clean | clean | clean |
| Die area (goal) | 1,116,000 / 6,710,000 um2 | 1,115,344 um2 | 6,703,482 um2 | 6,703,482 um2 |
| ECO: cells added / moved, nets routed again (goals) | 800 / 0 / 2,500 | | | 693 / 0 / 2,174 |
| Throughput at minimum frames, full rate | 100% | 100% (bench `test=workload`) | | 100% |
| Final counter read to first calendar write | at most 10 cycles | 9 (bench, RTL assertion) | | 9 |
| Receive runts counted, no count lost | holds | holds (bench `test=runts`, RTL assertions, proof by k-induction and PDR, `make proof`) | | |
| Verdict interrupts as the interface states, release 1.0 software unchanged | holds | | | holds (bench `hold,verdicts`, `one_stream,old_software`, `loss,all_ones`) |
| Trace of sky130 reference against routed IHP netlist, zero delay (own check) | identical | 52,982 cycles identical | | 52,982 cycles identical |
| Same trace with extracted delays, slow and fast (own check) | identical | **not met** on release 1.0: differs from cycle 2,868 (runs/trace.rst) | | 52,980 cycles identical at both corners |
| Kit cells only in wrappers, nothing unmapped (own check) | holds | holds in both kits and the RTL | | holds |
| Scan: four chains per level, flushed (own check) | holds | chains of 993, 993, 993 and 992 flops | chains of 4,866, 4,866, 4,866 and 4,859 flops | chains of 4,866, 4,866, 4,882 and 4,859 flops |
| Partition outline | aspect <= 2:1, 52% start | frozen core 1,308.96 x 816.48 um, aspect 1.60, 52.1% at the start, 56.3% after routing | die 5,456.64 x 1,228.50 um | unchanged |
| Channels between partitions | <= 30 um | | 20 um | 20 um |
| Cells placed after repair (plan's estimates) | about 16,000 / 14,000, chip 78,000 | 15,556 (17,595 routed) | 19,015 (22,561 routed); chip 81,239 (+4.2%) | 22,987 routed |
| Coverage, lines / branches | >= 90% | 100% / 97.6% | 99.8% / 98.2% | 99.75% / 98.18% |
| Mutants, all / control | >= 85% / 70% | 86.7% / 85% | 96.7% / 95% | 96.7% / 95% |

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
  added, moved and nets rerouted.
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
- Hold between the two clocks in a capture is measured by hand, not by a
  target, and the bench cannot reach some cycle-level outcomes of the
  interrupt table (listed in runs/eco.rst and the design review).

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
| `.ci/run` | the test command that CI runs, ending with a pass/fail count (about 15 minutes on 15 cores) |
| `make signoff` | both levels from RTL to GDS and the release 1.1 ECO on the routed top, then the whole sign-off of `tga_port`, `tga_top` and `tga_top-eco1` and the project's own checks on the release and ECO builds; `SIGNOFF_FLAGS=--record` or `--release` are passed to the sign-off runs |
| `make eco-gds` | the ECO alone: patched copy (`eco-source`), its synthesis, the ECO stage and repair round on the routed release top, DEF, GDS and timing reports in `build/tga_top-eco1/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and standalone constraints per mode and corner of both release 1.0 levels, the sky130 reference and the trace comparison in `build/handoff/`, each view read back by another tool |
| `make eco-handoff` | the same for release 1.1, the changed top beside the release partition, in `build/handoff-eco1/` |
| `make checks`, `make eco-checks` | the project's own checks (kit cells, four-state reset, scan flush, flat timing, trace comparison, TopMetal2 spacing, IR feed points) on the release build or the ECO build |
| `make check-trace-sdf`, `make eco-trace-sdf` | the trace comparison with extracted delays and timing checks at slow and fast (runs/trace.rst, runs/eco.rst); it fails on the release build, a listed miss, and passes on the ECO build |
| `make sky130` | the sky130 reference synthesis at 12 ns |
| `make random-start` | the testbench's reset cases from random start states |
| `make proof` | the proof of the receive checker with its counter queue, by k-induction and PDR (runs/proof.rst); `make proof-fails` refutes it on a checker without the runt wait |

CI runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels and on the ECO, the partition flow through global placement with its checks
and the equivalence proof, `signoff --early` on both levels and the ECO, and the floorplan
and scan target check, each check also on a bad input where the project wrote
it. Tool-specific settings, the synthesis script and the tools' versions are in
`tools/`. The rest of the flow is plain OpenROAD Tcl in `flow/`.
