Release 1.4
===========

Release 1.4 is the hand-off of layout r72, built from commit 4a8b0fe. Its
layout holds 79 islands of spare cells among the control logic (two NAND2,
NOR2, inverters and flops and one buffer, AOI22, OAI22 and XNOR2 each, RVT,
inputs tied low, 0.86% of the standard-cell area), around which the logic
is placed again, and the flow has a scripted metal-only ECO stage, which
r73 rehearsed on r72's layout with a change of u_link's restart logic
(runs/r73.rst). The sign-off command gives SIGNOFF PASS. The block is still
not signed off against the specification, because the project's own clock
table misses one of its targets: tx_clk at the TX pins (runs/r18.rst,
runs/r34.rst).

Commands, from a clean clone of commit 4a8b0fe with build/ empty, in a
folder whose parent also holds the specification's locked limits and
testbench::

  make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 7-12" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it (the GDS, LEF abstract,
netlists, SPEF, flat SDC of each mode and the Liberty models at SS and FF)
and the sign-off with ``-j 6`` on cores 7 to 12. It ran from 21:00 to 22:03
UTC. ``signoff run signoff/cioa.toml --release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

The figures are those of runs/r72.rst, runs/lanes_r72.txt,
runs/clocks_r72.txt and runs/signoff.csv (written by that run's --record).
The later commits change documents, run records, pictures, the spare table
(doc/spares.csv) and the rehearsal's patch file; no input of the layout and
no check or limit of the sign-off of the release layout.

r70, from commit b4a3b46, was the first candidate: it also gave SIGNOFF
PASS, but with 12,714 repair buffers and inverters, 77.7 ps of core_clk
skew and 0.045 mW more power than r66 (runs/r70.rst). A CI rehearsal of
commit b64984f, which has r70's flow and checks, ran from a clean clone
with an empty HOME (``env -i PATH="$PATH" HOME=/tmp/ci-empty-home
TERM=dumb taskset -c 0-6 .ci/run``) and gave 9 passed, 0 failed in 14
minutes, with the placed netlist and its spares proved equal to the RTL.
A CI rehearsal of commit d0f6a9a, the first commit whose documents name
r72 (later commits change documents only), ran the same way and gave 9
passed, 0 failed in 14 minutes (22:05 to 22:19 UTC).

What stays open is in signoff/pending:

- tx_clk to the TX pins, 168.5 to 181.6 ps at SS from the pin against
  150 ps.

Against release 1.3 (r66), every margin that the release asked to keep is
kept: setup +10.9 ps against the flow's margin of 0, hold +2.4 ps (at or
above 0 in both modes at every corner), core_clk skew 70.8 ps (cap 80,
aim 70), 10,936 repair buffers and inverters (11,683), and 98.98 mW at the
workload (98.99). Figures more than 2 ps worse than r66's are named with
their cause in runs/r72.rst. Mutant 18 survives the sign-off's mutants
check, which cannot see the aligner's hold-back rule at the ports; ``make
bench-align`` catches it (runs/mutants_r18.rst).
