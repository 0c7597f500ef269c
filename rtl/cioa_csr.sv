// AXI4-Lite registers

module cioa_csr (
  input  logic             clk,
  input  logic             reset,
  input  logic             csr_awvalid,
  output logic             csr_awready,
  input  logic [11:0]      csr_awaddr,
  input  logic             csr_wvalid,
  output logic             csr_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic             csr_bvalid,
  input  logic             csr_bready,
  output logic [1:0]       csr_bresp,
  input  logic             csr_arvalid,
  output logic             csr_arready,
  input  logic [11:0]      csr_araddr,
  output logic             csr_rvalid,
  input  logic             csr_rready,
  output logic [31:0]      csr_rdata,
  output logic [1:0]       csr_rresp,
  output logic             csr_irq,
  input  logic [1:0]       link_state,
  input  logic             aligned,
  input  logic             phy_up,
  input  logic [6:0]       slots_used,
  input  logic [2:0]       error,
  input  logic [15:0]      lost_writes,
  input  logic [15:0]      link_resets,
  input  logic [3:0][5:0]  credit_count,
  output logic             link_reset_request,
  output logic [2:0]       error_clear
);

  localparam logic [9:0]  CTRL        = 10'h000;
  localparam logic [9:0]  STATUS      = 10'h001;
  localparam logic [9:0]  ERROR       = 10'h002;
  localparam logic [9:0]  LOST_WRITES = 10'h003;
  localparam logic [9:0]  LINK_RESETS = 10'h004;
  localparam logic [9:0]  CREDITS     = 10'h005;
  localparam logic [9:0]  ID          = 10'h006;
  localparam logic [31:0] ID_VALUE    = 32'h0C10_A001;
  localparam logic [1:0]  OKAY        = 2'd0;
  localparam logic [1:0]  SLVERR      = 2'd2;

  logic        aw_held;
  logic [11:0] aw_address;
  logic        w_held;
  logic [2:0]  w_data;
  logic        do_write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_ctrl;
  logic        write_error;
  logic        irq_enable;
  logic        read_mapped;
  logic [31:0] read_value;

  // Write channels, each held until both have arrived
  assign do_write     = aw_held && w_held && !csr_bvalid;
  assign aw_held_next = (aw_held && !do_write) || (csr_awvalid && csr_awready);
  assign w_held_next  = (w_held && !do_write) || (csr_wvalid && csr_wready);
  assign write_ctrl   = (aw_address[1:0] == 2'b00) && (aw_address[11:2] == CTRL);
  assign write_error  = (aw_address[1:0] == 2'b00) && (aw_address[11:2] == ERROR);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      csr_awready <= !aw_held_next;
      csr_wready  <= !w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_awvalid && csr_awready) begin
      aw_address <= csr_awaddr;
    end
    if (csr_wvalid && csr_wready) begin
      w_data <= csr_wdata[2:0];
    end
  end

  // Apply the write and answer on B
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_bvalid         <= 1'b0;
      csr_bresp          <= OKAY;
      irq_enable         <= 1'b0;
      link_reset_request <= 1'b0;
      error_clear        <= 3'b000;
    end else begin
      link_reset_request <= do_write && write_ctrl && w_data[0];
      error_clear        <= (do_write && write_error) ? w_data[2:0] : 3'b000;
      if (do_write) begin
        csr_bvalid <= 1'b1;
        csr_bresp  <= (write_ctrl || write_error) ? OKAY : SLVERR;
        if (write_ctrl) begin
          irq_enable <= w_data[1];
        end
      end else if (csr_bready) begin
        csr_bvalid <= 1'b0;
      end
    end
  end

  // Read one register at a time
  always_comb begin
    read_mapped = (csr_araddr[1:0] == 2'b00);
    read_value  = 32'd0;
    case (csr_araddr[11:2])
      CTRL:        read_value = {30'd0, irq_enable, 1'b0};
      STATUS:      read_value = {17'd0, slots_used, 4'd0, phy_up, aligned, link_state};
      ERROR:       read_value = {29'd0, error};
      LOST_WRITES: read_value = {16'd0, lost_writes};
      LINK_RESETS: read_value = {16'd0, link_resets};
      CREDITS:     read_value = {2'd0, credit_count[3], 2'd0, credit_count[2],
                                 2'd0, credit_count[1], 2'd0, credit_count[0]};
      ID:          read_value = ID_VALUE;
      default:     read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_arready <= 1'b0;
      csr_rvalid  <= 1'b0;
      csr_rresp   <= OKAY;
      csr_rdata   <= 32'd0;
    end else if (csr_arvalid && csr_arready) begin
      csr_arready <= 1'b0;
      csr_rvalid  <= 1'b1;
      csr_rresp   <= read_mapped ? OKAY : SLVERR;
      csr_rdata   <= read_mapped ? read_value : 32'd0;
    end else if (csr_rvalid && csr_rready) begin
      csr_arready <= 1'b1;
      csr_rvalid  <= 1'b0;
    end else if (!csr_rvalid) begin
      csr_arready <= 1'b1;
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= irq_enable && (|error);
    end
  end

endmodule
