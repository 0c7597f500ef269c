r29 to r32: the ctrl_clk gate in the layout
===========================================

r29 is the first layout with the ctrl_clk gate of release 1.1 and the
defined slot reads, ``make flow-place flow-final`` from synthesis on 8 cores
with the RX trees of r27. r30 to r32 restart from r29's placement with
``make flow-cts flow-final``, each with one change to the clock hooks. The
figures come from ``flow-clock-report`` (from the clock pins),
``flow-lane-table`` and ``flow-check-clocks`` on each final database and its
SPEF, and from the routed ECO's own reading of slack.

Synthesis
---------

The synthesis read prints no SV-258, SV-265 or SV-276 warning any more (33
before). 71,708 cells were synthesized in r29, against 71,181 for r26.

core_clk: the gate and the tree builder
---------------------------------------

In r29 the gate was moved beside the core_clk pin before the tree, and the
tree builder hung it on a core_clk net at 181 to 207 ps and balanced its 67
registers under it against the core registers. The whole core_clk tree came
about 30 ps later than in r26: its registers at 252 to 335 ps at SS, skew
84.3 ps against the 80 ps cap. The path to the latest register file passed
ten buffers, and the first stages took 35 to 41 ps each against 20 to 25 ps
in the baseline.

r30 takes the gate's clock pin off core_clk before the tree, as the register
files' are, and hangs the gate after the tree, through a BUFx4f of its own,
on the tree net whose arrival puts the ctrl registers with the core
registers. After the tree, on placement estimates, core_clk then reached its
registers at 235 to 308 ps (skew 74.8 ps) against 249 to 327 ps (78.9 ps)
in r29. Routed, the register files were the latest sinks, at 319 ps from the
pin, 15 ps after the latest flop, through their buffers fed from the net
above the nearest leaf buffer.

r31 feeds each register file's buffer from the tree net whose arrival puts
its pins with the mean of the core registers. The register files then left
the tail, but routing slowed a branch under two BUFx4f stages (40 and 28 ps)
and a BUFx6f over 31 flops, whose flops came at 323 ps from the pin.

r32 keeps the tree builder to buffers of x6 and up. core_clk then reaches
its registers at 245 to 322 ps from the pin, skew 78.7 ps, and the ctrl
registers at 275 to 329 ps.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r29
     - r30
     - r31
     - r32
   * - core_clk registers from the pin (cap 350), skew (cap 80)
     - 251.7 to 335.0, 84.3
     - 236.4 to 318.9, 83.9
     - 238.2 to 322.8, 86.1
     - 245.0 to 322.1, 78.7
   * - core_clk at the ctrl_clk gate
     - 180.6 to 206.7
     - 173.4 to 199.1
     - 174.1 to 199.9
     - 168.9 to 193.8
   * - ctrl_clk registers from the core_clk pin (cap 420)
     - 260.0 to 313.3
     - 269.0 to 326.4
     - 269.2 to 327.0
     - 274.5 to 328.9
   * - rx_clk to every sink (cap 120), capture spread (cap 20)
     - 95.9, 18.8
     - 96.0, 18.7
     - 95.6, 18.4
     - 95.9, 18.4
   * - TX window setup, hold
     - 11.4, 0.6
     - 10.8, 2.0
     - 11.0, -0.0
     - 12.5, 2.7
   * - RX window setup, hold
     - 85.0, 66.2
     - 83.4, 66.6
     - 85.5, 65.2
     - 86.1, 65.3
   * - worst setup and hold before the routed ECO, SS
     - 11.4, 0.6
     - 10.8, 2.0
     - 4.2, 0.0
     - 12.5, 2.7
   * - worst clock slew at TT (cap 60)
     - 59.6
     - 59.4
     - 60.3
     - 60.2
   * - port registers from their clock's mean, func, SS (bound 44.4)
     - 27.0
     - 23.4
     - 29.0
     - 21.2

The TX window and the launch flops' clock slew move by a few tenths of a
picosecond to two picoseconds from one routing to the next, with the
launch structure fixed: hold at the TX pins read 0.6, 2.0, -0.0 and 2.7 ps at
SS, and the slew 59.4 to 60.3 ps (run record r27, section TX launch flops).

Not run
-------

None of these runs went through sign-off.
