Repair on the detailed route: diodes, hold, and the router's further rounds
===========================================================================

The flow has a repair stage between the detailed route and the finishing stage (``flow/are/repair.tcl``). It
works on the routed database, so the global route, whose incremental re-routes had sent diode nets round the
crowded logic (runs/route_04), no longer decides where the repaired nets go. Every trial below started from
the route of runs/route_03, which the release run of runs/route_04 had reproduced byte for byte.

Diodes on the detailed route
----------------------------

``repair_antennas -diode_only -allow_congestion`` reads the routed wires and puts diodes beside the gates that
a wire breaks the rule for. Its first trial stopped with GRT-0232 (routing congestion too high), after its
legalizer had run over all 55,308 cells, which can move cells from under their wires. With
``-allow_congestion``, and with every placed cell locked while it runs, it placed 2,224 diodes for the 762 nets
in 27 seconds, and no other cell could move. Jumpers are left out, since they would need the global route again.

The detailed router then runs again on the database. Started on a routed database, its first round routes the
nets that the diodes changed again, and its next rounds work round the markers near them (6 threads for the
first row, 8 for the second; the counts were the same):

.. list-table::
   :header-rows: 1

   * - Router round on the routed database
     - 0
     - 1
     - 2
     - 3
     - Nets that break an antenna rule
   * - no change to the route (trial)
     - 62,149
     - 62,126
     - 62,168
     - 56,576
     - 763
   * - 2,224 diodes (c21b230)
     - 82,798
     - 68,230
     - 67,412
     - 59,357
     - 95 after round 0, 107 after round 3

Without a change, the rounds 0 to 2 take under a minute each and leave the route as it is, and round 3 is the first
that works round the markers that the route stage left: 26.6 minutes at 8 threads for 9% fewer. With the diodes,
round 0 routes their nets again (about 6 minutes at 6 threads) and leaves about 20,600 more markers, mostly met1
and met2 shorts in the dense logic, and rounds 1 to 3 take them back below the route stage's count. The repair
stage therefore ends with round 3.

Sign-off of that database (``signoff run signoff/are.toml --record`` on the release checkout's build of c21b230,
8 threads), against runs/route_04:

.. list-table::
   :header-rows: 1

   * - Check
     - runs/route_04
     - c21b230
   * - antenna, nets
     - 762
     - 107
   * - routing, violations by the command's count
     - 18,863
     - 18,156
   * - DRC, violations in the GDS
     - 11,420
     - 10,073
   * - LVS, shorts
     - 647
     - 463
   * - setup at ss_100C_1v60
     - -4.79 ns
     - -4.40 ns, 72 endpoints
   * - hold
     - -0.020 ns at ff_n40C_1v95
     - -0.016 ns at ff_n40C_1v95, -0.006 ns at tt_025C_1v80
   * - slew over the limit at ss_100C_1v60, pins
     - 6,496
     - 6,820

The nets that still break a rule include SRAM inputs (``_03_`` on met4 at ``u_bank1.u_ram/csb1``, ratio 4,707.6
against 3,469.4) and APB data (``apb_wdata[22]`` on met3, 1,501.3 against 400); why one diode round left them was
not examined. The worst slew is 9.7 ns at ss_100C_1v60 (``u_xform/_4655_/A3``, with a diode on the same net),
against 14.2 ns before (``u_xform/_4654_/A3``, runs/route_03).

Extracted wires in the flow
---------------------------

Each repair needs the route's own parasitics. The platform's extraction rules, which the hand-off views used
until c194d97, have one corner, and with them the route showed setup +2.04 ns and hold -0.27 ns (86 endpoints), far from
sign-off's -4.79 ns and -0.020 ns. The kit's OpenRCX rules of its maximum and minimum sets, one for each of the
flow's corners, give setup -4.76 ns (TNS -75.3 ns) and hold -0.02 ns on the same route, with the same worst
setup endpoint as sign-off (``u_xform/lanes[0].u_bfly/b_re_2[1]_reg/D``).

Extraction in the repair session made the detailed router stop on wires it reads as non-orthogonal (52 times
DRT-1010, for instance on ``res_data[26]`` on met3). Two probes on the route of runs/route_03 settled the cause:
with the extraction alone before the router the error came back, and with an incremental global route alone
it did not. In 24f9d45, each corner's SPEF was therefore extracted in a session of its own that saves no
database (``flow/are/extract.tcl`` of that commit), and the repair session read them with ``read_spef``. The
hand-off views, which end the flow, extract in their own sessions with the kit's rules of each corner since
c194d97.

