r88: closing run of release 1.5
===============================

r88 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13"
SIGNOFF_ARGS=--record`` from a clean clone of commit 7a9cdba with build/
empty (a link to an empty folder under /var/cache), in a folder whose parent
holds the locked limits. It ran from 16:04 to 17:18 UTC and exited with
status 2, for the clock table's eight TX pin rows and the model check's
eight figures of csr_bvalid and csr_irq.

Its layout is r86's with the routed clock balance in three passes: the
placement, the tree and the main route repeat r85 and r86, the third
balance pass left the core_clk registers 29.0 ps apart on the final routes,
and the routed ECO put one hold buffer and ended at setup +11.0 ps and hold
+5.4 ps at SS, +5.3 ps at FF, as in r87.

Its verdict::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the sign-off passed, the four constraint audits and the gate
simulation of the final netlist among them (runs/signoff_excerpt.txt). Of
the project's own checks, all passed but the clock table's TX pin rows and
eight figures of the timing models: the views and their 11 bad inputs, the
models' clock figures against the clock table, the design check of each
mode, the floorplan check, the clock pin check, the lane table, the spare
table and its eight bad cases, the SLVT share (18.2%), the scan chain flush
(21 passed), the latencies (7 passed) and the reset runs (2 passed).

Figures
-------

Sign-off figures come from its report (``--record``, runs/signoff.csv), the
others from the flow's checks on the final database and its SPEF
(runs/clocks_r88.txt, runs/lanes_r88.txt, runs/macro_paths_r88.txt,
``flow-repair-cells``, ``flow-spares``). Figures on paths through a register
file are estimates.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r72 (release 1.4)
     - r88 (release 1.5)
   * - Worst setup, both modes, every corner
     - +10.9 ps (register files at a 10% derate)
     - +10.6 ps (register files at the 47% allowance)
   * - Worst hold, both modes, every corner
     - +2.4 ps
     - +3.4 ps
   * - Register files' worst paths, setup out and in, hold
     - +1.9 ps out with the 47% allowance (runs/r75.rst)
     - +76.7 ps out, +11.0 ps in, hold +20.0 ps
   * - core_clk insertion, skew (FF)
     - 244.8 to 313.0 ps, 70.8 ps (58.0 ps)
     - 257.5 to 331.8 ps, 75.7 ps (74.6 ps)
   * - ctrl_clk insertion from the core_clk pin
     - 268.0 to 310.7 ps
     - 251.5 to 293.2 ps
   * - tx_clk to the TX pins
     - 168.5 to 181.6 ps
     - 170.4 to 184.2 ps
   * - TX bits, setup and hold
     - +11.5 ps, +7.5 ps
     - +11.0 ps, +5.4 ps
   * - RX window, setup and hold
     - +85.0 ps, +64.8 ps
     - +80.0 ps, +62.9 ps
   * - RX capture flops' skew, every sink's latest
     - 17.2 to 19.0 ps, 95.8 to 98.7 ps
     - 18.1 to 19.1 ps, 96.6 to 99.3 ps
   * - Clock pin slew at TT
     - 56.5 ps
     - 56.3 ps
   * - Static drop
     - 0.67%
     - 0.72% (VSS, at a cell at (123.6, 91.8) um in the north band)
   * - Synthesized, placed cells (taps and fill aside)
     - 72,136, 86,232
     - 72,374, 88,053
   * - Repair buffers and inverters (cells for hold)
     - 10,936 (3,646)
     - 11,623 (3,711)
   * - Spares, islands, worst reach by kind
     - 948 in 79, 15.65 to 17.08 um
     - 1,008 in 84, 23.99 to 24.80 um
   * - SLVT share
     - 17.6%
     - 18.2%
   * - Power at the workload
     - 98.98 mW
     - 100.14 mW
   * - Streams at a 75 ns home, write and read
     - 2.500, 2.400
     - 2.500, 2.412
   * - Mutants, general and control
     - 96.7%, 100%
     - 86.7%, 95%
   * - Timing models against the block
     - within 0.8 ps
     - csr_bvalid and csr_irq early 18.8 to 46.8 ps optimistic; the rest
       within 0.6 ps

Figures worse than r72's and what is known of their cause:

- Setup, 0.3 ps less. The register files now take the 47% allowance, which
  cost their worst path 84.7 ps on r72's own layout (runs/r75.rst); the
  worst path of r88 was not read.
- core_clk skew, 4.9 ps more at SS and 16.6 ps at FF. The routed balance
  ends 29.0 ps apart on the final routes in three passes (25.0 ps in r72),
  short of its 25 ps goal; the placement around the hazard guide is new.
- TX hold 2.1 ps less, TX setup 0.5 ps less, RX window 5.0 ps and 1.9 ps
  less: the lane trees of a new placement. Not traced further.
- Repair buffers, 687 more, and power, 1.16 mW more. Synthesis gives 238
  more cells for the RTL changes of this release. The flow's constraints also lose
  the multicycle from ctrl_hold's sources to the csr outputs when the
  floorplan writes its SDC (the synchronized core reset's register is not
  found under its name there, STA-3294), so the placement's repair worked
  on csr_irq at -141.5 ps against one core cycle; sign-off times it with
  the multicycle. What that repair added was not counted.
- Spares' reach, 7.7 um more at worst, still within 25 um; the worst
  registers are hazard table bits (owned_q), which the incremental placement
  moved after the islands were placed at global placement. Five more
  islands than r72.
- Static drop, 0.05 points more, at a cell among the hazard table's logic.
- Read stream, 2.412 against 2.400: the first link-up after power-on waits
  for an echo's round trip (111.4 against 99.9 ns), the echo rule of issue
  28, part 2.
- Mutants: survivors 15, 23, 26 and 97 beside 18 (README, Closed and open).
- Timing models: runs/r86.rst.
