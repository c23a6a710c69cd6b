# Catskill-TGA on IHP SG13G2

Catskill-TGA is the four-port Ethernet throughput and frame-loss test engine of
a carrier Ethernet test ASIC, ported from sky130 to IHP SG13G2 at 133 MHz. For
each port and frame size it runs a binary search over offered rate: it sends
sequenced PRBS-31 test frames to the MAC, checks what returns for loss,
duplicates, reordering and bit errors, and judges each trial against a loss
threshold. Four copies of the hardened partition `tga_port` stand in a row
along the south edge of the top `tga_top`, which holds the search controller,
the template store, the trial log and the APB registers. The same RTL builds a
sky130 reference netlist at 83 MHz.

![tga_top, routed](doc/tga_top_routed.png)

The routed top, drawn from its DEF by `make doc/tga_top_routed.png`: the four
partitions along the south edge, and the band to the north with the search
logic at its centre, the template store and the trial log.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 0d593bd with an
empty build folder (runs/release.rst): the whole sign-off of each level, which
gave SIGNOFF PASS at both, and the project's own checks on the same build
(runs/checks.rst). The release runs of the sign-off command on that build are
in runs/release.rst as well.

| Target | Limit | Partition | Top |
| --- | --- | --- | --- |
| Setup slack, func, slow corner (1.08 V, 125 C), 7.5 ns | >= 0 | +0.807 ns | +0.675 ns |
| Hold slack, func, fast corner | >= 0 | +0.099 ns | +0.070 ns |
| Shift mode, 40 ns, setup / hold | >= 0 | +28.35 / +0.099 ns | +19.09 / +0.070 ns |
| Flat timing across the hierarchy, both modes, slow and fast (own check) | >= 0 | | setup +0.608 ns, hold +0.056 ns |
| Static IR drop, fed at the die-edge ends of the top's TopMetal2 straps and where they cross each partition | 2.0% / 1.0% | 0.039% | 0.423% |
| DRC and LVS | clean | clean | clean |
| Die area (goal) | 1,116,000 / 6,710,000 um2 | 1,115,344 um2 | 6,703,482 um2 |
| Throughput at minimum frames, full rate | 100% | 100% (bench `test=workload`) | |
| Final counter read to first calendar write | at most 10 cycles | 9 (bench, RTL assertion) | |
| Receive runts counted, no count lost | holds | holds (bench `test=runts`, RTL assertions, proof by k-induction and PDR, `make proof`) | |
| Trace of sky130 reference against routed IHP netlist, zero delay (own check) | identical | 52,982 cycles identical | |
| Same trace with extracted delays, slow and fast (own check) | identical | **not met**: differs from cycle 2,868, no timing check violated after the first cycle (runs/trace.rst) | |
| Kit cells only in wrappers, nothing unmapped (own check) | holds | holds in both kits and the RTL | |
| Scan: four chains per level, flushed (own check) | holds | chains of 993, 993, 993 and 992 flops | chains of 4,866, 4,866, 4,866 and 4,859 flops, through the partitions |
| Partition outline | aspect <= 2:1, 52% start | frozen core 1,308.96 x 816.48 um, aspect 1.60, 52.1% at the start, 56.3% after routing | die 5,456.64 x 1,228.50 um |
| Channels between partitions | <= 30 um | | 20 um |
| Cells placed after repair (plan's estimates) | about 16,000 / 14,000, chip 78,000 | 15,556 (17,595 routed) | 19,015 (22,561 routed); chip 4 x 15,556 + 19,015 = 81,239 (+4.2%) |
| Coverage, lines / branches | >= 90% | 100% / 97.6% | 99.8% / 98.2% |
| Mutants, all / control | >= 85% / 70% | 86.7% / 85% | 96.7% / 95% |

## Release 1.0

Release 1.0 is commit 0d593bd: `make signoff` on a clean checkout of it with
an empty build folder gave SIGNOFF PASS at both levels, goals included, and
every project check passed, and `signoff run --release` then passed at both
levels on that build (runs/release.rst). Later commits change only documents,
run records, pictures, the simulator's row limit for the trace with
extracted delays, the receive queue proof and a target that counts the cells
added at placement, none of which `make signoff` runs. The flat timing check
now also fails where a driver with a load has no parasitics, and it passes on
the release build (runs/checks.rst).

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
  hold at either corner. No setup or hold check fails after the first two
  cycles, but from cycle 2,868 on the trace differs from the sky130 trace,
  because a request crosses from `pclk` to `clk` one cycle later with real
  delays than at zero delay (runs/trace.rst, on the release build). The
  zero-delay comparison holds.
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
| `.ci/run` | the test command that CI runs, ending with a pass/fail count (about 13 minutes on 15 cores) |
| `make signoff` | both levels from RTL to GDS, then the whole sign-off of each and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` are passed to the sign-off runs |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and standalone constraints per mode and corner of both levels (`HANDOFF_BUILD_tga_top` and `HANDOFF_BUILD_tga_port` name each level's build folder), the sky130 reference and the trace comparison in `build/handoff/`, each view read back by another tool |
| `make checks` | the project's own checks (kit cells, four-state reset, scan flush, flat timing, trace comparison, TopMetal2 spacing, IR feed points) |
| `make check-trace-sdf` | the trace comparison on the routed IHP netlists with extracted delays and timing checks at slow and fast (runs/trace.rst); it fails on the trace, a listed miss |
| `make sky130` | the sky130 reference synthesis at 12 ns |
| `make random-start` | the testbench's reset cases from random start states |
| `make proof` | the proof of the receive checker with its counter queue, by k-induction and PDR (runs/proof.rst); `make proof-fails` refutes it on a checker without the runt wait |

CI runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the partition flow through global placement with its checks
and the equivalence proof, `signoff --early` on both levels, and the floorplan
and scan target check, each check also on a bad input where the project wrote
it. Tool-specific settings, the synthesis script and the tools' versions are in
`tools/`. The rest of the flow is plain OpenROAD Tcl in `flow/`.
