Release 1.0: ``make signoff`` from a clean checkout
===================================================

The release run built both revisions from a fresh clone of 4b33bf0 into an empty build folder, with one command:

.. code-block:: sh

   make signoff THREADS=14 SIGNOFF_THREADS=14

It started at 05:14:25 UTC and ended at 10:53:00 UTC (20,315 s, 5 h 39 min), with exit status 0. The release commit
adds this record and the README's release text to 7ac3376, which itself changed only ``README.md``, ``runs/`` and
``doc/design_review.rst`` after 4b33bf0: ``git diff 4b33bf0 HEAD -- Makefile flow rtl constraints eco scripts
signoff tb tests model design.json`` is empty, so the release commit builds what this run built. The clone had no
lock folder beside it, so the command's lock check reported "not applicable" in both runs, as it does in CI.

Stages and time
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis
     - 05:15:39
     - 1.2
   * - floorplan, grid, scan replacement, placement, scan stitching
     - 05:16:51
     - 1.2
   * - clock tree, port buffers and repair
     - 05:29:36
     - 12.8
   * - global route and its repair
     - 06:09:43
     - 40.1
   * - detailed route, rounds 0 to 4
     - 08:47:56
     - 158.2
   * - antenna stage (1,937 diodes, router rounds 0 and 1)
     - 09:00:40
     - 12.7
   * - extraction, post-route stage (repair left out), final database, GDS
     - 09:02:58
     - 2.3
   * - hand-off views of ``are``, supply check
     - 09:16:07
     - 13.2
   * - ECO: patched RTL, synthesis, the change's gates
     - 09:17:10
     - 1.1
   * - ECO script on the base's final database (router rounds 0 to 2), GDS, hand-off views
     - 10:01:18
     - 44.1
   * - the command on ``are``
     - 10:19:05
     - 17.8
   * - own checks of ``are`` with their planted faults
     - 10:27:55
     - 8.8
   * - the command on ``are_eco``
     - 10:48:18
     - 20.4
   * - own checks of ``are_eco``
     - 10:53:00
     - 4.7

The detailed router's rounds 0 to 4 took 18.5, 19.7, 21.3, 55.7 and 39.8 minutes at 14 threads, against 11.9, 13.6,
13.3, 38.2 and 34.2 minutes at 7 threads in runs/route_12, with 1.4 to 1.9 times the processor time per round, and
the route stage took 2 h 38 min instead of 1 h 51 min. Here the router ran slower at 14 threads than at 7, though
other runs shared the machine for part of the time: from 05:20 to 06:33 at low priority (two global-route sessions
at one thread each, then a global route stage at up to 7 threads); from 06:33 this run was held to cores 0 to 13 and
another run took core 14 at one thread; from 09:07 to 10:02 a router at 7 threads and low priority shared cores 8 to
14 (runs/route_14), and from 10:02 to 10:19 a CI run at 8 threads. Every router count at 14 threads equals
runs/route_12's at 7 threads.

Verdicts
--------

- ``are``: SIGNOFF OPEN (not signed off). 23 checks pass; routing, antenna, drc, lvs, slack and electrical are open
  under their rows of ``signoff/pending``; lock, frozen, rebuilt, levels and faults are not applicable.
- ``are_eco``: SIGNOFF OPEN (not signed off). 24 checks pass; routing, antenna, drc, lvs, slack and electrical
  are open under their rows; lock, rebuilt, levels and faults are not applicable. Its figures equal runs/eco_05's
  except the RTL bench's simulation time, as a comparison of the two ``report.json`` files found.
- Own checks of ``are`` (``make signoff-own``): the floorplan, scan shift and four-state checks pass, and the
  four planted-fault runs pass (each check fails on its bad input). The clock-tree check misses at ss_100C_1v60
  (insertion 3.761 ns at ``u_peak/res_data[29]_reg``, skew 0.955 ns) and is open under its row; it is within at
  tt_025C_1v80 (2.044 and 0.489 ns) and ff_n40C_1v95 (1.293 and 0.281 ns).
- Own checks of ``are_eco`` (``make signoff-own-eco``): the scan shift and four-state checks pass; the clock-tree
  check misses at ss_100C_1v60 (insertion 4.106 ns at ``u_regs/cfg_bright_exp[2]_reg``, skew 1.300 ns) and at
  tt_025C_1v80 (skew 0.728 ns), and is open under its row; ff_n40C_1v95 is within (1.470 and 0.457 ns).
- ``make signoff`` exits 0: every miss stands in ``signoff/pending``.

README against the release run
------------------------------

