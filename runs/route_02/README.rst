First route of the full block
=============================

Run: ``make gds`` on the floorplan of runs/place_02, 8 threads through the global route (commits 5e2c282 to
c6e0214, the same RTL and settings) and 14 threads for the detailed route (7147a36). Files: ``clock_check.txt``
(``make check-clock-tree`` on the tree's database, placement wires), ``global_route.txt``,
``paths_global_route.txt`` (worst ``clk`` endpoints before and after the repair with routed wires) and the
congestion map ``congestion.png`` (overflowing gcells in yellow to red over the placed cells).

Clock tree
----------

``make cts`` now runs through: the taps inside the spare sites stay, since those sites are kept by a soft
blockage. The tree meets both clock targets at every corner and in both modes with the SRAM clock pins counted,
placement wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.818
     - 0.272
   * - tt_025C_1v80
     - 1.621
     - 0.167
   * - ff_n40C_1v95
     - 1.115
     - 0.127

After the tree's own repair, setup was +0.45 ns and hold +0.06 ns at the worst of ss_100C_1v60 and
ff_n40C_1v95, with placement wires.

Global route
------------

The global route of the tree's database leaves 6,559 of overflow, against 88,929 on the first floorplan:

::

    met1            177987        117153           65.82%             4 /  0 / 2549
    met2            166402        124523           74.83%             0 / 11 / 2256
    Total           695170        422121           60.72%            15 / 16 / 6559

The map shows where it is. The middle band and the spine route almost clean. The overflow lies in nets that
cross the west column's SRAMs (working banks 1 and 3 and the input buffer) on their way between the middle band
and the west macros' outer faces and the stream pins, where met5 is the only layer, and in a spot at the north end
of the spine below the APB pins. The channels of the west block carry every bus of five macros towards the
middle band, and the row channels of 35 um between them are full.

With routed wires, setup fell to -2.50 ns (TNS -62.6 ns) and hold to -1.05 ns. The repair brought hold to
+0.05 ns and setup to -0.06 ns before the incremental route, but the re-routed nets took the detours again and
setup ended at -2.36 ns (TNS -15.2 ns). The worst endpoints are the butterfly operand registers, whose data come
from the read capture flops of the west banks, and the input buffer's address.

Antennas
--------

Antenna repair before the detailed route inserted 2,210 diodes in its first round and then re-routed their nets
in the global router. With the route's 50 rip-up rounds kept for these incremental routes, one round had not
ended after 30 minutes, and with five it still took more than ten. The detailed route therefore runs without
diodes, and the antennas stand as sign-off finds them.

Detailed route
--------------

The detailed router's first round ended with 126,764 violations and its second with 111,175. The rounds after
them would take hours at that count, so this pass stops after two (``flow/are/route.tcl``) to give a routed
database for a whole sign-off run. ``layout.png`` is the GDS (met1 to met5): the met5 wires that cross working
banks 1 and 3 and the input buffer are the detours of the global route. The final stage placed fill, passed its
placement and grid checks, and wrote the database, the DEF and the GDS (``make gds``, 14 threads for the detailed
route, about 40 minutes).

.. image:: layout.png

Sign-off
--------

``signoff run signoff/are.toml`` on that database, commit 1d2c71b, 14 threads (``signoff_report.txt`` holds the
command's own lines). Passed: lock, design, size, bench, coverage, mutants, gatesim on the final netlist, equiv,
rtl, grid, macros, parasitics, corners, constrained, exceptions, sdc, power and ir. Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 4 of 26 items; shorts and spacing on every layer (met1 spacing 2,908, via4 shorts 953, and so on)
     - the detailed route stopped after two rounds
   * - antenna
     - 803 nets
     - no diodes
   * - slack
     - setup -4.41 ns at ss_100C_1v60 in ``func``, 76 of 10,241 endpoints, bank 3's read capture to a butterfly
       operand; hold met at every corner
     - detoured wires across the west SRAMs
   * - electrical
     - slew over 0.75 ns on 6,772 pins at ss_100C_1v60 (worst 13.2 ns), capacitance on 79
     - nets shorted or detoured by the unfinished route
   * - clocks
     - port register skew 2.05 ns at ss_100C_1v60 (limit 0.5), ``u_inbuf/ram_p0_we_reg`` clocked at 5.42 ns
     - a clock net of the input buffer's registers detoured by the route
   * - placement
     - the pending row for placement had nothing under it
     - removed
   * - structure
     - ``res_data`` bits 7 to 3 constant
     - zero by the result format; an ``[[allow]]`` entry now says so
   * - crossings
     - 79 APB crossings without an entry
     - entries added for the handshake synchronizers and the held data

After the run, ``signoff run --only crossings,structure`` with the new entries passed both checks (apart from
their pending rows, which were then removed). The static IR drop stayed within 3% from the met5 strap ends on
the west and east edges; power and IR are estimates, since the SRAMs' power is only the 5 mW a macro of the
specification.

The kit's DRC deck found 19,823 violations in the GDS, most of them met1 and met2 spacing (7,743 and 4,765) and
mcon spacing (469), in the same places as the router's markers. LVS found 1,744 shorts, and wires that touch the
SRAMs' inner met1 and met2 at their edges (5,872 places on the 1 kbyte macros, 1,103 on the input buffer), which
are the wires the global route took across the macros. Sign-off itself counted 20,750 router violations, fewer
than the router's own 111,175 markers. The run's verdict was SIGNOFF FAIL, with routing open; a second run with
``--record`` on 2dc7583 wrote the figures into ``runs/signoff.csv`` (``signoff_record.txt``). With the new
entries, crossings, structure and placement pass there. Routing, antenna, slack, clocks and electrical are open
under their pending rows. DRC and LVS still fail, because their pending rows were added after that run had read
the list.

Own checks on the final layout
------------------------------

``own_checks.txt`` holds the project's checks on the final database, run one by one after the sign-off run (not
yet through ``make signoff``). The scan shift simulation of the final netlist shifts every chain (689 or 690
``clk`` flops on chains 0 to 6, 89 ``pclk`` flops on chain 7), and the four-state simulation finds no control
output unknown after reset on the synthesized and the final netlists. The clock check gives 2.820 ns of insertion
delay and 0.272 ns of skew at ss_100C_1v60 in both modes, but with wires estimated from the placement, since the
hand-off SPEF was not written. The sign-off run's extracted parasitics put the input buffer's registers at
5.42 ns, so the clock targets on the final layout are not met there.

Next
----

The west block needs more east-west tracks than its channels give, or fewer buses across it. The working banks'
interface flops can stand in the channels beside their pins only if the channels widen, and the stream pins and
the input buffer's writer sit on opposite sides of the west column. The next floorplan is to be judged on its
global route after the tree, with the overflow over the SRAMs counted on its own.
