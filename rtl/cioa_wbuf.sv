// Write line buffer

module cioa_wbuf #(
  parameter int SLOT_BITS = 6
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // W beats, beat b into macros 4b to 4b+3
  input  logic [1:0]           beat_write,
  input  logic [SLOT_BITS-1:0] beat_slot,
  input  logic [255:0]         beat_data0,
  input  logic [31:0]          beat_strb0,
  input  logic [255:0]         beat_data1,
  input  logic [31:0]          beat_strb1,

  // Received flit of a RdOwn, merged under the inverse byte mask
  input  logic                 merge_write,
  input  logic                 merge_half,
  input  logic [SLOT_BITS-1:0] merge_slot,
  input  logic [255:0]         merge_data,
  input  logic [31:0]          merge_strobe,

  // Packer read, data in the second cycle
  input  logic                 wbd_read,
  input  logic [SLOT_BITS-1:0] wbd_slot,
  input  logic                 wbd_half,
  output logic [255:0]         wbd_data
);

  // Write port of each half, received data first
  logic [1:0]           half_write;
  logic [5:0]           half_address [2];
  logic [255:0]         half_data    [2];
  logic [255:0]         half_mask    [2];
  logic [1:0]           half_read;
  logic [63:0]          read_data    [8];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic        merge_here;
      logic [31:0] strobe;
      merge_here      = merge_write && (merge_half == h[0]);
      half_write[h]   = merge_here || beat_write[h];
      half_address[h] = 6'(merge_here ? merge_slot : beat_slot);
      half_data[h]    = merge_here ? merge_data : ((h == 0) ? beat_data0 : beat_data1);
      strobe          = merge_here ? merge_strobe : ((h == 0) ? beat_strb0 : beat_strb1);
      for (int b = 0; b < 32; b++) begin
        half_mask[h][8*b +: 8] = {8{strobe[b]}};
      end
      half_read[h] = wbd_read && (wbd_half == h[0]);
    end
  end

  cioa_ram_64x64 u_wbuf0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[0]),
    .write_enable (half_write[0]),
    .write_address(half_address[0]),
    .write_data   (half_data[0][63:0]),
    .write_mask   (half_mask[0][63:0])
  );

  cioa_ram_64x64 u_wbuf1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[1]),
    .write_enable (half_write[0]),
    .write_address(half_address[0]),
    .write_data   (half_data[0][127:64]),
    .write_mask   (half_mask[0][127:64])
  );

  cioa_ram_64x64 u_wbuf2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[2]),
    .write_enable (half_write[0]),
    .write_address(half_address[0]),
    .write_data   (half_data[0][191:128]),
    .write_mask   (half_mask[0][191:128])
  );

  cioa_ram_64x64 u_wbuf3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[0]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[3]),
    .write_enable (half_write[0]),
    .write_address(half_address[0]),
    .write_data   (half_data[0][255:192]),
    .write_mask   (half_mask[0][255:192])
  );

  cioa_ram_64x64 u_wbuf4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[4]),
    .write_enable (half_write[1]),
    .write_address(half_address[1]),
    .write_data   (half_data[1][63:0]),
    .write_mask   (half_mask[1][63:0])
  );

  cioa_ram_64x64 u_wbuf5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[5]),
    .write_enable (half_write[1]),
    .write_address(half_address[1]),
    .write_data   (half_data[1][127:64]),
    .write_mask   (half_mask[1][127:64])
  );

  cioa_ram_64x64 u_wbuf6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[6]),
    .write_enable (half_write[1]),
    .write_address(half_address[1]),
    .write_data   (half_data[1][191:128]),
    .write_mask   (half_mask[1][191:128])
  );

  cioa_ram_64x64 u_wbuf7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (half_read[1]),
    .read_address (6'(wbd_slot)),
    .read_data    (read_data[7]),
    .write_enable (half_write[1]),
    .write_address(half_address[1]),
    .write_data   (half_data[1][255:192]),
    .write_mask   (half_mask[1][255:192])
  );

  // Register the flit of the half that was read
  logic read_half_q;

  always_ff @(posedge clk) begin
    read_half_q <= wbd_half;
  end

  always_ff @(posedge clk) begin
    if (read_half_q) begin
      wbd_data <= {read_data[7], read_data[6], read_data[5], read_data[4]};
    end else begin
      wbd_data <= {read_data[3], read_data[2], read_data[1], read_data[0]};
    end
  end

endmodule
