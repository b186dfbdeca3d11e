// ----------------------------------------------------------------------------
// kde_partition.sv : likelihood partition for one hypothesis
// ----------------------------------------------------------------------------
`ifdef KDE_DEEP_BANKS
module kde_deep_partition
`else
module kde_partition
`endif
  import kde_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          part_id,
  input  logic                                bc_valid,
  input  logic [1:0]                          bc_op,
  input  logic                                bc_end,
  input  logic [TIME_WIDTH-1:0]               bc_time,
  input  logic [WORD_ADDR_WIDTH-1:0]          bc_addr,
  input  logic [COUNT_WIDTH-1:0]              bc_count,
  input  logic [HYPOTHESES*OFFSET_WIDTH-1:0]  bc_offset,
  input  logic [1:0]                          bc_part,
  input  logic [SHIFT_WIDTH-1:0]              bc_shift,
  input  logic [FLOOR_WIDTH-1:0]              bc_floor,
  output logic                                out_valid,
  output logic [TRACK_SUM_WIDTH-1:0]          out_sum,
  output logic                                out_rvalid,
  output logic [DATA_WIDTH-1:0]               out_rdata,
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                               op_valid_q;
  logic [1:0]                         op_q;
  logic                               end_q;
  logic [TIME_WIDTH-1:0]              time_q;
  logic [WORD_ADDR_WIDTH-1:0]         addr_q;
  logic [COUNT_WIDTH-1:0]             count_q;
  logic [HYPOTHESES*OFFSET_WIDTH-1:0] offset_q;
  logic [1:0]                         part_q;
  logic [SHIFT_WIDTH-1:0]             shift_q;
  logic [FLOOR_WIDTH-1:0]             floor_q;
  logic [1:0]                         part_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= bc_valid;
    end
  end

  // The operation's fields are taken only with bc_valid. The kernel shift and
  // the floor stay on the free clock, so that a register write reaches the
  // datapath without waiting for the next operation.
  logic capture_clk;

  kde_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    op_q     <= bc_op;
    end_q    <= bc_end;
    time_q   <= bc_time;
    addr_q   <= bc_addr;
    count_q  <= bc_count;
    offset_q <= bc_offset;
    part_q   <= bc_part;
  end

  always_ff @(posedge clk) begin
    shift_q   <= bc_shift;
    floor_q   <= bc_floor;
    part_id_q <= part_id;
  end

  // ---------------------------------------------------------------------------
  // Photon time base
  // ---------------------------------------------------------------------------
  logic [OFFSET_WIDTH-1:0]    offset;
  logic signed [TIME_WIDTH:0] photon_base;

  assign offset      = offset_q[OFFSET_WIDTH*part_id_q +: OFFSET_WIDTH];
  assign photon_base = signed'({1'b0, time_q}) - signed'((TIME_WIDTH+1)'(offset));

  // ---------------------------------------------------------------------------
  // Datapath clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic datapath_active;

  kde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_active),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Row sequencer
  // ---------------------------------------------------------------------------
  logic                                 sequencer_busy;
  logic [BANKS-1:0]                     bank_enable;
  logic [BANKS-1:0]                     bank_write_enable;
  logic [BANKS-1:0][BANK_ROW_WIDTH-1:0] bank_row;
  logic                                 a_row;
  logic                                 a_first;
  logic                                 a_last;
  logic                                 a_end;
  logic                                 a_read;
  logic [1:0]                           a_word_low;
  logic [LANES-1:0]                     a_mask;
  logic signed [TIME_WIDTH:0]           a_base;

  kde_row_sequencer u_row_sequencer (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (rst_n),
    .op_valid          (op_valid_q),
    .op                (op_q),
    .part_match        (part_q == part_id_q),
    .track_end         (end_q),
    .word_addr         (addr_q),
    .count             (count_q),
    .base              (photon_base),
    .busy              (sequencer_busy),
    .bank_enable       (bank_enable),
    .bank_write_enable (bank_write_enable),
    .bank_row          (bank_row),
    .row_valid         (a_row),
    .row_first         (a_first),
    .row_last          (a_last),
    .row_end           (a_end),
    .row_read          (a_read),
    .row_word_low      (a_word_low),
    .row_mask          (a_mask),
    .row_base          (a_base)
  );

  // ---------------------------------------------------------------------------
  // Support-point banks
  // ---------------------------------------------------------------------------
`ifdef KDE_DEEP_BANKS
  `define KDE_BANK_WRAPPER kde_sram_1p1024x32
`else
  `define KDE_BANK_WRAPPER kde_sram_1p512x32
`endif

  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_rdata;
  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_data_q;

  `KDE_BANK_WRAPPER u_bank_0 (
    .clk          (gated_clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write_enable[0]),
    .addr         (bank_row[0]),
    .wdata        (offset_q[DATA_WIDTH-1:0]),
    .rdata        (bank_rdata[0])
  );

  `KDE_BANK_WRAPPER u_bank_1 (
    .clk          (gated_clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write_enable[1]),
    .addr         (bank_row[1]),
    .wdata        (offset_q[DATA_WIDTH-1:0]),
    .rdata        (bank_rdata[1])
  );

  `KDE_BANK_WRAPPER u_bank_2 (
    .clk          (gated_clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write_enable[2]),
    .addr         (bank_row[2]),
    .wdata        (offset_q[DATA_WIDTH-1:0]),
    .rdata        (bank_rdata[2])
  );

  `KDE_BANK_WRAPPER u_bank_3 (
    .clk          (gated_clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write_enable[3]),
    .addr         (bank_row[3]),
    .wdata        (offset_q[DATA_WIDTH-1:0]),
    .rdata        (bank_rdata[3])
  );

  always_ff @(posedge gated_clk) begin
    bank_data_q <= bank_rdata;
  end

  // ---------------------------------------------------------------------------
  // Row stage at the bank data
  // ---------------------------------------------------------------------------
  logic                       b_row;
  logic                       b_first;
  logic                       b_last;
  logic                       b_end;
  logic                       b_read;
  logic [1:0]                 b_word_low;
  logic [LANES-1:0]           b_mask;
  logic signed [TIME_WIDTH:0] b_base;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_row   <= 1'b0;
      b_first <= 1'b0;
      b_last  <= 1'b0;
      b_end   <= 1'b0;
      b_read  <= 1'b0;
    end else begin
      b_row   <= a_row;
      b_first <= a_first;
      b_last  <= a_last;
      b_end   <= a_end;
      b_read  <= a_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_word_low <= a_word_low;
    b_mask     <= a_mask;
    b_base     <= a_base;
  end

  // ---------------------------------------------------------------------------
  // Bank read data
  // ---------------------------------------------------------------------------
  logic                  rvalid_q;
  logic [DATA_WIDTH-1:0] rdata_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      rvalid_q <= b_read;
      if (b_read) begin
        rdata_q <= bank_data_q[b_word_low];
      end else begin
        rdata_q <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word slots
  // ---------------------------------------------------------------------------
  logic [LANES/2-1:0][DATA_WIDTH-1:0] slot_word;

  if (LANES == 2 * BANKS) begin : g_direct
    assign slot_word = bank_data_q;
  end else begin : g_rotate
    // Fewer slots than banks, so slot p takes word p of the row
    always_comb begin
      for (int p = 0; p < LANES / 2; p++) begin
        slot_word[p] = bank_data_q[b_word_low + 2'(p)];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Kernel lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][KERNEL_WIDTH-1:0] kernel;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kde_lane u_lane (
      .clk         (gated_clk),
      .point_valid (b_mask[lane]),
      .base        (b_base),
      .point       (slot_word[lane/2][TIME_WIDTH*(lane%2) +: TIME_WIDTH]),
      .shift       (shift_q),
      .kernel      (kernel[lane])
    );
  end

  // Row flags beside the three lane stages and the adder tree
  localparam int ROW_DELAY = 4;

  logic [ROW_DELAY-1:0][3:0] row_flags_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_flags_q <= '0;
    end else begin
      row_flags_q <= {row_flags_q[ROW_DELAY-2:0], {b_row, b_first, b_last, b_end}};
    end
  end

  // ---------------------------------------------------------------------------
  // Adder tree, photon accumulator, log, track accumulator
  // ---------------------------------------------------------------------------
  logic [ROW_SUM_WIDTH-1:0] row_sum;
  logic                     photon_valid;
  logic                     photon_end;
  logic [SUM_WIDTH-1:0]     photon_sum;
  logic                     log_active;
  logic                     log_valid;
  logic                     log_end;
  logic [LOG_WIDTH-1:0]     log_value;
  logic                     sum_valid;
  logic [TRACK_SUM_WIDTH-1:0] sum;

  kde_adder_tree u_adder_tree (
    .clk     (gated_clk),
    .kernels (kernel),
    .row_sum (row_sum)
  );

  kde_photon_accumulator u_photon_accumulator (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .row_valid    (row_flags_q[ROW_DELAY-1][3]),
    .row_first    (row_flags_q[ROW_DELAY-1][2]),
    .row_last     (row_flags_q[ROW_DELAY-1][1]),
    .row_end      (row_flags_q[ROW_DELAY-1][0]),
    .row_sum      (row_sum),
    .floor_value  (floor_q),
    .photon_valid (photon_valid),
    .photon_end   (photon_end),
    .photon_sum   (photon_sum)
  );

  kde_log_unit u_log_unit (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (photon_valid),
    .in_end    (photon_end),
    .sum       (photon_sum),
    .active    (log_active),
    .log_valid (log_valid),
    .log_end   (log_end),
    .log_value (log_value)
  );

  kde_track_accumulator u_track_accumulator (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .log_valid (log_valid),
    .log_end   (log_end),
    .log_value (log_value),
    .sum_valid (sum_valid),
    .sum       (sum)
  );

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------
  logic row_flags_active;

  always_comb begin
    row_flags_active = 1'b0;
    for (int k = 0; k < ROW_DELAY; k++) begin
      row_flags_active = row_flags_active | row_flags_q[k][3] | row_flags_q[k][0];
    end
  end

  assign datapath_active = op_valid_q
                         | sequencer_busy
                         | a_row | a_end | a_read
                         | b_row | b_end | b_read
                         | row_flags_active
                         | photon_valid | photon_end
                         | log_active
                         | sum_valid
                         | rvalid_q;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign out_valid  = sum_valid;
  assign out_sum    = sum;
  assign out_rvalid = rvalid_q;
  assign out_rdata  = rdata_q;

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule

`undef KDE_BANK_WRAPPER
