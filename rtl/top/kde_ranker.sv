// ----------------------------------------------------------------------------
// kde_ranker.sv : hypothesis ranking and result word
// ----------------------------------------------------------------------------
module kde_ranker
  import kde_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic [HYPOTHESES-1:0]                out_valid,
  input  logic [HYPOTHESES-1:0][TRACK_SUM_WIDTH-1:0] out_sum,

  input  logic                                 info_push,
  input  logic [TRACK_WIDTH-1:0]               info_track,
  input  logic                                 info_lost,

  output logic                                 result_push,
  output logic [RESULT_WIDTH-1:0]              result_data
);

  localparam int INDEX_WIDTH  = $clog2(HYPOTHESES);
  localparam int SLOT_WIDTH   = $clog2(RESULT_DEPTH);

  localparam logic [SLOT_WIDTH:0] INFO_FULL = (SLOT_WIDTH + 1)'(RESULT_DEPTH);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // The gates open during reset, so that the registers' reset meets a clock
  // edge as on the free clock.
  logic sum_valid_q;
  logic ranked_valid_q;
  logic sum_clk;
  logic rank_clk;
  logic info_clk;

  kde_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (out_valid[0] | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  kde_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (sum_valid_q | ranked_valid_q | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (rank_clk)
  );

  kde_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (info_push),
    .test_enable (test_enable),
    .gated_clk   (info_clk)
  );

  // --------------------------------------------------------------------------
  // Partition sums
  // --------------------------------------------------------------------------
  // The out_ buses come from as far as the last partition of the row. They
  // are registered with no logic in front to leave the wire its budget.
  logic [HYPOTHESES-1:0][TRACK_SUM_WIDTH-1:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= out_valid[0];

      // Partitions in lockstep
      assert (out_valid == '0 || out_valid == '1);
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= out_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Order
  // --------------------------------------------------------------------------
  // Bit ahead[j][i] is set when hypothesis j ranks before hypothesis i.
  // Equal sums keep the lower index first.
  logic [HYPOTHESES-1:0][HYPOTHESES-1:0]  ahead;
  logic [HYPOTHESES-1:0][INDEX_WIDTH-1:0] rank;
  logic [HYPOTHESES-1:0][INDEX_WIDTH-1:0] order;
  logic [TRACK_SUM_WIDTH-1:0]             best;
  logic [TRACK_SUM_WIDTH-1:0]             second;

  always_comb begin
    ahead = '0;
    for (int i = 0; i < HYPOTHESES; i++) begin
      for (int j = i + 1; j < HYPOTHESES; j++) begin
        ahead[i][j] = sum_q[i] >= sum_q[j];
        ahead[j][i] = !ahead[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < HYPOTHESES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < HYPOTHESES; j++) begin
        rank[i] = rank[i] + INDEX_WIDTH'(ahead[j][i]);
      end
    end
  end

  always_comb begin
    order  = '0;
    best   = '0;
    second = '0;
    for (int i = 0; i < HYPOTHESES; i++) begin
      for (int p = 0; p < HYPOTHESES; p++) begin
        if (rank[i] == INDEX_WIDTH'(p)) begin
          order[p] = order[p] | INDEX_WIDTH'(i);
        end
      end
      if (rank[i] == '0) begin
        best = best | sum_q[i];
      end
      if (rank[i] == INDEX_WIDTH'(1)) begin
        second = second | sum_q[i];
      end
    end
  end

  logic [HYPOTHESES-1:0][INDEX_WIDTH-1:0] order_q;
  logic [TRACK_SUM_WIDTH-1:0]             best_q;
  logic [TRACK_SUM_WIDTH-1:0]             second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ranked_valid_q <= 1'b0;
    end else begin
      ranked_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q  <= '0;
      best_q   <= '0;
      second_q <= '0;
    end else if (sum_valid_q) begin
      order_q  <= order;
      best_q   <= best;
      second_q <= second;
    end
  end

  // --------------------------------------------------------------------------
  // Track information queue
  // --------------------------------------------------------------------------
  logic [RESULT_DEPTH-1:0][TRACK_WIDTH-1:0] info_track_q;
  logic [RESULT_DEPTH-1:0]                  info_lost_q;
  logic [SLOT_WIDTH-1:0]                    info_write_q;
  logic [SLOT_WIDTH-1:0]                    info_read_q;
  logic [SLOT_WIDTH:0]                      info_count_q;

  always_ff @(posedge info_clk) begin
    if (info_push) begin
      info_track_q[info_write_q] <= info_track;
      info_lost_q[info_write_q]  <= info_lost;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write_q <= '0;
      info_read_q  <= '0;
      info_count_q <= '0;
    end else begin
      if (info_push) begin
        info_write_q <= info_write_q + 1'b1;
      end
      if (ranked_valid_q) begin
        info_read_q <= info_read_q + 1'b1;
      end
      if (info_push && !ranked_valid_q) begin
        info_count_q <= info_count_q + 1'b1;
      end else if (!info_push && ranked_valid_q) begin
        info_count_q <= info_count_q - 1'b1;
      end

      // One entry for each track in flight
      assert (!(info_push && !ranked_valid_q && info_count_q == INFO_FULL));
      assert (!(ranked_valid_q && info_count_q == '0));
    end
  end

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------
  // The margin subtraction gets a stage of its own, since with the queue's
  // entry select behind it the path missed the period at the slow corner.
  logic [TRACK_SUM_WIDTH-1:0] margin;
  logic                       result_valid_q;
  logic [RESULT_WIDTH-1:0]    result_q;

  assign margin = best_q - second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= ranked_valid_q;
    end
  end

  always_ff @(posedge rank_clk) begin
    if (ranked_valid_q) begin
      result_q <= {info_track_q[info_read_q],
                   info_lost_q[info_read_q],
                   order_q[0],
                   order_q[1],
                   order_q[2],
                   order_q[3],
                   best_q,
                   margin};
    end
  end

  assign result_push = result_valid_q;
  assign result_data = result_q;

endmodule
