r12: clock trees, scan repair and the hazard ways' strap phase
==============================================================

r12 built the layout of branch h-clk at commit f85b0cd (RTL of commit
0dc5a35) from synthesis to the final database, DEF, SPEF and GDS, with 8
cores. Synthesis gave 70,613 cells, 20,008 of them registers. The clock
figures come from ``flow-clock-report`` on the final database and its SPEF,
one corner a session, derates included. Timing and electrical figures come
from sign-off's slack and electrical checks alone (``--only
slack,electrical``) on the same layout.

ctrl_clk
--------

In r11 the divider flop sat on a core_clk leaf at 276 ps, 200 um from the
clock mux, so ctrl_clk reached its registers after a whole core tree and
then its own tree. The flow now finds the mux and the divider from the
clock's source pin, moves the divider beside the mux before the tree, and
afterwards clocks it through a buffer of its own from the core_clk tree net
whose arrival lets the divided edge meet the mux's test edge. The first try
left the divider's scan load 200 um away, which put 518 ps of slew on the
divided clock::

  3   45.30  518.21  288.58  364.85 v u_clock_div.divided$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)

With that load buffered, the tap lands on the tree's root::

  Clock tree: u_clock_div.divided$_SDFF_PP0_ behind clkbuf_0_core_clk, at 65.4 ps against a target of 8.2 ps

ctrl_clk now arrives 226 to 278 ps after the core_clk pin at SS, near the
core registers (229 to 309 ps).

core_clk and the register files
-------------------------------

Each register file now has a BUFx12f of its own beside its clock pins, fed
from the net above the nearest leaf buffer. Their pins see the edge at 320
ps at most, against 424 ps on the shared leaf of r11. Note that
``flow-clock-report`` counts the divider among core_clk's registers, and it
now sees the edge at 50 ps by design, so the report's core_clk skew reads
270 ps. Without the divider the spread is 91 ps at SS and 61 ps at FF, of
which the register files add 11 ps at SS.

RX groups
---------

The tree builder balanced each group's capture flops against the FIFO rows
behind their clock gates, six buffers deep (130 to 203 ps), and the derates
alone then spread the capture flops by 26 to 31 ps. The flow now rebuilds
each group flat after the tree from three buffers at the pin, for the
capture flops, the clock gates and the cluster buffers of the other
registers, and each gate becomes an ICGx8DC that drives its 64 flops
itself. The capture flops reach 49 to 71 ps with 17 to 19 ps of skew at SS.
The FIFO rows still miss 120 ps in three groups. Behind the port, the root
buffer and the gate, which takes 74 ps at SS with its row, they arrive at
128 to 168 ps::

  3    6.58   54.39   21.25 1021.25 ^ rx_clk[0] (in)
  8   41.85   41.88   23.75 1045.00 ^ clkbuf_rx0_gates/Y (BUFx12f_ASAP7_75t_SL)
 64   44.03   65.60   74.48 1119.48 ^ u_rx_lane0.g_row[4].u_row_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)

Scan
----

The flow now reads constraints/cioa_flow.sdc, the functional mode with
scan_en free and the scan ports budgeted on their chain's clock. Each
scan_in port drives its first flop through a kept BUFx2. The placement's
repair now sees the scan_en tree (240 slew misses repaired there), and the
hold repair pads the shift paths. That repair costs many buffers. The flow
inserted 5,956 hold buffers after the tree and 2,440 at global routing,
against 131 in r11, most of them on chain steps that meet hold by less than
the 10 ps margin. A late budget of 400 ps on scan_in first made the
falling-edge first flops of the lane chains miss setup by 174 ps after
global placement, so scan_in now has 100 ps.

Routing
-------

The outline follows the RTL, and with this RTL the M5 supply straps fell
elsewhere along the hazard ways' pin edges than in r11. With a strap pair
0.26 um in front of way 1's pins, detailed routing left 257 markers and 64
shorts along them, and extraction stopped. A rule to keep 0.6 um clear of
the straps outside the macros moved the ways 0.54 um west, which put a pair
0.19 um inside way 2's pin edge, and left 378 markers there. No shift within
a strap pitch keeps all four pin edges 0.6 um clear, so the ways now take
the phase of r11, where they routed clean, 0.54 um east of their computed
place. All 21 markers left stand between the obstructions of back-to-back
macros, 3 layers at each of 7 pairs (9 at 3 pairs in r11).

