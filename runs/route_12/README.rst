Port buffers: the flow of c3afef0 to sign-off
==============================================

The sign-off command's electrical check found 29 ports of runs/route_09 that meet logic with no buffer between
(``in_valid``, ``irq``, ``presetn``, ``res_data`` bits and others), since the flow put in no port buffers. The
tree stage now runs ``buffer_ports -inputs -outputs`` with ``sky130_fd_sc_hd__buf_4`` after its first placement
repair and repairs again (c3afef0). Left to choose, the command took the delay buffer ``clkdlybuf4s15_1``; put
in ahead of the first repair, the buffer in front of the scan enable made the repair rebuild a tree for its 4,914
loads behind a cell, which ran for many minutes. The clock ports get no buffer.

This run is the flow of c3afef0 from the placed database of runs/route_08 and route_09 (stages up to scan
stitching unchanged, so their results were taken over), in a scratch checkout with 7 threads, to fill and GDS,
then ``signoff run signoff/are.toml -D build=build/are -j 14 --record``. It wrote the ``are`` rows of
runs/signoff.csv. A second checkout ran the route stage of the same global route with 8 threads and
``ROUTE_ROUNDS = 9``; its rounds 0 and 1 left the same counts as this run's, and it was stopped in round 2 to
free the cores for an ECO run, so more rounds were not judged.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_08 and route_09
     - this run
   * - port buffers of the tree stage
     - none
     - 192 (88 inputs, 104 outputs)
   * - tree stage: placement repair, tree, setup after the tree, hold buffers
     - 2,125 buffers and 3,439 resized; 2.543 to 2.820 ns, skew 0.277 ns; +0.37 ns; 473
     - the same repair before the port buffers; the same tree; +0.37 ns; 414
   * - global route after the tree: overflow (layer table), setup, hold
     - 19 (53), -4.80 ns, -0.19 ns
     - 13 (21), -3.17 ns, -1.06 ns
   * - after the global route stage's repair: overflow, setup, hold, TNS
     - 236, -0.73 ns, -0.57 ns, -62.74 ns
     - 553, -1.51 ns, +0.05 ns, -4.14 ns
   * - router markers after rounds 0 to 4
     - 66,246, 55,270, 52,620, 34,165, 27,694
     - 68,784, 60,294, 58,040, 39,563, 33,224
   * - nets over an antenna rule after the route; diodes
     - 770; 1,947
     - 734; 1,937
   * - antenna repair's router rounds 0 and 1
     - 50,103, 36,147
     - 56,141, 41,991
   * - extracted before the post-route repair (left out): setup, slew / capacitance faults
     - -2.68 ns, 5,676 / 74
     - -3.14 ns, 5,483 / 55

Sign-off
--------

The command ended SIGNOFF FAIL, for one reason: the pending row ``are:clocks`` had nothing left to cover, since
the clocks check passes. Every other failed check is open under its row.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/route_09
     - this run
   * - ports without a buffer (electrical)
     - 29
     - 0, pass
   * - port register skew of ``clk`` at ss_100C_1v60 (limit 0.5 ns)
     - 0.543 ns, 9 of 140
     - 0.457 ns, pass; the clocks check passes at every corner and mode
   * - setup at ss_100C_1v60, ``func``
     - -2.687 ns, 188 endpoints, 47.72 ns in all
     - -3.158 ns, 52 endpoints, 26.23 ns in all, the same dechirp lane-0 cosine path
   * - hold
     - -0.006 ns at tt_025C_1v80, one scan input
     - -0.014 ns at tt_025C_1v80 and -0.003 ns at ff_n40C_1v95, ``u_xform/bank_p1_addr[25]_reg`` to bank 3's
       read address, 3 and 2 endpoints
   * - routing violations by the command's count
     - 15,259
     - 15,933
   * - DRC violations in the GDS
     - 5,506
     - 6,314
   * - LVS
     - 459 shorts, SRAM edges clean
     - 455 shorts, SRAM edges clean
   * - nets over an antenna rule
     - 63
     - 52
   * - pins over the slew / capacitance limit at ss_100C_1v60
     - 5,688 / 74
     - 5,501 / 55
   * - static IR drop, power
     - 0.75% VDD, 0.77% VSS, 117.0 mW
     - 0.75% VDD, 0.76% VSS, 117.4 mW
   * - placed cells, cell area
     - 55,591, 521,824 um2
     - 56,028, 527,421 um2

The port buffers close the electrical check's port item, and the clocks check passes: the port registers now
spread 0.457 ns at ss_100C_1v60 around their mean. The route is again unfinished in the dense logic rows, with
about a fifth more markers after the route stage than runs/route_08 (33,224 against 27,694); the global route
stage's repair left more overflow (553 against 236), and setup's worst path is 0.47 ns worse while the number of
failing endpoints and the total fell. ``layout.png`` shows met1 to met5 of the GDS, and ``paths_signoff.txt`` the
worst setup and hold path of each mode and corner from the command's reports (the hold lines include the output
ports' paths, which the command's slack items count apart).

The hand-off views were written from this layout (``make views``) and the project's own checks ran on it
(``make signoff-own``): the floorplan, scan shift and four-state checks and their planted-fault runs pass. The
clock tree check misses at ss_100C_1v60 with 3.761 ns of insertion at ``u_peak/res_data[29]_reg`` and 0.955 ns of
skew from the dechirp's lane-0 sample registers (runs/route_09: 3.795 and 0.992 ns), and is within at
tt_025C_1v80 (2.044 and 0.489 ns) and ff_n40C_1v95 (1.293 and 0.281 ns). The hand-off IR report (toggle rate 0.1)
reads 4.41% on VDD and 4.75% on VSS, and the hand-off congestion session's global route 50.44% usage with 465
overflow.

This layout closes one class more than runs/route_09 (clocks) and one item of another (port buffers), is the one
that the committed flow builds, and is the layout of record from here on.
