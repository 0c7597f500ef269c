r76 to r80: setup under the new allowance
=========================================

Each run is the flow of one commit to the final GDS on six threads, as the
release runs it (``FLOW_CORES=6``). After r74 (runs/r74.rst) the worst paths
did not start at a register file but ran from u_rx_unpack's flit register
into the hazard table and the transaction engine. Each run took the worst
paths of the last, read them, and mended their cause in the RTL, the
constraints or the routed ECO. The figures are the flow's own at SS: the
global routing stage's report, which follows the scan inputs' hold repair
and the detailed placement after it, and the final layout on its SPEF.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Global routing (the stage's report)
     - Final
   * - r76, 918a985
     - a WrAck's clear reads each entry's own owned bit, and B's close takes
       the WrAck's valid last
     - -62.0 ps
     - -41.7 ps, 78 endpoints (46 to u_txn's acked_q)
   * - r77, 342c404
     - the hazard decision's masks; msg_word, a second copy of the flit
       register for the core's decoders; the ctrl_hold gating of the csr
       outputs (issue 28, part 1)
     - -154.2 ps; core_clk paths within 0.6 ps of their goal after the repair, csr outputs -124.4 ps
     - core_clk -5.9 ps at one endpoint; csr outputs -128.0 ps
   * - r78, 86d9d33
     - the multicycle from ctrl_hold's sources to the csr outputs
     - -21.8 ps
     - -9.4 ps before the routed ECO, -41.4 ps after it
   * - r79, 174ad71
     - the routed ECO's setup repair by sizes alone; the W allowance's sums
       formed ahead
     - -185.8 ps; 8.9% of the die above routing capacity
     - detailed routing left 481 violations, no extraction
   * - r80, 4ff8115
     - the echo rule of the link handshake (issue 28, part 2)
     - -40.5 ps (+8.5 ps at the end of the stage's setup repair)
     - met in the flow's view; sign-off's slack check passes, +2.8 ps

r76: the owned lookup of a WrAck
--------------------------------

In r74 the WrAck path ran from the flit register through a lookup of the
512 owned bits by the message's entry, which then chose the entry that the
release cleared. A WrAck of an owned entry clears that entry, so each entry
can read its own owned bit in place of the lookup, and the lookup's result
(wrack_valid) remains only for the transaction engine and the error bit.
In u_txn, B's close and the open-owner counts now match the message's
entry against the slots first and take wrack_valid last. The functions are
the same, and the bench gives the same figures.

r77: the decoders' copy of the flit register
--------------------------------------------

In r76, 75 of the 78 missing endpoints started at u_rx_unpack's flit
register, whose fanout reaches the receive data path at the east edge and
the decoders in the hazard table and the transaction engine. Its own input
arrives with 203.9 ps to spare. A second register of the same flit
(msg_word) feeds the decoders, and the placer puts it near them. The hazard
decision was also rewritten so that the register files' tag compares meet
only masks made from the earlier state. In r77 every core_clk path came
within 0.6 ps at global routing.

The csr outputs missed by up to 128.0 ps. Part 1 of issue 28 holds them
through ctrl_hold, a core_clk signal, and each such path was timed as one
core cycle against the 800 ps output delay. ctrl_hold falls only at a
ctrl_clk edge whose registers are reset, and rises while the master is in
reset, so the next sample comes a ctrl_clk period later and the outputs are
low on both sides of each change. The functional mode takes two core cycles
for setup from its sources (commit 86d9d33), with the testbench's
assertions named in the constraint's comment.

r78: the routed ECO
-------------------

r78 reached -9.4 ps before the routed ECO, at three endpoints of
u_axi_in's W allowance. The ECO's free setup repair then added 298 buffers
and routed 500 nets again around the congestion, and setup ended at
-41.4 ps, at u_rx_unpack to the hazard table's valid bits::

  ECO before: setup -9.4/21.0 ps and hold 8.4/9.5 ps at slow/fast, 1 slew and 1 capacitance misses
  ECO after: setup -41.0/21.0 ps and hold 8.4/5.8 ps at slow/fast, 0 slew and 0 capacitance misses

Replayed on r78's database from before the ECO, a repair limited to sizes
and threshold voltages with no cell moved kept -9.4 ps and routed 4 nets
again, and so did the repair's few-cells mode. The ECO now repairs setup by
sizes and threshold voltages alone (commit 3d425ee). The W allowance's path
came from axi_wvalid, 400 ps into the cycle by its budget, through an add
and a subtract; its next value is now picked by the handshakes from sums
formed ahead (commit 174ad71).

r79: routing
------------

r79's global placement put part of the hazard table's logic below the
register file band, between the lanes, and global routing found 8.9% of the
die above capacity near (130, 37) um, against 2.1% to 4.0% in r75, r77 and
r78. Detailed routing stopped after four rounds with 481 violations, most
of them shorts on M6 over the header store, and the extraction refused the
layout. Nothing in r79's change reaches the placer but the W allowance's
logic, so the placement is taken as the flow's spread on a small change;
r80 placed the table above the band again.

r80
---

r80 builds the RTL with both mends of issue 28 merged. Its routed ECO
began at -5.8 ps at SS and ended there, with 4 hold buffers, and the final
layout met setup and hold in the flow's view. Sign-off's slack and
electrical checks, run alone on it, passed::

  PASS  electrical   13 of 13 items passed, 568 s
  PASS  slack        36 of 36 items passed, 569 s

Its worst setup was +2.8 ps in func at SS, from axi_wstrb[20] to a W
entry's full flag, a port path with 400 ps of budget, and its worst hold
+7.2 ps at FF. The worst path out of a register file met by +70.0 ps
(hazard way 0 to decision_wait, ``flow-macro-paths``), against +1.9 ps
for r72's layout under the same allowance (runs/r75.rst), since the tag
compares now meet only masks made from the earlier state.

A CI rehearsal of r80's commit failed two steps. The floorplan check read
53.5% at the floorplan, half a point over the 53% target: the decoders'
copy of the whole flit had added 256 flops. The copy now holds only each
message's op and entry, the fields that the decoders' critical paths start
from (52 flops, commit 0f1a9d9), and the check reads 53.4% again. The
mutants check caught 25 of 30 (83.3%, at least 85%); the release's own
draw is in its run record.
