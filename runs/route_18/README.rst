Antenna repair on the global route (stopped)
============================================

``grt_antennas.patch`` adds to the global route stage, after its repair and second global route,
``repair_antennas -iterations 5 -ratio_margin 30``: jumpers that lift a wire to a higher layer near the gate, and
diodes, aiming at 70% of each limit on the global route's wires, ahead of the detailed route. It applies to the flow
of a844663 with ``git apply``. Both tries ran ``make route THREADS=8`` from runs/route_17's clock tree stage
database (the same database), beside runs/route_17's own stages at 7 threads.

- First try (the repair after the trunk and tap nets' spacing rule had been set, 15:00 to 16:10 UTC): the repair's
  first round found 872 nets (1,122 pins) by the router's check, put 945 jumpers on 796 nets and 2,285 diodes for
  the 709 violations left, and its incremental global route then dropped the spacing rule from one trunk or tap net
  every few minutes (GRT-0273, 11 of the 97 after about 40 minutes), as the full routes had in runs/route_08.
  Stopped.
- Second try (the repair ahead of the rule, as the patch has it, 16:11 to 17:17): the same first round, to the same
  945 jumpers and 2,285 diodes; its incremental route of those nets then ran on one thread for 39 minutes without a
  line of output, on the global route's 384 overflow. Stopped.

Neither reached the detailed route, so neither tells whether the GDS check's 40 pieces (runs/route_17) would fall.
The global route's 384 overflow in the logic rows is what the repair's incremental route works against; the diode
repair on the detailed route stays the flow's.
