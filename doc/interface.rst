Interface
=========

This page specifies what you see at the ports and registers of the coherent I/O
adapter (``cioa``). It is complete enough to verify the block from. Where two
requests can meet on one address or resource, it gives the outcome, or says that
the order is free.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Core clock, 1.125 GHz (period 0.888 ns)
   * - core_rst_n
     - in
     - 1
     - Core reset, active low, asynchronous. Also the fabric's ARESETn
   * - ctrl_rst_n
     - in
     - 1
     - AXI4-Lite domain reset, active low, asynchronous
   * - rx_rst_n
     - in
     - 1
     - Reset of the four receive lane domains, active low, asynchronous
   * - tx_rst_n
     - in
     - 1
     - Reset of the transmit lane domain, active low, asynchronous
   * - phy_link_up
     - in
     - 1
     - PHY status, asynchronous. The link is held in link reset while it is
       low
   * - axi_awvalid, axi_awready
     - in, out
     - 1, 1
     - AXI4 write address handshake
   * - axi_awid
     - in
     - 8
     - Write ID
   * - axi_awaddr
     - in
     - 48
     - Write byte address
   * - axi_awlen, axi_awsize, axi_awburst
     - in
     - 8, 3, 2
     - Burst shape. Only awlen 1, awsize 5 and awburst INCR (1) are legal
   * - axi_awqos
     - in
     - 4
     - Bit 3 selects the traffic class
   * - axi_wvalid, axi_wready
     - in, out
     - 1, 1
     - AXI4 write data handshake
   * - axi_wdata, axi_wstrb, axi_wlast
     - in
     - 256, 32, 1
     - Write data, byte strobes and last beat
   * - axi_bvalid, axi_bready
     - out, in
     - 1, 1
     - AXI4 write response handshake
   * - axi_bid, axi_bresp
     - out
     - 8, 2
     - Response ID and status (OKAY 0, SLVERR 2)
   * - axi_arvalid, axi_arready
     - in, out
     - 1, 1
     - AXI4 read address handshake
   * - axi_arid, axi_araddr
     - in
     - 8, 48
     - Read ID and byte address
   * - axi_arlen, axi_arsize, axi_arburst, axi_arqos
     - in
     - 8, 3, 2, 4
     - As for the write address channel
   * - axi_rvalid, axi_rready
     - out, in
     - 1, 1
     - AXI4 read data handshake
   * - axi_rid, axi_rdata, axi_rresp, axi_rlast
     - out
     - 8, 256, 2, 1
     - Read ID, data, status and last beat
   * - csr_awvalid, csr_awready, csr_awaddr
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address
   * - csr_wvalid, csr_wready, csr_wdata, csr_wstrb
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - csr_bvalid, csr_bready, csr_bresp
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - csr_arvalid, csr_arready, csr_araddr
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address
   * - csr_rvalid, csr_rready, csr_rdata, csr_rresp
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - csr_irq
     - out
     - 1
     - Interrupt, active high, level, on ctrl_clk
   * - ctrl_clk_out
     - out
     - 1
     - The block's ctrl_clk (every second core_clk pulse, high for 444 ps of
       1.776 ns), the clock of every csr port
   * - rx_clk
     - in
     - 4
     - Forwarded receive clock of each lane group, 1.0 GHz, data on both edges
   * - rx_data
     - in
     - 128
     - Receive lanes, group g on bits 32g+31 to 32g
   * - tx_clk
     - in
     - 1
     - Transmit clock from the PHY's PLL, 1.0 GHz
   * - tx_fwd_clk
     - out
     - 4
     - tx_clk forwarded with each transmit lane group
   * - tx_data
     - out
     - 128
     - Transmit lanes, group g on bits 32g+31 to 32g
   * - scan_en
     - in
     - 1
     - Scan shift enable, which also holds the ctrl_clk gate open. 0 in
       functional operation, 1 in shift
   * - test_mode
     - in
     - 1
     - Unread since release 1.1. Kept in the interface and in the tester's mode
       sequence (0 in functional operation, 1 in shift)
   * - scan_in, scan_out
     - in, out
     - 20, 20
     - Scan chains. scan_out reads 0 until the chains are stitched in the layout

