// AXI4-Lite master for the register port

module csr_master (
  input  logic        clk,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  realtime drive_delay = 0.100;
  realtime last_write_time;
  int      accesses;
  int      rready_delay;
  bit      held_read_changed;
  int      resets;
  bit      aborted;

  initial begin
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  end

  // Reset the master: every valid and ready drops at once, and the transfer
  // in flight ends without a response at its next clock edge
  task automatic reset();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    resets++;
  endtask

  // Address and data are offered together, and the write takes effect when the later one is taken
  task automatic write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] resp,
                       input bit wait_edge = 1);
    bit address_done = 0;
    bit data_done = 0;
    int started = resets;
    aborted = 0;
    if (wait_edge) @(posedge clk);
    #(drive_delay);
    awaddr = address;
    awvalid = 1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (resets != started) break;
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      if (address_done && data_done) last_write_time = $realtime;
      #(drive_delay);
      if (address_done) awvalid = 0;
      if (data_done) wvalid = 0;
    end
    if (resets != started) begin
      aborted = 1;
      return;
    end
    bready = 1;
    do @(posedge clk); while (!bvalid && resets == started);
    if (resets != started) begin
      aborted = 1;
      return;
    end
    resp = bresp;
    #(drive_delay);
    bready = 0;
    accesses++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp,
                      input bit wait_edge = 1);
    bit          held_valid;
    logic [31:0] held_data;
    logic [1:0]  held_resp;
    int          started = resets;
    aborted = 0;
    if (wait_edge) @(posedge clk);
    #(drive_delay);
    araddr = address;
    arvalid = 1;
    do @(posedge clk); while (!arready && resets == started);
    if (resets != started) begin
      aborted = 1;
      return;
    end
    #(drive_delay);
    arvalid = 0;

    // Hold off rready and see that the slave keeps its data
    held_read_changed = 0;
    held_valid = 0;
    for (int cycle = 0; cycle < rready_delay; cycle++) begin
      @(posedge clk);
      if (resets != started) break;
      if (held_valid && (!rvalid || rdata !== held_data || rresp !== held_resp)) held_read_changed = 1;
      if (rvalid && !held_valid) begin
        held_valid = 1;
        held_data = rdata;
        held_resp = rresp;
      end
    end
    if (resets != started) begin
      aborted = 1;
      return;
    end
    #(drive_delay);
    rready = 1;
    do @(posedge clk); while (!rvalid && resets == started);
    if (resets != started) begin
      aborted = 1;
      return;
    end
    if (held_valid && (rdata !== held_data || rresp !== held_resp)) held_read_changed = 1;
    value = rdata;
    resp = rresp;
    #(drive_delay);
    rready = 0;
    accesses++;
  endtask

endmodule
