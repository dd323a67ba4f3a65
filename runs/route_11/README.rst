Logic in the channels between macros
====================================

runs/route_09 left 17,820 markers in the antenna repair's last router report, and they follow the density of
the rows: over the route_09 database cut into 50 um bins, the 216 bins of logic rows at 65 to 80% hold 25 to 36
markers each, and the 59 bins at 80% and more hold 9,103 markers, 100 to 250 each. The logic rows outside the
channels held the cells at 73.4% after the tree (``cts.odb``: 487,000 um2 of cells on 663,800 um2 of rows), while
the rows of the channels (255,200 um2 under the soft blockages, edge channels included) held only the face
registers. The whole core's rows would hold the same cells at 56%. runs/route_08 had opened the channels and the
edge strips together at 40 to 70%, and its global route overflowed by 18,570 and more over the west macros. This
run opens only the channels between macros, at lower shares, with the edge strips closed.

Three trials ran from synthesis in scratch checkouts of 8f3e40d, with the tree stage's port buffers of c3afef0,
to the global route after the tree, at 5 threads each. The edge channels stayed closed (0%) in all three, since
logic there reaches the rest only round the macros. ``floorplan_channel_density`` is the soft blockages' share
of logic; the global placer's density target applies on top of it, so the channels took less than the share.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree
     - runs/route_08, trial a (0%)
     - t1: 30%
     - t2: 50%
     - t3: 40%, met1 0.5 and met2 0.4 adjustment
   * - cells in the channels' rows (face registers included)
     - 31,600 um2
     - 56,500 um2
     - 70,500 um2
     - 65,900 um2
   * - logic rows outside the channels
     - 73.4%
     - 70.7%
     - 69.1%
     - 69.8%
   * - global route demand, all layers (met5)
     - 398,766 (15,877)
     - 459,903 (23,391)
     - 491,181 (32,825)
     - not printed
   * - global route overflow (layer table)
     - 19 (53)
     - 2,812 (2,831), met4 2,213
     - 5,842 (5,867), met4 4,424
     - 8,980: over the stage's limit of 8,000, stopped
   * - setup at the global route, before its repair (both corners' worst)
     - -4.80 ns
     - -1.95 ns
     - -3.47 ns
     - -

The logic rows gain 2.7 to 4.3 points, but the global route's demand grows by 15 to 23% and its overflow by two
orders of magnitude. ``congestion_t1.png`` (t1: cells by unit, macros in grey, overflow in yellow) shows where:
vertical met4 over the input buffer's bank, over bank 2 and over the east banks, where the global router sees
the macros' met1 to met4 obstructions. The cells that the placer puts in a channel are those that overflow the
logic beside it, not those that serve the channel's faces, and their nets cross the macros, as in runs/route_06
on the first floorplan. The channels stay closed (``floorplan_channel_density`` 0), and t1 and t2 were stopped
in their global route stage's repair.

Where the markers are. The bins of runs/route_09 with the most markers lie at the spine's north end under the
APB pins (1,050 to 1,300 um east, 1,250 um north and up: 6,300 markers in seven bins at 82 to 98%). Those bins
hold 24,000 um2 of cells: 9,200 of the dechirp (its lane phase registers and their logic, drawn north by the
configuration registers), 5,000 of the APB bridge, 2,900 of hold buffers (402 hold buffers in the design drive 244
APB bridge input pins, 84 of them scan inputs) and 2,700 of the register file. Further hot bins hold the
transform's ``mux4`` read selection (1,050 um east, 400 um north: 2,960 um2 of ``mux4`` in 8,200 um2 at 88%) and
the register file and peak search beside bank 3 (1,250 um east, 1,000 um north, 83 to 97%).

A spread after the placement repair
-----------------------------------

The tree stage's repair adds 2.2% of cell area where the nets need it, and the legalizer that follows moved
cells by up to 210 um and lengthened the wires by 5% (2.110 to 2.214 m of half-perimeter wire length, on the
flow of c3afef0). A fourth trial (also from c3afef0, 7 threads) ran the global placement with an overflow target
of 0.05 in place of 0.1, and again after the placement repair from the repaired positions
(``global_placement -skip_initial_place``, the channels' cells held), ahead of the legalizer and the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow of c3afef0
     - spread after the repair
   * - legalization after the repair: largest move, wire length change
     - 210.1 um, +5%
     - 70.9 um, +5% (2.170 to 2.278 m)
   * - 50 um bins of logic rows over 80% / over 90% after the tree (``cts.odb``)
     - 36 / 10
     - 24 / 8
   * - setup after the tree and its repair (both corners' worst)
     - +0.37 ns
     - -1.57 ns
   * - clk insertion and skew at ss_100C_1v60, placement wires
     - 2.543 to 2.820 ns, 0.277 ns
     - 2.626 to 2.980 ns, 0.353 ns
   * - global route after the tree: overflow (layer table), setup
     - 13 (21), -3.17 ns
     - 24 (35), -5.50 ns

The second global placement undoes the repair's buffering of long wires along with the crowding, and the tree
stage's setup repair no longer closes. The spread was not kept, and the trial was stopped in its global route
stage's repair.
