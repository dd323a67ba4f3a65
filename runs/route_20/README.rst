Keep-outs ahead of the global route, and the clearing round in passes
=====================================================================

The base through the flow of 4ee1666 in the checkout itself, from synthesis on with an empty build folder: ``make
cts THREADS=8`` (14:58 to 15:16 UTC), ``make route THREADS=14`` (global route stage 15:16 to 15:54, detailed route
stage 15:54 to 19:23), then ``make gds THREADS=14`` from 19:35. The flow differs from that of runs/route_19
(f7a0a59) in two ways:

- The global route stage places the keep-outs over the SRAMs (each SRAM's via3 cuts grown by 0.195 um, and its
  outline less a 0.65 um window round each signal pin on met1 to met4 and via to via3, 32,777 obstructions) ahead
  of its two global routes instead of after them, so that the global router takes them as blockages and the
  guides that bound the detailed router keep off the outlines. The ECO script's own guide boxes lose the gcells
  that lie wholly inside an SRAM on met1 to met4, and get met5 over the box instead.
- The clearing round runs up to three passes and ends at the first whose two GDS checks pass; a diode's guide box
  reaches no layer above its piece's; a piece gets up to 48 diodes instead of 8.

Results so far
--------------

``grt_route.txt`` holds the excerpts of the logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_19 (f7a0a59)
     - this run
   * - global route stage: overflow before and after its repair; setup, hold, TNS after the repair
     - 8 and 384; -0.28, +0.10, -0.89 ns
     - 45 and 707; -1.45, +0.06, -8.02 ns, worst at ``u_dechirp/lanes[0].cosine[5]_reg``
   * - guide boxes on met1 to met4 over a gcell wholly inside an SRAM (read from grt.odb)
     - not counted
     - 232 of 347,828, each at the gcell of an SRAM signal pin of its own net
   * - router markers after the route stage's rounds 0 to 4
     - 63,889, 59,238, 55,974, 38,861, 32,430; 772 antenna nets by the router's check
     - 69,210, 60,719, 58,717, 39,949, 32,789; 802 antenna nets; the stage 3 h 25 min at 14 threads

The guides now keep off the SRAMs' outlines but at their pins, where net1096 had dropped onto bank 0's supply ring
in runs/route_17 and runs/route_19. The router's markers after round 4 are within 1.1% of runs/route_19's.

The cost is setup at the global route stage. Two trials of that stage alone, on this run's cts.odb at one thread
with their databases not used further, give the comparison:

- A, the keep-outs placed after the global routes (the flow of 1c490e4): overflow 8 and 384, setup -0.28 ns,
  hold +0.10 ns, TNS -0.89 ns after the repair, the same as runs/route_19, worst on the butterfly's write data to
  working bank 0.
- B, the keep-outs on met1 to met3 and the cut layers ahead of the global routes and those on met4 after them:
  overflow 33 and 675, setup -3.92 ns, TNS -35.8 ns, worst on the same cosine path of dechirp lane 0.

With the keep-outs ahead of the route, the stage's repair leaves the cosine bits of dechirp lane 0 short (-1.45 ns
here): its nets lie in the north spine beside the west SRAMs' east edge (x 1,021 to 1,263 um, y 1,028 to 1,359 um),
and the path has +2.25 ns of slack with placement wires. Trial B shows that keeping met4 free over the SRAMs does
not recover it. Weakness: the mend costs setup at the global route stage, 1.17 ns on the worst path against trial A,
and whether the route and the later stages keep that loss has not been measured yet.

Other trials in the session, outside the flow:

- The clearing round's procedures ran on this run's grt.odb with the checks, the DEF and GDS writer and the router
  replaced by stubs and a planted list of one antenna piece on met1, one on met5 and one SRAM marker: the pass
  read the list and put 8 diodes beside ``u_corr/old_sum[16]_reg`` (largest move 12.8 um with every other cell
  locked). On the same database a guide box from x 489.9 to 1,117.8 um across the south SRAMs kept on met1 to met4
  only the channel between the west column and bank 0 and the part east of bank 0, and got one met5 box over the
  whole, and a box limited to met1 gave met1 alone.
- Windows on the pin's own layer only. The macro markers of runs/route_19 at bank 1's west edge (m3.2 three times,
  m4.2 four times) lie within 1.4 um of its west edge, among its side pins, whose windows the keep-outs open on
  every layer; whether each marker lies in a window was not checked. A copy of ``scripts/sram_cuts.py`` that opens
  each window only on its pin's layer gave 27,299 obstructions, and the router's pin access on a copy of grt.odb
  with the SRAMs alone (two threads) reported no pin without an access point, nor did it with the flow's keep-outs.
  It is not in the flow: it changes the global route stage's inputs, and so this run.

Not run on this layout in the session: the stages after the route (the antenna repair began at 19:35), the GDS
and its own checks, the ECO revision, the views and the sign-off command.
