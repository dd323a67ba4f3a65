======================
Bright-target revision
======================

``are_eco`` is ``are`` with the bright-target rule. ``CTRL`` bits 21 to 16 hold an exponent e, and when e is not 0,
a range line whose intensity sum LS is above 2^e is left out of the cross-spectrum sum, while it still counts in
the contrast sums. The exponent resets to 0, which turns the rule off, so the revision behaves as the base until
software sets it. The interface document gives the field, and the specification the rule.

The revision is the base's routed database with 193 cells added by a script (runs/eco_07, on the base of
runs/route_16 as the release run of 1d03d95 rebuilt it). Macros, pins, the grid and the clock tree are the base's:
the seven new flip-flops join existing clock leaves as new sinks, the tree gains no buffer and no pin beside them,
every base cell keeps its place, and the base's RTL and scripts stay as they are, so ``make`` still rebuilds the
base unchanged. The integration notes list what the chip sees as the same and as different.

Building it
===========

``make eco`` builds the revision from the base's final database ``build/are/final.odb``, which it makes first if
needed. The steps have targets of their own.

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Result
   * - Copy of ``rtl/`` and ``tb/`` with ``eco/rtl.patch`` and ``eco/tb.patch`` applied
     - ``make eco-source``
     - ``build/are_eco/source`` and its ``design.json``, with the bench run ``bright_rule`` added
   * - Synthesis of the patched RTL by the base's script
     - ``make eco-synth``
     - ``build/are_eco/synth.v``, the reference of the equivalence check
   * - The change's gates (``eco/bright_gates.v``) mapped to the kit's cells by ``flow/are_eco/gates.tcl``
     - ``make eco``
     - ``build/are_eco/gates.json``
   * - The change on the base (``flow/are_eco/eco.tcl``)
     - ``make eco``
     - ``build/are_eco/final.odb``, its DEF and netlist, and ``scan_chains.txt``
   * - Layout and hand-off views
     - ``make eco-gds``, ``make eco-views``
     - ``build/are_eco/final.gds`` and ``build/handoff_eco``
   * - Picture of the new cells
     - ``make eco-picture``
     - ``build/are_eco/eco.png``

The script's steps (fill removed, flip-flops placed on existing clock leaves, gates connected and legalized with
every base cell locked, the changed nets routed again, fill back) are described in the specification, section
Bright-target revision. ``flow/are_eco/leaves.tcl`` finds the leaves and their free sites.

The RTL patch adds the register ``cfg_bright_exp`` to the register file. A ``CTRL`` write loads it, and like every
configuration write it is refused while the core is busy. It reads back in ``CTRL`` bits 21 to 16 and goes to the
correlate unit, whose accumulate enable ``acc_write`` gets the term ``~line_excluded``. The bench patch carries e in
word 7 of each case's ``config.hex``, extends the ``registers`` run to the new bits and adds the twelfth run,
``bright_rule``. The verification document gives its steps in its section Bright-target revision.

Proof
=====

``make signoff`` runs ``signoff run signoff/are_eco.toml -D build=build/are_eco -D base=build/are``. The
configuration includes the base's locked limits and adds a ``[frozen]`` table on the base's final database and a
goal on the cells added and moved. Every check below passed in the sign-off run of runs/eco_07, on the base of
runs/route_16 as the release run of 1d03d95 rebuilt it. The frozen check's exception names only the change's seven
flip-flops, which are new sinks of existing leaves; on the layout of the earlier form of the script, whose
exponent flip-flops hung on five new clock buffers, the same check fails on those five buffers (runs/eco_07).

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
   * - ``equiv``
     - the final netlist against the synthesis of the patched RTL: every output, all 4,920 registers and every SRAM
       input
   * - ``rtl``
     - the final netlist against the patched RTL itself
   * - ``frozen``
     - pins, pin order, outline, placement and clock tree against the base, the seven new flip-flops excepted as
       new sinks: no change, and 193 cells added, none moved, removed or resized
   * - ``goals``
     - the cells added and moved, at most 250: 193
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - the patched bench's twelve runs on the patched RTL and on the netlists

Both equivalence checks hold ``scan_en`` and ``scan_mode`` at 0. The scan path is checked instead by
``make check-scan``, which shifts through all eight chains of the ECO's final netlist; it passed on runs/eco_07's
layout in the release run of 1d03d95 (runs/release_1.2).

Added cells
===========

The cells are counted by kind from ``build/are_eco/gates_stat.txt`` and the script's log of runs/eco_07 (165
cells of the gates, 193 after the repair of the new nets).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Role
   * - scan flip-flops with reset
     - 7
     - the six exponent bits in ``u_regs``, and ``u_corr/line_excluded_reg``
   * - logic gates
     - 133
     - the line test, the ``CTRL`` decode and read terms, the enable
   * - 2:1 multiplexers
     - 6
     - the exponent's load from a ``CTRL`` write
   * - buffers and inverters of the mapping
     - 19
     - drive and delay of the gates' nets
   * - buffers of the repair
     - 28
     - added on the new nets after placement
   * - Total
     - 193
     -

