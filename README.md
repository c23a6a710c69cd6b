# Catskill-TGA on IHP SG13G2

Catskill-TGA is the four-port Ethernet throughput and frame-loss test engine of
a carrier Ethernet test ASIC, ported from sky130 to IHP SG13G2 at 133 MHz. For
each port and frame size it runs a binary search over offered rate: it sends
sequenced PRBS-31 test frames to the MAC, checks what returns for loss,
duplicates, reordering and bit errors, and judges each trial against a loss
threshold. Four copies of the hardened partition `tga_port` stand in a row
under the top `tga_top`, which holds the search controller, the template
store, the trial log and the APB registers. The same RTL builds a sky130
reference netlist at 83 MHz.

![tga_top, placed](doc/tga_top_placed.png)

The picture shows the placed top (figures of commit 1ec8a68): the four
partitions along the south edge, the band with the search slices, registers,
template store and trial log to the north, and the stream pins on the south
edge. It is drawn from the DEF by `make pictures` (at 900 pixels).

## Targets and results

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns | placed, ideal clock: partition +0.92 ns, top +0.51 ns worst slack | runs/placement.rst |
| Throughput at minimum frames, full rate | 100% | 100% | bench `test=workload` |
| Final counter read to first calendar write | at most 10 cycles | 9 | bench `test=workload`, RTL assertion |
| Partition cells, placed | about 16,000 | 16,203 at `STREAMS` = 11 | runs/streams.rst |
| Top cells, placed | about 14,000 | 35,557 | runs/placement.rst (open) |
| Partition outline | aspect at most 2:1, 52% start | 1,327 x 828 um core, aspect 1.60 | runs/placement.rst |
| Top channels between partitions | at most 30 um | 20 um | `make check-floorplan` |
| Setup and hold at every corner and mode | met | not yet run (no clock tree) | open |
| Static IR drop | 2.0% partition, 1.0% top | not yet run | open |
| DRC and LVS | clean | not yet run | open |

## Status

Closed:

- Specification, interface, design review and integration notes (doc/).
- Full-size RTL of both levels, with the kit selected by `KIT` (`ihp` or
  `sky130`) and every memory, clock gate and kit cell behind a wrapper in
  `rtl/kit/`.
- The self-checking top-level testbench with ten runs, all passing, checked
  against a SystemVerilog reference model.
- Constraints by level and mode, and the flow through detailed placement at
  both levels, with placed worst slack positive at the slow corner.
- `STREAMS` set to 11 from the placed partition count.

Open:

- Clock trees, routing, GDS and a whole sign-off run at both levels.
- Mutants: 24 of 30 caught (80%, the bar is 85%). The survivors are listed in
  signoff/pending and need better tests.
- The top is 2.5 times its cell estimate. The causes and the reduction are in
  runs/placement.rst.
- The locked planned sizes in `signoff/*.limits.toml` are twice the
  statement of work's estimates (see signoff/pending).

## Building

The design needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off. `build/` may be a link to a scratch folder.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: everything below that CI runs, with a pass/fail count |
| `make place` | synthesis, floorplan, scan swap, power grid and placement of both levels |
| `make sky130` | the sky130 reference synthesis at 12 ns |
| `make ci-flow` | the partition through global placement, its checks and the equivalence proof |
| `make early` | `signoff --early` on the placed partition and the synthesized top |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `signoff run signoff/tga_top.toml --only bench` | the testbench on the RTL |

Tool-specific settings, the synthesis script and the tools' versions are in
`tools/`. The rest of the flow is plain OpenROAD Tcl in `flow/`.
