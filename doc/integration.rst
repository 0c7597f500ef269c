Integration notes
=================

The adapter is placed four times on the I/O chiplet, once for each compute-die
link. Each copy is the same hardened block with its own clocks, resets, AXI4
port, AXI4-Lite port and lane pins. This page tells you what the chip top must
provide and how to use the hand-off views. The ports and registers are
specified on the Interface page.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Clock
     - Source
     - Frequency
     - At the chip
   * - core_clk
     - port core_clk, from the chip's fabric clock
     - 1.125 GHz
     - balanced with the fabric and the neighbouring adapters
   * - ctrl_clk
     - every second core_clk pulse, through a clock gate inside the block
     - 562.5 MHz, 25% duty
     - not a port
   * - ctrl_clk_out
     - output port, a buffered copy of ctrl_clk
     - 562.5 MHz, 25% duty
     - clocks the AXI4-Lite master
   * - rx_clk[3:0]
     - ports, forwarded by the PHY with the data of each receive group
     - 1.0 GHz, both edges
     - from the PHY, one for each group
   * - tx_clk
     - port tx_clk
     - 1.0 GHz, both edges
     - from the PHY's PLL
   * - tx_fwd_clk[3:0]
     - output ports, tx_clk forwarded with each transmit group
     - 1.0 GHz
     - to the PHY with the data of its group

core_clk and ctrl_clk are synchronous, and every path between them is timed
inside the block. Every other pair of clocks is asynchronous, so declare them
as asynchronous clock groups at the chip. The block's core_clk tree has at most
350 ps of insertion delay and its ctrl_clk tree at most 420 ps from the core_clk
pin, so budget the fabric's tree to match. The AXI4 and AXI4-Lite budgets (400 ps
and 800 ps of input and output delay) count from the mean clock arrival at the
block's registers.

The AXI4-Lite master must take its clock from ctrl_clk_out, so that the csr
ports sit on the divided clock at the block boundary. ctrl_clk_out rises with
every second rising edge of core_clk and falls with the falling edge that
follows, so it is high for 444 ps of its 1.776 ns period. At the pin it lags
the core_clk pin by the block's gate, tree and output buffer (see Lane and
clock tables). A master that uses the falling edge of ctrl_clk_out has 444 ps
after the rise, not half the period. ctrl_clk_out stops low while the block's
core reset is asserted (see Resets).

rx_clk[g] comes from the PHY with the data of group g, centred on both edges
with 150 ps of valid data either side of each edge at the pins. tx_fwd_clk[g]
leaves with the data of group g, which changes within 60 ps of each forwarded
edge at the pins. The PHY places the sampling point. The four receive groups
may arrive skewed by at most two lane clocks (2 ns) at the pins, because each
group's receive FIFO holds eight words.

In the shift mode (scan_en at 1) every clock port runs at 100 MHz, and scan_en
holds the ctrl_clk gate open, so that the ctrl registers and ctrl_clk_out run
on core_clk. In capture (scan_en at 0) the gate follows the divider's phase
register as scan loaded it. The gate's latch passes a change of scan_en only
while core_clk is low, so the gate opens or closes at the next rising edge of
core_clk and never shortens or splits a pulse. Change scan_en with core_clk
stopped low, or while core_clk is low, settled before its next rising edge.
test_mode is unread since release 1.1, so it may change at any time. The
tester keeps driving it, at 0 in functional operation and at 1 in shift.

PHY lane order
--------------

Every lane pin stands on the south edge, transmit and receive apart, as the
PHY's bump field keeps them (revision 2 of the floorplan). The order is a
contract with the PHY: the PHY's lanes must leave and arrive in the same order
from west to east, so that no lane crosses another between the two.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stretch
     - Pins, west to east
   * - west half
     - TX groups 0 to 3. Group g is tx_data[32g] to tx_data[32g+15],
       tx_fwd_clk[g], then tx_data[32g+16] to tx_data[32g+31]. tx_clk stands
       between groups 1 and 2. The 133 pins are packed at 0.432 um around the
       middle of the write buffers, about 58 um in all.
   * - east half
     - RX groups 0 to 3 under the read buffers. Group g is rx_data[32g] to
       rx_data[32g+15], rx_clk[g], then rx_data[32g+16] to rx_data[32g+31],
       at about 0.97 um.

The pins lie on M5 at the die's edge. Their exact places are in the LEF
abstract of the layout that you received.

Resets
------

Each reset input passes through a two-flop synchronizer in every clock domain
that it resets, and every flop of the block has a synchronous reset or none.
A reset therefore takes effect, and ends, two edges of each domain's clock
after the pin changes. Hold a reset asserted for at least four cycles of every
clock that it resets, with that clock running. A lane domain whose clock only
starts after its reset is released is not reliably reset, because its
synchronizer passes the released level within two edges of that clock. The
PHY's rx_clk[3:0] and tx_clk must therefore run while you hold rx_rst_n,
tx_rst_n or core_rst_n asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Synchronized on
     - Resets
   * - core_rst_n
     - core_clk, tx_clk, each rx_clk
     - the core domain, both sides of every crossing FIFO, the transmit and
       receive lanes, and the ctrl domain through the divider, which also ends
       every AXI4-Lite transfer in flight
   * - ctrl_rst_n
     - ctrl_clk
     - the ctrl domain alone
   * - rx_rst_n
     - core_clk, each rx_clk
     - the four receive lane domains and the core side of their FIFOs
   * - tx_rst_n
     - core_clk, tx_clk
     - the transmit lane domain and the core side of its FIFO

