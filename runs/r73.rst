r73: rehearsal of a metal-only fix on the release layout
========================================================

r73 proves the metal-only ECO stage on r72's layout, the layout of release
1.4. Its layout is a rehearsal, not the hand-off: release 1.4 is r72's
layout, with every spare free. r71 made the same change on r70's layout
(runs/r71.rst).

The change
----------

The rehearsal holds u_link's restart output for at least two cycles after
every cause of link reset, as a fix of a control register's next state in
a control unit would. The unit and register were chosen for the change, not
for an island nearby. The RTL change is ``eco/rehearsal.patch``, applied to
a copy of the RTL only. It adds the register restart_hold, loaded with the
cause, or with 0 in reset, and ORs it into restart's next state::

  restart      <= reset ? 1 : cause || restart_hold
  restart_hold <= reset ? 0 : cause

In r72's layout restart's old next state (reset or cause) is the net on
restart's D pin, made by the gate remap80709, whose B input is the core
reset. The patch (``eco/rehearsal.eco``) builds the change from those two
nets: an inverter gives the complement of the old next state, a NOR2 of it
and reset gives restart_hold's D, and a NAND2 of the complement and the new
flop's QN gives restart's new D. It uses four spares of island 05, the
nearest to restart's register, and the new flop takes its clock from that
register's own leaf:

.. list-table::
   :header-rows: 1

   * - Spare
     - Does
     - Distance from u_link.restart
   * - spare_05_inv_0
     - not (reset or cause)
     - 10.6 um
   * - spare_05_nor2_0
     - restart_hold's D
     - 11.4 um
   * - spare_05_dff_0
     - restart_hold, on clknet_leaf_93_core_clk
     - 10.3 um
   * - spare_05_nand2_0
     - restart's new D
     - 11.7 um

Each restart becomes one core cycle longer, which the testbench's link
reset checks can see. The locked testbench was therefore not run on the
patched RTL or layout.

The run
-------

On a build whose final DEF is byte for byte r72's (the trial of commit
4a8b0fe's flow), with commit 51fe3da's patch file,
``make -f flow/flow.mk flow-eco ECO=rehearsal FLOW_CORES=6`` then
``make -f flow/flow.mk eco-signoff ECO=rehearsal FLOW_CORES=6``::

  synthesis 16 s, exit 0
  layout 32 s, exit 0
  tables 71 s, exit 2
  signoff 2709 s, exit 0

The tables step exits 2 for the clock table's eight TX pin rows alone, as
the release does. The stage cut 8 pins and joined 12, created 4 nets, and
routed 8 nets, of which the reset net and the clock leaf kept their wires
and gained a branch each. No cell was added, moved, resized or removed::

  ECO: 4 spares used, 8 nets routed again: spare_05_low, net80075, clknet_leaf_93_core_clk, net83379, eco_restart_next_n, eco_hold_next, eco_restart_hold_n, eco_restart_fixed
  ECO: 2 of them keep their wires and gain branches: clknet_leaf_93_core_clk, net83379
  ECO: 0 routing violations on nets, 9 between macro obstructions alone

Wire added: 40.2 um (957,628.3 um against 957,588.2 um) and 16 vias, on M2
(+6.2 um), M3 (+8.6), M4 (+22.4) and M5 (+3.0). V0, M7 to M9 and V6 to V9
are unchanged, as the frozen check shows, with the base layers; M1 to M6
and V1 to V5 are the layers that a patch may change.

Sign-off of the patched layout
------------------------------

``eco-signoff`` ran frozen, equiv, the timing group, the layout group, drc
and lvs with signoff/cioa_eco.toml, and every one passed
(runs/signoff_excerpt_r73.txt)::

  PASS  frozen       13 of 13 items passed, 255 s
  SIGNOFF PARTIAL cioa_eco (not signed off): 18 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, rebuilt, levels, goals, faults, record

The frozen figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 8. equiv proved the patched netlist equal to
the synthesis of the patched RTL (6 of 6 items). slack passed in both modes
at every corner, with setup +10.9 ps and hold +1.2 ps at worst. The worst
hold is shift mode at SS at axi_wdata[173], an input whose budget counts
from core_clk's mean arrival, where the release has 3.6 ps; the patch took
2.4 ps from it, and the cause was not traced further. The clocks, sdc, constrained and exceptions audits passed in 45
minutes. Power is 98.98 mW and the static drop 0.67%.

The patched paths, from ``eco-paths`` (worst setup and hold through the
joined pins, one corner a session, in ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - u_link.restart D (func)
     - 91.9
     - 88.6
     - 442.1
     - 38.0
   * - spare_05_dff_0 D (func)
     - 134.9
     - 181.1
     - 463.0
     - 94.4

The patched layout's clock table, lane table and clock pin checks give the
release's figures: core_clk 244.8 to 313.0 ps with 70.8 ps of skew at SS,
TX setup +11.5 ps and hold +7.5 ps, RX setup +85.0 ps and hold +64.8 ps.
The spare table passes with 4 of 948 spares in use.

Not run: the testbench, coverage, mutants and gate simulation on the
patched design, the rtl check (the design's RTL is the release's), and
``make views``.
