Layout
======

The adapter is laid out flat, from its synthesized netlist to detailed
placement, by the ORFS make flow with the project's own settings and hooks
in ``flow/``. This page derives the outline, gives the placement of the
macros and pins, the power grid and the scan chains, and tells you how to
run and check the flow. ``tools/README.rst`` says which tool runs each step.

.. image:: placement.png
   :width: 100%

The picture shows the cells of r99's final layout (release 1.8) by unit and
the 21 register files in dark grey: the write and read buffers across the
middle, the hazard ways above them at the middle with the hazard table
around them, the header store below. The marks
outside the die are the pins, colored by interface. Synthesis flattens the
logic under names such as ``_072140_``, so such a cell is colored with the
unit that most of the cells on its nets belong to (``flow-picture``).

Running the flow
----------------

Every target runs from the project's root, with ``make -f flow/flow.mk``
or through the top Makefile, and writes to ``build/flow``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``flow-place``
     - synthesis, floorplan, power grid, scan, global and detailed placement
   * - ``flow-global-place``
     - the same, up to global placement and the scan stitch
   * - ``flow-timing``
     - worst setup and hold of each clock at both corners
   * - ``flow-check-design``
     - fails on an unconstrained endpoint, a constraint that matches nothing,
       an illegal macro or an unconnected supply, in each mode
   * - ``flow-check-floorplan``
     - holds the layout and the settings to the floorplan and scan targets
   * - ``flow-check-cases``
     - runs the floorplan check and the lane table on the bad inputs of
       ``tests/cases``, each of which they must fail
   * - ``flow-equivalence``
     - proves the placed netlist equal to the RTL with scan_en at 0
   * - ``flow-early``
     - sign-off's early checks of the constraints and taps on the placed DEF
   * - ``flow-power-grid``
     - static drop estimate of each supply net
   * - ``flow-picture``
     - the placement picture, ``doc/placement.png`` by default
   * - ``flow-ci``
     - ``flow-place``, the design, floorplan and equivalence checks and the
       early sign-off run, as CI runs them (about 20 minutes on 8 cores)
   * - ``flow-cts``
     - clock trees and timing repair, from the placed database
   * - ``flow-global-route``
     - global routing and its repair, from the clock tree's database
   * - ``flow-route``
     - global and detailed routing and fill
   * - ``flow-final``
     - the final database, its DEF, netlist and SPEF, and the GDS
   * - ``flow-scan-steps``
     - hold slack of every scan chain step at ``FLOW_SCAN_CORNER`` (fast by
       default), each step's need split into clock skew and the rest
   * - ``flow-hold-ends``
     - hold slack of every endpoint of ``FLOW_STAGE`` at
       ``FLOW_SCAN_CORNER``, one line each, on its SPEF at ``6_final``
   * - ``flow-repair-cells``
     - the repair cells of ``FLOW_STAGE`` by kind, from the names that the
       steps give them
   * - ``flow-clock-report``
     - insertion and skew of every clock and the TX launch flops, at each
       corner alone, of ``FLOW_STAGE`` (on its SPEF at ``6_final``)
   * - ``flow-check-clock-model``
     - holds the timing models' clock tree paths and clock arrivals to the
       clock reports of ``6_final``
   * - ``flow-lane-table``
     - window margin of every lane group and clock edge at SS and FF, of
       ``FLOW_STAGE`` (see Lane table)
   * - ``flow-lane-cases``
     - runs the lane table on the bad inputs of ``tests/cases/lanes``
   * - ``flow-picture-routed``
     - the routed layers of the final GDS, ``doc/routed.png`` by default
   * - ``flow-signoff``
     - the layout from the RTL to GDS, then the whole sign-off run into
       ``build/signoff_full``, the lane table of ``6_final`` and the
       project's own latency and reset checks

``FLOW_RTL=build/flow/snapshot`` runs the flow on a copy of a commit's RTL
that ``flow-snapshot`` makes (``FLOW_COMMIT``, default ``HEAD``), so that
edits in progress in the working tree are not picked up. ``FLOW_STAGE``
picks the database that the checks read, ``3_place`` by default.

Outline
-------

The core holds the standard cells after the scan swap, the tap cells and the
macros at 53% utilization, and is twice as wide as it is tall.
``flow/outline.tcl`` sums these from the netlist before the floorplan is
made, so the outline follows the RTL. For the RTL of commit f071a91:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - Standard cells from synthesis
     - 10,185
   * - Scan swap (18,718 flops, 0.073 um2 each)
     - 1,365
   * - Tap cells, estimated
     - 176
   * - Register files (5 of 8.36 x 33.6 um, 16 of 8.36 x 28.0 um)
     - 5,150
   * - Total
     - 16,876
   * - Core at 53%, rounded to row pairs and sites
     - 252.72 x 126.36 um

The die adds 2.16 um on each side for the pins. The plan's estimate of 230
by 115 um assumed 15,000 flops. The first full RTL held 26,556 and needed
292.7 by 146.3 um; the core follows the register count of the RTL.

Bands and macros
----------------

``flow/macros.tcl`` finds the register files by master and takes their roles
from their wrapper instances. Their pins lie on M4 along one side, so they
keep R0 (pins west) or MY (pins east).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Band
     - Contents
   * - middle
     - the 16 line buffers in one row at 35% of the core height: the write
       buffers in the west half and the read buffers in the east half. Pair
       k holds words k and k+4 of a line, which share bits 64k+63 to 64k of
       a beat; its left macro is mirrored, so both pin edges face the channel
       between them. A 10.8 um strip stays free at the west edge and a
       10.8 um gap at the middle, where the request pipeline reaches the
       header store.
   * - north
     - the four hazard ways at the middle, just above the buffers, as two
       pairs whose channels hold the lookup and the issue decision
   * - south
     - the header store at the middle, below the buffers; under it the
       packer and the lane logic
   * - lanes
     - each RX group's capture flops, FIFO rows with their clock gates,
       write pointer and port buffers in one region right above its pins,
       as deep as those cells need at 50% density (59 rows in r18); each TX
       group's launch flop pairs, XNOR outputs and port buffers in a region
       above its pins (29 rows), with the group's clock buffer in the
       middle of its data flops
       (``flow/lanes.tcl``, ``flow/port_buffers.tcl``)

