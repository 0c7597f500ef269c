r08 to r10: first clock trees and routing
=========================================

These runs took the placement of commit a09e4c8 (RTL of 466db22, 70,441
cells and 20,008 registers after synthesis) through the clock trees, global
routing and, from r09, detailed routing. Timing below is of one corner at a
time, with global routing parasitics, unless a line says otherwise.

r08: the first tree
-------------------

The tree met its own estimate: core_clk 296 to 312 ps with 16 ps of skew,
tx_clk 141 to 147 ps. Each rx_clk tree came out at 148 to 197 ps, over the
120 ps that the specification allows, because the tree balances the capture
flops against the receive FIFO rows behind their clock gates::

  [WARNING CTS-0927] rx_clk0 reaches a clock gate or divider 105.6 ps before its last register.
  [INFO CTS-0901]  Latency 166.7 - 169.9 ps, skew 3.2 ps, largest slew at a register 20.4 ps

Global routing then read core_clk 100 ps later than the tree's estimate, and
setup failed by 86 ps::

  Clock core_clk
   411.42 source latency u_core.u_hazard.decision_issue$_SDFF_PP0_/CLK ^
  -215.49 target latency u_core.u_txn.g_row[27].u_row_gate.u_icg/CLK ^

The tree is estimated on M5, but global routing had put its trunks on the
low layers. The forwarded clocks showed the other fault of this run. With
``-divide_by 1`` the timer traced their late latency through the flops that
hold the mux inputs at 1 and 0, so every TX bit read a hold miss at the fast
corner::

  tx_data[7] (output)                   652.26  605.11  -47.15 (VIOLATED)

With both corners in one session the flow saw 157 ps there, and its hold
repair put in 7,827 buffers at the tree and 2,765 more at global routing.

r09: trunks on M5 to M7, combinational forwarded clocks
-------------------------------------------------------

The tree step now routes the clock trunks on M5 to M7, and the forwarded
clocks are combinational generated clocks. Global routing ended with 813
tracks over the adjusted capacity on 810 gcell edges, all with free tracks.
It was routed anyway, to see where detailed routing fails. It left 378
faults after five rounds, and the final report's extraction refused the
layout::

  [WARNING DRT-9910] 378 violations are left after 5 rounds; this layout does not close.
  [ERROR RCX-0577] 74 faults of the layout; no parasitics are kept.

Of the 378, 290 lie on M4 along the west pin edge of hazard way 1 (x 124.4
um), where its pins face the pins of way 0 across the 12.1 um channel::

  21 at ( 124.42 106.80 ) - ( 124.57 107.98 ): pins or wires hemmed in by obstructions or supply wires

Another 70 lie at x 180 to 200 um, y 30 to 48 um, the tightest area of
global routing (114% of what detailed routing can fill). The hazard unit's
512 owned bits and their read muxes were placed there, south of the read
buffers and far from the hazard ways.

r10: pin edges clear of the M5 straps
-------------------------------------

Way 1's pin edge lay 0.26 um from a pair of M5 straps. r10 moved every macro
toward its pin side until its pin edge stood 0.8 um from the straps. The
faults moved to the other side of the same channel (way 0's edge at x 114.2
um) and stayed at 340, and global routing overflowed more (2,033 tracks), so
the change was taken back. The channel between ways 0 and 1, not the
straps, is the cause, and it is still open.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
     - r10
   * - core_clk tree by its estimate
     - 296 to 312 ps
     - 268 to 281 ps
     - 257 to 273 ps
   * - core_clk worst setup at global route, slow
     - -86 ps
     - -95 ps
     - not measured
   * - Worst TX hold at global route, fast
     - -47 ps
     - not measured
     - not measured
   * - Overflow at global route (tracks)
     - 616
     - 813
     - 2,033
   * - Detailed routing faults
     - not routed
     - 378
     - 340

Not done in these runs: the RX tree insertion, the hazard channel and the
owned-bit cluster. The worst core_clk path, u_rx_unpack.flit_word to
u_core.u_txn.b_close_q, crosses the core from south to north in 830 ps of
logic and wire. It was the worst path of the placement since r06.
