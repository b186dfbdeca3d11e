// ----------------------------------------------------------------------------
// kde_xcheck_tb.sv : unknown outputs after the power-up reset
// ----------------------------------------------------------------------------
module kde_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kde_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CORE_NS       = 8.695;
  localparam real SC_NS         = 50.0;
  localparam real RESET_START   = 0.5;
  localparam real RESET_NS      = 200.0;
  localparam real DRIVE_NS      = 1.0;
  localparam real LANE_NS       = 4.0;
  localparam real WATCHDOG_NS   = 2.0e6;
  localparam int  CFG_TIMEOUT   = 400;
  localparam int  RESULT_CYCLES = 20000;
  localparam int  MAX_CONFIG    = 4096;
  localparam int  MAX_WORDS     = 4096;
  localparam int  MAX_TRACKS    = 256;
  localparam int  SHOWN_ERRORS  = 10;

  localparam logic [15:0] ADDR_CTRL    = 16'h0000;
  localparam logic [15:0] ADDR_FLOOR   = 16'h0003;
  localparam logic [15:0] ADDR_RESULTS = 16'h0006;

`ifdef KDE_DEEP_BANKS
  localparam string CASE_ROOT = "tests/cases/deep";
`else
  localparam string CASE_ROOT = "tests/cases";
`endif

  // ==========================================================================
  // Ports of the engine
  // ==========================================================================
  logic        core_clk   = 1'b0;
  logic        sc_clk     = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        phy_rst_n  = 1'b1;
  logic        sc_rst_n   = 1'b1;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready  = 1'b0;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [15:0] cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [23:0] scan_in    = '0;
  logic [23:0] scan_out;
  logic [1:0]  lane_p     = 2'b01;
  logic [1:0]  lane_n     = 2'b10;

`ifdef KDE_DEEP_BANKS
  kde_deep_engine dut (
`else
  kde_engine dut (
`endif
    .core_clk   (core_clk),
    .sc_clk     (sc_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .phy_rst_n  (phy_rst_n),
    .sc_rst_n   (sc_rst_n),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_err    (cfg_err),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_p     (lane_p),
    .lane_n     (lane_n)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       case_name    = "basic";
  string       case_root    = CASE_ROOT;
  int          errors       = 0;
  bit          checking     = 1'b0;
  longint      edges        = 0;
  int          results      = 0;
  logic [63:0] last_result  = '0;

  logic [47:0] config_mem   [0:MAX_CONFIG];
  logic [31:0] words_mem    [0:MAX_WORDS];
  logic [63:0] expected_mem [0:MAX_TRACKS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $error("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("[%0.3f ns] %0d clock edges checked, %0d results", $realtime, edges, results);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Edges are placed on a grid from an origin so that the picosecond
  // rounding of a half period does not shift the frequency.
  initial begin : core_clock
    longint half;
    half = 0;
    forever begin
      half++;
      #(1.0 + half * CORE_NS / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : sc_clock
    longint half;
    half = 0;
    forever begin
      half++;
      #(3.1 + half * SC_NS / 2.0 - $realtime);
      sc_clk = ~sc_clk;
    end
  end

  // Serial lanes, toggled as the PHY model expects of a live lane
  initial begin : lanes
    forever begin
      #(LANE_NS);
      {lane_p, lane_n} = {~lane_p, lane_p};
    end
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  // Every edge of either clock after the release, so that each output is
  // seen both before and after the edges that update it.
  always @(core_clk or sc_clk) begin
    if (checking) begin
      edges++;
      if ($isunknown(res_valid))
        fail($sformatf("res_valid is %b", res_valid));
      else if (res_valid && $isunknown(res_data))
        fail($sformatf("res_data is %h with res_valid", res_data));
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b", cfg_ack));
      if ($isunknown(cfg_err))
        fail($sformatf("cfg_err is %b", cfg_err));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is %h with cfg_ack", cfg_rdata));
    end
  end

  // ==========================================================================
  // Result link
  // ==========================================================================
  always @(posedge core_clk) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
      last_result = res_data;
    end
  end

  // ==========================================================================
  // Register port master
  // ==========================================================================
  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int waited;
    @(posedge sc_clk);
    #(DRIVE_NS);
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;

    waited = 0;
    do begin
      @(posedge sc_clk);
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for address %h", addr));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    err   = cfg_err;

    #(DRIVE_NS);
    cfg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge sc_clk);
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack stuck high after address %h", addr));
        finish_run();
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    cfg_access(1'b1, addr, data, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("write of %h to %h: cfg_err %b", data, addr, err));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        err;
    cfg_access(1'b0, addr, '0, rdata, err);
    if (err !== 1'b0 || rdata !== value)
      fail($sformatf("read of %h: expected %h, got %h with cfg_err %b", addr, value, rdata, err));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : stimulus
    string  dir;
    int     config_count;
    int     track_words;
    int     waited;

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    // Case files
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    dir = {case_root, "/", case_name, "/"};
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "words.hex"}, words_mem);
    $readmemh({dir, "expected.hex"}, expected_mem);
    config_count = int'(config_mem[0]);
    track_words  = 3 + int'(words_mem[1][7:0]);
    if ($isunknown(config_mem[0]) || config_count >= MAX_CONFIG || $isunknown(words_mem[1])
        || words_mem[1][31:30] != 2'b10 || expected_mem[1][63:56] !== words_mem[1][23:16]) begin
      fail($sformatf("case %s is missing or does not start with a track", dir));
      finish_run();
    end

    // All three resets together for their minimum length. They fall after
    // time 0 and ahead of the first clock edge, so that the asynchronous
    // clears see an edge.
    #(RESET_START);
    core_rst_n = 1'b0;
    phy_rst_n  = 1'b0;
    sc_rst_n   = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    phy_rst_n  = 1'b1;
    sc_rst_n   = 1'b1;
    checking   = 1'b1;
    res_ready  = 1'b1;
    $display("[%0.3f ns] resets released, case %s/%s", $realtime, case_root, case_name);

    // One write and its read-back
    cfg_write(ADDR_FLOOR, 32'h0000_5A3C);
    expect_read(ADDR_FLOOR, 32'h0000_5A3C);

    // Case tables, then run and receive enable
    for (int k = 1; k <= config_count; k++)
      cfg_write(config_mem[k][47:32], config_mem[k][31:0]);
    cfg_write(ADDR_CTRL, 32'h0000_0003);
    $display("[%0.3f ns] %0d configuration writes done", $realtime, config_count);

    // First track of the case through the PHY model
    for (int k = 0; k < track_words; k++)
      phy_queue.push_back('{valid: 1'b1, error: 1'b0, data: words_mem[k + 1], tag: k});

    waited = 0;
    while (results == 0 && waited < RESULT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (results == 0)
      fail($sformatf("no result after %0d core cycles", RESULT_CYCLES));
    else if (last_result !== expected_mem[1])
      fail($sformatf("result %h, expected %h", last_result, expected_mem[1]));
    else
      $display("[%0.3f ns] result %h as expected", $realtime, last_result);

    // Quiet link and a read after the traffic
    repeat (64) @(posedge core_clk);
    if (results != 1)
      fail($sformatf("%0d results for one track", results));
    expect_read(ADDR_RESULTS, 32'd1);
    finish_run();
  end

endmodule
