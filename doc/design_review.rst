=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. Each row gives the failing case that was shown, its severity, the fix now in the specification (or
why there is none), and the test or run that covers it. A row stays open until its test or run has passed on the
design, and the status column says where each stands at the commit that last changed this table.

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
     - bench runs ``scene_positive`` and ``scene_negative`` (three or more iterations, each compared), gate-level runs
     - bench passed; gate level not run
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
       ``res_valid`` and to offer line 0 only after a start, and every end of a run, framing included, pulses
       ``res_valid``.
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