Hold repair
-----------

With those SPEFs, ``repair_timing -hold -hold_margin 0.05`` (the margin of the global route stage) between
``global_route -start_incremental`` and ``-end_incremental`` found 4 endpoints and inserted 5 buffers. They are
legalized with every other cell locked, and the 10 nets whose pins changed lose their wires, so that the
incremental global route gives them guides and the detailed router routes them. A trial with the diodes after
it and the router's round 0 alone ended without an error: 82,250 markers and 80 antenna nets (6 threads).

The release checkout then ran that stage (24f9d45, 8 threads): 82,250, 68,762 and 67,374 markers after rounds 0
to 2, and 59,459 at the end of round 3, but the router's last check stopped the stage with DRT-0206 (a
connectivity break: one pin of ``net3979`` not reached). That net did not exist in the route; it is the output
of ``hold3986``, a buf_6 of this hold repair at (828.5, 24.5) um, to the read address pin ``addr1[1]`` of
working bank 0, and its wires run along the south edge channel between x = 509 and 818 um. Why the fourth
round left it open was not found. The hold repair was taken out again (06b6f86), and the stage is the one of
c21b230.

Setup repair by sizing (trial, not in the flow)
-----------------------------------------------

``repair_timing -setup -setup_margin 0.05`` at the same point stopped in its rebuffering with RSZ-0074 (failed
to build a tree from the global routes, on ``u_xform/lanes[1].u_bfly/net294``). With buffering, cloning, pin
swaps and buffer removal left out, it resized 221 cells (220 up), and the estimate went from -4.76 ns to
-2.33 ns (TNS -75.3 to -5.8 ns), with ``u_inbuf/in_ready_reg/D`` as the worst endpoint. 169 cells then stood
elsewhere or with another master, and 439 nets lost their wires. The detailed router's round 0 stopped with
DRT-1231 (a pin without an access point) on ``u_xform/lanes[1].u_bfly/_09010_/Y``, an xnor2_2 whose master the
repair had not changed. The sign-off command's notes on closing report the same error on untouched nets and
a cure by destroying their wires too and routing again (``signoff help closing``). A trial of that cure caught
the error, destroyed the wires of that pin's net (``u_xform/lanes[1].u_bfly/_01437_``) and called the router
again in the same session. The second call went over the whole design, as a first route does (141,894 markers at
90% of its round 0, after 17 minutes), and stopped with DRT-0206 (a connectivity break on ``u_inbuf/_033_``).
Setup repair is therefore not in the flow.

Release run of a705891
----------------------

The release checkout of runs/route_04, whose stages up to the route had been built from a clean checkout, was
brought to each commit in turn, and ``make views check-supply-sources`` reran only the stages whose inputs had
changed (8 threads). At c21b230 that was the repair stage, fill, the GDS and the views, and ``signoff run
signoff/are.toml --record`` on that build wrote ``runs/signoff.csv`` (committed in a705891). The checkout was at
06b6f86 when the repair stage ran again, with the same counts as at c21b230 in each of its four rounds, and at
0177ac0, which changed only a comment of the finishing stage, when fill ran; the views then wrote each corner's
SPEF from the kit's extraction rules of that corner. ``make signoff`` at a705891 then rebuilt nothing and ran the
command and the own checks (``release_signoff.txt``):

- The command ended ``SIGNOFF OPEN`` with 23 checks passed, the record among them, and routing, antenna, drc,
  lvs, slack, clocks and electrical open, each under its pending row. Its figures are those of c21b230 above.
- The own checks passed for the floorplan, the scan shift through all eight chains on the final netlist and the
  four-state simulation, and each planted fault was caught.
- The clock tree check, now on the hand-off SPEF of each corner, misses: insertion 5.212 ns at ss_100C_1v60 and
  skew 2.543, 1.329 and 0.795 ns at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (5.229 ns and 2.544, 1.388 and
  0.906 ns with the platform's rules, runs/route_04), with working bank 2's read capture registers the late
  sinks.
- ``make signoff`` ended with exit status 0.

``paths_signoff.txt`` holds the worst setup and hold path of each mode and corner, and ``layout.png`` the GDS of
the final database (met1 to met5). The sign-off setup miss moved from working bank 3's read capture to the
dechirp unit (``u_dechirp/lanes[0].sine[0]_reg`` to ``re_rows[69]_reg``, -4.40 ns), and the tt_025C_1v80 hold
miss is on working bank 3's read address (-0.006 ns).
