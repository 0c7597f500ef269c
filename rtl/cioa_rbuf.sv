// Read line buffer

module cioa_rbuf #(
  parameter int SLOT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // Received flit of a RdShared
  input  logic                 fill_write,
  input  logic                 fill_half,
  input  logic [SLOT_BITS-1:0] fill_slot,
  input  logic [255:0]         fill_data,

  // R beat read, data in the next cycle
  input  logic                 beat_read,
  input  logic [SLOT_BITS-1:0] beat_slot,
  input  logic                 beat_half,
  output logic [255:0]         beat_data,

  // Byte mask of a write slot in word 0 of its line
  input  logic                 mask_write,
  input  logic [SLOT_BITS-1:0] mask_write_slot,
  input  logic [63:0]          mask_bits,
  input  logic [63:0]          mask_enable,
  input  logic                 mask_read,
  input  logic [SLOT_BITS-1:0] mask_read_slot,
  output logic [63:0]          mask_data
);

  logic [1:0]  half_write;
  logic [1:0]  half_read;
  logic [63:0] read_data [8];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_write[h] = fill_write && (fill_half == h[0]);
      half_read[h]  = beat_read && (beat_half == h[0]);
    end
  end

  // Word 0 is shared with the masks; the fill and the R beats come first
  cioa_ram_64x64 u_rbuf0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0] || mask_read),
    .read_address (6'(half_read[0] ? beat_slot : mask_read_slot)),
    .read_data    (read_data[0]),
    .write_enable (half_write[0] || mask_write),
    .write_address(6'(half_write[0] ? fill_slot : mask_write_slot)),
    .write_data   (half_write[0] ? fill_data[63:0] : mask_bits),
    .write_mask   (half_write[0] ? {64{1'b1}} : mask_enable)
  );

  cioa_ram_64x64 u_rbuf1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0]),
    .read_address (6'(beat_slot)),
    .read_data    (read_data[1]),
    .write_enable (half_write[0]),
    .write_address(6'(fill_slot)),
    .write_data   (fill_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_64x64 u_rbuf2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0]),
    .read_address (6'(beat_slot)),
    .read_data    (read_data[2]),
    .write_enable (half_write[0]),
    .write_address(6'(fill_slot)),
    .write_data   (fill_data[191:128]),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_64x64 u_rbuf3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0]),
    .read_address (6'(beat_slot)),
    .read_data    (read_data[3]),
    .write_enable (half_write[0]),
    .write_address(6'(fill_slot)),
    .write_data   (fill_data[255:192]),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_64x64 u_rbuf4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(beat_slot)),
    .read_data    (read_data[4]),
    .write_enable (half_write[1]),
    .write_address(6'(fill_slot)),
    .write_data   (fill_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_64x64 u_rbuf5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(beat_slot)),
    .read_data    (read_data[5]),
    .write_enable (half_write[1]),
    .write_address(6'(fill_slot)),
    .write_data   (fill_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_64x64 u_rbuf6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(beat_slot)),
    .read_data    (read_data[6]),
    .write_enable (half_write[1]),
    .write_address(6'(fill_slot)),
    .write_data   (fill_data[191:128]),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_64x64 u_rbuf7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(beat_slot)),
    .read_data    (read_data[7]),
    .write_enable (half_write[1]),
    .write_address(6'(fill_slot)),
    .write_data   (fill_data[255:192]),
    .write_mask   ({64{1'b1}})
  );

  assign mask_data = read_data[0];

  // Half of the last read
  logic read_half_q;

  always_ff @(posedge clk) begin
    if (beat_read) begin
      read_half_q <= beat_half;
    end
  end

  assign beat_data = read_half_q ? {read_data[7], read_data[6], read_data[5], read_data[4]}
                                 : {read_data[3], read_data[2], read_data[1], read_data[0]};

endmodule
