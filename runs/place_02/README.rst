Floorplan with the channels kept for routing
============================================

Run: ``make place`` of the flow with the floorplan settings below, each in a scratch copy of the tree at
3f45547, 4 threads, then a global route of the placed database (nets of more than 150 pins left out, since
the reset, scan enable and clocks are not buffered yet, and 20 rip-up rounds). The chosen arrangement is the
flow's since 5e2c282. ``check_floorplan.txt`` is the floorplan check of that commit's placement, and ``placement.png`` its picture
(macros red, channels kept for routing pink, transform logic blue, correlate green, peak, registers and APB orange).

.. image:: placement.png

The first floorplan (runs/route_01) overflowed everywhere around the west banks. Placed cells, counted by unit,
showed why: the placer had spread the dechirp unit, 13,000 cells, over every 40 um channel of the west block,
where its nets averaged 58 um against 25 um inside a butterfly, and together with the logic the placer packed
into the other channels it sent more nets out of each channel than the channel's tracks could take. The
middle band and the spine themselves routed with little overflow.

.. list-table::
   :header-rows: 1

   * - Variant
     - Channels: edge, row, column gap (um)
     - Logic in the channels
     - Outline
     - Placement density
     - Overflow
   * - first floorplan
     - 40, 40, 40
     - yes
     - 1,859.8 x 1,389.9 (1.34:1)
     - 0.60
     - more than the 20,000 gcells the report lists
   * - wider inner channels and column gap
     - 30, 59, 120
     - yes
     - 1,845.5 x 1,400.8 (1.32:1)
     - 0.60
     - 112,478
   * - the same, edge strips blocked
     - 30, 59, 120
     - no edge strips
     - 1,845.5 x 1,400.8 (1.32:1)
     - 0.63
     - 112,959
   * - narrow channels, all blocked
     - 25, 30, 30
     - no
     - 1,951.8 x 1,324.6 (1.47:1)
     - 0.68
     - 30,354
   * - the same, east column's channels open
     - 25, 30, 30
     - east column only
     - 1,951.8 x 1,324.6 (1.47:1)
     - 0.62
     - 76,531
   * - all blocked, met1 and met2 adjustments 0.35 and 0.3
     - 25, 30, 30
     - no
     - 1,951.8 x 1,324.6 (1.47:1)
     - 0.67
     - 13,854
   * - the same, narrower edges
     - 20, 35, 30
     - no
     - 1,935.7 x 1,335.5 (1.45:1)
     - 0.64
     - 66,294
   * - the same, row channels of 40
     - 25, 40, 30
     - no
     - 1,908.5 x 1,354.6 (1.41:1)
     - 0.68
     - 41,571
   * - chosen
     - 25, 35, 30
     - no
     - 1,927.9 x 1,341.0 (1.44:1)
     - 0.69
     - 11,679

Up to the row channels of 40 um, the variants with all channels blocked route best, and a logic-free channel
carries the macros' pins with room to spare. Opening any channel to the logic, or narrowing the edge channels
below 25 um, brought the overflow back. The row channels of 40 um cost the spine 40 um of width, and the
density of the middle band and spine rose with it; the placement's spread between such close variants is large,
so the ranking among the last four rests on one run each.

The chosen floorplan's cells sit at a placement density of 0.69, against the plan's 60% for each unit's region
before taps, scan, tree and repair. The three unit regions of the plan now hold 57%, 48% and 45% of their free
sites, because the logic is no longer confined to them. The row channels beside the middle band (north of bank 1
and south of bank 3) show 400 nets leaving them, since their eastern half opens into the middle band and holds
its logic.

After the tree, with the flow's repair, the remaining overflow of a trial run on the 30 um variant was 8,100
with the router's 0.1 adjustment on met3 to met5, and 5,300 without it. About nine tenths of it lies over
the west SRAMs, where only met5 crosses and the router's 6.9 um cells count one track under each strap, so the
route stage goes on to detailed routing below 8,000 and records the figure.