Rows are cut 1.08 um around every macro, which keeps cells out of that
keep-out. Macro edges sit on the site grid across and on a 2.16 um grid up,
which keeps their pins on M4 tracks. The hazard ways also keep one phase
against the M5 supply straps, which come in pairs every 2.7 um: way 1's pin
edge stands 1.05 um past the start of a pair, as in r11, where they routed
clean. The outline follows the RTL, so without that the straps fall
elsewhere along the pin edges at each new outline. At 0.51 um detailed
routing left 257 markers and 64 shorts along way 1's pins, and at 0.0 um
(a shift meant to keep 0.6 um clear of the straps outside the macros, which
put a pair 0.19 um inside way 2's edge) 378 markers along way 2's pins.

Pins
----

``flow/pins.tcl`` places every port by name, spread evenly along its stretch
of edge, on M5 on the north and south edges and on M4 on the west and east.
The TX pins are the exception: they are packed at 0.432 um (nine M5 tracks)
around tx_clk, so that the tx_clk tree spans about 58 um and not the edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Order
   * - north, west half
     - W data and strobes in word order above the write buffers, the W
       controls, then AW toward the middle
   * - north, east half
     - AR and B from the middle, then R controls and R data in word order
       above the read buffers
   * - south, west half
     - TX groups 0 to 3 from west to east, centred under the write buffers.
       In each group tx_fwd_clk[g] stands in the middle of its 32 data
       pins, and tx_clk stands between groups 1 and 2
   * - south, east half
     - RX groups 0 to 3 from west to east under the read buffers, each
       rx_clk[g] in the middle of its 32 data pins
   * - west
     - phy_link_up and the resets from the south, core_clk at the middle,
       then the AXI4-Lite port and ctrl_clk_out
   * - east
     - scan_in[n] and scan_out[n] beside each other, chain 0 at the north,
       with scan_en and test_mode at the middle

Power grid
----------

The grid (``flow/pdn.tcl``) runs from the M1 and M2 rails to M9, and the
block's supply pins are its M9 straps. The chip's grid lands on them at 36
points per net (see the Supply landing section of the integration notes).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 2.7, and 1.35 over the register files
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 2.7
   * - M8
     - horizontal
     - 2.0
     - 7.2
   * - M9
     - vertical
     - 1.6
     - 21.6

The pitch is that of one net, and each VSS strap has its VDD strap beside it.
Most of the register files' current comes down from the landing rows through
M7 and M5, so those are the dense layers. Over each register file a macro
grid replaces the core's M5 pairs with pairs at half the pitch, which the
macro's M4 supply pins join. These pairs stay at least 0.45 um inside the pin
edge. M6 carries the most signal wiring over the macros and keeps its pitch.
M8 carries no signals, so its straps are as wide as the layer allows, and
every sixth one lies on a landing row. Keep the M8 offset and a pitch that
divides 21.6 um, or the landing rows move.

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, since pdngen's default arrays break the spacing rules of V6 and
V8.

The static drop estimate (``flow-power-grid``) feeds each net at its 36
landing points, reading them from ``signoff/cioa.toml``, at 0.7 V. It gives
each register file 2 mW and the cells the timer's power at the slow corner.
On r17's final database it read 1.07% on VDD and 1.12% on VSS at 103 mW, and
0.78% and 0.72% with the present grid. Sign-off counts 8.2 mW for each
register file (its Liberty power at the workload's activity and 2 mW more)
and 206 mW in all, and read 2.64% and 2.38% on r17. The same analysis with
sign-off's power on the present grid reads 1.57% and 1.47% (see the run
record Drop over the register files), against the limit of 2%.

Scan
----

Every flop becomes the scan flop of the same drive and edge, under the same
name, after the floorplan (``flow/scan_swap.tcl``). The kit's scan flops have
QN only, as do the flops that synthesis may use, so the data polarity stays
and every chain stage inverts the shifted bit. SE joins scan_en at once.

After global placement ``flow/scan_stitch.tcl`` wires 20 chains by place.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Order
   * - 0 to 14
     - core_clk, with the ctrl_clk registers in one of them
     - bands of equal count from north to south, each run west along its
       upper half and back east along its lower half
   * - 15 to 18
     - rx_clk0 to rx_clk3
     - the falling-edge flops from east to west, then the rising-edge flops
       from west to east
   * - 19
     - tx_clk
     - as the RX chains

The chains are stitched again after the clock trees, ahead of hold repair
(``flow/scan_restitch.tcl``, run from ``flow/clock_finish.tcl``). Stitched
by place alone, many steps ran from an early leaf of the tree to a late
one, and in r17 4,489 of the 20,146 steps met hold at FF by less than the
repair's margin before repair, all but 60 of them for the skew between
their clock pins (run record "Scan chains re-stitched along the clock
trees"). The re-stitch keeps each chain's flops and ports and orders them
again:

- the falling-edge flops first, then the rising-edge flops, since a step
  from a rising-edge flop to a falling-edge flop moves a bit two places in
  one shift cycle,
- within each edge, from late clock arrival to early at the fast corner.
  Each leaf net is cut into bands of 5 ps of arrival. The next band is
  picked among those within 10 ps of the latest one left, by the hold that
  the step into it needs and by its distance (0.3 ps a micron), and the
  flops of a band follow by nearest neighbour,
- the flops of a second clock in a chain (the ctrl_clk registers) as one
  block where it adds the least wire, with a lockup latch wherever the
  chain passes into it or out of it.

A step between two leaves meets hold without padding only if its arrival
falls by more than the derates on the clock paths below the common point
and the 10 ps uncertainty. Most steps between leaves cannot, because a core
chain passes 130 to 260 leaves whose arrivals lie within about 50 ps, but
the order keeps their need small. The bands matter in the RX chains, where
each clock gate drives its row of 64 flops itself and the row's arrivals
spread by up to 100 ps along the wire: the chain passes from row to row at
each band instead of once per row. No chain ends on a synchronizer's first
stage, each scan_out buffer stands at its pin, and the TX launch flops keep
the buffers that take the scan load off their outputs. Where the repairs have
buffered a flop's output for its functional loads, the next flop's SI pin
hangs on the buffer nearest to it, because a far successor on the flop's own
output slows its functional paths. The
script prints each chain's wire and the steps between leaves before and
after.

A DLLx1 lockup latch, clocked by the launching flop's clock, stands wherever
a chain passes from core_clk to ctrl_clk or back. Falling-edge flops come
first in a chain. No chain ends on the first stage of a synchronizer, which
must feed its second stage alone. The ties that the RTL puts on scan_out are
replaced by a buffer from each chain's last flop. Each scan_in port reaches
its first flop through a BUFx2 of its own, which is marked dont_touch, since
sign-off wants a buffer at every port that switches and the repairs had
removed the port buffers of 17 inputs.

The flow does not read the functional mode's constraints as they are. They
hold scan_en at 0, so no repair would see the scan_en buffer tree, and they
bound scan_in without a hold check, so no repair would pad the shift paths.
The flow reads ``constraints/cioa_flow.sdc`` instead, which sources the
functional mode, leaves scan_en free and gives the scan ports budgets on the
clock of their chain, from its mean arrival:

.. list-table::
   :header-rows: 1

   * - Port
     - Late (ps)
     - Early (ps)
   * - scan_in
     - 100
     - 0
   * - scan_out
     - 400
     - 0

scan_in has a small late budget because a lane chain starts on a
falling-edge flop, which has half a period in the flow and 5 ns on the
tester. Freed, scan_en also reaches the ctrl_clk gate, but ctrl_clk is
defined at the gate's output, so the ctrl registers stay on ctrl_clk alone.
test_mode is unread. Sign-off still times the two modes, with scan_en held by
case analysis in each.

Placement
---------

Global placement is timing-driven, with the ports buffered, and keeps none
of the buffers of its own trial repairs (``GPL_KEEP_OVERFLOW = 0``). It kept
about 9,400 in r37, most on paths that met with room to spare. The scan
chains are stitched right after it, then the flow buffers for slew and load
and repairs setup (``tools/place_repair.tcl``) before detailed placement. The
stock flow repairs setup only after the clock tree. Repairing here shows
which paths the logic itself leaves late, which the RTL can then shorten.
Hold is repaired after the clock tree.

The main global placement holds the hazard table by its ways
(``flow/hazard_guide.tcl``): a region over the four ways and the two
channels between them, from the ways' lower edge to the core's top, with a
strip on each side as wide as the table needs to fill the free sites at
``CIOA_HAZARD_GUIDE_DENSITY`` (0.2, 14.8 um a side in r85), and the ways in
its group. The placer keeps every other cell out of the region's box. The
region is removed after that placement, before the incremental placement
around the spare islands, which goes on from the table's places and spreads
it where its wires lead; legalization and every later step see no region
there. Without the guide, the placer put most of the table south of the
register file band in r79 and r81, between the lanes, and neither routed
layout closed (runs/r81.rst); kept through the incremental placement too,
the guide packed the table between its ways and global routing found 21.4%
of the die above capacity (r83, runs/r85.rst).

The TX output paths start at launch flops whose tree is built by
``flow/tx_clock.tcl`` after placement, so they cannot be judged before it.
The placement's repair leaves out every path of clock tx_clk to the TX pins,
and the placed timing lists them apart.

Spare cells
-----------

The block is placed four times on the chiplet, so a fix found after its
masks are made must be made in metal alone. The layout therefore holds
islands of spare cells, from which a metal-only ECO builds the new logic
(see Metal-only ECO below). A likely fix changes the next state of a
control register: an extra term in its logic, a qualifier held for one
cycle, or a register that counts or remembers one more event. Such a fix
needs one or two flops and a handful of two-input gates, an AND-OR or
OR-AND, a comparison, and perhaps a buffer to drive a far load. Each island
holds exactly that:

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 32

   * - Kind
     - Cell
     - Count
     - Use
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
     - any gate, with the inverters
   * - inv
     - INVx1
     - 2
     - polarity, a flop's Q from its QN
   * - buf
     - BUFx2
     - 1
     - a far load, a hold delay
   * - aoi22, oai22
     - AOI22x1, OAI22x1
     - 1 each
     - a multiplexer or an enable
   * - xnor2
     - XNOR2x1
     - 1
     - a compare or a parity bit
   * - dff
     - DFFHQNx1
     - 2
     - a new state bit

Every cell is RVT. The control logic around the islands is mostly LVT and
RVT, and a metal-only change cannot swap a threshold voltage, which lies in
the implant layers. RVT keeps the islands' leakage low at a speed that suits
paths of a few gates. Each island also has one TIELOx1, whose output ties
every input of the island's spares low, and every spare output is left open.
The gates and the tie cell are dont_touch, so that no repair resizes,
buffers or removes them. The flops are not, because the tree builder stops
on a dont_touch register. Their clock and D are tied, so they are on no
clock tree, and they are not scan flops (DFFHQN has no scan twin), so they
stay off the chains. A fix that uses a spare flop takes its clock from a
nearby leaf of the tree, and the flop then stays out of the scan chains.

``flow/spares.tcl`` makes the islands right after the scan chains are
stitched, from the control registers of u_txn, u_hazard, u_snoop, u_link,
u_hdr_queue, u_csr, u_axi_in, u_axi_out, u_tx_pack and u_rx_unpack as the
global placement put them. Every 25 um tile of the core that holds eight or
more of them gets an island at the middle of its control registers, and a
tile with over 250 gets two, one at the middle of each half along its longer
side. That puts the islands closer together where the control logic is
dense. Further islands are then added at the middle of any group of
registers that still lies over 15 um from an island, and an island that
falls within 2.2 um of a register file moves out of its keep-out. Each
island is laid out in two rows of about 3 um. The islands are then held
fixed while the global placer places the logic again around them,
incrementally and timing-driven, so that legalization need not push the
densest control logic aside. Legalized straight into the placed logic, the
islands cost about 1,000 more repair buffers than a layout without them
(runs/r68.rst); placed around, r72 has 10,936, against r66's 11,683. On the global placement of commit
5c2a8db this gave 79 islands (948 spares, 126.7 um2 with the tie cells,
0.9% of the standard-cell area), with every control register within
14.7 um of an island's middle. The script stops if any control register
lies over 25 um from one.

In r72, the layout of release 1.4, the islands hold 948 spares of
123.2 um2 and 79 tie cells of 3.5 um2, 0.86% of the standard-cell area. By
kind, in um2 over all islands: nand2 13.8, nor2 13.8, inv 6.9, buf 5.8,
aoi22 11.5, oai22 11.5, xnor2 13.8 and dff 46.1.
With them the cells (macros included) cover 57.64% of the core, and 57.28%
without them. The die stays at 266.76 by 135.54 um. The logic placed again
around the islands lies a little further from them than at global
placement. The largest distance from a control register to the nearest
spare of each kind, center to center, is:

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Kind
     - um
     - Register
     - Spare
   * - nand2
     - 16.66
     - u_rx_unpack.flit_word[217]
     - spare_62_nand2_1
   * - nor2
     - 16.14
     - u_rx_unpack.flit_word[217]
     - spare_62_nor2_1
   * - inv, buf, aoi22
     - 16.67, 16.45, 16.05
     - u_csr.csr_rvalid
     - spare_06_inv_0, _buf_0, _aoi22_0
   * - oai22
     - 17.08
     - u_rx_unpack.flit_word[217]
     - spare_62_oai22_0
   * - xnor2
     - 16.61
     - u_rx_unpack.flit_word[217]
     - spare_62_xnor2_0
   * - dff
     - 15.65
     - u_rx_unpack.flit_word[217]
     - spare_62_dff_0

``make -f flow/flow.mk flow-spares FLOW_STAGE=6_final`` reads the final DEF
and fails unless every island is whole and placed, every free spare is tied
to its island's tie cell, and every control register has a spare of each
kind within 25 um (``flow/spare_table.py``). It prints the spares by kind
and area, the utilization with and without them, and each kind's largest
distance, and writes the table of every spare. ``flow-spare-cases`` runs it
on bad copies of the DEF, each of which it must fail.

Metal-only ECO
--------------

``flow/eco.tcl`` changes the routed database of the release by a patch file
that names spares, nets and pins (the integration notes, section Metal-only
fixes, give its form and the make targets). It records every cell's master,
place and orientation, frees the named spares and their tie nets from
dont_touch, cuts and joins the pins, and stops if any cell differs
afterwards. A net that lost a pin loses its wires, which would still reach
that pin. A net that only gained pins, such as the reset or the clock leaf
that a new flop joins, keeps its wires, and the router adds the branches,
so that its upper layers stay. New routes are held to M2 to M4. The global
router then routes only the changed nets, and the detailed router completes
them. Every run reports the same nine spacing violations between the
obstructions of abutted register files, 10 nm apart, with no wire in them,
as the release's own routing does. Any other violation, or one on a net,
stops the stage. The layout is then timed on its extraction at both
corners, and a setup or hold miss anywhere stops the stage before it writes
a database. Otherwise it writes the database as the fill stage of its own
FLOW_VARIANT, and the flow's final report writes the DEF, netlist, SPEF and
GDS from it.

Clock trees
-----------

``flow/clock_prepare.tcl`` and ``flow/clock_finish.tcl`` run around the tree
builder. The tree is estimated with M5's resistance, its trunks are routed
on M5 to M7 and its leaf nets on M4 to M7 (``tools/leaf_clock_layers.tcl``),
so that global routing sees the tree as it was built. The router's layer
range for clock nets leaves out the nets that reach register clock pins,
which then took M2 and M3. The tree builder builds core_clk, the ctrl_clk
registers' tree under the divider's clock gate, and tx_clk, from SLVT
buffers of x6 and up, to 25 ps of slew at the registers, with no skew on
purpose (``-max_skew 0``). With a bound of 20 ps, the tree builder and
every repair after it spent skew on setup up to the bound and a reserve
for routing, and core_clk's skew at SS reached 87 to 115 ps (runs/r39.rst).
With BUFx4f among the buffers, routing slowed a core_clk branch under two
of them by 30 ps and the skew reached 86 ps at SS (r31). The hooks build
three parts of the clock network themselves.

The register files' 42 clock pins are taken off core_clk before the tree is
built, because the tree builder would give them a tree of their own, clocked
apart from the registers that read and write them. Each pin is driven by its
port's clock gate, so the gate's clock pin is set aside in its place. After
the tree, each register file's two gates become the kit's ICGx2 in SLVT,
which tracks the SLVT tree across the corners, and stand beside its pins
with a BUFx12f that drives both. The buffer is fed from the core_clk tree
net that puts the pins with the mean of the core registers. The hook tries
the eight nets nearest in a guessed arrival (40 ps for the buffer, 65 ps for
the gate, 0.1 ps for each micron of wire), times the pins on placement
estimates with each, and keeps the best. The gate alone takes about 69 ps
at SS, and with 25 ps allowed for it the register files came up to 38 ps
after the latest flop (r41). A net picked by a guess alone missed by up to
19 ps, and one picked again, for its miss or by a delay fitted to the
distance, by up to 27 ps (r42, r43). Timed one by one, every register file
lay within 8 ps of the mean on the estimate (r44). Hung on the leaf net
itself, as before r12, three hazard ways loaded one leaf and reached 424
ps. Fed from the net above the nearest leaf buffer, as until r30, the
register files were the latest core_clk sinks, 15 ps after the latest flop.

Every other clock gate with eight registers or more is moved to the middle
of its registers before the tree is built. The placer leaves a gate beside
the logic of its enable, and the tree builder then starts the gate's own
tree off centre. In r38 the gate of rx_unpack's 256 word registers stood
26 um from their centre, its tree spread them over 296 to 336 ps at SS, and
core_clk's skew rose to 89.8 ps. The tree above a gate balances the gate's
clock pin wherever it stands, so the gate goes where its own tree is
shortest.

ctrl_clk is taken at the divider's clock gate, and the hooks find the gate
from the source pin of ctrl_clk. Before the tree, the gate's clock pin is
taken off core_clk, as the register files' are, and the tree builder builds
the ctrl registers' tree under the gate's output alone. Left on core_clk,
the gate made the builder balance its tree of 67 registers over the west
strip against the core registers, and the whole core_clk tree came later:
252 to 335 ps at SS and 84 ps of skew, routed (r29). After the tree, the gate
is hung through a BUFx4f of its own on the core_clk tree net whose arrival
puts the ctrl registers with the core registers: the mean arrival of the
core registers, less the mean of the ctrl registers from the gate's output,
25 ps for the gate and 20 ps for the buffer. On r29's placement (r30) the
core registers then came at 235 to 308 ps after the tree and the ctrl
registers at 271 to 327 ps (placement estimates). The phase register that
drives the gate's enable is an ordinary core register, and its path to the
gate is timed like any other. The old divider flop, whose output was the
clock, needed a clock of its own, tapped from a chosen core_clk net.

Each RX group's tree is removed after the tree builder has run and rebuilt
flat from the rx_clk pin. A BUFx12f drives the 64 capture flops, which stand
in a strip of twelve rows right above the group's pins. A BUFx16f beside
the pin, straight from the port, drives the clock gates of the FIFO rows,
and a third buffer at the pin feeds a buffer for each cluster of the other
registers (at most 24 within a 15 um square). The rows, their gates and the
write side stand in a region right above the capture strip. Each clock gate
becomes the kit's ICGx8DC in SLVT, is moved to the middle of its row's 64
flops and drives them itself. The tree builder had balanced every register
against the rows behind their gates, six buffers deep, and the derates alone
then spread the capture flops by more than 20 ps. Under the capture buffer
the rows were reached in 150 ps at SS (r18).

Until r26 the gates' buffer stood at the gates' centre, and the gates where
their enables had placed them, at the top corner of the region. The port
net then ran 28 um to that buffer, which put 87 ps of slew on the pin at SS,
and a gate stood up to 35 um from its far flops, whose clock slew reached
72 ps at TT. With the buffer at the pin and each gate among its flops (r27),
every sink is reached within 97 ps of the pin at SS, the capture flops
spread by at most 18.5 ps, and no row flop sees more than 53 ps of clock
slew at TT.

The TX launch flops take tx_clk through one stage (``flow/tx_clock.tcl``):
a BUFx24 for each group in the middle of the group's data flops, on the port
net, driving its 64 data launch flops over a net at twice the width and
spacing. The forwarded clock's two flops take the group net through two
INVx4, which puts their edge into the middle of the 60 ps window. The first
INVx4 abuts the group buffer, and the clock's launch cells (its two flops,
XNOR and mixing XORs) are set halfway between its port buffer and the group
buffer before the legalisation that follows the tree, so that the placement
cannot spread them. Where the legalisation puts the
first INVx4 away from its buffer, its stage takes up to 7.2 ps against
about 4.5 ps beside it (group 2 in r96; runs/r95.rst). After core_clk's
routed balance, ``flow/tx_edges.tcl`` gives each clock flop a second
inverter of its own, an INVx1 for the rising flop and an INVx2 for the
falling flop, since the clock rises through the XNOR's fast arcs and falls
through its slow ones: behind one chain its rising edges stood early in
the data window and its falling edges late, and these reached the pins
last. On r97's layout, with the routing stage run again, the forwarded
clocks reach their pins 176.5 to 179.9 ps after the tx_clk pin at SS
(181.8 ps at most before), and the TX window's worst setup and hold at SS
are 10.9 and 11.8 ps (10.1 and 9.3 ps before). In r99 (release 1.8) the
forwarded clocks reach their pins 176.0 to 178.5 ps and the data pins
170.0 to 173.3 ps after the tx_clk pin at SS. With the
group buffers beside the pin, group 0's far flops saw 60.2 ps of clock slew
at TT (r33); in the middle of the flops they see at most 38.5 ps (r36). A
root buffer beside the pin, ahead of the group buffers, unloads the port's
driver but added 15 ps to the TX pins (runs/r34.rst). The other 426 tx_clk
registers (the lane words, the FIFO read control and the reset synchronizer)
get a tree of their own from the port: a BUFx24 beside the pin, a BUFx16f
trunk over each lane's registers and cluster buffers of 24. On the tree
builder's tree they came 90 ps after the launch flops (r24), and in the
shift mode, whose port budgets count from the mean arrival of all 690, the
TX pins then missed hold.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Target
   * - core_clk
     - 16,807, and the 42 register file pins
     - insertion at most 350 ps, skew at most 80 ps
   * - ctrl_clk
     - the AXI4-Lite registers, behind the divider's clock gate
     - insertion at most 420 ps from the core_clk pin
   * - rx_clk0 to rx_clk3
     - 663 each, the 64 capture flops among them
     - insertion at most 120 ps, 20 ps across the capture flops
   * - tx_clk
     - the 264 launch flops on one stage, the other 426 registers on a
       tree of their own
     - at every TX pin within 150 ps, every bit within 60 ps of its
       forwarded edge

Insertion counts from the clock pin, as the chip balances its trees to the
block's pins. Each sink's arrival at its active edge is taken less the
arrival at the pin itself, at the same edge, corner and derate. The driving
cell that the constraints put on each clock port (a BUFx2) stays there and
sets the slew at the pin, but its delay is left out. At SS it is 23 to 38 ps
at rx_clk, 28 to 48 ps at tx_clk and 3 to 5 ps at core_clk. ctrl_clk and
ctrl_clk_out count from the core_clk pin, and the forwarded clocks from the
tx_clk pin. The timer keeps that delay on the port's net, so
``flow/clock_report.tcl`` reads it from the pin's line of a launching clock
path. Skew is the latest arrival less the earliest, both counted from the
pin's late arrival, so no target takes credit for the clock path that its
sinks share. ``flow-clock-report`` gives every target at SS and FF.

After the tree the flow's constraints are read again with the tree built,
so that the port budgets count from the mean clock arrival at the registers,
the scan chains are stitched again (see Scan), and setup and hold are
repaired at both corners. scan_en reaches its 20,008 SE pins through a
buffer tree that the placement's repair builds, and every later repair
keeps that tree within the slew limit, since the flow's constraints leave
scan_en free. The hold repair also pads the shift paths, from scan_in and
along the chains.

The hold repair aims at a margin above 0, which stands for what routing
takes from the estimated hold slack. It is 10 ps (``HOLD_SLACK_MARGIN``) on
the functional endpoints and 5 ps (``CIOA_SCAN_HOLD_MARGIN``) on the scan
inputs, which are left out of the step's own repair and repaired after it,
at the tree and again at global routing (``flow/route_prepare.tcl`` and
``flow/route_finish.tcl``). The split follows r17, timed at FF on the
tree's placement estimate and on the routed extraction. Of the endpoints
that the estimate put within 25 ps of a miss, the 14,698 chain steps lost
4.1 ps at the 99th percentile and 11.5 ps at most, and gained 0.7 ps at the
median. The 2,243 functional ones lost 13.2 ps and 19.4 ps, and one of them
ended 0.5 ps short. A chain step runs from a flop's output to the next
flop's SI pin over a short wire, so its estimate is close, and it does not
need the margin that the functional paths do.

The hold repairs of the tree and global routing steps may use the kit's
hold cells HB1xp67 to HB4xp67, which the platform's list bars with the
other xp cells. Without them the repairs padded with BUFx2 and BUFx4, 2.2
cells before each register file input in r37, whose hold time is 50 ps at
every corner. Freed in every step, they took the place of port and slew
buffers in the placement, so every other step still bars them
(``CIOA_HOLD_CELLS``, ``CIOA_ROUTE_DONT_USE``). After global routing the
flow takes out every hold cell whose hold slack, less its own delay, keeps
the margin and 5 ps more at both corners, the cells with most slack first.
The tree step pads hold on placement estimates and the global routing step
again on the routes, and cells of the first repair stayed where the routes
had nothing to mend: in r42, 2,131 of the 2,501 padded pins kept 30 ps of
hold slack or more. ``flow-hold-cells`` gives the pins that hold cells pad
by kind and unit, with the mode and corner of each pin's tightest hold.

The forwarded clocks are generated clocks on their ports with the edges of
tx_clk. Each leaves through its own copy of the pin structure (a rising-edge
and a falling-edge flop into an XNOR), so a data bit and its forwarded clock
pass the same cells at both edges, and OpenSTA traces the clock's latency
through its two flops. The mux of r11, selected by tx_clk, made a falling bit
76 ps slower than its clock, which no placement could mend (runs/r11.rst,
runs/r13.rst).

Note that the flow times both corners in one session, where a generated
clock's latency mixes them. Its hold repair sees misses on ctrl_clk and on
the TX pins that sign-off, which times one corner at a time, does not. The
port budgets there count from the one register that lies nearest the mean
arrival at both corners, which at FF came 7 ps before the one that
sign-off picks with one corner loaded (r42), so the flow pads the paths from
the input ports further than sign-off needs.

Routing
-------

.. image:: routed.png
   :width: 100%

The picture shows the metals M1 to M9 of r99, the whole block on the left
and a window of 12 um around the tx_clk pin, among the TX pins of groups 1 and 2, on
the right. M7 to M9, which carry the wide supply straps, are hatched, so
that the signal routing below them stays visible (``flow-picture-routed``).

Signals route on M2 to M7 and the clock trunks on M5 to M7. Global routing
must end without overflow before detailed routing starts. The final report
gives M8 and M9 the extraction rules' resistance (``flow/final_rc.tcl``),
since the platform gives them none and the drop analysis stops without it.
The DEF that sign-off reads is written before extraction.

After detailed routing, ``flow/route_eco.tcl`` extracts the wires and first
balances core_clk's tree on them (``flow/clock_balance.tcl``). The tree is
built on placement estimates, and the routes depart from them net by net: in
r59 the trunk above the hazard table's registers came 16 to 18 ps later once
routed, where a 5-pin trunk net behind a BUFx6f routed 192 um long against a
half-perimeter of 131 um, while the gated rows of txn and tx_lane kept
their estimate; core_clk's skew at SS was 94.4 ps. The global routes
foretell the final delays no better (1 to 34 ps late, runs/r61.rst). The
balance walks the tree from the latest register down from the root and
makes the first clock buffer none of whose registers lies within 10 ps of
the earliest one step faster; then from the earliest register, the first
buffer all of whose registers lie 10 ps before the latest one step slower,
keeping the slew at its loads within 45 ps at SS. A step changes the
threshold voltage first (RVT, LVT, SLVT share a footprint and pins, so the
cell and its routes stay) and then the size, SLVT up and RVT down; each is
judged on the extracted wires, and kept where it brings the registers it
drives toward the others without moving the extremes the wrong way. Where
no step above the latest registers helps, the first buffer on their way
down that drives one cell alone, and whose delay leaves them no earlier than
the earliest register, is taken out and its driver drives its load: the
tree builder puts such buffers in as delay on placement estimates, and a
larger size only loads their driver more (runs/r95.rst). The
cells that changed size are placed again with all others locked, their
nets and a net that a buffer taken out joined are routed again, and the
next pass (up to three) judges the new routes. The goal is 25
ps between the registers' late arrivals at SS (``CIOA_BALANCE_GOAL`` in
``flow/config.mk``), which gives about 68 ps in the clock table, since its
skew adds the derates and early slews of one register, 41 to 43 ps here. On
r59's placement it took 88 cells, 86 of them by threshold voltage alone,
from 55.0 to 25.0 ps apart, and the clock table's skew from 94.4 to 68.2 ps
(r65). The router's own routed tree repair reached 91.5 ps there (r61), and
size steps alone 75.4 ps, since smaller buffers soon met the slew bound and
the rerouted nets moved (r62).

