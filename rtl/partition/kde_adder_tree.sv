// ----------------------------------------------------------------------------
// kde_adder_tree.sv : sum of the lane kernels of one row
// ----------------------------------------------------------------------------
module kde_adder_tree
  import kde_pkg::*;
(
  input  logic                                clk,
  input  logic [LANES-1:0][KERNEL_WIDTH-1:0]  kernels,
  output logic [ROW_SUM_WIDTH-1:0]            row_sum
);

  localparam int LEAVES = 2 ** $clog2(LANES);

  logic [ROW_SUM_WIDTH-1:0] node [LEAVES];
  logic [ROW_SUM_WIDTH-1:0] row_sum_q;

  // Pairwise levels, summed in place
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      node[i] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      node[i] = ROW_SUM_WIDTH'(kernels[i]);
    end
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        node[i] = node[2*i] + node[2*i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_sum_q <= node[0];
  end

  assign row_sum = row_sum_q;

endmodule
