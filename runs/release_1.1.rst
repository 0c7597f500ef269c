Release 1.1
===========

Release 1.1 is the hand-off of layout r33, built from commit a29d5a7. It
brings the ctrl_clk divider as a clock gate, the defined slot reads, the RX
trees within their caps, insertion counted from the clock pins and the clock
pin check. The block is not signed off: the sign-off ran every check but its
four constraint audits, and every check that ran passed, so the verdict is
PARTIAL. The project's own checks miss tx_clk at the TX pins, the clock slew
of one TX group's launch flops and three pessimistic hold figures of the
timing models (runs/r33.rst). The release goes on from this, the best routed
database, as the requirements allow.

Commands, from a clean clone of commit a29d5a7 with build/ empty, in a
folder whose parent also holds the specification's locked limits::

  make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it (the GDS, LEF abstract,
netlists, SPEF, flat SDC of each mode and the Liberty models at SS and FF).
``signoff run signoff/cioa.toml --release`` was not run: its bars need every
check to pass.

Verdict lines::

  SIGNOFF PARTIAL cioa (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, levels, record; not run: clocks, sdc, constrained, exceptions
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

The figures are those of runs/r33.rst, runs/lanes_r33.txt,
runs/clocks_r33.txt and runs/signoff.csv (written by that run's --record).
The later commits change documents, run records, the pictures and the
floorplan check's chain trace (commit b6fe3f5), which passes on r33's final
DEF. What stays open is in signoff/pending:

- the four constraint audits;
- tx_clk to the TX pins, 166.2 to 185.5 ps at SS from the pin against 150 ps,
  after three attempts (runs/r18.rst);
- the clock slew of TX group 0's launch flops, 60.0 to 60.2 ps at TT against
  60 ps (runs/r27.rst);
- three hold figures of the timing models, pessimistic by 6.4 to 15.1 ps
  against the 6 ps allowed.
