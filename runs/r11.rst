r11: the first whole sign-off
=============================

r11 built the layout from the RTL of commit c3c5c58 with the flow of that
commit (synthesis to GDS in about 15 minutes on 8 cores) and ran the whole
sign-off on it, in both modes at every corner, from an export of that
commit. Every check but the constraint audits had reported after 31
minutes. Every miss stands in ``signoff/pending``.

Layout
------

Synthesis gave 71,177 cells, 20,008 of them registers. The tree met its own
estimate for core_clk and tx_clk, and missed the RX insertion target as in
r08::

  [INFO CTS-0901]  Latency 252.5 - 264.6 ps, skew 12.1 ps, largest slew at a register 33.0 ps
  [INFO CTS-0901]  Latency 193.2 - 195.9 ps, skew 2.7 ps, largest slew at a register 21.7 ps

Global routing ended with 1,203 tracks over the adjusted capacity (all with
free tracks), tightest at x 196 um, y 29 um, where the hazard unit's owned
bits were placed again. Detailed routing closed all but nine markers, each
between the obstructions of two macros that stand back to back 10 nm apart
(write buffers 2 and 5, hazard ways 1 and 2, read buffers 2 and 5). Sign-off's
routing check does not count them. The final report extracted the layout and
read a static drop of 14.3 mV on VDD and 13.5 mV on VSS with its own sources.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Figure and cause
   * - slack, setup
     - fail
     - -1.7 ps at SS on 2 ends, u_csr.link_reset_request to u_link.link_resets
   * - slack, TX outputs
     - fail
     - setup -55 ps at SS on 128 bits, hold -9 ps on 87
   * - slack, shift hold
     - fail
     - -119 ps at SS on 15 first flops of the chains, from scan_in
   * - slack, hold
     - fail
     - -2.4 ps at FF on 3 ends into u_csr.csr_rdata
   * - electrical
     - fail
     - 155 pins of the scan_en tree over the 320 ps slew limit at SS (worst
       440 ps), 17 scan_in ports without a buffer
   * - structure
     - fail, then pass
     - the two lockup latches and 40 inputs that the RTL does not read were
       not listed
   * - crossings
     - fail, then pass
     - no crossing was listed
   * - bench, gatesim, coverage, mutants
     - fail
     - the workload run ends at 2.996 lane clocks per line (limit 2.5)
   * - power, ir
     - error
     - no activity, since the workload run fails
   * - equiv, rtl, lvs, drc, routing, macros, placement, grid
     - pass
     -

The TX setup miss is the output mux itself. A bit that falls on tx_clk's
rise passes the select inverter and the mux's B1 arc, and its forwarded
clock rises through A1 of the same cell::

  0.1632 v u_tx_lane0.u_clock_invert_20042/Y (INVx1_ASAP7_75t_R)
  0.2387 v u_tx_lane0.g_pin[0].u_data_out.u_mux/Y (AO222x2_ASAP7_75t_R)
  0.1623 ^ u_tx_lane0.u_clock_out.u_mux/Y (AO222x2_ASAP7_75t_R)

The two arcs are 76 ps apart at the mux outputs, against a window of 60 ps
less 30 ps of uncertainty, and no placement of the muxes mends that. The
tree builder also copied the group's select inverter to every mux. The mux
structure must change in the RTL.

The slew misses are all on the scan_en buffer tree, at its buffers and SE
pins. The placement's repair built that tree, and no later repair looks at
it, since the flow's constraints hold scan_en at 0::

  rebuffer2453/A                          0.320000    0.440197   -0.120197 (VIOLATED)
  u_rx_lane3.word[47]$_DFF_P_/SE          0.320000    0.387762   -0.067762 (VIOLATED)

The shift hold misses are the paths from scan_in to the first flop of a
chain. The flow repairs hold in the functional mode alone, where scan_in is
bounded by a maximum delay and has no hold check.

Core_clk setup came out far better than global routing had foretold (-95 ps
in r09).

Clock trees
-----------

``flow-clock-report`` on the final database and its SPEF, one corner a
session, derates included:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - Target
   * - core_clk
     - 224 to 424 ps
     - 145 to 264 ps
     - at most 350 ps, skew 80 ps
   * - ctrl_clk, from the core_clk pin
     - 634 to 747 ps
     - 393 to 458 ps
     - at most 420 ps
   * - rx_clk0 to rx_clk3
     - 130 to 203 ps
     - 73 to 118 ps
     - at most 120 ps
   * - capture flops of a group, skew
     - 26 to 31 ps
     - 16 to 18 ps
     - at most 20 ps
   * - tx_fwd_clk at the pin
     - 213 to 220 ps
     - 125 to 131 ps
     - at most 150 ps

99% of the core_clk pins see the edge by 330 ps at SS. The tail is the
hazard unit: its register files were hung on the nearest leaf net after the
tree was built, and that leaf's buffer now takes 109 ps and its wire 48 ps::

  320.98 ^ clkbuf_leaf_246_core_clk/Y (BUFx6f_ASAP7_75t_SL)
  368.54 ^ u_core.u_hazard.u_hazard_way1.u_macro/rclk (fakeregfile_128x64)

The register files need a buffer of their own beside the leaf, or a leaf
sized for them. ctrl_clk is the larger miss. The tree builder balanced the
ctrl registers behind the clock mux against core_clk's registers, and did
not count the time from the core_clk pin through the divider flop and the
mux, so the ctrl registers see the edge 360 to 470 ps after the median
core register (276 ps). Both functional slack misses cross between the two,
the setup from u_csr.link_reset_request into u_link and the hold from
u_link into u_csr.csr_rdata.

Crossings and structure
-----------------------

The crossings check wrote drafts of the entries it missed. signoff/cioa.toml
now lists the reset and phy_link_up synchronizers, the Gray pointers and
overflow flags of the crossing FIFOs, and the FIFO words that a synchronized
pointer qualifies. It also allows the two lockup latches and the 40 inputs
that the specification leaves unread (AxQOS[2:0], axi_wlast, csr_wstrb and
csr_wdata[31:3]). Both checks then passed on the same layout::

  PASS  structure    7 of 7 items passed, 90 s
  PASS  crossings    10 of 10 items passed, 432 s

Not run or not judged
---------------------

The lock was not compared, since the export has no locked limits beside it
(``make lock`` compares them in CI). Power and drop were not measured. The
project's latency and reset checks were not run in this pass. The audit of
the functional constraints at SS (the checks sdc, constrained, exceptions
and clocks, and then goals and record) was still running after 60 minutes,
one thread on the extracted layout, and had not reported when this record
was written. Its results are in ``build/signoff_full`` once it ends.
