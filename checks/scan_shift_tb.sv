// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  // Shift mode: scan_en and test_mode high, resets released, other inputs low
  logic         core_clk;
  logic         core_rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic         rx_rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
  logic         phy_link_up = 1'b1;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awid = '0;
  logic [47:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic [3:0]   axi_awqos = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [255:0] axi_wdata = '0;
  logic [31:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_arid = '0;
  logic [47:0]  axi_araddr = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = '0;
  logic [1:0]   axi_arburst = '0;
  logic [3:0]   axi_arqos = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         ctrl_clk_out;
  logic [3:0]   rx_clk;
  logic [127:0] rx_data = '0;
  logic         tx_clk;
  logic [3:0]   tx_fwd_clk;
  logic [127:0] tx_data;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  cioa dut (.*);

  // Every shift clock at 100 MHz, in phase: low for the first half of each cycle
  logic shift_clk = 1'b0;

  always #5.0 shift_clk = !shift_clk;

  assign core_clk = shift_clk;
  assign tx_clk   = shift_clk;
  assign rx_clk   = {4{shift_clk}};

  // Change scan_in and sample scan_out a quarter cycle in, while the clocks are low
  logic [19:0] pattern [MAX_CYCLES];
  int          cycles;
  int          file;
  string       pattern_path;
  string       out_path;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_path)
        || !$value$plusargs("out=%s", out_path) || cycles > MAX_CYCLES) begin
      $display("ERROR: give +cycles (at most %0d), +pattern and +out", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    file = $fopen(out_path, "w");
    #2.5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(file, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #10.0;
    end
    $fclose(file);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
