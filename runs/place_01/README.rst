First placement of the full block
=================================

Run: ``make place`` and ``scripts/place_report.tcl`` on commit ea5edee (the RTL of a648de5), 4 threads. The
picture ``placement.png`` shows the global placement, the floorplan check's output is in
``check_floorplan.txt`` and the worst paths in ``timing_ss_func.txt``.

The outline came out at 1,859.8 x 1,389.9 um (1.34:1) for 45.99% starting utilization, with the eight macros in
three rows and the regions of the plan. Pins, clock root, macro orientation, keep-outs, supplies and the eight
stitched chains (689 or 690 ``clk`` flops on chains 0 to 6, 89 ``pclk`` flops on chain 7) pass the check.

Timing at ss_100C_1v60 in ``func``, wires estimated from the placement, SDC derates and uncertainties in:

.. list-table::
   :header-rows: 1

   * - State
     - WNS (ns)
     - TNS (ns)
   * - global placement, no buffering
     - -10.43
     - -8,611
   * - after a trial ``repair_design`` (slew, load, fanout)
     - +0.06
     - 0

Before repair the misses are slew on the high-fanout nets (``scan_en`` with 4,891 loads, ``clk`` before the tree,
the clock-gated peak clock). Once they are buffered the worst path is ``in_ready`` (0.06 ns) and the next the
transform engine's bank write data (0.21 ns), which is the intensity stage of the butterfly, so the pipeline of
the specification holds at this stage of the flow.

What the check reports but does not fail on is the channel demand (DR-4). Nets that leave each 40 um channel
along a macro edge ask for 150% to 350% of its signal tracks, and the transform region sits at 63% of its free
sites against the plan's 60%. The first global route (runs/route_01) confirms it.
