r98, e98 and x97: trials of release 1.8
========================================

Issue 43 changes the receive aligner (RTL) and asks for every TX pin within
181.6 ps at SS, so release 1.8 is a new layout from synthesis on. These
trials decided the routed ECO's hold buffer step and the forwarded clocks'
edge inverters that the release run r99 takes.

The aligner
-----------

The issue's case, a look-alike word in the partner's last line shortly ahead
of its first alignment flit, holds one group of the search for eight
core_clk cycles. The held group's receive FIFO fills and drops words, a later
lock is taken on words that the gap follows, and the adapter sends
"alignment received" before the gap shows as a misaligned alignment flit.
The partner starts to run on that acknowledgement and enters link reset a
second time when the adapter clears the bit. The bench's lookalike_line
(commits e63a24b, 342bf88) fails on release 1.7's RTL in 13 of its 16
trials on its own, and in all 16 in the sign-off's link reset run
(LINK_RESETS 2 higher, two entries at the partner).

Three forms of the mend were run in the bench (fast build, a debug monitor
bound into cioa_lane_align and not committed):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - f782b68
     - gap mark on the first word after a drop, alignment dropped on it,
       "alignment received" 12 flits after the lock, Align words only with
       bits 29:0 clear
     - lookalike_stream passes (first partner flit 0 taken in each group);
       latest gap seen at flit 9 after a lock; lookalike_line passes with the
       gap mark disabled (tests/cases/bench/gap_never_marked, not caught)
   * - working tree
     - no gap mark, "alignment received" 16 flits after the lock
     - latest realignment by the unpacker at flit 11 after a lock;
       lookalike_exact_stream with seed 2 never brings the link up (5 us)
   * - d041a88
     - as above, with whole 8-bit numbers compared in the search
     - lookalike_exact_stream seed 2 brings the link up with one link reset
       in each group; the first partner flit taken is 13 to 15 in some groups
       (bound 11)

The livelock of the second row: group 0's FIFO, held by the stream's
look-alike words, dropped words while the other groups kept up, until group 0
trailed them by 15 numbers (161 against 176 in the trace). The low four bits
then showed group 0 one ahead, the other groups were dropped as trailing
while group 0 stayed held, and its FIFO kept dropping, so the difference
never closed. Release 1.7's search has the same compare; the case
tests/cases/bench/trail_window_of_seven keeps it under test.

r98: the flow on commit ce8ac2a
-------------------------------

``make -f flow/flow.mk flow-place flow-cts flow-route flow-final
FLOW_CORES=6 FLOW_PIN="taskset -c 4-9"`` from a clean clone of ce8ac2a (the
RTL of f782b68) with build/ empty, 06:29 to 06:36 UTC. The routed balance
took core_clk's registers from 49.0 to 34.2 ps apart. The routed ECO began
and ended at setup -9.0 ps at SS (18 endpoints), since threshold voltages and
sizes gained nothing there. ``signoff run --only slack,electrical`` read::

  fail setup/func/SS: -0.003415 ns (at least 0), axi_rready to u_core.u_axi_out.axi_rdata[219]$_DFFE_PP_/D; 4 of 42961 endpoints miss, by 0.006781 ns in all

with hold +6.8 ps and every electrical item passed. The worst path runs from
axi_rready through a buffer of 43 loads (56 ps) into the read data register,
behind two hold buffers of 52 and 33 ps that the tree step had put at its D
pin, while the register's hold at FF had about 54 ps to spare.

e98: the routed ECO with the hold buffer step
---------------------------------------------

r98's databases to global routing, with only the routing stage run again
(6 threads) and the step of commit 4a9f883: on each path that still misses
setup after the threshold voltage and size steps, a hold buffer is taken out
where every load's hold keeps 10 ps after its early delay, else made the
smallest hold buffer that keeps 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r98
     - e98, taking out only
     - e98
   * - Hold buffers taken out, made smaller
     - 0, 0
     - 5, 0
     - 5, 13
   * - Routed ECO setup, hold at SS (ps)
     - -9.0, +8.2
     - -7.5, +8.2
     - +0.1, +8.2
   * - Sign-off setup, hold (ps)
     - -3.4, +6.8
     - not run
     - +5.7, +6.8

The first start stopped with an error, since the locked cells' list still
held a buffer taken out; the step now drops it from the list.

x97: the forwarded clocks' edge inverters
-----------------------------------------

r97's flow folder, with the tree, routing and final stages run again
(``FLOW_CORES=4 FLOW_PIN="taskset -c 11-14"``) at commit 613a7e7; the same
command at r97's commit first gave r97 again, bit for bit. The falling edges
of the forwarded clocks reached the pins last: at SS in r97 the rising edges
left 10.1 to 13.1 ps of setup against 19.2 to 23.6 ps of hold in the TX
window, the falling edges 15.7 to 19.0 ps against 9.3 to 13.4 ps, since the
XNOR's falling arcs are slower behind one shared delay chain. The clock
flops' scan buffers had also stayed where the placement put the flops
before their cells were gathered, with 4.2 to 12.1 um of wire on the flops'
outputs. flow/tx_edges.tcl, after core_clk's routed balance, gives the
rising flop an INVx1 and the falling flop an INVx2 of its own behind the
first inverter, stands them and the scan buffers beside their flops in free
sites, and routes those 28 nets again.

.. list-table::
   :header-rows: 1

   * - Row at SS (ps)
     - r97
     - x97
   * - tx_data groups 0 to 3
     - 172.1 to 173.3
     - 172.1 to 173.3
   * - tx_fwd_clk0, 1, 2, 3
     - 181.4, 180.2, 181.8, 178.8
     - 179.9, 177.3, 179.3, 176.5
   * - TX window setup, hold
     - 10.1, 9.3
     - 10.9, 11.8
   * - core_clk skew
     - 78.2
     - 78.2

tx_fwd_clk2's falling path, from the tx_clk pin: group buffer 58.2 ps, first
inverter 16.2 to 16.0, second inverter 6.2 to 5.9 (INVx4 for both flops to
INVx2 for one), falling flop 44.8 to 43.2 (3.84 to 2.92 fF on its output),
XNOR 36.3 to 35.9, port buffer 19.4. The same change made before the tree
step's repairs, or before global routing, turned the whole course of the
layout: core_clk's skew came to 82.0, 76.2 and 84.2 ps at SS in three
trials. x97 did not run the sign-off.

Not run in these trials: the whole sign-off, the views and their models, and
the metal-only ECO flow with the new steps.
