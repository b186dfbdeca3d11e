// ----------------------------------------------------------------------------
// kde_tb.sv : self-checking top-level testbench of the engine
// ----------------------------------------------------------------------------
module kde_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kde_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  MAX_WORDS    = 131072;
  localparam int  MAX_CONFIG   = 32768;
  localparam int  MAX_TRACKS   = 256;
  localparam int  FIFO_LIMIT   = 224;
  localparam int  QUIET_CYCLES = 64;
  localparam int  CFG_TIMEOUT  = 4000;
  localparam real RESET_NS     = 200.0;
  localparam real SC_SLOW_NS   = 50.0;
  localparam real SC_FAST_NS   = 10.3;
  localparam real PHY_NS       = 8.694;
  localparam real DRIVE_NS     = 1.0;
  localparam real LANE_NS      = 4.0;
  localparam int  BASE_ROWS    = 512;
  localparam int  DEEP_ROWS    = 1024;

  // Bank depth of the part under test, and the folder of its cases
`ifdef KDE_DEEP_BANKS
  localparam bit    DEEP_PART  = 1'b1;
  localparam string CASE_ROOT  = "tests/cases/deep";
`else
  localparam bit    DEEP_PART  = 1'b0;
  localparam string CASE_ROOT  = "tests/cases";
