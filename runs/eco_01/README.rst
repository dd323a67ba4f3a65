Bright-target ECO on the routed base
====================================

The revision ``are_eco`` was built by ``flow/are_eco/eco.tcl`` on the base's final database of runs/route_05
(the release build of a705891), with 8 threads, and signed off with ``signoff run signoff/are_eco.toml``. Four
versions of the script were run before the one that landed in d3cfbd9. Each was judged by the sign-off
command's timing of the routed result.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added
     - Nets routed again
     - Router markers after three rounds
     - Setup at ss_100C_1v60, ``func``
   * - 1: area-mapped gates placed at the mean of their connections, global route of the changed nets
     - 123
     - 177
     - 61,929
     - -11.945 ns, ``u_corr/line_sum[22]_reg`` to ``u_xs1.u_ram/csb0``
   * - 2: line test as masks of e, mapped for delay, new nets sized and buffered, flip-flops at their leaf
     - 164
     - 218
     - 64,962
     - -15.621 ns, ``u_regs/cfg_bright_exp[1]_reg`` to ``u_xs1.u_ram/csb0``
   * - 3: guides of the script's own in place of the global route
     - 164
     - 218
     - 66,037
     - -4.413 ns on the base's path, and -1.86 ns from the exponent to ``u_xs1.u_ram/csb0``
   * - 4: line test registered (landed)
     - 169
     - 227
     - 65,554
     - -4.398 ns on the base's path; the change's paths met

The base has 59,357 router markers and -4.40 ns of setup on the same dechirp path, with 72 endpoints missing.

In the first attempt the gates were the smallest cells that do the function, and their nets ran through the
crowded spine. The path from the line sum to the banks' chip select passed ``nor4_1``, ``nand4_1`` and
``nor4b_1`` cells with 30 to 131 fF of load and slews of 2.1 to 5.2 ns::

     3  131.8436    3.9000    3.8088   10.1679 v u_corr/eco_bright_64/Y (sky130_fd_sc_hd__nand4_1)
     4   73.0851    5.2062    5.7010   15.8689 ^ u_corr/eco_bright_65/Y (sky130_fd_sc_hd__nor4b_1)

The exponent flip-flops had followed their data away from their clock leaf, whose slew at tt_025C_1v80 rose to
339.7 ps at ``u_regs/cfg_bright_exp[1]_reg/CLK`` (limit 150 ps).

The second attempt wrote the test as an AND of the line sum with three static masks of e, which halves the
line sum's depth (2.28 ns against 3.92 ns in the kit's slow cells without wires). The resizer sized the new
cells and buffered the new nets with every base cell and net set untouchable, and the flip-flops started at
the middle of their leaf. The estimate with placement wires was +2.21 ns, but the routed path was worse than
before. The global router had routed the changed nets round the overflow of the spine. A three-pin net of the
test, with its pins within 80 um, got a staircase of 114 guides up to 200 um away, and its ``nor3_1`` driver
saw 201.6 fF. Without rip-up rounds the global route gave the same guides (-7.89 ns with its wires).

The third attempt left the global router out. Each new net got guides over its pins' box, and each base net
kept its guides and got a box from each new pin to its nearest base pin. The change's wires became short, and
the worst setup path was the base's again. The exponent's path to the chip select still missed by 1.86 ns:
the masks' decode and the compare are nine cells deep, and the enable's tail to the banks takes 2.7 ns more.

The fourth attempt registers the test (``line_excluded``) in the RTL patch and in the gates, which makes the
change seven flip-flops instead of the six that the plan estimated. LS is final long before the correlate of
its line starts and holds until the next line's ``line_start``, and the exponent changes only while the core is
idle, so the register holds the current line's result during every accumulate write. The bench's twelve runs
pass on the patched RTL, and the command proves the final netlist equal to it.

Sign-off
--------

The fourth attempt was signed off with ``--record`` outside the checkout, which wrote the ``are_eco`` rows of
runs/signoff.csv. ``make signoff`` of d3cfbd9 in the release checkout (8 threads) then rebuilt the finish stage
(its final checks moved to ``flow/lib/finish.tcl``; the final database came out the same, so the GDS and views
did not rerun), built the ECO from the patched RTL to its hand-off views, and ran the command and the own checks
on both revisions. The ECO's database was the trial's: the same 169 cells, 227 nets and router markers in each
round. The command ended ``SIGNOFF OPEN`` for ``are`` (23 passed) and for ``are_eco`` (24 passed, the record
among them), with the same seven checks open under their pending rows, and ``make signoff`` ended with exit
status 0 (``release_signoff.txt``). ``eco_cells.png`` shows the new cells in red: the gates round the line sum's
registers in the spine, and the exponent's flip-flops at their clock leaf in the channel to the east.

.. list-table::
   :header-rows: 1

   * - Check
     - ``are`` (runs/route_05)
     - ``are_eco``
   * - frozen: pins, pin order, outline, placement, clock tree
     - -
     - pass; 169 cells added, none moved, removed or resized, 227 nets routed again
   * - goals: cells added and moved (at most 250)
     - -
     - 169
   * - equiv, rtl: the final netlist against the patched RTL's synthesis and the patched RTL
     - pass
     - pass
   * - bench, coverage, mutants
     - pass
     - pass: twelve runs, 99.1% lines, 98.8% branches, 29 of 30 and 20 of 20 mutants
   * - setup at ss_100C_1v60 in ``func``
     - -4.40 ns, 72 endpoints
     - -4.398 ns, 80 endpoints
   * - hold at ff_n40C_1v95, tt_025C_1v80
     - -0.016 ns, -0.006 ns
     - -0.016 ns, -0.008 ns
   * - routing, by the command's count
     - 18,156
     - 18,214
   * - antenna, nets
     - 107
     - 111
   * - DRC, violations
     - 10,073
     - 10,984
   * - LVS, shorts
     - 463
     - 434
   * - slew over its limit at ss_100C_1v60, pins
     - 6,820
     - 7,151
   * - static IR drop, VDD
     - 0.37%
     - 0.37%

The change's own paths meet setup at ss_100C_1v60, read from the sign-off command's layout and parasitics: the
line test to ``u_corr/line_excluded_reg/D`` has +3.02 ns and the enable to ``u_xs1.u_ram/csb0`` +4.25 ns.
Eight base endpoints miss that did not in the base, each by at most 0.04 ns: ``u_regs/apb_rdata[21]_reg/D``,
behind the new read term, and seven whose nets were routed again beside the change (``u_peak/best_sum2``,
``u_peak/result_sum2[33]``, ``u_dechirp/lanes[0].im_rows[72]``, ``u_xform/bank_p0_wdata[64]`` and ``[81]``).

The scan shift passes through all eight chains of the final netlist, with chain 2 at 695 flip-flops and the
line sum's chain at 690. The four-state simulation passes on the patched RTL's netlist and on the final one. The
clock tree check gives the base's figures (5.212 ns of insertion and 2.543 ns of skew at ss_100C_1v60).

Not done
--------

The change adds no antenna diodes, and its nets were not repaired for antennas. No case reaches a line sum of
exactly 2^e, so the bench cannot tell ``>`` from ``>=`` there (the model's test and the equivalence proof cover
it). The router's markers grow by 6,200 over the base, mostly round the nets that were routed again, and the
release run's figures are in ``release_signoff.txt``.
