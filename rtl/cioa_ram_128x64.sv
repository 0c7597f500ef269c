// 128x64 register file wrapper

module cioa_ram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Each port's clock runs only in the cycles that use it. The register
  // file's clock pins draw about 1.35 pJ an edge whether or not the port is
  // enabled, and in r37 they drew 130 of the 164 mW that the cells drew at
  // the workload, with the ports enabled in 0.6 to 31 % of the cycles.
  // scan_en opens both gates in test, as it opens every gate of the design.
  logic read_clk;
  logic write_clk;

  cioa_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  cioa_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .wclk      (write_clk)
  );

endmodule
