// ----------------------------------------------------------------------------
// kde_engine.sv : likelihood engine top level
// ----------------------------------------------------------------------------
`ifdef KDE_DEEP_BANKS
module kde_deep_engine
`else
module kde_engine
`endif
  import kde_pkg::*;
(
  input  logic        core_clk,
  input  logic        sc_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        phy_rst_n,
  input  logic        sc_rst_n,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0] scan_out,

  input  logic [1:0]  lane_p,
  input  logic [1:0]  lane_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic word_clk;
  logic phy_clk;
  logic core_reset_n;
  logic phy_reset_n;
  logic sc_reset_n;
  logic test_enable;

  // Clock gates open for scan shift and capture
  assign test_enable = scan_en | scan_mode;

  kde_clock_mux u_phy_clock_mux (
    .clk0    (word_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (phy_clk)
  );

  kde_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  kde_reset_sync u_phy_reset_sync (
    .clk       (phy_clk),
    .rst_in_n  (phy_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (phy_reset_n)
  );

  kde_reset_sync u_sc_reset_sync (
    .clk       (sc_clk),
    .rst_in_n  (sc_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sc_reset_n)
  );

  // ==========================================================================
  // Receive PHY and hit FIFO
  // ==========================================================================
  logic                  rx_enable;
  logic [DATA_WIDTH-1:0] rx_data;
  logic                  rx_valid;
  logic                  rx_error;
  logic                  rx_enable_request;

  // The PHY takes the raw reset port. It sequences its own reset and cannot
  // wait for a synchronizer clocked by word_clk, which it generates itself.
  rx_phy u_rx_phy (
    .lane_p    (lane_p),
    .lane_n    (lane_n),
    .rst_n     (phy_rst_n),
    .rx_enable (rx_enable),
    .word_clk  (word_clk),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_error  (rx_error)
  );

  logic                  core_running;
  logic                  fifo_flush;
  logic                  fifo_push;
  logic [DATA_WIDTH-1:0] fifo_push_data;
  logic                  fifo_full;
  logic [15:0]           dropped_gray;

  kde_phy_capture u_capture (
    .clk               (phy_clk),
    .rst_n             (phy_reset_n),
    .core_running      (core_running),
    .rx_enable_request (rx_enable_request),
    .rx_enable         (rx_enable),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_error          (rx_error),
    .fifo_full         (fifo_full),
    .flush             (fifo_flush),
    .push              (fifo_push),
    .push_data         (fifo_push_data),
    .dropped_gray      (dropped_gray)
  );

  logic                  fifo_rd_en;
  logic [7:0]            fifo_rd_addr;
  logic [DATA_WIDTH-1:0] fifo_rd_data;
  logic [8:0]            fifo_wr_ptr;
  logic [8:0]            fifo_commit_ptr;
  logic                  wr_side_reset;
  logic [15:0]           dropped_count;

  kde_hit_fifo u_hit_fifo (
    .wr_clk        (phy_clk),
    .wr_rst_n      (phy_reset_n),
    .flush         (fifo_flush),
    .push          (fifo_push),
    .push_data     (fifo_push_data),
    .full          (fifo_full),
    .dropped_gray  (dropped_gray),
    .rd_running    (core_running),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_reset_n),
    .rd_enable     (fifo_rd_en),
    .rd_addr       (fifo_rd_addr),
    .rd_data       (fifo_rd_data),
    .commit_ptr    (fifo_commit_ptr),
    .wr_ptr        (fifo_wr_ptr),
    .wr_side_reset (wr_side_reset),
    .dropped_count (dropped_count)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic        regport_running;
  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_err;

  kde_regport_sc u_regport_sc (
    .clk            (sc_clk),
    .rst_n          (sc_reset_n),
    .core_running   (regport_running),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_err        (cfg_err),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_err   (response_err)
  );

  logic                                  run;
  logic [SHIFT_WIDTH-1:0]                kernel_shift;
  logic [FLOOR_WIDTH-1:0]                floor;
  logic                                  idle;
  logic                                  track_open;
  logic                                  fifo_empty;
  logic                                  lost_pulse;
  logic                                  credit_return;
  logic                                  map_req;
  logic                                  map_we;
  logic [9:0]                            map_addr;
  logic [31:0]                           map_wdata;
  logic                                  map_done;
  logic [31:0]                           map_rdata;
  logic                                  bank_req;
  logic                                  bank_we;
  logic [1:0]                            bank_part;
  logic [WORD_ADDR_WIDTH-1:0]            bank_word;
  logic [DATA_WIDTH-1:0]                 bank_wdata;
  logic [HYPOTHESES-1:0]                 part_out_rvalid;
  logic [HYPOTHESES-1:0][DATA_WIDTH-1:0] part_out_rdata;

  kde_regport_core u_regport_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .running        (regport_running),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_err   (response_err),
    .run            (run),
    .rx_enable      (rx_enable_request),
    .kernel_shift   (kernel_shift),
    .floor          (floor),
    .idle           (idle),
    .track_open     (track_open),
    .fifo_empty     (fifo_empty),
    .dropped_count  (dropped_count),
    .lost_pulse     (lost_pulse),
    .result_taken   (credit_return),
    .map_req        (map_req),
    .map_we         (map_we),
    .map_addr       (map_addr),
    .map_wdata      (map_wdata),
    .map_done       (map_done),
    .map_rdata      (map_rdata),
    .bank_req       (bank_req),
    .bank_we        (bank_we),
    .bank_part      (bank_part),
    .bank_word      (bank_word),
    .bank_wdata     (bank_wdata),
    .out_rvalid     (part_out_rvalid),
    .out_rdata      (part_out_rdata)
  );

  // ==========================================================================
  // Dispatcher
  // ==========================================================================
  logic                       bc_valid;
  logic [1:0]                 bc_op;
  logic                       bc_end;
  logic [TIME_WIDTH-1:0]      bc_time;
  logic [WORD_ADDR_WIDTH-1:0] bc_addr;
  logic [COUNT_WIDTH-1:0]     bc_count;
  logic [55:0]                bc_offset;
  logic [1:0]                 bc_part;
  logic                       info_push;
  logic [TRACK_WIDTH-1:0]     info_track;
  logic                       info_lost;
  logic [HYPOTHESES-1:0]      part_out_valid;

  kde_dispatcher u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (test_enable),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_rd_addr    (fifo_rd_addr),
    .fifo_rd_data    (fifo_rd_data),
    .fifo_wr_ptr     (fifo_wr_ptr),
    .fifo_commit_ptr (fifo_commit_ptr),
    .wr_side_reset   (wr_side_reset),
    .run             (run),
    .idle            (idle),
    .track_open      (track_open),
    .fifo_empty      (fifo_empty),
    .lost_pulse      (lost_pulse),
    .map_req         (map_req),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_done        (map_done),
    .map_rdata       (map_rdata),
    .bank_req        (bank_req),
    .bank_we         (bank_we),
    .bank_part       (bank_part),
    .bank_word       (bank_word),
    .bank_wdata      (bank_wdata),
    .bc_valid        (bc_valid),
    .bc_op           (bc_op),
    .bc_end          (bc_end),
    .bc_time         (bc_time),
    .bc_addr         (bc_addr),
    .bc_count        (bc_count),
    .bc_offset       (bc_offset),
    .bc_part         (bc_part),
    .sum_valid       (part_out_valid[0]),
    .info_push       (info_push),
    .info_track      (info_track),
    .info_lost       (info_lost),
    .credit_return   (credit_return)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
`ifdef KDE_DEEP_BANKS
  `define KDE_PARTITION_LEVEL kde_deep_partition
`else
  `define KDE_PARTITION_LEVEL kde_partition
`endif

  logic [HYPOTHESES-1:0][TRACK_SUM_WIDTH-1:0] part_out_sum;
  logic [HYPOTHESES-1:0][3:0]                 part_scan_out;

  `KDE_PARTITION_LEVEL u_electron (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .part_id    (2'd0),
    .bc_valid   (bc_valid),
    .bc_op      (bc_op),
    .bc_end     (bc_end),
    .bc_time    (bc_time),
    .bc_addr    (bc_addr),
    .bc_count   (bc_count),
    .bc_offset  (bc_offset),
    .bc_part    (bc_part),
    .bc_shift   (kernel_shift),
    .bc_floor   (floor),
    .out_valid  (part_out_valid[0]),
    .out_sum    (part_out_sum[0]),
    .out_rvalid (part_out_rvalid[0]),
    .out_rdata  (part_out_rdata[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (part_scan_out[0])
  );

  `KDE_PARTITION_LEVEL u_pion (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .part_id    (2'd1),
    .bc_valid   (bc_valid),
    .bc_op      (bc_op),
    .bc_end     (bc_end),
    .bc_time    (bc_time),
    .bc_addr    (bc_addr),
    .bc_count   (bc_count),
    .bc_offset  (bc_offset),
    .bc_part    (bc_part),
    .bc_shift   (kernel_shift),
    .bc_floor   (floor),
    .out_valid  (part_out_valid[1]),
    .out_sum    (part_out_sum[1]),
    .out_rvalid (part_out_rvalid[1]),
    .out_rdata  (part_out_rdata[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (part_scan_out[1])
  );

  `KDE_PARTITION_LEVEL u_kaon (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .part_id    (2'd2),
    .bc_valid   (bc_valid),
    .bc_op      (bc_op),
    .bc_end     (bc_end),
    .bc_time    (bc_time),
    .bc_addr    (bc_addr),
    .bc_count   (bc_count),
    .bc_offset  (bc_offset),
    .bc_part    (bc_part),
    .bc_shift   (kernel_shift),
    .bc_floor   (floor),
    .out_valid  (part_out_valid[2]),
    .out_sum    (part_out_sum[2]),
    .out_rvalid (part_out_rvalid[2]),
    .out_rdata  (part_out_rdata[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (part_scan_out[2])
  );

  `KDE_PARTITION_LEVEL u_proton (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .part_id    (2'd3),
    .bc_valid   (bc_valid),
    .bc_op      (bc_op),
    .bc_end     (bc_end),
    .bc_time    (bc_time),
    .bc_addr    (bc_addr),
    .bc_count   (bc_count),
    .bc_offset  (bc_offset),
    .bc_part    (bc_part),
    .bc_shift   (kernel_shift),
    .bc_floor   (floor),
    .out_valid  (part_out_valid[3]),
    .out_sum    (part_out_sum[3]),
    .out_rvalid (part_out_rvalid[3]),
    .out_rdata  (part_out_rdata[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (part_scan_out[3])
  );

  // Chains 16 to 23 belong to the top's own flops. They are stitched at scan
  // insertion and tied off until then.
  assign scan_out = {8'd0, part_scan_out};

  // ==========================================================================
  // Ranker and result link
  // ==========================================================================
  logic                    result_push;
  logic [RESULT_WIDTH-1:0] result_data;
  logic [RESULT_WIDTH-1:0] link_data;

  kde_ranker u_ranker (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .out_valid   (part_out_valid),
    .out_sum     (part_out_sum),
    .info_push   (info_push),
    .info_track  (info_track),
    .info_lost   (info_lost),
    .result_push (result_push),
    .result_data (result_data)
  );

  kde_result_queue u_result_queue (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_enable),
    .push          (result_push),
    .push_data     (result_data),
    .res_data      (link_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .credit_return (credit_return)
  );

  // T[r0] and the margin are zero-extended into their fields
  assign res_data = {link_data[RESULT_WIDTH-1:2*TRACK_SUM_WIDTH],
                     3'b000, link_data[2*TRACK_SUM_WIDTH-1 -: TRACK_SUM_WIDTH],
                     2'b00,  link_data[TRACK_SUM_WIDTH-1:0]};

endmodule

`undef KDE_PARTITION_LEVEL
