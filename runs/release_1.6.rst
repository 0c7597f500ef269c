Release 1.6
===========

Release 1.6 is the hand-off of layout r91, built from commit 0bc67f1 (issue
33). Its timing models are written with ctrl_clk taken out of the model
sessions' constraints, so that the early arcs of the six csr outputs held
through ctrl_hold follow their earliest paths, and each forwarded clock's
launch cells are gathered between its port buffer and its group buffer, so
that tx_clk reaches the TX pins within release 1.4's figure again. The RTL and
the testbench are those of release 1.5. The sign-off command gives SIGNOFF
PASS. The block is still not signed off against the specification, because
one of the project's own checks misses: tx_clk at the TX pins, 170.1 to
180.7 ps at SS against 150 ps (signoff/pending).

Commands, from a clean clone of commit 0bc67f1 with build/ empty, in a
folder whose parent also holds the specification's locked limits::

  make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it and the sign-off with ``-j 6``
on cores 8 to 13. It ran from 21:25 to 23:56 UTC. ``signoff run
signoff/cioa.toml --release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

The figures are those of runs/r91.rst, runs/lanes_r91.txt,
runs/clocks_r91.txt, runs/macro_paths_r91.txt, runs/model_r91.txt and
runs/signoff.csv (written by that run's --record). The later commits change
documents, run records, pictures, the spare table (doc/spares.csv) and the
printer of the integration notes' tables (flow/integration_tables.py, which
neither the flow nor CI runs); no input of the layout and no check or limit
of the sign-off.

A CI rehearsal of commit 0bc67f1 ran from a clean clone with an empty HOME
(``env -i PATH="$PATH" HOME=/tmp/ci-empty-home TERM=dumb taskset -c 0-6
.ci/run``) beside r91 and gave 9 passed, 0 failed in 23 minutes (21:27 to
21:50 UTC).

Issue 33, item by item:

1. The timing models' csr arcs: closed. The model check now measures
   csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid and csr_irq;
   on r88's models it fails on 24 figures (every early figure of the six,
   15.1 to 46.8 ps optimistic), and on r91's it passes with every figure
   within 0.6 ps at SS and 0.4 ps at FF (runs/r90.rst, runs/model_r91.txt).
   The mend is in the writing of the models (flow/model_sdc.py); the RTL is
   unchanged, so the csr outputs stay held through ctrl_hold as in release
   1.5, and the bench's power-up runs were not repeated.
2. tx_clk at the TX pins: back within r72's figure, 170.1 to 180.7 ps at SS
   (r72 168.5 to 181.6 ps, r88 170.4 to 184.2 ps); still open against
   150 ps, in signoff/pending.
3. The release: every target that r88 met is met again; the figures worse
   than r88's are named with their cause in runs/r91.rst.

Stream figures
--------------

``make bench-round-trip HOME_NS="20 30 40 50 60 75 76 77 78 80 85 90 100 120
140"`` at commit 96155e5, which has release 1.6's RTL and testbench, gave the
table of the integration notes (Home agent response
time and stream figures), write and read stream in lane clocks per line, over
lines 100 to 250 of test=workload at seed 1:

.. list-table::
   :header-rows: 1

   * - Home (ns)
     - Write
     - Read
     - Home at the pins, write (ns)
     - Write slot life (ns)
     - Read slot life (ns)
   * - 20
     - 2.500
     - 2.272
     - 20.0
     - 116.3
     - 105.9
   * - 30
     - 2.500
     - 2.308
     - 30.0
     - 117.2
     - 106.0
   * - 40
     - 2.500
     - 2.272
     - 40.0
     - 117.2
     - 106.0
   * - 50
     - 2.492
     - 2.300
     - 50.1
     - 117.2
     - 106.0
   * - 60
     - 2.500
     - 2.308
     - 60.1
     - 116.6
     - 105.9
   * - 75
     - 2.500
     - 2.412
     - 75.0
     - 116.5
     - 111.4
   * - 76
     - 2.500
     - 2.400
     - 76.0
     - 116.4
     - 112.0
   * - 77
     - 2.500
     - 2.428
     - 77.0
     - 116.4
     - 112.9
   * - 78
     - 2.520
     - 2.432
     - 78.0
     - 117.5
     - 113.6
   * - 80
     - 2.560
     - 2.480
     - 80.0
     - 119.9
     - 115.0
   * - 85
     - 2.664
     - 2.540
     - 85.0
     - 124.7
     - 119.1
   * - 90
     - 2.748
     - 2.620
     - 90.1
     - 129.2
     - 123.3
   * - 100
     - 2.964
     - 2.804
     - 100.0
     - 139.3
     - 132.6
   * - 120
     - 3.344
     - 3.224
     - 120.0
     - 159.0
     - 152.2
   * - 140
     - 3.760
     - 3.584
     - 140.0
     - 179.0
     - 171.7

r91's sign-off gave 2.500 and 2.412 for its workload run, as the 75 ns row.
The same runs at commits aba68a5 (75 to 140 ns) and 20b7f3c (20 to 60 ns),
with the same RTL and testbench, gave the same figures.

The metal-only ECO stage is unchanged. Its rehearsal patches
(eco/rehearsal.eco, eco/rehearsal.patch) were written against release 1.4
and run at commit 305e5e7 (tag release-1.4); they were not run on r88 or r91,
and neither ``make signoff`` nor CI runs them.
