// Find first set bit, as a tree

module cioa_first_set #(
  parameter int WIDTH = 64,
  parameter int BITS  = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] vector,
  output logic             found,
  output logic [BITS-1:0]  index
);

  // Pad to a power of two, so that a width such as 48 keeps its top bits
  localparam int PADDED = 1 << BITS;

  logic [PADDED-1:0] any_level   [BITS+1];
  logic [BITS-1:0]   index_level [BITS+1][PADDED];

  // Combine pairs level by level, the lower half wins
  always_comb begin
    for (int n = 0; n < PADDED; n++) begin
      any_level[0][n]   = (n < WIDTH) ? vector[n] : 1'b0;
      index_level[0][n] = '0;
    end
    for (int l = 1; l <= BITS; l++) begin
      for (int n = 0; n < PADDED; n++) begin
        if (n < (PADDED >> l)) begin
          any_level[l][n]   = any_level[l-1][2*n] | any_level[l-1][2*n+1];
          index_level[l][n] = any_level[l-1][2*n] ? index_level[l-1][2*n] : (index_level[l-1][2*n+1] | BITS'(1 << (l - 1)));
        end else begin
          any_level[l][n]   = 1'b0;
          index_level[l][n] = '0;
        end
      end
    end
  end

  assign found = any_level[BITS][0];
  assign index = index_level[BITS][0];

endmodule
