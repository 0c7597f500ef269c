r58: first closing run for release 1.3
======================================

r58 is ``make signoff FLOW_CORES=7 FLOW_PIN="taskset -c 0-6"
SIGNOFF_ARGS=--record`` from a clean clone of commit 9187e8b with build/
empty, in a folder whose parent holds the locked limits and testbench. It
ran from 01:24 to 03:18 UTC and exited with status 2. Its layout is that of
the trial r56 to the bit: the checksums of 3_5_place_dp, 4_1_cts, 5_1_grt
and 5_2_route that the stages print are r42's and r56's (runs/r39.rst).
It is not a release, for two misses, both mended since:

- The sign-off failed one goal::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 36448 (at most 36200)
    SIGNOFF FAIL cioa (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

  ``flow/outline.tcl`` sizes the core from the netlist at 53% and rounded
  the height to the nearest row pair. The netlist of release 1.3 is 0.6%
  larger than r37's (FAx1 kept out, 42 port gates), and the height rounded
  up from 131.62 to 131.76 um, which made the die 267.84 x 136.08 um. Every
  trial of runs/r39.rst had that die too. The height now rounds down, which
  gives the frozen outline of 266.76 x 135.54 um (36,157 um2) at 53.3%
  (commit ff62b8b).

- The project's clock pin check (``flow-check-clocks``) failed at the 42
  register file clock pins::

    slew func TT 20168 pins, worst 70.0 ps at u_core.u_rbuf.u_rbuf4.u_macro/rclk, limit 60 ps
    FAIL clock pins of 6_final, see the lines above

  Each pin carries 25 fF, which the port gates (ICGx2 in SLVT) drove with a
  slow edge. The sign-off's own clock slew figure, 51.2 ps, leaves the
  register file pins out. The gates are now the kit's ICGx8DC in SLVT,
  which its Liberty table puts at 25 ps into 23 fF at SS, against 62 ps for
  the ICGx2 (commit 01bc3f6).

Every other check passed: the sign-off's other 28 (with the four constraint
audits: clocks, sdc, constrained and exceptions), the models against the
block (0.8 ps at SS, 0.5 ps at FF at most), the models' clock figures (0.4
ps), the views' bad cases, the design, floorplan, lane, SLVT, scan chain,
latency and reset checks. The clock table missed only the eight TX pin rows.

Figures
-------

Sign-off figures come from its report (``--record``), the others from the
flow's checks on the final database and its SPEF.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r37 (release 1.2)
     - r58
   * - Power at the workload (TT)
     - 206.0 mW
     - 98.9 mW
   * - of it the register files (Liberty and 2 mW each)
     - 172.2 mW
     - 65.0 mW
   * - Static drop, worst rail
     - 1.57 %
     - 0.75 % (5.2 mV)
   * - Worst setup (func SS), worst hold func, shift
     - +12.1, +5.6, +2.3 ps
     - +13.1, +8.1, +8.1 ps
   * - Cells after synthesis, placed (taps and fill aside)
     - 71,031, 88,593
     - 72,136 (sign-off's count), 86,220
   * - Cell area
     - 14,559 um2
     - 14,357 um2
   * - Repair buffers and inverters, of which hold cells
     - 15,600, 5,568
     - 11,830, 3,555
   * - SLVT share
     - 17.1 %
     - 15.2 %
   * - core_clk from the pin, skew at SS (FF)
     - 251.9 to 324.8 ps, 74.5 ps (57.7 ps)
     - 216.9 to 289.4 ps, 75.2 ps (55.4 ps)
   * - ctrl_clk from the core_clk pin
     - 280.2 to 336.3 ps
     - 239.9 to 281.0 ps
   * - rx_clk to every sink, capture flops' spread
     - 95.1 to 96.1 ps, 17.8 to 18.5 ps
     - 95.2 to 96.5 ps, 18.5 to 19.0 ps
   * - tx_clk to the TX pins
     - 169.5 to 184.2 ps
     - 168.4 to 181.1 ps
   * - TX window setup, hold at SS
     - +12.5, +4.9 ps
     - +13.4, +7.8 ps
   * - RX window setup, hold at SS
     - +83.9, +66.3 ps
     - +78.0, +64.3 ps
   * - Largest model difference, SS and FF
     - 7.1 ps optimistic (fails), 0.5 ps
     - 0.8 ps, 0.5 ps
   * - Lines, branches; mutants general, control
     - 99.9, 99.1 %; 96.7, 100 %
     - 99.9, 98.4 %; 96.7, 100 %

Power by group, from ``flow/power_groups.py`` on the power check's table of
instances (cells alone; the sign-off's figure adds 2 mW for each of the 21
register files)::

  Cell power: 197164 cells, 56.86 mW in all
                                 cells  internal switching  leakage  total mW  share
  register files                    21     20.20      0.06    2.707     22.97  40.4%
  registers and latches          20147     14.32      0.77    0.026     15.11  26.6%
  clock buffers                   2163      4.14      4.75    0.087      8.98  15.8%
  logic                          50782      1.86      2.68    0.089      4.63   8.1%
  other repair cells              9263      0.81      3.58    0.053      4.44   7.8%
  clock gates                      310      0.24      0.19    0.004      0.43   0.8%
  hold cells                      3555      0.10      0.19    0.000      0.29   0.5%

By unit the line buffers (u_rbuf 9.1 mW, u_wbuf 9.0 mW) and the hazard
table (7.5 mW) lead, each almost all register file clock pins; in r37 they
drew 49.6, 50.0 and 27.0 mW.

Hold cells by the pins that they pad (``flow-hold-cells`` on r58; the table
printed again from its reports by flow/hold_cells.py of commit b3003ef,
which names gate inputs inside a path as having no check at the pin)::

  pin                                        pins  cells  tightest
  register data input                        1044   1347  shift/FF 800, func/FF 244
  register file input                         760   1063  func/FF 758, shift/FF 2
  scan input (chain step)                     377    461  func/FF 363, shift/FF 14
  inside a path (BUFx2)                       219    378  no check at the pin 219

Of the register data inputs, 778 pins and 1,059 cells are u_axi_in's,
registers fed from the AXI inputs, whose minimum input delay is 0 ps from
the mean clock arrival.