The four reset inputs may be asserted and released in any order. core_rst_n is
also the fabric's ARESETn, so drive both from one source. phy_link_up is not a
reset. It passes a core_clk synchronizer, and while it is low the link is
held in link reset.

A reset of one domain alone does the following, as the RTL implements it:

- core_rst_n stops the divider two core_clk cycles after the synchronized
  assertion, so ctrl_clk and ctrl_clk_out stop low. A running divider gives
  the ctrl domain at least one more ctrl_clk edge in reset first, but at
  power-up the divider can start stopped and give none. After the
  synchronized release the first ctrl_clk edge comes four core_clk cycles
  later, and the ctrl domain stays in reset for the first two edges. Every
  core reset therefore returns the registers to their reset values, whatever
  ctrl_rst_n does. The lanes are held in reset with the core side, and the
  link is in link reset.
- ctrl_rst_n resets the registers and the csr ports only. AXI4 traffic and
  the link go on.
- rx_rst_n holds both sides of the four receive FIFOs empty and puts the link
  into link reset, so open AXI transactions complete with SLVERR.
- tx_rst_n holds both sides of the transmit FIFO empty and puts the link into
  link reset. The transmit lanes leave reset two tx_clk cycles after the
  synchronized release of both core_rst_n and tx_rst_n, and restart their
  output flops in those two cycles.

A core reset ends every AXI4-Lite transfer in flight and stops ctrl_clk_out,
so the AXI4-Lite master must be reset whenever core_rst_n is asserted, for
example with its ARESETn taken as ctrl_rst_n AND core_rst_n. A master that is
only frozen by the stopped clock waits forever for the response of a read or
write that was open at the core reset. The master is then released with
core_rst_n. A transfer that it offers from then on is taken at the fourth
ctrl_clk_out edge after the restart at the earliest, because the ready
outputs stay low while the ctrl domain is in reset and rise only after the
third edge.

What the ports show during and after each reset is given on the Interface
page, section Resets.

Link partner
------------

The home agent on the compute die must keep to these rules, on which the
adapter's throughput and freedom from deadlock rest:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Credit loop of a VC, from the last header of a block leaving the header
       store to its Credit being counted
     - at most 60 ns
   * - Credits returned for each VC once the link runs
     - four (32 entries)
   * - Snoops outstanding to one adapter
     - at most 16
   * - Room for a SnpResp
     - reserved when the snoop is sent
   * - Room for a WrBack and its data
     - reserved when ownership is granted
   * - WrBack for a line with a snoop outstanding
     - accepted
   * - Order of a request after a snooping transaction to its line
     - the request is not answered until that snoop has its SnpResp

The partner follows the adapter's own link reset handshake, which the interface
page gives (Alignment flits and Link reset). Its alignment flits are numbered
and echo the last alignment flit that it received, its first four alignment
flits after every entry go with "alignment received" clear, and it trusts the
adapter and takes its acknowledgement only from current alignment flits, those
whose echo names one of its own alignment flits sent since its entry. An
alignment flit with the bit clear that arrives after the acknowledgement,
before the partner runs, drops it. It sends alignment words while its transmit
side is in reset, and commits a received line only when the next flit in header
position is not an alignment flit.

An echo is judged modulo 256, so it must come back before the adapter has sent
256 more alignment flits. The adapter takes about 30 lane clocks of that
itself (up to 16 flits in its transmit FIFO, its two crossings and its receive
path). The link in both directions and the partner's time from receiving an
alignment flit to sending the first flit that echoes it must therefore stay
below 200 lane clocks together.

Home agent response time and stream figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adapter holds 48 transactions. At full rate (2.5 lane clocks per line) a
slot lives 48 x 2.5 = 120 ns, of which the adapter's own share is about 39 ns.
The table gives the write and the read stream of the bench's workload run
against the time that the home takes to answer at the pins, from the request's
flit at the TX pins to the answer's flit at the RX pins. Each figure is the
mean over lines 100 to 250 of a stream of 400 lines, in lane clocks per line.
They were measured with ``make bench-round-trip`` at commit b11aa90, whose
RTL and testbench are those of release 1.7 (test=workload, seed 1, the home's
latency set by ``+home_latency_ns``; run record of release 1.7, Stream
figures). Release 1.8's RTL (commit 4a9f883) gives the same figures at 75
and 100 ns. The 75 ns row is the run that the sign-off's testbench
makes, and sign-off gives the same two figures. The write stream's limit
holds at every phase of the clocks: ``make bench-phases`` runs write streams
with the home at 20, 40, 60, 75 and 77 ns and core_clk started at 16 phases
against tx_clk, and from the eighth line on every window of 150 lines takes
at most 2.5 lane clocks per line. The home answers in the first
flit that starts at or after its latency, so a figure can move by a few
thousandths from one nanosecond to the next (2.412 at 75 ns, 2.400 at 76 ns).

.. list-table::
   :header-rows: 1

   * - Home at the pins
     - Write stream (lane clocks per line)
     - Read stream
   * - 20 ns
     - 2.500
     - 2.272
   * - 30 ns
     - 2.500
     - 2.308
   * - 40 ns
     - 2.500
     - 2.272
   * - 50 ns
     - 2.500
     - 2.272
   * - 60 ns
     - 2.500
     - 2.308
   * - 75 ns (the bench partner, and the sign-off workload run)
     - 2.500
     - 2.412
   * - 76 ns
     - 2.500
     - 2.400
   * - 77 ns
     - 2.500
     - 2.428
   * - 78 ns
     - 2.520
     - 2.432
   * - 80 ns
     - 2.560
     - 2.480
   * - 85 ns
     - 2.664
     - 2.540
   * - 90 ns
     - 2.748
     - 2.620
   * - 100 ns
     - 2.964
     - 2.804
   * - 120 ns
     - 3.344
     - 3.224
   * - 140 ns
     - 3.760
     - 3.584

