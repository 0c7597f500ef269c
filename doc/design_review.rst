Design review
=============

The plan was reviewed against the requirements by engineers who had no part in
it. They worked concrete cases through it, recomputed its budgets and reported
faults that they could show. A second review of the plan added cases R2-1 to
R2-6, and the review of its revision 2, from the first full layout, added R2-7
to R2-10. The review of the ctrl_clk divider of release 1.1 added R3-1 and
R3-2. It modelled the plan's divider with the kit's cell models and worked
resets, mode changes and scan through it. The table keeps each failing case,
its severity, the fix (or the reason for none) and the test or run that
covers it. Bench runs are named by their plusargs
(``test=hazards`` and so on).

The budget pass confirmed these figures: the hazard cycle leaves about 469 ps after
the macro's clock-to-output (336.5 ps late and 109.8 ps early, the Liberty's 218 ps
with the typical-view allowance of 47% each way and 5% for on-chip variation),
uncertainty and setup, against about 435 ps of logic; a read reaches the transmit
FIFO in 9 cycles; the release path fits in 6; receive setup has more than 100 ps
of margin; every edge has room for its pins; the macros take 5,150 um2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Valid bits sampled a cycle early. A WrAck clears the valid bit in the cycle
       in which a read of that line samples it, so the read waits on a released
       entry forever. Two reads of one line in consecutive cycles take two entries.
     - serious
     - The decision applies every allocation and release of the sampling cycle, and
       takes a just-allocated tag from the allocation.
     - pipeline model (bypass off shows both cases), ``test=hazards``
   * - DR-02
     - A read waits on a held line without a slot, and 64 later reads of its ID
       take every slot and must return after it. Nothing completes.
     - serious
     - A request takes its slot at the hazard decision and waits in it.
     - ``test=order``
   * - DR-03
     - WrBacks queued behind requests with the write VC out of credits, while the
       home's snoops wait for WrAck. No credit returns and nothing completes.
     - serious
     - WrBack and SnpResp take no credit, wait in a response queue that the packer
       serves first, and the home reserves room for them.
     - message model (deadlock check), ``test=credits``
   * - DR-04
     - A credit error puts only the adapter in link reset. The remote never sends
       alignment flits, and no credit returns.
     - serious
     - A side in link reset sends alignment flits until it has received them, and
       alignment flits received while running start link reset.
     - ``test=linkreset``, ``test=resets``
   * - DR-05
     - A reset of one side of a crossing FIFO replays or loses flits, and a
       core-side pointer reset changes several Gray bits at once.
     - serious
     - Both sides of each crossing FIFO are held in reset while either side's
       reset is asserted, and lane resets start link reset.
     - ``test=resets`` (each reset alone in mid-traffic)
   * - DR-06
     - The ctrl_clk divider cannot be reset: the ctrl domain has no clock when
       its reset is released first, and stays unknown.
     - serious
     - Core reset resets the divider and stops ctrl_clk. The ctrl domain is held
       in reset until two ctrl_clk edges after the divider restarts.
     - four-state reset simulation in both release orders, ``test=resets``
   * - DR-07
     - 32 entries with an 80 ns credit loop carry 0.31 headers per ns, so a
       one-class write stream runs at about 5 lane clocks per line.
     - serious
     - WrBack takes no credit, so a stream needs 0.4 requests per ns on one VC,
       which a credit loop of at most 60 ns carries. The loop is an assumption on
       the link partner, stated in the integration notes.
     - ``test=workload`` (one class)
   * - DR-08
     - Write latency counted from the last W beat reached 10 to 12 cycles.
     - serious
     - A write takes its slot on AW, and its header is built in cycle 4 once both W
       beats have arrived within two cycles of AW.
     - latency script, W beats 0, 1 and 2 cycles after AW
   * - DR-09
     - A slot lives through the adapter's own pipeline as well as the link round
       trip, so 64 slots give about 2.8 lane clocks per line.
     - serious as raised
     - Not adopted. The requirements fix the line buffers at eight 64x64 macros each
       way, and OUTSTANDING was later set to 48 by the cell count (see the
       specification, Units). The slots then cover a 120 ns life at full rate. The
       adapter's own share measured 40 ns, so the home must answer within 75 ns
       at the pins.
     - ``test=workload`` with the partner's latency of the integration notes
   * - DR-10
     - Reads and writes together need more than the link carries.
     - minor
     - Each direction's rate is measured with its own stream.
     - ``test=workload``
   * - DR-11
     - The outline of 215 by 108 um is too small for 15,000 scan flops.
     - minor
     - The outline is derived again from the first synthesis.
     - floorplan check in CI
   * - DR-12
     - With 350 ps of insertion at the far end of the trunk, an R flop has no time
       left for its wire.
     - minor
     - Not a fault: port budgets count from the mean clock arrival. Port registers
       are kept near that mean on their trees.
     - sign-off timing (port budgets and port register skew)
   * - DR-13
     - After core_rst_n alone a W beat of an old burst could be taken as beat 0,
       and a write that had B could be lost at link reset without a report.
     - minor
     - core_rst_n is also the fabric's ARESETn. Writes with B but no WrAck at link
       reset are counted in LOST_WRITES and raise csr_irq.
     - ``test=linkreset`` (exact counts, also beside WrAcks that arrive ahead of B),
       ``test=resets``
   * - DR-14
     - The literal rule, in which a snoop to any held line waits, deadlocks: the
       home orders the adapter's request after the snooping transaction.
     - serious
     - A snoop waits only for an owned line, and is answered at once when the
       line's request has had no response.
     - message model (literal rule shows the deadlock), ``test=snoops``
   * - R2-1
     - Four transmit FIFOs with their own pointer synchronizers can let one group
       start a burst a lane clock late, so every later data flit is torn.
     - serious
     - One read control on tx_clk pops all four groups together.
     - ``test=workload``, ``test=resets``
   * - R2-2
     - Repeated identical alignment words cannot show which words belong to one
       flit, so groups released on different words stay a flit apart.
     - serious
     - Alignment flits carry a counting sequence number, and the aligner holds each
       group at the same number.
     - ``test=resets`` (groups in phase, released on different words), ``test=linkreset``
   * - R2-3
     - A new write to a line overtakes an older write of its ID that waits for the
       same line, so memory ends with the older data.
     - serious
     - Waiters of a set issue in order, and a new request meeting waiters waits
       behind them.
     - pipeline model (rule 11 off shows it), ``test=hazards``
   * - R2-4
     - A snoop in the same flit as the ownership grant is answered as if the line
       were not owned, and the later WrBack overwrites the CPU's write.
     - serious
     - Slots take effect in slot order, and ownership begins with the CompOwn or
       CompData header.
     - ``test=snoops`` (grant and snoop in one flit in either order, and a grant in the
       flits just after a snoop)
   * - R2-5
     - A reset in the middle of a line delivers alignment or idle flits as data, and
       the read returns OKAY with wrong bytes.
     - serious
     - tx reset drives alignment words, and a line is committed only when the next
       flit in header position is not an alignment flit.
     - ``test=linkreset`` (line cut short), ``test=resets``
   * - R2-6
     - With link delay, late alignment flits restart link reset on a side that has
       just started to run, and the link never settles.
     - serious
     - Alignment flits carry an "alignment received" bit. A side runs once it has
       sent and received the bit set, and ignores set-bit flits while running.
     - ``test=linkreset`` (link delay in both directions)
   * - R2-7
     - 48 slots do not cover the 160 ns round trip at full rate. A slot lives
       48 x 2.5 = 120 ns at one line per 2.5 lane clocks, and the adapter's own
       share is about 40 ns, so full rate needs the home to answer within about
       80 ns at the pins. A home at 140 ns gives about 3.3 lane clocks per line.
     - moderate
     - No RTL change, since OUTSTANDING stays at 48 in the frozen RTL. The
       integration notes state the home latency that full rate needs and the
       stream figures with a slower home. The bench measured full rate up to a
       home at 77 ns at the pins, the adapter's own share at about 39 ns (so a
       160 ns round trip leaves the home about 121 ns), and 3.37 and 3.23 lane
       clocks per line (write and read) at 120 ns, 3.76 and 3.60 at 140 ns.
     - ``make bench-round-trip`` (``runs/bench_round_trip.rst``)
   * - R2-8
     - The tx_clk tree's stages, not its span, took most of its 120 ps in r17:
       a root, a trunk and a leaf buffer, with the span costing about 20 ps.
     - serious
     - One buffer a group beside the tx_clk pin, and the TX pins packed around
       tx_clk (floorplan revision 2).
     - layout r18 and the clock table (``runs/r18.rst``)
   * - R2-9
     - Stitching the chains again by clock arrival must keep falling-edge flops
       ahead of rising-edge ones. A rising-to-falling step moves a bit two places
       in one shift cycle, and the TX launch pairs and RX capture flops use both
       edges.
     - serious
     - The re-stitch orders each chain's falling-edge flops first.
     - floorplan check (scan/chains) and the scan shift simulation on the
       routed netlist (``runs/scan_restitch.rst``)
   * - R2-10
     - Re-stitching alone will not remove the hold padding. Hold time, the 10 ps
       uncertainty and the flow's own 10 ps repair margin ask for it even where
       the two flops share a leaf.
     - moderate
     - The margin is kept only where the routed run's hold slack shows it is
       needed, and the repair cells are counted by kind before and after.
     - ``runs/scan_restitch.rst``
   * - R3-1
     - A core reset alone loses an AXI4-Lite read in flight, and a master that
       is not reset hangs. The slave takes the read's address, and core_rst_n
       is asserted before the master raises RREADY, which AXI allows. At the
       next ctrl_clk edge ctrl_hold resets the slave and RVALID falls, then
       ctrl_clk_out stops. The master, frozen but not reset, waits for RVALID
       after the restart and never gets it (1 read lost of 52 over 12 core
       resets at 6 offsets).
     - serious
     - Not new in release 1.1: every core reset already resets the ctrl domain
       through ctrl_hold, and the CSR block is unchanged. The integration notes
       now require the AXI4-Lite master to be reset whenever core_rst_n is
       asserted (its ARESETn taken as ctrl_rst_n AND core_rst_n), and the
       testbench resets its master with the core.
     - ``test=resets`` (a read open at core_rst_n, no csr ready or response
       during the reset, a read in the first ctrl_clk cycle out of reset);
       ``make bench-cases`` fails on a master left out of the reset and on a
       ctrl domain that a core reset leaves alone
   * - R3-2
     - With the gate's test enable on test_mode, scan cannot detect a stuck
       enable. In func, 20 core cycles give 10 ctrl_clk pulses, 20 with the
       enable stuck at 1 and none with it stuck at 0. In capture test_mode
       holds the gate open, so the ctrl flop captures the same value in the
       good design and in both faulty ones.
     - moderate
     - The gate's test enable is scan_en. The gate is open in shift, and in
       capture ctrl_clk follows the phase that scan loaded. The review's model
       then told both faults apart (phase 0: good 0, stuck at 1 gives 1;
       phase 1: good 1, stuck at 0 gives 0).
     - the review's capture and shift cases; the shift mode's constraints time
       the ctrl registers on core_clk through the open gate
