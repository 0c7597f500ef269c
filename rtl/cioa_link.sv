// Link state and status

module cioa_link (
  input  logic        clk,
  input  logic        reset,
  input  logic        rx_reset,
  input  logic        tx_reset,
  input  logic        phy_up,
  input  logic        link_reset_request,
  input  logic [2:0]  error_clear,
  input  logic        status_clear,
  input  logic        unpack_error,
  input  logic [3:0]  lane_overflow,
  input  logic        core_error,
  input  logic        credit_error,
  input  logic        aligned,
  input  logic        align_valid,
  input  logic        align_ack,
  input  logic [7:0]  align_sequence,
  input  logic        align_echo_valid,
  input  logic [7:0]  align_echo,
  input  logic        align_write,
  input  logic [7:0]  sequence_number,
  input  logic        ack_sent,
  input  logic        lost_valid,
  input  logic [9:0]  lost_count,
  output logic        link_up,
  output logic        restart,
  output logic        trusted,
  output logic        echo_valid,
  output logic [7:0]  echo,
  output logic [1:0]  link_state,
  output logic [2:0]  error,
  output logic [15:0] lost_writes,
  output logic [15:0] link_resets
);

  localparam logic [1:0] DOWN     = 2'd0;
  localparam logic [1:0] ALIGNING = 2'd1;
  localparam logic [1:0] RUNNING  = 2'd2;

  logic        request_seen;
  logic [2:0]  clear_seen;
  logic        request;
  logic [2:0]  clear;
  logic        protocol;
  logic        hold_down;
  logic        cause;
  logic        entry;
  logic        sent;
  logic        received;
  logic        received_now;
  logic        acknowledged;
  logic [7:0]  sent_count;
  logic [7:0]  age;
  logic        current;
  logic [16:0] lost_sum;
  logic        lost_update;

  // Take each request from the ctrl domain once
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      clear_seen   <= 3'b000;
    end else begin
      request_seen <= link_reset_request;
      clear_seen   <= error_clear;
    end
  end

  assign request = link_reset_request && !request_seen;
  assign clear   = error_clear & ~clear_seen;

  // Causes of link reset. An overflow outside the running state only costs
  // alignment flits, and a misaligned one brings a realignment.
  assign protocol  = unpack_error || (link_up && (|lane_overflow)) || core_error;
  assign hold_down = rx_reset || tx_reset || !phy_up;
  assign cause     = hold_down || request || credit_error || protocol
                  || (link_up && align_valid && !align_ack);
  assign entry     = link_up && cause;

  // Count the alignment flits sent since the last cause
  always_ff @(posedge clk) begin
    if (reset || cause) begin
      sent_count <= 8'd0;
    end else if (align_write && sent_count != 8'd255) begin
      sent_count <= sent_count + 8'd1;
    end
  end

  // Echo the last alignment flit taken since the receiver aligned
  always_ff @(posedge clk) begin
    if (reset) begin
      echo_valid <= 1'b0;
      echo       <= 8'd0;
    end else if (cause || !aligned) begin
      echo_valid <= 1'b0;
      echo       <= 8'd0;
    end else if (align_valid) begin
      echo_valid <= 1'b1;
      echo       <= align_sequence;
    end
  end

  // Take the other side's alignment flits only when their echo names a flit
  // sent since the last cause. Its flits from before it last started to run
  // can still arrive, and taken as an answer they would end link reset here
  // while the other side goes on resetting.
  assign age     = sequence_number - align_echo;
  assign current = align_valid && align_echo_valid && (age != 8'd0) && (age <= sent_count);

  always_ff @(posedge clk) begin
    if (reset || cause) begin
      trusted <= 1'b0;
    end else if (current) begin
      trusted <= 1'b1;
    end
  end

  // Leave link reset once a current acknowledged flit came in and one went out.
  // Drop a taken acknowledgement when a clear alignment flit follows it, because
  // the other side has restarted since it sent it.
  assign received_now = !link_up && current && align_ack;
  assign acknowledged = received_now || (received && !(align_valid && !align_ack));

  always_ff @(posedge clk) begin
    if (reset || cause || !aligned) begin
      sent <= 1'b0;
    end else if (ack_sent) begin
      sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cause) begin
      received <= 1'b0;
    end else begin
      received <= acknowledged;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || hold_down) begin
      link_state <= DOWN;
      link_up    <= 1'b0;
    end else if (cause) begin
      link_state <= ALIGNING;
      link_up    <= 1'b0;
    end else if (link_state == DOWN) begin
      link_state <= ALIGNING;
    end else if (link_state == ALIGNING && aligned && (sent || ack_sent) && acknowledged) begin
      link_state <= RUNNING;
      link_up    <= 1'b1;
    end
  end

  // Drop the receive alignment on every cause
  always_ff @(posedge clk) begin
    if (reset) begin
      restart <= 1'b1;
    end else begin
      restart <= cause;
    end
  end

  // Error bits, sticky until written with 1
  always_ff @(posedge clk) begin
    if (reset || status_clear) begin
      error <= 3'b000;
    end else begin
      error <= (error & ~clear)
             | {lost_valid && (lost_count != 10'd0), protocol, credit_error};
    end
  end

  // Saturating counters. The lost writes are added in one cycle and limited
  // in the next, which is safe because link reset entries are far apart.
  always_ff @(posedge clk) begin
    if (reset || status_clear) begin
      lost_update <= 1'b0;
    end else begin
      lost_update <= lost_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lost_valid) begin
      lost_sum <= {1'b0, lost_writes} + {7'd0, lost_count};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || status_clear) begin
      lost_writes <= 16'd0;
      link_resets <= 16'd0;
    end else begin
      if (lost_update) begin
        lost_writes <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end
      if (entry && link_resets != 16'hFFFF) begin
        link_resets <= link_resets + 16'd1;
      end
    end
  end

endmodule
