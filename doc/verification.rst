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
       and one sampled at the first edge that must complete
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

Over all runs, line coverage is 99.1% and branch coverage 98.8% (bar 90% each), with no exclusion.

The mutant draw of the command with its default seed catches 29 of 30 design mutants and 20 of 20 control
mutants. With ``--seed 2`` it catches 27 of 30 design mutants (bar 26) and 15 of 20 control mutants (bar 14).
Draws with other seeds were not run to the end.

Two of the caught mutants need checks of their own. The bypass of the core's ``are_reset_sync`` (default draw)
lets the core take APB accesses two ``clk`` edges early. The release sweep of ``core_reset`` catches it at 10 of
its 16 phases, wherever a ``pclk`` edge falls between the first and the third ``clk`` edge after ``rst_n`` rises.
Bit 27 of S1 stuck at 0 in the zero test of ``are_peak`` (seed 2) differs only when S1 is exactly 2^27. The
``single_bit_sum`` case of ``stop_rules`` reaches that sum in an iteration whose contrast rises, and the mutant
reports a contrast stop there.

The survivors of the two draws, and why no bench check catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``are_corr`` ``read_step`` never reset (default draw)
     - Equivalent: the register is loaded at the start of each correlate before it is read.
   * - ``are_seq`` ``busy`` stuck at 1 in the continue branch (seed 2)
     - Equivalent: ``busy`` is already 1 in that state.
   * - ``are_xform`` bit 7 of a select constant of lane 1 (seed 2)
     - Turns an index negative, which the netlist reads as out of range; Verilator keeps the low bits, so the read
       is unchanged in simulation. Not visible to a Verilator bench.
   * - ``are_corr`` bank pointer stuck at 1, ``xs_current`` forced on an abort (seed 2)
     - Equivalent at the ports: the correlate and peak units share the pointer, the current bank is cleared on
       each iteration's first line, and the best bank is never read out.
   * - ``normalized_valid`` set on an abort, abort not stopping the transform's reads, ``read_last`` of 24 (seed 2)
     - Stray reads, or one stray working-bank write while idle that is overwritten before anything reads it.
   * - ``scan_mode`` stuck at 0 (seed 2)
     - Equivalent in functional operation, where ``scan_mode`` is 0. The scan shift simulation covers scan mode.

With seed 2 the draw is one mutant above each bar, so another seed can fall below one of them.