Each figure of the README's table was compared with this run's reports: the command's ``report.json`` of each
revision, the stage logs and the own checks' output. A scratch comparison of the two ``report.json`` files of
``are`` (this run's and runs/route_12's) found every one of the command's 86 figures equal except the RTL bench's
simulation time (15.58 against 15.13 s), and every item equal except the texts that name the build folder, the
pending rows' texts, which have changed since runs/route_12's sign-off run, the clocks check's item for its pending
row (removed since, so the check now passes) and the record check, which runs/route_12's run wrote and this run
compared with runs/signoff.csv (16 of 16 pass).

.. list-table::
   :header-rows: 1

   * - README row
     - README figure
     - This run
   * - Throughput
     - 756 cycles a line
     - 756 (bench ``workload``)
   * - Size
     - 49,392 synthesized, 56,028 placed with 1,937 diodes
     - 49,392, 56,028; the antenna stage's log: 1,937 diodes
   * - RTL bench, coverage, mutants
     - 99.1% lines, 98.9% branches, 29 of 30 and 20 of 20 mutants
     - the same (bench 15 of 15, coverage and mutants pass); seed 2 was not part of this run
   * - Gate-level bench, equivalence
     - pass
     - gatesim 22 of 22, equiv 6 of 6
   * - Setup, ss_100C_1v60, ``func``
     - -3.158 ns, 52 endpoints, TNS -26.23 ns; -1.51 ns at global route after the repair
     - -3.1584 ns, 52 of 10,246 endpoints, 26.23 ns in all; global route stage's log -1.51 ns
   * - Hold
     - -0.014 ns at tt_025C_1v80, -0.003 ns at ff_n40C_1v95, 3 and 2 endpoints
     - -0.013916 ns (3 endpoints), -0.002892 ns (2 endpoints); the output hold of ``prdata[18]`` at ff_n40C_1v95,
       -0.008508 ns, is counted apart
   * - Insertion delay and skew (own check)
     - 3.761 and 0.955 ns at ss; 2.044 and 0.489 ns at tt; 1.293 and 0.281 ns at ff
     - the same
   * - Port register skew
     - 0.457 ns at ss, the clocks check passes
     - 0.4569 ns; clocks 16 of 16
   * - Starting utilization, outline
     - 45.99%, core 1,900.7 x 1,360.0 um, die 1,909.92 x 1,370.88 um (2,618,271 um2)
     - the floorplan check: 45.99%, 1900.7 x 1360.0 um (1.40:1); the command: die 2,618,271 um2
   * - Routing
     - 553 overflow after the repair; 33,224 markers after round 4, 41,991 after the antenna stage; 15,933
       violations
     - the same in the stage logs; 15,933 by the command
   * - Antennas
     - 52 nets after 1,937 diodes, 734 before
     - the same
   * - Slew, capacitance
     - 5,501 and 55 pins at ss
     - the same
   * - Static IR drop, power
     - 0.75% VDD, 0.76% VSS, 117.4 mW
     - 0.74967% and 0.76467%, 117.36 mW
   * - DRC, LVS
     - 6,314 violations, 455 shorts
     - the same
   * - ECO ``are_eco``: cells added or moved
     - 199 added, none moved
     - the ECO log: 199 cells added after the repair of the new nets, 0 base cells moved or changed
   * - ECO: frozen base, equivalence
     - pass (frozen, equiv, rtl)
     - frozen (pins, pin order, outline, placement, clock tree: 0 changes), equiv and rtl pass
   * - ECO: bench, coverage, mutants
     - 99.1% lines, 98.9% branches, 29 of 30 and 20 of 20 mutants
     - bench 16 of 16; 99.10% lines, 98.93% branches, mutants 96.7% and 100% (29 of 30, 20 of 20)
   * - ECO: setup, hold
     - -3.170 ns (59 endpoints); -0.015 ns at tt_025C_1v80
     - -3.1699 ns, 59 of 10,260 endpoints, 26.91 ns in all; hold -0.01545 ns at tt_025C_1v80 (4 endpoints) and
       -0.003773 ns at ff_n40C_1v95
   * - ECO: routing, DRC, LVS, antennas, clocks
     - 17,543 routing and 8,048 DRC violations, 414 shorts and 2 wires at an SRAM edge, 57 antenna nets; clocks
       pass, clock slew 142.67 ps, port register skew 0.457 ns
     - 17,543 and 8,048; 414 shorts and 2 wires touching a 32x512 SRAM master's inner met2 and met4; 57 nets; clocks
       16 of 16, 142.67 ps, 0.45724 ns
