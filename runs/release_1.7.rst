Release 1.7
===========

Release 1.7 is the hand-off of layout r96, built from commit 3eaf08f (issue
37). Its RTL mends the packer (commit a92d35c): a request takes no data slot
of a header flit that a waiting write-back could fill, so a write stream's
header flits carry two write-backs while they wait, at every phase of the
clocks. The routed balance of core_clk's tree takes out single-load delay
buffers above the latest registers (commit d24e4e4), which the new layout
needed to keep core_clk's skew within its cap. The sign-off command gives SIGNOFF PASS. The block is still not signed off against the specification, because one of the project's own checks misses: tx_clk at the TX pins, 172.1 to 181.8 ps at SS against 150 ps (signoff/pending).

Commands, from a clean clone of commit 3eaf08f with build/ empty, in a
folder whose parent also holds the specification's locked limits::

  make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it and the sign-off with ``-j 6``
on cores 8 to 13. It ran from 03:42 to 07:18 UTC. ``signoff run
signoff/cioa.toml --release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2, for the clock table's eight TX pin rows alone

The figures are those of runs/r96.rst, runs/lanes_r96.txt,
runs/clocks_r96.txt, runs/macro_paths_r96.txt, runs/model_r96.txt and
runs/signoff.csv (written by that run's --record). The later commits change
documents, run records, pictures and the spare table (doc/spares.csv); no
input of the layout and no check or limit of the sign-off.

A CI rehearsal of commit 3eaf08f ran from a clean clone with an empty HOME
(``env -i PATH="$PATH" HOME=/tmp/ci-empty-home TERM=dumb taskset -c 0-6
.ci/run``) beside r96 and gave 9 passed, 0 failed in 25 minutes (03:56 to
04:21 UTC). Rehearsals of commits b11aa90 and 2b4fc74 gave the same (01:50
to 02:13, 03:24 to 03:48).

Issue 37, item by item:

1. A header flit leaving with one write-back while write-backs wait: closed
   for a stream once its first lines have passed. Test: the bench's
   fast_home run (core_clk started 0.833 ns late; write streams of 400
   lines with the home at 40 and at 60 ns) holds each header flit, from the
   first with two WrBack at line 8 or later to the last with a request, to
   two WrBack, and every window of 150 lines from there to 2.5 lane clocks
   per line. On release 1.6's packer (tests/cases/bench/
   write_back_slot_not_kept.patch, a sign-off fault) it fails with four
   header flits short at 40 ns and 2.527 lane clocks per line over lines 9
   to 159; on this RTL it passes (0 of 180 and 0 of 178 flits short, 2.500
   at 40 and 60 ns). ``make bench-phases`` (1000 lines, home at 20, 40, 60,
   75 and 77 ns, core_clk started at 16 phases over a period): all 80 runs
   pass on this RTL, first judged flit at line 8 or 9, worst window 2.500;
   on release 1.6's packer 15 of the 32 runs at 40 and 60 ns fail (8 of 16
   at 40 ns, 7 of 16 at 60 ns, up to 2.527). Run: r96's sign-off (bench
   20 of 20 items, faults 4 of 4, write_back_slot_not_kept among them). Still open: before a stream's eighth
   line a header flit may leave with one write-back and the link may idle,
   depending on the phases; with the home at 20 ns such windows of 150 lines
   took 2.507 to 2.520 lane clocks per line at 3 of 16 phases (README,
   Closed and open).
2. The release: every target that r91 meets is met again but one.
   tx_fwd_clk2 reaches its pin 181.8 ps after the tx_clk pin at SS, 0.2 ps
   over release 1.4's 181.6 ps (still open against 150 ps): group 2's first
   delay inverter stands two rows below its group buffer. The mend tried
   (trial r94, run r95) brought it to 179.2 ps but left setup at -15.9 ps
   after the routed ECO and was taken back (runs/r95.rst). The streams at
   a 75 ns home are 2.500, 2.412; the 9 and 6 cycle latencies 9 and 6 (checks/latency.py, 7 passed);
   setup and hold with the register files' 47% allowance met (setup +10.0 ps, hold +6.3 ps); the
   models within 0.5 ps at SS and 0.4 ps at FF. Figures worse than r91's
   are named with their cause in runs/r96.rst.

Stream figures
--------------

``make bench-round-trip HOME_NS="20 30 40 50 60 75 76 77 78 80 85 90 100 120
140"`` with the RTL and testbench of commit b11aa90 (those of release 1.7)
gave the table of the integration notes (Home agent response time and stream
figures), write and read stream in lane clocks per line, over lines 100 to
250 of test=workload at seed 1:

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
     - 114.4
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
     - 2.500
     - 2.272
     - 50.1
     - 117.1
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

Against release 1.6's table only the 50 ns row moved (2.492 and 2.300
before). r96's sign-off gave 2.500, 2.412 for its workload run, as the 75 ns
row.

The metal-only ECO stage is unchanged. Its rehearsal patches
(eco/rehearsal.eco, eco/rehearsal.patch) were written against release 1.4
and run at commit 305e5e7 (tag release-1.4); they were not run on r88, r91
or r96, and neither ``make signoff`` nor CI runs them.
