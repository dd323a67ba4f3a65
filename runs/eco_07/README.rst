Bright-target ECO: the new flip-flops on existing clock leaves
==============================================================

The ECO script of 1d03d95 on the base's final database as the release run of 1d03d95 rebuilt it (runs/release_1.2,
the layout of runs/route_16: every figure of the sign-off command equal). The script's earlier form (runs/eco_02 to
runs/eco_06) hung the six exponent flip-flops on five new clock buffers, one on the branch net of the ``CTRL``
register's leaf and four leaves under it, and the frozen check's exception named those buffers, so the check could
not see the tree grow. Now each of the seven new flip-flops takes free sites within the span of an existing clock
leaf of its neighbour's clock, gating, reset and scan enable, and joins it as one more sink
(``flow/are_eco/leaves.tcl``); the exception names only the seven flip-flops.

The ECO ran in the release run's clone, ``make build/are_eco/design.json build/are_eco/synth.v
build/are_eco/final.gds THREADS=4`` (ECO script 08:36 to 08:54 UTC), and the sign-off command then ran on it with
``--record`` in a scratch checkout of 1d03d95 whose build folder pointed at the release run's (``signoff run
signoff/are_eco.toml -D build=build/are_eco -D base=build/are -j 5 --record``), which wrote the ``are_eco`` rows of
runs/signoff.csv. The release run's own sign-off of the same layout follows in runs/release_1.2.

The script's lines
------------------

3,255 free stretches of at least 11.5 um (a ``sdfrtp_1``) after the fill is removed; 114 clock leaves share the
clock, reset and scan enable of ``cfg_max_iter[0]`` and of ``line_sum[0]`` (the same set).

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Leaf (slew at ss_100C_1v60 on the placement estimate, before)
     - Enters its chain ahead of
     - From its target
   * - ``cfg_bright_exp[0]``
     - ``clk_tap_spine_11_0_9_net`` (0.077 ns)
     - ``u_regs/cfg_rate_init[23]_reg``, chain 3
     - 51.2 um
   * - ``cfg_bright_exp[1]``
     - ``clk_tap_spine_11_0_10_net`` (0.133 ns)
     - ``u_regs/cfg_rate_init[29]_reg``, chain 3
     - 81.3 um
   * - ``cfg_bright_exp[2]``
     - ``clk_tap_spine_10_0_7_net`` (0.118 ns)
     - ``u_corr/sum2[28]_reg``, chain 3
     - 138.0 um
   * - ``cfg_bright_exp[3]``
     - ``clk_tap_spine_10_0_6_net`` (0.115 ns)
     - ``u_corr/sum1[25]_reg``, chain 2
     - 130.1 um
   * - ``cfg_bright_exp[4]``
     - ``clk_tap_spine_10_0_5_net`` (0.110 ns)
     - ``u_corr/sum1[28]_reg``, chain 2
     - 170.1 um
   * - ``cfg_bright_exp[5]``
     - ``clk_tap_spine_10_0_18_net`` (0.069 ns)
     - ``u_regs/cfg_rate_gain[5]_reg``, chain 3
     - 196.2 um
   * - ``line_excluded``
     - ``clk_tap_channel1_10_0_18_net`` (0.139 ns)
     - ``u_corr/line_sum[11]_reg``, chain 2
     - 54.6 um

Then: 165 cells of the change, the gates legalized at most 50.6 um from their start; 193 cells after the repair
of the new nets; 268 nets routed again; 0 base cells moved or changed; 63 nets over an antenna rule by the flow's
count. The router's rounds 0 to 2 left 54,961, 52,669 and 51,570 markers (runs/eco_06: 60,028, 58,444 and
57,800; the base 41,974). ``eco_cells.png`` shows the new cells in red.

The script's earlier form, run in another scratch checkout on the same base (``flow/are_eco/eco.tcl`` of bb8744b,
3 threads), gave runs/eco_06's lines again (198 cells, 256 nets, the same router counts, 67 antenna nets). On
that layout the frozen check with the new exception fails on the five clock buffers (``frozen_before.txt``,
``signoff run signoff/are_eco.toml --only frozen``); on this run's layout it passes (``frozen_after.txt``).

Sign-off
--------

``SIGNOFF OPEN are_eco``: 23 checks pass; routing, antenna, drc, lvs, slack and electrical are open under their
rows, and record is not applicable in a recording run.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/eco_06 (own clock buffers)
     - this run (existing leaves)
   * - frozen, equiv, rtl; cells added and moved (at most 250)
     - pass with the five buffers excepted; 198, none moved
     - pass with only the seven flip-flops excepted; 193, none moved, 273 nets rerouted by the check's count
   * - clocks check: clock slew at tt_025C_1v80, port register skew at ss_100C_1v60
     - pass: 142.58 ps, 0.325 ns
     - pass: 135.34 ps (``u_inbuf/write_index[6]_reg``, a base flip-flop), 0.327 ns
   * - setup at ss_100C_1v60 in ``func``
     - -0.872 ns, 34 endpoints
     - -0.866 ns, 32 endpoints, 9.125 ns in all, the base's butterfly path to working bank 0's write data
   * - hold
     - -0.020 ns at tt_025C_1v80, -0.008 ns at ss_100C_1v60, -0.028 ns at ff_n40C_1v95 on ``prdata[18]``
     - -0.022 ns at tt_025C_1v80, -0.011 ns at ss_100C_1v60, -0.008 ns at ff_n40C_1v95 on bank 3's read
       address; -0.028 ns at ff_n40C_1v95 on ``prdata[18]``
   * - routing violations by the command's count
     - 17,652
     - 17,741 (the base 16,355)
   * - DRC violations in the GDS
     - 8,197
     - 7,446 (the base 6,442)
   * - LVS
     - 383 shorts, 2 wires at a 32x512 SRAM edge
     - 390 shorts; the SRAM masters' edges are clean
   * - nets over an antenna rule
     - 67
     - 63
   * - slew / capacitance at ss_100C_1v60
     - 6,229 / 62
     - 6,120 / 61
   * - power, IR drop
     - 117.32 mW, 0.757%
     - 117.25 mW, 0.750% VDD, 0.757% VSS
   * - hand-off Liberty: longest clock path of ``clk`` at ss, tt and ff
     - 3.654, 2.029 and 1.306 ns (the base 3.281, 1.806, 1.161)
     - 3.289, 1.811 and 1.164 ns
