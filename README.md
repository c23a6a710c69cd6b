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
slices, the registers, the template store and the trial log.

## Targets and results

Figures come from the whole sign-off runs at commit 960c600 (runs/signoff-port.rst,
runs/signoff-top.rst), which gave SIGNOFF PASS at both levels, and from the
project's own checks on the same build (runs/checks.rst). Later commits change
only documents, the check rules and CI.

| Target | Limit | Partition | Top |
| --- | --- | --- | --- |
| Setup slack, func, slow corner (1.08 V, 125 C), 7.5 ns | >= 0 | +0.681 ns | +0.574 ns |
| Hold slack, func, fast corner | >= 0 | +0.119 ns | +0.076 ns |
| Shift mode, 40 ns, setup / hold | >= 0 | +28.14 / +0.119 ns | +18.86 / +0.076 ns |
| Flat timing across the hierarchy, both modes, slow and fast | >= 0 | | setup +0.528 ns, hold +0.079 ns |
| Static IR drop | 2.0% / 1.0% | 0.033% | 0.034% |
| DRC and LVS | clean | clean | clean |
| Throughput at minimum frames, full rate | 100% | 100% (bench `test=workload`) | |
| Final counter read to first calendar write | at most 10 cycles | 9 (bench, RTL assertion) | |
| Trace of sky130 reference against routed IHP netlist | identical | 52,982 cycles identical | |
| Kit cells only in wrappers, nothing unmapped | holds | holds in both kits and the RTL | |
| Scan: four chains per level, flushed | holds | chains of 993, 993, 993 and 990 flops | chains of 4,866, 4,866, 4,866 and 4,851 flops, through the partitions |
| Partition outline | aspect <= 2:1, 52% start | 1,309 x 816 um core, aspect 1.60, 56.6% after routing | die 5,457 x 1,229 um |
| Channels between partitions | <= 30 um | | 20 um |
| Cells, placed after repair | about 16,000 / 14,000 | 15,918 (17,851 routed) | 19,840 (23,973 routed) |
| Coverage, lines / branches | >= 90% | 100% / 97.6% | 99.7% / 98.2% |
| Mutants, all / control | >= 85% / 70% | 86.7% / 85% | 96.7% / 95% |

## Status

Closed:

- Specification, interface, design review (R1 to R13, S1 to S6) and
  integration notes in doc/.
- RTL of both levels at full size, `STREAMS` = 10, with the kit chosen by
  `KIT` (`ihp` or `sky130`) and every memory, clock gate and kit cell behind a
  wrapper in `rtl/kit/`. RTL freeze is at commit 960c600. Later RTL changes need
  a reason from a report, a review or a failing test.
- The self-checking top-level testbench (twelve runs, 20.6 s of simulation)
  against a SystemVerilog reference model, which tests the partition where it
  stands.
- Both levels from RTL to GDS with the stage scripts of `flow/`, and the
  hand-off views (`make handoff`).
- SIGNOFF PASS at both levels in one run of `make signoff`'s steps at commit
  960c600, and every project check passing on that build.

Open (each with its figure in signoff/pending):

- The top is larger than its estimate of 14,000 cells: 14,751 synthesized and
  19,840 placed, so the chip places at about 83,500 cells against 78,000
  (row `top-size`).
- IR drop is fed over every top strap, as the sign-off command does by
  default, so it is optimistic until the chip's bump or pad positions are
  known.
- Weak points that the bench cannot reach from the ports are listed in
  runs/checks.rst and in the interface description (receive runts).

## Building

The design needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. `build/` may be a link to a scratch folder.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command that CI runs, ending with a pass/fail count (about 14 minutes on 15 cores) |
| `make signoff` | both levels from RTL to GDS, then the whole sign-off of each and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels in `build/handoff/` |
| `make checks` | the project's own checks (scan flush, four-state reset, flat timing, trace comparison, kit cells, TopMetal2 spacing) |
| `make sky130` | the sky130 reference synthesis at 12 ns |
| `make random-start` | the testbench's reset cases from random start states |

CI runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the partition flow through global placement with its checks
and the equivalence proof, `signoff --early` on both levels, and the floorplan
and scan target check, each check also on a bad input where the project wrote
it. Tool-specific settings, the synthesis script and the tools' versions are in
`tools/`. The rest of the flow is plain OpenROAD Tcl in `flow/`.
