Release 1.5
===========

Release 1.5 is the hand-off of layout r88, built from commit 7a9cdba. It
mends the ctrl domain's reset at power-up and the livelock of the link
handshake, times the register files with the specification's 47% allowance
each way in every mode and corner, and places the hazard table by its ways
with a placement guide (issue 28). The sign-off command gives SIGNOFF PASS.
The block is still not signed off against the specification, because two of
the project's own checks miss: tx_clk at the TX pins (runs/r18.rst,
runs/r34.rst) and the timing models' early arcs of csr_bvalid and csr_irq
(runs/r86.rst).

Commands, from a clean clone of commit 7a9cdba with build/ empty, in a
folder whose parent also holds the specification's locked limits::

  make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13" SIGNOFF_ARGS=--record

``make signoff`` ran ``make views`` within it and the sign-off with ``-j 6``
on cores 8 to 13. It ran from 16:04 to 17:18 UTC. ``signoff run
signoff/cioa.toml --release`` was not run.

Verdict lines::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  8 of 19 capped rows miss, 0 figures not measured
  make signoff exit 2

The figures are those of runs/r88.rst, runs/lanes_r88.txt,
runs/clocks_r88.txt, runs/macro_paths_r88.txt and runs/signoff.csv (written
by that run's --record). The later commits change documents, run records,
pictures and the spare table (doc/spares.csv); no input of the layout and no
check or limit of the sign-off.

Candidates before it: r81 (commit e7c56ab) stopped in routing with the
hazard table south of the register file band (runs/r81.rst); r86 (commit
06d7cc2, with the placement guide) gave SIGNOFF FAIL for the gate
simulation of the resets run, which the testbench's scan_en pulse in a core
reset caused, and missed the core_clk skew cap and the latency check
(runs/r86.rst). A CI rehearsal of commit 6446844, which has r88's flow, tests and checks (later commits change documents and run records only), ran from a clean clone with an empty HOME (``env -i PATH="$PATH" HOME=/tmp/ci-empty-home TERM=dumb taskset -c 0-6 .ci/run``) and gave 9 passed, 0 failed in 13 minutes (17:40 to 17:53 UTC).

What stays open is in signoff/pending and the README:

- tx_clk to the TX pins, 170.4 to 184.2 ps at SS from the pin against
  150 ps.
- The models' early arcs of csr_bvalid and csr_irq, 18.8 to 46.8 ps
  optimistic against 2 ps.

The metal-only ECO stage is unchanged. Its rehearsal patches
(eco/rehearsal.eco, eco/rehearsal.patch) were written against release 1.4
and run at commit 305e5e7 (tag release-1.4); they were not run on r88, and
neither ``make signoff`` nor CI runs them.
