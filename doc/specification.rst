Specification
=============

The coherent I/O adapter connects the I/O chiplet's fabric to one compute die over
a die-to-die link. PCIe DMA reads and writes arrive on a 256-bit AXI4 slave as 64 B
lines. The adapter turns each line into coherent requests to the home agent on the
compute die, keeps every line in flight in a hazard table, and carries headers and
data over four DDR lane groups in each direction. The chiplet holds four copies,
so the block is built once and placed four times.

The block is implemented in ASAP7 as one flat level, ``cioa``. What is seen at the
ports and registers is specified in the interface page. This page gives the
structure, the protocol rules that the structure follows, the pipeline and its
budgets, and the sizes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Runs
   * - core_clk
     - port core_clk
     - 1.125 GHz (0.888 ns)
     - request and response pipelines, tables, all 21 macros, core side of every
       crossing FIFO
   * - ctrl_clk
     - core_clk through one clock gate on the block, which passes every second
       core_clk pulse
     - 562.5 MHz, high for 444 ps of 1.776 ns (25%)
     - AXI4-Lite registers and the ctrl reset synchronizer
   * - ctrl_clk_out
     - port ctrl_clk_out, from ctrl_clk through one buffer
     - 562.5 MHz, 25%
     - the external AXI4-Lite master
   * - rx_clk0 to rx_clk3
     - port rx_clk[g]
     - 1.0 GHz, both edges
     - capture flops and write side of the receive FIFO of group g
   * - tx_clk
     - port tx_clk
     - 1.0 GHz, both edges
     - read side of the transmit FIFO and the DDR launch flops
   * - tx_fwd_clk0 to tx_fwd_clk3
     - port tx_fwd_clk[g], from tx_clk
     - 1.0 GHz
     - reference of the transmit data of group g

core_clk and ctrl_clk are synchronous and every path between them is timed. A
signal that crosses from core_clk to ctrl_clk is held for at least two core_clk
cycles. Every other pair of clocks is asynchronous.

The divider is a phase register on core_clk that toggles every cycle and drives
the enable of a kit clock gate (ICG) on core_clk. The gate passes the core_clk
pulse that follows each cycle with the phase at 1, so every rising edge of
ctrl_clk is a rising edge of core_clk, and a ctrl register takes a core register's
value from before the shared edge, in simulation as in the cells. The gate's test
enable is scan_en.

The mode ``func`` has scan_en at 0. The mode ``shift`` has scan_en at 1, every clock
port at 100 MHz, and the clock gate held open by scan_en, so that the ctrl
registers shift on core_clk. In capture (scan_en at 0) ctrl_clk follows the phase
that scan loaded, so scan can detect a stuck enable of the gate. test_mode is
unread since release 1.1. The tester still drives it, at 0 in ``func`` and at 1 in
``shift``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Module
     - Function
     - Storage
   * - cioa
     - top: reset synchronizers, divider, the units below
     -
   * - cioa_core
     - the request side, from the AXI4 ports to the header queue and back
     -
   * - cioa_axi_in
     - AW, W and AR intake with skid registers, legality check
     - flops
   * - cioa_hazard
     - hazard lookup, way allocation, release, wake of waiting requests and snoops
     - u_hazard_way0 to 3 (128x64), 512 valid and 512 owned flops
   * - cioa_txn
     - transaction slots, request type, byte masks, write-back scheduling,
       response queue
     - flops, and the byte mask of a write in word 0 of its slot's read buffer
       line, which a write never uses
   * - cioa_snoop
     - snoop queue of 16, lookup, wait, snoop response
     - flops
   * - cioa_wbuf
     - write line buffer, merge of RdOwn data under the inverse byte mask
     - u_wbuf0 to 7 (64x64)
   * - cioa_rbuf
     - read line buffer
     - u_rbuf0 to 7 (64x64)
   * - cioa_axi_out
     - R and B in order per AXI ID
     - flops
   * - cioa_hdr_queue
     - four VC queues of 32 headers, credit counters, VC arbitration
     - u_hdr_store (128x64)
   * - cioa_tx_pack
     - header and data flit packing, alignment flits in link reset
     - flops
   * - cioa_rx_unpack
     - flit unpacking, dispatch of the four slots, commit of received lines
     - flops
   * - cioa_lane_align
     - deskew of the four receive groups on core_clk
     - flops
   * - cioa_rx_lane (four)
     - DDR capture, 64-bit word, receive crossing FIFO
     - flops
   * - cioa_tx_fifo_ctrl
     - pointers of the transmit crossing FIFO, one read control for all groups
     - flops
   * - cioa_tx_lane (four)
     - transmit FIFO storage of one group, DDR launch, forwarded clock
     - flops
   * - cioa_link
     - link state, link reset, error and status counters
     - flops
   * - cioa_csr
     - AXI4-Lite registers and interrupt
     - flops

