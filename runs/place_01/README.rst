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

What the check reports but does not fail on is the channel demand (DR-4). Nets that leave the 40 um channels
along the macro edges ask for more than 80% of the signal tracks in 19 of the 22 channels, up to 354%, and the transform region sits at 63% of its free
sites against the plan's 60%. The first global route (runs/route_01) confirms it.

First global route
------------------

``scripts/place_report.tcl`` routes the placement globally after its trial repair, with three rip-up rounds and
the flow's layer adjustments (``congestion.png``: grey macros, overflowing gcells from yellow for one track to
red for seven or more; the router's report stops at 10,000 gcells in each direction, so the map is a lower bound).

.. image:: congestion.png

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - met1
     - 105.4%
     - 35,765
   * - met2
     - 87.2%
     - 26,572
   * - met3
     - 79.3%
     - 16,030
   * - met4
     - 62.2%
     - 7,134
   * - met5
     - 58.3%
     - 1,647
   * - total
     - 81.6%
     - 87,148

The overflow sits in the channels along the macro edges, where the check's estimate put it. With the
default number of rounds the router stopped with GRT-0229 (an edge usage of 65,535 in the channel above the
input buffer), which is why the report limits them.

Placement trials
----------------

.. list-table::
   :header-rows: 1

   * - Global placement
     - Time
     - Result
   * - units fenced in their regions
     - 2 min
     - diverged (GPL-0305); the placer counted every macro into each region's fixed area
   * - timing-driven and routability-driven
     - 29 min
     - cells inflated by 58%, six reverts, RUDY congestion 1.31
   * - timing-driven
     - 37 min
     - mostly the trial repair of the unbuffered reset and scan enable nets
   * - neither (kept)
     - 20 s
     - overflow 0.099, the timing above

Judgement of the floorplan
--------------------------

The regions balance at 63.5% (transform), 60.9% (correlate) and 59.4% (control) of their free sites, an average
of 62.4% over the middle band and the spine, because 34% of the free sites lie in the channels around the west
banks and the east column. No sharing of the spine brings every region to 60%, and the channels are already
over their tracks, so 46% cannot give about 60% per region with this arrangement. By the plan's rule the macro
arrangement has to be redesigned before the outline is judged.

Butterfly stages (DR-3)
-----------------------

``scripts/butterfly_paths.tcl`` reports the worst setup path into the registers of each edge of the butterfly
pipeline, at ss_100C_1v60 in ``func`` on the stitched placement, after a plain ``repair_design`` in its own session
(``butterfly_stages.txt``, and the worst path of edge 6 in ``butterfly_edge6_path.txt``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Worst slack (ns)
   * - 1, bank read capture
     - 512
     - +3.947
   * - 2, operands and twiddle digits
     - 768
     - +7.032
   * - 3, twiddle products in carry-save form
     - 1,280
     - +1.289
   * - 4, rounded and saturated results
     - 512
     - +1.647
   * - 5, squares in carry-save form
     - 976
     - +1.125
   * - 6, intensity and bank write data
     - 512
     - -8.272

Edges 1 to 5 meet the period with more than 1.1 ns to spare. Edge 6 does not: the intensity's final adder, the
``INT_SHIFT`` shift (a mux4 level) and the saturation take 9.24 ns inside the butterfly, the engine's write select
adds 0.8 ns, and an ``o21ai_0`` then drives the write data register 8.1 ns away across a channel. The repair of
``place_report.tcl`` buffers that wire and reads +0.21 ns on the same endpoint, but the logic alone is over the
plan's 8.5 ns per stage, so this stage stays open in DR-3 until the RTL moves the shift or the saturation ahead
of edge 6.
