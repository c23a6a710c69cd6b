The project's own checks
========================

At release 1.1
--------------

``make signoff`` on a clean checkout of commit faa3b2a (runs/release.rst) ran
``make checks`` on the release build and ``make eco-checks`` and ``make
eco-trace-sdf`` on the ECO build, at 8 threads. Every check passed. On the
release build each line equals that of release 1.0 below. On the ECO build:

::

    kit-cells ihp, sky130, rtl: pass (the ECO's netlist and patched RTL)
    reset-x rtl, netlist, and from random starts 1, 2, 3: pass
    scan-shift tga_port: pass (chains of 993, 993, 993 and 992 flops)
    scan-shift tga_top: pass (chains of 4,866, 4,866, 4,882 and 4,859 flops)
    flat-timing: pass: func slow setup WNS 0.323 ns, hold WNS 0.177 ns (extracted)
    flat-timing: pass: func fast setup WNS 3.187 ns, hold WNS 0.047 ns (extracted)
    flat-timing: pass: shift slow setup WNS 19.096 ns, hold WNS 0.177 ns (extracted)
    flat-timing: pass: shift fast setup WNS 19.502 ns, hold WNS 0.047 ns (extracted)
    trace: PASS: 52982 cycles identical at every port (sky130 reference of the patched RTL)
    tm2-spacing: pass
    supply-feeds: pass
    trace-sdf: slow trace: PASS: 52980 cycles identical at every port
    trace-sdf: fast trace: PASS: 52980 cycles identical at every port

The checks take the ECO's build folder as ``TOP`` and its patched copy as
``CHECK_SOURCE`` (``eco.mk``). The trace comparison compares the ECO top's
synthesis stamp with the reference's, and the partition's netlist is the
release's. ``make -k checks-fails`` on the same build rejected every bad case,
the nine below and the flat timing's new case of a top SPEF without its nets.
The bad cases read the release build only.

At release 1.0
--------------

``make checks`` ran as the last step of ``make signoff`` on the release build
(commit 0d593bd, runs/release.rst), at 8 threads. Every check passed:

::

    kit-cells ihp: pass
    kit-cells sky130: pass
    kit-cells rtl: pass
    reset-x rtl: pass
    reset-x netlist: pass
    reset-x rtl from random start 1, 2, 3: pass
    reset-x netlist from random start 1, 2, 3: pass
    scan-shift tga_port: pass (chains of 993, 993, 993 and 992 flops)
    scan-shift tga_top: pass (chains of 4,866, 4,866, 4,866 and 4,859 flops)
    flat-timing: pass: func slow setup WNS 0.608 ns, hold WNS 0.202 ns (extracted)
    flat-timing: pass: func fast setup WNS 3.187 ns, hold WNS 0.056 ns (extracted)
    flat-timing: pass: shift slow setup WNS 19.089 ns, hold WNS 0.149 ns (extracted)
    flat-timing: pass: shift fast setup WNS 19.499 ns, hold WNS 0.056 ns (extracted)
    trace: PASS: 52982 cycles identical at every port
    tm2-spacing: pass
    supply-feeds: pass (40 and 42 points at the top, 238 and 252 in each partition)

The flat timing check notes 296 drivers without parasitics in each session.
They are traced to their nets below (Drivers without parasitics).

``make -k checks-fails`` on the same build rejected every bad case::

    kit-cells on an unmapped netlist: rejected as expected
    kit-cells on RTL with kit cells: rejected as expected
    reset-x on a transmit register without reset: rejected as expected
    scan-shift on a chain with a flop out of shift: rejected as expected
    flat-timing with 5 ns of clock uncertainty: rejected as expected
    trace with crossed data bits: rejected as expected
    tm2-spacing on two wide lines too close: rejected as expected
    supply-feeds on a moved feed point: rejected as expected

The IR feed-point check (``check-supply-feeds``) is new since the runs below.
It compares the feed points in the sign-off configurations with the routed
layouts, and rejects a point moved off its strap. The four-state reset check
keeps the RTL's assertions off until the first reset (runs/release.rst). The
trace comparison with extracted delays (``make check-trace-sdf``) is not part
of ``make checks``, because it does not hold (runs/trace.rst).

Drivers without parasitics
--------------------------

We listed the 296 drivers with ``report_parasitic_annotation
-report_unannotated`` on the release build (0d593bd), in the same session as
the check. Every one is a memory output pin inside a partition copy, 74 per
copy, whose net has no load:

.. list-table::
   :header-rows: 1

   * - Pins, in each of ``u_port0`` to ``u_port3``
     - Count
     - Why the net is open
   * - ``u_rx_counters.u_ram.u_macro/B_DOUT[31:0]``
     - 32
     - port B of the counter array only writes, and the wrapper leaves its
       read data open
   * - ``u_tx_counters.u_ram.u_macro/B_DOUT[31:0]``
     - 32
     - the same, in the transmit array
   * - ``u_shaper.u_calendar.u_macro/A_DOUT[14:5]``
     - 10
     - a calendar entry uses bits 4 to 0 (stream) and 15 (active), so bits 14
       to 5 are never read

Their nets (such as ``_00049_`` to ``_00080_`` in the partition netlist) are
declared but neither routed nor extracted, so the partition's SPEF has no
section for them. No timing path passes through them, and the figures do not
depend on them. None of the 296 is a net whose SPEF name failed to match, a
port, a net between the top and a partition pin, or a constant. The check
reports 0 partly annotated drivers, so the nets that cross a partition pin
are joined across the two SPEF files. Without the top's file, 245 such drivers
are only partly annotated.

The loading of the parasitics was therefore right and is unchanged. The check
now looks up the loads of each driver without parasitics (``report_net``),
and fails on extracted parasitics when one with a load, or a partly annotated
one, is found. ``make check-flat-timing-fails`` has a second bad case that
reads the top's SPEF cut after its first net, which the check rejects::

    flat-timing: FAIL: func slow: 21356 drivers with a load have no parasitics and 245 are partly annotated, first clk {paddr[10]} {paddr[11]} {paddr[12]} {paddr[13]}

On the release build, copied and run with ``make CHECK_BUILD=0
check-flat-timing`` (4 threads, 16 s), the figures are those of the release
run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Drivers without parasitics (with a load)
     - Setup WNS, before and after
     - Hold WNS, before and after
   * - func, slow
     - 296 (0)
     - +0.608, +0.608 ns
     - +0.202, +0.202 ns
   * - func, fast
     - 296 (0)
     - +3.187, +3.187 ns
     - +0.056, +0.056 ns
   * - shift, slow
     - 296 (0)
     - +19.089, +19.089 ns
     - +0.149, +0.149 ns
   * - shift, fast
     - 296 (0)
     - +19.499, +19.499 ns
     - +0.056, +0.056 ns

::

    flat-timing: note: func slow: 296 drivers without parasitics, 0 of them with a load, 0 partly annotated

The check still counts the open nets instead of naming them one by one.
Before routing, with parasitics estimated from the placement, the drivers are
counted but the check does not fail on them, because the estimate skips some
nets.

Earlier runs
------------

``make checks`` ran on the build of commit 960c600 (the one that passed the
whole sign-off at both levels), at 8 threads. Each check has a twin
``make check-NAME-fails`` that passes only when the check rejects a bad case
kept under tests/cases/, and each twin was seen to pass.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Result
     - Bad case rejected
   * - ``check-kit-cells``
     - both kits' netlists hold only library cells and blocks, and the RTL names
       kit cells only under its own ``rtl/kit/<kit>/``
     - pass (IHP, sky130, RTL)
     - a generic gate and an ``assign`` in a netlist, a kit cell outside the wrappers
   * - ``check-reset-x``
     - both resets at the minimum length, then each alone, on RTL and routed
       netlists, from X and from three random starts: no control output unknown
     - pass (8 runs)
     - transmit valid without its reset
   * - ``check-scan-shift``
     - a random pattern shifted through the four traced chains of each level
     - pass (partition and top)
     - a flop whose scan enable is tied low
   * - ``check-flat-timing``
     - the top with all four partition copies and their own parasitics, both
       modes, slow and fast corners
     - pass, see below
     - 5 ns of setup uncertainty
   * - ``check-trace``
     - the workload on the sky130 reference netlist and the routed IHP
       netlists, every port compared in every core cycle
     - pass, 52,982 cycles identical
     - two transmit data bits crossed
   * - ``check-tm2-spacing``
     - TopMetal2 lines over 5 um wide keep 5 um where they run side by side over 50 um
     - pass (no line is over 5 um wide, straps are 4.5 um)
     - a generated DEF with one close wide pair

Flat timing on the final netlists with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - +0.528 ns
     - +0.264 ns
   * - func, fast
     - +3.047 ns
     - +0.079 ns
   * - shift, slow
     - +18.849 ns
     - +0.264 ns
   * - shift, fast
     - +19.423 ns
     - +0.079 ns

Flat timing first failed in shift (slow setup -2.076 ns) on the direct reset
path: with ``test_mode`` at 1 the reset pins reach every flop across the die
and into the partitions, about 9.4 ns, and the shift constraints bounded them
at the core period. The reset pins are now timed as tester inputs against the
40 ns shift clocks, which first showed removal misses (-0.327 ns) until the
flow repaired hold with the new constraints. The first final run also failed
because the check's log folder was not made when the parasitics come from the
flow, which was fixed in the check's make rules.

The four-state check first failed from random starts 2 and 3, on the RTL
assertion of the 10-cycle bound, which sampled a random count before the
reset acted. The assertions are now off in reset.

Not covered: the trace comparison uses only the workload run and leaves out
``scan_out``, since the sky130 reference has no scan. The scan and trace runs
use zero-delay cell models. The clock-path slew check is not written, because
the constraints set no clock-path slew limit.
