Release 1.4
===========

Release 1.4 is the hand-off of layout r70, built from commit b4a3b46. Its
layout holds 79 islands of spare cells among the control logic (two NAND2,
NOR2, inverters and flops and one buffer, AOI22, OAI22 and XNOR2 each, RVT,
inputs tied low, 0.86% of the standard-cell area), and the flow has a
scripted metal-only ECO stage, which r71 rehearsed on r70's layout with a
change of u_link's restart logic (runs/r71.rst). The sign-off command gives
SIGNOFF PASS. The block is still not signed off against the specification,
because the project's own clock table misses one of its targets: tx_clk at
the TX pins (runs/r18.rst, runs/r34.rst).

Commands, from a clean clone of commit b4a3b46 with build/ empty, in a
folder whose parent also holds the specification's locked limits and
testbench::

  make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 7-12" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it (the GDS, LEF abstract,
netlists, SPEF, flat SDC of each mode and the Liberty models at SS and FF)
and the sign-off with ``-j 6`` on cores 7 to 12. It ran from 19:27 to 20:33
UTC. ``signoff run signoff/cioa.toml --release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

The figures are those of runs/r70.rst, runs/lanes_r70.txt,
runs/clocks_r70.txt and runs/signoff.csv (written by that run's --record).
The later commits change documents, run records, pictures, the spare table
(doc/spares.csv), the ECO configuration's list of frozen layers and the
placement picture's script; no input of the layout and no check or limit
of the sign-off of the release layout.

A CI rehearsal of commit b64984f, whose flow and checks are r70's, ran
from a clean clone with an empty HOME (``env -i PATH="$PATH"
HOME=/tmp/ci-empty-home TERM=dumb taskset -c 0-6 .ci/run``) and gave 9
passed, 0 failed in 14 minutes, with the placed netlist proved equal to the
RTL with the spares in it.

What stays open is in signoff/pending:

- tx_clk to the TX pins, 170.3 to 181.3 ps at SS from the pin against
  150 ps.

Two margins that the release asked to keep are missed, and the README lists
them: 12,714 repair buffers and inverters against r66's 11,683, and power
at the workload 0.045 mW above r66's 98.99 mW, where the spares' own
leakage is 0.0001 mW. core_clk's skew is 77.7 ps at SS, within its cap of
80 ps but above the aim of 70 ps. Mutant 18 survives the sign-off's mutants
check, which cannot see the aligner's hold-back rule at the ports; ``make
bench-align`` catches it (runs/mutants_r18.rst).
