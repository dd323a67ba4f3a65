============
Verification
============

The reference model (``model/are_model.py``) is bit-exact with the RTL and generates every bench case under
``tests/cases``. The top-level bench (``tb/are_tb.sv``) is written from the specification and the interface
document, drives the block only at its ports and compares every result, register read and interrupt with the
model's. The sign-off command runs it on the RTL and the netlists, with coverage and mutants.

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - a 64-line block, stream always valid, prints ``cycles_per_line`` and gives the activity for power
   * - ``scene_positive``, ``scene_negative``
     - rate errors of both signs over several iterations, each iteration's drift, rate and map compared
   * - ``stalls``
     - the contrast-fall case with gaps in the stream
   * - ``registers``
     - every register and reserved bit, ignored byte address bits, ``LINES`` outside 1 to 64, read-only registers,
       the map window, unmapped addresses, ``IRQ`` writes with nothing pending
   * - ``core_reset``, ``apb_reset``
     - each reset alone in mid-traffic, an access and a stream offer in the first cycle after it ends, and the
       reset in every cycle of a read and of a write handshake. ``core_reset`` also releases ``rst_n`` at 16
       phases of both clocks, each with a write sampled at the last ``pclk`` edge that must end with ``pslverr``
       and one sampled at the first edge that must complete, once in functional mode and once with
       ``scan_mode`` at 1. ``apb_reset`` releases ``presetn`` while ``rst_n`` is low, in both modes, starts an
       access at the release and checks the edge at which it ends
   * - ``both_resets``
     - both resets at their minimum length from a random state, and at random offsets of transfers between the
       clocks
   * - ``framing``
     - ``in_last`` early, late and missing, a stale offer at the stop, a restart right after a framing stop
   * - ``stop_rules``
     - all-zero block, flat correlation, drift at and above the threshold, equal contrasts, a rising contrast
       with S1 of exactly 2^27, iteration limit
   * - ``map_read``
     - APB reads of every map word during the peak unit's write burst

The eleven runs take about 15 s together.

Bright-target revision
======================

The bench of ``are_eco`` is the base bench with ``eco/tb.patch``, built on the RTL with ``eco/rtl.patch``. Word 7
of each case's ``config.hex`` carries the exponent e, written with every ``CTRL`` write that starts a run. The
``registers`` run also walks a one through ``CTRL`` bits 21 to 16, expects a refused write of them while busy,
and clears e = 63 with ``rst_n``. A twelfth run checks the rule:

.. list-table::
   :header-rows: 1

   * - Step of ``bright_rule``
     - Case and exponent
     - Expected
   * - 1
     - ``bright_target``, e = 0
     - the base result (DR-5)
   * - 2
     - ``bright_limit``, e = 15, INT_SHIFT 12
     - line 3 left out (LS about 48,800, just above 2^15); no peak, since the other lines add no term there
   * - 3
     - ``bright_target``, e = 16 and e = 63
     - the base result, every line kept
   * - 4
     - ``bright_rule``, e = 16, INT_SHIFT 8
     - line 3 (LS 518,027) left out in each iteration while every other line adds terms; same drifts, 89 of the
       96 map words differ

Steps 2 and 3 pin the limit between 2^15 and 2^16, and steps 3 and 4 catch a rule that blocks every line
whenever e is not 0. A sum exactly at 2^e is not reached by any case, so the bench cannot tell ``>`` from ``>=``
there; the model's own test covers it, and the equivalence of the final netlist with the patched RTL is proved
by the sign-off command. On the base RTL the twelfth run fails, as does the ``registers`` run of the patched
bench, on the exponent's read-back.

Coverage and mutants
====================

Over all runs, line coverage is 99.1% (1,531 of 1,545 lines) and branch coverage 98.9% (740 of 748), against
90% each, with no exclusion. The scan-mode releases added one branch, the scan side of the reset synchronizer's
select (739 of 748 before). Both draws below measured these figures again.

The command draws 30 mutants over all modules, of which the bench must catch 26, and 20 in control logic, of
which it must catch 14. ``make signoff-function`` runs its default draw, and the draw of seed 2 is run as well. The
last two rows of the table come from these commands:

.. code-block:: sh

   signoff run signoff/are.toml --only lock,design,bench,coverage,mutants -j 3 --out build/mut/default
   signoff run signoff/are.toml --only lock,design,bench,coverage,mutants -j 3 --seed 2 --out build/mut/seed2

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All modules
     - Control logic
   * - default
     - before the scan-mode checks
     - 29 of 30
     - 20 of 20
   * - seed 2
     - before the scan-mode checks
     - 27 of 30
     - 15 of 20
   * - default
     - with them (current)
     - 29 of 30
     - 20 of 20
   * - seed 2
     - with them (current)
     - 27 of 30
     - 16 of 20

With three cores on a shared machine, the default run took 3 min 33 s and the run of seed 2 6 min 42 s. The
default draw of ``are_eco`` (``make signoff-function-eco``) catches 29 of 30 and 20 of 20 with the changed bench,
as it did before. Draws with other seeds were not run to the end.

