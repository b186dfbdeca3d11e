// ----------------------------------------------------------------------------
// rx_phy.sv : receive PHY, ports only, for synthesis
// ----------------------------------------------------------------------------

// The PHY is a hard macro. This view neither reads nor drives its pins.
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
module rx_phy (
  input  logic [1:0]  lane_p,
  input  logic [1:0]  lane_n,
  input  logic        rst_n,
  input  logic        rx_enable,
  output logic        word_clk,
  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_error
);

endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL
