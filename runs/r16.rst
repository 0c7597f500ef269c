r16: the merged layout, ctrl_clk beside its pin, and a whole sign-off
=====================================================================

r14 and r16 built the layout of main with the work of r12 (clock trees and
scan repair), r13 (the TX launch from flop pairs) and the request-side RTL of
commits ac9e3e4 and 2edee7c (write-backs in B order and ahead of W-beat reads).
r14 used the RTL before 2edee7c. r16 placed the RTL of 2edee7c once and built
the clock tree to the GDS twice, the second time with the fixes below
(commit 1ccdc55), 8 cores, about 10 minutes from the placed database to the
GDS. Sign-off ran on r16 in two parts: every check but the constraint audits
(``--only`` with the rest, ``--record``), and the audits (clocks, sdc,
constrained, exceptions) beside it.

ctrl_clk, again
---------------

r14 gave ctrl_clk 586 to 680 ps at SS from the core_clk pin, against 226 to
278 ps in r12, and sign-off read a setup miss of 4.4 ps from the core reset
synchronizer into u_csr. The placement had put the clock mux and the
divider 230 um from the core_clk pin. The tree builder then moved the mux to
the root, the divider followed the mux's old place, and its clock and its
divided edge both crossed the core::

  Clock tree: u_clock_div.divided$_SDFF_PP0_ behind clkbuf_0_core_clk, at 232.2 ps against a target of -831.4 ps

The flow now moves the mux beside the core_clk pin before the tree, and the
divider and the logic at the mux's other inputs beside it. The select
inverter, left behind in r14, had put 443 ps of slew on its 120 um wire. In
r16 the divider sees the edge at 53 ps, and ctrl_clk reaches its registers in
245.8 to 297.3 ps at SS.

Port buffers
------------

Sign-off's electrical check on r14 found axi_rready and csr_araddr[3] without
a buffer. The placement's buffers had been removed by timing repair on the
way. Every port buffer is now kept from repair after the tree, and a port that
lost its buffer gets a new one beside its pin. In r16 that was test_mode
alone, which is held by case analysis.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Target
     - r11
     - r16
   * - core_clk insertion, skew (SS, FF)
     - 350 ps, 80 ps
     - 224 to 424 ps
     - 240.3 to 317.9 ps, 77.6 and 55.2 ps
   * - ctrl_clk from the core_clk pin
     - 420 ps
     - 634 to 747 ps
     - 245.8 to 297.3 ps
   * - rx_clk, every register
     - 120 ps
     - 130 to 203 ps
     - 50.5 to 327.4 ps (the FIFO rows)
   * - rx_clk, capture flops, and their skew (SS, FF)
     - 20 ps of skew
     - 26 to 31 ps
     - 50.5 to 74.9 ps, 17.3 to 18.7 and 9.4 to 11.1 ps
   * - tx_fwd_clk at the pins
     - 150 ps
     - 213 to 220 ps
     - 225.6 to 249.4 ps
   * - RX window margin, setup and hold (SS)
     - 0
     - 92.4, 36.8 ps
     - 110.5, 59.4 ps
   * - TX window margin, setup and hold (SS)
     - 0
     - -63.8, -16.9 ps
     - 7.3, 8.7 ps
   * - Global routing, tracks over capacity at the end
     - 0
     - 1,203
     - 189, all with free tracks
   * - Detailed routing markers
     - 0
     - 9
     - 9
   * - Standard cells placed (without fill and taps), utilization
     - about 50,000, 53%
     - 94,785 with fill
     - 108,283, 54.0% of the core (60.8% with the macros)

The clock figures come from ``flow-clock-report``, the window margins from
``flow-lane-table`` (runs/lanes_r16.txt), both on the final database and its
SPEF, one corner a session. The report now leaves the ctrl_clk divider out of
core_clk's registers, since it is clocked early from the root on purpose.

Of the 108,283 cells, 23,403 are repair buffers and 5,718 repair inverters.
Most pad the scan chain steps for hold, since r12 lets the repair see the
shift paths, with a hold margin of 10 ps. That is the largest area item that
remains open.

Sign-off of r16
---------------

``signoff run signoff/cioa.toml --only`` (every check but clocks, sdc,
constrained and exceptions) ``--record``, 38 minutes beside other work::

  PASS  lock, placement, size, structure, grid, design, bench (20 of 20),
        macros, coverage, crossings, equiv, lvs, parasitics, corners, rtl,
        drc, mutants, routing, goals, faults
  FAIL  electrical   7 of 14 items passed
        fail slew/func/SS: 8 pins over; worst u_rx_lane3.g_row[3].u_row_gate.u_icg/CLK 0.4448 ns (at most 0.32)
  FAIL  slack        36 of 41 items passed
        (only pending rows of r11 that nothing fails any more)
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2 ... adapter sent ...fa1c000000000000 during the alignment handshake
  FAIL  power        8 of 9 items passed
        (only the pending row of r11)
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.6439 % (at most 2), 18.5 mV at u_core.u_wbuf.u_wbuf3.u_macro (107.482, 63.6)
        fail drop/VSS: 2.376 % (at most 2), 16.6 mV at u_core.u_rbuf.u_rbuf7.u_macro (255.01, 63.6)
  figures: power_mw=206.29 period_ns=0.888 setup_slack_ns=0.0068 hold_slack_ns=0.00373 synth_cells=71181

The mutants passed with two survivors: 17, in the aligner's behind-group test
(``lead != 4'd0`` stuck at 1), which only makes the groups meet two core
cycles later, and 99, the link's alignment-received flag, which a partner that
keeps sending until it sees ours hides. The gate-level runs fail from two of
three random starts, in the first lane clocks after start-up, where the TX
groups' alignment words leave one lane clock apart. The pairing of the groups'
words in the bench was one cause (thousands of errors before it was changed);
the remaining errors are under study. The audits were started beside the run
and had not reported when this record was written; at about 15 s a port on
r11 they need hours.

The RX clock-gate slew is answered in r17 by a buffer beside the gates, fed
from the group's root at the pin. The drop needs more metal over the register
files, which is a new floorplan and placement, and was not tried.

r17
---

r17 rebuilt r16's layout from the clock tree on, with each RX group's clock
gates on a buffer beside them, fed from the group's root at the pin (commit
090caf4), and went through the same sign-off. Every check passed but gatesim
and ir, which are open as in r16 (drop 2.64% and 2.38%, unchanged). The 8 slew
misses are gone, setup improved to +8.5 ps and hold to +5.9 ps, and
``flow-clock-report`` gives core_clk 238 to 314 ps with 76.1 ps of skew,
ctrl_clk 246 to 297 ps, the RX capture flops 44 to 63 ps with 14.8 to 15.4 ps
of skew, the FIFO rows up to 290 ps, and the forwarded clocks 224 to 245 ps at
the pins, all at SS. The lane table was not run again on r17.
