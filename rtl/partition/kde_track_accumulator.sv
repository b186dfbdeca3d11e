// ----------------------------------------------------------------------------
// kde_track_accumulator.sv : sum of photon logs over a track
// ----------------------------------------------------------------------------
module kde_track_accumulator
  import kde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 log_valid,
  input  logic                 log_end,
  input  logic [LOG_WIDTH-1:0] log_value,
  output logic                 sum_valid,
  output logic [TRACK_SUM_WIDTH-1:0] sum
);

  logic [TRACK_SUM_WIDTH-1:0] next_total;
  logic [TRACK_SUM_WIDTH-1:0] total_q;
  logic [TRACK_SUM_WIDTH-1:0] sum_q;
  logic                 sum_valid_q;

  assign next_total = log_valid ? total_q + TRACK_SUM_WIDTH'(log_value) : total_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q     <= '0;
      sum_q       <= '0;
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= log_end;
      if (log_end) begin
        sum_q   <= next_total;
        total_q <= '0;
      end else begin
        total_q <= next_total;
      end
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum       = sum_q;

endmodule
