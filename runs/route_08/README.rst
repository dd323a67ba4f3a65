Channel density, clock leaves and the flow on the chosen arrangement
===================================================================

The arrangement of runs/route_07 came nearest a clean global route, but its logic areas held the cells at 79% after
the global route stage's repair, and its detailed route stopped in round 5 with 28,221 markers, mostly met1 and met2
shorts in that logic. This run tries to lower that density by letting the global placer put part of the logic in
the channels, and takes the clock tree's leaves down from ``clkbuf_16`` to ``clkbuf_8``. It then runs the flow on
the setting that the global route allows.

Every trial ran the flow's stages through the tree from synthesis in a scratch checkout of b5a343b's flow, with
5 threads, and differs only in the settings named.

Logic in the channels
---------------------

Each soft blockage over a channel now takes a density limit (``floorplan_channel_density`` between macros,
``floorplan_edge_density`` along the core's edges), which the global placer honours as a share of the blockage's
sites. Densities are of the standard cells (taps included) by their centres, over the rows outside and inside the
soft blockages (679,467 and 239,541 um2).

.. list-table::
   :header-rows: 1

   * - Trial
     - a
     - b
     - c
     - e
   * - channel / edge limit, placer target density
     - 0 / 0, 0.60
     - 40 / 40, 0.60
     - 55 / 30, 0.60
     - 70 / 50, 0.55 (set by the placer to 0.57)
   * - rows outside / inside the blockages, after placement
     - 64.7% / 8.3%
     - 58.6% / 25.7%
     - 57.7% / 28.2%
     - 55.0% / 35.7%
   * - the same after the tree and its repair
     - 71.7% / 13.1%
     - 65.8% / 37.6%
     - 65.2% / 41.1%
     - 62.1% / 50.2%
   * - buffers and resized cells of the repair before the tree
     - 2,125 and 3,439
     - 3,077 and 4,545
     - 3,323 and 4,683
     - 3,393 and 4,761
   * - setup after the tree, before its repair (both corners' worst)
     - +0.37 ns
     - -0.54 ns
     - -1.77 ns
     - -2.25 ns
   * - global route after the tree, no clock spacing rule, 10 rip-up rounds: overflow
     - 379
     - 18,570
     - 21,407
     - 23,779
   * - the same with 50 rounds
     - -
     - -
     - 25,864
     - 29,465
   * - met5 usage after 10 rounds
     - 11.4%
     - 41.2%
     - 45.1%
     - 50.0%

Logic in the channels lowers the logic areas' density by up to ten points, but the global route overflows over
the whole west half, where nothing but met5 crosses the macros (``congestion_c.png``: overflow in yellow to red
over the cells by unit). The placer puts transform and correlate cells into the west channels and the west edge
strip, and their nets reach the transform engine and the correlate unit across the west macros: met5 usage rises
from 11% to 41-50%. More rip-up rounds make it worse, not better. Every channel therefore stays closed to the
placer (limits 0 and 0, trial a), as in runs/route_07, and the density of the logic areas stays the open cause.

Clock leaves and spacing rule
-----------------------------

With ``clkbuf_8`` leaves in place of ``clkbuf_16`` the tree of trial a had 2.543 to 2.820 ns of insertion and
0.277 ns of skew at ss_100C_1v60 after balancing, with placement wires (runs/route_07: 2.568 to 2.843 ns and
0.275 ns), and about 8,000 um2 less area in the logic rows.

The global route stage gave twice the minimum spacing to every clock net above the leaves, about 660 nets here.
Where the route could not clear its overflow, the global router dropped the rule from a few of those nets and
started another 50 rip-up rounds, again and again: trials c and e were killed after about an hour in their seventh
and sixth such round, with the rule dropped from 51 and 46 nets. With the rule on the 97 root, leg and tap nets
alone, trial a's first route took two such rounds and ended at 1,242 overflow (met2 1,107), and its route after
the repair went on dropping the rule for 25 minutes, round after round, until it was killed. Without the rule in
the global router, the same first route ended at 19 overflow (53 by the layer table's count: met1 2, met2 4, met3
21, met4 24, met5 2), as in runs/route_07. The rule is therefore set after the global routes, for the detailed
router only.

Most of the 1,242 edges of the route with the rule lay on a few nets in straight lines over the west macros (6
nets on 119 edges each, 7 on 61). They carry the cross-spectrum banks' shared write data and addresses from
``u_corr``. Each of those registers serves both banks and stands at cross-spectrum bank 0's face on the south edge
or in the column gap, and its net runs on to bank 1's faces on the north edge, 1.3 mm up the west column, through
buffers of the repair that the legalizer put in the row channel between bank 0 and the input buffer. Only the west
edge channel and the column gap carry vertical wires along that column (DR-32). The route without the rule took
them round.

The flow on trial a
-------------------

Trial a is the flow of a6cf0d8, with the post-route repair stage of 992c880: channels closed, ``clkbuf_8``
leaves, the spacing rule on the trunk and tap nets set after the global routes. It ran in a scratch checkout from synthesis with 5 threads through the tree and
8 in the global route stage, then 14 from the detailed route on.

- Tree after its repair: 2.543 to 2.820 ns of insertion and 0.277 ns of skew at ss_100C_1v60 with placement
  wires; 473 hold buffers; setup +0.37 ns before and after the repair (both corners' worst).
- Global route after the tree: 19 overflow by the congestion report (53 by the layer table's count,
  ``congestion_a.png``); setup -4.80 ns on the dechirp's lane-0 cosine registers before the stage's repair, as
  in runs/route_07.
- The stage's repair: 2,130 cells resized and 424 buffers for 2,266 slew and 51 capacitance faults, 48 resized
  and 2 buffers for setup, 27 hold buffers.
- Global route after the repair: 236 overflow (``congestion_a_repaired.png``), mostly at the north end of the
  spine under the APB pins (about 150 edges), and a few in the west row channels. Setup -0.73 ns on the transform
  engine's write data registers of working bank 0, TNS -62.74 ns; hold -0.57 ns (``paths_a.txt``).
- The logic rows hold the cells at 73.4% (532,414 um2 of cells with taps, 498,987 um2 of them outside the
  blockages); by the same count runs/route_07 held them at 74.3%.

The global route therefore did not reach zero overflow, and detailed routing started on 236 edges of overflow.

Detailed route
--------------

The route stage ran rounds 0 to 4 with 14 threads (about 95 minutes), the antenna repair stage put 1,947 diodes
and ran rounds 0 and 1 (about 17 minutes). Markers after each round, against runs/route_07:

.. list-table::
   :header-rows: 1

   * - Router round
     - 0
     - 1
     - 2
     - 3
     - 4
     - repair 0
     - repair 1
   * - this run
     - 66,246
     - 55,270
     - 52,620
     - 34,165
     - 27,694
     - 50,103
     - 36,147
   * - runs/route_07
     - 66,700
     - 56,501
     - 53,764
     - 35,202
     - 28,221
     - -
     - -

The report of round 4 lists 6,348 met1 and 3,003 met2 shorts and 3,715 met1 and 1,731 met2 spacing markers among
its first 16,000 entries, in the logic areas, as in runs/route_07: the density of those rows (73.4%) is still the
cause. The route left 770 nets over an antenna rule, and 63 after the repair stage's diodes.

The post-route repair stage
---------------------------

The new stage (``flow/are/fix.tcl``) read the antenna repair's database. With parasitics extracted at
ss_100C_1v60 (maximum rules) and ff_n40C_1v95 (minimum rules), before its repair: setup -2.68 ns and TNS
-46.52 ns, hold 0.00 ns (worst of both corners); 5,676 slew and 74 capacitance violations, on nets that the
unfinished route shorts or detours. Its repair added, resized or moved 1,103 cells, whose 3,273 nets lose their
wires and are routed again.

The stage's first three runs stopped, and each stop was mended in the script: the fanout count of its report
crashed the timer (signal 11) and was left out; the legalization failed the tie cells' padding (DPL-0033) with
the tie cells locked, so they are left free; and the incremental global route went into the same rounds of
dropping the trunk's spacing rule as the global route stage, so the rule is taken off for it and set again
after it. The fourth run got through the repair and the incremental global route. Its detailed route then
reported 18 non-orthogonal wires of the routed database (DRT-1010, on nets such as ``u_corr/_03054_``), assigned
tracks to 228,357 vertical and 147,338 horizontal wires, far more than the 3,273 nets that lost theirs, and stood
at 20% of round 0 after 16 minutes, when it was stopped to land this record. So the stage has not yet finished
once, the fill, the GDS, the views and the sign-off command have not run on this layout, and its only figures are
those above. Whether the router works on every net of the design in that round, and why the routed database holds
non-orthogonal wires, is open.
