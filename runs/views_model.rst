Timing models of r33
====================

The Liberty models of the block are written by the router's timer from the
final database and SPEF, one session per corner, and ``flow-check-model``
times 24 ports on each model and on the block in OpenSTA with 30 ps at every
input. On r33, the layout of release 1.1, three hold figures of the models
lay beyond the 6 ps allowed on the pessimistic side. This record traces them
and gives the fix.

Cause
-----

Each of the three arcs was traced with ``report_checks -path_delay min``
from the port's edge to the worst endpoint, in OpenSTA on the check's block
constraints and in the router's timer on the model session's constraints,
with 30 ps at the port and at core_clk. Both timers pick the same endpoint,
the same data path, the same clock path (within 0.06 ps), the same derates
(0.95 early, 1.05 late) and no reconvergence credit, since the data starts
at a port. They part at one gate on each path, a gate with two inputs tied
to one net.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - axi_araddr[47] falling, SS
     - axi_araddr[47] falling, FF
     - csr_awvalid falling, SS
   * - endpoint, data edge at D
     - ar_entry1[51] (SDFHx1), falling
     - the same
     - aw_address[6] (SDFHx1), falling
   * - capture clock at CLK
     - core_clk, 294.3
     - core_clk, 191.6
     - ctrl_clk behind the divider's gate, 319.2
   * - tied gate
     - _110482_ AO32x1, A2 and A3 on net1168
     - the same
     - _095347_ AO32x1 through B2, A2 and A3 on _025118_
   * - its delay, OpenSTA and router
     - 38.88, 24.41
     - 18.75, 11.39
     - 35.24, 29.57
   * - data arrival, OpenSTA and router
     - 145.95, 131.47
     - 72.42, 65.06
     - 135.37, 129.09
   * - hold time, OpenSTA and router
     - 9.59, 10.22
     - 7.64, 7.85
     - 4.15, 4.16
   * - hold figure, OpenSTA and router
     - 157.90, 172.99
     - 126.83, 134.40
     - 188.01, 194.36
   * - model at 30 ps
     - 172.96
     - 134.39
     - 194.36

The router's timer times the inputs of a gate that share one net as
switching together, whereas OpenSTA and sign-off time them one input at a
time. OpenSTA takes the least of the gate's Liberty arcs for the early edge
(40.92 ps before derate for A2 of _110482_, 37.12 ps for B2 of _095347_).
The router's figure lies below every one of them. On the tied A2 and A3 a
falling net turns on two parallel pull-up devices of the gate's first stage
at once, which the router reads as a faster edge. The rising net has to turn
on both series pull-down devices, and there the two timers agree (35.86 and
35.99 ps), so the rising axi_araddr[47] figures agree within 0.3 ps. The
router also speeds up the B2 arcs of _095347_, whose tied pins do not
switch, by 16% in both directions (30.32 against 36.10 ps rising). The
rising csr_awvalid figure hides this because its worst endpoint is
csr_awready, reached through a NOR2 without a tied gate (197.27 against
197.26 ps).

The writer itself is faithful to its timer. At the table's own index points
the falling axi_araddr[47] arc is 175.80 and 171.84 ps (both slews 0 and
40 ps), and the router's timer gives 175.80 and 171.84 ps on the block. The
check drives 30 ps, between the index points at 20 and 40 ps, and the
interpolated model differs from the router's figure by 0.03 ps. Slew, load,
derate and reconvergence credit play no part in the differences.

The netlist of r33 has 15,662 cells with two inputs on one net, most of them
AO32 and OA332 with A2 and A3 tied, so the same reading moves other figures
too: the setup of a falling axi_awvalid was 4.0 ps pessimistic at SS.

Fix
---

The model sessions now time tied inputs one at a time, as sign-off does,
through a setting of the router that tools/ keeps (Tools, section Timing
models). ``flow/views_model.tcl`` applies it before writing the models, and
the layout's own steps keep the router's default. The check and its 6 ps
tolerance are unchanged. A new case, ``model_hold_pessimistic``, shifts the
SS model's hold of axi_araddr[47] up by 7 ps, which the check must fail.

Results
-------

The views of r33 were written again from a copy of its final database and
SPEF. The block's figures did not move, the clock tree paths of both models
and the clock arrival files are identical, and the LEF, netlists and SDC are
identical too.

.. list-table::
   :header-rows: 1

   * - Figure, model less block (ps)
     - SS before
     - SS after
     - FF before
     - FF after
   * - axi_araddr[47] hold, falling data
     - +15.1
     - -0.0
     - +7.6
     - -0.0
   * - axi_araddr[47] hold, rising data
     - +0.3
     - -0.1
     - +0.1
     - 0.0
   * - csr_awvalid hold, falling data
     - +6.4
     - +0.1
     - +2.9
     - +0.1
   * - csr_awvalid hold, rising data
     - 0.0
     - 0.0
     - +0.1
     - +0.1
   * - axi_awvalid setup, falling data
     - +4.0
     - +0.1
     - +2.3
     - +0.1
   * - largest difference of the 112 figures
     - 15.1
     - 0.5
     - 7.6
     - 0.5

``flow-check-model`` failed on three figures before and passes after.
``flow-views-cases`` caught every one of its 10 bad inputs before and of its
11 after, the new case with +7.0 ps. ``flow-check-clock-model`` passes with
0.2 ps at most at both corners. The check's lines after the fix::

  AXI4 in        axi_araddr[47]  hold   rise  fall     157.9    157.9    -0.0
  AXI4-Lite in   csr_awvalid     hold   rise  fall     188.1    188.0     0.1
  largest difference at SS: 0.5 ps
  AXI4 in        axi_araddr[47]  hold   rise  fall     126.8    126.8    -0.0
  largest difference at FF: 0.5 ps
  pass every measured figure of the models lies within 2 ps on the optimistic and 6 ps on the pessimistic side of the block's own

