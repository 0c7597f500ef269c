Release 1.3
===========

Release 1.3 is the hand-off of layout r66, built from commit f2d94e1 and
built again, the same by every figure compared, as r67 from commit afd874b,
which carries the tag release-1.3. It brings a clock gate on each register file port, which
takes the power at the workload from 206.0 to 99.0 mW; FAx1 kept out of
synthesis, so that the timing models agree with the block within 0.6 ps at
SS and FF; a core_clk tree with no skew on purpose, balanced again on the
extracted routes (68.2 ps of skew at SS against 74.5 ps in r37 and the cap
of 80); the kit's hold cells in hold repair and the removal of hold cells
that the routes show unneeded (11,683 repair buffers and inverters against
15,600). The sign-off command gives SIGNOFF PASS. The block is still not
signed off against the specification, because the project's own clock
table misses one of its targets: tx_clk at the TX pins (runs/r18.rst,
runs/r34.rst).

Commands, from a clean clone of commit f2d94e1 with build/ empty, in a
folder whose parent also holds the specification's locked limits and
testbench::

  make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it (the GDS, LEF abstract,
netlists, SPEF, flat SDC of each mode and the Liberty models at SS and FF)
and the sign-off with ``-j 8`` on cores 7 to 14. It ran from 07:11 to 09:33
UTC. ``signoff run signoff/cioa.toml --release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

The figures are those of runs/r66.rst, runs/lanes_r66.txt,
runs/clocks_r66.txt and runs/signoff.csv (written by that run's --record).
The later commits change documents, run records and pictures, the
integration tables' printer (flow/integration_tables.py, which read the TX
group rows' names wrong) and ``flow-repair-cells``, which now counts the
routed ECO's hold buffers, and the reason text of signoff/pending's
tx_pins row, which now names r66; no input of the layout and no check or
limit of the sign-off. What
stays open is in signoff/pending:

- tx_clk to the TX pins, 169.3 to 182.3 ps at SS from the pin against
  150 ps.

Two goals of the release are missed and stand in the README: 11,683 repair
buffers and inverters against at most 10,000 (runs/r58.rst and runs/r39.rst
give what limits them), and the RX window's hold at SS is 3.0 ps below
r37's (+63.3 against +66.3 ps). Mutant 18 survives the sign-off's mutants
check, which cannot see the aligner's hold-back rule at the ports; ``make
bench-align`` catches it (runs/mutants_r18.rst).

Repeat on the tagged commit: r67
--------------------------------

r67 is the same command, ``make signoff FLOW_CORES=8 FLOW_PIN="taskset -c
7-14" SIGNOFF_ARGS=--record``, from a clean clone of commit afd874b (the
commit that carries the tag release-1.3) with build/ empty, on a newly
set-up machine of the same kind. It ran from 14:09:26 to 15:08:18 UTC and
printed the same verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

Its layout is r66's by every figure that was compared: the clock balance
and routed ECO lines of the log are the same as r66's (above, in
runs/r66.rst), the sign-off record that ``--record`` wrote is byte for byte
runs/signoff.csv, the clock and lane tables of 6_final differ from
runs/clocks_r66.txt and runs/lanes_r66.txt only in their first line (the
commit named), and ``flow-repair-cells`` gives the same counts (11,683
repair buffers and inverters). The database checksums of r66 were not kept,
so they were not compared. A CI rehearsal of afd874b (``.ci/run`` with an
empty HOME, cores 0 to 6) ran beside it from 14:09 to 14:23 and gave 9
passed, 0 failed.
