Release 1.2
===========

Release 1.2 is the hand-off of layout r37, built from commit 97ab06c (tag
release-1.2). It brings the TX launch tree with each group's buffer in the
middle of its flops, the timing models written with tied inputs timed one at
a time, the whole sign-off with its constraint audits in ``make signoff``,
and tests for mutants 18 and 99. The sign-off command gives SIGNOFF PASS.
The block is still not signed off against the specification, because the
project's own checks miss two of its targets: tx_clk at the TX pins, after
three attempts and a fourth tree (runs/r18.rst, runs/r34.rst), and one hold
figure of the SS timing model, which the model writer leaves 7.1 ps
optimistic (runs/views_model.rst).

Commands, from a clean clone of commit 97ab06c with build/ empty, in a
folder whose parent also holds the specification's locked limits::

  make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it (the GDS, LEF abstract,
netlists, SPEF, flat SDC of each mode and the Liberty models at SS and FF)
and the sign-off with ``-j 8`` on cores 7 to 14. ``signoff run
signoff/cioa.toml --release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  FAIL 1 model figures disagree with the block or could not be measured
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

The figures are those of runs/r37.rst, runs/lanes_r37.txt,
runs/clocks_r37.txt and runs/signoff.csv (written by that run's --record).
The later commits change documents, run records and pictures, the
integration tables' printer (flow/integration_tables.py), the job count's
comment in flow/flow.mk and the CI step of ``make bench-align``, which
passed in a CI rehearsal of commit 9ac109a. What stays open is in
signoff/pending:

- tx_clk to the TX pins, 169.5 to 184.2 ps at SS from the pin against
  150 ps;
- the hold of a rising axi_awvalid in the SS model, 191.2 ps against the
  block's 198.3 ps, from the model writer's missing output-to-output arcs.

Mutant 18 survives the sign-off's mutants check, which cannot see the
aligner's hold-back rule at the ports; ``make bench-align`` catches it
(runs/mutants_r18.rst).
