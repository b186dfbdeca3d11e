// ----------------------------------------------------------------------------
// kde_photon_accumulator.sv : row sums of a photon plus floor
// ----------------------------------------------------------------------------
module kde_photon_accumulator
  import kde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     row_valid,
  input  logic                     row_first,
  input  logic                     row_last,
  input  logic                     row_end,
  input  logic [ROW_SUM_WIDTH-1:0] row_sum,
  input  logic [FLOOR_WIDTH-1:0]   floor_value,
  output logic                     photon_valid,
  output logic                     photon_end,
  output logic [SUM_WIDTH-1:0]     photon_sum
);

  localparam int HIGH_WIDTH = SUM_WIDTH - ROW_SUM_WIDTH;

  // The carry out of the low part is registered and added into the high part
  // one row later, so the loop holds only a row-wide adder. The last carry is
  // resolved on the way out.
  logic [ROW_SUM_WIDTH-1:0] start;
  logic [ROW_SUM_WIDTH-1:0] low_q;
  logic                     carry_q;
  logic [HIGH_WIDTH-1:0]    high_q;
  logic                     valid_q;
  logic                     end_q;

  // Rows of a photon arrive back to back, so the first row restarts the sum
  assign start = row_first ? ROW_SUM_WIDTH'(floor_value) : low_q;

  always_ff @(posedge clk) begin
    {carry_q, low_q} <= {1'b0, start} + {1'b0, row_sum};
    if (row_first) begin
      high_q <= '0;
    end else begin
      high_q <= high_q + HIGH_WIDTH'(carry_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      end_q   <= 1'b0;
    end else begin
      valid_q <= row_valid && row_last;
      end_q   <= row_end;
    end
  end

  assign photon_valid = valid_q;
  assign photon_end   = end_q;
  assign photon_sum   = {high_q + HIGH_WIDTH'(carry_q), low_q};

endmodule
