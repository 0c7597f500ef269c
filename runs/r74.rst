r74: first layout with the register files' new allowance
========================================================

r74 is the flow of commit 350c216 to the final GDS on eight threads
(``make flow-place``, then ``make flow-final``, ``FLOW_CORES=8``). 350c216
changed only the constraints and the limits from r72's commit: the register
files' delays take 1.5435 late and 0.5035 early (47% for the corner each
way, the specification's typical-view allowance, with 5% for variation on
top), where they took 1.155 and 0.855. No sign-off was run on it.

The routing stage stopped in the routed clock balance::

  invalid command name "NULL": a call before this one found nothing
      while executing "$net getNet"
      (procedure "worst_slew" line 4)

The balance came to a clock gate as the cell above the earliest register
and looked for its output pin by the name Y, which a gate does not have
(its output is GCLK). The balance now takes a cell's output by its
direction, and the routing stage writes its database before the balance
and prints the stack of a failed balance (commit b2c9ff6).

With that fix the layout routed, and setup missed by far::

  ECO before: setup -88.1/19.6 ps and hold 8.1/2.4 ps at slow/fast, 121 slew and 0 capacitance misses
  ECO after: setup -106.6/19.6 ps and hold 8.1/5.5 ps at slow/fast, 45 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - Stage (flow's view, SS)
     - Worst setup
     - Endpoints missing
   * - Detailed placement, after repair
     - +1.9 ps
     - 0
   * - Global routing, after repair
     - -80.8 ps
     - 925
   * - Final, on its SPEF
     - -106.7 ps
     - 576

None of the 576 missing endpoints started at a register file. 497 ran from
u_rx_unpack's flit register through the hazard table's owned bits, looked
up by the entry of a received WrAck, to the table's valid and owned bits,
and the worst went the same way to u_txn's b_close_q. Timed as sign-off
times it (``flow-macro-paths``, one corner and one mode a session), the
worst path out of a register file was way 1 of the hazard table to
decision_wait, at -11.2 ps in func at SS.

r74 ran on eight threads, where the releases run on six, and the flow's
result changes with the thread count. r75 rebuilt r72 on six threads to
tell the two apart, and r76 to r80 mended the paths above (runs/r76.rst).