The 158 cells of the mapped gates are the middle three rows. Each new flip-flop joins an existing clock leaf of
its neighbour's clock, with no clock gate between, whose flip-flops share its neighbour's reset and scan enable
(114 such leaves), at free sites within the leaf's span and within 25 um of one of its sinks, one new flip-flop
to a leaf. It takes the reset and scan enable nets of that leaf's nearest flip-flop and enters the scan chain just
ahead of it. In runs/eco_07 the exponent bits sit on six leaves of the spine, among the register file's
configuration registers and the correlate unit's sums, 51 to 196 um from the middle of their data, ahead of
``cfg_rate_init[23]``, ``cfg_rate_init[29]``, ``sum2[28]``, ``sum1[25]``, ``sum1[28]`` and ``cfg_rate_gain[5]``;
``line_excluded`` sits on a leaf of the line sum, 55 um from ``line_sum[0]``, ahead of ``line_sum[11]``. Four
enter chain 3 and three chain 2. The clock pins of every leaf stay under the clock slew limit (135.34 ps at
tt_025C_1v80 at worst, on a base flip-flop, against 150 ps), and the port register skew stays near the base's
(0.327 ns at ss_100C_1v60 against 0.325 ns). The gates sit in free sites round the line sum's registers and the
register file's, and 268 nets were routed again (runs/eco_07).

Seven flip-flops
----------------

The plan estimated six flip-flops, those of the exponent. The seventh registers the line test. Without it, the path
from the exponent through the masks and the compare to the chip select of cross-spectrum bank 1 missed setup at
ss_100C_1v60 by 1.86 ns (runs/eco_01, attempt 3). The masks' decode and the compare are nine cells deep, and the
accumulate enable's path to the banks, one of the tightest beside the macros, leaves it little of the cycle. The
register changes no result. LS is final long before the correlate of its line starts and holds until the next line
starts, and the exponent changes only while the core is idle, so ``line_excluded`` holds the current line's result
through every accumulate write. With the register, the line test has +3.02 ns and the enable +4.25 ns of setup
slack at ss_100C_1v60 (runs/eco_01).

158 gates
---------

The plan estimated about 60 gates. Three things make up the difference.

The line test is most of the change. It compares the 24-bit LS with 2^e over the whole width, for every e from 0 to
63. A sum is above 2^e when it has a bit above bit e, or bit e and a bit below it, so the gates decode e into three
masks of 24 places (above, at and below e), take the AND of each with LS and reduce the results in OR trees. An
exponent of 24 or more must exclude nothing, and 0 must turn the rule off. The comparison is costly even as
written in the RTL. The patched RTL's own synthesis, which maps ``line_sum > 2^e`` directly, grows the correlate
unit by 99 cells, from 7,560 to 7,659 (``synth_stat.txt`` of ``build/are_eco`` against that of ``build/are``). The
gates use the mask form because the masks are static during a run, so LS passes only the ANDs and the OR trees,
which halves its depth (2.28 ns against 3.92 ns in the kit's slow cells without wires, runs/eco_01, attempt 2).

The new field also needs its own terms in the register file. Six multiplexers load it from a ``CTRL`` write, six
OR terms put it on the read data, and a decode of a ``CTRL`` access is built from the access state, the direction,
the ten-bit word offset and ``busy``.

Finally, the gates are mapped for delay like the base, since the test joins the accumulate enable's path to the
banks. The mapping buffers and sizes the nets, which gives the 19 buffers and inverters, and the repair after
placement adds 28 more buffers on the runs/route_16 base (runs/eco_07).

What stays open
===============

The revision inherits every miss of the base, so it is not signed off either. Its sign-off run ends
``SIGNOFF OPEN`` for ``are_eco`` with the base's six open checks, each under its row in ``signoff/pending``,
and the record runs/eco_07 compares every figure with runs/eco_06 and gives the base's (runs/route_16). Its
clocks check passes. The change itself adds the following.

- Setup at ss_100C_1v60 misses on the base's path from the butterfly to working bank 0's write data by 0.866 ns,
  at 32 endpoints against the base's 31, and hold at tt_025C_1v80 by 0.022 ns on the base's bank 3 read address
  (the base: 0.019 ns).
- The change adds no antenna diodes, and its nets were not repaired for antennas, so 63 nets break an antenna
  rule against the base's 56.
- The nets routed again add router markers: the command counts 17,741 routing violations against the base's
  16,355, and the GDS has 7,446 DRC violations against 6,442.
- No bench case reaches a line sum of exactly 2^e, so the bench cannot tell ``>`` from ``>=`` there. The model's
  own test covers that case, and the equivalence checks prove the netlist equal to the RTL for it.