`endif

  localparam logic [15:0] ADDR_CTRL    = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0001;
  localparam logic [15:0] ADDR_KERNEL  = 16'h0002;
  localparam logic [15:0] ADDR_FLOOR   = 16'h0003;
  localparam logic [15:0] ADDR_DROPPED = 16'h0004;
  localparam logic [15:0] ADDR_LOST    = 16'h0005;
  localparam logic [15:0] ADDR_RESULTS = 16'h0006;
  localparam logic [15:0] ADDR_MAP     = 16'h1000;
  localparam logic [15:0] ADDR_BANK    = 16'h4000;

  localparam int STRICT  = 0;
  localparam int LOOSE   = 1;
  localparam int FLAGGED = 2;
  localparam int ABSENT  = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSE  = 3;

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
  string   test_name    = "";
  string   case_name    = "";
  string   case_root    = CASE_ROOT;
  string   case_dir     = "";
  int      seed         = 1;
  int      errors       = 0;
  bit      checks_on    = 1'b0;
  bit      finished     = 1'b0;
  real     core_period  = 8.695;
  real     sc_period    = SC_FAST_NS;
  real     sc_period_in_use = SC_FAST_NS;
  realtime core_last_edge = 0.0;
  realtime sc_last_edge   = 0.0;
  longint  core_cycles  = 0;
  longint  sc_cycles    = 0;
  bit [31:0] random_state = 32'h1234_5678;
  string   waiting_for  = "start";

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [47:0] config_mem   [0:MAX_CONFIG];
  logic [31:0] words_mem    [0:MAX_WORDS];
  logic [63:0] expected_mem [0:MAX_TRACKS];
  logic [31:0] evals_mem    [0:1];
  logic [31:0] depth_mem    [0:1];

  int        config_count = 0;
  int        word_count   = 0;
  int        track_count  = 0;
  bit        case_clean   = 1'b1;
  bit        have_evals   = 1'b0;
  longint    case_evals   = 0;
  int        case_flagged = 0;
  logic [31:0] case_kernel = 32'd8;
  logic [31:0] case_floor  = 32'd1;
  int        case_rows    = BASE_ROWS;
  int        design_rows  = BASE_ROWS;

  int        track_first  [MAX_TRACKS];
  int        track_length [MAX_TRACKS];
  int        track_hits   [MAX_TRACKS];
  int        track_number [MAX_TRACKS];
  int        track_cost   [MAX_TRACKS];
  int        track_index  [256];
  int        word_track   [MAX_WORDS];
  int        word_position[MAX_WORDS];
  int        map_count    [1024];
  bit        map_loaded   [1024];
  logic [31:0] map_shadow [1024];

  // ==========================================================================
  // Scoreboard state of the current pass over the case
  // ==========================================================================
  int        track_expect   [MAX_TRACKS];
  bit        track_h0_sent  [MAX_TRACKS];
  bit        track_taken    [MAX_TRACKS];
  bit        track_received [MAX_TRACKS];
  longint    track_cycle    [MAX_TRACKS];
  int        last_received   = -1;
  int        next_track      = 0;
  int        pass_last_track = -1;
  int        pass_count      = 0;
  int        taken_upto      = 0;
  int        known_base      = 0;
  longint    words_sent      = 0;
  realtime   first_sent_edge = -1.0;

  int        loose_total   = 0;
  int        absent_total  = 0;
  int        flagged_total = 0;

  bit        skip_counting = 1'b0;
  realtime   skip_from     = 0.0;
  int        skip_count    = 0;

  bit        dist_open  = 1'b0;
  realtime   dist_start = -1.0;
  realtime   dist_end   = -1.0;

  longint    results_total       = 0;
  longint    results_since_reset = 0;
  longint    flagged_since_reset = 0;
  longint    last_result_cycle   = 0;
  bit        expect_no_results   = 1'b0;
  realtime   core_fall_time      = 0.0;
  realtime   core_rise_time      = 1.0e12;
  bit        core_reset_pending  = 1'b0;

  longint    figure_start_cycle  = -1;
  longint    figure_end_cycle    = -1;

  // Empty tracks made by the bench, numbered from 0 modulo 256
  bit        empty_mode        = 1'b0;
  longint    empty_end         = 0;
  longint    empty_next_word   = 0;
  longint    empty_taken       = 0;
  longint    empty_first_cycle = -1;
  int        empty_streak      = 0;

  // ==========================================================================
  // Stimulus state
  // ==========================================================================
  int        ready_mode    = READY_LOW;
  int        ready_percent = 50;
  int        ready_gap     = 0;
  int        feed_next     = 0;
  int        feed_end      = 0;
  bit        feed_capped   = 1'b1;
  int        feed_gap_percent = 0;
  int        feed_long_gap_percent = 0;
  int        feed_hold     = 0;
  int        feed_error_tag = -1;
  longint    feed_last_push = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (limit <= 1)
      return 0;
    return int'(random_state % limit);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Edges are computed from an origin so that rounding to picoseconds does
  // not accumulate into a frequency error. While core_hold is set the clock
  // stays low, and it resumes on the same grid.
  bit core_hold = 1'b0;

  initial begin : core_clock
    realtime origin;
    longint  half;
    origin = 1.0;
    half   = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      half++;
      #(origin + half * core_period / 2.0 - $realtime);
      core_clk = half[0] && !core_hold;
      if (core_clk)
        core_last_edge = $realtime;
    end
  end

  // The slow-control period may change between transfers. The change takes
  // effect at a falling edge, so no phase is shortened. A stretch lengthens
  // one low phase, which moves the later edges against core_clk.
  real sc_stretch_ns = 0.0;

  initial begin : sc_clock
    realtime origin;
    longint  half;
    origin = 3.1;
    half   = 0;
    sc_period_in_use = sc_period;
    forever begin
      half++;
      #(origin + half * sc_period_in_use / 2.0 - $realtime);
      sc_clk = ~sc_clk;
      if (sc_clk)
        sc_last_edge = $realtime;
      if (!sc_clk && sc_period != sc_period_in_use) begin
        origin = $realtime;
        half   = 0;
        sc_period_in_use = sc_period;
      end
      if (!sc_clk && sc_stretch_ns > 0.0) begin
        origin        = origin + sc_stretch_ns;
        sc_stretch_ns = 0.0;
      end
    end
  end

  // Serial lanes
  // Each pin changes twice in a word period at least, and the pairs stay
  // complementary, which is what the PHY model takes as a live lane.
  initial begin : lanes
    forever begin
      #(LANE_NS);
      {lane_p, lane_n} = {~lane_p, lane_p};
    end
  end

  // ==========================================================================
  // PHY word log
  // ==========================================================================
  function automatic bit in_disturbance(input realtime launch);
    if (dist_start < 0.0)
      return 1'b0;
    if (dist_open)
      return launch >= dist_start;
    return launch >= dist_start && launch <= dist_end;
  endfunction

  function automatic void process_phy_log();
    phy_record_t record;
    int          track;
    while (phy_log.size() > 0) begin
      record = phy_log.pop_front();
      if (record.tag < 0 || record.tag >= word_count)
        continue;
      if (record.tag + 1 > taken_upto)
        taken_upto = record.tag + 1;
      if (record.sent) begin
        words_sent++;
        if (first_sent_edge < 0.0)
          first_sent_edge = record.launch;
      end

      // Words discarded after a reset until the next header. They take no
      // FIFO space, which the feeder must know when a whole track is lost.
      if (skip_counting && record.sent && record.launch > skip_from) begin
        if (words_mem[record.tag + 1][31:30] == 2'b10) begin
          skip_counting = 1'b0;
        end else begin
          skip_count++;
          if (record.tag + 1 > known_base)
            known_base = record.tag + 1;
        end
      end
      track = word_track[record.tag];
      if (track < 0)
        continue;
      track_taken[track] = 1'b1;
      if (word_position[record.tag] == 0 && record.sent)
        track_h0_sent[track] = 1'b1;
      if (in_disturbance(record.launch) && track_expect[track] == STRICT)
        track_expect[track] = LOOSE;
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void take_result(input logic [63:0] result);
    int number;
    int index;
    number = int'(result[63:56]);
    index  = track_index[number];
    results_total++;
    results_since_reset++;
    last_result_cycle = core_cycles;
    if (result[55]) begin
      flagged_since_reset++;
      flagged_total++;
    end

    if (index < 0) begin
      fail($sformatf("result %h names track %0d, which the case does not contain", result, number));
      return;
    end
    if (!track_h0_sent[index]) begin
      fail($sformatf("result %h for track %0d, whose header never left the PHY in this pass",
                     result, number));
      return;
    end
    if (index <= last_received) begin
      fail($sformatf("result %h for track %0d repeated or out of order (last was track %0d)",
                     result, number, track_number[last_received]));
      return;
    end

    for (int k = last_received + 1; k < index; k++)
      if (track_expect[k] == STRICT || track_expect[k] == FLAGGED)
        fail($sformatf("track %0d missing: track %0d came out after track %0d",
                       track_number[k], number,
                       last_received >= 0 ? track_number[last_received] : -1));

    case (track_expect[index])
      STRICT: begin
        if (result !== expected_mem[index + 1])
          fail($sformatf("track %0d: expected %h, got %h", number, expected_mem[index + 1], result));
      end
      LOOSE: begin
        if (!result[55] && result !== expected_mem[index + 1])
          fail($sformatf("track %0d after a loss: expected %h or the lost flag, got %h",
                         number, expected_mem[index + 1], result));
      end
      FLAGGED: begin
        if (!result[55])
          fail($sformatf("track %0d lost a word and must carry the lost flag, got %h", number, result));
      end
      default: begin
        fail($sformatf("track %0d lost its header and must not appear, got %h", number, result));
      end
    endcase
    last_received = index;
    track_received[index] = 1'b1;
    track_cycle[index] = core_cycles;
  endfunction

  // A track with no hits reports ranks 0 to 3 and sums of 0
  function automatic void take_empty_result(input logic [63:0] result);
    logic [63:0] expected;
    expected = {8'(empty_taken), 1'b0, 2'd0, 2'd1, 2'd2, 2'd3, 47'd0};
    results_total++;
    results_since_reset++;
    if (empty_taken < empty_end && result !== expected)
      fail($sformatf("empty track %0d: expected %h, got %h", empty_taken, expected, result));
    else if (empty_taken >= empty_end)
      fail($sformatf("result %h with no empty track outstanding", result));
    if (empty_first_cycle < 0)
      empty_first_cycle = core_cycles;
    empty_streak = (core_cycles == last_result_cycle + 1) ? empty_streak + 1 : 1;
    last_result_cycle = core_cycles;
    empty_taken++;
  endfunction

  function automatic int pending_tracks();
    int count;
    count = 0;
    for (int k = last_received + 1; k <= pass_last_track; k++)
      if (track_expect[k] == STRICT || track_expect[k] == FLAGGED)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Result link
  // ==========================================================================
  logic        link_last_valid = 1'b0;
  logic        link_last_ready = 1'b0;
  logic [63:0] link_last_data  = '0;
  bit          link_last_reset = 1'b1;
  bit          core_fell       = 1'b0;

  always @(posedge core_clk) begin
    core_cycles++;
    process_phy_log();
    // The throughput count starts at the first core edge after the capture
    // edge of the first word. The FIFO can hold that word only a few cycles
    // later, so the count errs on the long side.
    if (figure_start_cycle < 0 && first_sent_edge >= 0.0 && $realtime >= first_sent_edge + phy_period_ns)
      figure_start_cycle = core_cycles;

    if (checks_on) begin
      if (core_rst_n !== 1'b1) begin
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid is %b while core_rst_n is asserted", res_valid));
      end else begin
        if ($isunknown(res_valid))
          fail("res_valid is unknown");
        else if (res_valid && $isunknown(res_data))
          fail($sformatf("res_data is unknown with res_valid: %h", res_data));
        if (link_last_valid === 1'b1 && link_last_ready !== 1'b1 && !link_last_reset)
          if (res_valid !== 1'b1 || res_data !== link_last_data)
            fail($sformatf("result %h withdrawn or changed before it was taken (now %b %h)",
                           link_last_data, res_valid, res_data));
        if (res_valid === 1'b1 && expect_no_results)
          fail($sformatf("result %h appeared where none may", res_data));
        if (res_valid === 1'b1 && res_ready === 1'b1) begin
          figure_end_cycle = core_cycles;
          if (empty_mode)
            take_empty_result(res_data);
          else
            take_result(res_data);
        end
      end
    end
    link_last_valid = res_valid;
    link_last_ready = res_ready;
    link_last_data  = res_data;
    link_last_reset = (core_rst_n !== 1'b1) || core_fell;
    core_fell       = 1'b0;
  end

  always @(negedge core_rst_n) begin
    core_fell = 1'b1;
    #0.05;
    if (checks_on && core_rst_n === 1'b0 && res_valid !== 1'b0)
      fail("res_valid did not fall with core_rst_n");
  end

  // Ready is driven 1 ns after the edge
  always @(posedge core_clk) begin
    #(DRIVE_NS);
    case (ready_mode)
      READY_HIGH:   res_ready = 1'b1;
      READY_LOW:    res_ready = 1'b0;
      READY_RANDOM: res_ready = (random_below(100) < ready_percent);
      default: begin
        if (res_ready) begin
          res_ready = 1'b0;
          ready_gap = 1 + random_below(3);
        end else if (ready_gap > 1) begin
          ready_gap--;
        end else begin
          res_ready = 1'b1;
        end
      end
    endcase
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================
  logic        cfg_last_ack   = 1'b0;
  logic        cfg_last_req   = 1'b0;
  logic [31:0] cfg_last_rdata = '0;
  logic        cfg_last_err   = 1'b0;
  realtime     cfg_last_edge  = 0.0;
  bit          cfg_last_reset = 1'b1;
  bit          sc_fell        = 1'b0;

  // cfg_ack may still rise at the first two sc_clk edges after core_rst_n
  // falls, for an access that the core completed before the reset
  function automatic bit core_reset_window(input realtime launch);
    realtime late;
    late = core_fall_time + 2.0 * sc_period_in_use;
    if (launch <= late)
      return 1'b0;
    if (core_rise_time < core_fall_time)
      return 1'b0;
    return launch <= core_rise_time + sc_period_in_use;
  endfunction

  always @(posedge sc_clk) begin
    sc_cycles++;
    if (checks_on) begin
      if (sc_rst_n !== 1'b1) begin
        if (cfg_ack !== 1'b0)
          fail($sformatf("cfg_ack is %b while sc_rst_n is asserted", cfg_ack));
      end else if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (!cfg_last_reset) begin
        if (cfg_ack && !cfg_last_ack) begin
          if (cfg_last_req !== 1'b1)
            fail("cfg_ack rose without a request");
          if (core_reset_window(cfg_last_edge))
            fail($sformatf("cfg_ack rose at %0.3f ns while the core was in reset (%0.3f to %0.3f ns)",
                           cfg_last_edge, core_fall_time, core_rise_time));
        end
        if (!cfg_ack && cfg_last_ack && cfg_last_req === 1'b1)
          fail("cfg_ack fell while cfg_req was still high");
        if (cfg_ack && $isunknown({cfg_rdata, cfg_err}))
          fail($sformatf("cfg_rdata or cfg_err unknown with cfg_ack: %h %b", cfg_rdata, cfg_err));
        if (cfg_ack && cfg_last_ack && (cfg_rdata !== cfg_last_rdata || cfg_err !== cfg_last_err))
          fail("cfg_rdata or cfg_err changed while cfg_ack was high");
      end
    end
    cfg_last_ack   = cfg_ack;
    cfg_last_req   = cfg_req;
    cfg_last_rdata = cfg_rdata;
    cfg_last_err   = cfg_err;
    cfg_last_edge  = $realtime;
    cfg_last_reset = (sc_rst_n !== 1'b1) || sc_fell;
    sc_fell        = 1'b0;
  end

  always @(negedge sc_rst_n) begin
    sc_fell = 1'b1;
    #0.05;
    if (checks_on && sc_rst_n === 1'b0 && cfg_ack !== 1'b0)
      fail("cfg_ack did not fall with sc_rst_n");
  end

  // Last rise of cfg_ack
  realtime cfg_ack_rose = -1.0;

  always @(posedge cfg_ack)
    cfg_ack_rose = $realtime;

  // ==========================================================================
  // Register port master
  // ==========================================================================
  // A transfer is abandoned when sc_rst_n is asserted, as a master reset with
  // the port would do. A new transfer waits for the reset to end and starts
  // in the first sc_clk cycle after it. With cfg_chain set, a transfer that
  // follows another raises cfg_req just after the edge at which cfg_ack was
  // seen at 0, one cycle earlier than otherwise.
  bit      cfg_chain     = 1'b0;
  realtime cfg_free_edge = -1.0;

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output bit aborted);
    int waited;
    rdata   = '0;
    err     = 1'b0;
    aborted = 1'b0;
    while (sc_rst_n !== 1'b1)
      @(posedge sc_rst_n);
    if (!cfg_chain || cfg_free_edge != $realtime)
      @(posedge sc_clk);
    #(DRIVE_NS);
    if (sc_rst_n !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    if (we && addr == ADDR_CTRL && wdata[0])
      expect_no_results = 1'b0;

    waited = 0;
    forever begin
      @(posedge sc_clk or negedge sc_rst_n);
      if (sc_rst_n !== 1'b1) begin
        cfg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        err   = cfg_err;
        break;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for %s of address %h", we ? "write" : "read", addr));
        cfg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
    end

    #(DRIVE_NS);
    cfg_req = 1'b0;
    waited  = 0;
    forever begin
      @(posedge sc_clk or negedge sc_rst_n);
      if (sc_rst_n !== 1'b1)
        break;
      if (cfg_ack === 1'b0) begin
        cfg_free_edge = $realtime;
        break;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack stuck high after address %h", addr));
        break;
      end
    end
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data, input bit expect_err);
    logic [31:0] rdata;
    logic        err;
    bit          aborted;
    cfg_access(1'b1, addr, data, rdata, err, aborted);
    if (aborted)
      fail($sformatf("write of %h to %h abandoned", data, addr));
    else if (err !== expect_err)
      fail($sformatf("write of %h to %h: cfg_err %b, expected %b", data, addr, err, expect_err));
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data, input bit expect_err);
    logic err;
    bit   aborted;
    cfg_access(1'b0, addr, '0, data, err, aborted);
    if (aborted)
      fail($sformatf("read of %h abandoned", addr));
    else if (err !== expect_err)
      fail($sformatf("read of %h: cfg_err %b, expected %b", addr, err, expect_err));
    else if (err && data !== '0)
      fail($sformatf("refused read of %h returned %h instead of 0", addr, data));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    cfg_read(addr, data, 1'b0);
    if (data !== value)
      fail($sformatf("read of %h: expected %h, got %h", addr, value, data));
  endtask

  task automatic expect_refused(input bit we, input logic [15:0] addr);
    logic [31:0] data;
    logic        err;
    bit          aborted;
    cfg_access(we, addr, 32'hA5C3_F00F, data, err, aborted);
    if (aborted)
      fail($sformatf("access to %h abandoned", addr));
    else if (err !== 1'b1 || data !== '0)
      fail($sformatf("%s of %h should be refused: cfg_err %b, cfg_rdata %h",
                     we ? "write" : "read", addr, err, data));
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int hit_cost(input int angle, input logic [31:0] word);
    int entry;
    int count;
    entry = (angle << 7) | int'(word[22:16]);
    count = map_count[entry];
    return count <= kde_pkg::LANES ? 1 : (count + kde_pkg::LANES - 1) / kde_pkg::LANES;
  endfunction

  task automatic load_case(input string name);
    string       dir;
    logic [31:0] word;
    logic [15:0] addr;
    int          track;
    int          angle;
    int          entry;
    longint      evals;

    case_dir = {case_root, "/", name};
    dir = {case_dir, "/"};
    if (!file_exists({dir, "config.hex"}) || !file_exists({dir, "words.hex"})
        || !file_exists({dir, "expected.hex"})) begin
      fail($sformatf("case %s is incomplete or missing", dir));
      return;
    end

    // A case that states no depth was written for banks of 512 rows
    case_rows = BASE_ROWS;
    if (file_exists({dir, "depth.hex"})) begin
      depth_mem[0] = 'x;
      depth_mem[1] = 'x;
      $readmemh({dir, "depth.hex"}, depth_mem);
      if (depth_mem[0] !== 32'd1 || (depth_mem[1] !== 32'(BASE_ROWS) && depth_mem[1] !== 32'(DEEP_ROWS))) begin
        fail($sformatf("case %s states a depth of %h rows, not 512 or 1024", dir, depth_mem[1]));
        return;
      end
      case_rows = int'(depth_mem[1]);
    end
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "words.hex"}, words_mem);
    $readmemh({dir, "expected.hex"}, expected_mem);
    have_evals = file_exists({dir, "evals.hex"});
    if (have_evals)
      $readmemh({dir, "evals.hex"}, evals_mem);

    config_count = int'(config_mem[0]);
    word_count   = int'(words_mem[0]);
    track_count  = int'(expected_mem[0]);
    if (config_count >= MAX_CONFIG || word_count >= MAX_WORDS || track_count > MAX_TRACKS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    // Pixel map from the configuration
    for (int m = 0; m < 1024; m++) begin
      map_count[m]  = 0;
      map_loaded[m] = 1'b0;
    end
    for (int k = 1; k <= config_count; k++) begin
      addr = config_mem[k][47:32];
      if (addr >= ADDR_MAP && addr < ADDR_MAP + 16'h0400) begin
        entry = int'(addr - ADDR_MAP);
        map_count[entry]  = int'(config_mem[k][18:11]);
        map_loaded[entry] = 1'b1;
        map_shadow[entry] = config_mem[k][31:0];
      end
      if (addr == ADDR_KERNEL)
        case_kernel = config_mem[k][31:0] & 32'hF;
      if (addr == ADDR_FLOOR)
        case_floor = config_mem[k][31:0] & 32'hFFFF;
    end

    // Tracks of the word stream
    for (int n = 0; n < 256; n++)
      track_index[n] = -1;
    track = -1;
    angle = 0;
    evals = 0;
    case_clean = 1'b1;
    for (int w = 0; w < word_count; w++) begin
      word = words_mem[w + 1];
      if (word[31:30] == 2'b10) begin
        track++;
        if (track >= MAX_TRACKS) begin
          fail("case has more tracks than track numbers");
          return;
        end
        track_first[track]  = w;
        track_length[track] = 0;
        track_hits[track]   = int'(word[7:0]);
        track_number[track] = int'(word[23:16]);
        track_cost[track]   = 0;
        angle = int'(word[10:8]);
        if (track_index[track_number[track]] >= 0)
          fail($sformatf("case repeats track number %0d", track_number[track]));
        track_index[track_number[track]] = track;
      end
      word_track[w]    = track;
      word_position[w] = track >= 0 ? track_length[track] : -1;
      if (track < 0) begin
        case_clean = 1'b0;
        continue;
      end
      if (word_position[w] >= 1 && word_position[w] <= 2 && word[31:30] != 2'b11)
        case_clean = 1'b0;
      if (word_position[w] >= 3) begin
        if (word[31:30] != 2'b00)
          case_clean = 1'b0;
        else begin
          track_cost[track] += hit_cost(angle, word);
          entry = (angle << 7) | int'(word[22:16]);
          evals += map_count[entry];
          if (!map_loaded[entry])
            fail($sformatf("word %0d reads map entry %0d, which the case does not load", w, entry));
        end
      end
      track_length[track]++;
    end
    for (int t = 0; t <= track; t++)
      if (track_length[t] != track_hits[t] + 3)
        case_clean = 1'b0;
    case_evals = evals;

    if (track + 1 != track_count)
      fail($sformatf("case has %0d tracks in its words but %0d expected results", track + 1, track_count));
    case_flagged = 0;
    for (int t = 0; t < track_count && t <= track; t++) begin
      if (int'(expected_mem[t + 1][63:56]) != track_number[t])
        fail($sformatf("expected result %0d names track %0d, words give %0d",
                       t, expected_mem[t + 1][63:56], track_number[t]));
      if (expected_mem[t + 1][55])
        case_flagged++;
    end
    if (have_evals && longint'(evals_mem[1]) != case_evals)
      fail($sformatf("evals.hex gives %0d evaluations, the map and words give %0d", evals_mem[1], case_evals));
    note($sformatf("case %s: %0d-row banks, %0d writes, %0d words, %0d tracks, %0d evaluations",
                   case_dir, case_rows, config_count, word_count, track_count, case_evals));
    if (!case_clean)
      note("case contains words outside well-formed tracks");
  endtask

  // The design shows 1,024-row banks in STATUS bit 3. A case written for
  // another depth loads its words at the wrong addresses, so the run stops.
  task automatic check_depth();
    logic [31:0] status;
    cfg_read(ADDR_STATUS, status, 1'b0);
    if ($isunknown(status[3])) begin
      fail($sformatf("STATUS %h after reset does not show the bank depth", status));
      return;
    end
    design_rows = status[3] ? DEEP_ROWS : BASE_ROWS;
    if (design_rows != case_rows)
      fail($sformatf("depth mismatch: case %s states %0d-row banks, the design shows %0d-row banks (STATUS %h)",
                     case_dir, case_rows, design_rows, status));
  endtask

  // ==========================================================================
  // Loading and control
  // ==========================================================================
  task automatic load_configuration();
    for (int k = 1; k <= config_count; k++)
      cfg_write(config_mem[k][47:32], config_mem[k][31:0], 1'b0);
  endtask

  // KERNEL and FLOOR return to their reset values with the core
  task automatic restore_control(input logic [31:0] control);
    for (int k = 1; k <= config_count; k++)
      if (config_mem[k][47:32] < ADDR_MAP)
        cfg_write(config_mem[k][47:32], config_mem[k][31:0], 1'b0);
    cfg_write(ADDR_CTRL, control, 1'b0);
    core_reset_pending = 1'b0;
  endtask

  task automatic set_sc_period(input real period);
    sc_period = period;
    while (sc_period_in_use != period)
      @(posedge sc_clk);
    repeat (2) @(posedge sc_clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // The resets fall after time 0 and ahead of every clock edge, so that
  // their asynchronous clears see an edge in a four-state simulation.
  task automatic power_up();
    #0.5;
    core_rst_n = 1'b0;
    phy_rst_n  = 1'b0;
    sc_rst_n   = 1'b0;
    core_fall_time = $realtime;
    core_rise_time = 1.0e12;
    repeat (3) @(posedge core_clk);
    repeat (3) @(posedge sc_clk);
    checks_on = 1'b1;
    #(RESET_NS + 60.0);
    sc_rst_n = 1'b1;
    #(7.3);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    #(5.1);
    phy_rst_n = 1'b1;
    repeat (4) @(posedge sc_clk);
    wait_cycles(8);
  endtask

  // ==========================================================================
  // Word feeder
  // ==========================================================================
  // Words are handed to the PHY one cycle ahead. Unless the feeder is
  // uncapped, no word goes out while more than FIFO_LIMIT words stand
  // beyond the last track whose result has come back, so the hit FIFO
  // cannot overflow whatever the engine's speed.
  function automatic int known_consumed();
    int known;
    known = known_base;
    if (last_received >= 0 && track_first[last_received] + track_length[last_received] > known)
      known = track_first[last_received] + track_length[last_received];
    return known;
  endfunction

  function automatic bit feed_allowed(input int index);
    int known;
    int track;
    int average;
    if (!feed_capped)
      return 1'b1;
    known = known_consumed();
    if (index - known < FIFO_LIMIT)
      return 1'b1;

    // A track longer than half the limit cannot wait for its own result, so
    // it goes on at half its average photon rate.
    track = word_track[index];
    if (track >= 0 && index - track_first[track] >= FIFO_LIMIT / 2) begin
      average = (track_cost[track] + track_hits[track] - 1) / (track_hits[track] > 0 ? track_hits[track] : 1);
      if (core_cycles - feed_last_push >= 2 * average + 2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Empty tracks go out at most EMPTY_WINDOW ahead of their results, which
  // keeps their 48 words well inside the hit FIFO.
  localparam int EMPTY_WINDOW = 16;

  function automatic logic [31:0] empty_word(input longint index);
    if (index % 3 == 0)
      return {2'b10, 6'd0, 8'(index / 3), 16'd0};
    return {2'b11, 30'd0};
  endfunction

  initial begin : feeder
    phy_entry_t entry;
    forever begin
      @(kde_tb_pkg::phy_edge);
      if (phy_queue.size() > 0)
        continue;
      if (feed_hold > 0) begin
        feed_hold--;
        continue;
      end
      if (empty_mode) begin
        if (empty_next_word < 3 * empty_end && empty_next_word / 3 - empty_taken < EMPTY_WINDOW) begin
          entry.valid = 1'b1;
          entry.error = 1'b0;
          entry.data  = empty_word(empty_next_word);
          entry.tag   = -1;
          phy_queue.push_back(entry);
          empty_next_word++;
        end
        continue;
      end
      if (feed_next >= feed_end)
        continue;
      if (feed_gap_percent > 0 && random_below(100) < feed_gap_percent) begin
        if (feed_long_gap_percent > 0 && random_below(100) < feed_long_gap_percent)
          feed_hold = 20 + random_below(300);
        continue;
      end
      if (!feed_allowed(feed_next))
        continue;
      entry.valid = 1'b1;
      entry.error = (feed_next == feed_error_tag);
      entry.data  = words_mem[feed_next + 1];
      entry.tag   = feed_next;
      phy_queue.push_back(entry);
      feed_last_push = core_cycles;
      if (entry.error)
        feed_hold = 1;
      feed_next++;
    end
  end

  task automatic push_words(input int end_word);
    if (end_word > feed_end)
      feed_end = end_word;
  endtask

  task automatic push_tracks(input int count);
    int last;
    last = next_track + count - 1;
    if (last >= track_count)
      last = track_count - 1;
    if (last < next_track)
      return;
    push_words(track_first[last] + track_length[last]);
    if (last > pass_last_track)
      pass_last_track = last;
    next_track = last + 1;
  endtask

  task automatic wait_fed(input int limit);
    int waited;
    waited = 0;
    while (feed_next < feed_end || phy_queue.size() > 0 || taken_upto < feed_end) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("PHY words stalled at word %0d of %0d: %0d waiting at the PHY, %0d handed over, %0d known consumed",
                       taken_upto, feed_end, phy_queue.size(), feed_next, known_consumed()));
        return;
      end
    end
  endtask

  // Wait until every pushed word is taken and every track that must come
  // out has come out, then for a quiet spell on the link.
  task automatic wait_quiet(input int limit);
    int waited;
    wait_fed(limit);
    waited = 0;
    forever begin
      @(posedge core_clk);
      waited++;
      if (pending_tracks() == 0 && core_cycles - last_result_cycle >= QUIET_CYCLES)
        break;
      if (waited > limit) begin
        for (int k = last_received + 1; k <= pass_last_track; k++)
          if (track_expect[k] == STRICT || track_expect[k] == FLAGGED) begin
            fail($sformatf("track %0d (index %0d) never came out", track_number[k], k));
            break;
          end
        break;
      end
    end
  endtask

  function automatic void tally_pass();
    for (int k = 0; k <= pass_last_track; k++) begin
      if (track_expect[k] == LOOSE)
        loose_total++;
      if (track_expect[k] == ABSENT)
        absent_total++;
    end
  endfunction

  task automatic begin_pass();
    process_phy_log();
    tally_pass();
    for (int k = 0; k < MAX_TRACKS; k++) begin
      track_expect[k]   = STRICT;
      track_h0_sent[k]  = 1'b0;
      track_taken[k]    = 1'b0;
      track_received[k] = 1'b0;
    end
    last_received   = -1;
    next_track      = 0;
    pass_last_track = -1;
    taken_upto      = 0;
    known_base      = 0;
    feed_next       = 0;
    feed_end        = 0;
    dist_start      = -1.0;
    dist_open       = 1'b0;
    pass_count++;
  endtask

  // Start a new pass when the case has fewer than count tracks left
  task automatic need_tracks(input int count);
    if (next_track + count > track_count) begin
      wait_quiet(200000);
      begin_pass();
    end
  endtask

  // The first track from next_track + skip with at least tail tracks after
  // it that has more than min_words words and, when whole is set, a word for
  // each hit that its header counts (three header words besides). With none
  // in the rest of the pass, a new pass is started and the search made once
  // more; target is -1 when that finds none either.
  task automatic find_track(input int skip, input int tail, input int min_words, input bit whole,
                            output int target);
    target = -1;
    for (int attempt = 0; attempt < 2 && target < 0; attempt++) begin
      if (attempt == 1) begin
        wait_quiet(200000);
        begin_pass();
      end
      for (int k = next_track + skip; k < track_count - tail; k++)
        if (track_length[k] > min_words && (!whole || track_length[k] == track_hits[k] + 3)) begin
          target = k;
          break;
        end
    end
  endtask

  // ==========================================================================
  // Disturbances
  // ==========================================================================
  function automatic void open_disturbance();
    process_phy_log();
    dist_open  = 1'b1;
    dist_start = $realtime;
    for (int k = last_received + 1; k <= pass_last_track; k++)
      if (track_taken[k] && track_expect[k] == STRICT)
        track_expect[k] = LOOSE;
  endfunction

  function automatic void close_disturbance();
    process_phy_log();
    dist_open  = 1'b0;
    dist_end   = $realtime;
    known_base = taken_upto;
  endfunction

  // Keep asynchronous edges 50 ps away from clock edges, where the order
  // of events in a zero-delay simulation is not defined.
  task automatic clear_of_edges();
    realtime core_phase;
    realtime sc_phase;
    for (int k = 0; k < 8; k++) begin
      core_phase = $realtime - core_last_edge;
      sc_phase   = $realtime - sc_last_edge;
      if (core_phase > 0.05 && core_phase < core_period - 0.05
          && sc_phase > 0.05 && sc_phase < sc_period_in_use - 0.05)
        return;
      #0.13;
    end
  endtask

  task automatic apply_reset(input bit core, input bit phy, input bit sc, input real length);
    clear_of_edges();
    if (core || phy)
      open_disturbance();
    if (core) begin
      core_rst_n         = 1'b0;
      core_fall_time     = $realtime;
      core_rise_time     = 1.0e12;
      expect_no_results  = 1'b1;
      core_reset_pending = 1'b1;
    end
    if (phy)
      phy_rst_n = 1'b0;
    if (sc)
      sc_rst_n = 1'b0;
    #(length);
    if (core) begin
      core_rst_n     = 1'b1;
      core_rise_time = $realtime;
      results_since_reset = 0;
      flagged_since_reset = 0;
    end
    if (phy)
      phy_rst_n = 1'b1;
    if (sc)
      sc_rst_n = 1'b1;
    if (core || phy) begin
      process_phy_log();
      skip_counting = 1'b1;
      skip_from     = $realtime;
      skip_count    = 0;
    end
  endtask

  // After a PHY reset, DROPPED restarts from 0 and counts exactly the words
  // discarded up to the next header.
  task automatic check_skip_count(input string where);
    logic [31:0] value;
    cfg_read(ADDR_DROPPED, value, 1'b0);
    process_phy_log();
    if (value !== 32'(skip_count))
      fail($sformatf("%s: DROPPED reads %0d after phy_rst_n, %0d words came before the next header",
                     where, value, skip_count));
    skip_counting = 1'b0;
  endtask

  // Shift word_clk so that its next edge falls a chosen fraction of a
  // core period after a core_clk edge.
  task automatic set_phy_phase(input int step, input int steps);
    realtime next_phy;
    realtime phase;
    realtime wanted;
    @(kde_tb_pkg::phy_edge);
    next_phy = phy_last_edge + phy_period_ns;
    phase    = next_phy - core_last_edge;
    while (phase >= core_period)
      phase -= core_period;
    wanted = core_period * step / steps + 0.11;
    phy_stretch_ns = wanted - phase;
    if (phy_stretch_ns < 0.0)
      phy_stretch_ns += core_period;
  endtask

  // ==========================================================================
  // Status checks
  // ==========================================================================
  task automatic check_status(input bit run, input string where);
    logic [31:0] status;
    cfg_read(ADDR_STATUS, status, 1'b0);
    if (status[31:4] !== '0)
      fail($sformatf("%s: STATUS %h has bits set above bit 3", where, status));
    if (status[3] !== (design_rows == DEEP_ROWS))
      fail($sformatf("%s: STATUS %h, the depth bit changed since reset", where, status));
    if (status[2] !== 1'b1)
      fail($sformatf("%s: STATUS %h does not show the FIFO empty", where, status));
    if (status[1] !== 1'b0)
      fail($sformatf("%s: STATUS %h shows a track open", where, status));
    if (status[0] !== !run)
      fail($sformatf("%s: STATUS %h, idle should be %b", where, status, !run));
  endtask

  task automatic check_counters(input bit expect_no_drops);
    logic [31:0] value;
    cfg_read(ADDR_RESULTS, value, 1'b0);
    if (value !== 32'(results_since_reset > 65535 ? 65535 : results_since_reset))
      fail($sformatf("RESULTS reads %0d, the link took %0d", value, results_since_reset));
    cfg_read(ADDR_LOST, value, 1'b0);
    if (value !== 32'(flagged_since_reset > 65535 ? 65535 : flagged_since_reset))
      fail($sformatf("LOST reads %0d, %0d flagged results came out", value, flagged_since_reset));
    cfg_read(ADDR_DROPPED, value, 1'b0);
    if (value[31:16] !== '0)
      fail($sformatf("DROPPED %h has bits set above bit 15", value));
    if (expect_no_drops && value !== '0)
      fail($sformatf("DROPPED reads %0d in a run without losses", value));
  endtask

  // ==========================================================================
  // Plain traffic
  // ==========================================================================
  task automatic run_all_tracks(input int limit);
    push_tracks(track_count);
    wait_quiet(limit);
  endtask

  task automatic final_checks(input bit run, input bit lossless);
    check_status(run, "end of run");
    check_counters(lossless && case_clean);
    for (int k = 0; k <= pass_last_track; k++)
      if (!track_received[k] && (track_expect[k] == STRICT || track_expect[k] == FLAGGED)) begin
        fail($sformatf("track %0d never came out", track_number[k]));
        break;
      end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    longint      cycles;
    longint      figure;
    logic [31:0] status;
    int          polls;
    ready_mode = READY_HIGH;

    // The power window runs every clock at its signed-off period
    set_sc_period(SC_SLOW_NS);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    push_tracks(track_count);

    // The FIFO holds words from the first result until the last word is out
    polls = 0;
    while (feed_next < feed_end) begin
      cfg_read(ADDR_STATUS, status, 1'b0);
      if (results_total > 0 && feed_next < feed_end) begin
        polls++;
        if (status[2] !== 1'b0)
          fail("the hit FIFO ran empty during the workload");
      end
    end
    if (polls < 5)
      fail($sformatf("the FIFO level was polled only %0d times during the workload", polls));
    wait_quiet(400000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    final_checks(1'b1, case_flagged == 0);
    cycles = figure_end_cycle - figure_start_cycle;
    if (figure_start_cycle < 0 || cycles <= 0) begin
      fail("no cycles measured");
      return;
    end
    figure = case_evals * 1000 / cycles;
    note($sformatf("%0d evaluations per hypothesis in %0d core cycles", case_evals, cycles));
    $display("FIGURE evals_per_kcycle %0d", figure);
    $display("FIGURE lanes %0d", kde_pkg::LANES);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic test_random();
    int counts[5];
    int sizes[5];
    int angle;
    int entry;
    sizes = '{8, 16, 24, 32, 64};
    counts = '{0, 0, 0, 0, 0};
    for (int w = 0; w < word_count; w++) begin
      if (word_track[w] < 0)
        continue;
      if (word_position[w] == 0)
        angle = int'(words_mem[w + 1][10:8]);
      if (word_position[w] >= 3) begin
        entry = (angle << 7) | int'(words_mem[w + 1][22:16]);
        for (int s = 0; s < 5; s++)
          if (map_count[entry] == sizes[s])
            counts[s]++;
      end
    end
    note($sformatf("photons of 8/16/24/32/64 points: %0d/%0d/%0d/%0d/%0d",
                   counts[0], counts[1], counts[2], counts[3], counts[4]));

    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    feed_gap_percent      = 15;
    feed_long_gap_percent = 3;
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    run_all_tracks(1000000);
    feed_gap_percent = 0;
    final_checks(1'b1, case_flagged == 0);
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic test_backpressure();
    int phase;
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    push_tracks(track_count);
    phase = 0;
    while (pending_tracks() > 0 || feed_next < feed_end) begin
      case (phase % 4)
        0: begin ready_mode = READY_LOW;    wait_cycles(200); end
        1: begin ready_mode = READY_HIGH;   wait_cycles(150); end
        2: begin ready_mode = READY_PULSE;  wait_cycles(600); end
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 30 + random_below(50);
          wait_cycles(600);
        end
      endcase
      phase++;
      if (phase > 4000) begin
        fail("backpressure run did not finish");
        break;
      end
    end
    ready_mode = READY_HIGH;
    wait_quiet(100000);
    final_checks(1'b1, case_flagged == 0);
  endtask

  // ==========================================================================
  // Run: stall
  // ==========================================================================
  task automatic test_stall();
    longint taken_before;
    ready_mode = READY_LOW;
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    push_tracks(track_count);
    wait_cycles(10000);
    taken_before = results_total;
    if (taken_before != 0)
      fail("a result was taken while res_ready was low");
    if (res_valid !== 1'b1)
      fail("no result waiting after 10,000 cycles of stall");
    ready_mode = READY_HIGH;
    wait_quiet(200000);
    final_checks(1'b1, case_flagged == 0);
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================
  task automatic error_episode(input int position);
    int          target;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int          dropped;

    // Find a whole track long enough, with one track after it
    need_tracks(3);
    find_track(0, 1, position, 1'b1, target);
    if (target < 0)
      return;

    cfg_read(ADDR_DROPPED, dropped_before, 1'b0);
    feed_error_tag = track_first[target] + position;
    track_expect[target] = (position == 0) ? ABSENT : FLAGGED;
    push_tracks(target - next_track + 2);
    wait_quiet(100000);
    feed_error_tag = -1;
    cfg_read(ADDR_DROPPED, dropped_after, 1'b0);
    dropped = int'(dropped_after) - int'(dropped_before);
    if (dropped_before < 32'hFFF0 && dropped != track_length[target] - position)
      fail($sformatf("rx_error at word %0d of track %0d: DROPPED rose by %0d, expected %0d",
                     position, track_number[target], dropped, track_length[target] - position));
  endtask

  task automatic test_overflow();
    logic [31:0] status;
    logic [31:0] dropped;
    int          waited;
    int          longest;
    int          fill;

    // Fill the FIFO behind a stalled link until words are dropped. The
    // tracks that hold the result credits are consumed first.
    ready_mode  = READY_LOW;
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    feed_capped = 1'b0;
    open_disturbance();
    fill = 256 + 128;
    for (int k = 0; k <= kde_pkg::RESULT_DEPTH && k < track_count; k++)
      fill += track_length[k];
    for (int k = 0; k < track_count; k++)
      if (track_first[k] + track_length[k] >= fill || k == track_count - 1) begin
        push_tracks(k + 1);
        break;
      end
    wait_fed(100000);
    wait_cycles(200);

    // Drain, then the next tracks must be exact
    ready_mode = READY_HIGH;
    waited = 0;
    do begin
      wait_cycles(200);
      cfg_read(ADDR_STATUS, status, 1'b0);
      waited++;
    end while ((status[2] !== 1'b1 || status[1] !== 1'b0 || core_cycles - last_result_cycle < QUIET_CYCLES)
               && waited < 500);
    if (waited >= 500)
      fail("FIFO did not drain after the overflow");
    close_disturbance();
    feed_capped = 1'b1;
    cfg_read(ADDR_DROPPED, dropped, 1'b0);
    if (dropped === '0)
      fail("no word was dropped while the link was stalled and the FIFO was full");
    note($sformatf("overflow: %0d words dropped, %0d results flagged", dropped, flagged_since_reset));
    need_tracks(3);
    push_tracks(3);
    wait_quiet(100000);

    // Word errors at every position of a header and a track
    longest = 0;
    for (int k = 0; k < track_count; k++)
      if (track_length[k] > longest)
        longest = track_length[k];
    if (longest > 12)
      longest = 12;
    for (int p = 0; p < longest; p++)
      error_episode(p);
    final_checks(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Reset episodes
  // ==========================================================================
  // Tracks are streamed back to back and the chosen resets are asserted a
  // given time after the PHY launches word 'position' of a target track.
  task automatic word_episode(input bit core, input bit phy, input bit sc, input int position,
                              input real delay, input real length, input int phase);
    int          target;
    logic [31:0] data;
    longint      sent_at_release;

    find_track(1, 4, position, 1'b0, target);
    if (target < 0) begin
      note($sformatf("no track with %0d words for a reset", position + 1));
      return;
    end

    set_phy_phase(phase, 8);
    phy_trigger_tag = track_first[target] + position;
    waiting_for = $sformatf("word %0d of track %0d", position, track_number[target]);
    push_tracks(target - next_track + 3);
    @(kde_tb_pkg::phy_trigger);
    phy_trigger_tag = -1;
    waiting_for = "reset episode";
    #(delay);

    // Results queue up behind a stalled link during a reset that leaves the
    // core running, and are taken from the first cycle after it.
    if (!core) begin
      ready_mode = READY_LOW;
      res_ready  = 1'b0;
    end
    apply_reset(core, phy, sc, length);
    sent_at_release = words_sent;
    if (phy && !core)
      close_disturbance();
    if (!core) begin
      clear_of_edges();
      ready_mode = READY_HIGH;
      res_ready  = 1'b1;
    end

    // An access in the first sc_clk cycle after the reset
    if (core) begin
      cfg_read(ADDR_KERNEL, data, 1'b0);
      if (data !== 32'd8)
        fail($sformatf("KERNEL reads %h right after core reset, expected its reset value 8", data));
    end else if (phy) begin
      cfg_read(ADDR_DROPPED, data, 1'b0);
      process_phy_log();
      if (longint'(data) > words_sent - sent_at_release)
        fail($sformatf("DROPPED reads %0d right after phy_rst_n, only %0d words arrived since",
                       data, words_sent - sent_at_release));
    end else begin
      cfg_read(ADDR_KERNEL, data, 1'b0);
      if (data !== case_kernel)
        fail($sformatf("KERNEL reads %h right after sc_rst_n, expected %h", data, case_kernel));
    end

    // The PHY stays stopped after a core reset until CTRL is written again
    if (core) begin
      close_disturbance();
      restore_control(32'h3);
    end
    push_tracks(2);
    wait_quiet(200000);
    if (phy)
      check_skip_count($sformatf("reset at word %0d", position));
  endtask

  // A reset with the hit FIFO empty, or holding one header that the
  // dispatcher may not take because run is 0.
  task automatic fifo_episode(input bit core, input bit phy, input bit one_word, input int phase,
                              input real length);
    logic [31:0] status;
    int          held;

    need_tracks(3);
    set_phy_phase(phase, 8);
    held = -1;
    if (one_word) begin
      cfg_write(ADDR_CTRL, 32'h2, 1'b0);
      held = next_track;
      track_expect[held] = ABSENT;
      if (held > pass_last_track)
        pass_last_track = held;
      push_words(track_first[held] + 1);
      wait_fed(10000);
      wait_cycles(40);
      cfg_read(ADDR_STATUS, status, 1'b0);
      if (status[2] !== 1'b0 || status[0] !== 1'b1)
        fail($sformatf("STATUS %h with one header held: expected idle and a word in the FIFO", status));
    end else begin
      check_status(1'b1, "dropped_before a reset with the FIFO empty");
    end

    @(kde_tb_pkg::phy_edge);
    #(0.7 + phase * phy_period_ns / 8.0);
    apply_reset(core, phy, 1'b0, length);
    if (core)
      #(6.0 * phy_period_ns);
    close_disturbance();
    expect_no_results = 1'b1;
    check_status(core ? 1'b0 : !one_word, "after a reset");
    wait_cycles(150);
    if (core)
      restore_control(32'h3);
    else
      cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    expect_no_results = 1'b0;

    // The rest of the held track is discarded, the next ones are exact
    if (one_word) begin
      next_track = held + 1;
      push_words(track_first[held] + track_length[held]);
    end
    push_tracks(2);
    wait_quiet(200000);
    if (phy)
      check_skip_count(one_word ? "reset with one word in the FIFO" : "reset with the FIFO empty");
  endtask

  // A register-port transfer cut by resets in a given sc_clk cycle after its
  // request. Idle: a pixel-map write to an entry the case does not use, read
  // back afterwards. Busy: a KERNEL read in mid-traffic.
  int spare_entry = -1;

  task automatic transfer_episode(input bit core, input bit phy, input bit sc, input int cycle,
                                  input bit busy, input real length);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] readback;
    logic        err;
    bit          aborted;
    logic [15:0] addr;

    if (busy) begin
      need_tracks(4);
      push_tracks(4);
      wait_cycles(20);
    end
    addr      = ADDR_MAP + 16'(spare_entry);
    old_value = map_shadow[spare_entry];
    value     = {8'h5A, 8'(cycle), 16'h3C00 | 16'(core) | 16'(phy) << 1 | 16'(sc) << 2};

    fork
      begin
        if (busy)
          cfg_access(1'b0, ADDR_KERNEL, '0, data, err, aborted);
        else
          cfg_access(1'b1, addr, value, data, err, aborted);
      end
      begin
        @(posedge cfg_req);
        repeat (cycle) @(posedge sc_clk);
        #(0.37 * sc_period_in_use);
        apply_reset(core, phy, sc, length);
      end
    join

    // An access in the first cycle after the reset
    if (busy) begin
      if (!aborted && err !== 1'b0)
        fail($sformatf("KERNEL read cut by a reset in cycle %0d refused", cycle));
      if (!aborted && data !== case_kernel && !(core && data === 32'd8))
        fail($sformatf("KERNEL read cut by a reset in cycle %0d gave %h", cycle, data));
      cfg_read(ADDR_KERNEL, data, 1'b0);
      if (data !== (core ? 32'd8 : case_kernel))
        fail($sformatf("KERNEL reads %h in the first cycle after the reset", data));
    end else begin
      if (!aborted && err !== 1'b0)
        fail($sformatf("map write cut by a reset in cycle %0d refused while idle", cycle));
      cfg_read(addr, readback, 1'b0);
      if (!aborted && readback !== value)
        fail($sformatf("map write cut by a reset in cycle %0d: entry reads %h, expected %h",
                       cycle, readback, value));
      if (aborted && readback !== value && readback !== old_value)
        fail($sformatf("map write abandoned in cycle %0d: entry reads %h, expected %h or %h",
                       cycle, readback, old_value, value));
      map_shadow[spare_entry] = readback;
    end

    if (core || phy) begin
      if (core)
        #(6.0 * phy_period_ns);
      close_disturbance();
    end
    if (core)
      restore_control(busy ? 32'h3 : 32'h0);
    if (busy) begin
      push_tracks(2);
      wait_quiet(200000);
    end
    if (phy)
      check_skip_count($sformatf("transfer cut in cycle %0d", cycle));
  endtask

  // A BANK write cut by a core reset just after a chosen sc_clk edge of its
  // transfer, edge 0 being the one that takes the request. A core reset keeps
  // the banks, so once the transfer has completed the word must read back the
  // written data, whether cfg_ack rose during the reset or after it.
  int bank_reset_index = -1;
  int bank_reset_count = 0;

  // Time from a given instant to the next core_clk edge
  function automatic real core_lag(input realtime from);
    real since;
    since = from - core_last_edge;
    return core_period * $ceil(since / core_period) - since;
  endfunction

  // Called at an sc_clk edge. One low phase of sc_clk is stretched so that
  // the edge two cycles on comes lag ns before a core_clk edge, and a request
  // raised in the next cycle is taken at that edge.
  task automatic steer_sc_edge(input real lag);
    real stretch;
    stretch = core_lag($realtime + 2.0 * sc_period_in_use) - lag;
    if (stretch < 0.0)
      stretch += core_period;
    sc_stretch_ns = stretch;
  endtask

  task automatic bank_reset_episode(input real lag, input int edge_number, input real delay,
                                    output bit acked);
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    logic        err;
    bit          aborted;
    real         taken_lag;
    string       ack_time;

    addr  = config_mem[bank_reset_index][47:32];
    value = config_mem[bank_reset_index][31:0] ^ {8'hA5, 8'(bank_reset_count + 1), 16'h5AC3};
    bank_reset_count++;

    // The last transfer's acknowledge has cleared the synchronizer
    repeat (4) @(posedge sc_clk);
    steer_sc_edge(lag);
    fork
      cfg_access(1'b1, addr, value, data, err, aborted);
      begin
        @(posedge cfg_req);
        @(posedge sc_clk);
        taken_lag = core_lag($realtime);
        repeat (edge_number) @(posedge sc_clk);
        #(delay);
        apply_reset(1'b1, 1'b0, 1'b0, RESET_NS);
      end
    join
    acked = cfg_ack_rose >= core_fall_time && cfg_ack_rose <= core_rise_time;
    if (acked)
      ack_time = "during the reset";
    else if (cfg_ack_rose < core_fall_time)
      ack_time = $sformatf("%0.2f ns before the reset", core_fall_time - cfg_ack_rose);
    else
      ack_time = "after the reset";

    if (aborted || err !== 1'b0)
      fail($sformatf("BANK write to %h cut by core_rst_n after sc_clk edge %0d: %s", addr, edge_number,
                     aborted ? "abandoned" : "refused while idle"));
    cfg_read(addr, readback, 1'b0);
    if (readback !== value)
      fail($sformatf("BANK write of %h to %h taken %0.2f ns before a core_clk edge, core_rst_n %0.1f ns after sc_clk edge %0d, cfg_ack rose %s: the word reads %h",
                     value, addr, taken_lag, delay, edge_number, ack_time, readback));

    #(6.0 * phy_period_ns);
    close_disturbance();
    restore_control(32'h0);
  endtask

  // At the run's sc_clk period the reset follows each edge of the transfer,
  // at eight phases of the request edge against core_clk. At the rated 50 ns
  // it follows edge 1, at sixteen phases, since a write taken late in a
  // core_clk cycle is then still on its way to the bank.
  task automatic bank_reset_sweep(input int edges);
    real         previous;
    int          acked_run;
    int          acked_rated;
    bit          acked;
    logic [15:0] addr;

    for (int k = 1; k <= config_count && bank_reset_index < 0; k++)
      if (config_mem[k][47:32] >= ADDR_BANK && config_mem[k][47:32] < 16'h6000)
        bank_reset_index = k;
    if (bank_reset_index < 0) begin
      fail("case loads no bank word from 0x4000 to 0x5FFF for the core reset episodes");
      return;
    end
    addr = config_mem[bank_reset_index][47:32];

    acked_run = 0;
    for (int p = 0; p < 8; p++)
      for (int e = 0; e <= edges; e++) begin
        bank_reset_episode((p + 0.5) * core_period / 8.0, e, 0.3, acked);
        acked_run += acked;
      end
    note($sformatf("BANK writes cut by core_rst_n, sc_clk %0.1f ns: %0d episodes, %0d acknowledged during the reset",
                   sc_period_in_use, 8 * (edges + 1), acked_run));

    previous = sc_period;
    set_sc_period(SC_SLOW_NS);
    acked_rated = 0;
    for (int p = 0; p < 16; p++) begin
      bank_reset_episode((p + 0.5) * core_period / 16.0, 1, 0.3, acked);
      acked_rated += acked;
    end
    note($sformatf("BANK writes cut by core_rst_n, sc_clk %0.1f ns: 16 episodes, %0d acknowledged during the reset",
                   sc_period_in_use, acked_rated));
    set_sc_period(previous);

    // The case's word back in place
    cfg_write(addr, config_mem[bank_reset_index][31:0], 1'b0);
    expect_read(addr, config_mem[bank_reset_index][31:0]);
  endtask

  // Middle of a word_clk low phase
  task automatic word_clock_low();
    @(kde_tb_pkg::phy_edge);
    #(phy_last_edge + 0.75 * phy_period_ns - $realtime);
  endtask

  // A core reset a given number of core cycles after the PHY launches the
  // last word of a track, so that it meets the track end at each stage on its
  // way to the link. Frozen: in scan_mode, where the reset bypasses its
  // synchronizer, core_clk stops after that edge and starts again only after
  // the reset, so every pipeline flag must be cleared by the reset itself.
  // Settled: the rest of the track has left the pipeline before its last
  // word goes out alone at a fixed word_clk phase, so the end takes the same
  // number of cycles in every episode and the sweep meets each stage once.
  task automatic end_episode(input int cycles, input bit frozen, input bit settled, output int latency);
    int          target;
    int          last;
    int          polls;
    logic [31:0] status;
    longint      launched;

    latency = -1;
    need_tracks(5);
    target = -1;
    for (int k = next_track; k < track_count - 3; k++)
      if (track_hits[k] > 0) begin
        target = k;
        break;
      end
    if (target < 0) begin
      note("no track with hits for an end episode");
      return;
    end

    last = track_first[target] + track_length[target] - 1;
    phy_trigger_tag = last;
    waiting_for = $sformatf("last word of track %0d", track_number[target]);
    push_tracks(target - next_track + ((frozen || cycles < 0 || settled) ? 1 : 3));

    // Last word held back until the FIFO and the pipeline are empty
    if (settled) begin
      feed_end = last;
      wait_fed(10000);
      polls = 0;
      do begin
        cfg_read(ADDR_STATUS, status, 1'b0);
        polls++;
      end while (status[2] !== 1'b1 && polls < 200);
      if (status[2] !== 1'b1)
        fail($sformatf("STATUS %h: the FIFO did not empty ahead of the last word of track %0d",
                       status, track_number[target]));
      wait_cycles(QUIET_CYCLES);
      set_phy_phase(4, 8);
      #(DRIVE_NS);
      push_words(last + 1);
    end
    @(kde_tb_pkg::phy_trigger);
    phy_trigger_tag = -1;
    launched = core_cycles;
    waiting_for = "end episode";

    // Without a reset, the latency from the last word to the result
    if (cycles < 0) begin
      wait_quiet(200000);
      if (track_received[target])
        latency = int'(last_result_cycle - launched);
      return;
    end

    repeat (cycles) @(posedge core_clk);
    if (frozen) begin
      // The PHY domain stops with scan_mode, so scan_mode changes while
      // word_clk is low. It runs in the middle of the reset, when the FIFO
      // write side must see the read side go down.
      #(0.2);
      core_hold = 1'b1;
      word_clock_low();
      scan_mode = 1'b1;
      fork
        apply_reset(1'b1, 1'b0, 1'b0, RESET_NS + (cycles % 3) * 17.0);
        begin
          #(10.0);
          word_clock_low();
          scan_mode = 1'b0;
          #(120.0);
          word_clock_low();
          scan_mode = 1'b1;
        end
      join
      #(core_period);
      core_hold = 1'b0;
      wait_cycles(4);
      word_clock_low();
      scan_mode = 1'b0;
    end else begin
      #(0.3 * core_period);
      apply_reset(1'b1, 1'b0, 1'b0, RESET_NS + (cycles % 3) * 17.0);
    end

    // Nothing from the track cut by the reset, then exact tracks
    wait_cycles(40);
    close_disturbance();
    restore_control(32'h3);
    push_tracks(2);
    wait_quiet(200000);
    check_counters(1'b0);
  endtask

  task automatic end_sweep(input bit frozen, input bit settled);
    int latency;
    end_episode(-1, frozen, settled, latency);
    if (latency < 0) begin
      fail("no result came back to time the end episodes");
      return;
    end
    note($sformatf("%0d core cycles from the last word of a %strack to its result",
                   latency, settled ? "settled " : ""));
    for (int c = 0; c <= latency + 2; c++) begin
      int unused;
      end_episode(c, frozen, settled, unused);
    end
  endtask

  // Number of sc_clk cycles of one transfer, from request to acknowledge low
  task automatic measure_transfer(output int cycles);
    longint start;
    logic [31:0] data;
    fork
      cfg_read(ADDR_KERNEL, data, 1'b0);
      begin
        @(posedge cfg_req);
        start = sc_cycles;
      end
    join
    cycles = int'(sc_cycles - start);
    note($sformatf("one register transfer takes %0d sc_clk cycles of %0.1f ns", cycles, sc_period_in_use));
  endtask

  task automatic prepare_spare_entry();
    spare_entry = -1;
    for (int m = 1023; m >= 0; m--)
      if (!map_loaded[m]) begin
        spare_entry = m;
        break;
      end
    if (spare_entry < 0) begin
      fail("case loads every map entry, none is free for transfer tests");
      spare_entry = 0;
      return;
    end
    map_shadow[spare_entry] = 32'h0000_0000;
    cfg_write(ADDR_MAP + 16'(spare_entry), 32'h0000_0000, 1'b0);
  endtask

  function automatic int longest_track(input int cap);
    int longest;
    longest = 0;
    for (int k = 0; k < track_count; k++)
      if (track_length[k] > longest)
        longest = track_length[k];
    return longest > cap ? cap : longest;
  endfunction

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  task automatic test_reset_core();
    int positions;
    int cycles;
    ready_mode = READY_HIGH;
    prepare_spare_entry();
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);

    // Every word position of a header and a track, mid-traffic
    positions = longest_track(16);
    for (int p = 0; p < positions; p++)
      word_episode(1'b1, 1'b0, 1'b0, p, (p * 2.9) - $floor(p * 2.9 / PHY_NS) * PHY_NS,
                   RESET_NS + (p % 3) * 47.0, p % 8);

    // Each cycle around the end of a track, running and frozen, and frozen
    // once more behind a settled last word
    end_sweep(1'b0, 1'b0);
    end_sweep(1'b1, 1'b0);
    end_sweep(1'b1, 1'b1);

    // FIFO empty and one word, at several phases
    for (int k = 0; k < 8; k++) begin
      fifo_episode(1'b1, 1'b0, 1'b0, k, RESET_NS + k * 11.0);
      fifo_episode(1'b1, 1'b0, 1'b1, k, RESET_NS + k * 13.0);
    end

    // Register transfers cut in each cycle, idle and busy
    wait_quiet(200000);
    cfg_write(ADDR_CTRL, 32'h0, 1'b0);
    measure_transfer(cycles);
    for (int c = 0; c <= cycles + 1; c++)
      transfer_episode(1'b1, 1'b0, 1'b0, c, 1'b0, RESET_NS + (c % 2) * 100.0);

    // BANK writes cut by a core reset
    bank_reset_sweep(cycles);
    restore_control(32'h3);
    for (int c = 0; c <= cycles + 1; c += 2)
      transfer_episode(1'b1, 1'b0, 1'b0, c, 1'b1, RESET_NS);
    wait_quiet(200000);
    final_checks(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Run: reset_phy
  // ==========================================================================
  // A PHY reset in scan_mode, where it bypasses its synchronizer. The PHY
  // domain then runs on scan_clk, which stands still, so the reset is
  // asserted and released with phy_clk stopped. The core must see the write
  // side in reset all the same, close the open track and empty the FIFO
  // before the clock starts again, and the words that follow are skipped up
  // to the next header.
  task automatic frozen_phy_episode(input int position, input real length);
    int          target;
    logic [31:0] value;

    find_track(0, 2, position + 2, 1'b1, target);
    if (target < 0) begin
      fail($sformatf("no track with %0d words for a PHY reset in scan_mode", position + 3));
      return;
    end

    phy_trigger_tag = track_first[target] + position;
    waiting_for = $sformatf("word %0d of track %0d", position, track_number[target]);
    push_tracks(target - next_track + 1);
    @(kde_tb_pkg::phy_trigger);
    phy_trigger_tag = -1;
    waiting_for = "PHY reset in scan_mode";

    // The rest of the track waits at the PHY until the clock runs again
    feed_hold = 1000000;
    open_disturbance();
    word_clock_low();
    scan_mode = 1'b1;
    #(100.0);
    apply_reset(1'b0, 1'b1, 1'b0, length);
    wait_cycles(40);

    // No phy_clk edge has ended the write side's reset yet
    cfg_read(ADDR_STATUS, value, 1'b0);
    if (value[2:1] !== 2'b10)
      fail($sformatf("STATUS %h after a PHY reset in scan_mode: the track must be closed and the FIFO empty",
                     value));
    cfg_read(ADDR_DROPPED, value, 1'b0);
    if (value !== '0)
      fail($sformatf("DROPPED reads %0d while the write side is in reset", value));

    word_clock_low();
    scan_mode = 1'b0;
    feed_hold = 0;
    close_disturbance();
    push_tracks(2);
    wait_quiet(200000);
    check_skip_count($sformatf("PHY reset in scan_mode at word %0d", position));
  endtask

  task automatic test_reset_phy();
    int positions;
    ready_mode = READY_HIGH;
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    positions = longest_track(16);

    // Asserted at every word position, at eight phases against core_clk
    for (int p = 0; p < positions; p++)
      word_episode(1'b0, 1'b1, 1'b0, p, (p % 8) * PHY_NS / 8.0 + 0.2, RESET_NS + (p % 4) * 31.0, p % 8);

    // Released at every word position of a track
    for (int p = 0; p < positions; p++)
      word_episode(1'b0, 1'b1, 1'b0, 0, 1.1, RESET_NS + p * phy_period_ns, (p + 3) % 8);

    // Random positions, phases and lengths, to meet re-reads in flight
    for (int k = 0; k < 40; k++)
      word_episode(1'b0, 1'b1, 1'b0, random_below(positions), 0.1 * random_below(87),
                   RESET_NS + random_below(200), random_below(8));

    // FIFO empty and one word, at several phases
    for (int k = 0; k < 8; k++) begin
      fifo_episode(1'b0, 1'b1, 1'b0, k, RESET_NS + k * 7.0);
      fifo_episode(1'b0, 1'b1, 1'b1, k, RESET_NS + k * 9.0);
    end

    // In scan_mode with the PHY domain's clock stopped
    for (int k = 0; k < 4; k++)
      frozen_phy_episode(6 + 2 * k, RESET_NS + k * 23.0);
    wait_quiet(200000);
    final_checks(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Run: reset_sc
  // ==========================================================================
  task automatic sc_episode(input int cycle, input int kind, input real length);
    logic [31:0] data;
    logic [31:0] readback;
    logic        err;
    bit          aborted;
    logic [31:0] value;

    value = 32'(cycle % 16);
    fork
      begin
        case (kind)
          0: cfg_access(1'b0, ADDR_KERNEL, '0, data, err, aborted);
          1: cfg_access(1'b1, ADDR_MAP + 16'(spare_entry), 32'h00FF_FFFF, data, err, aborted);
          2: cfg_access(1'b1, ADDR_FLOOR, case_floor, data, err, aborted);
          default: cfg_access(1'b1, ADDR_KERNEL, value, data, err, aborted);
        endcase
      end
      begin
        @(posedge cfg_req);
        repeat (cycle) @(posedge sc_clk);
        #(0.29 * sc_period_in_use);
        apply_reset(1'b0, 1'b0, 1'b1, length);
      end
    join

    if (!aborted) begin
      case (kind)
        0: if (err !== 1'b0 || data !== case_kernel)
             fail($sformatf("KERNEL read across sc_rst_n in cycle %0d: %b %h", cycle, err, data));
        1: if (err !== 1'b1)
             fail($sformatf("map write while running, across sc_rst_n in cycle %0d, not refused", cycle));
        default: if (err !== 1'b0)
             fail($sformatf("register write across sc_rst_n in cycle %0d refused", cycle));
      endcase
    end

    // An access in the first cycle after the reset
    cfg_read(ADDR_KERNEL, readback, 1'b0);
    if (kind == 3) begin
      if (readback !== value && readback !== case_kernel)
        fail($sformatf("KERNEL write cut in cycle %0d: reads %h, expected %h or %h",
                       cycle, readback, case_kernel, value));
      if (!aborted && readback !== value)
        fail($sformatf("KERNEL write completed in cycle %0d but reads %h", cycle, readback));
      cfg_write(ADDR_KERNEL, case_kernel, 1'b0);
    end else if (readback !== case_kernel) begin
      fail($sformatf("KERNEL reads %h after sc_rst_n, expected %h", readback, case_kernel));
    end
  endtask

  task automatic test_reset_sc();
    int cycles;
    ready_mode = READY_HIGH;
    prepare_spare_entry();
    set_sc_period(SC_SLOW_NS);
    measure_transfer(cycles);

    // Idle: a KERNEL write cut in each cycle
    for (int c = 0; c <= cycles + 1; c++)
      sc_episode(c, 3, RESET_NS + (c % 3) * 50.0);

    // Mid-traffic: reads, refused map writes and floor writes cut in each
    // cycle. Words are spaced out so that traffic lasts through the sweep.
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    feed_gap_percent = 85;
    push_tracks(track_count);
    for (int c = 0; c <= cycles + 1; c++)
      for (int kind = 0; kind < 3; kind++) begin
        if (next_track >= track_count && feed_next >= feed_end) begin
          wait_quiet(200000);
          begin_pass();
          push_tracks(track_count);
        end
        sc_episode(c, kind, RESET_NS + kind * 40.0);
      end
    feed_gap_percent = 0;
    wait_quiet(400000);
    final_checks(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Run: reset_all
  // ==========================================================================
  task automatic test_reset_all();
    int cycles;
    int positions;
    bit combos[4][3];
    combos = '{'{1'b1, 1'b0, 1'b0}, '{1'b0, 1'b1, 1'b0}, '{1'b0, 1'b0, 1'b1}, '{1'b1, 1'b1, 1'b1}};
    ready_mode = READY_HIGH;
    prepare_spare_entry();
    set_sc_period(SC_SLOW_NS);
    measure_transfer(cycles);

    // Register transfer cut in each cycle, by each reset alone and by all
    for (int r = 0; r < 4; r++)
      for (int c = 0; c <= cycles + 1; c++)
        transfer_episode(combos[r][0], combos[r][1], combos[r][2], c, 1'b0, RESET_NS);
    restore_control(32'h3);
    push_tracks(2);
    wait_quiet(200000);

    // PHY words cut at each word position, alone and together
    positions = longest_track(8);
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < positions; p++)
        word_episode(combos[r][0], combos[r][1] | (r == 0 && p % 2 == 1), combos[r][2], p,
                     (p * 3.1) - $floor(p * 3.1 / PHY_NS) * PHY_NS, RESET_NS, (p + r) % 8);

    // FIFO empty and one word, all together
    for (int k = 0; k < 4; k++) begin
      fifo_episode(1'b1, 1'b1, 1'b0, 2 * k, RESET_NS);
      fifo_episode(1'b1, 1'b1, 1'b1, 2 * k + 1, RESET_NS);
    end
    wait_quiet(200000);
    final_checks(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Run: regport
  // ==========================================================================
  function automatic int config_index(input logic [15:0] addr);
    for (int k = 1; k <= config_count; k++)
      if (config_mem[k][47:32] == addr)
        return k;
    return -1;
  endfunction

  // Every row of the upper bank half
  function automatic logic [15:0] bank_address(input int hypothesis, input int word);
    return {2'b01, 1'(word >> 11), 2'(hypothesis), 11'(word)};
  endfunction

  function automatic logic [31:0] sweep_value(input int hypothesis, input int word);
    return {4'hC, 2'(hypothesis), 12'(word), ~2'(hypothesis), ~12'(word)};
  endfunction

  // The lower rows are written after the upper ones and before these are
  // read back, so that an address bit lost between the halves shows in the
  // read. The case is loaded over both afterwards.
  task automatic sweep_upper_rows();
    logic [31:0] data;
    int          wrong;
    int          upper;
    upper = case_rows * kde_pkg::BANKS / 2;
    wrong = 0;
    cfg_chain = 1'b1;
    for (int h = 0; h < kde_pkg::HYPOTHESES; h++)
      for (int w = upper; w < 2 * upper; w++)
        cfg_write(bank_address(h, w), sweep_value(h, w), 1'b0);
    for (int h = 0; h < kde_pkg::HYPOTHESES; h++)
      for (int w = 0; w < upper; w++)
        cfg_write(bank_address(h, w), sweep_value(h, w), 1'b0);

    for (int h = 0; h < kde_pkg::HYPOTHESES; h++)
      for (int w = upper; w < 2 * upper; w++) begin
        cfg_read(bank_address(h, w), data, 1'b0);
        if (data !== sweep_value(h, w)) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("sweep of hypothesis %0d word %0d at %h (bank %0d row %0d): expected %h, got %h",
                           h, w, bank_address(h, w), w % kde_pkg::BANKS, w / kde_pkg::BANKS,
                           sweep_value(h, w), data));
        end
      end
    cfg_chain = 1'b0;
    if (wrong > 4)
      fail($sformatf("sweep read %0d of %0d upper words wrong", wrong, kde_pkg::HYPOTHESES * upper));
    note($sformatf("swept rows %0d to %0d of %0d banks in %0d hypotheses, %0d words wrong",
                   case_rows / 2, case_rows - 1, kde_pkg::BANKS, kde_pkg::HYPOTHESES, wrong));
  endtask

  task automatic test_regport();
    logic [15:0] unmapped[11];
    logic [15:0] upper_edges[2];
    logic [31:0] data;
    logic [15:0] addr;
    logic [15:0] bank_top;
    int          loaded_entry;
    int          bank_entry;
    int          upper_entry;
    int          partial;
    int          index;

    unmapped = '{16'h0007, 16'h0008, 16'h00FF, 16'h0FFF, 16'h1400, 16'h17FF,
                 16'h2000, 16'h3FFF, 16'h8000, 16'hC002, 16'hFFFF};
    upper_edges = '{16'h6000, 16'h7FFF};
    bank_top = case_rows == DEEP_ROWS ? 16'h8000 : 16'h6000;

    // Reset values, with the part's bank depth in STATUS bit 3
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, {28'h0, DEEP_PART, 3'b101});
    expect_read(ADDR_KERNEL, 32'h8);
    expect_read(ADDR_FLOOR, 32'h1);
    expect_read(ADDR_DROPPED, 32'h0);
    expect_read(ADDR_LOST, 32'h0);
    expect_read(ADDR_RESULTS, 32'h0);

    // Unmapped addresses, with the upper bank half in 512-row banks
    foreach (unmapped[k]) begin
      expect_refused(1'b0, unmapped[k]);
      expect_refused(1'b1, unmapped[k]);
    end
    if (case_rows == BASE_ROWS)
      foreach (upper_edges[k]) begin
        expect_refused(1'b0, upper_edges[k]);
        expect_refused(1'b1, upper_edges[k]);
      end

    // Register fields
    cfg_write(ADDR_KERNEL, 32'hFFFF_FFF5, 1'b0);
    expect_read(ADDR_KERNEL, 32'h5);
    cfg_write(ADDR_FLOOR, 32'hFFFF_1234, 1'b0);
    expect_read(ADDR_FLOOR, 32'h1234);
    cfg_write(ADDR_CTRL, 32'hFFFF_FFFC, 1'b0);
    expect_read(ADDR_CTRL, 32'h0);
    cfg_write(ADDR_CTRL, 32'h0000_0002, 1'b0);
    expect_read(ADDR_CTRL, 32'h2);

    if (case_rows == DEEP_ROWS)
      sweep_upper_rows();

    // Load and read back everything
    load_configuration();
    for (int k = 1; k <= config_count; k++) begin
      addr = config_mem[k][47:32];
      if (addr >= ADDR_MAP) begin
        cfg_read(addr, data, 1'b0);
        if (data !== config_mem[k][31:0])
          fail($sformatf("read-back of %h: expected %h, got %h", addr, config_mem[k][31:0], data));
      end
    end
    expect_read(ADDR_KERNEL, case_kernel);
    expect_read(ADDR_FLOOR, case_floor);

    // 1,024-row banks hold word bit 11 in address bit 13, up to 0x7FFF
    if (case_rows == DEEP_ROWS)
      foreach (upper_edges[k]) begin
        index = config_index(upper_edges[k]);
        if (index < 0)
          fail($sformatf("case loads no bank word at %h", upper_edges[k]));
        else
          expect_read(upper_edges[k], config_mem[index][31:0]);
      end

    // Aliases of the mapped ranges change nothing
    loaded_entry = -1;
    bank_entry   = -1;
    upper_entry  = -1;
    for (int k = 1; k <= config_count; k++) begin
      if (loaded_entry < 0 && config_mem[k][47:32] >= ADDR_MAP && config_mem[k][47:32] < ADDR_MAP + 16'h0400)
        loaded_entry = k;
      if (bank_entry < 0 && config_mem[k][47:32] >= ADDR_BANK && config_mem[k][47:32] < 16'h6000)
        bank_entry = k;
      if (upper_entry < 0 && config_mem[k][47:32] >= 16'h6000 && config_mem[k][47:32] < bank_top)
        upper_entry = k;
    end
    if (case_rows == DEEP_ROWS && upper_entry < 0)
      fail("case loads no bank word from 0x6000 to 0x7FFF");
    if (loaded_entry > 0) begin
      expect_refused(1'b1, config_mem[loaded_entry][47:32] + 16'h0400);
      expect_refused(1'b1, config_mem[loaded_entry][47:32] ^ 16'h2000);
      expect_refused(1'b1, config_mem[loaded_entry][47:32] | 16'h8000);
      expect_read(config_mem[loaded_entry][47:32], config_mem[loaded_entry][31:0]);
    end
    if (bank_entry > 0) begin
      if (case_rows == BASE_ROWS)
        expect_refused(1'b1, config_mem[bank_entry][47:32] ^ 16'h2000);
      expect_refused(1'b1, config_mem[bank_entry][47:32] | 16'h8000);
      expect_read(config_mem[bank_entry][47:32], config_mem[bank_entry][31:0]);
    end
    if (upper_entry > 0) begin
      expect_refused(1'b1, config_mem[upper_entry][47:32] | 16'h8000);
      expect_read(config_mem[upper_entry][47:32], config_mem[upper_entry][31:0]);
    end
    expect_refused(1'b1, ADDR_KERNEL | 16'h0400);
    expect_refused(1'b1, ADDR_FLOOR | 16'h8000);
    expect_read(ADDR_KERNEL, case_kernel);
    expect_read(ADDR_FLOOR, case_floor);

    // Reserved map bits are stored
    prepare_spare_entry();
    cfg_write(ADDR_MAP + 16'(spare_entry), 32'hFFF8_0000, 1'b0);
    expect_read(ADDR_MAP + 16'(spare_entry), 32'hFFF8_0000);

    // Words wait for rx_enable
    ready_mode = READY_HIGH;
    cfg_write(ADDR_CTRL, 32'h1, 1'b0);
    partial = track_first[0] + (track_hits[0] >= 2 ? 4 : track_length[0]);
    push_words(partial);
    wait_cycles(300);
    process_phy_log();
    if (taken_upto != 0)
      fail("the PHY delivered words while CTRL.rx_enable was 0");

    // A track stays open while its hits are missing
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    wait_fed(10000);
    wait_cycles(100);
    if (track_hits[0] >= 2)
      expect_read(ADDR_STATUS, {28'h0, DEEP_PART, 3'b110});

    // Map and bank accesses are refused while running
    push_tracks(track_count);
    cfg_read(ADDR_STATUS, data, 1'b0);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS %h shows idle while running", data));
    if (loaded_entry > 0) begin
      expect_refused(1'b1, config_mem[loaded_entry][47:32]);
      expect_refused(1'b0, config_mem[loaded_entry][47:32]);
    end
    if (bank_entry > 0) begin
      expect_refused(1'b1, config_mem[bank_entry][47:32]);
      expect_refused(1'b0, config_mem[bank_entry][47:32]);
    end
    if (upper_entry > 0) begin
      expect_refused(1'b1, config_mem[upper_entry][47:32]);
      expect_refused(1'b0, config_mem[upper_entry][47:32]);
    end
    expect_refused(1'b1, ADDR_MAP + 16'(spare_entry));
    wait_quiet(400000);

    // Stop, then nothing was written by the refused accesses
    cfg_write(ADDR_CTRL, 32'h2, 1'b0);
    check_status(1'b0, "after stopping");
    if (loaded_entry > 0)
      expect_read(config_mem[loaded_entry][47:32], config_mem[loaded_entry][31:0]);
    if (bank_entry > 0)
      expect_read(config_mem[bank_entry][47:32], config_mem[bank_entry][31:0]);
    if (upper_entry > 0)
      expect_read(config_mem[upper_entry][47:32], config_mem[upper_entry][31:0]);
    expect_read(ADDR_MAP + 16'(spare_entry), 32'hFFF8_0000);
    final_checks(1'b0, case_flagged == 0);
  endtask

  // ==========================================================================
  // Run: fullmap
  // ==========================================================================
  // Entries of four points fill 512-row banks, of eight points 1,024-row ones
  task automatic test_fullmap();
    int loaded;
    int points;
    loaded = 0;
    points = case_rows / 128;
    for (int m = 0; m < 1024; m++)
      if (map_loaded[m] && map_count[m] == points)
        loaded++;
    if (loaded != 1024)
      fail($sformatf("fullmap case loads %0d map entries of %0d points, not 1024", loaded, points));
    ready_mode = READY_HIGH;
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    run_all_tracks(400000);
    final_checks(1'b1, case_flagged == 0);
  endtask

  // ==========================================================================
  // Run: limits
  // ==========================================================================
  // A last hit behind a photon of four rows or more waits at the dispatcher
  // and is read again in its slot, and no word behind it is read before. The
  // first hit of a next track with one hit is therefore read four cycles
  // after it, and both tracks end on photons of one row, so their results
  // leave on a free link exactly four cycles apart.
  localparam int REREAD_SPACING = 4;

  function automatic bit reread_pair(input int k);
    int angle;
    int last;
    if (k + 1 >= track_count || track_hits[k] < 2 || track_hits[k + 1] != 1)
      return 1'b0;
    if (track_length[k] != track_hits[k] + 3 || track_length[k + 1] != 4)
      return 1'b0;
    angle = int'(words_mem[track_first[k] + 1][10:8]);
    last  = track_first[k] + track_length[k] - 1;
    if (hit_cost(angle, words_mem[last]) < 4 || hit_cost(angle, words_mem[last + 1]) != 1)
      return 1'b0;
    angle = int'(words_mem[track_first[k + 1] + 1][10:8]);
    return hit_cost(angle, words_mem[track_first[k + 1] + 4]) == 1;
  endfunction

  // RESULTS past 0xFFFF
  // Empty tracks cost about five core cycles a result, the round trip of
  // the four result credits, so the climb takes some 340,000 cycles.
  task automatic push_empty(input longint count);
    empty_end += count;
  endtask

  task automatic wait_empty(input int limit);
    int waited;
    waited = 0;
    while (empty_taken < empty_end || core_cycles - last_result_cycle < QUIET_CYCLES) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d empty tracks came out", empty_taken, empty_end));
        return;
      end
    end
  endtask

  task automatic expect_results(input logic [15:0] value, input string where);
    logic [31:0] data;
    cfg_read(ADDR_RESULTS, data, 1'b0);
    if (data !== 32'(value))
      fail($sformatf("%s: RESULTS reads %h, expected %h after %0d results since reset",
                     where, data, value, results_since_reset));
  endtask

  task automatic climb_results();
    longint streamed;
    int     waited;
    empty_mode        = 1'b1;
    empty_end         = 0;
    empty_next_word   = 0;
    empty_taken       = 0;
    empty_first_cycle = -1;
    ready_mode        = READY_HIGH;

    // Streamed to 0xFFFE
    streamed = 65534 - results_since_reset;
    push_empty(streamed);
    wait_empty(1200000);
    note($sformatf("%0d empty tracks in %0d core cycles, %0.2f a result", streamed,
                   last_result_cycle - empty_first_cycle + 1,
                   real'(last_result_cycle - empty_first_cycle + 1) / streamed));
    expect_results(16'hFFFE, "streamed to 0xFFFE");

    // Four results held behind a stalled link
    ready_mode = READY_LOW;
    wait_cycles(2);
    push_empty(4);
    waited = 0;
    while (empty_next_word < 3 * empty_end && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(200);
    if (res_valid !== 1'b1 || empty_next_word < 3 * empty_end)
      fail("four empty tracks are not held behind the stalled link");
    expect_results(16'hFFFE, "four results held");

    // Taken back to back: 0xFFFE to 0xFFFF, then three at 0xFFFF
    ready_mode = READY_HIGH;
    wait_empty(10000);
    if (empty_streak != 4)
      fail($sformatf("the last %0d results were taken back to back, expected the four held", empty_streak));
    expect_results(16'hFFFF, "four results taken back to back from 0xFFFE");

    // More at the top
    push_empty(300);
    wait_empty(20000);
    expect_results(16'hFFFF, "300 more results");
    empty_mode = 1'b0;
  endtask

  task automatic test_limits();
    int  peaks;
    int  pairs;
    peaks = 0;
    for (int k = 0; k < track_count; k++)
      if (expected_mem[k + 1][46:23] == 24'd1565955)
        peaks++;
    if (peaks == 0)
      fail("limits case never reaches the largest track sum of 1,565,955");

    ready_mode = READY_HIGH;
    cfg_write(ADDR_CTRL, 32'h3, 1'b0);
    run_all_tracks(400000);
    final_checks(1'b1, case_flagged == 0);

    pairs = 0;
    for (int k = 0; k < track_count; k++)
      if (reread_pair(k)) begin
        pairs++;
        if (track_received[k] && track_received[k + 1]
            && track_cycle[k + 1] - track_cycle[k] != REREAD_SPACING)
          fail($sformatf("track %0d came %0d cycles after track %0d, whose last hit was read again; expected %0d",
                         track_number[k + 1], track_cycle[k + 1] - track_cycle[k], track_number[k],
                         REREAD_SPACING));
      end
    if (pairs == 0)
      fail("limits case has no track ending on a re-read hit before a track of one hit");
    note($sformatf("%0d tracks at the largest sum, %0d track ends behind a re-read", peaks, pairs));

    climb_results();
    final_checks(1'b1, case_flagged == 0);

    // A core reset clears the count from its top
    apply_reset(1'b1, 1'b0, 1'b0, RESET_NS);
    check_counters(1'b1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  longint watchdog_ns = 3000000;

  initial begin : main
    for (int k = 0; k < MAX_TRACKS; k++) begin
      track_expect[k]   = STRICT;
      track_h0_sent[k]  = 1'b0;
      track_taken[k]    = 1'b0;
      track_received[k] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0193);
    if (random_state == 0)
      random_state = 32'h1;

    // Clocks and cases by run. The register port runs at its own 50 ns in
    // regport; other runs load at 10.3 ns to keep the run short, and
    // reset_sc and reset_all go to 50 ns once loaded.
    case_name = test_name;
    phy_period_ns = PHY_NS;
    // limits counts RESULTS past 0xFFFF in 3.2 ms
    if (test_name == "limits")
      watchdog_ns = 5000000;
    // regport sweeps the upper half of 1,024-row banks in some 9 ms
    if (test_name == "regport" && DEEP_PART)
      watchdog_ns = 20000000;
    sc_period = SC_FAST_NS;
    case (test_name)
      "workload": phy_period_ns = PHY_NS / 1.0001;
      "random":   phy_period_ns = PHY_NS / 0.9999;
      "regport": begin
        sc_period = SC_SLOW_NS;
        case_name = "basic";
      end
      "backpressure",
      "stall":    case_name = "short";
      "reset_phy": case_name = "random";
      "overflow",
      "reset_core",
      "reset_sc",
      "reset_all": case_name = "workload";
      "fullmap",
      "limits":   ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("sc_ns=%f", sc_period));
    sc_period_in_use = sc_period;
    note($sformatf("test %s, case %s/%s, seed %0d, core %0.3f ns, phy %0.5f ns, sc %0.1f ns",
                   test_name, case_root, case_name, seed, core_period, phy_period_ns, sc_period));

    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog expired while waiting for %s", waiting_for));
        finish_run();
      end
    join_none

    power_up();
    load_case(case_name);
    if (errors == 0)
      check_depth();
    if (errors == 0) begin
      begin_pass();
      waiting_for = "configuration";
      if (test_name != "regport")
        load_configuration();
      waiting_for = "traffic";
      case (test_name)
        "workload":     test_workload();
        "random":       test_random();
        "regport":      test_regport();
        "backpressure": test_backpressure();
        "stall":        test_stall();
        "overflow":     test_overflow();
        "reset_core":   test_reset_core();
        "reset_phy":    test_reset_phy();
        "reset_sc":     test_reset_sc();
        "reset_all":    test_reset_all();
        "fullmap":      test_fullmap();
        "limits":       test_limits();
        default: ;
      endcase
    end
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    tally_pass();
    if (kde_tb_pkg::phy_lane_faults != 0)
      fail($sformatf("the PHY sent %0d words while a lane pair showed no signal",
                     kde_tb_pkg::phy_lane_faults));
    note($sformatf("%0d results (%0d flagged), %0d passes, %0d tracks exposed to a loss, %0d held back, %0d core cycles",
                   results_total, flagged_total, pass_count, loose_total, absent_total, core_cycles));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
