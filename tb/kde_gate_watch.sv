// ----------------------------------------------------------------------------
// kde_gate_watch.sv : every clock gate held to its load condition
// ----------------------------------------------------------------------------
module kde_gate_watch #(
  parameter string NAME    = "gated_clk",
  parameter int    LATENCY = 0
) (
  input logic clk,
  input logic rst_n,
  input logic expected,
  input logic test_enable,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_ERRORS = 10;

  // ==========================================================================
  // State
  // ==========================================================================
  bit     armed        = 1'b0;
  bit     edge_pending = 1'b0;
  bit     expect_open  = 1'b0;
  bit     expect_known = 1'b1;
  bit     held         = 1'b0;
  bit     held_known   = 1'b1;
  longint edge_count   = 0;
  longint gated_count  = 0;
  longint gated_seen   = 0;
  longint checked      = 0;
  longint open_total   = 0;
  longint closed_total = 0;
  int     errors       = 0;
  string  where;

  initial where = $sformatf("%m");

  initial begin
    if (LATENCY != 0 && LATENCY != 1)
      $fatal(1, "GATE FAIL [%s]: latency %0d, 0 or 1 expected", where, LATENCY);
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("GATE FAIL at %0.3f ns [%s]: %s", $realtime, where, message);
  endfunction

  // ==========================================================================
  // Gated edges
  // ==========================================================================
  always @(posedge gated_clk)
    gated_count++;

  // A reset drops a condition held from the edge before
  always @(negedge rst_n) begin
    held       = 1'b0;
    held_known = 1'b1;
  end

  // ==========================================================================
  // Expected state of the gate, from the values before each edge
  // ==========================================================================
  // The gate must be open at edge n exactly when test_enable is 1 before n
  // or its condition holds. With LATENCY 1 the condition is the one sampled
  // before edge n-1, which counts only when rst_n was high at n-1 and has not
  // fallen since. Edges with rst_n low are not judged, and the edge that ends
  // the cycle in which the reset is released is judged as any other. An
  // unknown condition is reported once, and the gate is not judged against it.
  always @(posedge clk) begin
    logic in_reset;
    logic condition;
    logic scan;

    in_reset  = $sampled(rst_n) !== 1'b1;
    condition = $sampled(expected);
    scan      = $sampled(test_enable);

    // Counting starts at the first edge with the reset asserted
    if (!armed) begin
      if (in_reset) begin
        armed      = 1'b1;
        held       = 1'b0;
        held_known = 1'b1;
        gated_seen = gated_count;
      end
    end else begin
      edge_count++;
      edge_pending = !in_reset;

      if (!in_reset) begin
        if ($isunknown(condition))
          report($sformatf("condition of %s is %b before edge %0d", NAME, condition, edge_count));
        if ($isunknown(scan))
          report($sformatf("test_enable is %b before edge %0d", scan, edge_count));
      end

      if (LATENCY == 0) begin
        expect_open  = scan === 1'b1 || condition === 1'b1;
        expect_known = scan === 1'b1 || !$isunknown({scan, condition});
      end else begin
        expect_open  = scan === 1'b1 || held;
        expect_known = scan === 1'b1 || (!$isunknown(scan) && held_known);
      end
      held       = !in_reset && condition === 1'b1;
      held_known = in_reset || !$isunknown(condition);
    end
  end

  // The gated edge of a cycle has come by the falling edge
  always @(negedge clk) begin
    longint rises;
    if (armed && edge_pending) begin
      rises = gated_count - gated_seen;
      checked++;
      if (rises > 1) begin
        report($sformatf("%s rose %0d times at edge %0d", NAME, rises, edge_count));
      end else if (rises == 1) begin
        open_total++;
        if (expect_known && !expect_open)
          report($sformatf("%s ran at edge %0d, closed expected", NAME, edge_count));
      end else begin
        closed_total++;
        if (expect_known && expect_open)
          report($sformatf("%s stopped at edge %0d, open expected", NAME, edge_count));
      end
      edge_pending = 1'b0;
    end
    gated_seen = gated_count;
  end

  final begin
    if (!armed || checked == 0)
      $display("GATE FAIL [%s]: no edge was checked", where);
    else if (open_total == 0 && closed_total == 0)
      $display("GATE FAIL [%s]: no edge of %0d was open or closed", where, checked);
    else if (errors == 0)
      $display("GATE PASS [%s]: %0d edges, %0d open, %0d closed", where, checked, open_total, closed_total);
    else
      $display("GATE FAIL [%s]: %0d errors in %0d edges", where, errors, checked);
  end

endmodule

// ============================================================================
// Result queue entries
// ============================================================================
// One watcher for each entry gate, since a bind cannot reach into the
// queue's generate loop.
module kde_entry_gate_watch
  import kde_pkg::*;
#(
  parameter int ENTRIES = RESULT_DEPTH - 1
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_enable,
  input logic                       push,
  input logic [$clog2(ENTRIES)-1:0] write_q,
  input logic [ENTRIES-1:0]         entry_clk
);

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    kde_gate_watch #(.NAME("entry_clk")) u_watch (
      .clk         (clk),
      .rst_n       (rst_n),
      .expected    (push && write_q == slot),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );
  end

endmodule

// ============================================================================
// Binding
// ============================================================================
// The sign-off bench may not reach inside the design, so the simulator's gate
// check binds these beside the bench. Each condition is written from ports,
// macro pins and registers rather than from the gate's own enable net.
`ifdef KDE_DEEP_BANKS
`define KDE_GATE_WATCHED kde_deep_partition
`else
`define KDE_GATE_WATCHED kde_partition
`endif

// ----------------------------------------------------------------------------
// Partition
// ----------------------------------------------------------------------------
bind `KDE_GATE_WATCHED kde_gate_watch #(.NAME("capture_clk")) u_capture_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (bc_valid),
  .test_enable (scan_en | scan_mode),
  .gated_clk   (capture_clk)
);

// ----------------------------------------------------------------------------
// Dispatcher
// ----------------------------------------------------------------------------
// Pin registers of each pixel map, in the cycle after the macro's access
bind kde_dispatcher kde_gate_watch #(.NAME("map_data_clk[0]"), .LATENCY(1)) u_map_data_watch_0 (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (u_pixel_map_0.enable),
  .test_enable (test_enable),
  .gated_clk   (map_data_clk[0])
);

bind kde_dispatcher kde_gate_watch #(.NAME("map_data_clk[1]"), .LATENCY(1)) u_map_data_watch_1 (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (u_pixel_map_1.enable),
  .test_enable (test_enable),
  .gated_clk   (map_data_clk[1])
);

bind kde_dispatcher kde_gate_watch #(.NAME("map_access_clk")) u_map_access_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (map_req),
  .test_enable (test_enable),
  .gated_clk   (map_access_clk)
);

bind kde_dispatcher kde_gate_watch #(.NAME("parse_stage_clk")) u_parse_stage_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (fetch_valid_q | parse_valid_q | loss_pending_q | lookup_wait_q | bank_req),
  .test_enable (test_enable),
  .gated_clk   (parse_stage_clk)
);

// Header words at the parse stage, or a bank write
bind kde_dispatcher kde_gate_watch #(.NAME("offset_clk")) u_offset_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    ((parse_valid_q && (track_state_q == TRACK_HEADER1 || track_state_q == TRACK_HEADER2))
                || (bank_req && bank_we)),
  .test_enable (test_enable),
  .gated_clk   (offset_clk)
);

// ----------------------------------------------------------------------------
// Ranker
// ----------------------------------------------------------------------------
bind kde_ranker kde_gate_watch #(.NAME("sum_clk")) u_sum_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (out_valid[0]),
  .test_enable (test_enable),
  .gated_clk   (sum_clk)
);

bind kde_ranker kde_gate_watch #(.NAME("rank_clk")) u_rank_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (sum_valid_q | ranked_valid_q),
  .test_enable (test_enable),
  .gated_clk   (rank_clk)
);

bind kde_ranker kde_gate_watch #(.NAME("info_clk")) u_info_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (info_push),
  .test_enable (test_enable),
  .gated_clk   (info_clk)
);

// ----------------------------------------------------------------------------
// Result queue
// ----------------------------------------------------------------------------
bind kde_result_queue kde_entry_gate_watch u_entry_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .push        (push),
  .write_q     (write_q),
  .entry_clk   (entry_clk)
);

// Output register, while it is free or taken and a result is stored or pushed
bind kde_result_queue kde_gate_watch #(.NAME("output_clk")) u_output_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    ((!res_valid || res_ready) && (count_q != '0 || push)),
  .test_enable (test_enable),
  .gated_clk   (output_clk)
);

// ----------------------------------------------------------------------------
// Register port, core side
// ----------------------------------------------------------------------------
// Register region 0x0000 to 0x0006, map 0x1000 to 0x13FF, banks from 0x4000
`ifdef KDE_DEEP_BANKS
`define KDE_WATCH_BANK_LAST 16'h7FFF
`else
`define KDE_WATCH_BANK_LAST 16'h5FFF
`endif

bind kde_regport_core kde_gate_watch #(.NAME("control_clk")) u_control_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (request_sync && state_q == IDLE && request_we),
  .test_enable (test_enable),
  .gated_clk   (control_clk)
);

bind kde_regport_core kde_gate_watch #(.NAME("lost_clk")) u_lost_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (lost_pulse),
  .test_enable (test_enable),
  .gated_clk   (lost_clk)
);

bind kde_regport_core kde_gate_watch #(.NAME("read_data_clk")) u_read_data_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    (state_q == BANK_WAIT && !bank_write_q),
  .test_enable (test_enable),
  .gated_clk   (read_data_clk)
);

// A response is formed for a request that is neither a map nor a bank access
// while idle, at the end of a map access, when bank read data returns and one
// edge after a bank write
bind kde_regport_core kde_gate_watch #(.NAME("response_clk")) u_response_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .expected    ((state_q == IDLE && request_sync
                 && !(idle && ((request_addr >= 16'h1000 && request_addr <= 16'h13FF)
                               || (request_addr >= 16'h4000 && request_addr <= `KDE_WATCH_BANK_LAST))))
                || (state_q == MAP_WAIT && map_done)
                || (state_q == BANK_WAIT && !bank_write_q && read_valid_q)
                || (state_q == BANK_WAIT && bank_write_q && bank_wait_q == 2'd3)),
  .test_enable (test_enable),
  .gated_clk   (response_clk)
);

`undef KDE_WATCH_BANK_LAST
`undef KDE_GATE_WATCHED
