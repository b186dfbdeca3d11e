// ----------------------------------------------------------------------------
// kde_output_trace.sv : cycle-by-cycle hash of a level's outputs
// ----------------------------------------------------------------------------
module kde_output_trace #(
  parameter int    OUTPUTS          = 1,
  parameter int    WIDTH            = 1,
  parameter int    WIDTHS [OUTPUTS] = '{1},
  parameter string NAMES            = "value"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = (WIDTH + 63) / 64;

  // ==========================================================================
  // State
  // ==========================================================================
  bit          armed      = 1'b0;
  longint      edge_count = 0;
  bit   [63:0] hash       = 64'hcbf29ce484222325;
  int          dump       = 0;
  int          offsets [OUTPUTS];
  string       where;

  // ==========================================================================
  // Layout of the value and the optional dump
  // ==========================================================================
  // The outputs are concatenated with the first name at the top bits.
  initial begin
    string prefix;
    int    total;

    where = $sformatf("%m");
    total = 0;
    for (int k = OUTPUTS - 1; k >= 0; k--) begin
      if (WIDTHS[k] < 1 || WIDTHS[k] > 64)
        $fatal(1, "TRACE FAIL [%s]: output %0d is %0d bits wide", where, k, WIDTHS[k]);
      offsets[k] = total;
      total += WIDTHS[k];
    end
    if (total != WIDTH)
      $fatal(1, "TRACE FAIL [%s]: widths add up to %0d, value has %0d bits", where, total, WIDTH);

    if ($value$plusargs("trace_dump=%s", prefix)) begin
      dump = $fopen({prefix, where, ".trace"}, "w");
      if (dump == 0)
        $fatal(1, "TRACE FAIL [%s]: cannot write %s%s.trace", where, prefix, where);
      $fdisplay(dump, "# edge %s", NAMES);
    end
  end

  // ==========================================================================
  // Hash
  // ==========================================================================
  function automatic void fold(input bit [63:0] word);
    hash ^= word;
    hash *= 64'h9e3779b97f4a7c15;
    hash ^= hash >> 31;
  endfunction

  // X and Z fold as their own masks, so that neither can alias a 0 or a 1
  function automatic void fold_value(input logic [WIDTH-1:0] sample);
    bit [WORDS*64-1:0] ones;
    bit [WORDS*64-1:0] unknown;
    bit [WORDS*64-1:0] floating;

    ones     = '0;
    unknown  = '0;
    floating = '0;
    ones[WIDTH-1:0] = sample;
    if ($isunknown(sample)) begin
      for (int i = 0; i < WIDTH; i++) begin
        unknown[i]  = (sample[i] !== 1'b0 && sample[i] !== 1'b1);
        floating[i] = (sample[i] === 1'bz);
      end
    end

    for (int w = 0; w < WORDS; w++)
      fold(ones[w*64 +: 64]);
    fold(64'($isunknown(sample)));
    if ($isunknown(sample))
      for (int w = 0; w < WORDS; w++) begin
        fold(unknown[w*64 +: 64]);
        fold(floating[w*64 +: 64]);
      end
  endfunction

  function automatic string dump_line(input logic [WIDTH-1:0] sample);
    string line;
    logic [63:0] field;

    line = $sformatf("%0d", edge_count);
    for (int k = 0; k < OUTPUTS; k++) begin
      field = '0;
      for (int i = 0; i < WIDTHS[k]; i++)
        field[i] = sample[offsets[k] + i];
      line = {line, $sformatf(" %0h", field)};
    end
    return line;
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================
  // Values are taken from the start of the time step, so the outputs seen at
  // an edge are those of the cycle that it ends, whatever the order in which
  // the design's processes run. Counting starts at the first edge with the
  // reset asserted.
  always @(posedge clk) begin
    logic [WIDTH-1:0] sample;

    if (!armed && $sampled(rst_n) === 1'b0)
      armed = 1'b1;
    if (armed) begin
      sample = $sampled(value);
      edge_count++;
      fold_value(sample);
      if (dump != 0)
        $fdisplay(dump, "%s", dump_line(sample));
    end
  end

  final begin
    if (dump != 0)
      $fclose(dump);
    $display("TRACE %s edges %0d hash %016h", where, edge_count, hash);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================
// The sign-off bench may not reach inside the design, so the simulator's
// output comparison binds these beside the bench. Each output is sampled on
// its own domain's clock. scan_clk is held by the bench and scan_out follows
// the partitions' chains, which run on core_clk, so it joins that domain.
`ifdef KDE_DEEP_BANKS
`define KDE_TRACED_ENGINE    kde_deep_engine
`define KDE_TRACED_PARTITION kde_deep_partition
`else
`define KDE_TRACED_ENGINE    kde_engine
`define KDE_TRACED_PARTITION kde_partition
`endif

// Result link and scan outputs
bind `KDE_TRACED_ENGINE kde_output_trace #(
  .OUTPUTS (3),
  .WIDTH   (1 + 64 + 24),
  .WIDTHS  ('{1, 64, 24}),
  .NAMES   ("res_valid res_data scan_out")
) u_output_trace_core (
  .clk   (core_clk),
  .rst_n (core_rst_n),
  .value ({res_valid, res_data, scan_out})
);

// Slow-control port
bind `KDE_TRACED_ENGINE kde_output_trace #(
  .OUTPUTS (3),
  .WIDTH   (1 + 32 + 1),
  .WIDTHS  ('{1, 32, 1}),
  .NAMES   ("cfg_ack cfg_rdata cfg_err")
) u_output_trace_sc (
  .clk   (sc_clk),
  .rst_n (sc_rst_n),
  .value ({cfg_ack, cfg_rdata, cfg_err})
);

// Partition results, bank reads and scan
bind `KDE_TRACED_PARTITION kde_output_trace #(
  .OUTPUTS (5),
  .WIDTH   (1 + kde_pkg::TRACK_SUM_WIDTH + 1 + kde_pkg::DATA_WIDTH + 4),
  .WIDTHS  ('{1, kde_pkg::TRACK_SUM_WIDTH, 1, kde_pkg::DATA_WIDTH, 4}),
  .NAMES   ("out_valid out_sum out_rvalid out_rdata scan_out")
) u_output_trace (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({out_valid, out_sum, out_rvalid, out_rdata, scan_out})
);

`undef KDE_TRACED_ENGINE
`undef KDE_TRACED_PARTITION
