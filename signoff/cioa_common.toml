# Modes, macros, power, crossings and structure of every layout of the block

[[mode]]
name = "func"
sdc = ["constraints/cioa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cioa_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Power at the workload's activity. The chiplet's grid lands on each M9 strap
# of the block where its own M8 straps of the same net cross, every 43.2 um up
# the core. The lists are printed by flow/power_sources.py from the final DEF,
# and must be printed again when the outline or the grid moves.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 10.76, 32.36], ["M9", 10.76, 75.56], ["M9", 10.76, 118.76],
  ["M9", 32.36, 32.36], ["M9", 32.36, 75.56], ["M9", 32.36, 118.76],
  ["M9", 53.96, 32.36], ["M9", 53.96, 75.56], ["M9", 53.96, 118.76],
  ["M9", 75.56, 32.36], ["M9", 75.56, 75.56], ["M9", 75.56, 118.76],
  ["M9", 97.16, 32.36], ["M9", 97.16, 75.56], ["M9", 97.16, 118.76],
  ["M9", 118.76, 32.36], ["M9", 118.76, 75.56], ["M9", 118.76, 118.76],
  ["M9", 140.36, 32.36], ["M9", 140.36, 75.56], ["M9", 140.36, 118.76],
  ["M9", 161.96, 32.36], ["M9", 161.96, 75.56], ["M9", 161.96, 118.76],
  ["M9", 183.56, 32.36], ["M9", 183.56, 75.56], ["M9", 183.56, 118.76],
  ["M9", 205.16, 32.36], ["M9", 205.16, 75.56], ["M9", 205.16, 118.76],
  ["M9", 226.76, 32.36], ["M9", 226.76, 75.56], ["M9", 226.76, 118.76],
  ["M9", 248.36, 32.36], ["M9", 248.36, 75.56], ["M9", 248.36, 118.76],
]
sources.VSS = [
  ["M9", 7.56, 29.16], ["M9", 7.56, 72.36], ["M9", 7.56, 115.56],
  ["M9", 29.16, 29.16], ["M9", 29.16, 72.36], ["M9", 29.16, 115.56],
  ["M9", 50.76, 29.16], ["M9", 50.76, 72.36], ["M9", 50.76, 115.56],
  ["M9", 72.36, 29.16], ["M9", 72.36, 72.36], ["M9", 72.36, 115.56],
  ["M9", 93.96, 29.16], ["M9", 93.96, 72.36], ["M9", 93.96, 115.56],
  ["M9", 115.56, 29.16], ["M9", 115.56, 72.36], ["M9", 115.56, 115.56],
  ["M9", 137.16, 29.16], ["M9", 137.16, 72.36], ["M9", 137.16, 115.56],
  ["M9", 158.76, 29.16], ["M9", 158.76, 72.36], ["M9", 158.76, 115.56],
  ["M9", 180.36, 29.16], ["M9", 180.36, 72.36], ["M9", 180.36, 115.56],
  ["M9", 201.96, 29.16], ["M9", 201.96, 72.36], ["M9", 201.96, 115.56],
  ["M9", 223.56, 29.16], ["M9", 223.56, 72.36], ["M9", 223.56, 115.56],
  ["M9", 245.16, 29.16], ["M9", 245.16, 72.36], ["M9", 245.16, 115.56],
]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["phy_link_up"]
to = ["u_phy_up_sync.stage1"]
reason = "PHY status from outside, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane*.overflow_flag", "u_rx_lane*.read_gray", "u_rx_lane*.u_overflow_sync.sync_out", "u_rx_lane*.write_gray", "u_tx_fifo_ctrl.read_gray", "u_tx_fifo_ctrl.write_gray"]
reason = "Gray-coded FIFO pointers and the overflow flag and its return, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_tx_lane*.g_row[*].row_word", "u_tx_fifo_ctrl.follow_store"]
reason = "transmit FIFO words and their data flit counts, read on tx_clk only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane*.g_row[*].row_word"]
reason = "receive FIFO words, read on core_clk only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_rx_reset_sync*.stage*", "u_tx_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, synchronized in core_clk and in each lane domain that it holds"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous AXI4-Lite reset, synchronized on ctrl_clk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_core_sync.stage1", "u_rx_reset_sync*.stage*"]
modes = ["func"]
reason = "asynchronous receive reset, synchronized on core_clk and on each rx_clk"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_core_sync.stage1", "u_tx_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous transmit reset, synchronized on core_clk and on tx_clk"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and ctrl_clk"

[[allow]]
what = "unread_input"
names = ["axi_wlast", "axi_arqos[0]", "axi_arqos[1]", "axi_arqos[2]", "axi_awqos[0]", "axi_awqos[1]", "axi_awqos[2]"]
reason = "the burst length marks the last W beat, and only AxQOS[3] selects the traffic class"

[[allow]]
what = "unread_input"
names = ["csr_wstrb", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "csr_wstrb is ignored, and the writable fields of CTRL and ERROR lie in bits 2 to 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan_en alone opens the ctrl_clk gate since release 1.1; the port stays in the tester's mode sequence"
