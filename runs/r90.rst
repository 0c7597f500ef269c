r89 and r90: the timing models' csr arcs, and the forwarded clocks' launch cells
================================================================================

All three runs below start from r88's layout, rebuilt on this machine: ``make
-f flow/flow.mk flow-place`` and ``flow-final`` and then ``make views`` at
commit aba68a5 (6 threads, cores 0 to 5) gave r88's figures again, among them
the model check's eight failing figures (csr_bvalid and csr_irq early, 18.8 to
46.8 ps optimistic) and the clock table's TX rows (170.4 to 184.2 ps at SS).

The models' early arcs (issue "Release 1.6", part 1)
----------------------------------------------------

The model check of commit aba68a5 measures csr_bvalid and csr_irq among the
csr outputs. With csr_awready, csr_wready, csr_arready and csr_rvalid added
to its ports (commit 20b7f3c), the same views of r88 fail it on 24 figures,
every early figure of those six outputs at SS and FF, from 15.1 to 46.8 ps
optimistic; their late figures agree within 0.2 ps.

The r88 models carry two arcs from core_clk's rising edge at each of these
outputs (the early and the late one). The early arc equals the earliest
arrival through ctrl_hold, whose sources are core_clk registers, and not the
earlier arrival through the output's ctrl register, which ctrl_clk
launches. ctrl_clk is a generated clock on the divider's clock gate output,
which is no port of the block, so the writer refers its paths to core_clk's
port; at an output reached by paths of both clocks its early arc took the
core_clk paths' value. The three variants of the model constraints tried in
r86 (with and without the csr multicycle, and with ctrl_hold's paths made
false) kept ctrl_clk and left the arcs unchanged.

The models were then written on the same layout with constraints in which
ctrl_clk is left out, so that core_clk reaches the ctrl registers through
the gate, with ctrl_clk_out generated from the core_clk port with ctrl_clk's
edges and the csr ports' input and output delays moved to core_clk
(flow/model_sdc.py, commit 20b7f3c). Against the models of the views, only
the early arcs of the six csr outputs changed (every table value of every
other pin within 0.005 ps, at SS and FF), and the model check, with its
six csr outputs, passed: every figure within 0.4 ps at SS and 0.6 ps at FF,
the six outputs' early figures within 0.3 ps. Nothing of the layout, the
RTL or the sign-off constraints changed for this.

The TX pins (part 2)
--------------------

On r88's final database at SS, the forwarded clocks of groups 2 and 3 reach
their pins 184.2 and 182.8 ps after the tx_clk pin, against 177.1 ps in
group 1. The stages from the group buffer's output on, with the constraints'
driver on the port (so 62 ps above the clock table's figures):

.. list-table::
   :header-rows: 1

   * - Group
     - Group buffer output
     - Second delay inverter output
     - Clock flop output (fall flop)
     - XNOR output
     - Pin (fall)
   * - 1
     - 116.0
     - 626.1 (fall)
     - 668.8
     - 703.3
     - 726.0
   * - 2
     - 116.0
     - 629.7
     - 675.3
     - 710.3
     - 733.1
   * - 3
     - 116.0
     - 629.6
     - 675.0
     - 709.6
     - 731.6

In group 1 the clock's flops, XNOR and delay inverters lay within 2 um of
each other; in group 2 they were spread over 6 um, from 2.97 to 9.45 um above
the die's edge, and group 2's port net took 4.4 ps against 0.6 to 0.7 ps in
the other groups. Resizing the two delay inverters (twelve pairs of INVx3 to
INVx11, tried on the routed database of r88 without routing again) made the
forwarded clocks at most 0.6 ps earlier, so the chain is not what costs the
time.

r89 (trial, commit aba68a5 with the first form of the change, in a trial
clone: the floorplan and placement again, which repeated r88's, then the
tree and routing) set each forwarded clock's launch cells halfway between its
port buffer and its group buffer before the legalisation that follows the
tree. The forwarded clocks took 179.5, 176.1, 181.5 and 181.7 ps at SS, the
TX window's worst setup and hold were 10.9 and 9.3 ps. Its first delay
inverter was still placed where the placement had left the clock's flops,
and the group net reached it 2.7, 1.0, 5.2 and 4.5 ps after the group
buffer's output in groups 0 to 3.

r90 (trial, the same with the first delay inverter abutting its group
buffer, commit 0bc67f1's flow/tx_clock.tcl; r88's placement, the tree and
routing again) gave, from its clock table and lane table at SS:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - r88
     - r90
   * - tx_clk to tx_fwd_clk0 to 3
     - 180.5, 177.1, 184.2, 182.8 ps
     - 180.7, 178.2, 178.1, 177.5 ps
   * - tx_clk to the tx_data pins, by group
     - 171.7, 170.5, 170.4, 171.2 ps
     - 172.4, 170.1, 171.2, 170.9 ps
   * - TX window, worst setup and hold
     - 11.0 ps (group 1), 5.4 ps (group 2)
     - 9.8 ps (group 3), 8.9 ps (group 0)
   * - core_clk registers and register files, insertion and skew
     - 257.5 to 331.8 ps, 75.7 ps
     - 250.3 to 319.6 ps, 70.7 ps
   * - Routed ECO, setup and hold at SS and FF
     - +11.0 / +18.4 ps, +5.4 / +5.3 ps
     - +9.8 / +17.9 ps, +9.0 / +7.3 ps

No sign-off check ran on r89 or r90. The change went to commit 0bc67f1, whose
``make signoff`` is r91 (run record r91).
