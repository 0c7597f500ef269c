r05: power grid and lane cells
==============================

r05 ran commit f552fe2, on which the RTL was cut to 79,029 cells and 21,672
registers (17,612 um2 with the macros), and the outline script sized the
core to 271.08 by 135.54 um. Every
functional clock met setup at the slow corner after the placement's repair
(core_clk +7.1 ps), but for the TX select paths, which wait for the clock
tree. Equivalence with the RTL passed in 1 min 34 s, and the early sign-off
run failed only on the design description's clock entry for ``rx_clk``,
which names no clock source.

Power grid
----------

The first grid had M5 straps every 5.4 um and M7 straps every 10.8 um. The
drop estimate, with 2 mW in each register file and the timer's power at the
slow corner (154 mW in all), read 18.1 mV on VDD in r04, 2.87% of 0.63 V,
and 2.74% on VSS. The worst nodes were row ends in the channels between the buffer pairs,
where the rails reach few straps and the macros draw their current. Four
grids were tried on that placement:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - M7 pitch
     - Drop on VDD
   * - 5.4
     - 5.4
     - 10.8
     - 2.38%
   * - 2.7
     - 5.4
     - 10.8
     - 1.51%
   * - 5.4
     - 5.4
     - 5.4
     - 1.92%
   * - 2.7
     - 5.4
     - 5.4
     - 1.10%

The grid now has M5 every 2.7 um and M7 every 5.4 um. r05 read 1.14% on VDD
and 1.22% on VSS at 94 mW.

Lane cells
----------

The placement of r05 put the lane cells far from their pins:

.. list-table::
   :header-rows: 1

   * - Group
     - RX pins at x
     - Capture flops at
     - TX pins at x
     - Output muxes at
   * - 0
     - 19
     - 15, 67
     - 53
     - 48, 3
   * - 1
     - 86
     - 71, 50
     - 120
     - 79, 3
   * - 2
     - 155
     - 151, 3
     - 189
     - 99, 4
   * - 3
     - 223
     - 171, 6
     - 257
     - 113, 9

The TX FIFO rows of all four groups, 4,600 flops, drew the launch flops and
muxes of groups 2 and 3 up to 144 um west of their pins, and the RX capture
flops of groups 0 and 1 rose up to 65 um into the core. Neither window at
the pins can hold so: the TX bits must change within 60 ps of their
forwarded edge, and the RX capture flops must sit in one cluster behind
their pins. The floorplan check now fails such a placement
(``pins/lane_cells``), and ``flow/lanes.tcl`` confines each group's capture
flops, output muxes and launch flops to a strip above its pins (r06).

r06
---

With the lane strips, r06 on the same commit placed every group's cells
above its pins, and the floorplan check passed. The RX input paths gained
setup slack from the shorter wires, and core_clk lost a little where the
strips took the rows along the south edge:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - r05
     - r06
   * - core_clk worst setup
     - +7.1 ps
     - -14.4 ps (one end)
   * - rx_clk0 to rx_clk3 worst setup
     - +3.3 to +39.0 ps
     - +36.8 to +41.7 ps
   * - tx_clk worst setup
     - +113.8 ps
     - +92.2 ps
   * - Drop on VDD and VSS
     - 1.14%, 1.22%
     - 1.11%, 1.03%

The one late core_clk end is u_rx_unpack.flit_word[119] to
u_core.u_txn.b_close_q, within the 44 ps that the placement may miss by.
Equivalence passed in 1 min 54 s. The TX select paths are still not judged:
they need the clock tree. The TX FIFO rows of all four groups still sit in
the south-west; their read paths on tx_clk have 92 ps to spare.
