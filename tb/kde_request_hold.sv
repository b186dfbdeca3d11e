// ----------------------------------------------------------------------------
// kde_request_hold.sv : request fields held while the core reads them
// ----------------------------------------------------------------------------
module kde_request_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        reading,
  input logic        request_we,
  input logic [15:0] request_addr,
  input logic [31:0] request_wdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  SHOWN_ERRORS = 10;
  localparam real SETTLE_NS    = 0.001;

  // ==========================================================================
  // State
  // ==========================================================================
  logic [48:0] fields;
  logic [48:0] fields_last;
  realtime     change_time[$];
  string       change_text[$];

  bit      started     = 1'b0;
  bit      cut_reading = 1'b0;
  realtime cycle_start = 0.0;
  longint  edge_count  = 0;
  longint  read_count  = 0;
  longint  changes     = 0;
  int      errors      = 0;
  string   where;

  initial where = $sformatf("%m");

  assign fields = {request_we, request_addr, request_wdata};

  function automatic void report(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("HOLD FAIL at %0.3f ns [%s]: %s", $realtime, where, message);
  endfunction

  // ==========================================================================
  // Changes of the request fields
  // ==========================================================================
  always @(fields) begin
    if (started) begin
      changes++;
      change_time.push_back($realtime);
      change_text.push_back($sformatf("we %b addr %h wdata %h to we %b addr %h wdata %h",
                                      fields_last[48], fields_last[47:32], fields_last[31:0],
                                      fields[48], fields[47:32], fields[31:0]));
    end
    fields_last = fields;
  end

  // ==========================================================================
  // Cycles in which the core reads the fields
  // ==========================================================================
  // A cycle is judged at the edge that ends it, from the state it held, and
  // the fields may not change from the edge that began it through the edge
  // that ends it, both included. A change at an edge therefore counts in both
  // cycles that meet there. The judgement waits one step of time, so that a
  // change in the same time step as the closing edge is seen whatever the
  // order of events. A core reset clears the state, but a cycle that was
  // reading when it fell is still judged whole.
  always @(negedge rst_n)
    if ($sampled(reading) !== 1'b0)
      cut_reading = 1'b1;

  always @(posedge clk) begin
    bit      held;
    realtime from;
    realtime upto;

    held        = $sampled(reading) !== 1'b0 || cut_reading;
    cut_reading = 1'b0;
    from        = cycle_start;
    upto        = $realtime;
    cycle_start = upto;

    if (!started) begin
      started = 1'b1;
    end else begin
      edge_count++;
      if (held)
        read_count++;
      #(SETTLE_NS);
      judge(held, from, upto);
    end
  end

  task automatic judge(input bit held, input realtime from, input realtime upto);
    int k;
    k = 0;
    while (k < change_time.size()) begin
      if (change_time[k] > upto)
        break;
      if (held && change_time[k] >= from) begin
        report($sformatf("request changed at %0.3f ns, in the core cycle from %0.3f to %0.3f ns that reads it: %s",
                         change_time[k], from, upto, change_text[k]));
        change_time.delete(k);
        change_text.delete(k);
      end else if (change_time[k] < upto) begin
        change_time.delete(k);
        change_text.delete(k);
      end else begin
        k++;
      end
    end
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================
  final begin
    if (edge_count == 0 || read_count == 0)
      $display("HOLD FAIL [%s]: no core cycle read a request, %0d edges", where, edge_count);
    else if (changes == 0)
      $display("HOLD FAIL [%s]: the request fields never changed in %0d edges", where, edge_count);
    else if (errors == 0)
      $display("HOLD PASS [%s]: %0d edges, %0d reading, %0d request changes, none while read",
               where, edge_count, read_count, changes);
    else
      $display("HOLD FAIL [%s]: %0d request changes while read, of %0d in %0d edges",
               where, errors, changes, edge_count);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================
// The core decodes the fields in a cycle with the synchronized request up or
// an access under way, and the dispatcher takes the map and bank fields in the
// cycle after map_req or bank_req.
bind kde_regport_core kde_request_hold u_request_hold (
  .clk           (clk),
  .rst_n         (rst_n),
  .reading       (request_sync || state_q != IDLE || map_req_q || bank_req_q),
  .request_we    (request_we),
  .request_addr  (request_addr),
  .request_wdata (request_wdata)
);
