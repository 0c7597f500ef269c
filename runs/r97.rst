r97: sign-off with the look-alike test
=====================================

r97 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13"`` from a clean
clone of commit 13a7bce with build/ empty (a link to an empty folder under
/var/cache), in a folder whose parent holds the locked limits. It ran from
03:42 to 05:19 UTC and exited with status 2, for the clock table's eight TX
pin rows alone. A CI rehearsal of the same commit (``env -i PATH="$PATH"
HOME=/tmp/ci-empty-home TERM=dumb taskset -c 0-6 .ci/run``) ran beside it
from 03:42 to 03:58 and gave 9 passed, 0 failed.

Since release 1.7 (r96, commit 3eaf08f) only the testbench, one bad design
and the sign-off's faults changed (issue 40): the bench's lookalike test
runs with linkreset as test=linkreset+lookalike, and
tests/cases/bench/wait_never_counted.patch, the aligner's wait count held
still, is a fifth fault. The RTL and the flow are unchanged, and r97 gave
r96's layout again: without ``--record`` the sign-off's record check held all
19 figures of runs/signoff.csv, each equal to r96's, and the clock table,
the lane table and the spare table equal r96's line for line
(runs/clocks_r96.txt, runs/lanes_r96.txt, doc/spares.csv; only their
titles differ).

Its verdict (runs/signoff_excerpt_r97.txt)::

  SIGNOFF PASS cioa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed, the four constraint audits, the gate simulation of the
synthesized and the final netlists in all twelve runs (the new
test=linkreset+lookalike among them, from three random starts and from all
ones) and the five faults included. The sign-off caught the new fault in
test=linkreset+lookalike (BENCH FAIL, 14 errors). Of the project's own checks,
all passed but the eight TX pin rows (172.1 to 181.8 ps at SS against 150
ps): the views and their 12 bad inputs, the model constraints' 4 bad
inputs, the timing models against the block and the clock table (within
0.5 ps), the design checks, the floorplan check, the clock pin check, the
lane table, the spare table and its eight bad cases, the SLVT share
(16.4%), the scan chain flush (21 passed), the latencies (7 passed) and the
reset runs (2 passed).

Figures that moved, against r96:

.. list-table::
   :header-rows: 1

   * - Figure
     - r96 (release 1.7)
     - r97
   * - Coverage, lines and branches
     - 99.9%, 99.1%
     - 100% (1473 of 1473), 99.5% (571 of 574)

The mutants check gave 86.7% and 95% again, with the same survivors (15,
18, 23, 26 and 97). Coverage rose with the new run; the linkreset run's
traffic also changed, since the bench seeds a run by its name. Every other
figure is r96's. The whole run took 1 hour 37 minutes against r96's 3 hours
36 minutes, which a leftover run on the same cores slowed.

Not run: ``signoff run signoff/cioa.toml --release``; the look-alike read
stream (``make bench-misses``), which fails on this RTL and is a listed
miss (README, Closed and open).