The write stream holds 2.5 lane clocks per line with the home at up to 77 ns
at the pins and falls below it from 78 ns; the read stream stays within 2.5 up
to 80 ns. The requirements' 160 ns round trip, less the adapter's own 39 ns,
leaves the home about 121 ns, at which each stream runs at about 3.3 and 3.2
lane clocks per line.

Power
-----

The block's static drop limit is 2% of the supply on each rail, with 2 mW for
each of the 21 register files. The chip's own grid adds its drop on top, so
the chip's budget must leave this share to the block. The block's supply pins
are its M9 straps, twelve for VDD and twelve for VSS, 1.6 um wide, one pair
every 21.6 um across the block.

Supply landing
--------------

The block's supply pins are its M9 straps. The chip's grid lands on every M9
strap of a net, 21.6 um apart across the block, in rows 43.2 um apart up the
core, which is the bump pitch that the chip's grid was assumed to have. That
gives 36 points per net, in the block's coordinates:

.. list-table::
   :header-rows: 1

   * - Net
     - Across (x, um)
     - Up (y, um)
   * - VDD
     - 10.76 to 248.36, every 21.6
     - 32.36, 75.56 and 118.76
   * - VSS
     - 7.56 to 245.16, every 21.6
     - 29.16, 72.36 and 115.56

The block's drop was computed with the supplies held at these points alone,
so it holds only if your grid lands on all of them. Each row lies on one of
the block's M8 straps of the same net, and the via stack under each point is
the block's own. ``flow/power_sources.py`` prints the points from the
block's DEF.

Hand-off views
--------------

``make views`` copies the final layout's GDS and SPEF into ``build/views``,
writes the other views from the final database, and checks them. ``make
signoff`` builds them after the layout. They are never committed. Every view
describes the whole block as the top cell ``cioa``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - File
     - Use
     - Leaves out
   * - ``cioa.gds``
     - the final layout with the cells merged, for the chip's GDS merge, DRC
       and LVS
     - the 21 register files, whose cells are empty because the kit ships no
       layout for them
   * - ``cioa.lef``
     - the abstract for placing the block and routing over it. It has the
       1,143 signal pins, VDD and VSS on their M9 straps, and M1 to M8 blocked
       over the whole block
     - antenna figures and any routing track through the block below M9
   * - ``cioa.v``
     - the netlist for simulation and for timing with the SPEF
     - the supply ports, taps, fill and decap. Simulate it with the kit's
       cell models and the project's register file models
   * - ``cioa_pg.v``
     - the netlist with VDD and VSS and every cell, for LVS at the chip
     - nothing
   * - ``cioa.spef``
     - the flow's extraction with coupling capacitance, for flat timing at
       either corner
     - a corner of its own, because ASAP7 has one set of extraction rules
   * - ``cioa_func.sdc``, ``cioa_shift.sdc``
     - each mode written flat at the SS corner after the SPEF was read. The
       port budgets count from a register's clock pin (``-reference_pin``),
       which the timer evaluates at the corner that you load
     - your drivers and loads, since the drive and load at the ports are
       the block's assumptions
   * - ``cioa_SS.lib``, ``cioa_FF.lib``
     - the boundary timing models of the functional mode (see below)
     - the shift mode, ctrl_clk_out, and the block's clock uncertainty
   * - ``cioa_SS_clocks.txt``, ``cioa_FF_clocks.txt``
     - the arrival of each clock that leaves the block at its output pin,
       counted from its source clock pin as in the clock table
     - the data pins

The abstract is written by the router's abstract writer with every used layer
blocked. The blockages of the implant layers and of M9 are then removed, so
that the chip's grid can land on the supply straps. M8 stays blocked because
it carries the block's own straps.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The last steps of ``make views`` check the views, and each check fails with a
``FAIL`` line that names the view:

- The abstract and both models are read back in OpenROAD, and their pins,
  with directions, must equal the ports of ``cioa.v``. VDD and VSS must be
  supply pins, the GDS must have the one top cell ``cioa``, the SPEF must name
  the design, and neither SDC may ``source`` another file.
- The abstract is held to the GDS. Its size must equal the GDS boundary, and
  each signal pin must lie on the layer of its edge (M5 on the north and south
  edges, M4 on the west and east edges) within 5 nm of its GDS pin shape and
  label. VDD and VSS must lie on M9 alone, each strap a GDS pin shape, and the
  blocked layers must be exactly the metals that the GDS draws on beside the
  supply straps.
- ``make -f flow/flow.mk flow-check-model`` holds both models to the block's
  own timing (see Accuracy of the timing models).
- ``make -f flow/flow.mk flow-check-clock-model`` holds the clock tree paths
  of both models and the clock arrivals of ``cioa_SS_clocks.txt`` and
  ``cioa_FF_clocks.txt`` to the clock reports of the final stage, which
  ``make -f flow/flow.mk flow-clock-report FLOW_STAGE=6_final`` writes (see
  Lane and clock tables).

``make -f flow/flow.mk flow-views-cases`` runs the same checks on the bad
inputs of ``tests/cases/views``, each of which must fail them.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

The models describe the functional mode, with test_mode and scan_en held at 0.
There is no model of the shift mode, so time shift at the chip on the netlist,
the SPEF and ``cioa_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Model
     - Cell libraries
     - Voltage
     - Temperature
   * - ``cioa_SS.lib``
     - ASAP7 SS, LVT, RVT and SLVT
     - 0.63 V
     - 100 C
   * - ``cioa_FF.lib``
     - ASAP7 FF, LVT, RVT and SLVT
     - 0.77 V
     - 0 C

