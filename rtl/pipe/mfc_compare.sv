// Unsigned compare of left at most right, built as a balanced tree
module mfc_compare #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic at_most
);

  function automatic int tree_levels(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [LEVELS:0][SPAN-1:0] greater;
  logic [LEVELS:0][SPAN-1:0] equal;

  // bit level, padded with equal bits
  always_comb begin
    greater[0] = '0;
    equal[0] = '1;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      greater[0][bit_index] = left[bit_index] & ~right[bit_index];
      equal[0][bit_index] = ~(left[bit_index] ^ right[bit_index]);
    end
  end

  // pairs merged, upper half first
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < SPAN; node++) begin : g_node
      if (node < (SPAN >> level)) begin : g_merge
        assign greater[level][node] = greater[level-1][2*node+1] | (equal[level-1][2*node+1] & greater[level-1][2*node]);
        assign equal[level][node] = equal[level-1][2*node+1] & equal[level-1][2*node];
      end else begin : g_unused
        assign greater[level][node] = 1'b0;
        assign equal[level][node] = 1'b1;
      end
    end
  end

  assign at_most = ~greater[LEVELS][0];

endmodule
