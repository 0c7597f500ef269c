// AXI4 request intake

module cioa_axi_in #(
  parameter int OUTSTANDING  = 64,
  parameter int WRITE_WINDOW = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         link_up,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awclass,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arclass,

  output logic         aw_valid,
  output logic [7:0]   aw_id,
  output logic [41:0]  aw_line,
  output logic         aw_class,
  output logic [7:0]   aw_len,
  output logic         aw_legal,
  input  logic         aw_take,

  output logic         ar_valid,
  output logic [7:0]   ar_id,
  output logic [41:0]  ar_line,
  output logic         ar_class,
  output logic [7:0]   ar_len,
  output logic         ar_legal,
  input  logic         ar_take,

  output logic         aw_first,

  output logic [2:0]   w_count,
  output logic         w_push_now,
  output logic [255:0] w_data0,
  output logic [31:0]  w_strb0,
  output logic         w_full0,
  output logic [255:0] w_data1,
  output logic [31:0]  w_strb1,
  output logic         w_full1,
  input  logic [1:0]   w_take,

  input  logic [1:0]   slot_release,
  input  logic         write_bound
);

  localparam int CREDIT_BITS = $clog2(OUTSTANDING + 1);

  typedef struct packed {
    logic [7:0]  id;
    logic [41:0] line;
    logic        class_bit;
    logic [7:0]  len;
    logic        legal;
  } request_t;

  // Check legality. A request that arrives while the link is down is answered like an illegal one.
  request_t aw_in;
  request_t ar_in;

  assign aw_in.id        = axi_awid;
  assign aw_in.line      = axi_awaddr[47:6];
  assign aw_in.class_bit = axi_awclass;
  assign aw_in.len       = axi_awlen;
  assign aw_in.legal     = (axi_awlen == 8'd1) && (axi_awsize == 3'd5) && (axi_awburst == 2'd1) && (axi_awaddr[5:0] == 6'd0) && link_up;

  assign ar_in.id        = axi_arid;
  assign ar_in.line      = axi_araddr[47:6];
  assign ar_in.class_bit = axi_arclass;
  assign ar_in.len       = axi_arlen;
  assign ar_in.legal     = (axi_arlen == 8'd1) && (axi_arsize == 3'd5) && (axi_arburst == 2'd1) && (axi_araddr[5:0] == 6'd0) && link_up;

  logic aw_push;
  logic ar_push;
  logic w_push;

  // Copies of the ready flops for the logic, so that each port flop drives its pin alone
  logic aw_ready_copy;
  logic ar_ready_copy;
  logic w_ready_copy;

  assign aw_push = axi_awvalid && aw_ready_copy;
  assign ar_push = axi_arvalid && ar_ready_copy;
  assign w_push  = axi_wvalid && w_ready_copy;

  assign w_push_now = w_push;

  // AW skid register, entry 0 is the head
  request_t   aw_entry0;
  request_t   aw_entry1;
  logic [1:0] aw_fill;
  logic [1:0] aw_fill_next;

  assign aw_fill_next = aw_fill + {1'b0, aw_push} - {1'b0, aw_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_fill <= 2'd0;
    end else begin
      aw_fill <= aw_fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_entry0 <= (aw_fill == 2'd2) ? aw_entry1 : aw_in;
    end else if (aw_fill == 2'd0) begin
      aw_entry0 <= aw_in;
    end
    if (aw_push && (aw_fill_next == 2'd2)) begin
      aw_entry1 <= aw_in;
    end
  end

  assign aw_valid = (aw_fill != 2'd0);
  assign aw_id    = aw_entry0.id;
  assign aw_line  = aw_entry0.line;
  assign aw_class = aw_entry0.class_bit;
  assign aw_len   = aw_entry0.len;
  assign aw_legal = aw_entry0.legal;

  // AR skid register
  request_t   ar_entry0;
  request_t   ar_entry1;
  logic [1:0] ar_fill;
  logic [1:0] ar_fill_next;

  assign ar_fill_next = ar_fill + {1'b0, ar_push} - {1'b0, ar_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_fill <= 2'd0;
    end else begin
      ar_fill <= ar_fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_entry0 <= (ar_fill == 2'd2) ? ar_entry1 : ar_in;
    end else if (ar_fill == 2'd0) begin
      ar_entry0 <= ar_in;
    end
    if (ar_push && (ar_fill_next == 2'd2)) begin
      ar_entry1 <= ar_in;
    end
  end

  assign ar_valid = (ar_fill != 2'd0);
  assign ar_id    = ar_entry0.id;
  assign ar_line  = ar_entry0.line;
  assign ar_class = ar_entry0.class_bit;
  assign ar_len   = ar_entry0.len;
  assign ar_legal = ar_entry0.legal;

  // Order of the address handshakes, AW first when both come in one cycle
  logic [3:0] order_q;
  logic [2:0] order_fill;
  logic [2:0] order_kept;
  logic [3:0] order_shifted;
  logic [3:0] order_next;
  logic       order_take;

  assign order_take    = aw_take || ar_take;
  assign order_kept    = order_fill - 3'(order_take);
  assign order_shifted = order_take ? {1'b0, order_q[3:1]} : order_q;

  always_comb begin
    order_next = order_shifted;
    if (aw_push) begin
      order_next[order_kept[1:0]] = 1'b1;
    end
    if (ar_push) begin
      order_next[2'(order_kept + 3'(aw_push))] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_fill <= 3'd0;
      order_q    <= 4'd0;
    end else begin
      order_fill <= order_kept + 3'(aw_push) + 3'(ar_push);
      order_q    <= order_next;
    end
  end

  assign aw_first = order_q[0];

  // W beat queue of four
  logic [255:0] w_data_q [4];
  logic [31:0]  w_strb_q [4];
  logic [3:0]   w_full_q;
  logic [1:0]   w_write_ptr;
  logic [1:0]   w_read_ptr;
  logic [1:0]   w_read_ptr1;

  assign w_read_ptr1 = w_read_ptr + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_write_ptr <= 2'd0;
      w_read_ptr  <= 2'd0;
      w_count     <= 3'd0;
    end else begin
      w_write_ptr <= w_write_ptr + {1'b0, w_push};
      w_read_ptr  <= w_read_ptr + w_take;
      w_count     <= w_count + {2'd0, w_push} - {1'b0, w_take};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_w_entry
    logic         entry_clk;
    logic [255:0] data_entry;
    logic [31:0]  strb_entry;
    logic         full_entry;

    cioa_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (w_push && (w_write_ptr == 2'(k))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_entry <= axi_wdata;
      strb_entry <= axi_wstrb;
      full_entry <= &axi_wstrb;
    end

    assign w_data_q[k] = data_entry;
    assign w_strb_q[k] = strb_entry;
    assign w_full_q[k] = full_entry;
  end

  assign w_data0 = w_data_q[w_read_ptr];
  assign w_strb0 = w_strb_q[w_read_ptr];
  assign w_full0 = w_full_q[w_read_ptr];
  assign w_data1 = w_data_q[w_read_ptr1];
  assign w_strb1 = w_strb_q[w_read_ptr1];
  assign w_full1 = w_full_q[w_read_ptr1];

  // Slot credits, taken at the address handshake
  logic [CREDIT_BITS-1:0] slot_credit;
  logic [CREDIT_BITS-1:0] slot_credit_low;
  logic                   prefer_aw;
  logic                   credit_two;
  logic                   credit_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_credit <= CREDIT_BITS'(OUTSTANDING);
      prefer_aw   <= 1'b0;
    end else begin
      slot_credit <= slot_credit + CREDIT_BITS'(slot_release) - CREDIT_BITS'(aw_push) - CREDIT_BITS'(ar_push);
      if (credit_one) begin
        prefer_aw <= !prefer_aw;
      end
    end
  end

  // Count a handshake wherever ready is high, so that no input reaches the ready flops
  assign slot_credit_low = slot_credit + CREDIT_BITS'(slot_release) - CREDIT_BITS'(aw_ready_copy) - CREDIT_BITS'(ar_ready_copy);

  assign credit_two = (slot_credit_low >= CREDIT_BITS'(2));
  assign credit_one = (slot_credit_low == CREDIT_BITS'(1));

  // Writes whose W beats are still due
  localparam int WINDOW_BITS = $clog2(WRITE_WINDOW + 1);

  logic [WINDOW_BITS-1:0] write_window;
  logic [WINDOW_BITS-1:0] write_window_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_window <= '0;
    end else begin
      write_window <= write_window + WINDOW_BITS'(aw_push) - WINDOW_BITS'(write_bound);
    end
  end

  assign write_window_high = write_window + WINDOW_BITS'(aw_ready_copy) - WINDOW_BITS'(write_bound);

  // W beats allowed: one line ahead plus the beats of every accepted AW
  logic [12:0] w_allow;
  logic [12:0] w_allow_low;

  // Form each sum ahead and let the handshakes pick one, since AW and W
  // come from the ports late in the cycle
  logic [12:0] w_allow_next;

  always_comb begin
    case ({aw_push, w_push})
      2'b00:   w_allow_next = w_allow;
      2'b01:   w_allow_next = w_allow - 13'd1;
      2'b10:   w_allow_next = w_allow + {5'd0, axi_awlen} + 13'd1;
      default: w_allow_next = w_allow + {5'd0, axi_awlen};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_allow <= 13'd2;
    end else begin
      w_allow <= w_allow_next;
    end
  end

  assign w_allow_low = w_allow - 13'(w_ready_copy);

  // Registered ready
  logic [2:0] aw_room;
  logic [2:0] ar_room;
  logic [3:0] w_room;

  assign aw_room = {1'b0, aw_fill} + {2'd0, aw_ready_copy} - {2'd0, aw_take};
  assign ar_room = {1'b0, ar_fill} + {2'd0, ar_ready_copy} - {2'd0, ar_take};
  assign w_room  = {1'b0, w_count} + {3'd0, w_ready_copy} - {2'd0, w_take};

  logic aw_ready_next;
  logic ar_ready_next;
  logic w_ready_next;

  assign aw_ready_next = (aw_room < 3'd2) && (write_window_high < WINDOW_BITS'(WRITE_WINDOW)) && (credit_two || (credit_one && prefer_aw));
  assign ar_ready_next = (ar_room < 3'd2) && (credit_two || (credit_one && !prefer_aw));
  assign w_ready_next  = (w_room < 4'd4) && (w_allow_low != 13'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awready   <= 1'b0;
      axi_arready   <= 1'b0;
      axi_wready    <= 1'b0;
      aw_ready_copy <= 1'b0;
      ar_ready_copy <= 1'b0;
      w_ready_copy  <= 1'b0;
    end else begin
      axi_awready   <= aw_ready_next;
      axi_arready   <= ar_ready_next;
      axi_wready    <= w_ready_next;
      aw_ready_copy <= aw_ready_next;
      ar_ready_copy <= ar_ready_next;
      w_ready_copy  <= w_ready_next;
    end
  end

endmodule
