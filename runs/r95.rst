r92 to r95: the first layouts of release 1.7's RTL
==================================================

Issue 37 changes the RTL (commit a92d35c: the packer keeps a header flit's
free data slots for waiting write-backs), so release 1.7 is a new layout
from synthesis on.

r92: ``make signoff`` of commit b11aa90
---------------------------------------

``make signoff FLOW_CORES=6 FLOW_PIN="taskset -c 8-13"
SIGNOFF_ARGS=--record`` from a clean clone of commit b11aa90 with build/
empty, from 01:31 UTC. The flow reached the final layout at 01:45 (worst
slack +8.8 ps in its final report). Of the project's checks that run before
the sign-off, the views, their bad inputs and the model check passed (every
figure within 2 ps optimistic and 6 ps pessimistic), and the clock table
missed two kinds of row:

- core_clk's skew, 82.0 ps at SS against its cap of 80 ps (249.7 to
  328.8 ps). The routed balance (flow/clock_balance.tcl) had left the
  registers 35.2 ps apart, against its goal of 25 ps: the latest, the hazard
  table's owned_q registers at 343.6 ps in the balance's own measure, stood
  behind a chain of buffers that each drove one buffer (clkbuf_4_6_0 and
  clkbuf_5_5_0, 24.4 and 12.6 ps), which the tree builder had put there as
  delay on placement estimates. Every threshold voltage step above them was
  spent, and each larger size made them later (up to 352.7 ps), since it
  only loads the driver more; the balance stopped there.
- tx_clk to the TX pins, 172.1 to 181.8 ps at SS: tx_fwd_clk2 at 181.8 ps,
  over release 1.4's 181.6 ps, which issue 37 asks to keep. Group 2's first
  delay inverter, meant to abut its group buffer, stood two rows below it
  after the legalisation, and its stage took 7.2 ps against 5.4 ps in group
  3 (arrivals read on the final database of trial r93 and its SPEF, whose
  TX rows are those of r92).

The sign-off was stopped at 03:23, after 20 checks had passed (lock,
design, size, placement, structure, grid, crossings, lvs, bench, equiv,
macros, electrical, parasitics, slack, corners, rtl, power, coverage, ir
and routing), since the layout was to change.

r93: trial of the routed balance with a buffer taken out
--------------------------------------------------------

r92's databases up to global routing, with the routing stage run again
(``make -f flow/flow.mk flow-route flow-final``, 4 threads) and the balance
of commit d24e4e4: where no step above the latest registers helps, the
first buffer from the root on their way down that drives one cell alone is
taken out, and its driver drives its load (balance::bypass). Two passes
took out clkbuf_5_5_0 (14.2 ps) and then clkbuf_6_11_0 (21.1 ps), each on
the latest register's way at the time; the registers ended 31.5 ps apart
(latest the AXI write entry 3's data registers behind their clock gate, no
single-load buffer above them). The clock table's core_clk skew fell to
78.2 ps at SS (249.7 to 325.0 ps), within its cap. The routed ECO read
setup +10.1 ps and hold +9.3 ps at SS, +17.7 and +7.2 ps at FF. The TX rows
were r92's (172.1 to 181.8 ps), since nothing of that tree changed.

r94: trial of the first delay inverter held beside its group buffer
-------------------------------------------------------------------

r92's placement, with the tree, routing and final stages run again (5
threads) on commits d24e4e4 and a first form of commit 2b4fc74. Two starts
stopped in the tree stage's placement check: first with each group buffer
and its inverter kept FIRM where the script placed them, before
legalisation, which put group 2's buffer over a tap cell; then with the
inverters moved after the buffers' legalisation but in the orientation of
their earlier row (three not placed in rows). The third start legalised the
buffers, put each inverter against its buffer's edge in the buffer's row
and orientation, on the side of the forwarded clock's cells or, where a tap
stood there, on the other side, and kept both FIRM:

.. list-table::
   :header-rows: 1

   * - Group
     - First stage r92 (ps)
     - First stage r94 (ps)
     - tx_fwd_clk at SS, r92 (ps)
     - tx_fwd_clk at SS, r94 (ps)
   * - 0
     - 6.0
     - 4.6
     - 181.4
     - 179.9
   * - 1
     - 5.5
     - 4.2
     - 180.2
     - 180.2
   * - 2
     - 7.2
     - 4.5
     - 181.8
     - 179.2
   * - 3
     - 5.4
     - 8.3
     - 178.8
     - 181.9

Group 3's inverter went to the buffer's far side, away from its output, and
took 8.3 ps. Commit 2b4fc74 therefore tries the rows below and above on the
near side before leaving an inverter where the legalisation put it. r94's
core_clk skew was 78.7 ps at SS.

r95: ``make signoff`` of commit 2b4fc74, stopped
------------------------------------------------

The same command as r92, from a clean clone of commit 2b4fc74, from 03:24
UTC. All four first delay inverters were placed beside their buffers. The
tree stage's placement and tree then differed from r92's, and the routed
balance took the registers from 48.0 to 28.0 ps apart with no buffer taken
out, but the routed ECO began at setup -15.9 ps at SS on two endpoints and
ended there, since its sizes and threshold voltages could not mend them
(``ECO after: setup -15.9/17.8 ps and hold 5.6/5.1 ps``; final report
-16.1 ps). The worst is the clock gate enable of txn row 44
(u_core.u_txn.g_row[44].u_row_gate.u_icg/ENA) from
u_core.u_hazard.decision_slot[3], through a hold buffer of 87.6 ps, whose
clock the balance had slowed to 325.2 ps while the gate's clock arrives at
138.4 ps. The run was stopped at 03:41, before the sign-off, and commit
3eaf08f takes the change back: the release keeps release 1.6's launch tree
with the balance of commit d24e4e4, as in trial r93.
