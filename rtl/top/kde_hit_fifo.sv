// ----------------------------------------------------------------------------
// kde_hit_fifo.sv : two-clock hit FIFO on the 2P macro
// ----------------------------------------------------------------------------
module kde_hit_fifo
  import kde_pkg::*;
(
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  flush,
  input  logic                  push,
  input  logic [DATA_WIDTH-1:0] push_data,
  output logic                  full,
  input  logic [15:0]           dropped_gray,
  output logic                  rd_running,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_enable,
  input  logic [7:0]            rd_addr,
  output logic [DATA_WIDTH-1:0] rd_data,
  input  logic [8:0]            commit_ptr,
  output logic [8:0]            wr_ptr,
  output logic                  wr_side_reset,
  output logic [15:0]           dropped_count
);

  localparam int ADDR_WIDTH    = 8;
  localparam int PTR_WIDTH     = ADDR_WIDTH + 1;
  localparam int DROPPED_WIDTH = 16;

  // Three stages, one more than the reset indications. A pointer torn by the
  // other side's asynchronous reset then arrives after the flag that masks it.
  localparam int PTR_STAGES = 3;

  localparam logic [PTR_WIDTH-1:0] FULL_DISTANCE = {1'b1, {ADDR_WIDTH{1'b0}}};

  // ==========================================================================
  // Write side (wr_clk)
  // ==========================================================================
  logic                  wr_enable_q;
  logic [ADDR_WIDTH-1:0] wr_addr_q;
  logic [DATA_WIDTH-1:0] wr_data_q;
  logic [PTR_WIDTH-1:0]  wr_ptr_q;
  logic [PTR_WIDTH-1:0]  wr_gray_q;

  // Out of reset, for the read side
  logic wr_running_q;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_running_q <= 1'b0;
    end else begin
      wr_running_q <= 1'b1;
    end
  end

  // Write pointer and enable
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_enable_q <= 1'b0;
      wr_ptr_q    <= '0;
    end else begin
      wr_enable_q <= push;
      if (flush) begin
        wr_ptr_q <= '0;
      end else if (push) begin
        wr_ptr_q <= wr_ptr_q + 1'b1;
      end
    end
  end

  // Macro address and data, not reset
  always_ff @(posedge wr_clk) begin
    wr_addr_q <= wr_ptr_q[ADDR_WIDTH-1:0];
    wr_data_q <= push_data;
  end

  // The Gray copy is taken one cycle late, in step with the macro write. A
  // word is therefore stored before the read side can see it.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray_q <= '0;
    end else begin
      wr_gray_q <= wr_ptr_q ^ (wr_ptr_q >> 1);
    end
  end

  // Committed read pointer
  logic [PTR_WIDTH-1:0] commit_gray_q;
  logic [PTR_WIDTH-1:0] commit_gray_sync;
  logic [PTR_WIDTH-1:0] commit_binary;
  logic [PTR_WIDTH-1:0] rd_ptr_q;

  for (genvar i = 0; i < PTR_WIDTH; i++) begin : g_commit_sync
    kde_sync #(
      .STAGES (PTR_STAGES)
    ) u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (commit_gray_q[i]),
      .q     (commit_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < PTR_WIDTH; i++) begin
      commit_binary[i] = ^(commit_gray_sync >> i);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_ptr_q <= '0;
    end else if (flush) begin
      rd_ptr_q <= '0;
    end else begin
      rd_ptr_q <= commit_binary;
    end
  end

  assign full = (wr_ptr_q ^ rd_ptr_q) == FULL_DISTANCE;

  // ==========================================================================
  // Macro
  // ==========================================================================
  kde_sram_2p256x32 u_ram (
    .wr_clk    (wr_clk),
    .wr_enable (wr_enable_q),
    .wr_addr   (wr_addr_q),
    .wr_data   (wr_data_q),
    .rd_clk    (rd_clk),
    .rd_enable (rd_enable),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  // ==========================================================================
  // Read side (rd_clk)
  // ==========================================================================

  // Out of reset, for the write side
  logic rd_running_q;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_running_q <= 1'b0;
    end else begin
      rd_running_q <= 1'b1;
    end
  end

  assign rd_running = rd_running_q;

  // Write side in reset
  logic wr_running_sync;

  kde_sync u_wr_running_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_running_q),
    .q     (wr_running_sync)
  );

  assign wr_side_reset = !wr_running_sync;

  // Committed pointer, Gray copy
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      commit_gray_q <= '0;
    end else begin
      commit_gray_q <= commit_ptr ^ (commit_ptr >> 1);
    end
  end

  // Write pointer
  logic [PTR_WIDTH-1:0] wr_gray_sync;
  logic [PTR_WIDTH-1:0] wr_binary;
  logic [PTR_WIDTH-1:0] wr_ptr_sync_q;

  for (genvar i = 0; i < PTR_WIDTH; i++) begin : g_wr_sync
    kde_sync #(
      .STAGES (PTR_STAGES)
    ) u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_q[i]),
      .q     (wr_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < PTR_WIDTH; i++) begin
      wr_binary[i] = ^(wr_gray_sync >> i);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_ptr_sync_q <= '0;
    end else if (wr_side_reset) begin
      wr_ptr_sync_q <= '0;
    end else begin
      wr_ptr_sync_q <= wr_binary;
    end
  end

  assign wr_ptr = wr_ptr_sync_q;

  // Dropped word count
  logic [DROPPED_WIDTH-1:0] dropped_gray_sync;
  logic [DROPPED_WIDTH-1:0] dropped_binary;
  logic [DROPPED_WIDTH-1:0] dropped_count_q;

  for (genvar i = 0; i < DROPPED_WIDTH; i++) begin : g_dropped_sync
    kde_sync #(
      .STAGES (PTR_STAGES)
    ) u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (dropped_gray[i]),
      .q     (dropped_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < DROPPED_WIDTH; i++) begin
      dropped_binary[i] = ^(dropped_gray_sync >> i);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      dropped_count_q <= '0;
    end else if (wr_side_reset) begin
      dropped_count_q <= '0;
    end else begin
      dropped_count_q <= dropped_binary;
    end
  end

  assign dropped_count = dropped_count_q;

endmodule
