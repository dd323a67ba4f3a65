Logic in the channels at 35% density, judged at global route
=============================================================

The logic areas reach about 77% after the tree and repair (runs/route_03), because the channels are kept free
of logic by soft blockages. This trial let the global placer fill the channels up to 35%: each channel's
blockage became a partial one (``setMaxDensity 35``) for global placement, and soft again for the legalizers,
which cannot place cells under a partial blockage (the tree stage's legalization first stopped with DPL-0036 on
more than 1,000 cells). Everything else was the flow of d3cfbd9, in a scratch tree with 6 threads, from
synthesis to the global route stage. It is not in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_05
     - Channels at 35%
   * - cell area in the channels after placement
     - 5,358 um2 (2.3% of the channels)
     - 45,758 um2 (19.5%)
   * - cell area in the channels after the tree and repair
     - 19,166 um2 (8.1%)
     - 77,891 um2 (33.1%)
   * - all cells after the tree and repair
     - 524,153 um2
     - 539,914 um2
   * - tree: insertion and skew at the tree stage, placement wires
     - 2.547 to 2.818 ns, 0.272 ns
     - 2.665 to 2.940 ns, 0.276 ns
   * - worst setup slack after the tree's repair, placement wires
     - +0.45 ns
     - -0.02 ns
   * - global route overflow after the tree, before repair
     - 1,563
     - 12,750

The global route stage stopped at its limit of 8,000. The logic areas came down to about 66% before repair,
but the channels carry the macros' pins and buses, and with their logic the wires went over every macro on
met5, the one layer that crosses them (``congestion.png``). Filling the channels is therefore no way to
relieve the logic areas at 46% starting utilization, which agrees with the first floorplan (runs/route_01).
The detailed route was not run.
