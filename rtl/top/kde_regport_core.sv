// ----------------------------------------------------------------------------
// kde_regport_core.sv : register port, core side, and registers
// ----------------------------------------------------------------------------
module kde_regport_core
  import kde_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  input  logic                                   request,
  input  logic                                   request_we,
  input  logic [15:0]                            request_addr,
  input  logic [31:0]                            request_wdata,
  output logic                                   running,
  output logic                                   acknowledge,
  output logic [31:0]                            response_rdata,
  output logic                                   response_err,

  output logic                                   run,
  output logic                                   rx_enable,
  output logic [SHIFT_WIDTH-1:0]                 kernel_shift,
  output logic [FLOOR_WIDTH-1:0]                 floor,

  input  logic                                   idle,
  input  logic                                   track_open,
  input  logic                                   fifo_empty,
  input  logic [15:0]                            dropped_count,
  input  logic                                   lost_pulse,
  input  logic                                   result_taken,

  output logic                                   map_req,
  output logic                                   map_we,
  output logic [9:0]                             map_addr,
  output logic [31:0]                            map_wdata,
  input  logic                                   map_done,
  input  logic [31:0]                            map_rdata,

  output logic                                   bank_req,
  output logic                                   bank_we,
  output logic [1:0]                             bank_part,
  output logic [WORD_ADDR_WIDTH-1:0]             bank_word,
  output logic [DATA_WIDTH-1:0]                  bank_wdata,
  input  logic [HYPOTHESES-1:0]                  out_rvalid,
  input  logic [HYPOTHESES-1:0][DATA_WIDTH-1:0]  out_rdata
);

  localparam logic [15:0] ADDR_CTRL    = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0001;
  localparam logic [15:0] ADDR_KERNEL  = 16'h0002;
  localparam logic [15:0] ADDR_FLOOR   = 16'h0003;
  localparam logic [15:0] ADDR_DROPPED = 16'h0004;
  localparam logic [15:0] ADDR_LOST    = 16'h0005;
  localparam logic [15:0] ADDR_RESULTS = 16'h0006;

  localparam logic [SHIFT_WIDTH-1:0] KERNEL_RESET = 4'd8;
  localparam logic [FLOOR_WIDTH-1:0] FLOOR_RESET  = 16'd1;

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    MAP_WAIT  = 2'd1,
    BANK_WAIT = 2'd2,
    DONE      = 2'd3
  } access_state_e;

  // --------------------------------------------------------------------------
  // Handshake synchronization
  // --------------------------------------------------------------------------
  logic running_q;
  logic request_sync;

  // Out of reset, for the sc side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  assign running = running_q;

  kde_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic start;
  logic hit_ctrl;
  logic hit_status;
  logic hit_kernel;
  logic hit_floor;
  logic hit_dropped;
  logic hit_lost;
  logic hit_results;
  logic hit_register;
  logic hit_writable;
  logic hit_map;
  logic hit_bank;

  assign hit_ctrl     = request_addr == ADDR_CTRL;
  assign hit_status   = request_addr == ADDR_STATUS;
  assign hit_kernel   = request_addr == ADDR_KERNEL;
  assign hit_floor    = request_addr == ADDR_FLOOR;
  assign hit_dropped  = request_addr == ADDR_DROPPED;
  assign hit_lost     = request_addr == ADDR_LOST;
  assign hit_results  = request_addr == ADDR_RESULTS;
  assign hit_writable = hit_ctrl || hit_kernel || hit_floor;
  assign hit_register = hit_writable || hit_status || hit_dropped || hit_lost || hit_results;
  assign hit_map      = request_addr[15:10] == 6'b000100;
`ifdef KDE_DEEP_BANKS
  assign hit_bank     = request_addr[15:14] == 2'b01;
`else
  assign hit_bank     = request_addr[15:13] == 3'b010;
