r13: the TX pins launched from flop pairs
=========================================

r13 built the layout of commit 84bfd9f from the clock tree onwards, on the
placement of the same RTL and constraints (synthesis to placement 3 minutes,
the clock tree to GDS 26 minutes beside other runs, both on 4 threads), and
ran sign-off's parasitics, corners, slack and electrical checks on it. It
answers the TX window miss of r11.

Cause
-----

In r11 every TX bit was an AO222 that tx_clk selected, with an inverted copy
of tx_clk on its second term. The forwarded clock was the same cell with
constant inputs, so it always switched through the true select. A bit that
fell at the rising edge switched through the inverter and the complement
select, and the AO222's three-high pull-up, 76 ps after its forwarded edge.
At the falling edge the same pair of arcs made the data early. No placement
could mend it, because the two arcs differ inside the structure.

Fix
---

Every TX pin is now the XNOR of a rising-edge flop and a falling-edge flop.
Each flop stores its bit XOR the other flop's state, so an edge changes one
flop only, and the pin switches once, through one clock-to-output and one
XNOR arc. The forwarded clock is a copy of that output that sends 1 and 0, so
data and clock leave through the same cells for every transition at both
edges (Specification, Transmit lanes).

The constraints define each forwarded clock with edges 1 2 3 on its port. The
timer then traces its rise from tx_clk's rise through the rising-edge flop and
its fall from the fall. With -divide_by 1 it also took a rise of the port from
tx_clk's fall through the falling-edge flop, since the XNOR is not unate, and
compared each bit with the other flop's arcs. The same-edge multicycles now start
at the clock tx_clk.

``flow/tx_clock.tcl`` clocks the 264 launch flops through a tree of their
own, built after the tree builder's: a root beside the tx_clk pin, a trunk
over each group and four leaves of 16 data flops. The forwarded clock's two
flops hang on four small inverters from the trunk, about 8 ps later than the
data at SS, which centres the window. Without them the setup check, whose
window is 20 ps narrower, kept 0.3 ps at SS while hold kept 17 ps. The hook
also gives every launch cell one master again (the floorplan's repair had
sized only the data's XNORs and flops), buffers the scan outputs of the
launch flops and keeps the cells from repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r13
   * - TX setup, SS
     - -55 ps on 128 bits
     - met, 7.6 ps left (group 3)
   * - TX hold, SS
     - -9 ps on 87 bits
     - met, 4.6 ps left (group 2)
   * - TX setup and hold, FF
     - met
     - met, 16.1 ps of setup and 26.4 ps of hold left
   * - tx_fwd_clk at the pins, SS
     - 213 to 220 ps
     - 226 to 244 ps
   * - tx_fwd_clk at the pins, FF
     - 125 to 131 ps
     - 130 to 149 ps

The slacks are the flow's extraction timed one corner a session, as
``flow-clock-report`` times it. The clock report of the final database, at SS::

  tx group 0 rise: data flops  102.8 to  123.2 ps, clock flop  135.6 ps, tx_fwd_clk at the pin  233.1 ps
  tx group 2 fall: data flops  105.6 to  125.7 ps, clock flop  136.8 ps, tx_fwd_clk at the pin  244.4 ps

The worst setup path at SS, from the port to the pin::

   26.16   26.16 ^ tx_clk (in)
   33.08   59.25 ^ tx_launch_root/Y (BUFx16f_ASAP7_75t_SL)
   39.27   98.52 ^ tx_launch_trunk0/Y (BUFx16f_ASAP7_75t_SL)
   22.23  120.75 ^ tx_launch_leaf0_0/Y (BUFx12f_ASAP7_75t_SL)
   47.61  170.77 ^ u_tx_lane0.g_pin[1].u_data_out.u_rise/QN (SDFHx4_ASAP7_75t_SL)
   35.27  206.04 v u_tx_lane0.g_pin[1].u_data_out.u_pin/Y (XNOR2x2_ASAP7_75t_SL)
   21.73  227.77 v output2132/Y (BUFx4f_ASAP7_75t_SL)
          10.96   slack (MET)

Sign-off's own extraction and timing agree within 2 ps (worst TX setup 7.5 ps
and hold 5.2 ps at SS, 16.0 ps and 26.6 ps at FF), and the rows that pended
the TX misses now cover nothing::

  PASS  parasitics   3 of 3 items passed, 771 s
  FAIL  slack        32 of 39 items passed, 776 s
          fail pending/output_setup/func/*: nothing fails under the pending row cioa:slack:output_setup/func/*: remove the row
          fail pending/output_hold/func/SS: nothing fails under the pending row cioa:slack:output_hold/func/SS: remove the row

The slack group still fails on other items: setup at SS by 5.8 ps on 7 RX
capture flops of group 3 (rx_data[122] to u_rx_lane3.fall_capture[26]), and
the known shift-mode hold from scan_in.

Equivalence of the final netlist with the RTL passed (``make flow-equivalence
FLOW_STAGE=6_final``, 58 s)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

Two layouts came before this one. In the first, the floorplan's repair had
given the data an XNOR2x1 and the clock an XNOR2x2. In the second, sign-off's
parasitics reader dropped 297 nets of the launch tree, which shared their
names with their buffers. The tree builder's tx_clk root also sat behind the
launch root there, and the mean tx_clk arrival that shift mode counts from
came so late that tx_data missed output hold in shift mode by up to 4 ps at
FF, scan_out[19] by 9 ps and a scan hop out of a launch flop by 5 ps in the
functional mode. Its root now stays on the port, which costs the forwarded
clocks about 15 ps.

Not met
-------

The forwarded clocks leave 226 to 244 ps after tx_clk at SS, against a
limit of 150 ps. The output structure alone takes about 95 ps there: 40 ps
from clock to output of the scan flop, 20 to 37 ps through the XNOR and 18 to
22 ps through the port buffer that sign-off asks for. The tree to the four
groups, which lie up to 115 um from the tx_clk pin, takes the rest. The mux
of r11 took about 25 ps less at the pin for the same tree, but its arcs cannot
be matched. Meeting 150 ps with these cells needs a tree of about 50 ps to
every group, which the wires alone exceed for the outer groups, so the limit
needs a review against this structure.

Not run or not judged
---------------------

Of sign-off's timing group, the audits of the constraints (sdc,
constrained, exceptions) and the clocks check were not run: they had not
reported after 30 minutes on the second layout. The whole sign-off, the scan
shift check and the gate-level simulation were not run on this layout. The bench passed
every run on the RTL of 28ac0f7 but the workload's known throughput item, and
the late-data fault still fails it.
