Clock tree: the balance set again on the global route
=====================================================

On runs/route_16's final layout (the flow's tree since 6e7afb4) the own clock-tree check misses at ss_100C_1v60
by 0.094 ns of insertion (3.594 ns) and 0.057 ns of skew (0.657 ns). The latest sink sits behind a balance pad on
the ``channel1`` leg, which the tree stage had put there on its placement estimate. This record tries to set the
balance pads again on a global route's parasitics, where the legs carry nearer their routed load. The flow is
unchanged by it.

First trial: global routes inside the tree stage
------------------------------------------------

A switch in a scratch copy of ``flow/are/cts.tcl`` (6e7afb4) ran a global route of the whole design after the
tree stage's balance, read the branches' mean arrivals with ``estimate_parasitics -global_routing``, took off pads
from branches later than the latest branch without its pads and added pads to the early ones, legalized, and
routed again for a second round, at 1 thread from the release run's ``scan_stitch.odb``.

- Round 0, before its changes: 2.697 to 3.501 ns, skew 0.804 ns on that global route (the stage's placement
  estimate gave 2.858 to 3.221 ns). The latest branches without pads were two ``channel0`` taps with many pins
  (``clk_tap_channel0_7``, 179 pins, mean 3.346 ns; ``clk_tap_channel0_10``, 282 pins, 3.299 ns), which set the
  target; 8 pads came off and 93 went in.
- Round 1, on a second global route in the same session: 3.052 to 3.920 ns, skew 0.868 ns, with the same two taps
  0.4 ns later though nothing changed on them. The estimate then warned of missing routes on over 1,000 pins
  (EST-0026), so the second route's figures do not hold, and the round's first new pad stopped the session with
  EST-0104 (inconsistent parasitics state). The trial was not taken further.

The same branches read differently on the global route stage's repaired route (below): the two ``channel0`` taps
at 2.95 to 2.97 ns at their latest sink, the padded ``channel2`` and ``south`` taps latest. A global route before
the stage's repair is no guide to the route that the router follows.

Second trial: the balance on the repaired global route
------------------------------------------------------

``gbal.tcl`` opens the global route stage's database (its repaired global route, with the guides that the router
follows), reads each branch's mean arrival and its pads' delays there, and sets the target at the latest branch
without its pads. A branch later than the target by more than 0.06 ns loses pads from its head, while the pad
it loses takes at least half its excess; an earlier one gains ``clkbuf_2`` pads at 0.25 ns each. Only the new
pads are legalized (every other cell is locked), and an incremental global route takes the changed nets. It ran
at 1 thread on the release run's ``grt.odb`` of 6e7afb4 (the same database as runs/route_16's).

.. list-table::
   :header-rows: 1

   * - Figure, ss_100C_1v60, global-route parasitics
     - the global route stage's database
     - after ``gbal.tcl``
   * - clk insertion, skew (flip-flops and SRAM clock pins)
     - 2.822 to 3.381 ns, 0.559 ns
     - 2.864 to 3.280 ns, 0.416 ns
   * - latest sink
     - ``u_regs/core_alive_reg``
     - ``u_peak/res_data[29]_reg``
   * - pads
     - -
     - 33 taken off, 1 added; target 3.101 ns
   * - worst setup, worst hold (both corners)
     - -0.28 ns, +0.10 ns
     - -0.43 ns, +0.08 ns

The latest branches on the repaired route were padded taps of the ``channel2`` and ``south`` legs (3 to 5 pads
each, means 3.27 to 3.37 ns, of which 0.86 to 1.22 ns in their pads): on the route, the pads that the tree stage
counted on its placement estimate overshoot. Setup loses 0.15 ns, since the repair before had been made with the
earlier clock arrivals.

On to the final layout
----------------------

