r96: closing run of release 1.7
===============================

r96 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13"
SIGNOFF_ARGS=--record`` from a clean clone of commit 3eaf08f with build/
empty (a link to an empty folder under /var/cache), in a folder whose parent
holds the locked limits. It ran from 03:42 to 07:18 UTC and exited with
status 2, for the clock table's eight TX pin rows alone. A CI rehearsal of the same commit ran beside it on cores 0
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

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Until 05:19 UTC the sign-off of run r95, whose stop at 03:41 had not ended all its processes, ran beside it on the same cores 8 to 13, which made its first checks slower; those processes were then ended. Every check of the sign-off passed, the four constraint audits, the gate simulation of the final netlist and the four faults (the packer case write_back_slot_not_kept among them) included (runs/signoff_excerpt.txt). Of the project's own checks, all passed but the clock table's eight TX pin rows: the views and their 12 bad inputs, the model constraints' 4 bad inputs, the timing models against the block (every figure within 0.5 ps at SS and 0.4 ps at FF, runs/model_r96.txt), the models' clock figures against the clock table (within 0.5 ps), the design check of each mode, the floorplan check, the clock pin check, the lane table, the spare table and its eight bad cases, the SLVT share (16.4%), the scan chain flush, the latencies and the reset runs (21, 7 and 2 passed).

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
     - +10.0 ps (tx_data[42] against tx_fwd_clk1, func)
   * - Worst hold, both modes, every corner
     - +7.2 ps (FF, a txn row register)
     - +6.3 ps (FF, shift, axi_wdata[0] into an AXI write entry)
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
     - +10.1 ps, +9.3 ps (+17.7, +27.0 ps)
   * - RX window, setup and hold
     - +80.8 ps, +63.1 ps
     - +85.0 ps, +64.3 ps
   * - RX capture flops' skew, every sink's latest
     - 18.0 to 19.4 ps, 95.7 to 98.9 ps
     - 18.4 to 19.2 ps, 96.6 to 99.9 ps
   * - Clock pin slew at TT (``flow-check-clocks``)
     - 56.6 ps (an RX row flop)
     - 57.1 ps (an RX row flop)
   * - Static drop
     - 0.73% (5.14 mV)
     - 0.64% (4.51 mV)
   * - Synthesized, placed cells (taps and fill aside)
     - 72,374, 88,071
     - 72,572, 88,384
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
     - 100.03 mW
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
- The worst hold, 0.9 ps less (+6.3 ps, axi_wdata[0] into an AXI write entry register at FF in shift, against +7.2 ps): a new placement and its hold repair. Not traced further.
- Synthesized cells, 198 more (72,572): the packer's new logic (the waiting write-backs' count in the transaction engine and the slot rule in the packer) and a new synthesis. Not traced further.

Better than r91's: setup (+10.0 ps), the TX and RX windows, the spares' reach (22.98 um), the SLVT share (16.4%), power (100.03 mW) and static drop (0.64%).