Global routing ended its first pass with 902 tracks over the adjusted
capacity and its repairs with 856, tightest at x 108 um, y 47 um, against
1,203 in r11. The congestion at the hazard unit's owned bits (x 196 um,
y 29 um in r11) was not treated, and detailed routing again started with
overflow.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - r11
     - r12
   * - ctrl_clk insertion from the core_clk pin, SS
     - at most 420 ps
     - 634 to 747 ps
     - 226 to 278 ps
   * - core_clk insertion, SS
     - at most 350 ps
     - 224 to 424 ps
     - 229 to 320 ps (divider at 50 ps)
   * - core_clk skew, SS and FF, without the divider
     - at most 80 ps
     - 200 ps at SS
     - 91 ps, 61 ps
   * - rx_clk insertion, SS
     - at most 120 ps
     - 130 to 203 ps
     - 49 to 168 ps
   * - Skew across a group's capture flops, SS and FF
     - at most 20 ps
     - 26 to 31 ps, 16 to 18 ps
     - 17 to 19 ps, 9 to 12 ps
   * - tx_fwd_clk at the pin, SS
     - at most 150 ps
     - 213 to 220 ps
     - 227 to 235 ps
   * - Global routing overflow, first pass
     - none
     - 1,203 tracks
     - 902 tracks
   * - Detailed routing markers
     - none
     - 9, between macros
     - 21, between macros
   * - Hold buffers, tree and global routing
     -
     - 131 at the tree
     - 5,956 and 2,440
   * - Design area after routing
     -
     - 20,191 um2
     - 19,789 um2
   * - core_clk worst setup, SS
     - 0 ps
     - -1.7 ps (ctrl to core)
     - +17.3 ps
   * - Worst hold, FF, functional mode
     - 0 ps
     - -2.4 ps (core to ctrl)
     - +3.4 ps
   * - Worst hold, shift mode, SS and FF
     - 0 ps
     - -119 ps from scan_in
     - +20.3 ps, +2.9 ps
   * - Slew at SS
     - 320 ps
     - 155 pins over, worst 440 ps
     - none over, 29 ps to spare
   * - scan_in ports without a buffer
     - none
     - 17
     - none
   * - TX bits, setup at SS
     - 0 ps
     - -55 ps on 128 bits
     - -7.0 ps on 42 bits
   * - TX bits, hold at SS and TT
     - 0 ps
     - -9 ps on 87 bits at SS
     - -34.9 ps on 128, -7.4 ps on 72

Not checked, or failed
----------------------

Sign-off ran its slack and electrical checks alone, on the final DEF with
its own extraction::

  FAIL  slack        33 of 39 items passed, 809 s
  fail output_setup/func/SS: -0.006987 ns (at least 0), tx_clk to tx_data[87]; 42 of 472 endpoints miss
  fail output_hold/func/SS: -0.034932 ns (at least 0), tx_clk to tx_data[33]; 128 of 452 endpoints miss
  fail output_hold/func/TT: -0.007443 ns (at least 0), tx_clk to tx_data[33]; 72 of 452 endpoints miss

Every other failure it printed is a pending row under which nothing fails
any more (setup at SS, hold at FF, shift hold, slew and the port buffers).
Only the TX output paths still miss. Their hold got worse than in r11 (-35
against -9 ps at SS), and so did tx_fwd_clk at the pins (227 to 235 against
213 to 220 ps). The tx_clk tree is the tree builder's and the output mux is
unchanged. The cause was not traced.

Not run on this layout: the rest of sign-off (structure, crossings, clocks,
routing, DRC, LVS, equivalence and the others), the placed netlist's
equivalence check, and power and drop. The clocks check holds registers on
port paths to within 5% or 30 ps of their clock's mean arrival, which the RX
capture flops, now well ahead of the FIFO rows, may miss. The SPEF names a
net and a buffer alike (ctrl_divider_clock), so sign-off read 78 of that
net's nodes as missing pins. The net has been renamed since, after the run.