Each model is written in a session with only its own corner's libraries
loaded, the SPEF read, and the functional constraints without their
``set_driving_cell`` lines. The writer would otherwise count the assumed
driver of each clock port into every arc and so hide hold misses at the chip.
No driver is counted at any port, and your own drivers are timed at the chip.
In the same constraints ctrl_clk, which the functional mode generates at the
divider's clock gate, is left out, so that core_clk reaches the ctrl registers
through the gate (``flow/model_sdc.py``). The csr ready, valid and interrupt
outputs have paths from their ctrl registers and from the core_clk sources of
ctrl_hold; with both clocks in the session the writer's early arcs of those
outputs follow the core_clk paths alone. Written so, every path to them
starts at one clock, and their early arcs follow the earliest path.

The block's derates (5% early and late on cells and nets) are inside the
setup and hold arcs, but not inside the clock-to-output arcs. Apply your own
cell delay derates to the block's instance, as to any cell, and they then give
the block's own output timing. Do not derate the instance's timing checks
(``-cell_check``), since that would count the block's derates twice.

Time the models with propagated clocks. The models carry the insertion delay
of the block's trees as clock tree paths, and with ideal clocks OpenSTA
subtracts that delay from the arcs of the clock pin.

Arcs refer to the clock ports core_clk, rx_clk[0] to rx_clk[3] and tx_clk,
and they include the insertion delay of the block's trees. Note these
exceptions:

- The AXI4-Lite pins (``csr_*``) are timed inside the block on ctrl_clk, but
  the model refers their arcs to core_clk. Each setup check is then one
  core_clk period tighter than the real one. Set a setup multicycle of 2
  (hold 1) on these pins at the chip if you need the room.
- tx_data and tx_fwd_clk have arcs from both edges of tx_clk. Create
  tx_fwd_clk[g] at the chip as a generated clock of tx_clk on the block's pin
  (``-edges {1 2 3}``), whose latency the model then gives. The data of a
  group changes within 60 ps of its forwarded edge at the pins, which the
  block holds itself.
- ctrl_clk_out has no arc. Create it at the chip as a generated clock of
  core_clk on the block's pin with ``-edges {1 2 5}``, and the latencies of
  ``cioa_SS_clocks.txt`` and ``cioa_FF_clocks.txt``. It falls with the first
  falling edge of core_clk, 444 ps after its rise.
- The resets and phy_link_up have setup arcs only. scan_in has setup arcs and
  scan_out has clock-to-output arcs on the clock of its chain, since the
  functional mode bounds both. scan_en, test_mode and the unread inputs
  (axi_wlast, the low bits of AxQOS, csr_wstrb and csr_wdata above bit 2)
  have none.

Accuracy of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow-check-model`` times a few ports of each interface twice at each
corner in OpenSTA: once on the block (``cioa.v``, the SPEF and the corner's
cell libraries, with the functional constraints of ``cioa_func.sdc``) and once
on the model alone, in a wrapper of the same ports. Both sessions have
propagated clocks, the same derates, 30 ps of slew at every input and 4 fF at
every output. Each measured input is launched at 0 ps against the rising edge
of its clock port, and each output is timed from its clock port. The figures
are defined alike on both sides:

- The setup figure is the data arrival at the capture pin, less its clock's
  arrival, plus the setup time, the worst over every capturing register.
- The hold figure is the capture clock's arrival plus the hold time, less the
  data arrival, the worst over every capturing register.
- The late and early figures are the latest and earliest arrival at the
  output pin after the edge of its clock port.

Each figure is kept apart by clock edge and data edge. In the block's session
the measured ports lose their budgets, and the scan ports lose the path delays
that the functional mode sets on them, so that the checks are clocked as the
model describes them. The check fails on a port that either side cannot time,
on a figure that one side has and the other lacks, and on a difference beyond
the tolerance.

The tolerance is set from the sources of difference between the two sides:

- Table interpolation. The arcs are tables of the clock and data slews and
  the output load, and 30 ps lies between their index points. The same ports
  measured with 0 ps of slew, on the index points, changed no difference by
  more than 0.4 ps.
- The timers. The models are written by the flow's own timer and read here by
  OpenSTA, on the same SPEF. In a run by hand on the r17 views, the flow's
  timer timed the block's inputs in the same way, and it differed from
  OpenSTA by at most 1.5 ps (setup of axi_araddr[47]), except the hold of
  csr_awvalid. That hold, captured on ctrl_clk behind the divider, is 5.2 ps
  longer in the flow's timer at SS and 2.3 ps at FF, and the models give the
  flow's timer's figure within 0.1 ps. The cause was traced on r33: the
  flow's timer times the inputs of a gate that share one net (such as A2 and
  A3 of an AO32 tied together) as switching together, and so finds early
  edges through such gates up to 15 ps sooner than the cells' Liberty arcs,
  which OpenSTA and sign-off read one input at a time. The models are
  therefore written with tied inputs timed one at a time, as sign-off times
  the block.
