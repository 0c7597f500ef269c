r70: first candidate of release 1.4
===================================

r70 is ``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 7-12"
SIGNOFF_ARGS=--record`` from a clean clone of commit b4a3b46 with build/
empty (a link to an empty folder under /var/cache), in a folder whose parent
holds the locked limits and testbench. It ran from 19:27 to 20:33 UTC and
exited with status 2, for the eight TX pin rows of the clock table alone.
Its layout has the 79 islands of 12 spares and a tie cell each
(runs/r68.rst for the trials before it). It was documented as release 1.4
until r72, which places the logic again around the islands, met the repair
cell and skew margins that r70 missed; r72 is the release. Six
cores were used because the last trial of the flow ran on six, and a run
with the same thread count repeats exactly: r70's final DEF is byte for
byte that trial's.

Its verdict::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the sign-off passed, the four constraint audits among them
(runs/signoff_excerpt.txt). Of the project's own checks, all passed but the
clock table's eight TX pin rows: the views and their bad cases, the models
against the block (0.7 ps at SS and 0.4 ps at FF at most), the models' clock
figures against the clock table (0.4 ps), the design check of each mode
(every spare flop's D is left out, none is unconstrained), the floorplan
check (20,146 scan flops on their chains and 158 spare flops off them), the
clock pin check, the lane table, the spare table and its eight bad cases,
the SLVT share, the scan chain flush, the latencies and the reset runs::

  core_clk registers and register files     16760   350    80    240.1   315.2   77.7    147.5   212.5   66.1  pass
  All spare checks passed
  Every one of 8 cases was caught

The routed clock balance took 178 cells (174 by threshold voltage, the
clock gate of u_rx_lane2's word registers among them) from 50.2 to 26.4 ps
between the registers' late arrivals at SS, and 31.5 ps once the four cells
that changed size were routed again. The routed ECO added no cell::

  Clock balance: 178 cells resized in 243 rounds, core_clk registers 293.1 to 319.5 ps, 26.4 ps apart (50.2 before)
  Clock balance: routed core_clk registers 293.1 to 324.7 ps late at the slow corner, 31.5 ps apart
  ECO after: setup 8.6/19.2 ps and hold 9.2/8.4 ps at slow/fast, 0 slew and 0 capacitance misses

Figures
-------

Sign-off figures come from its report (``--record``, runs/signoff.csv), the
others from the flow's checks on the final database and its SPEF
(runs/clocks_r70.txt, runs/lanes_r70.txt, ``flow-repair-cells``,
``flow-spares``, ``checks/vt_share.py``). A figure more than 2 ps worse than
r66's is marked and explained below.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r66 (release 1.3)
     - r70
   * - Worst setup, both modes, every corner
     - +12.7 ps
     - +10.7 ps (2.0 ps worse, see below)
   * - Worst hold, both modes, every corner
     - +5.8 ps (FF)
     - +8.0 ps (FF, func and shift)
   * - core_clk insertion, skew
     - 224.8 to 290.4 ps, 68.2 ps
     - 240.1 to 315.2 ps, 77.7 ps (worse, see below)
   * - ctrl_clk insertion from the core_clk pin
     - 239.2 to 278.6 ps
     - 271.9 to 324.5 ps (worse, see below)
   * - tx_clk to the TX pins
     - 169.3 to 182.3 ps
     - 170.3 to 181.3 ps
   * - TX bits, setup and hold
     - +13.3 ps, +6.9 ps
     - +11.7 ps, +9.2 ps
   * - RX window, setup and hold
     - +83.8 ps, +63.3 ps
     - +85.4 ps, +64.1 ps
   * - Clock pin slew at TT
     - 54.2 ps
     - 54.1 ps
   * - Static drop
     - 0.69%
     - 0.73% (5.1 mV)
   * - Power at the workload (TT)
     - 98.99 mW
     - 99.03 mW, of which 0.0001 mW is the spares' leakage
   * - Cell area
     - 14,390 um2
     - 14,556 um2, of which 127 um2 spares and tie cells
   * - Placed cells (fill and taps aside)
     - 85,900
     - 87,964, of which 1,027 spares and tie cells
   * - Repair buffers and inverters
     - 11,683
     - 12,714 (goal: no more than r66's, missed)
   * - SLVT share
     - 16.1%
     - 15.4%
   * - Wire length
     - 949,862 um
     - 945,543 um

Worst setup is an AXI port budget path, axi_rready to
u_core.u_axi_out.axi_rdata[85], which the flow repairs to a margin of 0 and
sign-off reads 10.7 ps above it. It moved with the placement that the
islands changed, and no margin was given away: the flow's own setup margin
is the same as in r66.

core_clk's skew stays within its cap of 80 ps but above the aim of 70 ps.
The balance cannot slow the earliest registers (u_txn's line registers)
without their buffers' slew at SS passing its 45 ps cap, and a larger
buffer on the latest branch makes it later by its load (runs/r68.rst).
ctrl_clk's later insertion follows core_clk's at the ctrl_clk gate: the
ctrl registers stay 55.2 ps apart, well within their cap of 420 ps.

Power is 0.045 mW above r66's, and the spares' leakage at TT is 0.0001 mW
of that (the power check's table of instances). The rest follows the
thousand further repair buffers, which are the release's one missed margin
besides tx_pins. They follow from the islands (runs/r68.rst), and no
attempt to bring them down went into this release.
