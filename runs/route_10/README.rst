The kit's slew limit in the SDC
===============================

The logic rows of the new floorplan held the cells at 73.4% after the global route stage (runs/route_08), and the
detailed router's markers lie there (runs/route_09). The tree stage's repair was the largest single source of
area in them: with the SDC's design limit of 0.75 ns, ``repair_design`` found 3,477 slew and 113 capacitance
faults and resized 3,439 cells and inserted 2,125 buffers on 3,243 nets, and the global route stage's repair
another 2,130 resized and 424 buffers for 2,266 slew faults (runs/route_08). The 0.75 ns limit was the
project's own choice, half the kit's 1.5 ns, made to hold the SRAM inputs, whose views ask for 0.04 ns.

This run gives the design the kit's limit of 1.5 ns at the slow corner and holds the SRAM inputs to 0.75 ns in
the flow's run-time SRAM views instead (``scripts/sram_views.tcl`` writes ``max_transition : 0.75`` where the
kit's view has 0.04), so that every repair still keeps those pins at 0.75 ns. The sign-off command holds them to
the SDC's limit, as its ``[[timing.macro_pin]]`` entry says. Everything else is the flow of 556b813; the trial
ran in a scratch checkout from synthesis (the run-time views are an input of synthesis) with 8 threads through
the global route stage and 12 from the detailed route on.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_08, trial a (0.75 ns)
     - this run (1.5 ns)
   * - tree stage's repair: slew / capacitance faults
     - 3,477 / 113
     - 758 / 126
   * - tree stage's repair: cells resized, buffers
     - 3,439, 2,125
     - 741, 700
   * - setup after the tree, before / after its repair (both corners' worst)
     - +0.37 / +0.37 ns
     - -0.72 / +0.06 ns
   * - hold buffers of the tree stage
     - 473
     - 437
   * - tree: insertion and skew at ss_100C_1v60, placement wires
     - 2.543 to 2.820 ns, 0.277 ns
     - 2.537 to 2.816 ns, 0.280 ns
   * - global route after the tree: overflow (layer table)
     - 19 (53)
     - 13 (31)
   * - global route stage's repair: slew / capacitance faults; resized, buffers
     - 2,266 / 51; 2,130, 424
     - 559 / 102; 512, 281
   * - setup before / after that repair (both corners' worst), TNS after
     - -4.80 / -0.73 ns, -62.74 ns
     - -3.33 / -1.98 ns, -31.73 ns
   * - hold after that repair
     - -0.57 ns
     - -0.14 ns
   * - global route after the repair: overflow
     - 236
     - 13
   * - cells with taps, all rows
     - 532,414 um2
     - 502,730 um2
   * - logic rows outside the blockages (rowdens count, cells by their centres)
     - 73.4%
     - 69.5%

The worst path after the stage's repair is the dechirp's lane-0 cosine path in both runs (``congestion.png``:
the global route after the tree, cells by unit, macros in grey, overflow in yellow).

Detailed route
--------------

The route stage ran rounds 0 to 4 with 12 threads in 72 minutes (runs/route_08: about 95 minutes at 14). Markers
after each round:

.. list-table::
   :header-rows: 1

   * - Router round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - runs/route_08 (0.75 ns)
     - 66,246
     - 55,270
     - 52,620
     - 34,165
     - 27,694
   * - this run (1.5 ns)
     - 56,644
     - 45,797
     - 43,561
     - 25,238
     - 19,555

The report of round 4 lists 6,646 met1 and 2,718 met2 shorts and 3,154 met1 and 1,270 met2 spacing markers among
its 14,699 entries: still the logic rows, fewer of them. The route left 791 nets over an antenna rule (770 in
runs/route_08), and setup with placement wires was +0.91 ns (both corners' worst), hold +0.03 ns.

Antenna repair
--------------

The stage put 2,936 diodes (1,947 in runs/route_08, for 770 nets), and its router stopped in round 0 with
DRT-1231: the pin ``u_peak/res_data[39]_reg/RESET_B`` had no access point any more. The stage now catches that
stop, takes out the diodes that touch such a cell, takes the wires off the pin's net and the diodes' nets, and
starts the router again, up to eight times. In this run no diode touched the cell (0 taken out); taking the wires
off the reset net was enough, and the second start routed through. Its rounds 0 and 1 took 3 and 5 minutes and
left 71,440 and 56,533 markers by the router's running count, against the route stage's 19,555; 114 nets still
break an antenna rule. In runs/route_08 the same stage went from 27,694 to 50,103 and 36,147. A separate router
session that read the stage's saved database (rounds 0 to 2, stopped in round 3 to free the cores) counted 27,707,
27,706 and 27,702 markers. The stage's rounds ran in the same session as its stopped first start, whose markers
its count may still hold; on runs/route_09's antenna repair database, whose stage had no restart, a fresh session
counted 36,488 against the stage's 36,147.

Final layout and sign-off
-------------------------

Fill and GDS then ran (``FIX_REPAIR = 0``). By the router's own count the antenna repair's layout holds more
markers than runs/route_09's, but a fresh router session that read the saved database counted 27,707 in its
round 0, and the sign-off command judges the GDS, so the command ran on it in the scratch checkout
(``signoff run signoff/are.toml -D build=build/are -j 8``, without ``--record``). It ended SIGNOFF FAIL: the
pending row ``are:clocks`` had nothing left to cover (the port register skew passed) and the record check found
the figures of another layout; the rest is open. ``paths_signoff.txt`` lists the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_09 (0.75 ns)
     - this run (1.5 ns)
   * - routing violations by the command's count
     - 15,259
     - 14,203
   * - DRC violations in the GDS
     - 5,506
     - 4,386
   * - LVS shorts
     - 459
     - 354
   * - nets over an antenna rule
     - 63
     - 114
   * - setup at ss_100C_1v60, ``func``
     - -2.687 ns, 188 endpoints, 47.72 ns in all
     - -4.535 ns, 493 endpoints, 316.6 ns in all
   * - hold
     - -0.006 ns, one scan input
     - -0.088 ns at ss_100C_1v60 and -0.035 ns at ff_n40C_1v95 on working bank 3's read address, 6 to 11
       endpoints
   * - pins over the slew / capacitance limit at ss_100C_1v60
     - 5,688 over 0.75 ns / 74
     - 3,954 over 1.5 ns / 523
   * - port register skew of ``clk`` at ss_100C_1v60 (limit 0.5 ns)
     - 0.543 ns
     - 0.435 ns
   * - ports without a buffer
     - 29
     - 32
   * - static IR drop, power
     - 0.77%, 117.0 mW
     - 0.75%, 115.5 mW
   * - placed cells, cell area
     - 55,591, 521,824 um2
     - 55,017, 494,614 um2

The route, DRC, LVS and the clocks gain, but setup, hold, antennas and capacitance lose. The worst setup path is
the dechirp's lane-0 cosine path again, now with an ``a21oi_1`` driving 150 fF at 4.8 ns of slew and
``clkbuf_1`` cells at 1.1 to 1.5 ns: with the kit's limit the repair leaves weak drivers on nets that the routed
wires then load far beyond the estimate, and 523 outputs end over their capacitance limit. The 0.75 ns limit had
worked as a margin for the routed wires. The layout was therefore not adopted, and the flow keeps the 0.75 ns
limit: runs/route_09 stays the layout of record (SIGNOFF OPEN). The antenna stage's restart after DRT-1231 is kept.

Next: a lower density must not cost the routed timing. Candidates are a limit on capacitance or wire length in
the repair rather than on slew alone, and an antenna repair with the rounds it needs, or with its diodes put in
before the route stage's last rounds.