- The writer. Against the flow's own timer the models' input figures differ
  by at most 1.7 ps (setup of axi_araddr[47] at FF, the model lower), and
  against OpenSTA every figure but the csr_awvalid hold differs by at most
  0.8 ps. The outputs were compared in OpenSTA alone. The writer leaves out
  the arcs from one output of a cell to another, which the kit gives FAx1
  (CON to SN) and HAxp5 and both timers follow. In release 1.2 (r37) a
  rising axi_awvalid reached a register through such an arc, and the SS
  model was 7.1 ps optimistic on its hold. Since release 1.3 synthesis uses
  neither cell (FAx1 is kept out, HAxp5 is among the platform's barred xp
  cells), no path of the block passes such an arc. In r99's models (release
  1.8) every figure is within 0.6 ps of the block's at SS and 0.4 ps at FF,
  and the clock figures within 0.6 ps of the clock table.

A model figure that hides delay or constraint from the chip is optimistic and
can hide a setup or hold miss at the chip. A pessimistic figure only costs
margin. The check therefore allows 2 ps on the optimistic side, above the
largest optimistic difference seen with either timer (1.7 ps), and 6 ps on the
pessimistic side. The 6 ps were set on r17 from the csr_awvalid hold
difference with 0.8 ps to spare. That difference came from the tied inputs
and is gone from models written as above, but the tolerance is kept.
Setup, hold and late figures are optimistic when the model's is lower than
the block's, early figures when it is higher.

The table gives the range of differences of each port, model less block, over
its figures, clock edges and data edges, from ``flow-check-model`` on the views
of r99, 128 figures at each corner (runs/model_r99.txt; printed by
``flow/integration_tables.py --model``). Figures on a path through a register
file rest on the register files' typical-only Liberty view and are estimates;
the check marks every such figure.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Figures
     - SS (ps)
     - FF (ps)
   * - AXI4 in
     - axi_awvalid
     - hold, setup
     - 0.0 to 0.0
     - -0.1 to 0.1
   * - AXI4 in
     - axi_wdata[0]
     - hold, setup
     - -0.1 to 0.3
     - 0.0 to 0.0
   * - AXI4 in
     - axi_wdata[255]
     - hold, setup
     - -0.1 to 0.2
     - -0.1 to 0.1
   * - AXI4 in
     - axi_araddr[47]
     - hold, setup
     - -0.1 to 0.1
     - 0.0 to 0.0
   * - AXI4 in
     - axi_rready
     - hold, setup
     - 0.0 to 0.0
     - -0.1 to 0.1 (estimate)
   * - AXI4 out
     - axi_awready
     - early, late
     - -0.2 to 0.0
     - -0.2 to 0.1
   * - AXI4 out
     - axi_rvalid
     - early, late
     - -0.1 to 0.4
     - -0.1 to 0.3
   * - AXI4 out
     - axi_rdata[0]
     - early, late
     - -0.2 to 0.2
     - -0.2 to 0.2
   * - AXI4 out
     - axi_rdata[255]
     - early, late
     - -0.1 to 0.2
     - -0.2 to 0.3
   * - AXI4 out
     - axi_bid[7]
     - early, late
     - -0.4 to 0.2
     - 0.0 to 0.2
   * - AXI4-Lite in
     - csr_awvalid
     - hold, setup
     - -0.1 to 0.1
     - 0.0 to 0.0
   * - AXI4-Lite in
     - csr_wdata[0]
     - hold, setup
     - -0.1 to 0.1
     - -0.0 to 0.1
   * - AXI4-Lite out
     - csr_rdata[0]
     - early, late
     - -0.2 to 0.6
     - -0.2 to 0.4
   * - AXI4-Lite out
     - csr_awready
     - early, late
     - -0.4 to 0.3
     - -0.3 to 0.3
   * - AXI4-Lite out
     - csr_wready
     - early, late
     - -0.4 to 0.3
     - -0.2 to 0.3
   * - AXI4-Lite out
     - csr_bvalid
     - early, late
     - -0.4 to 0.3
     - -0.2 to 0.3
   * - AXI4-Lite out
     - csr_arready
     - early, late
     - -0.4 to 0.3
     - -0.3 to 0.3
   * - AXI4-Lite out
     - csr_rvalid
     - early, late
     - -0.4 to 0.2
     - -0.3 to 0.3
   * - AXI4-Lite out
     - csr_irq
     - early, late
     - -0.4 to 0.3
     - -0.3 to 0.3
   * - RX data
     - rx_data[0]
     - hold, setup
     - -0.1 to 0.1
     - -0.1 to 0.1
   * - RX data
     - rx_data[63]
     - hold, setup
     - -0.1 to 0.1
     - -0.1 to 0.1
   * - RX data
     - rx_data[127]
     - hold, setup
     - -0.0 to 0.1
     - -0.1 to -0.0
   * - TX data
     - tx_data[0]
     - early, late
     - -0.3 to -0.0
     - -0.2 to -0.0
   * - TX data
     - tx_data[127]
     - early, late
     - -0.3 to -0.0
     - -0.2 to -0.1
   * - scan in
     - scan_in[0]
     - setup
     - 0.1 to 0.1
     - -0.0 to -0.0
   * - scan in
     - scan_in[19]
     - setup
     - 0.0 to 0.2
     - 0.1 to 0.1
   * - scan out
     - scan_out[0]
     - early, late
     - -0.2 to 0.5
     - -0.1 to 0.4
   * - scan out
     - scan_out[15]
     - early, late
     - -0.2 to 0.4
     - -0.0 to 0.1

Note that without derates on the model the clock-to-output figures differ
from the block's by the 5% (25 ps at SS on axi_rvalid), which is why the check
applies the mode's derates on both sides, as the chip must.

Lane and clock tables
~~~~~~~~~~~~~~~~~~~~~

These are the tables of layout r99, the layout of release 1.8, timed on its
final database and SPEF one corner a session with the derates
(``make flow-lane-table`` and ``make flow-clock-report`` with FLOW_STAGE=6_final;
runs/lanes_r99.txt and runs/clocks_r99.txt). Margins and arrivals are in ps.
Both tables are printed by ``flow/integration_tables.py`` from those files.