The SRAMs, clock gates, synchronizers and the divider sit behind wrappers
(cioa_ram_128x64, cioa_ram_64x64, cioa_clock_gate, cioa_sync, cioa_clock_div).
cioa_clock_div holds its own clock gate and the ctrl_clk_out buffer as kit cells.
All 21 macros are the kit's 1R1W register files, fakeregfile_128x64 and
fakeregfile_64x64, with rclk and wclk on core_clk. Their read is synchronous: the
read address is taken at a rising edge and the data is valid in the next cycle.
Each port's clock comes through a clock gate in the wrapper, enabled by the
port's own enable and opened by scan_en, so a register file's clock pin only
toggles in the cycles that read or write it. The pins draw their Liberty
energy at every edge, whether the port is enabled or not.
The kit ships only a typical Liberty view for them and a Verilog model with the
wrong ports, so the project has its own model, and every figure that rests on
their timing is an estimate. A read and a write of the same address in one cycle
are never relied on: the RTL bypasses them.

The sizing parameter is OUTSTANDING, the number of transaction slots. The slots,
byte masks, ordering tables and the used depth of the line buffers follow it. The
plan was 64, with 48 to 72 accepted. At 64 the first synthesis gave 96,374 cells,
and 79,029 once the request side had been reduced, against the planned 50,000, so
OUTSTANDING is set to 48, the value nearest that size. Each line buffer then uses
48 of its 64 lines (512 bits over eight 64-bit macros, word w of a line in macro
w). The frozen RTL synthesizes to about 71,000 cells at 48 (71,181, with about
20,000 flops), because its flops and their read muxes, not the slots, set most of
its cells. The plan's size is corrected to that figure (revision 2 of the plan),
and the outline at 53% is 266.76 by 135.54 um of die. The flow adds the clock
trees, scan, port buffers and repair cells to that count.

Slot numbers are 6 bits wide, so a slot field can name slots 48 to 63, which do
not exist. The tag of a CompData or CompOwn and of its data flits comes from the
link and can hold such a number, and a slot pick that finds no slot gives 63. A
read of the slot state at slot n of 48 or more returns the state of slot n - 16
(slots 32 to 47), in simulation and in the netlist alike. A response whose tag is
48 or more is still a protocol error.

Protocol rules
--------------

The message formats are given in the interface page. These rules make the link
protocol free of deadlock, and the message model checks them.

1. A request (RdShared, RdOwn, MkOwn) leaves only with a credit entry of its VC.
   Each Credit adds 8 entries. Counters are 0 after link reset, the home returns
   four Credits per VC once the link runs, each request sent takes one entry, and
   a Credit that would take a counter past 32 is a credit error.
2. Responses take no credit. The adapter reserves a slot and a line buffer entry
   when it accepts a request. The home reserves room for a SnpResp when it sends
   a snoop, and room for a WrBack and its data when it grants ownership. WrBack and
   SnpResp wait in a response queue that the packer serves first.
3. The home keeps at most 16 snoops outstanding.
4. Each direction delivers messages in order, and the four slots of a header flit
   take effect in slot order.
5. A line is held from the hazard decision that issues its request until its
   release: the CompData header for RdShared, WrAck for a write. A request to a held
   line waits for the release, whatever its channel.
6. A snoop to an owned line waits for WrAck, then answers. Ownership begins with
   the CompOwn header, or the CompData header of a RdOwn. A snoop to a line whose
   request has had no response is answered at once. A snoop is judged by the state
   at its arrival, which all earlier messages, including earlier slots of its own
   flit, have made. A grant in a later slot of its flit does not make it wait. A
   snoop whose tag is still in use counts as a seventeenth snoop.
7. The home accepts a WrBack while it has a snoop outstanding for that line.
8. A write's WrBack is queued once its ownership arrives and, for RdOwn, its line
   has been committed. The write sends B once WrBack and both data flits are in the
   transmit FIFO and every older write of its ID has sent B. Its hazard entry stays
   held until WrAck, so the hazard table holds more lines than there are slots.
9. A request's tag is its slot. A WrBack's tag is its hazard entry.
10. A request takes its slot at the hazard decision, whether it issues or waits.
    A waiting request keeps its slot and enters the lookup again when an entry of
    its set is released, so later requests of its ID can never take every slot
    ahead of it.
11. Waiting requests of one set issue in the order of their first decision. Only
    the oldest waiter of a set enters the lookup again. A new request that meets a
    set with waiters waits behind them without taking an entry, so a new write can
    never overtake an older waiting write to the same line.
12. A line received just before a link reset is kept back until the next flit in
    header position shows that it was not cut short (see the interface page).

The home's ordering decision is recorded here. The requirements say that a request
or snoop to a held line waits for the release. For a snoop this holds only for an
owned line. A snoop to a line whose request has had no response is answered at
once, because the home has ordered that request after the snooping transaction,
and a snoop that waited for it would deadlock.

Request pipeline
----------------

Cycles count from the AXI handshake at edge 0. Cycle n ends at edge n.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - intake register, arbitration between AW, AR, waiting requests and snoops,
       hazard macro read address, valid bits of the set sampled
   * - 2
     - macro data, four-way tag compare, issue decision, slot taken
   * - 3
     - W beats written to the write buffer
   * - 4
     - header build and write into the header store
   * - 5 and 6
     - header store read, bypassed when the VC queue is empty
   * - 7 and 8
     - VC arbitration, credit check and flit packing
   * - 9
     - transmit FIFO write at edge 9

A write starts its lookup and takes its slot on AW. Its header is built in cycle 4,
where the 64 strobes choose MkOwn or RdOwn, so the 9-cycle limit holds when both W
beats arrive within two cycles of AW. A later W beat delays the header by the same
amount.

The decision in cycle 2 uses the valid and owned bits sampled in cycle 1. It
applies every allocation, release and grant of ownership made in cycle 1, and
takes the tag of an entry allocated in cycle 1 from the allocation, not from the
macro, whose read in cycle 1 saw the old word. When a release and an allocation
meet on one entry at the same edge, the entry stays valid. A request then never
misses an allocation (and takes a second entry for one line), and a snoop never
misses a grant.

A release that clears a valid bit at the edge that ends a decision would still be
missed by that decision. To avoid it, a release wakes the oldest waiter of its set,
and answers a snoop that waits for its entry, at an edge after the one that clears
the valid bit, from the waiter list as it stands then. A request that decided to
wait in the cycle of the clear is therefore on the list when the wake is taken.
When the oldest waiter of a set issues, the next waiter of the set is woken. A
snoop enters the lookup no earlier than the cycle after the grants of its own
header flit have set their owned bits.

A completion that leaves a receive FIFO at edge 0 is registered by the aligner at
edge 1 and dispatched by the unpacker at edge 2. The core side clears the valid
bit at edge 3 and wakes the oldest waiter of the set, which is at the lookup
arbiter in cycle 6 at the latest.

The 9-cycle figure ends at the transmit FIFO write and the 6-cycle figure starts
when a word leaves a receive FIFO, so at the ports the crossings add their own
latency, derived here from the RTL. A flit written into an empty transmit FIFO
passes the two synchronizer stages of the write pointer and the pointer register
on tx_clk, is read into the lane word at the next rising edge of tx_clk, and
leaves the launch flops on bits 31:0 at the rising edge after that. Bits 31:0
therefore leave 4 to 5 lane clocks after the FIFO write, with the delay from the
tx_clk pin to the TX pins on top, and bits 63:32 half a lane clock later.

On receive, a word is formed at the rising edge of rx_clk after the one that
captures its bits 31:0, and is written into its FIFO at the next one. Its write
pointer then passes two core_clk synchronizer stages, and the word can leave at
the core_clk edge after that. Once aligned, the four words of a flit leave their
FIFOs together, so the last group to arrive sets the time. From the edge that
captures bits 31:0 of that group's word to the flit's leaving the FIFOs is 2
lane clocks and 2 to 3 core_clk cycles, 3.8 to 4.7 lane clocks. Each spread is
the phase of the two clocks, and it also covers a first synchronizer stage that
takes the pointer one edge late.

Boundary between the request side and the link side
---------------------------------------------------

