// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  // Inputs held at known values, resets and clocks driven below
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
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
  logic         axi_bready = 1'b1;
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
  logic         axi_rready = 1'b1;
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
  logic         csr_bready = 1'b1;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1'b1;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         ctrl_clk_out;
  logic [3:0]   rx_clk = '0;
  logic [127:0] rx_data = '0;
  logic         tx_clk = 1'b0;
  logic [3:0]   tx_fwd_clk;
  logic [127:0] tx_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  cioa dut (.*);

  // Clocks from time 0: core at 1.125 GHz, lanes at 1.0 GHz with their own phases
  always #0.444 core_clk = !core_clk;

  initial begin
    #0.21;
    forever #0.5 tx_clk = !tx_clk;
  end

  for (genvar group = 0; group < 4; group++) begin : g_rx_clock
    initial begin
      #(0.13 + 0.23 * group);
      forever #0.5 rx_clk[group] = !rx_clk[group];
    end
  end

  // Outputs under check
  localparam int OUTPUTS = 14;
  localparam string NAMES [OUTPUTS] = '{
    "axi_awready  ", "axi_wready   ", "axi_arready  ", "axi_bvalid   ", "axi_rvalid   ",
    "csr_awready  ", "csr_wready   ", "csr_arready  ", "csr_bvalid   ", "csr_rvalid   ", "csr_irq      ",
    "ctrl_clk_out ", "tx_fwd_clk   ", "tx_data      "
  };

  function automatic bit unknown(int index);
    case (index)
      0:  return $isunknown(axi_awready);
      1:  return $isunknown(axi_wready);
      2:  return $isunknown(axi_arready);
      3:  return $isunknown(axi_bvalid);
      4:  return $isunknown(axi_rvalid);
      5:  return $isunknown(csr_awready);
      6:  return $isunknown(csr_wready);
      7:  return $isunknown(csr_arready);
      8:  return $isunknown(csr_bvalid);
      9:  return $isunknown(csr_rvalid);
      10: return $isunknown(csr_irq);
      11: return $isunknown(ctrl_clk_out);
      12: return $isunknown(tx_fwd_clk);
      default: return $isunknown(tx_data);
    endcase
  endfunction

  // Check window, from the time the resets have acted
  bit      checking;
  int      samples;
  int      unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      ctrl_edges;
  int      forward_edges;

  initial begin
    forever begin
      #0.05;
      if (checking) begin
        samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (unknown(index)) begin
            if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
            unknown_samples[index]++;
          end
        end
      end
    end
  end

  always @(posedge ctrl_clk_out) if (checking) ctrl_edges++;
  always @(posedge tx_fwd_clk[0]) if (checking) forward_edges++;

  // Reset, release in the order asked for, then check
  initial begin
    string   order;
    realtime settle;
    realtime window;
    int      failures;

    order    = "core_first";
    settle   = 40.0;
    window   = 200.0;
    failures = 0;
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("settle_ns=%f", settle));
    $display("reset order %s, check %0.0f ns from %0.0f ns after the last release", order, window, settle);

    // The bad case leaves the core domain without its reset
    if (order == "ctrl_only") core_rst_n = 1'b1;
    if ($test$plusargs("early")) checking = 1;

    #40.0;
    case (order)
      "core_first": begin
        core_rst_n = 1'b1;
        $display("%0.3f ns: core_rst_n released", $realtime);
        #20.0 ctrl_rst_n = 1'b1;
        $display("%0.3f ns: ctrl_rst_n released", $realtime);
      end
      "ctrl_first": begin
        ctrl_rst_n = 1'b1;
        $display("%0.3f ns: ctrl_rst_n released", $realtime);
        #20.0 core_rst_n = 1'b1;
        $display("%0.3f ns: core_rst_n released", $realtime);
      end
      "ctrl_only": begin
        ctrl_rst_n = 1'b1;
        $display("%0.3f ns: ctrl_rst_n released, core_rst_n never asserted", $realtime);
        #20.0;
      end
      default: $fatal(1, "unknown order %s", order);
    endcase

    #(settle);
    checking = 1;
    $display("%0.3f ns: checking the outputs", $realtime);
    #(window);
    checking = 0;

    // Report every output, and the two clocks' edges
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("%s known in all %0d samples  PASS", NAMES[index], samples);
      end else begin
        $display("%s X or Z in %0d of %0d samples, first at %0.3f ns  FAIL", NAMES[index],
                 unknown_samples[index], samples, first_unknown[index]);
        failures++;
      end
    end
    if (ctrl_edges < int'(window / 2.0 / 0.888) - 2) begin
      $display("ctrl_clk_out  %0d rising edges in %0.0f ns, not toggling  FAIL", ctrl_edges, window);
      failures++;
    end else begin
      $display("ctrl_clk_out  %0d rising edges in %0.0f ns  PASS", ctrl_edges, window);
    end
    if (forward_edges < int'(window) - 2) begin
      $display("tx_fwd_clk[0] %0d rising edges in %0.0f ns, not toggling  FAIL", forward_edges, window);
      failures++;
    end else begin
      $display("tx_fwd_clk[0] %0d rising edges in %0.0f ns  PASS", forward_edges, window);
    end

    if (failures > 0) $error("%0d reset checks failed for order %s", failures, order);
    else $display("every output known after reset, order %s", order);
    $finish;
  end

endmodule