The window margin at the pins of every lane group and edge. An RX row times
the group's rx_data pins to the flops that capture on that edge against the
150 ps window, a TX row the group's tx_data pins against that edge of its
forwarded clock and the 60 ps window.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - RX 0
     - rise
     - 89.5
     - 73.2
     - 109.1
     - 103.0
   * - RX 0
     - fall
     - 78.3
     - 62.8
     - 105.4
     - 96.7
   * - TX 0
     - rise
     - 9.7
     - 23.1
     - 17.2
     - 36.1
   * - TX 0
     - fall
     - 14.3
     - 16.9
     - 16.2
     - 33.8
   * - RX 1
     - rise
     - 121.5
     - 74.5
     - 123.7
     - 103.2
   * - RX 1
     - fall
     - 114.9
     - 63.7
     - 121.8
     - 96.9
   * - TX 1
     - rise
     - 12.5
     - 21.7
     - 20.5
     - 34.0
   * - TX 1
     - fall
     - 16.7
     - 14.8
     - 19.3
     - 31.0
   * - RX 2
     - rise
     - 121.4
     - 76.0
     - 123.9
     - 104.1
   * - RX 2
     - fall
     - 114.7
     - 65.6
     - 121.8
     - 97.8
   * - TX 2
     - rise
     - 11.9
     - 19.2
     - 19.0
     - 32.1
   * - TX 2
     - fall
     - 15.3
     - 13.4
     - 17.2
     - 30.4
   * - RX 3
     - rise
     - 96.3
     - 75.2
     - 111.7
     - 103.7
   * - RX 3
     - fall
     - 86.7
     - 64.8
     - 109.7
     - 97.4
   * - TX 3
     - rise
     - 12.1
     - 20.8
     - 20.2
     - 32.4
   * - TX 3
     - fall
     - 16.9
     - 14.5
     - 19.3
     - 30.8