`endif

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic                   run_q;
  logic                   rx_enable_q;
  logic [SHIFT_WIDTH-1:0] kernel_shift_q;
  logic [FLOOR_WIDTH-1:0] floor_q;
  logic                   register_write;
  logic                   control_clk;

  assign register_write = start && request_we;

  // This gate and those below open during reset too, so that the registers'
  // reset meets a clock edge as on the free clock
  kde_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (register_write | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q          <= 1'b0;
      rx_enable_q    <= 1'b0;
      kernel_shift_q <= KERNEL_RESET;
      floor_q        <= FLOOR_RESET;
    end else if (register_write) begin
      if (hit_ctrl) begin
        run_q       <= request_wdata[0];
        rx_enable_q <= request_wdata[1];
      end
      if (hit_kernel) begin
        kernel_shift_q <= request_wdata[SHIFT_WIDTH-1:0];
      end
      if (hit_floor) begin
        floor_q <= request_wdata[FLOOR_WIDTH-1:0];
      end
    end
  end

  assign run          = run_q;
  assign rx_enable    = rx_enable_q;
  assign kernel_shift = kernel_shift_q;
  assign floor        = floor_q;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic [15:0] lost_count_q;
  logic [15:0] result_count_q;
  logic        lost_clk;

  kde_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_pulse | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count_q <= '0;
    end else if (lost_pulse && lost_count_q != '1) begin
      lost_count_q <= lost_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count_q <= '0;
    end else if (result_taken && result_count_q != '1) begin
      result_count_q <= result_count_q + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Register read data
  // --------------------------------------------------------------------------
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (!request_we) begin
      if (hit_ctrl) begin
        register_rdata[1:0] = {rx_enable_q, run_q};
      end
      if (hit_status) begin
        register_rdata[3:0] = {DEEP_BANKS, fifo_empty, track_open, idle};
      end
      if (hit_kernel) begin
        register_rdata[SHIFT_WIDTH-1:0] = kernel_shift_q;
      end
      if (hit_floor) begin
        register_rdata[FLOOR_WIDTH-1:0] = floor_q;
      end
      if (hit_dropped) begin
        register_rdata[15:0] = dropped_count;
      end
      if (hit_lost) begin
        register_rdata[15:0] = lost_count_q;
      end
      if (hit_results) begin
        register_rdata[15:0] = result_count_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank read return
  // --------------------------------------------------------------------------
  // The partitions that are not addressed hold zero on out_rdata, which lets
  // the four buses be merged by OR.
  logic                  read_valid_q;
  logic [DATA_WIDTH-1:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |out_rvalid;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  access_state_e state_q;
  access_state_e state_next;
  logic          acknowledge_q;
  logic          acknowledge_next;
  logic          map_req_q;
  logic          map_req_next;
  logic          bank_req_q;
  logic          bank_req_next;
  logic          response_load;
  logic [31:0]   response_rdata_next;
  logic          response_err_next;
  logic [31:0]   response_rdata_q;
  logic          response_err_q;

  assign start = request_sync && state_q == IDLE;

  // A bank write is acknowledged only after the bank has taken the word, one
  // edge after its write edge, so that a core reset up to and including that
  // edge leaves the request unanswered and it is performed again. The word
  // reaches the bank three edges after the request to the dispatcher.
  localparam logic [1:0] BANK_WRITE_EDGES = 2'd3;

  logic       bank_write_q;
  logic [1:0] bank_wait_q;
  logic       bank_written;

  assign bank_written = bank_write_q && bank_wait_q == BANK_WRITE_EDGES;

  // Bank read data is taken only while a bank read is outstanding
  logic read_data_clk;

  kde_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      ((state_q == BANK_WAIT && !bank_write_q) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= out_rdata[0] | out_rdata[1] | out_rdata[2] | out_rdata[3];
    end
  end

  // A map or bank access that ends after the request fell is not
  // acknowledged. The acknowledge is then never up without a request, and
  // the sc side cannot mistake it for the answer to a later one.
  always_comb begin
    state_next          = state_q;
    acknowledge_next    = acknowledge_q;
    map_req_next        = 1'b0;
    bank_req_next       = 1'b0;
    response_load       = 1'b0;
    response_rdata_next = '0;
    response_err_next   = 1'b0;

    case (state_q)
      IDLE: begin
        if (request_sync) begin
          if (hit_map && idle) begin
            map_req_next = 1'b1;
            state_next   = MAP_WAIT;
          end else if (hit_bank && idle) begin
            bank_req_next = 1'b1;
            state_next    = BANK_WAIT;
          end else begin
            response_load       = 1'b1;
            response_rdata_next = register_rdata;
            response_err_next   = !(hit_writable || (hit_register && !request_we));
            acknowledge_next    = 1'b1;
            state_next          = DONE;
          end
        end
      end

      MAP_WAIT: begin
        if (map_done) begin
          response_load       = 1'b1;
          response_rdata_next = request_we ? '0 : map_rdata;
          acknowledge_next    = request_sync;
          state_next          = request_sync ? DONE : IDLE;
        end
      end

      BANK_WAIT: begin
        if (bank_written || (!bank_write_q && read_valid_q)) begin
          response_load       = 1'b1;
          response_rdata_next = bank_write_q ? '0 : read_data_q;
          acknowledge_next    = request_sync;
          state_next          = request_sync ? DONE : IDLE;
        end
      end

      default: begin
        if (!request_sync) begin
          acknowledge_next = 1'b0;
          state_next       = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      acknowledge_q <= 1'b0;
      map_req_q     <= 1'b0;
      bank_req_q    <= 1'b0;
    end else begin
      state_q       <= state_next;
      acknowledge_q <= acknowledge_next;
      map_req_q     <= map_req_next;
      bank_req_q    <= bank_req_next;
    end
  end

  // Write flag and edge count of a bank access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_q <= 1'b0;
      bank_wait_q  <= '0;
    end else if (bank_req_next) begin
      bank_write_q <= request_we;
      bank_wait_q  <= '0;
    end else if (state_q == BANK_WAIT && bank_wait_q != BANK_WRITE_EDGES) begin
      bank_wait_q  <= bank_wait_q + 2'd1;
    end
  end

  // Response holding registers are not reset. The sc side samples them only
  // after the acknowledge, and a core reset right after the acknowledge must
  // not change the data that it is sampling.
  logic response_clk;

  kde_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_load) begin
      response_rdata_q <= response_rdata_next;
      response_err_q   <= response_err_next;
    end
  end

  assign acknowledge    = acknowledge_q;
  assign response_rdata = response_rdata_q;
  assign response_err   = response_err_q;

  // --------------------------------------------------------------------------
  // Map and bank access
  // --------------------------------------------------------------------------
  assign map_req    = map_req_q;
  assign map_we     = request_we;
  assign map_addr   = request_addr[9:0];
  assign map_wdata  = request_wdata;

  assign bank_req   = bank_req_q;
  assign bank_we    = request_we;
  assign bank_part  = request_addr[12:11];
  assign bank_word  = WORD_ADDR_WIDTH'({request_addr[13], request_addr[10:0]});
  assign bank_wdata = request_wdata;

endmodule
