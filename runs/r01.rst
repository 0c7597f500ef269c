r01: first layout of the full RTL
================================

The first run took the full RTL (commit 3cd5dce, with edits of the request
side still in progress in the working tree) through synthesis, floorplan,
scan swap and stitch, and placement, with the stock flow's repair: buffering
for slew and load, no setup repair before the clock tree.

Synthesis
---------

Synthesis gave 96,887 cells, 26,556 of them registers, in 20,417 um2 with
the macros, and met 888 ps by its own estimate of the layout. The plan
expected about 50,000 cells and 15,000 flops. The register count is
1.8 times the plan: the transaction slots hold 8,834 flops, the TX FIFO rows
4,616, the hazard unit 3,000 and the R and B ordering 2,307. The outline
script sized the core from these figures to 292.7 by 146.3 um, against the
plan's 230 by 115.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup at SS
     - Path
   * - core_clk
     - -546 ps
     - u_rx_unpack.flit_word -> u_core.u_snoop.skip_q, 20 cells
   * - rx_clk0
     - -259 ps
     - scan_in[15] -> u_rx_lane0.fall_capture[1]/SI
   * - ctrl_clk
     - -460 ps
     - scan_en -> u_csr.aw_address[2]/SE
   * - tx_fwd_clk0 to 3
     - -1879 ps
     - tx_clk -> tx_data[0], through the clock net that has no tree yet

Diagnosis
---------

Without setup repair the placement shows the wires of the netlist as
synthesis left them. The scan failures came from the flow's own constraints:
scan_en was timed at the functional clocks (a 26,556-pin net), and scan_in
had 40% of a period ahead of a falling-edge first flop. The TX select paths
cannot be judged before the clock tree, since they start at the tx_clk port
and run through its net.

Fix
---

Setup repair now runs on the placement (``tools/place_repair.tcl``). The
flow reads the functional SDC with scan_en held at 0, because the SI hold
checks stay timed under that case analysis. The lane chains run out along
their falling-edge flops and back along their rising-edge flops, so that
both ends of a chain lie near its ports.
