module qsch_first_set #(
  parameter int WIDTH = 256,
  parameter int INDEX_BITS = 8
) (
  input  logic [WIDTH-1:0]      vector,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // binary tree, lowest set bit wins
  logic [INDEX_BITS:0][WIDTH-1:0]                  level_found;
  logic [INDEX_BITS:0][WIDTH-1:0][INDEX_BITS-1:0] level_index;

  always_comb begin
    level_found = '0;
    level_index = '0;
    level_found[0] = vector;
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        level_found[level][node] = level_found[level-1][2*node] | level_found[level-1][2*node+1];
        if (level_found[level-1][2*node]) begin
          level_index[level][node] = level_index[level-1][2*node];
        end else begin
          level_index[level][node] = level_index[level-1][2*node+1];
          level_index[level][node][level-1] = 1'b1;
        end
      end
    end
    found = level_found[INDEX_BITS][0];
    index = level_index[INDEX_BITS][0];
  end

endmodule
