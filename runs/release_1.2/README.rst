Release 1.2: ``make signoff`` from a clean checkout
===================================================

The release run built both revisions from a fresh clone into an empty build folder on a machine whose build cache
was empty, with ``make`` in three invocations, all in the same clone and build folder:

.. code-block:: sh

   make build/are/final.gds build/are/final.odb views check-supply-sources THREADS=8 SIGNOFF_THREADS=14
   make build/are_eco/design.json build/are_eco/synth.v build/are_eco/final.gds THREADS=4
   make signoff THREADS=7 SIGNOFF_THREADS=7

The clone was made at bb8744b for the first invocation (05:01:27 to 08:36:22 UTC, held to cores 0 to 7), whose
targets are the base's layout and hand-off views. ``git diff bb8744b 1d03d95`` touches no file that they read
(only documents, the bench's comment, the ECO's script, make fragment and sign-off configuration), so they are the
build of 1d03d95. Once the base's final database was written, the clone was fast-forwarded to 1d03d95, which
places the ECO's new flip-flops on existing clock leaves (runs/eco_07), and the second invocation built the ECO
revision (08:27:36 to 08:54:52, cores 8 to 11, beside the first's hand-off views). The third ran the hand-off
views of the ECO revision, the sign-off command on both revisions and the project's own checks (08:57:33 to
10:01:28, cores 0 to 6). At 09:28:21, while the base's sign-off ran, the clone was fast-forwarded to 8a93b2e,
which adds the ``are_eco`` figures of ``runs/signoff.csv`` recorded on this run's ECO layout (runs/eco_07) and
the pending rows' texts, so that the ECO revision's record check compared this run with them. Every invocation
ended with exit status 0; from the first start to the last end took 5 h 0 min. The clone had no lock folder
beside it, so the command's lock check reported "not applicable", as it does in CI.

Results
-------

- ``SIGNOFF OPEN are`` with 23 checks passing, the record check among them: every figure of the command equal to
  runs/route_16's and release 1.1's (runs/release_1.1), the router's counts after each round and the antenna
  stage's 2,137 diodes too. Open: routing (16,355), antenna (56), drc (6,442), lvs (410 shorts), slack (setup
  -0.858 ns at 31 endpoints, hold -0.027 ns at ff_n40C_1v95 on ``prdata[18]``), electrical.
- ``SIGNOFF OPEN are_eco`` with 24 checks passing, the record check among them: every figure equal to
  runs/eco_07's recording run except the RTL bench's simulation time. Frozen passes with only the seven new
  flip-flops excepted; 193 cells added, none moved; clock slew 135.34 ps at tt_025C_1v80, port register skew
  0.327 ns. Open: routing (17,741), antenna (63), drc (7,446), lvs (390 shorts), slack (setup -0.866 ns at 32
  endpoints, hold -0.022 ns at tt_025C_1v80 and -0.028 ns at ff_n40C_1v95), electrical.
- Own checks of ``are``: floorplan, scan and four-state pass, and each of the four checks fails on its planted
  fault; the clock-tree check misses at ss_100C_1v60 with the hand-off SPEF (3.574 ns at
  ``u_peak/eval_continue_reg``, skew 0.632 ns, in both modes; tt 1.967 and 0.350 ns, ff 1.266 and 0.217 ns),
  as in release 1.1, under its pending row.
- Own checks of ``are_eco``: scan and four-state pass; the clock-tree check misses at ss_100C_1v60 with 3.583 ns
  at ``u_peak/eval_continue_reg`` and 0.639 ns of skew (tt 1.971 and 0.354 ns, ff 1.268 and 0.219 ns), the
  base's latest sink, against 3.966 and 1.023 ns at a new exponent flip-flop in release 1.1.
- Hand-off views: the ECO revision's LEF and SDC files are the base's; its Liberty's longest clock path of ``clk``
  is 3.289, 1.811 and 1.164 ns at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 against the base's 3.281, 1.806
  and 1.161 ns (release 1.1's ECO: 3.654, 2.029 and 1.306 ns), and every other table value lies within 0.056 ns
  of the base's.

``layout.png`` shows met1 to met5 of this run's base GDS (``klayout -zz -r scripts/gds_picture.py -rd
gds=build/are/final.gds -rd out=runs/release_1.2/layout.png``).
