Release 1.1: ``make signoff`` from a clean checkout
===================================================

The release run built both revisions from a fresh clone of 6e7afb4 into an empty build folder, with one command:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_THREADS=14

It started at 16:48:22 UTC and ended at 20:15:26 UTC (12,424 s, 3 h 27 min), with exit status 0. Until 19:40 it
was held to cores 0 to 7, while scratch runs used cores 8 to 14 (runs/eco_06's ECO and sign-off runs, runs/tree_02's
trials); from 19:40 it had all 15 cores, shared from 19:41 to 19:51 with a CI run at 7 threads.

6e7afb4 changes the flow's clock tree (runs/tree_01's v4, recorded in runs/route_16). At 17:56, while the route
stage ran, the clone was fast-forwarded to 184ab54, which adds the ``runs/signoff.csv`` figures recorded on
runs/route_16's layout and runs/eco_06's, the pending rows with their figures, and documents, so that the sign-off
steps compared this run with the figures recorded for this tree. ``git diff 6e7afb4 184ab54 -- Makefile flow rtl
constraints eco scripts tb tests model design.json signoff/*.toml`` is empty, and no file that ``make`` reads to
build changed, so the build is that of 6e7afb4. The release commit adds this record and documents to 184ab54 and
later commits that changed only ``README.md``, ``runs/``, ``doc/`` and the texts of ``signoff/pending``. The clone
had no lock folder beside it, so the command's lock check reported "not applicable" in both runs, as it does in CI.

Stages and time
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 16:49:07
     - 0.7
   * - floorplan, grid, scan replacement, placement, scan stitching
     - 16:49:53
     - 0.8
   * - clock tree, port buffers and repair
     - 16:59:11
     - 9.3
   * - global route and its repair
     - 17:18:11
     - 19.0
   * - detailed route, rounds 0 to 4 (router 1 h 29 min)
     - 18:50:15
     - 92.1
   * - antenna stage (2,137 diodes, router rounds 0 and 1)
     - 19:02:57
     - 12.7
   * - extraction, post-route stage (repair left out), final database, GDS
     - 19:04:38
     - 1.7
   * - hand-off views of ``are``, supply check
     - 19:13:35
     - 9.0
   * - ECO: patched RTL, synthesis, the change's gates
     - 19:14:17
     - 0.7
   * - ECO script on the base's final database (router rounds 0 to 2), GDS, hand-off views
     - 19:46:11
     - 31.9
   * - the command on ``are``
     - 19:56:59
     - 10.8
   * - own checks of ``are`` with their planted faults
     - 20:01:57
     - 5.0
   * - the command on ``are_eco``
     - 20:12:40
     - 10.7
   * - own checks of ``are_eco``
     - 20:15:26
     - 2.8

Against release 1.0 (5 h 39 min at 14 threads, runs/release_1.0), the route stage took 92 minutes at 8 threads
instead of 158 at 14.

Verdicts
--------

- ``are``: SIGNOFF OPEN (not signed off). 23 checks pass, the record check among them (17 of 17 figures within
  their bounds of runs/signoff.csv); routing, antenna, drc, lvs, slack and electrical are open under their rows of
  ``signoff/pending``; lock, frozen, rebuilt, levels and faults are not applicable.
- ``are_eco``: SIGNOFF OPEN (not signed off). 24 checks pass, record among them (17 of 17); routing, antenna, drc,
  lvs, slack and electrical are open under their rows; lock, rebuilt, levels and faults are not applicable.
- Own checks of ``are`` (``make signoff-own``): the floorplan, scan shift and four-state checks pass, and the
  four planted-fault runs pass (each check fails on its bad input). The clock-tree check misses at ss_100C_1v60 in
  both modes (insertion 3.574 ns at ``u_peak/eval_continue_reg``, skew 0.632 ns from 2.943 ns at
  ``u_xform/bank_p1_addr[7]_reg``) and is open under its row; it is within at tt_025C_1v80 (1.967 and 0.350 ns)
  and ff_n40C_1v95 (1.266 and 0.217 ns).
- Own checks of ``are_eco`` (``make signoff-own-eco``): the scan shift and four-state checks pass; the clock-tree
  check misses at ss_100C_1v60 (insertion 3.966 ns at ``u_regs/cfg_bright_exp[1]_reg``, skew 1.023 ns) and is
  open under its row; tt_025C_1v80 (2.201 ns, skew 0.584 ns) and ff_n40C_1v95 (1.418 and 0.369 ns) are within.
- ``make signoff`` exits 0: every miss stands in ``signoff/pending``.

Against runs/route_16 and runs/eco_06
-------------------------------------

The release run's ``report.json`` of each revision was compared with the sign-off runs of runs/route_16's layout
and runs/eco_06's (made with ``--record`` in the checkout of runs/eco_06). Every one of the command's figures is
equal (85 of ``are``, 91 of ``are_eco``) except the RTL bench's simulation time, and with the build folders' names
and the pending rows' texts set aside every item of every check is equal, except the record check's, which was
not applicable in the recording runs. The router's counts after each round, the antenna stage's diodes and counts,
and the tree stage's lines equal runs/route_16's. The own clock-tree check here uses the hand-off SPEF; with the
command's SPEF it gave 3.594 and 0.657 ns at ss_100C_1v60 on the base and 3.987 and 1.050 ns on the ECO
revision (runs/route_16, runs/eco_06).

.. list-table::
   :header-rows: 1

   * - README row
     - README figure
     - This run
   * - Throughput
     - 756 cycles a line
     - 756 (bench ``workload``)
   * - Size
     - 49,392 synthesized, 56,074 placed with 2,137 diodes
     - 49,392, 56,074; the antenna stage's log: 2,137 diodes
   * - RTL bench, coverage, mutants
     - 99.1% lines, 98.9% branches, 29 of 30 and 20 of 20 mutants
     - the same (bench 15 of 15, coverage and mutants pass); seed 2 was not part of this run
   * - Gate-level bench, equivalence
     - pass
     - gatesim 22 of 22, equiv 6 of 6
   * - Setup, ss_100C_1v60, ``func``
     - -0.858 ns, 31 endpoints, TNS -8.85 ns; -0.28 ns at global route after the repair
     - -0.857594 ns, 31 of 10,246 endpoints, 8.85 ns in all; the global route stage's log -0.28 ns
   * - Hold
     - -0.019 ns at tt_025C_1v80 and -0.004 ns at ss_100C_1v60 on bank 3's read address, -0.027 ns at
       ff_n40C_1v95 on ``prdata[18]``
     - -0.018526 ns (3 endpoints), -0.004454 ns (2 endpoints); output hold of ``prdata[18]`` -0.026743 ns; the
       bank 3 path also at ff_n40C_1v95 (-0.005 ns)
   * - Insertion delay and skew (own check)
     - 3.574 and 0.632 ns at ss; 1.967 and 0.350 ns at tt; 1.266 and 0.217 ns at ff
     - the same
   * - Port register skew
     - 0.325 ns at ss, the clocks check passes
     - 0.32491 ns; clocks 16 of 16
   * - Starting utilization, outline
     - 45.99%, core 1,900.7 x 1,360.0 um, die 1,909.92 x 1,370.88 um (2,618,271 um2)
     - the floorplan check: 45.99%, 1900.7 x 1360.0 um (1.40:1); the command: die 2,618,271 um2
   * - Routing
     - 384 overflow after the repair; 31,508 markers after round 4, 41,974 after the antenna stage; 16,355
       violations
     - the same in the stage logs; 16,355 by the command
   * - Antennas
     - 56 nets after 2,137 diodes, 783 before
     - the same
   * - Slew, capacitance
     - 5,535 and 54 pins at ss
     - the same
   * - Static IR drop, power
     - 0.75% VDD, 0.76% VSS, 117.2 mW
     - 0.75033% and 0.75711%, 117.19 mW
   * - DRC, LVS
     - 6,442 violations, 410 shorts
     - the same
   * - ECO ``are_eco``: cells added or moved
     - 198 added, none moved
     - the ECO log: 198 cells added after the repair of the new nets, 0 base cells moved or changed
   * - ECO: frozen base, equivalence
     - pass (frozen, equiv, rtl)
     - frozen 6 of 6, equiv and rtl pass
   * - ECO: bench, coverage, mutants
     - 99.1% lines, 98.9% branches, 29 of 30 and 20 of 20 mutants
     - bench 16 of 16; coverage and mutants pass (99.10% lines, 98.93% branches, 29 of 30, 20 of 20)
   * - ECO: setup, hold
     - -0.872 ns (34 endpoints); -0.020 ns at tt_025C_1v80, -0.028 ns at ff_n40C_1v95 on ``prdata[18]``
     - -0.87173 ns, 34 of 10,260 endpoints, 9.18 ns in all; hold -0.020287 ns at tt_025C_1v80 (3 endpoints),
       output hold -0.027854 ns
   * - ECO: routing, DRC, LVS, antennas, clocks
     - 17,652 routing and 8,197 DRC violations, 383 shorts and 2 wires at an SRAM edge, 67 antenna nets; clocks
       pass, clock slew 142.58 ps, port register skew 0.325 ns
     - the same; clocks 16 of 16

``layout.png`` shows met1 to met5 of this run's base GDS (``klayout -zz -r scripts/gds_picture.py -rd
gds=build/are/final.gds -rd out=runs/release_1.1/layout.png``).
