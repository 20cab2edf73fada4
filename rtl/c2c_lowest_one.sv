// ============================================================================
// c2c_lowest_one.sv  Lowest set bit as one-hot and index
// ============================================================================

module c2c_lowest_one #(
  parameter int WIDTH   = 16,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // OR of all lower bits, by a parallel prefix of LEVELS levels
  logic [WIDTH-1:0] below;

  always_comb begin
    below = {request[WIDTH-2:0], 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      below = below | (below << (1 << level));
    end
  end

  assign found  = request != '0;
  assign onehot = request & ~below;

  // Each index bit is one OR tree over the positions that have it set
  for (genvar index_bit = 0; index_bit < INDEX_W; index_bit++) begin : g_index
    logic [WIDTH-1:0] positions;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      assign positions[position] = ((position >> index_bit) & 1) == 1;
    end

    assign index[index_bit] = |(onehot & positions);
  end

endmodule
