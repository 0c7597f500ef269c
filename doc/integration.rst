Integration notes
=================

The adapter is placed four times on the I/O chiplet, once for each compute-die
link. Each copy is the same hardened block with its own clocks, resets, AXI4 port,
AXI4-Lite port and lane pins. This page lists what the chip top and the link
partner must provide.

Clocks
------

core_clk must reach the block balanced with the fabric and the neighbouring
adapters. The block's core_clk tree has at most 350 ps of insertion delay and its
ctrl_clk tree at most 420 ps, so budget the fabric's tree to match. The AXI4 and
AXI4-Lite budgets (400 ps and 800 ps of input and output delay) count from the mean
clock arrival at the block's registers.

The AXI4-Lite master must take its clock from ctrl_clk_out, which is core_clk
divided by two on the block. ctrl_clk_out stops low while core_rst_n is asserted.

rx_clk[g] comes from the PHY with the data of group g, centred on both edges with
150 ps of valid data either side of each edge at the pins. tx_fwd_clk[g] leaves
with the data of group g, which changes within 60 ps of each forwarded edge at the
pins. The PHY places the sampling point. The four receive groups may arrive skewed by
at most two lane clocks (2 ns) at the pins, because each group's receive FIFO
holds eight words.

Resets
------

The four reset inputs are asynchronous and may be asserted and released in any
order. core_rst_n is also the fabric's ARESETn: drive both from one source. Hold a
reset asserted for at least four cycles of every clock that it resets, with that
clock running. ctrl_rst_n needs no clock of its own to be released, because the
ctrl domain stays in reset until ctrl_clk has run two edges.

Link partner
------------

The home agent on the compute die must keep to these rules, on which the
adapter's throughput and freedom from deadlock rest:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Answer to a request, at the pins, for the full rate
     - within 75 ns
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

The partner follows the same link reset handshake as the adapter (alignment flits
with sequence numbers and the "alignment received" bit), sends alignment words
while its transmit side is in reset, and commits a received line only when the
next flit in header position is not an alignment flit.

Power
-----

The block's static drop limit is 2% of the supply on each rail, with 2 mW for each
of the 21 macros. The chip's own grid adds its drop on top, so the chip's budget
must leave this share to the block.
