// ----------------------------------------------------------------------------
// kde_reset_sync.sv : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------
module kde_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The port drives the reset in scan mode so the tester controls it. A kit
  // mux keeps the bypass glitch-free on the asynchronous clear path.
  sg13g2_mux2_1 u_cell (
    .A0 (stage_q[1]),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