``cioa_core`` holds the AXI4 ports and the request-side units. The rest of the
block talks to it over the signals below, all on core_clk, all registered at their
source unless noted.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Dir (core)
     - Meaning
   * - link_up
     - in
     - 1 while the link runs. Its fall is the start of link reset
   * - protocol_error
     - out
     - one-cycle pulse: 17th snoop, or a response that no slot or entry expects
   * - hdr_space[3:0]
     - in
     - the VC's header queue can take a header in this cycle and another in the
       next, so the core may send headers of one VC in consecutive cycles
   * - hdr_valid, hdr_vc[1:0], hdr_word[63:0]
     - out
     - request header for VC hdr_vc, taken when hdr_valid is 1. The core asserts it
       only when hdr_space[hdr_vc] is 1
   * - rsp_valid, rsp_ready, rsp_word[63:0], rsp_data, rsp_slot[5:0]
     - out, in, out, out, out
     - response queue head (WrBack or SnpResp). rsp_data marks a WrBack, whose
       data lies in slot rsp_slot of the write buffer. Taken when both valid and
       ready are 1
   * - wbd_read, wbd_slot[5:0], wbd_half
     - in
     - read of one data flit (half 0 bytes 0 to 31, half 1 bytes 32 to 63) of a
       write buffer line
   * - wbd_data[255:0]
     - out
     - the flit, valid in the second cycle after wbd_read
   * - wb_sent, wb_sent_slot[5:0]
     - in
     - the WrBack of that slot and both its data flits are in the transmit FIFO
   * - msg_valid[3:0], msg_word[3:0][63:0]
     - in
     - received CompData, CompOwn, WrAck and Snoop slots of one header flit, in slot
       order. Never held off
   * - rxd_valid, rxd_slot[5:0], rxd_half, rxd_data[255:0]
     - in
     - a received data flit of the CompData of that slot
   * - commit_valid[3:0], commit_slot[3:0][5:0]
     - in
     - these lines were not cut short by a link reset and may be used
   * - slots_used[6:0]
     - out
     - transaction slots in use
   * - lost_valid, lost_count[9:0]
     - out
     - one-cycle pulse at the start of link reset with the number of writes that
       had B but no WrAck

A header presented in the cycle ending at edge k, with its VC queue empty, a credit
entry available and the packer idle, is written into the transmit FIFO at edge
k+5. The wbuf read port serves the packer only, and the core gives the receive
merge priority over W beats on the write buffer's write port.

Link side
---------

Receive lanes
~~~~~~~~~~~~~

Each group captures its 32 pins on both edges of its rx_clk, forms a 64-bit word
each cycle, and writes it into its own receive FIFO of 8 words with Gray pointers.
The four rx_clk are asynchronous to each other, so the aligner on core_clk deskews
the groups. The FIFO is written every rx_clk cycle. A write into a full FIFO is an
overflow, which is a protocol error.

The aligner searches on the sequence numbers of the Align words (Interface, section
Link reset). A word counts as an Align word only with bits 29:0 clear as well. While
it searches, it pops each group on its own and drops every word that is not an Align
word. Once every group holds an Align word, it holds back only a group whose number
trails another group's, by dropping that group's word, and the other groups keep
their words until the trailing groups catch up. It locks when all four show the same
number. Numbers are compared modulo 256, and a group trails another when its number
is lower by 1 to 127. A group that no other group leads is therefore never held
back, even when another group shows the same number. A group that the search holds
fills its FIFO and drops words while the others keep up, so it can trail by more
than the FIFO's 8 words. Apart from a restart or a realignment, the aligner drops
the words of all four groups only when their numbers differ and none trails another,
or when they have not met within eight core_clk cycles.

A hold of the search can fill a FIFO, which then drops the words that arrive, and a
later lock can be taken on words that such a gap follows. The gap lies within the
FIFO's 8 words and the few writes before the writer sees the first pops after the
lock, and the unpacker finds it as a misaligned alignment flit and drops the
alignment. The packer therefore sets "alignment received" only once 16 flits have
followed the lock.

Transmit lanes
~~~~~~~~~~~~~~

The transmit FIFO holds 16 flits with one write pointer on core_clk and one read
pointer on tx_clk. The storage of group g sits with that group's launch flops, and
one read control pops the four groups together, so all four words of a flit always
leave in the same lane clock. The entry of a header flit also holds the number of
data flits that follow it (0, 2 or 4), and the read control starts a header flit
only when the whole sequence is in the FIFO, so an idle flit can never fall between
a header and its data. When no sequence is ready, the read control sends idle.

