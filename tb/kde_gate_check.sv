// ----------------------------------------------------------------------------
// kde_gate_check.sv : datapath clock-gate activity of each partition
// ----------------------------------------------------------------------------
module kde_gate_check
  import kde_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [1:0]             part_id,
  input logic                   bc_valid,
  input logic [1:0]             bc_op,
  input logic                   bc_end,
  input logic [COUNT_WIDTH-1:0] bc_count,
  input logic [1:0]             bc_part,
  input logic                   scan_en,
  input logic                   scan_mode,
  input logic                   out_valid,
  input logic                   out_rvalid,
  input logic                   gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_ERRORS = 10;
  localparam int HORIZON      = 64;

  // ==========================================================================
  // State
  // ==========================================================================
  bit     armed        = 1'b0;
  longint edge_count   = 0;
  longint gated_count  = 0;
  longint gated_seen   = 0;
  longint active_until = -1;
  bit     expect_gated = 1'b0;
  bit     edge_pending = 1'b0;
  int     errors       = 0;
  longint checked      = 0;
  longint gated_total  = 0;
  longint idle_total   = 0;
  longint sums_total   = 0;
  longint reads_total  = 0;

  string  where;

  // Cycles in which out_valid and out_rvalid must be high, by edge number
  bit     sum_due  [HORIZON];
  bit     read_due [HORIZON];

  initial where = $sformatf("%m");

  function automatic void report(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("GATE FAIL at %0.3f ns [%s]: %s", $realtime, where, message);
  endfunction

  function automatic void cancel_all();
    active_until = -1;
    for (int k = 0; k < HORIZON; k++) begin
      sum_due[k]  = 1'b0;
      read_due[k] = 1'b0;
    end
  endfunction

  function automatic int rows(input logic [COUNT_WIDTH-1:0] count);
    if (count == '0)
      return 1;
    return (int'(count) + LANES - 1) / LANES;
  endfunction

  // ==========================================================================
  // Gated edges
  // ==========================================================================
  always @(posedge gated_clk)
    gated_count++;

  // A reset ends every operation, whatever the phase of the clock
  always @(negedge rst_n)
    cancel_all();

  // ==========================================================================
  // Expected activity, from the values before each edge
  // ==========================================================================
  // The rule uses the partition's ports alone. An operation is registered at
  // edge k when bc_valid is 1 before edge k with rst_n high, and it is in
  // flight for the edges k+1 to k+L, where L is
  //
  //   photon of count c, R = max(1, ceil(c / LANES)) rows    R + 9
  //   photon with the track end, or end only (R = 1)        R + 10
  //   bank read in the partition that bc_part names          4
  //   bank write, or bank read for another partition         1
  //
  // The photon figures count the row register, the bank data, the row stage,
  // three lane stages, the adder tree, the photon accumulator, two log stages
  // and the track sum. They are tied to the ports, because out_valid must be
  // high in exactly the cycle after edge k + R + 9 of an operation with the
  // track end, and out_rvalid in the cycle after edge k + 3 of an addressed
  // read. The gated clock must rise at edge n exactly when scan_en or
  // scan_mode is 1 before it, or when rst_n has stayed high since edge n-1
  // and some operation is in flight at n. A fall of rst_n ends every
  // operation.
  always @(posedge clk) begin
    int     length;
    longint slot;

    if (!armed) begin
      if (rst_n === 1'b0) begin
        armed = 1'b1;
        cancel_all();
        gated_seen = gated_count;
      end
    end else begin
      edge_count++;
      slot = edge_count % HORIZON;

      // Outputs of the cycle that ends at this edge
      if (rst_n === 1'b1) begin
        if (out_valid !== sum_due[slot])
          report($sformatf("out_valid is %b before edge %0d, expected %b", out_valid, edge_count, sum_due[slot]));
        if (out_rvalid !== read_due[slot])
          report($sformatf("out_rvalid is %b before edge %0d, expected %b", out_rvalid, edge_count, read_due[slot]));
        if (sum_due[slot])
          sums_total++;
        if (read_due[slot])
          reads_total++;
      end
      sum_due[slot]  = 1'b0;
      read_due[slot] = 1'b0;

      expect_gated = (scan_en | scan_mode) === 1'b1
                  || (rst_n === 1'b1 && edge_count <= active_until);
      edge_pending = 1'b1;

      // Operation registered at this edge
      if (rst_n === 1'b1 && bc_valid === 1'b1) begin
        case (bc_op)
          OP_PHOTON: begin
            length = rows(bc_count) + (bc_end ? 10 : 9);
            if (bc_end)
              sum_due[(edge_count + length) % HORIZON] = 1'b1;
          end
          OP_END_ONLY: begin
            length = 11;
            sum_due[(edge_count + length) % HORIZON] = 1'b1;
          end
          OP_BANK_READ: begin
            length = (bc_part === part_id) ? 4 : 1;
            if (bc_part === part_id)
              read_due[(edge_count + length) % HORIZON] = 1'b1;
          end
          default: length = 1;
        endcase
        if (edge_count + length > active_until)
          active_until = edge_count + length;
      end else if (rst_n === 1'b1 && bc_valid !== 1'b0) begin
        report($sformatf("bc_valid is %b before edge %0d", bc_valid, edge_count));
      end
    end
  end

  // The gated edge of a cycle has come by the falling edge
  always @(negedge clk) begin
    longint rises;
    if (armed && edge_pending) begin
      rises = gated_count - gated_seen;
      checked++;
      if (rises > 1)
        report($sformatf("gated clock rose %0d times at edge %0d", rises, edge_count));
      else if (expect_gated && rises == 0)
        report($sformatf("gated clock stopped at edge %0d with an operation in flight", edge_count));
      else if (!expect_gated && rises == 1)
        report($sformatf("gated clock ran at edge %0d with no operation in flight", edge_count));
      if (rises > 0)
        gated_total++;
      else
        idle_total++;
      edge_pending = 1'b0;
    end
    gated_seen = gated_count;
  end

  final begin
    if (!armed || checked == 0)
      $display("GATE FAIL [%s]: no edge was checked", where);
    else if (errors == 0)
      $display("GATE PASS [%s]: %0d edges, %0d gated, %0d idle, %0d track sums, %0d bank reads",
               where, checked, gated_total, idle_total, sums_total, reads_total);
    else
      $display("GATE FAIL [%s]: %0d errors in %0d edges", where, errors, checked);
  end

endmodule

// The sign-off bench may not reach inside the design, so the simulator's gate
// check binds this checker into every partition beside the bench.
`ifdef KDE_DEEP_BANKS
`define KDE_GATE_CHECKED kde_deep_partition
`else
`define KDE_GATE_CHECKED kde_partition
`endif

bind `KDE_GATE_CHECKED kde_gate_check u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .part_id    (part_id),
  .bc_valid   (bc_valid),
  .bc_op      (bc_op),
  .bc_end     (bc_end),
  .bc_count   (bc_count),
  .bc_part    (bc_part),
  .scan_en    (scan_en),
  .scan_mode  (scan_mode),
  .out_valid  (out_valid),
  .out_rvalid (out_rvalid),
  .gated_clk  (gated_clk)
);

`undef KDE_GATE_CHECKED
