r26: the closing run, release 1.0
=================================

Command lines, from a clean clone of commit aad6b10 with build/ a link to an
empty folder::

  make signoff FLOW_CORES=8 FLOW_PIN="taskset -c 7-14" SIGNOFF_ARGS=--record

It ran from 08:03 to 09:06 UTC (62 min 52 s) and ended with exit 2, because
the clock table fails (below). ``make signoff`` builds the layout from the
RTL, writes and checks the hand-off views (``make views``), runs the sign-off
without the four constraint audits, and runs the project's own checks.

r25 (a clean clone of commit 72909e4, the other tx_clk registers under the launch
tree's group buffers) was stopped after the routed ECO read::

  ECO before: setup 1.6/8.3 ps and hold -9.1/4.5 ps at slow/fast, 0 slew and 0 capacitance misses

The cluster buffers loaded the group nets, and the forwarded clock's delay
inverters, fed from them, moved the TX window 10 ps toward a hold miss. r26
gives those registers a tree of their own from the port (commit 6d9f5ae).

Sign-off
--------

::

  SIGNOFF PARTIAL cioa (not signed off): 24 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record; not run: clocks, sdc, constrained, exceptions

Every check that ran passed, slack among them (36 of 36 items: setup and
hold in func and shift at SS, TT and FF). lock is not applicable in a clone
outside the project's folder. runs/signoff_excerpt.txt holds the report's
lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r26
   * - worst setup, func, SS
     - +5.7 ps
     - +5.1 ps
   * - worst hold, func, SS and FF
     - +1.1 ps, +7.1 ps
     - +1.3 ps, +7.0 ps
   * - worst hold, shift, SS
     - -10.3 ps (TX pins)
     - +22.3 ps
   * - static drop
     - 1.57%
     - 1.57% (10.98 mV)
   * - power at the workload
     - 205.6 mW
     - 206.1 mW
   * - placed cells (no taps or fill)
     - 89,490
     - 91,447
   * - repair buffers and inverters (``flow-repair-cells``)
     - 16,523
     - 18,522, of which hold 6,904 and setup 10,177
   * - SLVT share
     - 16.1%
     - 17.5%
   * - drc, router violations
     - 0, 0
     - 0, 0

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hand-off views and their cases (LEF against GDS and netlist, both
       timing models within 2 ps optimistic and 6 ps pessimistic at 24 ports)
     - pass, every bad input caught
   * - design check of each mode on the final database, SS and FF
     - pass: 0 endpoints without a check, every name matches
   * - floorplan check on the final DEF
     - pass: pins of revision 2, lane cells above their pins, 20 chains with
       every one of 20,146 scan flops
   * - lane table (runs/lanes_r26.txt)
     - pass: RX setup +69.6 ps and hold +75.4 ps at SS; TX setup +8.6 ps and
       hold +0.6 ps at SS, +17.4 and +17.9 ps at FF
   * - clock table (runs/clocks_r26.txt)
     - FAIL, 16 of 19 capped rows: rx_clk every sink 133.0 to 136.5 ps at SS
       (cap 120), RX capture skew 22.1 to 23.2 ps (cap 20), tx_clk to the TX
       pins 150.6 to 225.5 ps (cap 150). core_clk 233 to 306 ps with 73.1 ps
       of skew, ctrl_clk 266 to 317 ps from the core_clk pin: pass
   * - SLVT share
     - pass, 17.5%
   * - scan shift simulation, final netlist
     - pass, 21 runs, every chain
   * - latencies
     - pass, 9 and 6 cycles
   * - outputs known after reset, both release orders
     - pass

The RX capture skew counts each falling-edge flop at the falling edge, so it
holds the tree's difference between its rising and falling edges too. In r17
the same figure was 17.4 to 18.2 ps; it rose when the capture flops moved
into the deeper lane regions of revision 2 (r21), and the twelve-row capture
strip of r23 did not bring it back. The cause was not traced further in this
session.

Insertion from the clock pin
----------------------------

The clock table of r26 counted every insertion from the clock's edge at its
source, so the BUFx2 that the constraints put on each clock port
(``set_driving_cell``) was charged to the block. The chip balances its trees
to the block's pins, and the timing models are written without that driver.
From commit 9db89f9 the table counts each sink from the arrival at the clock
pin itself, at the sink's edge, corner and derate, and the driving cell
stays on the port for the slew at the pin. The timer keeps the driver's
delay on the port's net, so the pin's own vertex arrives at the edge (0 ps)
and only the path report shows the delay, on the pin's line. The clock
report reads it from there, as in this launch path of a capture flop at SS::

     Cap     Slew    Delay     Time   Description
                     0.000    0.000   clock rx_clk0 (rise edge)
                     0.000    0.000   clock source latency
  10.895   86.771   37.780   37.780 ^ rx_clk[0] (in)
  35.275   41.910   37.200   74.981 ^ clkbuf_rx0_capture/Y (BUFx12f_ASAP7_75t_SL)

At SS the driver takes 29.5 ps early and 37.8 ps late on the rising edge of
rx_clk[0] and 23.8 and 30.6 ps on the falling edge, 34.9 and 47.7 ps, 28.0
and 38.2 ps at tx_clk, and 3.9 and 5.3 ps at core_clk. r26's own database
was not at hand, so both counts were taken on this machine's baseline of
commit b0e2c99, the same design, rebuilt and copied to a work folder
(``FLOW_WORK=/var/cache/wt-ins/flow FLOW_CORES=2``). With the scripts of
b0e2c99 it gives runs/clocks_r26.txt to the last digit, header aside. The
new table is runs/clocks_r26_pins.txt, in ps:

.. list-table::
   :header-rows: 1

   * - Row
     - Cap
     - SS, from the source
     - SS, from the pin
     - FF, from the source
     - FF, from the pin
   * - rx_clk every sink, latest, four groups
     - 120
     - 133.0 to 136.5
     - 95.9 to 98.8
     - 77.5 to 81.4
     - 60.4 to 63.9
   * - RX capture skew, four groups
     - 20
     - 22.1 to 23.2
     - 19.4 to 20.4
     - 9.8 to 11.2
     - 11.0 to 12.2
   * - tx_clk to the TX pins, data and forwarded clocks
     - 150
     - 150.6 to 225.5
     - 122.3 to 187.3
     - 89.9 to 139.5
     - 72.3 to 118.7
   * - core_clk registers (skew)
     - 350 (80)
     - 233.2 to 306.3 (73.1)
     - 229.3 to 301.0 (73.1)
     - 147.8 to 201.6 (53.8)
     - 145.7 to 199.0 (53.9)
   * - ctrl_clk registers
     - 420
     - 266.2 to 317.1
     - 262.3 to 311.8
     - 135.3 to 164.2
     - 133.2 to 161.5
   * - ctrl_clk_out pin
     - 420
     - 289.4 to 338.1
     - 285.5 to 332.8
     - 148.6 to 171.6
     - 146.5 to 168.9

The table now misses 10 of its 19 capped rows, against 16. rx_clk meets its
cap at every sink. The capture skew of groups 1 and 3 stays over 20 ps
(20.4 and 20.2 ps), and every TX row stays over 150 ps (176.8 ps at most on
the data pins, 187.3 ps at the forwarded clocks). A new count is not a new
attempt at a target, so both rows stay in signoff/pending with these
figures.

No row credits the clock path that its sinks share. Skew counts both ends
from the pin's late arrival at the sink's edge, which leaves every skew of
one edge as it was, within rounding (core_clk 73.1 ps at SS, the TX windows
63.2 to 68.5 ps). Only
rows with sinks on both edges change, since each edge now starts at its own
arrival at the pin and the driver's rise and fall differ. Counted from the
pin at each sink's own derate, the skew would take the pin's early and late
difference (8.3 ps on the rising edge of rx_clk[0] at SS) as credit. The
timer's own pessimism removal gives none of it where two sinks part at the
port: the setup check from rise_capture[0] to rx_word[0], whose clocks part
there, credits 0.000 ps, while two falling-edge capture flops behind
clkbuf_rx0_capture get 14.028 ps.

The models' clock tree paths, read at the driver's slew at each pin and
derated as the chip derates the block, agree with the new table within the
model check's 2 ps and 6 ps at rx_clk (0.5 ps at SS, 2.2 ps at FF) and in
every early figure (0.3 ps). The latest path of tx_clk (+13.2 ps at SS,
+12.9 ps at FF) and of core_clk at FF (+13.5 ps) does not, since it is the
falling edge at rising-edge registers, which the table does not count. The
clock arrivals of cioa_SS_clocks.txt, timed with no driver and no slew at
the pins, lie 14.3 to 20.3 ps before the table at the forwarded clocks at
SS and 3.8 ps at ctrl_clk_out. ``flow-check-clock-model`` fails on both,
and both are open. With the latest tree path of rx_clk[0] 20 ps shorter in
the SS model, it fails as it must::

  FAIL cioa_SS.lib rx_clk[0] clock tree path max is 77.3 ps, the clock table 98.8 ps: -21.5 ps, 21.5 ps optimistic

``make views`` on the same layout passed (the model check at most 5.6 ps at
SS and 3.3 ps at FF), and ``flow-views-cases`` caught every one of its 10
bad inputs, this one among them. The clock cases of the table were taken
again from this baseline, with one more for a report counted from the
source, and all six fail as expected. ``make signoff`` was not run in this
session.
