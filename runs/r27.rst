r27 and r28: the RX trees' third attempt
========================================

Both runs restart from the placement of the baseline, the design of commit
b0e2c99 rebuilt on this machine with ``make flow-place flow-final`` (8
cores). The baseline gave r26's clock table to the last digit. Each run
copies the baseline's folder, removes the stages from the tree on and runs
``make flow-cts flow-final`` with the hooks of its commit. The clock figures
count from the clock pins (Layout, section Clock trees) and come from
``flow-clock-report``, the lane margins from ``flow-lane-table`` and the
clock slews from ``flow-check-clocks``, each on the run's final database and
SPEF.

Cause
-----

The paths to the latest row flop and to the capture flops of rx_clk0 at SS,
late, in ps from the source, in the baseline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest row flop
     - Latest capture flop (rise)
   * - port and its driver, to the buffer's input
     - 40.3
     - 39.1
   * - buffer (BUFx16f over 9 gates, BUFx12f over 64 flops)
     - 42.0
     - 35.9
   * - gate ICGx8DC, CLK to GCLK
     - 35.9
     -
   * - wire to the flop
     - 18.3
     - 4.1
   * - arrival
     - 136.5
     - 79.1

The rows' gates stood at the top corner of the FIFO region, where their
enables had placed them, up to 35 um from their far flops, and the gates'
buffer at their centre, 28 um of port net from the pin. The port net's
load put 87 ps of slew on the pin at SS (56 ps early), and each gate's long
wire 72 ps on its far flops at TT. The capture flops lie within 2 ps of each
other on the late side. Their spread comes from the early and late readings
of the shared path and from the driver's rise and fall: the falling-edge
flops arrive 5 ps before the rising-edge ones.

Fix
---

r27 moves each row's gate to the middle of its row's 64 flops and the
gates' buffer beside the pin. The port net then carries three buffers within
a few microns of the pin. r28 adds the upsizing of slow core_clk leaf
buffers (r27's core tree left a BUFx6f over 14 flops at 78 ps of clock slew
at TT), and tries the TX group nets at three times the width.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - baseline (r26's design)
     - r27
     - r28
   * - rx_clk pin, the driver's delay, late
     - 37.8
     - 27.7
     - 27.7
   * - rx_clk to every sink, from the pin (cap 120)
     - 95.9 to 98.8
     - 93.9 to 97.2
     - 93.6 to 96.3
   * - capture flops' spread (cap 20)
     - 19.4 to 20.4
     - 17.3 to 18.5
     - 17.2 to 18.5
   * - capture flops' spread, FF
     - 11.0 to 12.2
     - 10.0 to 11.2
     - 9.6 to 11.0
   * - RX window, setup and hold
     - 69.6, 75.4
     - 84.0, 66.2
     - 84.4, 67.0
   * - TX window, setup and hold
     - 8.6, 0.6
     - 8.4, 0.6
     - 9.5, 0.6
   * - worst setup and hold before the routed ECO
     - 8.5, 0.7
     - 6.7, 0.7
     - 9.5, 0.7
   * - register clock pins over 60 ps at TT
     - 95
     - 29
     - 26
   * - worst clock slew at TT
     - 71.9 (RX row)
     - 77.6 (core leaf)
     - 61.5 (TX group 0)

Both RX targets are met from the pin, with 23 ps and 1.5 ps to spare. In
r28 no leaf reached the upsizing bar (0 upsized), and in r29 the slowest
leaf sink read only 37.7 ps at SS with placement estimates, against 88 ps
routed in r27: the estimate cannot find such a leaf, so the upsizing was
taken out again. The three-fold width left the TX slew where it was (61.5
ps against 61.3 ps), so the TX nets are back at twice the width.

TX launch flops: slew against delay
-----------------------------------

The 26 pins over 60 ps in r28 are the launch flops of TX group 0, the
farthest from the tx_clk pin, at 60.0 to 61.5 ps. The same slew is read at
every flop of the group, so it is the group buffer's own edge under its load
of 66 flop clock pins (0.67 fF each at x4, 0.50 fF at x3). On r28's routed
database, with its parasitics, the flops were swapped in the timer alone:

.. list-table::
   :header-rows: 1

   * - Launch flops
     - Worst clock slew, TT
     - TX window setup, hold, SS
     - tx_clk to the TX pins, SS
   * - x4 (r28)
     - 61.5
     - 9.5, 0.6
     - 164.1 to 187.4
   * - x3
     - 52.8 (a core flop)
     - 9.9, -0.7
     - 184.5 to 205.7
   * - x3, the forwarded clock's second inverter INVx3
     - 52.8
     - 9.5, 0.1
     - 184.5 to 205.7
   * - x3 data, x4 forwarded clock
     - 52.8
     - -7.9, 23.2
     - not read

The x3 flops cure the slew but add 20 ps to a path that already misses its
150 ps, and leave the window's hold at 0.1 ps. The x4 flops stay, and the
1.5 ps over the clock audit's 60 ps on group 0 is open.

Not run
-------

Neither run went through sign-off. Slack, drop, DRC and LVS were judged on
the flow's own reports only.