Every AXI4 port is timed on core_clk with 400 ps of input and output delay. Every
csr port is timed on ctrl_clk with 800 ps. ctrl_clk_out gives the external
AXI4-Lite master its clock, so that the csr ports sit on the divided clock at the
block boundary.

AXI4 slave
----------

Legal requests
~~~~~~~~~~~~~~

The slave carries 64 B lines. A legal request is an INCR burst of two 32 B beats
(len 1, size 5, burst 1) whose address is aligned to 64 B. Beat 0 carries bytes 0
to 31 of the line and beat 1 bytes 32 to 63, with byte i of a beat on data bits
8i+7 to 8i. The traffic class is AxQOS[3]. The other AxQOS bits are not used.

Any other request is illegal. An illegal write takes awlen+1 W beats, drops them
and answers with SLVERR on B. An illegal read answers with arlen+1 R beats of
SLVERR, zero data and rlast on the last. Illegal requests keep their place in the
order of their ID, and never reach the link.

Write data
~~~~~~~~~~

W beats are bound to write bursts in the order of their AW handshakes. The slave
can take W beats of up to one line ahead of their AW, and holds at most 16 write
bursts whose W beats are not all taken: axi_awready is low while it holds 16.
axi_wlast is not read, because the burst length already marks the last beat. A full-line write (all 64
strobes set) becomes MkOwn. Any other write becomes RdOwn, and the line that the
home returns is merged under the inverse of the byte mask. A write with no strobe
set is still a write: it becomes RdOwn, and the home's data is written back
unchanged.

Responses and order
~~~~~~~~~~~~~~~~~~~

R beats of one burst are sent on consecutive handshakes, never interleaved with
another burst. R bursts of one ID leave in the order of their AR handshakes, and
B responses of one ID in the order of their AW handshakes. There is no order
between reads and writes, between different IDs, or between the two traffic
classes.

A read returns OKAY when the line arrived from the home intact. A write returns
OKAY on B once its write-back and both data flits are in the transmit FIFO. A
transaction that link reset ends returns SLVERR (see `Link reset`_).

Capacity
~~~~~~~~

The adapter holds OUTSTANDING (48) transactions. A request takes a transaction
slot at its hazard decision, and keeps it until its R burst or its B response is
sent. While every slot is in use, axi_arready and axi_awready stay low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one line (any channels, reads or writes)
     - The later one waits for the earlier one's release and then issues. A
       line is held from the issue of its request to its release (CompData for
       a read, WrAck for a write). The order of an AR and an AW accepted in the
       same cycle is free.
   * - Several requests waiting in one set
     - They issue in the order of their hazard decisions. A request that meets a
       set with waiting requests waits behind them, even when its own line is free.
   * - Full set (four lines of the set held)
     - The request waits until an entry of that set is released.
   * - Read and write of one ID
     - Not ordered against each other. A write after a read to the same line waits
       for the read's CompData, and so on.
   * - Snoop to a free line
     - SnpResp at once.
   * - Snoop to a line whose request has had no response
     - SnpResp at once. The home has ordered that request after the snooping
       transaction, so waiting would deadlock.
   * - Snoop to an owned line (CompOwn received, or CompData of a RdOwn received,
       WrAck not yet)
     - SnpResp after the WrAck of that line.
   * - Snoop in the same header flit as a response to its line
     - The four slots of a header flit take effect in slot order. Ownership begins
       with the CompOwn or CompData header, not with its data, so a snoop after
       the grant in the same flit waits for WrAck.
   * - Credit that takes a VC's counter past 32
     - Credit error: the CREDIT bit of ERROR is set and link reset starts.
   * - Seventeenth outstanding snoop
     - Protocol error: link reset.

In the snoop rows, at once means that the SnpResp waits for no message from
the home. It leaves through the response queue, which the packer serves first.

Registers
---------

