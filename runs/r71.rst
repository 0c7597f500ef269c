r71: rehearsal of a metal-only fix on r70
==========================================

r71 proved the metal-only ECO stage on r70's layout, the first candidate
of release 1.4. Its layout is a rehearsal, not the hand-off. The release is
r72, and r73 repeats the rehearsal on r72's layout (runs/r73.rst).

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

restart's old next state is the net _058251_ (reset or cause, from the OR
gate _109514_), so the patch builds the change from it and the reset net:
an inverter gives its complement, a NOR2 with reset gives restart_hold's D,
and a NAND2 of the complement and the new flop's QN gives restart's new D.
The patch (``eco/rehearsal.eco``) uses four spares of island 10, the nearest
to restart's register, and its clock comes from that register's own leaf:

.. list-table::
   :header-rows: 1

   * - Spare
     - Does
     - Distance from u_link.restart
   * - spare_10_inv_0
     - not (reset or cause)
     - 10.0 um
   * - spare_10_nor2_0
     - restart_hold's D
     - 10.0 um
   * - spare_10_dff_0
     - restart_hold, on clknet_leaf_211_core_clk
     - 10.8 um
   * - spare_10_nand2_0
     - restart's new D
     - 9.1 um

The change shortens no path to the ports but makes each restart one core
cycle longer, which the testbench's link reset checks can see. The locked
testbench was therefore not run on the patched RTL or layout.

The run
-------

On a build of commit b4a3b46's flow whose final DEF is byte for byte r70's,
``make -f flow/flow.mk flow-eco ECO=rehearsal FLOW_CORES=2`` then
``make -f flow/flow.mk eco-signoff ECO=rehearsal FLOW_CORES=6``::

  synthesis 17 s, exit 0
  layout 50 s, exit 0
  tables 95 s, exit 2
  signoff 2653 s

The tables step exits 2 for the clock table's eight TX pin rows alone, as
the release does. The stage cut 8 pins and joined 12, created 4 nets, and
routed 8 nets, of which the reset net and the clock leaf kept their wires
and gained a branch each. No cell was added, moved, resized or removed::

  ECO: 4 spares used, 8 nets routed again: _058251_, spare_10_low, net39587, clknet_leaf_211_core_clk, eco_restart_next_n, eco_hold_next, eco_restart_hold_n, eco_restart_fixed
  ECO: 2 of them keep their wires and gain branches: net39587, clknet_leaf_211_core_clk
  ECO: 0 routing violations on nets, 9 between macro obstructions alone

Wire added: 49.9 um (945,592.7 um against 945,542.9 um) and 26 vias, on M2
(+6.4 um), M3 (+20.8), M4 (+10.6), M5 (+4.9) and M6 (+7.1). Changed layers:
M1 (the landings of the new VIA12s on the cell pins), M2 to M6 and V1 to V5.
V0, M7 to M9 and V6 to V9 are unchanged, with the base layers.

Sign-off of the patched layout
------------------------------

``eco-signoff`` ran frozen, equiv, the timing group, the layout group, drc
and lvs with signoff/cioa_eco.toml (runs/signoff_excerpt_r71.txt). All
passed but frozen, which then froze M1 as well; the configuration was
corrected to leave M1 out, and the frozen check run again alone passed::

  PASS  frozen       13 of 13 items passed, 126 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

equiv proved the patched netlist equal to the synthesis of the patched RTL,
(6 of 6 items). slack passed in both modes at
every corner (setup +11.4 ps and hold +8.0 ps at worst), and the clocks,
sdc, constrained and exceptions audits passed in 44 minutes. Power is
99.04 mW and the static drop 0.73%.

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
     - 110.2
     - 85.1
     - 448.9
     - 35.3
   * - spare_10_dff_0 D (func)
     - 145.0
     - 219.3
     - 467.0
     - 101.0

The patched layout's clock table, lane table and clock pin checks equal the
release's: core_clk 240.1 to 315.2 ps with 77.7 ps of skew at SS, TX setup
+11.7 ps and hold +9.2 ps, RX setup +85.4 ps and hold +64.1 ps. The spare
table passes with 4 of 948 spares in use.

Not run: the testbench, coverage, mutants and gate simulation on the
patched design, the rtl check (the design's RTL is the release's), and
``make views``.
