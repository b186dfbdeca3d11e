// ----------------------------------------------------------------------------
// kde_xcheck_enables.sv : unknown clock-gate and SRAM enables
// ----------------------------------------------------------------------------
// Bound beside the four-state run of kde_xcheck_tb, which sets checking once
// the power-up reset has ended.
module kde_xcheck_enable #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] enable
);

  timeunit 1ns;
  timeprecision 1ps;

  // Sampled at the falling edge, where a gate's latch is open and ahead of
  // the SRAM's capturing edge
  always @(negedge clk) begin
    if (kde_xcheck_tb.checking && $isunknown(enable))
      $error("%m: enable is %b after reset", enable);
  end

endmodule

bind kde_clock_gate kde_xcheck_enable u_xcheck_gate (
  .clk    (clk),
  .enable ({enable, test_enable})
);

bind kde_sram_1p512x32 kde_xcheck_enable #(.WIDTH(2)) u_xcheck_sram (
  .clk    (clk),
  .enable ({enable, write_enable})
);

`ifdef KDE_DEEP_BANKS
bind kde_sram_1p1024x32 kde_xcheck_enable #(.WIDTH(2)) u_xcheck_sram (
  .clk    (clk),
  .enable ({enable, write_enable})
);
`endif

bind kde_sram_2p256x32 kde_xcheck_enable u_xcheck_read (
  .clk    (rd_clk),
  .enable (rd_enable)
);

bind kde_sram_2p256x32 kde_xcheck_enable u_xcheck_write (
  .clk    (wr_clk),
  .enable (wr_enable)
);
