// ----------------------------------------------------------------------------
// rx_phy_model.sv : receive PHY simulation model, word clock and words
// ----------------------------------------------------------------------------
module rx_phy (
  input  logic [1:0]  lane_p,
  input  logic [1:0]  lane_n,
  output logic        word_clk,
  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_error,
  input  logic        rst_n,
  input  logic        rx_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  import kde_tb_pkg::*;

  localparam real OUTPUT_DELAY_NS = 3.4;
  localparam real OUTPUT_HOLD_NS  = 0.6;

  realtime    next_edge;
  realtime    this_edge;
  phy_entry_t entry;
  bit         in_reset;
  bit         enabled;
  bit         signal;

  // Lane activity
  // A live lane pair changes in every word and is never equal. A word taken
  // while a lane shows no signal goes out with rx_error set, as a receiver
  // that has lost lock would send it, so an open or stuck lane pin fails
  // the bench.
  logic [1:0] lane_p_last = 'x;
  logic [1:0] lane_n_last = 'x;
  int         lane_changes [4] = '{0, 0, 0, 0};
  int         lane_seen    [4] = '{0, 0, 0, 0};

  always @(lane_p, lane_n) begin
    for (int i = 0; i < 2; i++) begin
      if (lane_p[i] !== lane_p_last[i])
        lane_changes[i]++;
      if (lane_n[i] !== lane_n_last[i])
        lane_changes[2 + i]++;
    end
    lane_p_last = lane_p;
    lane_n_last = lane_n;
  end

  // Word clock and output timing
  // Edges are placed on an absolute time grid so that a 100 ppm offset
  // survives the picosecond rounding of every single delay.
  initial begin
    word_clk  = 1'b0;
    rx_data   = '0;
    rx_valid  = 1'b0;
    rx_error  = 1'b0;
    next_edge = 2.3;

    forever begin
      #(next_edge - $realtime);
      this_edge = next_edge;
      in_reset  = (rst_n !== 1'b1);
      enabled   = (rx_enable === 1'b1);
      signal    = (lane_p ^ lane_n) === 2'b11;
      for (int i = 0; i < 4; i++) begin
        if (lane_changes[i] == lane_seen[i])
          signal = 1'b0;
        lane_seen[i] = lane_changes[i];
      end
      word_clk  = 1'b1;

      // Take the next entry
      entry = '{valid: 1'b0, error: 1'b0, data: 32'h0, tag: -1};
      if (phy_queue.size() > 0 && (in_reset || enabled)) begin
        entry = phy_queue.pop_front();
        if (entry.tag >= 0)
          phy_log.push_back('{tag: entry.tag, sent: !in_reset && entry.valid, launch: this_edge});
        if (entry.tag >= 0 && entry.tag == phy_trigger_tag)
          -> phy_trigger;
        if (in_reset)
          entry = '{valid: 1'b0, error: 1'b0, data: 32'h0, tag: -1};
        if (entry.valid && !signal) begin
          entry.error = 1'b1;
          phy_lane_faults++;
        end
      end
      phy_last_edge = this_edge;
      -> phy_edge;

      // Outputs change between the hold and the valid time. A two-state
      // simulator replaces the x by one value drawn for the run, so a word
      // captured inside the window is still a wrong word.
      #(OUTPUT_HOLD_NS);
      rx_data  = 'x;
      rx_valid = 1'bx;
      rx_error = 1'bx;
      #(OUTPUT_DELAY_NS - OUTPUT_HOLD_NS);
      rx_data  = entry.data;
      rx_valid = entry.valid;
      rx_error = entry.error;

      #(this_edge + phy_period_ns / 2.0 - $realtime);
      word_clk  = 1'b0;
      next_edge = this_edge + phy_period_ns + phy_stretch_ns;
      phy_stretch_ns = 0.0;
    end
  end

endmodule