Each group sends its 64-bit word as two halves, bits 31:0 after the rising edge
and bits 63:32 after the falling edge, and holds bits 63:32 in a flop of their own
for the falling edge. Every pin is the XNOR of a flop on the rising edge and a flop
on the falling edge. Each flop stores its bit XOR the other flop's state, so an
edge changes only the flop that it clocks, and the pin switches once, through one
clock-to-output and one XNOR arc, without a glitch. The forwarded clock leaves
through its own copy of this output, which sends 1 after every rising edge and 0
after every falling edge, so data and clock of a group switch through the same
cells. The launch flops of each group take tx_clk through one large buffer of
their own beside the tx_clk pin.

The output flops keep no reset value, since each holds the XOR of all earlier
bits. The lanes stay in reset for two lane clocks after their reset is released,
and in those two clocks the output flops are set to fixed values: the forwarded
clock's flops first, and those of the data one lane clock later, when the clock
is already low. Both then start together with an alignment word.

Packer
~~~~~~

While the link runs, the packer fills each header flit with responses first, then
with request headers of VCs that hold a credit entry, in round robin over the VCs.
It puts at most two data-bearing slots into one header flit, which keeps a sequence
at five flits and still carries a write stream at 2.5 flits per line. While the
FIFO has room for a whole five-flit sequence (at most 11 flits used), it sends a
header flit as soon as it has something to send. Above that level the link is
busy for at least 11 lane clocks, so only a full header flit (four slots) leaves,
and a partial one keeps filling. Without this rule, under a backlog each flit of
room let a header go with a single request or write-back, and a write stream with
the home answering in 40 ns fell to 3.7 lane clocks per line.

Write-backs leave in the order in which their writes may send B. The transaction
engine picks the write-back of a write that is the oldest open write of its ID
first, and any other pending write-back only when no such write has one. Picked
by slot number alone, the write-backs of younger writes went first, their B waited
for the oldest, and the slots then came free in bursts that kept the link short
of write-backs.

The packer must find a write-back whenever a header flit has a free data slot.
A request therefore takes no data slot that a waiting write-back could fill. The
transaction engine tells the packer, one cycle late, whether one or two and more
write-backs wait beyond the response register (in the pool, or read by the slot
read port and refused by the full register). The packer counts a write-back that
the register holds and that it does not take in the cycle as waiting too, and
takes a request only into a slot that leaves as many free slots as the flit's
free data slots that the waiting write-backs could fill. A full header flit
could otherwise leave with one write-back and three requests: while a full flit
waits for room in the FIFO, the register keeps the write-back that it cannot
take, the port's next write-back goes back to its pool, and after the launch
the requests fill the new flit before that write-back reaches the register.

The transaction engine's slot read port serves, one per cycle, a retry, the header
of a write whose last W beat comes after its decision, a pending header or a
write-back. A pending write-back is picked ahead of the W-beat read, and the header
of that write then waits in the pending pool, which costs nothing while its VC
queue holds requests. With the W-beat read first, a burst of AW handshakes held
the port for up to eight cycles, the packer found no write-back, filled the header
flit with requests and sent it with one data slot. Each such flit cost the link
one lane clock, and the write stream with the home at 40 ns measured 2.533 lane
clocks per line.

A header or write-back that the port picked in the cycle of a link reset is not
put back into its pool while the link is down, so nothing from before the reset
leaves after the restart. During link reset the packer sends alignment flits, and
finishes any sequence that it had started first.

Link control
~~~~~~~~~~~~

cioa_link holds the link state (down, aligning, running), takes every cause of link
reset, counts LINK_RESETS and LOST_WRITES, and keeps the error bits. rx_rst_n and
tx_rst_n reach it through core_clk synchronizers. phy_link_up passes a
synchronizer first.

The handshake of link reset is given in the interface page (Link reset). The
packer numbers the alignment flits and writes into each one the echo that
cioa_link keeps of the last alignment flit that the unpacker delivered.
cioa_link counts the alignment flits sent since the last entry and judges
every received alignment flit by its echo, both for the trust in the other
side and for the acknowledgement. A taken acknowledgement is dropped when an
alignment flit with the bit clear arrives after it while the adapter is not
running, because the other side has then restarted since it sent it. Otherwise
it is kept until the next entry, so one that arrives before the adapter has
sent its own still counts when the adapter sends it. The link comes up once the
adapter holds an acknowledgement and has sent an alignment flit with the bit
set, in either order.

