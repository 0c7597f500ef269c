r34 to r36: the TX launch tree at the groups' middle
====================================================

In r33 each TX group's BUFx24 stood beside the tx_clk pin and drove its 64
data launch flops over the group's clock wire. Group 0, the farthest from
the pin, ran 22 um of wire to its far flops, and those saw 60.0 to 60.2 ps
of clock slew at TT against the 60 ps limit (pending row clock_pins).
r34 to r36 restart from r33's placement with ``make flow-cts flow-final`` on
4 or 8 cores, each with one form of the launch tree in flow/tx_clock.tcl.
The figures come from ``flow-clock-report``, ``flow-lane-table`` and
``flow-check-clocks`` on each final database and its SPEF, and from the
routed ECO's own reading of slack.

- r34: a BUFx24 root beside the pin on the port net, and each group's BUFx24
  in the middle of its data flops, fed from the root.
- r35: the root of r34, and two BUFx16f a group, each in the middle of half
  of the data flops. The forwarded clock's chain takes the nearer half.
- r36: no root. Each group's BUFx24 stands in the middle of its data flops
  and takes the port net directly.

With the buffer in the middle, the data flops of a group lie within 3 ps
of each other at SS (r34: 75.7 to 78.3 ps early, rising edge, group 0). The
spread that the clock table shows inside a group is the difference between
the rising and falling edges and the derates. The root of r34 unloads the
port's driver (12.2 to 19.7 ps against 27.0 to 46.3 ps) but adds its own
27 to 31 ps, so the pins come 15 ps later. In r36 the port net runs to all
four groups, and the driver takes 37.4 to 61.4 ps, which the shorter group
wires pay back. The split of r35 speeds the group stage but moves the data
against the forwarded clock's chain, and the window's hold at SS fell to
0.0 ps. r36 is kept (commit 693009e).

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r33
     - r34
     - r35
     - r36
   * - Worst TX launch flop clock slew at TT (limit 60)
     - 60.2
     - under 51.4
     - not run
     - 38.0 to 38.5 by group
   * - tx_clk pin, the driver's delay
     - 27.0 to 46.3
     - 12.2 to 19.7
     - 12.1 to 19.6
     - 37.4 to 61.4
   * - Launch flops of group 0 from the pin
     - 46.2 to 83.4
     - 61.4 to 97.8
     - 57.6 to 91.1
     - 45.9 to 80.0
   * - tx_clk to the TX pins (cap 150)
     - 166.2 to 185.5
     - 185.0 to 200.3
     - 175.4 to 192.7
     - 169.5 to 184.2
   * - TX window, worst setup / hold
     - +12.5 / +2.7
     - +13.2 / +5.2
     - +10.5 / 0.0
     - +12.5 / +4.9
   * - TX window at FF, worst setup / hold
     - +17.4 / +20.3
     - +20.7 / +23.2
     - +20.0 / +21.1
     - +18.9 / +23.7
   * - Routed setup / hold, SS (ECO's reading)
     - +12.1 / +3.1 (sign-off)
     - +11.5 / +5.2
     - +10.5 / 0.0
     - +12.5 / +5.0

r34's clock pin check passed with 51.4 ps at worst over every register
clock pin at TT, an RX row flop; its TX figure was not read apart. r36's
TX figures come from the launch flops' clock pins in a session at TT, and
its clock pin check passed in both modes at SS, TT and FF (worst 51.6 ps,
an RX row flop, every port register within its bound).

tx_clk still reaches the TX pins 20 to 34 ps over the 150 ps cap, with the
launch flop, XNOR and port buffer taking 80 to 110 ps of it. tx_pins stays
open. r35's slew was not checked, since its window failed.