After the balance, ``flow/tx_edges.tcl`` splits each forwarded clock's
delay chain after its first inverter (see Clock trees). The new and shrunk
inverters stand beside their flops' clock pins and the clock flops' scan
buffers beside the flops' outputs, in free sites of the lane region, and
only their nets are routed again, so the balance and every other route
stay as they were. The scan buffers had stayed where the placement put the
clock flops before their cells were gathered, with up to 12 um of wire on
the flops' outputs in r97. Made after the tree step's repairs instead, the
same kind of change turned global routing and the balance with it: in two
trials on r97's placement core_clk's skew came to 76.2 and 84.2 ps at SS.

The ECO then reads the constraints again, so that the port budgets count
from the register nearest the balanced tree's mean, as sign-off's do, and
times both corners and mends what routing and the balance left: slew and capacitance, then setup, then
hold by a buffer ahead of each register pin that misses by less than 5 ps,
where that pin's setup can take the delay. Setup is mended by threshold
voltages and sizes, and then on each path that still misses, a hold buffer
is taken out where every load's hold keeps 10 ps after its early delay, or
else made the smallest hold buffer that keeps 10 ps. The tree step pads
hold for the clocks of its time, and the balance moves them after it: in
trial r98 of release 1.8's RTL, hold buffers of 30 to 68 ps stood on AXI
read data inputs that missed setup by 3.4 ps at sign-off, and with five
taken out and thirteen made smaller, sign-off read setup +5.7 ps and hold
+6.8 ps (trial e98). The placed cells are locked while
the new ones are legalised, and only the nets whose pins changed are routed
again. Ports are left alone, since the TX launch cells behind them are kept
from repair, and so is a pin of any other kept cell, which cannot take a
buffer. On a layout with nothing to mend it changes nothing, as in r21
to r24.

