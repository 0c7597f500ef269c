r38: FAx1 kept out of synthesis
===============================

r37's SS timing model is 7.1 ps optimistic on the hold of a rising
axi_awvalid, because the model writer leaves out FAx1's arc from its CON
output to SN (runs/views_model.rst, Release 1.2). r38 tests the fix on the
project's side: ``FAx1_*`` added to ``FLOW_DONT_USE`` in flow/flow.mk (HAxp5,
the kit's other cell with such arcs, is already out under ``*xp*``). It ran
``make flow-place flow-final`` and then ``make views`` from synthesis on 7
cores, with commit 884b8c4 and that one change (branch commit b8aefc2, not
merged). ``flow-clock-report`` and ``flow-lane-table`` followed on the final
database.

The models pass: every figure of ``flow-check-model`` lies within 0.6 ps of
the block's at SS and 0.5 ps at FF. The hold of a rising axi_awvalid is
170.7 ps in the SS model against 170.8 ps in the block. But the new netlist
moved the placement, and the core_clk tree came out with 89.8 ps of skew at
SS against the 80 ps cap. The change was therefore not merged, and
release 1.2 keeps FAx1.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - r37 (release 1.2)
     - r38
   * - Cells after synthesis
     - 71,031
     - 72,247
   * - FAx1 cells in the final netlist
     - 87
     - 0
   * - Largest model difference, SS and FF
     - 7.1 ps optimistic (fails), 0.5 ps
     - 0.6 ps, 0.5 ps
   * - Routed setup and hold (ECO's reading)
     - +12.5 ps, +5.0 ps
     - +13.6 ps, +7.0 ps
   * - core_clk registers from the pin (cap 350), skew (cap 80)
     - 251.9 to 324.8 ps, 74.5 ps
     - 239.7 to 326.9 ps, 89.8 ps (fails)
   * - ctrl_clk registers from the core_clk pin (cap 420)
     - 280.2 to 336.3 ps
     - 252.8 to 310.2 ps
   * - tx_clk to the TX pins (cap 150)
     - 169.5 to 184.2 ps
     - 169.7 to 181.8 ps
   * - TX window, worst setup / hold
     - +12.5 / +4.9 ps
     - +13.6 / +7.0 ps

The skew was not taken apart, and the sign-off was not run on r38. Landing
the change needs the core_clk tree brought back under 80 ps on the new
placement (runs/r29.rst tells how the tree reacted before) and a new closing
run.
