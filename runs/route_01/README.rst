First clock tree and global route
=================================

Run: ``flow/are/cts.tcl`` and ``flow/are/route.tcl`` on the placed database of the flow at 17:40, an earlier
netlist of the same RTL. Files: ``clock_after_tree.txt``, ``paths_after_tree.txt``, ``global_route.txt`` and the
congestion map ``congestion.png``.

The tree met neither clock target at the slow corner. Insertion delay ran from 3.93 to 4.63 ns (limit 3.5) and
skew was 0.70 ns (limit 0.6), with clock-pin slew at 0.149 ns. Typical and fast corners were inside both limits.

Global routing failed (GRT-0116) with 139.7% of the routing resources asked for, and met1 and met2 at 161% and
162%:

::

    met1            118027        190442          161.35%            17 /  2 / 84365
    met2            121322        196803          162.22%             2 / 19 / 82414
    Total           470758        657799          139.73%            37 / 39 / 251146
    [INFO GRT-0018] Total wirelength: 6289432 um

The cause is the floorplan, not the router's settings. The macros fill most of the outline, and every
connection between a unit and its banks runs through 40 um channels that hold logic as well. The floorplan
check's track counts gave the same answer before routing. Detailed routing was not started. The next floorplan
must give the logic one contiguous area next to the read pins of the banks, with the macros on the edges facing
it, and count the tracks again before any route.

A second tree on the netlist of the finished RTL, with the trunk of ``flow/are/cts.tcl``, meets both targets at
every corner and in both modes with placement parasitics (``clock_check.txt``, from ``make check-clock-tree``):
2.864 ns of insertion delay and 0.262 ns of skew at ss_100C_1v60, 1.118 ns and 0.108 ns at ff_n40C_1v95.
After its repair, setup and hold were +0.05 ns and +0.06 ns at the worst of ss and ff, with placement wires. That
tree was built in a scratch folder by a copy of ``flow/are/cts.tcl`` whose ``check_placement`` does not stop the
run. ``make cts`` as committed stops there (DPL-0004): 36 taps of the floorplan sit inside the hard blockages that
keep the spare sites beside the cross-spectrum banks free. ``build/are/cts.odb`` is the earlier netlist's tree.

The earlier netlist also showed two paths for the RTL to check again on the finished one: bank 3's read data
going straight into a correlate multiplier in half a cycle (-11.2 ns at ss), and ``pready`` combinational from
``psel``, which the two 22 ns APB budgets cannot allow in a 40 ns period (-7.5 ns at ss).

Global route on the finished RTL
--------------------------------

The global route of ``flow/are/route.tcl`` on that second tree also stopped on overflow, though far less of it
(``global_route_finished_rtl.txt``). The whole layout asks for 90.6% of the resources, but met1 and met2 run over
in the west half:

::

    met1            143039        150658          105.33%            12 /  2 / 32910
    met2            156892        168192          107.20%             2 / 14 / 32642
    Total           598013        541640           90.57%            30 / 26 / 88929
    [INFO GRT-0018] Total wirelength: 5341855 um

``congestion_finished_rtl.png`` puts the worst of it over working banks 0 and 2 and the input buffer, where the
transform logic of the middle band (blue) reaches the west banks' pins. Only met5 crosses a macro, since the SRAM
views block met1 to met4 over the whole macro, so those nets must find the channels around the west banks.
Detailed routing was not started.

Lowering the global router's adjustments on met1 and met2 from 0.45 and 0.35 to 0.25 and 0.2 raised the
resources to 696,604 and cut the overflow only from 88,929 to 68,198 (met1 91%, met2 96%, still GRT-0116), so
the overflow is local to the west banks and the stage keeps the placer's values.