Commands, on one core, with r33's flow folder copied to a build folder of
its own and ``FLOW_WORK`` and ``FLOW_VIEWS`` pointing into it::

  taskset -c 6 make -f flow/flow.mk flow-views FLOW_CORES=1 FLOW_PIN="taskset -c 6"
  taskset -c 6 make -f flow/flow.mk flow-views-cases FLOW_CORES=1 FLOW_PIN="taskset -c 6"
  taskset -c 6 make -f flow/flow.mk flow-check-clock-model

``flow-views`` runs ``flow-check-views`` and ``flow-check-model`` itself. It
took 14 min before the fix and 10 min after. The traces were made with
scripts by hand, which are not kept.

Not done
--------

The views shipped with release 1.1 were not written again, and they keep the
three figures. Whether a falling edge on tied inputs is in fact as fast as
the router reads it was not simulated. The block's sign-off reads these
gates one input at a time, as the models now do, and the router's own hold
repair of the layout read them as faster. Why the router's reading also
moves an untied pin of such a gate was not traced. Only the 24 ports of the
check were compared, and the range table of the integration guide still
gives r17's figures. The sign-off was not run again, since no layout input
changed.

Release 1.2 (r37)
-----------------

On r37, the layout of release 1.2, ``flow-check-model`` fails on one
figure: the hold of a rising axi_awvalid at SS, 191.2 ps on the model
against 198.3 ps on the block, so 7.1 ps optimistic where 2 ps are
allowed. Every other figure agrees within 0.5 ps at both corners. The SS
model written again from a copy of r37's database and SPEF is identical to
the released one, and the check gives the same figure::

  AXI4 in        axi_awvalid     hold   rise  fall     194.1    194.1    -0.0
  AXI4 in        axi_awvalid     hold   rise  rise     191.2    198.3    -7.1
  FAIL cioa_SS.lib axi_awvalid hold rise rise is 191.2 ps, the block 198.3 ps: -7.1 ps, 7.1 ps optimistic
  largest difference at SS: 7.1 ps
  largest difference at FF: 0.5 ps

OpenSTA on the check's constraints and the router's timer on the model
session's constraints, with the tied-input setting, agree on this arc to
0.01 ps. Both end at the D pin of u_core.u_axi_in.w_allow[6] (SDFHx1,
falling data) with core_clk at 302.17 and 302.18 ps at CLK, a hold time of 9.82 ps,
the 0.95 early derate and no reconvergence credit. Both take the data
through the full adder _104231_ (FAx1), whose CON output is left open:
from B rising to CON falling in 13.44 ps and on to SN rising in 12.96 ps.
The ASAP7 library gives FAx1 and HAxp5 timing arcs from the CON output to
SN, and both timers use them. The direct arc from B to SN takes 33.50 ps.

The model writer leaves out the paths through the arcs from CON to SN. At
each index point of its table the model equals the router's own figure
through the direct arc, 7.1 ps below the figure through CON:

.. list-table::
   :header-rows: 1

   * - Clock and data slew (ps)
     - 0, 0
     - 20, 20
     - 40, 40
     - 30, 30
   * - router, through CON (ps)
     - 197.01
     - 197.50
     - 199.07
     - 198.32
   * - router, direct arc B to SN (ps)
     - 189.92
     - 190.40
     - 191.97
     - 191.22
   * - model (ps)
     - 189.92
     - 190.40
     - 191.97
     - 191.19 (interpolated)

A test block of one FAx1 and one flop, with A held at 1 and CI at 0,
shows the same for a loaded CON. The router's timer gives a hold of
-37.78 ps on B rising with CON open and -42.64 ps with CON driving an
inverter, and the models give -43.37 and -43.86 ps. Those are the direct
arc's 39.37 ps with the hold time at the slew that the CON arc leaves at
SN. With the CON to SN arcs disabled, timer and model both give -46.05 ps.
Connecting the open CON pins of r37 to nets in the model session did not
change the model.

r37 has 87 FAx1 cells, 5 of them with CON open, and no HAxp5. Disabling
the CON to SN arcs in the router's timer moves the hold of 1 of the 1,332
input port edges by more than 0.5 ps at SS (the rising axi_awvalid) and
none at FF. A setup path takes the slower direct arc, so the model's setup
figures are not affected.

No fix on the project's side was found. The writer has no option for
these arcs, and the session cannot make it follow them without changing
the netlist or the cells. The check and its limits are unchanged, so
``flow-check-model`` fails on r37 until the router's writer times the arcs
from CON to SN. The views of release 1.2 keep the figure, 7.1 ps
optimistic.

Commands, on one core, with r37's final results copied to a build folder
of its own and ``FLOW_WORK`` and ``FLOW_VIEWS`` pointing into it::

  taskset -c 4 make -f flow/flow.mk flow-views FLOW_CORES=1 FLOW_PIN="taskset -c 4"

This took 8 min. The traces, the sweep of the input ports and the test
block were run in the router's timer and in OpenSTA with scripts by hand,
which are not kept.

Not done: ``flow-views-cases`` was not run, since no script changed. The
model was not corrected by hand from the timer's figures. OpenSTA's own
model writer was tried once at SS, and it writes single values at the
constraints' own slews in place of tables, so it cannot stand in for the
router's writer as it is. Whether the CON route is as fast on silicon as
the library says was not simulated.