The registers are read and written over AXI4-Lite. Addresses are byte addresses
of 32-bit registers. An unmapped or unaligned address, or a write to a read-only
register, answers SLVERR and changes nothing, and such a read returns 0. csr_wstrb is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - bit 0 LINK_RESET: writing 1 starts link reset (reads 0). bit 1 IRQ_ENABLE
       (reset 0)
   * - 0x004
     - STATUS
     - RO
     - bits 1:0 link state: 0 down (core_rst_n, rx_rst_n or tx_rst_n asserted,
       or phy_link_up low), 1 aligning (the handshake of link reset), 2 running.
       bit 2 receiver aligned.
       bit 3 phy_link_up as synchronized. bits 14:8 slots in use
   * - 0x008
     - ERROR
     - RW1C
     - bit 0 CREDIT (credit error). bit 1 PROTOCOL (protocol error). bit 2 LOST
       (a write whose B was sent or presented was lost at link reset). Each bit
       is sticky, and writing 1 clears it. Every error found in one header flit
       sets its bit
   * - 0x00C
     - LOST_WRITES
     - RO
     - Writes lost at link reset since reset, 16 bits, saturating
   * - 0x010
     - LINK_RESETS
     - RO
     - Link resets entered from the running state since reset, 16 bits,
       saturating
   * - 0x014
     - CREDITS
     - RO
     - Entries of each VC's credit counter, 6 bits each at bits 8v+5 to 8v
   * - 0x018
     - ID
     - RO
     - 0x0C10_A001

Bits that the table does not name read 0.

csr_irq is IRQ_ENABLE AND (any bit of ERROR). A write presents B at the
ctrl_clk_out edge after its AW and W handshakes, and csr_irq falls one
ctrl_clk_out cycle after the B of the write that clears the last set bit of
ERROR is presented.

Link
----

Flits
~~~~~

The link carries one 256-bit flit each lane clock in each direction. Group g
carries 64-bit word g of each flit: bits 31 to 0 follow the rising edge of its
clock, and bits 63 to 32 the falling edge. On receive, bits 31 to 0 are
captured at a rising edge of rx_clk[g] and bits 63 to 32 at the falling edge
after it. A flit is either a header flit, with four 64-bit slots (slot g in
group g), or a data flit. The data flits of the data-bearing slots of a header
flit follow it, two for each in slot order. Data flit 0 of a line carries bytes
0 to 31 and flit 1 bytes 32 to 63, with byte i of the flit in bit 8i+7 to 8i.
Every other flit is in header position. Idle is a header flit of four empty
slots (all zeros).

A header flit from the adapter carries at most two WrBack. While write-backs
wait to be sent, its requests take no slot that one of them could fill, so a
write stream sends two WrBack in each header flit once its first lines have
passed, and runs at 2.5 lane clocks per line at every phase of the clocks
(specification, Throughput; integration notes, Home agent response time and
stream figures).

Lane pins
~~~~~~~~~

Every lane pin stands on the south edge, transmit and receive apart, as the
PHY's bump field keeps them (revision 2 of the floorplan). The order from west
to east is a contract with the PHY.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stretch
     - Pins, west to east
   * - west half
     - TX groups 0 to 3. Group g is tx_data[32g+15:32g] (ascending),
       tx_fwd_clk[g], then tx_data[32g+31:32g+16] (ascending). tx_clk stands
       between groups 1 and 2. The 133 pins are packed at 0.432 um.
   * - east half
     - RX groups 0 to 3. Group g is rx_data[32g+15:32g] (ascending),
       rx_clk[g], then rx_data[32g+31:32g+16] (ascending).

Slot format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - op
   * - 59:58
     - vc (requests and Credit): vc 0 TC0 read, 1 TC0 write, 2 TC1 read, 3 TC1
       write. The adapter sends 0 there in WrBack and SnpResp, and ignores it in
       CompData, CompOwn, WrAck and Snoop
   * - 57:49
     - tag
   * - 48:42
     - 0
   * - 41:0
     - line address (byte address bits 47:6)

