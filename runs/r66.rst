r66: closing run of release 1.3
===============================

r66 is ``make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14"
SIGNOFF_ARGS=--record`` from a clean clone of commit f2d94e1 with build/
empty (a link to an empty folder under /var/cache), in a folder whose parent
holds the locked limits and testbench. It ran from 07:11 to 09:33 UTC and
exited with status 2, for the eight TX pin rows of the clock table alone. A
CI rehearsal of the same commit with an empty HOME ran beside its flow steps
(cores 0 to 6) and gave 9 passed, 0 failed in 18 minutes.

Its verdict::

  SIGNOFF PASS cioa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the sign-off passed, the four constraint audits (clocks, sdc,
constrained, exceptions) and the goals among them (runs/signoff_excerpt.txt).
Of the project's own checks, all passed but the clock table's eight TX pin
rows: the views and their bad cases, the models against the block (0.6 ps
at SS and at FF at most), the models' clock figures against the clock table
(0.3 and 0.4 ps), the design check of each mode, the floorplan check, the
clock pin check (54.2 ps of slew at TT at worst, both modes, every corner),
the lane table, the SLVT share, the scan chain flush, the latencies and the
reset runs::

  8 of 19 capped rows miss, 0 figures not measured
  core_clk registers and register files     16760   350    80    224.8   290.4   68.2    136.3   189.8   54.6  pass

The layout up to global routing is r59's: the stages print the checksums of
r59's 3_5_place_dp, 4_1_cts and 5_1_grt, and those of 5_2_route and
6_1_fill are r65's (runs/r61.rst): the clock balance took 88 cells (86 by threshold voltage
alone, 2 by size) in 115 rounds from 55.0 to 25.0 ps between the registers'
late arrivals at SS, the same after routing, and the routed ECO, on
constraints read again after it, put one hold buffer::

  Clock balance: core_clk registers 257.2 to 312.2 ps late at the slow corner, 55.0 ps apart, goal 25.0 ps
  Clock balance: 88 cells resized in 115 rounds, core_clk registers 275.0 to 300.0 ps, 25.0 ps apart (55.0 before)
  Clock balance: routed core_clk registers 275.0 to 300.0 ps late at the slow corner, 25.0 ps apart
  ECO before: setup 11.3/19.9 ps and hold 0.1/3.9 ps at slow/fast, 1 slew and 0 capacitance misses
  ECO after: setup 11.3/19.9 ps and hold 7.0/5.7 ps at slow/fast, 0 slew and 0 capacitance misses

Figures
-------

Sign-off figures come from its report (``--record``, runs/signoff.csv), the
others from the flow's checks on the final database and its SPEF
(runs/clocks_r66.txt, runs/lanes_r66.txt, ``flow-repair-cells``,
``checks/vt_share.py``, ``flow/power_groups.py`` on the power check's table
of instances).

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r37 (release 1.2)
     - r66 (release 1.3)
   * - Power at the workload (TT)
     - 206.0 mW
     - 99.0 mW
   * - of it the register files (Liberty and 2 mW each)
     - 172.2 mW
     - 65.0 mW
   * - Static drop, worst rail
     - 1.57 %
     - 0.69 % (4.8 mV, VDD; VSS 0.65 %)
   * - Worst setup (func SS)
     - +12.1 ps
     - +12.7 ps
   * - Worst hold, func at SS, TT, FF
     - +5.6 ps at worst
     - +9.8, +9.0, +5.8 ps
   * - Worst hold, shift at SS, TT, FF
     - +2.3 ps at worst
     - +7.6, +9.0, +5.8 ps
   * - Cells after synthesis, placed (taps and fill aside)
     - 71,031, 88,593
     - 72,136, 85,900
   * - Cell area
     - 14,559 um2
     - 14,390 um2
   * - Repair buffers and inverters, of which hold cells
     - 15,600, 5,568
     - 11,683, 3,506 (3,505 and one of the routed ECO)
   * - SLVT share
     - 17.1 %
     - 16.1 %
   * - core_clk from the pin, skew at SS (FF)
     - 251.9 to 324.8 ps, 74.5 ps (57.7 ps)
     - 224.8 to 290.4 ps, 68.2 ps (54.6 ps)
   * - ctrl_clk from the core_clk pin
     - 280.2 to 336.3 ps
     - 239.2 to 278.6 ps
   * - rx_clk to every sink (latest), capture flops' spread
     - 95.1 to 96.1 ps, 17.8 to 18.5 ps
     - 94.3 to 98.3 ps, 18.0 to 18.9 ps
   * - tx_clk to the TX pins (latest of each row)
     - 169.5 to 184.2 ps
     - 169.3 to 182.3 ps
   * - TX window setup, hold at SS
     - +12.5, +4.9 ps
     - +13.3, +6.9 ps
   * - RX window setup, hold at SS
     - +83.9, +66.3 ps
     - +83.8, +63.3 ps
   * - Largest model difference, SS and FF
     - 7.1 ps optimistic (fails), 0.5 ps
     - 0.6 ps, 0.6 ps

The RX window's hold at SS is 3.0 ps below r37's, and its setup 0.1 ps,
both far inside the window; the latest rx_clk sink of group 1 is 2.2 ps
later than r37's latest, within the 120 ps cap. Neither was worked on.

Repair cells by kind (``flow-repair-cells`` on r66's final database)::

  Repair cells of 6_final.odb, 85900 cells without taps and fill
    hold repair                    hold*           3505
    setup repair, buffers          rebuffer*       4338
    setup repair, rebuilt logic    remap*           987
    wire repair                    wire*              2
    slew repair                    load_slew*      2633
    input port buffers             input*           598
    output port buffers            output*          457
    routed ECO hold buffers        eco_hold*          1
    all of these                                  12521
    of which buffers and inverters                11683

Cell power by group (the sign-off's figure adds 2 mW for each of the 21
register files)::

  Cell power: 196945 cells, 56.99 mW in all
                                 cells  internal switching  leakage  total mW  share
  register files                    21     20.20      0.06    2.707     22.97  40.3%
  registers and latches          20147     14.31      0.75    0.026     15.09  26.5%
  clock buffers                   2059      4.08      4.92    0.083      9.09  15.9%
  logic                          50843      1.85      2.65    0.096      4.60   8.1%
  other repair cells              9015      0.79      3.60    0.053      4.45   7.8%
  clock gates                      310      0.30      0.19    0.007      0.49   0.9%
  hold cells                      3505      0.10      0.20    0.000      0.30   0.5%

By unit the line buffers (u_rbuf 9.2 mW, u_wbuf 9.0 mW) and the hazard
table (7.5 mW) lead, almost all of it their register files. The clock
buffers draw 9.09 mW against r58's 8.98 mW; the balance's threshold-voltage
steps (86 buffers from SLVT to LVT or RVT) did not lower it measurably.

What r66 leaves open: tx_clk reaches the TX pins in 169.3 to 182.3 ps at SS
against 150 ps (signoff/pending, tx_pins), and the repair buffers and
inverters stay at 11,683 against the goal of 10,000.
