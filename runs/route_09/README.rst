The new floorplan's first final layout and sign-off run
=======================================================

runs/route_08 left the flow of the chosen arrangement (trial a) in its post-route repair stage, whose fourth run
the detailed router stopped with non-orthogonal wires (DRT-1010). This run mends that stage, finds why its router
cannot serve an unfinished route, and takes the layout to fill, GDS and the sign-off command, so that the new
floorplan has sign-off figures in place of the first floorplan's (runs/route_05).

The stages up to the antenna repair are those of runs/route_08 (flow of a6cf0d8, the global route stage at 8
threads and the detailed route at 14), taken over unchanged: the route stage's script differs from a6cf0d8's in
comments only. The post-route repair, fill and GDS ran with the flow of e79a452 at 12 threads, and the sign-off
command with 8.

The post-route repair stage
---------------------------

Non-orthogonal wires. A scan of every signal and clock net's routed wire, with the stage's steps replayed one by
one on the antenna repair's database (opening, extraction at both corners, incremental global route started,
``repair_design``, setup repair, hold repair, legalization, incremental global route ended), found no segment
that changes both x and y after any step. That scan starts each path afresh at a junction, so a bent segment
that starts at a junction would escape it. The stage's only step that no other stage runs before a detailed
route is the extraction, which orders each net's wires in the database. The extraction now runs in a session of
its own (``flow/are/fix_extract.tcl``) that writes each corner's SPEF and saves nothing, and the repair session
reads those files. In the stage's fifth run, the router reported no DRT-1010 up to 80% of its round 0, where the
fourth had reported 18 of them by 20%.

The repair also leaves out buffer removal now, which joins two routed nets into one, and the nets on every pin
of a cell whose pins changed nets (pin swaps, and the loads that a new buffer takes over) lose their wires too.

The fifth run, with parasitics extracted from the antenna repair's route (maximum rules at ss_100C_1v60, minimum
at ff_n40C_1v95):

- before its repair, worst of both corners: setup -2.68 ns, TNS -46.52 ns, hold 0.00 ns; 5,676 slew and 74
  capacitance violations;
- ``repair_design``: 947 cells resized and 27 buffers for 1,180 slew and 61 capacitance faults; setup repair: 131
  cells resized and 22 pin swaps, to +0.053 ns by the estimates of the changed nets; 13 hold buffers;
- 1,240 cells added, resized, moved or with pins on other nets (6 moved, 137 with other nets), whose 3,674 nets
  lost their wires.

Its detailed route then assigned tracks to 228,453 vertical and 147,477 horizontal wires, as the route stage does
for the whole design, and the router's running count of markers in round 0 rose far above the 36,147 markers of
the database that it read:

.. list-table::
   :header-rows: 1

   * - Share of round 0
     - 30%
     - 60%
     - 80%
     - end
   * - the route stage's round 0 (runs/route_08)
     - 13,251
     - 30,163
     - 43,688
     - 66,246
   * - the post-route repair stage's round 0
     - 40,818
     - 90,673
     - 128,292
     - stopped

The router therefore routes the whole design again from its first round, whatever the number of nets that lost
their wires, and on a route with 36,147 markers it starts from far more. The antenna repair stage's rounds show
the same: its round 0 rose from the route stage's 27,694 to 50,103, and round 1 brought it back to 36,147
(runs/route_08). A repair on the unfinished route would need about as many rounds as the route stage to come
back to where it started. The run was stopped at 80% of round 0, and the stage now repairs only with
``FIX_REPAIR = 1``: by default (``FIX_REPAIR = 0``) it reads the extracted parasitics, reports the figures above,
and passes the database through unchanged, until the route is clean.

Final layout
------------

Fill, the final checks and the GDS then ran on the antenna repair's route (``layout.png``: met1 to met5 of the
GDS). 63 nets break an antenna rule by the flow's count.

