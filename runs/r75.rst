r75: r72's layout under the register files' new allowance
========================================================

r75 is the flow of commit 4a8b0fe, r72's, to the final GDS on six threads
(``FLOW_CORES=6``), as r72's ``make signoff`` ran it. Its routed ECO
printed r72's figures to the tenth of a picosecond, so the flow repeats on
six threads::

  ECO after: setup 11.4/18.6 ps and hold 5.0/4.8 ps at slow/fast, 0 slew and 0 capacitance misses

Its final layout was then timed by ``make -f flow/flow.mk flow-macro-paths
FLOW_STAGE=6_final`` twice: with 4a8b0fe's constraints (1.155 late and 0.855
early on the register files) and with those of commit 350c216 (1.5435 and
0.5035, the specification's 47% each way with 5% for variation). The table
gives the worst setup at SS, in func, out of each register file's read data
and into its inputs.

.. list-table::
   :header-rows: 1

   * - Register file, func at SS
     - Out, 1.155 late
     - Out, 1.5435 late
     - Endpoint
     - In, either
   * - hazard way 2
     - +86.6 ps
     - +1.9 ps
     - decision_wait
     - +58.9 ps
   * - hazard way 1
     - +91.4 ps
     - +6.7 ps
     - decision_wait
     - +36.1 ps
   * - hazard way 0
     - +107.0 ps
     - +22.3 ps
     - decision_wait
     - +52.0 ps
   * - hazard way 3
     - +145.7 ps
     - +61.0 ps
     - decision_wait
     - +61.5 ps
   * - read buffer 7
     - +315.5 ps
     - +230.8 ps
     - axi_rdata
     - +35.3 ps
   * - every other
     - +154.9 ps or more
     - +70.2 ps or more
     -
     - +37.4 ps or more

Each path out of a register file lost 84.7 ps, the late allowance's share
of the files' 218 ps in their Liberty (336.5 against 251.8 ps). The paths
into them keep their slack, since the allowance derates the files' delays
and not their setup and hold checks. On r72's layout every path out of a
register file still met setup at SS with the new allowance, the worst by
1.9 ps, while in r72 the worst path of the block met by 10.9 ps and none of
the worst started at a register file. The worst hold at FF of a register
file's path stays +16.7 ps, into read buffer 0, and out of them it goes
from +168.1 to +91.5 ps with the early allowance. Shift mode has over 5 ns
on every such path at SS.

The layout of the release with the new constraints did not come out as
r72's: the repair that follows each stage reads the new delays, and the
stages went another way from placement on (r74, runs/r76.rst). The worst
paths out of the register files in the release's layout are in
runs/r76.rst and in the release's run record.
