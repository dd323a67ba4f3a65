First synthesis and the sizing decision
=======================================

Run: ``flow/are/synth.tcl`` on the complete RTL of commit 6c99068, once with ``BUTTERFLIES`` = 2 (the default) and
once with a copy whose default was set to 1, at ss_100C_1v60 with the project's ABC script. The per-module
counts are in ``cells_butterflies1.txt`` and ``cells_butterflies2.txt`` (Yosys ``stat``, one line per module, the
butterfly counted once per module and twice in the total).

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLIES``
     - Synthesized cells
     - Cell area (um2, macros excluded)
     - Cycles a line
   * - 1
     - 35,047
     - 288,000
     - about 1,500 (unit benches: 264 load + 1,225 transform + sequencer)
   * - 2
     - 49,316
     - 402,000
     - 756 (top-level bench, ``workload``)

The lanes cost more than the plan's estimate of 7,000 cells each. One butterfly is 8,423 cells and one dechirp lane
about 5,100, and the correlate unit's four intensity squarers add about 4,400. With one butterfly the block would
come nearer the planned 40,000 placed cells, but it would take about 1,500 cycles a line, and the specification's
throughput goal is at most 800 cycles a line. The block keeps two butterflies, since that meets the goal and stays
well inside the limit of 80,000 cells, and the size estimate is corrected to about 54,000 placed cells (the synthesized
count plus about 10% for repair and the clock tree) instead of adding or removing logic. This departs from the
plan's rule of taking the value nearer 40,000, for the reason given.
