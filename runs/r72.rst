r72: closing run of release 1.4
===============================

r72 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 7-12"
SIGNOFF_ARGS=--record`` from a clean clone of commit 4a8b0fe with build/
empty (a link to an empty folder under /var/cache), in a folder whose parent
holds the locked limits and testbench. It ran from 21:00 to 22:03 UTC and
exited with status 2, for the eight TX pin rows of the clock table alone.

Its layout differs from r70's in one step: after the spare islands are
made, they are held fixed and the global placer places the logic again
around them, incrementally and timing-driven (commit 4a8b0fe). In r68 to
r70 the islands were legalized into the placed logic, which pushed the
densest control logic aside and cost about 1,000 more repair buffers than
r66 (runs/r68.rst). A trial of that commit on six cores gave the figures
below at the flow's checks and passed sign-off's slack and electrical
checks; r72's final DEF is byte for byte the trial's.

Its verdict::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the sign-off passed, the four constraint audits among them
(runs/signoff_excerpt.txt). Of the project's own checks, all passed but the
clock table's eight TX pin rows: the views and their bad cases, the models
against the block (0.8 ps at SS and 0.4 ps at FF at most), the models'
clock figures against the clock table (0.4 and 0.5 ps), the design check of
each mode, the floorplan check, the clock pin check, the lane table, the
spare table and its eight bad cases, the SLVT share, the scan chain flush,
the latencies and the reset runs::

  core_clk registers and register files     16760   350    80    244.8   313.0   70.8    151.7   208.6   58.0  pass
  All spare checks passed
  Every one of 8 cases was caught

The routed clock balance reached its goal of 25.0 ps between the
registers' late arrivals at SS, and the routed ECO put 154 hold buffers::

  Clock balance: routed core_clk registers 297.5 to 322.5 ps late at the slow corner, 25.0 ps apart
  ECO after: setup 11.4/18.6 ps and hold 5.0/4.8 ps at slow/fast, 0 slew and 0 capacitance misses

Figures
-------

Sign-off figures come from its report (``--record``, runs/signoff.csv), the
others from the flow's checks on the final database and its SPEF
(runs/clocks_r72.txt, runs/lanes_r72.txt, ``flow-repair-cells``,
``flow-spares``, ``checks/vt_share.py``).

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r66 (release 1.3)
     - r70
     - r72 (release 1.4)
   * - Worst setup, both modes, every corner
     - +12.7 ps
     - +10.7 ps
     - +10.9 ps
   * - Worst hold, both modes, every corner
     - +5.8 ps (FF)
     - +8.0 ps (FF)
     - +2.4 ps (shift, FF; 3.4 ps worse, see below)
   * - core_clk insertion, skew
     - 224.8 to 290.4 ps, 68.2 ps
     - 240.1 to 315.2 ps, 77.7 ps
     - 244.8 to 313.0 ps, 70.8 ps
   * - ctrl_clk insertion from the core_clk pin
     - 239.2 to 278.6 ps
     - 271.9 to 324.5 ps
     - 268.0 to 310.7 ps (see below)
   * - tx_clk to the TX pins
     - 169.3 to 182.3 ps
     - 170.3 to 181.3 ps
     - 168.5 to 181.6 ps
   * - TX bits, setup and hold
     - +13.3 ps, +6.9 ps
     - +11.7 ps, +9.2 ps
     - +11.5 ps, +7.5 ps
   * - RX window, setup and hold
     - +83.8 ps, +63.3 ps
     - +85.4 ps, +64.1 ps
     - +85.0 ps, +64.8 ps
   * - Clock pin slew at TT
     - 54.2 ps
     - 54.1 ps
     - 56.5 ps (2.3 ps worse, see below)
   * - Static drop
     - 0.69%
     - 0.73%
     - 0.67% (4.7 mV)
   * - Power at the workload (TT)
     - 98.99 mW
     - 99.03 mW
     - 98.98 mW, of which 0.0001 mW is the spares' leakage
   * - Cell area
     - 14,390 um2
     - 14,556 um2
     - 14,525 um2, of which 127 um2 spares and tie cells
   * - Placed cells (fill and taps aside)
     - 85,900
     - 87,964
     - 86,232, of which 1,027 spares and tie cells
   * - Repair buffers and inverters
     - 11,683
     - 12,714
     - 10,936 (3,492 hold, 3,392 setup, 2,700 slew, 154 routed ECO hold)
   * - SLVT share
     - 16.1%
     - 15.4%
     - 17.6%
   * - Wire length
     - 949,862 um
     - 945,543 um
     - 957,588 um

Worst hold is at the AXI write data inputs (axi_wdata[17] at FF in both
modes, axi_wdata[173] at SS), whose minimum input delay of 0 counts from
core_clk's mean arrival. The routed ECO pads hold to 5 ps on the flow's
view, which reads the port budgets with both corners loaded, and sign-off
reads each corner alone: 4.8 ps in the flow at FF against 2.4 ps at
sign-off. It stays above 0, the release's bound, and is 3.4 ps below
r66's. In r66 the two views agreed within 0.1 ps at FF; why they differ by
2.4 ps here was not traced.

The clock pin slew's worst is an RX row flop of u_rx_lane1, 56.5 ps against
the limit of 60 ps, as in r66 an RX row flop; the cause of the 2.3 ps was
not traced.

ctrl_clk's insertion follows core_clk's at the ctrl_clk gate, 29 to 32 ps
later than in r66, as core_clk's whole tree is; its registers stay 45.3 ps
apart, within the cap of 420 ps. core_clk's skew is 0.8 ps above the aim of
70 ps and well inside the cap of 80 ps.

The ctrl_clk row counts 66 registers where r70 counted 67. The one that
left it is scan_lockup_4_1, a lockup latch of the scan chains, which in r72
is no longer clocked by ctrl_clk. The chains are stitched by location, and
the scan chain flush, the floorplan check's chain checks and sign-off's
crossings and structure checks pass.