``gbal.tcl``'s database went on through the flow of 6e7afb4 in a scratch checkout at 7 threads: the route stage
to round 4, the antenna stage to round 1, extraction, the post-route stage without repair, finishing and GDS.
Its clock was measured by the project's clock-tree check on the flow's own extraction (``fix_CORNER.spef``), and
the release run's layout of 6e7afb4 (runs/release_1.1, the same as runs/route_16) on its own SPEF of the same
stage. The sign-off command was not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - the release run's layout of 6e7afb4
     - this trial
   * - router markers after rounds 0 to 4; after the antenna stage's rounds 0 and 1
     - 67,414, 59,278, 56,237, 38,385, 31,508; 56,759, 41,974
     - 67,530, 58,889, 55,567, 37,815, 30,959; 55,029, 41,157
   * - nets over an antenna rule after the antenna stage (flow's count)
     - 56
     - 56
   * - extracted, both corners: worst setup, worst hold, TNS
     - -0.84, 0.00, -8.32 ns
     - -1.62, -0.17, -24.08 ns
   * - own clock-tree check, ss_100C_1v60, flow's extraction
     - 3.574 ns at ``u_peak/eval_continue_reg``, skew 0.632 ns
     - 3.595 ns at ``u_xform/lanes[0].u_bfly/t_re_sum_3[11]_reg``, skew 0.850 ns, earliest 2.746 ns at
       ``u_xform/bank_p0_wdata[64]_reg``
   * - own clock-tree check, ff_n40C_1v95, flow's extraction
     - -
     - 1.275 ns, skew 0.272 ns

The balance on the global route did not carry to the final layout: insertion stays 0.095 ns over its limit, skew
grows by 0.22 ns, and setup and hold, repaired before against the earlier arrivals, lose 0.78 and 0.17 ns. Taking
pads off a branch moves all its pins, and the early pins of a wide branch become the block's earliest; the global
route, which had read 0.416 ns of skew, is again no guide to the extracted route. The tt_025C_1v80 check could not
run, since the flow extracts only ss_100C_1v60 and ff_n40C_1v95 (its line ``MISS parasitics``).

With runs/route_12 (the tree balanced on a met4 estimate) and runs/route_16 (on a met3 estimate with gate
drivers), this is the third attempt on the own check's miss at ss_100C_1v60. What limits it is the trunk legs'
load: the ``channel1`` leg carries 0.688 pF with a 1.033 ns edge, and every cell on such an edge, a balance pad
first, is slow and varies with the route. The flow is unchanged.

A feed of its own for each leg's far half (global route only)
-------------------------------------------------------------

``leg_feed.patch`` (switches ``LEG_FEED=1`` and ``LEG_MID=1``, off by default) gives each leg over 1 mm a second
``clkbuf_16`` beside its first, on the same root net, which drives the far half's taps on a net of its own, so that
each leg driver carries half the taps. It ran on 6e7afb4's flow through the tree and global route stages at 8
threads in a scratch checkout, from the release run's ``scan_stitch.odb``; the clock was read as in runs/tree_01
(flip-flops and SRAM clock pins at ss_100C_1v60 on the global route's parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - the flow's tree (runs/tree_01, v4)
     - with the far-half feeds
   * - tree stage, met3 estimate: clk insertion, skew; pads in balance round 0
     - 2.858 to 3.221 ns, 0.362 ns; 214
     - 2.911 to 3.251 ns, 0.341 ns; 289
   * - global route after the stage's repair: clk insertion, skew
     - 2.822 to 3.381 ns, 0.559 ns
     - 2.837 to 3.372 ns, 0.535 ns (latest ``u_bank0.u_ram/clk0``)
   * - slew at the leg drivers' outputs: ``channel0`` to ``channel2``, ``south``, ``spine``, ``west``
     - 0.831, 0.877, 0.896, 0.695, 0.602, 0.300 ns
     - near halves 0.366, 0.355, 0.311, 0.335, 0.220, 0.191 ns; far halves 0.841, 0.863, 0.851, 0.703, 0.544,
       0.292 ns
   * - global route overflow after the repair; setup, hold
     - 384; -0.28, +0.10 ns
     - 535; -0.70, +0.04 ns

The near halves' edges sharpen to 0.2 to 0.37 ns, but the far halves keep the whole leg's edge, since their net
still runs the leg's full length: the leg's wire, not its taps, carries most of its load. Insertion and skew on
the global route change by 0.01 to 0.02 ns, while the overflow and setup after the repair get worse, so the trial
went no further. A far half fed from the leg's middle, where its net would span half the leg, is the form that
halves the wire on each driver. With ``LEG_MID=1`` as well, the patch puts the far half's driver at the leg's
middle, on the near half's net (runs/tree_01's v2 on the flow's tree), and the same two stages ran:

.. list-table::
   :header-rows: 1

   * - Figure
     - the flow's tree (runs/tree_01, v4)
     - far halves driven from the legs' middles
   * - tree stage, met3 estimate: clk insertion, skew; pads in balance round 0
     - 2.858 to 3.221 ns, 0.362 ns; 214
     - 3.123 to 3.464 ns, 0.341 ns; 322
   * - global route after the stage's repair: clk insertion, skew
     - 2.822 to 3.381 ns, 0.559 ns
     - 3.110 to 3.618 ns, 0.507 ns (latest ``u_dechirp/lane_phase[0][26]_reg``)
   * - slew at the leg drivers' outputs: ``channel0`` to ``channel2``, ``south``, ``spine``, ``west``
     - 0.831, 0.877, 0.896, 0.695, 0.602, 0.300 ns
     - near halves 0.408, 0.398, 0.353, 0.384, 0.265, 0.260 ns; far halves 0.459, 0.554, 0.581, 0.373, 0.389,
       0.094 ns
   * - global route overflow after the repair; setup, hold
     - 384; -0.28, +0.10 ns
     - 634; -0.69, +0.04 ns

Every leg's edge is now under 0.6 ns, but the far halves' second stage adds more than the sharper edges take
off: insertion rises by 0.24 ns on the global route as on the estimate, over the limit before any route, and the
overflow and setup get worse. Neither form was taken. With the trunk starting at the southwest corner and legs up
to 1.9 mm long, the root buffer and the legs set about 1.6 ns of every path (runs/tree_01), and no form of the
legs tried here takes off the own check's last 0.07 ns of insertion.
