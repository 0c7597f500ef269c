r91: closing run of release 1.6
===============================

r91 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13"
SIGNOFF_ARGS=--record`` from a clean clone of commit 0bc67f1 with build/
empty (a link to an empty folder under /var/cache), in a folder whose parent
holds the locked limits. It ran from 21:25 to 23:56 UTC and exited with
status 2, for the clock table's eight TX pin rows alone. A CI rehearsal of the
same commit ran beside it on cores 0 to 6 from 21:27 to 21:50, which made the
sign-off's first checks slower than r88's.

Its placement repeats r88's (the floorplan, placement and their inputs are
unchanged since commit 7a9cdba); the tree, routing and the routed stages
follow the new TX launch tree of commit 0bc67f1 and repeat trial r90 (run
record r90): the routed balance left the core_clk registers 25.0 ps apart on
the final routes, and the routed ECO put one hold buffer and ended at setup
+9.8 ps and hold +9.0 ps at SS, +17.9 and +7.3 ps at FF.

Its verdict::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the sign-off passed, the four constraint audits and the gate
simulation of the final netlist among them (runs/signoff_excerpt.txt). Of
the project's own checks, all passed but the clock table's eight TX pin rows:
the views and their 12 bad inputs, the model constraints' 4 bad inputs, the
timing models against the block (every figure within 0.6 ps at SS and 0.4 ps
at FF, runs/model_r91.txt), the models' clock figures against the clock table
(within 0.5 ps), the design check of each mode, the floorplan check, the
clock pin check, the lane table, the spare table and its eight bad cases, the
SLVT share (18.4%), the scan chain flush, the latencies and the reset runs
(21, 7 and 2 passed).

Figures
-------

Sign-off figures come from its report (``--record``, runs/signoff.csv), the
others from the flow's checks on the final database and its SPEF
(runs/clocks_r91.txt, runs/lanes_r91.txt, runs/macro_paths_r91.txt,
``flow-repair-cells``, ``flow-spares``). Figures on paths through a register
file are estimates.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r88 (release 1.5)
     - r91 (release 1.6)
   * - Worst setup, both modes, every corner
     - +10.6 ps
     - +9.6 ps (tx_data[127] against tx_fwd_clk3, func)
   * - Worst hold, both modes, every corner
     - +3.4 ps
     - +7.2 ps (FF, a txn row register)
   * - Register files' worst paths, setup out and in, hold
     - +76.7 ps out, +11.0 ps in, hold +20.0 ps
     - +94.4 ps out, +29.0 ps in, hold +18.4 ps
   * - core_clk insertion, skew (FF)
     - 257.5 to 331.8 ps, 75.7 ps (74.6 ps)
     - 250.3 to 319.6 ps, 70.7 ps (67.7 ps)
   * - ctrl_clk insertion from the core_clk pin, ctrl_clk_out
     - 251.5 to 293.2 ps, 314.9 ps
     - 247.1 to 288.2 ps, 309.7 ps
   * - tx_clk to the TX pins
     - 170.4 to 184.2 ps
     - 170.1 to 180.7 ps
   * - TX bits, setup and hold (FF)
     - +11.0 ps, +5.4 ps (+18.4, +23.5 ps)
     - +9.8 ps, +8.9 ps (+17.9, +26.2 ps)
   * - RX window, setup and hold
     - +80.0 ps, +62.9 ps
     - +80.8 ps, +63.1 ps
   * - RX capture flops' skew, every sink's latest
     - 18.1 to 19.1 ps, 96.6 to 99.3 ps
     - 18.0 to 19.4 ps, 95.7 to 98.9 ps
   * - Clock pin slew at TT (``flow-check-clocks``)
     - 56.3 ps
     - 56.6 ps (an RX row flop)
   * - Static drop
     - 0.72%
     - 0.73% (5.14 mV)
   * - Synthesized, placed cells (taps and fill aside)
     - 72,374, 88,053
     - 72,374, 88,071
   * - Repair buffers and inverters (cells for hold)
     - 11,623 (3,711)
     - 11,676 (3,852)
   * - Spares, islands, worst reach by kind
     - 1,008 in 84, 23.99 to 24.80 um
     - 1,008 in 84, 24.14 to 24.81 um
   * - SLVT share
     - 18.2%
     - 18.4%
   * - Power at the workload
     - 100.14 mW
     - 100.20 mW
   * - Streams at a 75 ns home, write and read
     - 2.500, 2.412
     - 2.500, 2.412
   * - Coverage, lines and branches
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - Mutants, general and control
     - 86.7%, 95%
     - 86.7%, 95%
   * - Timing models against the block
     - csr_bvalid and csr_irq early 18.8 to 46.8 ps optimistic; the rest
       within 0.6 ps
     - every figure within 0.6 ps at SS and 0.4 ps at FF, the six csr
       outputs held through ctrl_hold among them

Figures worse than r88's and what is known of their cause:

- Setup, 1.0 ps less, and the TX window's setup, 1.2 ps less at SS (0.5 ps
  at FF). The worst setup path is now a TX pin of group 3 against its
  forwarded clock: the gathered launch cells bring the forwarded clocks of
  groups 2 and 3 6.1 and 5.3 ps earlier, which moves their groups' data
  toward the setup side of the window and their hold margins up (group 2's
  worst hold from 5.4 to 12.0 ps, group 3's from 7.7 to 14.1 ps).
- The register files' worst hold, 1.6 ps less (18.4 against 20.0 ps, from
  axi_rready into read buffer 3): the routes and hold buffers of a new tree.
  Not traced further.
- Repair buffers and inverters, 53 more, and 141 more cells for hold: the
  new tree and routes. Not traced further.
- Power, 0.06 mW more, and static drop, 0.01 points more: the same. Not
  traced further.
- Clock pin slew at TT, 0.3 ps more (56.6 ps at an RX row flop, within
  60 ps), the RX capture flops' skew, 0.3 ps more in group 0 (19.4 ps, within
  20 ps), and the spares' worst reach, 0.01 um more (24.81 um, within 25 um):
  the trees and legalisation of a new run from the same placement. Not
  traced further.