The sign-off command (``signoff run signoff/are.toml -D build=build/are -j 8 --out build/signoff/are --record``)
ended SIGNOFF OPEN: 22 checks passed, and routing, antenna, drc, lvs, slack, clocks and electrical are open. It
recorded its figures in runs/signoff.csv. Against the first floorplan's last sign-off run (runs/route_05):

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_05
     - this run
   * - routing violations by the command's count
     - 18,156
     - 15,259 (met1 spacing 3,898, met2 spacing 2,148)
   * - DRC violations in the GDS
     - 10,073
     - 5,506 (m1.2 3,152, m2.2 1,454)
   * - LVS
     - 463 shorts; 404 and 405 wires touching the SRAM masters' inner met1 and met2
     - 459 shorts; the SRAM edges pass
   * - nets over an antenna rule
     - 107
     - 63
   * - setup at ss_100C_1v60, ``func``
     - -4.40 ns, 72 endpoints
     - -2.687 ns, 188 endpoints, 47.72 ns in all
   * - hold
     - -0.016 ns (ff_n40C_1v95), -0.006 ns (tt_025C_1v80)
     - -0.004 ns (ff_n40C_1v95), -0.006 ns (tt_025C_1v80), one scan input
   * - slew / capacitance over the limit at ss_100C_1v60
     - 6,820 / 79 pins
     - 5,688 / 74 pins
   * - ports that meet logic with no buffer between (the command's electrical check)
     - not counted in the record
     - 29, among them ``in_valid``, ``irq``, ``presetn`` and ``res_data`` bits; the flow inserts no port buffers
   * - port register skew of ``clk`` at ss_100C_1v60 (limit 0.5 ns)
     - 1.63 ns
     - 0.543 ns, 9 of 140 port registers
   * - clock latency at ss_100C_1v60 (the command's figure)
     - -
     - 3.232 ns mean at the port registers
   * - static IR drop
     - 0.37% VDD, 0.29% VSS
     - 0.75% VDD, 0.77% VSS (estimate: SRAMs at 5 mW each)
   * - power, workload at tt_025C_1v80
     - 123.7 mW
     - 117.0 mW
   * - placed cells, cell area
     - 56,353, 533,256 um2
     - 55,591, 521,824 um2

``paths_signoff.txt`` lists the worst setup and hold path of each mode and corner. The worst setup path runs from
the dechirp's lane-0 phase register to its cosine register; on it a ``a21oi_1`` drives 122 fF with a 3.9 ns slew,
3.1 ns of the path, on a net of the unfinished route. The only hold miss is one scan input,
``u_peak/conjugate_data[5]_reg`` to ``u_peak/wb_wr_data[4]_reg/SCD``, by 4 to 6 ps in both modes.

The routing and DRC markers lie in the logic rows as in runs/route_08: the report of the antenna repair's last
router round lists 6,690 met1 and 2,657 met2 shorts and 4,406 met1 and 2,441 met2 spacing markers among its
17,820 entries. The density of those rows (73.4% after the global route stage) remains
the open cause, and every class that the command leaves open follows from the unfinished route, as the pending
rows say.

The project's own checks (``make signoff-own`` after ``make views``) on the final database: the floorplan, scan
shift (eight chains, 689 to 690 and 89 flip-flops) and four-state checks pass. The clock tree check, with the
hand-off SPEF of each corner and the SRAM clock pins counted, misses at ss_100C_1v60: 3.795 ns of insertion at
``u_peak/res_data[29]_reg`` (limit 3.5 ns) and 0.992 ns of skew from the dechirp's lane-0 sample registers at
2.803 ns (limit 0.6 ns). tt_025C_1v80 and ff_n40C_1v95 are within (2.084 and 1.349 ns of insertion, 0.533 and
0.326 ns of skew). The first floorplan's final layout read 5.212 ns and 2.543 ns at ss_100C_1v60 (runs/route_05).

The hand-off views were written from this layout. Their IR report, which drives every input at a toggle rate of
0.1 without a workload (531.0 mW), reads 4.39% on VDD and 4.72% on VSS, against the command's 0.75% and 0.77%
with the workload's activity. Their congestion session at first ran the global route with the trunk's spacing
rule and dropped it net by net in rounds without end (GRT-0273), as the global route stage did in runs/route_08;
the session now takes the rule off first.

One more run of the stage with the repair on (``FIX_REPAIR=1 FIX_ROUTE_ROUNDS=2``, scratch checkout of 7edbd1c
on this run's antenna repair database, 12 threads) repaired as the fifth run did (1,240 cells, 3,674 nets routed
again), and its router ended round 0 at 180,498 markers by its running count, after about 20 minutes. It was
stopped in round 1 to free the cores, so its saved result was not judged. A fresh router session that read this
run's antenna repair database counted 36,488 markers in its round 0, against the 36,147 that the stage reported.

Not run here: the post-route repair on a clean route, and any further router rounds.