.. list-table::
   :header-rows: 1

   * - op
     - Message
     - Direction
     - tag
     - Data flits
   * - 0
     - Empty
     - both
     - 0
     - 0
   * - 1
     - RdShared
     - out, read VC of its class
     - transaction slot
     - 0
   * - 2
     - RdOwn
     - out, write VC of its class
     - transaction slot
     - 0
   * - 3
     - MkOwn
     - out, write VC of its class
     - transaction slot
     - 0
   * - 4
     - WrBack
     - out, no credit
     - hazard entry (way in bits 8:7, set in bits 6:0)
     - 2
   * - 5
     - SnpResp
     - out, no credit
     - snoop tag (bits 3:0, the tag's other bits 0), always answers "no copy"
     - 0
   * - 6
     - CompData
     - in
     - slot of the RdShared or RdOwn
     - 2
   * - 7
     - CompOwn
     - in
     - slot of the MkOwn
     - 0
   * - 8
     - WrAck
     - in
     - tag of the WrBack
     - 0
   * - 9
     - Snoop
     - in
     - snoop tag (bits 3:0)
     - 0
   * - 10
     - Credit
     - in, names its VC
     - 0
     - 0
   * - 15
     - Align
     - both
     - see below
     - 0

The address field of WrBack, SnpResp and Snoop is the line address. Empty,
Credit and the responses from the home need no address, and the adapter ignores
it there. A received op that is not listed for the inbound direction is a
protocol error.

Alignment flits
~~~~~~~~~~~~~~~

An alignment flit is a header flit whose four slots are Align words, and the
four words of one alignment flit carry the same values.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - op (15)
   * - 59:48
     - 0xA1C
   * - 47
     - alignment received
   * - 46:39
     - sequence number
   * - 38
     - echo valid
   * - 37:30
     - echo
   * - 29:0
     - 0

The sequence number counts up by one for each alignment flit sent, so a
receiver can tell which words belong to one flit. It keeps counting across
link resets and starts again at 0 only after a core or transmit reset. The
echo is the sequence number of the last alignment flit that the side has
received. Echo valid is set once the side's receiver has received one since
it last aligned, and every cause of link reset clears it, as does a receiver
that is not aligned. A header flit with some but not all slots Align is a
protocol error.

Link reset
~~~~~~~~~~

Link reset starts when software writes CTRL.LINK_RESET, on a credit or
protocol error, and when an alignment flit with "alignment received" clear
arrives while the link runs. While phy_link_up is low, and while core_rst_n,
rx_rst_n or tx_rst_n is asserted, the link is held in link reset (STATUS link
state 0), and it starts its handshake when the pin rises and the resets are
released. Every cause is an entry into link reset, also one that arrives while
the link is aligning, and each entry starts the handshake again.

In link reset each side sends alignment flits. A side sets "alignment
received" once its receiver is aligned, it trusts the other side, and its
first four alignment flits since the entry have gone with the bit clear. It
keeps the bit clear while its receiver is not aligned. A side leaves link
reset, and starts to run, once it has sent an alignment flit with the bit set
and taken an acknowledgement, in either order. While running, a side ignores
alignment flits with the bit set, so the other side's late alignment flits
cannot restart the reset.

Alignment flits that the other side sent before it last started to run can
still arrive after this side enters link reset, so only current alignment
flits are taken as an answer, those that the other side sent after it had
received one of this side's alignment flits since this side's entry. A
received alignment flit is current when its echo valid bit is set and its echo
names one of the alignment flits that this side has sent since the entry,
``1 <= (s - echo) mod 256 <= n``. Here s is the sequence number of this side's
next alignment flit, and n is the number of alignment flits that it has sent
since the entry, which saturates at 255.

A side trusts the other side once a current alignment flit, with either value
of "alignment received", has arrived since the entry. It takes an
acknowledgement only from a current alignment flit with the bit set. An
alignment flit with the bit clear that arrives later, before the side runs,
drops the acknowledgement, and the side then needs a new one.

The receiver aligns its four groups on the sequence number. It drops words in
each group until every group shows an Align word, then drops words in the groups
that are behind until all four show the same sequence number. It drops alignment
again if a later alignment flit shows different numbers in different groups, and
while the link runs that is also a protocol error. The groups may be skewed by at
most two lane clocks at the pins. A receive FIFO that overflows while the link
runs is a protocol error. In link reset an overflow, or read data that looks
like Align words and holds a group, only costs alignment words and a new search,
since the adapter sets "alignment received" only 16 flits after its lock, by which
time a lost word has shown as a misaligned alignment flit.

When it runs, the home returns four Credits for each VC. A request leaves only
with a credit entry of its VC, and each Credit adds 8 entries. A Credit is judged
against the count before the request of its cycle, and an excess Credit leaves the
counter as it was.

Link reset does the following, once, when it starts:

- clears the credit counters and drops every queued request header, queued
  response and waiting snoop,
- releases every hazard entry,
- completes every open AXI transaction with SLVERR, in the order of its ID. A
  write still waiting for W beats takes them first. An R burst that has already
  started finishes with its data and OKAY, and a B that is already presented
  keeps OKAY,
- counts the writes whose B was sent or presented but that had no WrAck in
  LOST_WRITES, and sets ERROR.LOST,
- counts one in LINK_RESETS, if the link was running. A cause that arrives while
  the link is aligning restarts the handshake without a count, and the first
  link-up after reset is not counted.

Requests that arrive while the link is not running complete with SLVERR. The
link state is judged at the request's handshake.

A line that arrives just before a link reset is kept back until the next flit in
header position shows that it was not cut short. If that flit is an alignment
flit, the line is dropped, and its read completes with SLVERR.

Resets
------

Each reset input is asynchronous and is synchronized into every domain that it
resets. The table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - Effect on the other domains
   * - core_rst_n
     - axi_awready, axi_wready and axi_arready are low. No AXI response is sent.
       ctrl_clk and ctrl_clk_out stop low. From the second core_clk edge after
       core_rst_n is asserted (the reset synchronizer's two stages) until the
       ctrl domain leaves reset, csr_awready, csr_wready, csr_arready,
       csr_bvalid, csr_rvalid and csr_irq are low, whatever state the flops
       powered up in. Both sides of every crossing FIFO are empty. The link is
       in link reset
     - The ctrl domain is held in reset until two ctrl_clk edges after the divider
       restarts, so the registers return to their reset values and every
       AXI4-Lite transfer in flight ends without a response. After power-up the
       divider can start stopped, and the ctrl domain then takes its first reset
       at the first ctrl_clk edges after the release. The lane domains are held
       empty and send alignment words
   * - ctrl_rst_n
     - csr_awready, csr_wready and csr_arready are low, and every register returns
       to its reset value: CTRL, ERROR, LOST_WRITES and LINK_RESETS are cleared,
       and STATUS and CREDITS show live state. csr_irq is low
     - None. AXI4 traffic and the link go on
   * - rx_rst_n
     - Both sides of the four receive FIFOs are held empty. The link is in link
       reset
     - Open AXI transactions complete with SLVERR through link reset
   * - tx_rst_n
     - Both sides of the transmit FIFOs are held empty. Every group sends Align
       words with "alignment received" and echo valid clear and sequence number
       0. The link is in link reset
     - Open AXI transactions complete with SLVERR through link reset

The transmit lanes leave reset two lane clocks after core_rst_n and tx_rst_n are
both released, and restart their output flops in those two clocks. In the first,
each tx_fwd_clk sends one more Align word or none, in the second it stays low, and
it then runs again, starting with an Align word with sequence number 0 and
"alignment received" clear. A receiver therefore sees one or two lane clocks
without forwarded edges there. The lanes then send idle flits until the
packer's first alignment flit, whose sequence number is 0 again after a core or
transmit reset.

The output flops power up in any state, so tx_fwd_clk and tx_data are undefined
from power-on until this first restart. Before it, a group's tx_fwd_clk can show
one edge more or fewer than another group's. The pins are defined from the first
rising edge of each tx_fwd_clk after the pause, which comes in the same lane clock
for all four groups, and you must discard what you sampled before it. After that
the output flops hold known values, so the pins stay defined through every later
reset.

An access in the first cycle after a reset ends is taken as usual: once ready
rises, the port takes a transfer.
