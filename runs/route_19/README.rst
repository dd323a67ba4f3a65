Keep-outs over the SRAM outlines and the clearing round
=======================================================

The base through the flow of f7a0a59 in the checkout itself, from synthesis on with an empty build folder: ``make
cts THREADS=8`` (00:57 to 01:21 UTC), then ``make gds THREADS=14`` from 01:21. The flow differs from that of
runs/route_17 (a844663) in two mends of the faults that the own GDS checks find there:

- Keep-outs over the SRAM outlines. ``scripts/sram_cuts.py`` writes, besides each SRAM's via3 cuts grown by
  0.195 um, the macro's outline less a window of 0.65 um round each signal pin, on met1 to met4 and via to via3.
  The global route stage places them as obstructions (32,777 with the cut keep-outs), which the later stages and
  the ECO script keep.
- The clearing round (``flow/lib/clear.tcl``), a stage after the antenna repair and a step of the ECO script
  after its route: a DEF and a GDS of the database, the two own GDS checks on them, diodes beside the input pin
  nearest each over-limit piece's gate, and a route again (router rounds 0 and 1) of those nets and of the nets
  at markers inside the SRAM outlines.

Results so far
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_17 (a844663)
     - this run
   * - global route stage: overflow after the repair; setup, hold, TNS; obstructions placed at its end
     - 384; -0.28, +0.10, -0.89 ns; 26,330 (via3 cuts)
     - the same; 32,777 (via3 cuts and outlines)
   * - detailed router: pin access with the outline keep-outs
     - -
     - every pin has access (no DRT-1231)
   * - router markers after the route stage's rounds 0 to 4
     - 67,416, 59,280, 56,239, 38,387, 31,512
     - 63,889, 59,238, 55,974, 38,861, 32,430; 772 nets over an antenna rule by the router's check (783)
   * - round times at 14 threads (0 to 4), minutes
     - -
     - 20, 25, 28, 69, 65; the stage 3 h 27 min (02:00 to 05:35 UTC)

The route stage ended at 05:35 UTC with 32,430 router markers after round 4, about as many as runs/route_17
(31,512), and the antenna repair stage then put 2,128 diodes (2,137) and ended at 06:13 UTC with 53,406 and 44,562
markers after its rounds 0 and 1 (56,763 and 41,978) and 90 nets over an antenna rule by the router's check (56).

The clearing round (06:13 to 06:33 UTC, 14 threads) found 52 pieces over the antenna limit on the repaired route
(met1 8, met2 1, met3 31, met4 2, met5 10) and 10 markers inside the SRAM outlines, put 221 diodes, routed 55 nets
again (router markers 46,101 and 44,907 after its rounds 0 and 1) and left 64 nets over an antenna rule by the
router's check. The final stages wrote the GDS at 06:34 (post-route stage extracted: setup -0.40 ns, hold -0.01 ns,
5,293 slew and 47 capacitance violations). On that GDS the own macro check finds 10 markers inside the SRAM outlines
(runs/route_17: 12): via3.2 twice at 1013.17 to 1013.48, 423.07 to 423.55 um in bank 0's supply ring, the same place
as on runs/route_17, m4.2 once at 662.9, 422.6 um in bank 0, and m3.2 three times and m4.2 four times at bank 1's
west edge (x 1400.6 to 1402.1, y 607 to 617 um). The own antenna check finds 16 pieces over the limit (met1 3, met3
7, met4 2, met5 4; runs/route_17: 40); excerpts in ``final_checks.txt``. The ECO revision, the sign-off command and
the other own checks did not run on this layout in the session; the mends therefore did not clear either fault on
the base, and the layout of record stays runs/route_17.

The clearing round's own steps ran once on this run's route stage database with the router replaced by a stub
(``flow_clear`` at 4 threads, 05:41 to 05:58 UTC; excerpt in ``clear_probe.txt``, from the net list's first form).
The antenna check found 764 pieces over the limit (met1 20, met2 69, met3 556, met4 83, met5 36) on that database,
before the repair's diodes; ``scripts/clear_nets.py`` named a net for every one of them, and the round put 1,591
diodes beside the 672 nets' pins (1 diode for 603 pieces, up to the cap of 8 for 75), legalized with every other
cell locked (largest move 48.7 um); with the router stubbed, whether a diode leaves a pin without access (which the
round mends as the repair stage does) was not seen. The macro check found 10 markers inside the
SRAM outlines, where runs/route_17 had 12 on its final layout: no via3.2 and no m1 or m2 marker, m5.2 eight times
between the block's own met5 wires over the 2 KB SRAM at (29.44, 474.36) um, and m4.2 twice at 738.9, 422.6 um in
bank 0, where net1096 again drops from met5 through met4 to met3 inside the outline, on the outline keep-outs, as a
marker of the unfinished route. The net list of that trial named no net for the m4.2 pair, since the DEF reader
gives a via's instance no net name; ``scripts/clear_nets.py`` now takes a via's net from the wires that touch it,
and on the same logs names net1096 for both markers (13 nets at SRAM markers, 764 antenna pieces as before).
Weakness: the keep-outs guide the detailed router only as its other obstructions do, and the route stage, stopped
after round 4, leaves net1096's drop on them; the clearing round routes again the nets that it names, in two
router rounds on an unfinished route, and nothing here shows yet that those rounds leave them clear, nor that the
diodes join each piece below its layer.