A side runs only on an acknowledgement that the other side sent after it had
received a flit of this side's current entry, and every clear flit of the other
side's handshake arrives before that acknowledgement. A running side therefore
meets a clear flit only from a new entry of the other side, which needs a new
cause there. An echo comes back a few tens of lane clocks after the flit that
it names, far fewer than 256 alignment flits, so its age taken modulo 256
cannot alias. The integration notes (Link partner) give the bound.

The other side may restart its own handshake right after its acknowledged
flit, so that no further acknowledged flit follows. If the adapter starts to
run before the first flit of that restart arrives, that flit starts link reset
again, with one count in LINK_RESETS. If the flit arrives first, the adapter
drops the acknowledgement and stays in link reset without a count. The other
side's flits are current again only once they echo a flit of the adapter's
current entry, and the handshake that follows brings the link up.

Resets
------

Every flop has a synchronous reset or none. Each reset input passes through a
two-flop synchronizer in every domain that it resets. Both sides of a crossing FIFO
are held in reset while either side's reset is asserted, because a pointer reset on
one side alone replays or loses flits. Each side therefore also gets a synchronized
copy of the other side's reset.

core_rst_n resets the divider, so ctrl_clk stops low, since the gate's latch then
holds 0. The divider's entry and stop flops have no reset, so at power-up it can
also start stopped, and the ctrl domain may get no ctrl_clk edge during the first
core reset. The ctrl domain's reset is ctrl_rst_n, synchronized on ctrl_clk, or
ctrl_hold, the synchronized core reset ORed with a core_clk register that holds
the domain in reset until two ctrl_clk edges after the divider restarts. The
first ctrl_clk edge comes four core_clk cycles after the synchronized core reset
falls. While ctrl_hold is asserted, the csr ready, valid and interrupt outputs
and every ctrl-domain signal that the core domain reads are held at their reset
values. The ctrl domain is therefore defined from the synchronized core reset
on, whatever state its flops power up in, and its flops take their reset at the
first ctrl_clk edges after the release at the latest, whichever reset is
released first. A core reset also ends
every AXI4-Lite transfer in flight, so the external master must be reset with the
core (Integration notes, section Resets).

Sizes
-----

Headers sit in one 128x64 store, 32 entries per VC at addresses 32v to 32v+31. The
hazard table has 128 sets of four ways. Its entry is {way, set} and its word holds
the tag (line address bits 41:7), the VC, the slot and whether the request is a
write. The valid and owned bits of the 512 entries are flops.

A slot's whole life at full rate, from allocation to release, is the round trip
that the slots cover at one line per 2.5 ns: 120 ns for 48 slots (the plan's 64
covered 160 ns). The adapter's own share of a write slot's life was measured at
40 ns in the workload run (19 ns from AW to the request at the pins, 21 ns from the
grant at the pins to B), and 33 ns for a read, against the plan's estimate of 20 ns.
The home must therefore answer within 75 ns at the pins for the full rate, with a
few nanoseconds of margin. A VC's credit loop, from the last header of a block leaving the header
store to its Credit being counted, must be at most 60 ns: 32 entries, less a block
of 7 waiting at the home, then carry 0.4 requests per ns, the rate of a one-class
stream.

Throughput
----------

A write line needs two headers and two data flits, 2.5 flits when four headers
share a header flit, which is the specification's rate exactly. A read line needs
one header and two data flits inbound (2.25 flits). A stream of reads and writes
together needs more than the link carries, so each direction's rate is measured with
its own stream: writes for transmit and reads for receive, both of one traffic
class.

The full rate is also the link's own limit, since a write line can never take
less than 2.5 flits. A stream therefore meets it only while every flit carries
two write-backs and the link never idles. With the home answering in 75 ns the
slots hold the stream just below the link's rate, and the write stream measures
2.500. With a home that answers in 40 ns, the stream's first requests leave one
per header flit at the AXI rate, while no write-back exists yet, and their grants
return together. The first write-backs follow those grants: in the stream's first
lines (before the eighth at every phase that ``make bench-phases`` sweeps), a
header flit may leave with one write-back and the link may idle for a lane
clock, depending on the phases of the clocks. From then on, while write-backs
wait, every header flit of the run carries two, so the stream runs at the
link's rate at every phase of the clocks.

The write and read streams' figures against the home's latency, over lines
100 to 250, are given once, in the integration notes (Home agent response time
and stream figures): with the home at 75 ns the write stream measures 2.500 and
the read stream 2.412 lane clocks per line, and the write stream stays at 2.5
from 20 ns to 77 ns. Above about 77 ns the slots, not the link, set the rate (see Sizes).