Sign-off
--------

``make signoff`` (``flow-signoff``) builds the layout from the RTL, writes
and checks the hand-off views, and runs the sign-off (``signoff/cioa.toml``)
and the project's own checks: the design check of each mode on the final
database, the floorplan check on the final DEF, the lane and clock tables,
the SLVT share, the scan shift simulation, the latencies and the four-state
reset run. From a clean checkout it took 120 minutes on 8 cores for r37,
of which the sign-off took about 95, and the machine used at most 32 GB
with a CI run beside it.
Run nothing else heavy beside it. ``make signoff`` exits with status 2 when
any of these fails or the verdict is not SIGNOFF PASS.

The sign-off runs every check, the four constraint audits (clocks, sdc,
constrained and exceptions) among them, with ``SIGNOFF_JOBS`` jobs (the
flow's cores by default) on the cores of ``FLOW_PIN``, and patience 12. The
audits take most of its time. On r33 the six timing sessions took about
10.5 minutes each and up to 3.0 GB each, and the audits of func and shift at
SS, one job each, then took 87 and 95 minutes at up to 2.9 GB each
(runs/audit_time.rst). Plan about two hours for the sign-off on 8 cores.
The clock pin check (``flow-check-clocks``) also holds every register and
register file clock pin to 60 ps of slew at TT, and every register on a port
path to within the looser of 5% of its clock's period and 30 ps of the
clock's mean arrival, in each mode at SS, TT and FF. ``SIGNOFF_ARGS=--record``
renews runs/signoff.csv.

The drop check feeds each supply where the chiplet's grid lands on the
block's M9 straps (doc/integration.rst, Supply landing). Power comes from the
testbench's workload run. Every check that fails stands with its figure in
``signoff/pending``.

Lane table
----------

``flow-lane-table`` times the lane pins of ``FLOW_STAGE`` under the
functional constraints, derates and uncertainty included. It runs one
session at the slow corner and one at the fast corner, each on the stage's
SPEF, or on placement estimates where the stage is not routed yet. The two
reports (``STAGE_lanes_slow.rpt`` and ``STAGE_lanes_fast.rpt`` in the reports
folder) are then merged into ``STAGE_lanes.txt``, which has one row per
group, direction and clock edge:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Rows
     - Margin
     - Pin given
   * - RX, rise and fall
     - setup and hold slack from the group's rx_data pins to the flops that
       capture on that edge of its rx_clk
     - the rx_data pin that starts the worst path
   * - TX, rise and fall
     - setup and hold slack at the group's tx_data pins against that edge of
       its tx_fwd_clk
     - the tx_data pin that ends the worst path

Note that an RX setup margin belongs to data launched on the other edge,
and the hold margin to data launched on the same edge, so both measure the
window around the named edge. The TX rows use only ports, clocks and the
timer's paths, so the table does not depend on how the output stage is
built.

The table has no blank cells. A session fails with a ``FAIL`` line when a
group has fewer than 32 data ports, when a lane clock is missing or is not
defined on its own port, when any port of a group has no timed path to an
edge, or when a routed stage has no SPEF. The merge fails when a report is
missing or lacks a row. ``flow-lane-cases`` checks this on the bad inputs in
``tests/cases/lanes``: three edits of the functional constraints and one
report without a row.

You can time another extraction or another constraints file with
``FLOW_LANE_SPEF`` and ``FLOW_LANE_SDC``, and keep its reports apart with
``FLOW_LANE_NAME``. Before the clock tree is built, the lane clocks are
timed through their unbuffered nets, so the table means something from
``4_cts`` on.

On r11 (``runs/lanes_r11.txt``) the flow's timer, on the flow's own
extraction, reads the TX margins 2 to 10 ps worse than OpenROAD on
sign-off's database and extraction, and the RX margins within 5 ps of it.
Run by OpenROAD on those inputs, the same script gave sign-off's own
figures (-55.4 ps setup at SS on tx_data[127], -9.0 ps hold on
tx_data[41]), so the difference lies in the timers and their inputs, not in
the way the table collects its paths.

Checks
------

``flow-check-floorplan`` reads the floorplan's DEF and the placed DEF and
fails unless:

- the outline is sized for 53% and is 2:1 (within 0.5% and 0.02), and the
  placed utilization is at most 60%,
- every cell is placed inside the core and out of every macro keep-out,
- there are 21 fixed register files in R0 or MY, inside the core, apart,
  with the buffers in facing pairs and the bands as above,
- every port lies on its edge, the AXI4 ports lie above their line buffers,
  the lane pins are in PHY order and the lane cells above their pins,
- every flop but the spare flops is a scan flop on one of 20 chains, each
  chain shifts on its clocks with a lockup latch at each change, and none
  ends on a synchronizer's first stage,
- signals route on M1 to M7, and the supply pins lie on M9.

``flow-check-cases`` proves that it fails: it edits a copy of the placed DEF
or of the settings as each file in ``tests/cases`` says, and expects the
named check to fail.

Results
-------

The closing run r99 of release 1.8 (``make signoff`` from a clean clone of
commit 4a9f883, runs/r99.rst) against the targets. The clock figures come
from ``flow-clock-report`` and the lane margins from ``flow-lane-table`` on
the final database and its SPEF, one corner a session, derates included, and
count from the clock pins (runs/clocks_r99.txt, runs/lanes_r99.txt). Figures
that rest on the register files' typical-only view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Figure
     - Target
     - r99
   * - Die, utilization at the floorplan
     - 2:1 at 53%, at most 36,200 um2
     - 266.76 x 135.54 um (36,157 um2), 53.4%
   * - Cells after synthesis, after routing (fill and taps aside)
     - about 71,000 synthesized
     - 73,064, 88,597 (11,857 repair buffers and inverters)
   * - Setup and hold, func and shift, SS, TT and FF
     - 0 ps
     - met, worst setup +6.5 ps, worst hold +6.5 ps (estimates)
   * - TX bits against their forwarded edge, SS
     - within 60 ps
     - setup +9.7 ps, hold +13.4 ps
   * - RX window margin, SS
     - 0 ps
     - setup +78.3 ps, hold +62.8 ps
   * - core_clk insertion and skew, SS (FF)
     - 350 ps, 80 ps
     - 262.9 to 333.5 ps, 73.3 ps (63.1 ps)
   * - ctrl_clk insertion from the core_clk pin, SS
     - at most 420 ps
     - 274.2 to 327.3 ps
   * - rx_clk insertion to every sink, SS
     - at most 120 ps
     - 96.2 to 98.5 ps at the latest
   * - Skew across a group's capture flops at their edges, SS
     - at most 20 ps
     - 17.6 to 18.6 ps
   * - tx_clk at the TX pins, SS
     - within 150 ps
     - 170.0 to 178.5 ps (open)
   * - Clock pin slew at TT
     - at most 60 ps
     - 57.2 ps at worst (an RX row flop)
   * - Static drop per rail
     - at most 2%
     - 0.69%
   * - SLVT share
     - at most 32%
     - 17.4%
   * - DRC, LVS, routing
     - clean
     - pass

The open rows stand in ``signoff/pending`` with their causes, and the
README lists what is closed and what is open.
