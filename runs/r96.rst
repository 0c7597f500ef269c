r96: closing run of release 1.7
===============================

r96 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13"
SIGNOFF_ARGS=--record`` from a clean clone of commit 3eaf08f with build/
empty (a link to an empty folder under /var/cache), in a folder whose parent
holds the locked limits. It ran from 03:42 to (still running when this record was first committed, 05:55) UTC and exited with
status (not yet known). A CI rehearsal of the same commit ran beside it on cores 0
to 6 from 03:56 to 04:21.

Its synthesis, floorplan, placement, tree and global routing repeat r92's
(the same inputs; the flow's stage table gives the same database digests
up to global routing),
and its routing stage gave trial r93's figures again (runs/r95.rst): the routed balance
took out two buffers that each drove one buffer above the latest registers
(clkbuf_5_5_0, 14.2 ps, and clkbuf_6_11_0, 21.1 ps) and left the registers
31.5 ps apart; the routed ECO read setup +10.1 ps and hold +9.3 ps at SS,
+17.7 and +7.2 ps at FF.

Its verdict::

  (running: 16 checks had passed by 05:52 UTC and none had failed)

Until 05:19 UTC the sign-off of run r95, whose stop at 03:41 had not ended all its processes, ran beside it on the same cores 8 to 13, and slowed its first checks; those processes were then ended. Of the project's checks that run before the sign-off, the views and their bad inputs, the model check (every figure within 0.5 ps at SS and 0.4 ps at FF) and the clock model check (within 0.5 ps) passed, and the clock table missed its eight TX pin rows alone.

Figures
-------

Sign-off figures come from its report (``--record``, runs/signoff.csv), the
others from the flow's checks on the final database and its SPEF
(runs/clocks_r96.txt, runs/lanes_r96.txt, and on a copy of r96's databases
runs/macro_paths_r96.txt, ``flow-repair-cells``, ``flow-spares`` and the
layout pictures). Figures on paths through a register file are estimates.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r91 (release 1.6)
     - r96 (release 1.7)
   * - Worst setup, both modes, every corner
     - +9.6 ps (tx_data[127] against tx_fwd_clk3, func)
     - (sign-off running; routed ECO +10.1 ps)
   * - Worst hold, both modes, every corner
     - +7.2 ps (FF, a txn row register)
     - (sign-off running; routed ECO +9.3 ps at SS, +7.2 ps at FF)
   * - Register files' worst paths, setup out and in, hold
     - +94.4 ps out, +29.0 ps in, hold +18.4 ps
     - +70.7 ps out (hazard way 2 to decision_wait), +27.7 ps in
       (axi_rready to read buffer 1), hold +18.2 ps (into write buffer 4)
   * - core_clk insertion, skew (FF)
     - 250.3 to 319.6 ps, 70.7 ps (67.7 ps)
     - 249.7 to 325.0 ps, 78.2 ps (67.6 ps)
   * - ctrl_clk insertion from the core_clk pin, ctrl_clk_out
     - 247.1 to 288.2 ps, 309.7 ps
     - 262.2 to 304.2 ps, 325.7 ps
   * - tx_clk to the TX pins
     - 170.1 to 180.7 ps
     - 172.1 to 181.8 ps
   * - TX bits, setup and hold (FF)
     - +9.8 ps, +8.9 ps (+17.9, +26.2 ps)
     - (lane table after the sign-off)
   * - RX window, setup and hold
     - +80.8 ps, +63.1 ps
     - (lane table after the sign-off)
   * - RX capture flops' skew, every sink's latest
     - 18.0 to 19.4 ps, 95.7 to 98.9 ps
     - 18.4 to 19.2 ps, 96.6 to 99.9 ps
   * - Clock pin slew at TT (``flow-check-clocks``)
     - 56.6 ps (an RX row flop)
     - 57.1 ps (an RX row flop)
   * - Static drop
     - 0.73% (5.14 mV)
     - (sign-off running)
   * - Synthesized, placed cells (taps and fill aside)
     - 72,374, 88,071
     - (sign-off running), 88,384
   * - Repair buffers and inverters (cells for hold)
     - 11,676 (3,852)
     - 12,097 (4,213)
   * - Spares, islands, worst reach by kind
     - 1,008 in 84, 24.14 to 24.81 um
     - 984 in 82, 20.65 to 22.98 um
   * - SLVT share
     - 18.4%
     - 16.4%
   * - Power at the workload
     - 100.20 mW
     - (sign-off running)
   * - Streams at a 75 ns home, write and read
     - 2.500, 2.412
     - (sign-off running)
   * - Coverage, lines and branches
     - 99.9%, 99.1%
     - (sign-off running)
   * - Mutants, general and control
     - 86.7%, 95%
     - (sign-off running)
   * - Timing models against the block
     - every figure within 0.6 ps at SS and 0.4 ps at FF
     - every figure within 0.5 ps at SS and 0.4 ps at FF; clock figures
       within 0.4 ps at SS and 0.5 ps at FF

Figures worse than r91's and what is known of their cause. r96 is a new
layout from synthesis on, since the RTL changed (commit a92d35c), so every
figure moved:

- core_clk's skew, 7.5 ps more (78.2 ps, within 80 ps). The tree builder's
  tree left the registers 51.8 ps apart once routed, the latest behind
  single-load delay buffers that the balance now takes out (r92, r93). It stopped at 31.5 ps (r91's balance: 25.0 ps): the latest
  registers, the AXI write entry 3's data registers behind their clock gate,
  have no single-load buffer above them and a larger size above them was
  later; the earliest, txn row 11's line registers and the hazard table's wait
  entry 35, stand behind buffers that the 45 ps slew bound keeps from being
  slowed (51.4 and 54.9 ps at their loads one step slower), or whose step
  would move the other early group 0.1 ps earlier.
- tx_clk to the TX pins, 1.1 to 2.0 ps later; tx_fwd_clk2 reaches its pin at
  181.8 ps, 0.2 ps over release 1.4's 181.6 ps, which issue 37 asks to keep.
  Group 2's first delay inverter stands two rows below its group buffer and
  its stage takes 7.2 ps against 5.4 ps in group 3. Holding it beside the
  buffer brought tx_fwd_clk2 to 179.2 ps in trial r94, but in r95 the same
  change to the tree stage left setup at -15.9 ps after the routed ECO, and
  it was taken back (runs/r95.rst). Open.
- ctrl_clk's insertion, 15 to 16 ps later (within 420 ps): a new tree. Not
  traced further.
- The register files' paths: setup out 23.7 ps less, setup in 1.3 ps less,
  hold 0.2 ps less, each still met: a new placement. Not traced further.
- Clock pin slew at TT, 0.5 ps more (57.1 ps, within 60 ps): not traced
  further.
- Placed cells, 313 more, and repair buffers and inverters, 421 more (361
  more for hold): a new placement and tree. Not traced further.

