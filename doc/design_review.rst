=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. Each row gives the failing case that was shown, its severity, the fix now in the specification (or
why there is none), and the test or run that covers it. A row stays open until its test or run has passed on the
design, and the status column says where each stands at the commit that last changed this table. Rows DR-15
to DR-21 come from reading the runs of the first full pass (runs/route_03 to route_06 and eco_01), and rows
DR-22 to DR-31 from a reading of the new floorplan section against the rest of the specification, before its
arrangements were routed. DR-32 comes from the overflow of the global route in runs/route_08, and DR-33 from the
repair counts of runs/route_08 and runs/route_10, DR-34 from the router markers of runs/route_09 against the
density of the rows, DR-35 from the layers of runs/route_12's router markers, and DR-36 from the clock legs of
the release run's final layout (runs/tree_01).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 15 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - ``presetn`` asserts during a write handshake; the hold registers clear while the core still samples them,
       and the core writes zero or a mix of bits into a register.
     - high
     - Four-phase handshake. The hold registers have no reset and load only while the request is low; the core
       captures them once at the synchronized request.
     - bench runs ``core_reset``, ``apb_reset`` and ``both_resets`` (each reset in every clk cycle of a read and of a write)
     - passed
   * - DR-2
     - The third iteration accumulates into a cross-spectrum bank that still holds the first iteration's sum.
     - high
     - The current bank is cleared by 128 zero writes during the load of each iteration's first line.
     - bench runs ``scene_positive`` and ``scene_negative`` (three or more iterations, each compared), and both on
       the netlists from random starts
     - passed: on the RTL, and on the synthesized and final netlists from three random starts and all ones, which
       also fill the banks, in ``make signoff`` of a705891 (runs/route_05) and d3cfbd9 (runs/eco_01), and on the
       new floorplan's final netlists in the sign-off runs of runs/route_09, runs/eco_02, runs/eco_03,
       runs/route_12 and runs/release_1.1 (both revisions)
   * - DR-3
     - The intensity step needs about 14.7 ns at ss_100C_1v60 against about 10.5 ns available.
     - high
     - Seven-cycle pipeline cut by logic depth, log-depth adders, no stage over about 8.5 ns.
     - placed timing at ss_100C_1v60 with the worst path of each butterfly stage, in runs/
     - open: edge 6 needs about 10 ns before repair (runs/place_01); after the tree's repair every stage
       meets setup with placement wires (runs/route_02); routed timing not met
   * - DR-4
     - Three macro rows and four channels need about 1,386 um of height; the logic regions would sit at 75%.
     - high
     - Height from the rows, width from the area, the correlate and peak unit in the spine, regions sized for
       about 60%, tracks of every channel counted.
     - floorplan check (region density, channel tracks), first global route's congestion map in runs/
     - open: channels kept free of logic (runs/place_02); with the router's view of met5 over the SRAMs
       corrected, 1,563 of global-route overflow after the tree, and the detailed route not clean, since the
       logic areas are at 77% after repair (runs/route_03); 16 um gaps between the west columns gave 2,555 of
       overflow after repair against 3,363, and 56,847 router markers after four rounds against 62,172
       (runs/route_04)
   * - DR-5
     - The bright-target exponent 0 would exclude every line.
     - high
     - Exponent 0 turns the rule off; a line is left out when its sum is above 2^e.
     - bench of the bright-target revision, with e = 0 and with e excluding the bright line
     - closed: the twelfth run of the ``are_eco`` bench gives the base result at e = 0 and the model's with
       e = 15 and 16 (runs/eco_01)
   * - DR-6
     - Lines of an unused replay are accepted, and a framing error has no recovery.
     - medium
     - ``in_ready`` is low while idle and between iterations until the decision; a start empties the slots; a
       framing error ends the run with its own stop reason and an interrupt.
     - bench run ``framing`` (stop and restart, ``rst_n`` in mid-line, ``in_last`` early, late and missing)
     - passed
   * - DR-7
     - An all-zero block divides by zero, and equal contrasts, the first iteration and a drift exactly at the
       threshold were undefined.
     - medium
     - Cross-multiplied contrasts, zero intensity gives contrast zero, no strict peak gives drift zero and "no
       peak", an equal contrast is not rising, and the threshold is strict.
     - bench run ``stop_rules`` (all-zero block, flat correlation, drift at and above the threshold, equal contrasts,
       iteration limit)
     - passed
   * - DR-8
     - An APB read of a map word meets the peak unit's write of the same word, and the macro returns undefined
       data.
     - medium
     - On an address match the read is held for one cycle and returns the new word.
     - bench run ``map_read`` (reads of every word during the write burst)
     - passed
   * - DR-9
     - A tree with 4 ns of insertion delay or 0.9 ns of skew passes sign-off, because the command's clock figures
       leave out the SRAM clock pins.
     - medium
     - No change to the limits. A project script measures insertion delay and skew with the SRAM clock pins at
       every corner and fails ``make signoff`` on a miss; the trunk runs along the south and west channels.
     - clock script on the first clock tree, figures in runs/
     - met by ``make cts`` at every corner and in both modes with placement wires (runs/route_02); final
       layout not measured
   * - DR-10
     - The cells limit of 80,000 lets a netlist of 120,000 cells pass the size check.
     - medium
     - None to the limit, which is a ceiling. The planned size is judged at the first synthesis. It gave 49,316
       cells with two butterflies and 35,047 with one, and two are kept because only they meet the goal of 800
       cycles a line.
     - first synthesis cell count and the sizing decision in runs/ and the README
     - decided, runs/synth_01
   * - DR-11
     - In scan shift, ``pclk`` had 50 ps of hold uncertainty and the APB ports 10 ns, both easier than the
       requirements.
     - low
     - ``pclk`` keeps 1.0 ns uncertainty and the APB ports 22 ns in both modes.
     - the sign-off sdc check in both modes
     - passed in the early run
   * - DR-12
     - A sender that leaves a sample of the old block offered at the end of a run has it taken as line 0 of the
       next run; after a framing stop the sender may resume in mid-block.
     - medium
     - The block cannot recognize a stale replay. The interface requires the sender to withdraw ``in_valid`` at
       ``res_valid`` and to offer line 0 only after a start. Every end of a run other than by ``rst_n``, framing
       included, pulses ``res_valid``, and the sender is reset with the core.
     - bench run ``framing`` (an offer pending at the stop, nothing taken while ``in_ready`` is low)
     - passed
   * - DR-13
     - A run that meets the drift rule at an iteration whose contrast fell slightly reports the rate of an
       earlier, unconverged iteration.
     - medium
     - The drift rule comes first, and a drift stop reports that iteration's rate and drift; a contrast or limit
       stop reports the best iteration's rate with its own drift.
     - reference model decision table, bench runs ``scene_positive``, ``scene_negative`` and ``stop_rules``
     - passed
   * - DR-14
     - The 32-bit cross-spectrum sums of a 64-line block with a strong low-frequency pattern wrap at about line 37.
     - medium
     - ``LINES`` is at most 64, and each product is shifted right by 8 with rounding before the saturating add.
     - reference model on the 64-line case (largest sum against 2^31), bench run ``workload``
     - passed
   * - DR-15
     - The write faces of six macros (port 0 of the four working banks and both cross-spectrum banks) face the
       25 um edge channels. About 43 write wires a bank climb a 30 um column gap or the west edge channel, and the
       global route overflows where they cross banks 1 and 3 and the input buffer.
     - high
     - The arrangement is chosen from a track budget of every face and channel, at global route after the tree,
       among three arrangements.
     - global route after the tree of each arrangement, overflow by layer and the congestion map
     - open: the working banks now stand beside the spine; the global route after the tree overflowed on 6 edges
       in the trial and 19 in the flow, where the first arrangement left 1,563, and 96 after the stage's repair
       (runs/route_07); the detailed route left 28,221 markers after round 4, where the first arrangement left
       62,172 after round 3, and it is not yet clean; 27,694 after round 4 with ``clkbuf_8`` leaves and 236
       overflow after the global route stage's repair (runs/route_08); on the final layout, 15,259 routing and
       5,506 GDS violations by the command, where the first arrangement left 18,156 and 10,073 (runs/route_09)
   * - DR-16
     - The power grid is the kit flow's default (1.6 um straps every 27.2 um on met4 and met5). The static IR drop
       is 0.37% against 3%, while the met5 straps take part of the only layer over the SRAMs and every met4 strap
       drops a via stack through met2 and met3 at every row.
     - medium
     - Strap widths and pitches derived from the 3% budget with 5 mW per SRAM, separately for the logic, the
       channels and the macros (specification, Power grid).
     - static IR drop per rail, and the global router's resources by layer before and after
     - passed: 0.75% on VDD and 0.77% on VSS by the command's ir on the new layout, with the SRAMs at 5 mW each
       (an estimate), against 3% (runs/route_09)
   * - DR-17
     - Soft blockages keep about a third of the area outside the macros nearly empty, so the logic areas reach
       77% after repair; letting the placer fill the channels sent their nets over the macros.
     - high
     - The registers on every SRAM pin are placed in the channel beside their face ahead of global placement, so
       that their fan-in and fan-out gather at the channel and the face's wires stay in it.
     - cell density of the regions and channels after placement, and the global route after the tree
     - open: 647 registers placed (runs/route_07). Channel density limits of 40 to 70% lowered the logic rows
       to 55-59% after placement, but the global route then overflowed by 18,570 to 23,779 over the west
       macros; the channels stay free of other logic (runs/route_08)
   * - DR-18
     - The specification gives each channel's width and what it carries, but no counts, so nothing shows that a
       channel can carry its faces' wires.
     - high
     - ``make track-budget`` counts the wires of every face by port, and the tracks and the demand of every
       channel, on the grid, the placement or the global route (specification, Track budget).
     - the budget of each arrangement
     - open: budget of the chosen arrangement on its global route in the specification; three channel layers
       over 80% there
   * - DR-19
     - Detailed routing started on 1,563 overflow, and the clock nets detoured with the signals: the tree had
       2.8 ns of insertion and 0.27 ns of skew at placement, and 5.2 ns and 2.5 ns on the final layout.
     - high
     - Clock nets above the leaves take twice the minimum spacing on met3 to met5. Detailed routing starts only on
       a global route without overflow, with setup within about 0.5 ns after the tree's repair.
     - the clock-tree check on the final layout at every corner
     - open: the spacing rule on every clock net above the leaves, or on the 97 trunk and tap nets, kept the
       global router dropping it round after round without end; it is set after the global routes, on the
       trunk and tap nets, for the detailed router (runs/route_08). On the final layout the command's port
       register skew is 0.543 ns at ss_100C_1v60 (1.63 ns on the first floorplan) and its clock latency 3.23 ns
       (runs/route_09); detailed routing still starts on 236 edges of overflow
   * - DR-20
     - LVS finds 404 and 405 places where wires touch the two SRAM masters' inner met1 and met2 at their edges.
     - medium
     - Routing blockages over the strips along the macro edges that the masters' LEF obstructions leave open.
     - the command's lvs and drc
     - decided: the LEF obstructions cover every met1 and met2 shape, and the touches were wires routed through
       the macros over the overflow (runs/route_07); on the new route the command's lvs finds no such touch,
       and 459 shorts of the unfinished route remain (runs/route_09)
   * - DR-21
     - The butterfly's intensity stage needed about 10 ns before repair against its 8.5 ns budget (runs/place_01).
     - medium
     - If it still misses after a clean route, the stage is cut in the RTL with this row as the reason.
     - setup at ss_100C_1v60 on the clean route
     - open: waits for a clean route
   * - DR-22
     - The track budget closes for none of the arrangements as first written, and no rule chose between them: the
       row channel under the input buffer holds its 68-wire port 0 face and the bank's face against about 109 tracks.
     - high
     - The arrangement is judged by the global route after the tree: no overflow on any layer, then setup after the
       tree's repair. The budget on the global route's guides is published for the chosen arrangement.
     - runs/route_07, the budget of the chosen arrangement
     - open: rule applied in runs/route_07; the budget on the guides leaves three layers of two channels over
       80%
   * - DR-23
     - An SRAM's clock pins and its face registers may hang on different legs of the trunk, and the skew between
       them eats the half-cycle read capture or gives hold misses at the macro inputs.
     - high
     - Each SRAM clock pin hangs on its nearest tap, as its face registers do, and the clock-tree check measures
       insertion and skew with the 16 SRAM clock pins at every corner; hold is judged at every corner.
     - the clock-tree check and the command's hold on the final layout
     - open: the final layout not yet measured
   * - DR-24
     - Write corners far from their writers: a port 0 corner at a core corner is 1 to 1.4 mm of wire from the
       spine, within the last stage's few nanoseconds of slack.
     - medium
     - The working banks' port 0 corners face the spine. The cross-spectrum banks' corners face the west edge
       channel, at most about 1 mm from the correlate unit, on the accumulate's write path.
     - setup at ss_100C_1v60 after the tree's repair, with the paths into the face registers
     - open: setup after the repair not yet measured on the new floorplan
   * - DR-25
     - The trunk's longest path to the northeast corner is about 3.2 mm, over the plan's 2.8 mm, and the north
       edge, east edge and column gaps are on no leg.
     - medium
     - The longest planned clock path is reported by the tree stage, and insertion and skew are measured with every
       sink, the SRAM clock pins included.
     - the tree stage's report and the clock-tree check at every corner
     - open: the tree stage reports insertion and skew with placement wires (runs/route_07); the final layout
       not yet measured
   * - DR-26
     - The face registers were counted as 646 against 694 connected SRAM signal pins, and nothing holds them in
       place after global placement.
     - medium
     - The specification gives the count and the reasons for the rest (tied pins, shared registers, gates other
       than an inverter). The registers are held only during global placement, and the later legalizations move
       them like other cells.
     - the placement stage's count
     - decided: 647 of 694 pins have their register beside the face
   * - DR-27
     - Figures of the face counts and channel uses disagreed between the text and the table, and no macro
       orientations were given for the input buffer and the map bank.
     - medium
     - The floorplan section gives every macro's orientation, and the budget table is printed by
       ``make track-budget``.
     - ``make track-budget`` on the chosen arrangement
     - decided: specification, Floorplan and Track budget
   * - DR-28
     - A met4 ring round every SRAM would block the face channels' met4, against "no met4 in front of the faces".
     - medium
     - The ring is the macro's own, inside its outline; the grid only drops met5 onto its vertical segments.
     - the grid stage's connectivity check and the command's drc and lvs
     - decided: specification, Power grid
   * - DR-29
     - With the channels kept free, 0.444 mm2 of cells sit at about 63% of the placeable area before the tree and
       repair, which the 46% figure hides.
     - medium
     - The floorplan check reports each region's density; the placeable share is recorded with the run.
     - runs/route_07
     - open: the rows outside the soft-blocked channels hold the cells at 66.9% after placement, 77.0% after the
       tree and 79.0% after the global route stage's repair (runs/route_07); 64.7% and 71.7% with ``clkbuf_8``
       leaves (runs/route_08)
   * - DR-30
     - The bright-target change's free sites were west of each cross-spectrum bank, outside the core once the
       banks stand in the west column, and they are soft.
     - medium
     - The patch is cut to the west edge channel. The change's cells are placed beside what they connect to, with
       the base locked, so the patch is not where they must go.
     - the ECO run on the new base
     - open: the change not yet built on the new base
   * - DR-32
     - Each write data and address register of the two cross-spectrum banks serves both, and stands at bank 0's
       face, so its net runs 1.3 mm up the west column to bank 1's faces, where only the west edge channel and
       the column gap carry vertical wires. In a global route that ended at 1,242 overflow, most of it lay on
       such nets, in straight lines over the west macros.
     - high
     - Open: one register for each bank at its own face (a change of the RTL or of the netlist that the
       equivalence check must accept), or the two banks' write faces turned towards each other.
     - global route after the tree, overflow on these nets, and setup on them
     - open: found in runs/route_08, where the route without the clock spacing rule took these nets round
       (19 overflow left); not yet changed
   * - DR-33
     - The SDC's design slew limit of 0.75 ns, half the kit's 1.5 ns, made the tree stage's repair resize 3,439
       cells and insert 2,125 buffers on 3,243 nets, and the global route stage's another 2,130 and 424, in
       logic rows that then held the cells at 73.4%.
     - high
     - Tried: the design takes the kit's 1.5 ns, and the flow's run-time SRAM views hold the SRAM inputs to
       0.75 ns. Not kept: the routed timing lost more than the route gained. Open: a repair that lowers the area
       without leaving weak drivers on nets that the routed wires load.
     - logic row density and overflow at global route, router markers by round, the command's figures on the
       final layout
     - open: with 1.5 ns the repairs resized 741 and 512 cells and inserted 700 and 281 buffers, the rows held
       69.5%, the global route after the repair overflowed on 13 edges (236 before), and the command counted
       14,203 routing and 4,386 GDS violations against 15,259 and 5,506, but setup fell to -4.535 ns (493
       endpoints), hold to -0.088 ns and 523 outputs went over their capacitance limit (runs/route_10); the flow
       keeps 0.75 ns
   * - DR-34
     - The logic rows outside the channels held the cells at 73.4% after the tree while the channels' rows
       (255,200 um2 under soft blockages) held only the face registers; the detailed router's markers gather in
       the bins over 80% (runs/route_09: 9,103 of 17,820 in 59 bins).
     - high
     - Tried: the global placer may fill the channels between macros to 30, 40 or 50% with the edge strips
       closed (runs/route_08 had opened both at 40 to 70%). Not kept: the rows gained 2.7 to 4.3 points, but the global route's demand grew by 15 to 23% and its
       overflow from 19 to 2,812 and more, on met4 over the macros. Open: lower the hot bins (the spine's north
       end, the transform's read selection, the register file beside bank 3) without moving logic across macros.
     - logic row density, bins over 80%, demand and overflow at global route after the tree
     - open: runs/route_11; the cells that serve only the SRAM faces come to 20,873 um2, about 2.8 points of
       the rows if all moved into the channels (runs/route_15)
   * - DR-35
     - The global router kept only 35% of met1's tracks and 30% of met2's free for pin access, and its guides laid
       the rows' local wiring on them. After round 4 of runs/route_12, 24,535 of the 33,224 router markers were
       met1 and met2 shorts in the logic rows.
     - high
     - Tried: adjustments of 0.6 on met1 and 0.45 on met2, with met3 to met5 at 0 (a share on met3 and met4
       overflowed by 10,210 over the macros), and the router to round 7. Diodes from the global route were tried
       as well (9,574 diodes). Not kept: the antenna stage's diodes raised the markers again, from 19,066 to
       60,129, and without them 797 nets break the antenna rule and wires reach the SRAM edge strips.
     - router markers after each round against runs/route_12, the command's figures on the final layout
     - open: markers after round 4 fell from 33,224 to 21,965 and setup after the global route's repair from
       -1.51 to -0.26 ns, but no final layout is better than runs/route_12's (runs/route_13); 2,241 diodes put in
       once on that global route with every placed cell locked kept setup at -0.07 ns and left 153 nets over the
       rule by the global route's count, but raised the markers after round 2 from 36,777 to 41,440
       (runs/route_14, stopped there) and after round 4 from 21,965 to 27,067; the antenna stage's router given
       more rounds on runs/route_13's route took off 3% in round 2 and 4% in round 3 (runs/route_15)
   * - DR-36
     - The tree stage balances the tree with clock wires estimated as met4, which gives the long trunk legs 56 to
       61% of their routed capacitance (``channel1``: 0.313 pF against 0.557 pF). On the final layout the legs'
       edges slow from about 0.55 to 0.75 to 1.0 ns, the clock gate copies that hang on them directly take up to
       1.33 ns, and insertion reaches 3.761 ns with 0.955 ns of skew at ss_100C_1v60 (runs/route_12).
     - high
     - Balance on an estimate near the route's (met3 came to 0.454 pF, the global route to 0.512 pF), give
       each gate copy a ``clkbuf_16`` driver and 16 pins a level below it: the flow's tree since 6e7afb4. At the
       tree stage it balances at 2.858 to 3.221 ns (skew 0.362 ns) on the met3 estimate, where the earlier tree
       reads 2.894 to 3.290 ns on the same estimate (runs/tree_01).
     - the project's clock-tree check on the final layout at every corner
     - open: on the final layout with that tree, 3.594 ns and skew 0.657 ns at ss_100C_1v60 against 3.786 and
       0.981 ns on the same extraction, and setup -0.858 against -3.158 ns (runs/route_16); the latest sink sits
       behind a balance pad on the ``channel1`` leg, whose routed load (0.688 pF, 1.033 ns of slew) makes the pad
       take 0.820 ns; pads set again on the repaired global route gave 3.595 ns and 0.850 ns on the final layout
       against 3.574 and 0.632 ns on the same extraction (runs/tree_02); three attempts, the legs' load limits it
   * - DR-31
     - The IR drop was sized at 1.60 V and shown at 1.80 V as the sign-off corner, and the currents were computed
       at the slow corner though they are largest at the fast one.
     - low
     - The specification names the command's corner (tt_025C_1v80) and says that the fast corner's currents are
       not checked.
     - the command's ir check
     - decided: specification, Power grid