Insertion delay and skew of every clock against its cap, counted from the
block's clock pins, to which the chip balances its trees. Each sink's arrival
at its active edge is taken less the arrival at the clock pin itself, at the
same edge, corner and derate. The driving cell of the constraints (a BUFx2
on every input) stays on each clock port and sets the slew at the pin, but
its delay, given in the pin rows, is not counted, as in the timing models.
ctrl_clk and ctrl_clk_out count from the core_clk pin, and the TX rows from
the tx_clk pin to the pins. Skew is the latest arrival less the earliest,
both counted from the pin's late arrival, so no row takes credit for the
clock path that its sinks share. The uncapped rows of every register clock
pin count each register at both edges of its clock pin, whether or not that
edge is active there, with ctrl_clk's registers under core_clk at ctrl_clk's
own edges. They measure what the clock tree paths of the timing models give.
The rows marked FAIL stand open in the block's pending list.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Caps (insertion / skew)
     - SS, ps (skew)
     - FF, ps (skew)
     - Result
   * - core_clk pin, the driver's delay
     - none
     - 7.2 to 11.1 (3.9)
     - 4.0 to 5.4 (1.4)
     - info
   * - rx_clk0 pin, the driver's delay
     - none
     - 17.2 to 28.3 (11.1)
     - 9.8 to 13.8 (4.0)
     - info
   * - rx_clk1 pin, the driver's delay
     - none
     - 16.6 to 27.4 (10.8)
     - 9.4 to 13.4 (4.0)
     - info
   * - rx_clk2 pin, the driver's delay
     - none
     - 16.2 to 26.9 (10.7)
     - 9.3 to 13.3 (4.0)
     - info
   * - rx_clk3 pin, the driver's delay
     - none
     - 16.6 to 27.4 (10.8)
     - 9.4 to 13.3 (3.9)
     - info
   * - tx_clk pin, the driver's delay
     - none
     - 37.6 to 61.8 (24.2)
     - 19.8 to 28.1 (8.3)
     - info
   * - core_clk every register clock pin, rise
     - none
     - 262.9 to 333.5 (73.3)
     - 161.4 to 223.5 (63.1)
     - info
   * - core_clk every register clock pin, fall
     - none
     - 267.9 to 349.4 (84.0)
     - 166.6 to 241.5 (76.0)
     - info
   * - rx_clk0 every register clock pin, rise
     - none
     - 30.6 to 98.5 (75.4)
     - 18.7 to 62.5 (46.9)
     - info
   * - rx_clk0 every register clock pin, fall
     - none
     - 31.0 to 97.0 (72.1)
     - 19.2 to 65.3 (49.1)
     - info
   * - rx_clk1 every register clock pin, rise
     - none
     - 30.1 to 98.5 (75.7)
     - 18.6 to 62.9 (47.4)
     - info
   * - rx_clk1 every register clock pin, fall
     - none
     - 30.5 to 97.0 (72.5)
     - 19.0 to 65.4 (49.3)
     - info
   * - rx_clk2 every register clock pin, rise
     - none
     - 29.3 to 96.2 (74.3)
     - 17.8 to 61.2 (46.5)
     - info
   * - rx_clk2 every register clock pin, fall
     - none
     - 29.6 to 95.0 (71.5)
     - 18.2 to 63.7 (48.4)
     - info
   * - rx_clk3 every register clock pin, rise
     - none
     - 29.1 to 96.4 (74.7)
     - 17.6 to 61.2 (46.7)
     - info
   * - rx_clk3 every register clock pin, fall
     - none
     - 29.6 to 95.1 (71.6)
     - 18.1 to 63.7 (48.5)
     - info
   * - tx_clk every register clock pin, rise
     - none
     - 45.4 to 136.2 (104.8)
     - 28.4 to 94.8 (72.2)
     - info
   * - tx_clk every register clock pin, fall
     - none
     - 48.7 to 147.8 (110.0)
     - 30.5 to 104.3 (79.1)
     - info
   * - core_clk registers and register files
     - 350 / 80
     - 262.9 to 333.5 (73.3)
     - 161.4 to 223.5 (63.1)
     - pass
   * - core_clk at the ctrl_clk gate
     - none
     - 186.3 to 213.4 (29.8)
     - 118.3 to 134.7 (17.4)
     - info
   * - ctrl_clk registers, from the core_clk pin
     - 420
     - 274.2 to 327.3 (55.9)
     - 170.7 to 204.2 (34.6)
     - pass
   * - ctrl_clk_out pin, from the core_clk pin
     - 420
     - 294.9 to 339.7 (47.6)
     - 183.3 to 209.3 (27.1)
     - pass
   * - rx_clk0 every sink
     - 120
     - 30.6 to 98.5 (75.4)
     - 18.7 to 62.5 (46.9)
     - pass
   * - rx_clk0 capture flops
     - 120 / 20
     - 30.6 to 41.1 (18.0)
     - 18.7 to 26.1 (10.5)
     - pass
   * - rx_clk1 every sink
     - 120
     - 30.1 to 98.5 (75.7)
     - 18.6 to 62.9 (47.4)
     - pass
   * - rx_clk1 capture flops
     - 120 / 20
     - 30.1 to 40.6 (17.8)
     - 18.6 to 25.8 (10.3)
     - pass
   * - rx_clk2 every sink
     - 120
     - 29.6 to 96.2 (73.9)
     - 18.2 to 61.2 (46.1)
     - pass
   * - rx_clk2 capture flops
     - 120 / 20
     - 29.6 to 39.9 (17.6)
     - 18.2 to 25.3 (10.2)
     - pass
   * - rx_clk3 every sink
     - 120
     - 29.1 to 96.4 (74.7)
     - 17.6 to 61.2 (46.7)
     - pass
   * - rx_clk3 capture flops
     - 120 / 20
     - 29.1 to 40.3 (18.6)
     - 17.6 to 25.7 (11.2)
     - pass
   * - tx_clk registers
     - none
     - 45.4 to 136.2 (104.8)
     - 28.4 to 94.8 (72.2)
     - info
   * - tx_clk launch flops of group 0
     - none
     - 47.2 to 78.3 (45.1)
     - 30.2 to 47.8 (23.4)
     - info
   * - tx_clk launch flops of group 1
     - none
     - 46.5 to 78.4 (45.9)
     - 29.5 to 48.8 (25.1)
     - info
   * - tx_clk launch flops of group 2
     - none
     - 45.9 to 79.5 (47.6)
     - 28.8 to 49.3 (26.3)
     - info
   * - tx_clk launch flops of group 3
     - none
     - 45.4 to 79.6 (48.2)
     - 28.4 to 50.0 (27.4)
     - info
   * - tx_clk to the tx_data pins of group 0
     - 150
     - 130.1 to 172.6 (56.4)
     - 78.6 to 106.0 (33.2)
     - FAIL
   * - tx_clk to tx_fwd_clk0
     - 150
     - 138.1 to 176.1 (52.0)
     - 83.8 to 104.9 (26.9)
     - FAIL
   * - group 0 bits to their forwarded edge
     - none
     - skew 54.3
     - skew 27.5
     - info
   * - tx_clk to the tx_data pins of group 1
     - 150
     - 129.4 to 170.0 (54.6)
     - 77.8 to 103.5 (31.5)
     - FAIL
   * - tx_clk to tx_fwd_clk1
     - 150
     - 138.5 to 176.0 (51.5)
     - 84.8 to 105.8 (26.8)
     - FAIL
   * - group 1 bits to their forwarded edge
     - none
     - skew 56.3
     - skew 30.1
     - info
   * - tx_clk to the tx_data pins of group 2
     - 150
     - 129.4 to 173.3 (57.9)
     - 77.4 to 106.7 (35.1)
     - FAIL
   * - tx_clk to tx_fwd_clk2
     - 150
     - 140.6 to 178.5 (51.8)
     - 86.0 to 107.2 (27.0)
     - FAIL
   * - group 2 bits to their forwarded edge
     - none
     - skew 57.7
     - skew 30.6
     - info
   * - tx_clk to the tx_data pins of group 3
     - 150
     - 128.7 to 170.5 (55.8)
     - 76.8 to 104.4 (33.4)
     - FAIL
   * - tx_clk to tx_fwd_clk3
     - 150
     - 138.6 to 176.9 (52.3)
     - 85.3 to 106.9 (27.4)
     - FAIL
   * - group 3 bits to their forwarded edge
     - none
     - skew 56.8
     - skew 30.5
     - info


The models of release 1.1 fail the check on three hold figures, all on the
pessimistic side: a falling axi_araddr[47] needs 173.0 ps of hold in the SS
model against 157.9 ps in the block (+15.1 ps) and +7.6 ps at FF, and a
falling csr_awvalid +6.4 ps at SS. The rising data of the same ports agree
within 0.3 ps. These models therefore ask the chip for up to 15 ps more hold
than the block needs at that pin. The cause was the tied inputs described in
Accuracy of the timing models. Written again from r33 with tied inputs timed
one at a time, the models keep every one of the 112 figures at each corner
within 0.5 ps of the block's, and their clock figures are unchanged. To get
such models for release 1.1, run ``make views`` of the current flow on r33's
final database.