Three of the caught mutants need checks of their own. The bypass of the core's ``are_reset_sync`` (default draw)
lets the core take APB accesses two ``clk`` edges early. The release sweep of ``core_reset`` catches it at 10 of
its 16 phases, wherever a ``pclk`` edge falls between the first and the third ``clk`` edge after ``rst_n`` rises.
The opposite mutant of seed 2, the select of ``are_reset_sync`` line 23 stuck at 0 in the core's instance, keeps
the synchronizer in scan mode, and the same sweep with ``scan_mode`` at 1 catches it at the same 10 phases. Bit 27
of S1 stuck at 0 in the zero test of ``are_peak`` (seed 2) differs only when S1 is exactly 2^27. The
``single_bit_sum`` case of ``stop_rules`` reaches that sum in an iteration whose contrast rises, and the mutant
reports a contrast stop there.

The eight survivors below change no port value. The bench's eleven runs were run on the command's mutated netlist
with each of them on and with none, in a scratch copy of the bench (not kept in the repository) that takes a
checksum of every output port at every edge of both clocks. Every run gave the checksum of the run with no mutant. A bench check could see them only inside the design, and the
command does not allow that. Its design check fails a bench that names anything inside ``dut`` or uses ``bind``
(item ``bench/inside``), and it simulates each mutant on a flattened netlist that Yosys writes without the RTL's
internal names. They therefore remain survivors of the two draws.

Three of them show at the ports of their own unit. The unit benches of ``are_peak`` and ``are_corr``
(``make unit-peak`` and ``make unit-corr``) fail on them when built on a copy of the RTL with the mutant applied.
The command's draw does not run the unit benches, so these catches do not count in the table above.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why no port changes
     - Unit bench check that fails
   * - default
     - ``are_corr.v`` line 134, ``read_step`` never reset
     - ``read_step`` acts only through ``f_rd_en`` and the step tags, which count only while ``tag_valid`` is
       set. Both reset, and each correlate loads ``read_step`` at its start.
     - none (the unit's ports do not show it either)
   * - seed 2
     - ``are_seq.v`` line 166, ``busy`` stuck at 1 as the value it keeps when the run continues
     - The mutant acts only in ``EVALUATE``, where ``busy`` is already 1. It is set as the run leaves ``IDLE``
       and cleared only on the way back.
     - none
   * - seed 2
     - ``are_xform.v`` line 405, bit 7 of the offset ``32 * select_b_3`` of lane 1's operand b, always 0,
       inverted
     - The signed offset turns negative, so the part select is out of range and Verilog reads it as unknown.
       Verilator 5.046 wraps the index and reads the same word, which a four-word example confirms, so no
       Verilator run can see it.
     - none
   * - seed 2
     - ``are_corr.v`` line 118, ``bank`` stuck at 1
     - The correlate and the peak unit then use bank 1 in every iteration. The best bank is never read, and the
       clear during each iteration's first line removes the older sum (DR-2).
     - ``tests/unit/are_corr_tb.sv``, "write to bank 10 while bank 0 is current"
   * - seed 2
     - ``are_peak.v`` line 556, ``normalized_valid`` set instead of cleared at an abort
     - An abort comes only from a framing error, which can happen only while lines are taken, so the peak unit
       is idle. The mutant then writes working bank slot 0 while the block is idle, until the next run starts,
       and every line writes those words before anything reads them.
     - ``tests/unit/are_peak_tb.sv``, "bank write or inverse_start after abort"
   * - seed 2
     - ``are_peak.v`` line 340, ``xs_current`` set at an abort
     - Nothing uses the bank pointer between the abort and the next run start, which clears it.
     - ``tests/unit/are_peak_tb.sv``, "abort moved the bank pointer", after every abort, since the pointer
       swaps only when an iteration becomes the best
   * - seed 2
     - ``are_xform.v`` line 229, the abort ignored by ``read_intensity``
     - ``read_active`` still falls, and ``read_intensity`` is read only during a pass and loaded at each start.
     - none
   * - seed 2
     - ``are_peak.v`` line 430, bit 3 of ``read_last`` inverted in the first cycle of ``STATE_RESUME``
     - No read runs in that state, and its second cycle loads ``read_last`` with 16.
     - none

The command's proof decided none of them within its time limit. With seed 2 the draw is one mutant above the bar
over all modules and two above it in control logic, so another seed can still fall below a bar.

Gate level
==========

The command runs every bench run on the synthesized and the final netlist, from three random starts and from all
ones, which also fill the SRAMs. All 22 runs passed in ``make signoff`` of a705891 (runs/route_05) and of d3cfbd9
(runs/eco_01, where ``are_eco`` passed its 24), and again on the new floorplan's final netlists in the sign-off
runs of runs/route_09 (22 of 22), runs/eco_02 (24 of 24), runs/eco_03 (24 of 24) and runs/route_12 (22 of 22),
and on the final netlists of the tree that the flow builds since 6e7afb4 in the release run of runs/release_1.1
(``are`` 22 of 22, ``are_eco`` 24 of 24). The RTL has not changed since. The bench with the scan-mode
checks passed the same 22 runs on the netlists of d3cfbd9's release build, with ``build`` set to that build's
folder:

.. code-block:: sh

   signoff run signoff/are.toml -D build=FOLDER --only gatesim -j 4