The models' clock figures against the clock table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow-check-clock-model`` reads the min and max clock tree paths of each
clock pin from both models at the driver's slew at the pin, and derates them
by the mode's 0.95 and 1.05, since the models leave the derates out of these
paths as of the clock-to-output arcs. Each path holds a rise and a fall
figure. The rise figure is the earliest (min) or latest (max) rising arrival
over every register clock pin that the clock reaches, and the fall figure the
same for the falling arrival, whether or not that edge clocks the register.
The check compares each with the clock table's row of every register clock
pin at the same edge, and the arrivals of the clocks that leave the block with
their rows. It holds each figure within the tolerance of Accuracy of the
timing models (2 ps optimistic, 6 ps pessimistic). A late figure is
optimistic when the model's is lower, an early one when it is higher. On the
views of r66 (release 1.3), model less table, in ps, as below. On r72's
views every difference is within 0.4 ps at SS and 0.5 ps at FF, on r96's
(release 1.7) within 0.4 ps at SS and 0.5 ps at FF, and on r99's (release
1.8) within 0.5 ps at SS and 0.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Figure
     - SS
     - FF
     - Result
   * - core_clk
     - tree path rise min, max; fall min, max
     - 0.0, +0.1; +0.1, +0.2
     - 0.0, +0.1; 0.0, +0.1
     - pass
   * - rx_clk[0] to rx_clk[3]
     - tree path rise min, max; fall min, max
     - -0.1, -0.1 to 0.0; 0.0 to +0.1, +0.1
     - -0.2 to -0.1, -0.2 to -0.1; 0.0, 0.0 to +0.1
     - pass
   * - tx_clk
     - tree path rise min, max; fall min, max
     - -0.1, -0.2; +0.1, +0.1
     - -0.1, -0.2; 0.0, 0.0
     - pass
   * - ctrl_clk_out
     - early, late arrival
     - 0.0, 0.0
     - 0.0, 0.0
     - pass
   * - tx_fwd_clk[0] to tx_fwd_clk[3]
     - early, late arrival, both edges
     - 0.0
     - 0.0
     - pass

The chip balances its trees with the rise figures, the insertion of the
clock's rising edge. The fall figures give the falling edge, which also
reaches the rising-edge registers without clocking them, so the latest fall
lies up to 13 ps after the latest rise (core_clk at both corners; 7 to 9 ps
at tx_clk).


Metal-only fixes
----------------

The layout holds 79 islands of spare cells among its control logic, so that
a fix found after the masks are made can be made in metal alone and the
block's base layers, which every one of its four copies shares, stay as
they are. The islands are described in the layout guide, section Spare
cells. ``doc/spares.csv`` lists every spare of the release layout with its
island, kind, cell and place in um. It is generated from the release's final
DEF by ``make -f flow/flow.mk flow-spares FLOW_STAGE=6_final
FLOW_SPARE_TABLE=doc/spares.csv``.

To get a fix, write the RTL change as a patch of the repository
(``eco/NAME.patch``) and the layout change as a patch file
(``eco/NAME.eco``), then run, on a build of the release:

.. code-block:: sh

   make -f flow/flow.mk flow-eco ECO=NAME
   make -f flow/flow.mk eco-signoff ECO=NAME

``flow-eco`` synthesizes a copy of the RTL with the patch applied, for the
equivalence check. It then reads the release's routed database, wires the
spares as the patch file says, takes the wires off every net whose pins
changed and routes those nets again, and writes the patched layout's
database, SPEF, netlist and GDS under the FLOW_VARIANT ``eco_NAME``. Last it
writes the clock table, the lane table, the clock pin checks and the spare
table of the patched layout. ``build/eco/NAME/times.txt`` gives each step's
run time. ``eco-signoff`` runs the sign-off checks that judge a patched
layout (frozen, equiv, timing, the layout group, drc and lvs) with
``signoff/cioa_eco.toml``. Its [frozen] table holds the ports, pins, pin
order, outline and base layers of the release layout, and lists the metal
and via layers that a patch may change.

A patch file holds one step a line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Step
     - Meaning
   * - ``spare INSTANCE``
     - the patch uses this spare, which must be free
   * - ``net NAME INSTANCE/PIN``
     - NAME is the net that this pin is on in the release layout
   * - ``new NAME``
     - a new net, written as ``eco_NAME``
   * - ``cut INSTANCE/PIN``
     - takes the pin off its net
   * - ``join INSTANCE/PIN NAME``
     - puts a pin that is on no net onto the net NAME

Nets are looked up before any step runs, so a ``net`` line names the net as
the release layout has it. Synthesis flattens the logic, so most nets have
names such as ``_058251_``. Find them from the register whose next state
changes: its D pin's net is the old next state, and the cells on that net
show where the logic comes from. A spare input that the patch leaves tied
stays on its island's tie cell, and a spare output that it leaves open stays
open. Give a new flop its clock from the leaf net of a register nearby, so
that it joins that register's tree.

A patch cannot place, move, resize or remove a cell, or swap a threshold
voltage, so it cannot speed a path up. The stage stops without writing a
layout when a cell would change, when the router leaves a violation on a
net, or when the patched layout misses setup or hold at either corner. An
island holds two NAND2, NOR2, inverters and flops and one buffer, AOI22,
OAI22 and XNOR2 each. Any other function must be built from these, from the
spares of more than one island if needed, at the cost of longer wires. A
spare flop has no scan input, so a register built from one is not on a scan
chain, and its logic is not tested by the scan patterns.
