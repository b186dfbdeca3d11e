// ----------------------------------------------------------------------------
// kde_result_queue.sv : result queue and link output register
// ----------------------------------------------------------------------------
module kde_result_queue
  import kde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    push,
  input  logic [RESULT_WIDTH-1:0] push_data,

  output logic [RESULT_WIDTH-1:0] res_data,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic                    credit_return
);

  // The output register counts as the head of the queue. With the entries
  // behind it the queue holds RESULT_DEPTH results, one for each credit.
  localparam int ENTRIES     = RESULT_DEPTH - 1;
  localparam int SLOT_WIDTH  = $clog2(ENTRIES);
  localparam int FILL_WIDTH  = $clog2(ENTRIES + 1);

  localparam logic [SLOT_WIDTH-1:0]  LAST_SLOT  = SLOT_WIDTH'(ENTRIES - 1);
  localparam logic [FILL_WIDTH-1:0]  FULL_COUNT = FILL_WIDTH'(ENTRIES);

  // --------------------------------------------------------------------------
  // Entries behind the output register
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][RESULT_WIDTH-1:0] entry_word;
  logic [SLOT_WIDTH-1:0]                 write_q;
  logic [SLOT_WIDTH-1:0]                 read_q;
  logic [FILL_WIDTH-1:0]                 count_q;
  logic                                  stored;
  logic                                  load;
  logic                                  bypass;
  logic                                  pop;
  logic                                  enqueue;

  // Load enable and pop from res_ready
  assign load    = !res_valid || res_ready;
  assign stored  = count_q != '0;
  assign pop     = load && stored;
  assign bypass  = load && !stored && push;
  assign enqueue = push && !bypass;

  // A pushed word is written at the write slot even when it bypasses the
  // entries. That slot is free or being popped, and the entry enables stay
  // off the res_ready path.
  logic [ENTRIES-1:0] entry_clk;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    kde_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_q == SLOT_WIDTH'(slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    logic [RESULT_WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[slot]) begin
      if (push && write_q == SLOT_WIDTH'(slot)) begin
        entry_q <= push_data;
      end
    end

    assign entry_word[slot] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (enqueue) begin
        write_q <= (write_q == LAST_SLOT) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == LAST_SLOT) ? '0 : read_q + 1'b1;
      end
      if (enqueue && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !enqueue) begin
        count_q <= count_q - 1'b1;
      end

      // No result without a credit
      assert (!(enqueue && !pop && count_q == FULL_COUNT));
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic                    res_valid_q;
  logic [RESULT_WIDTH-1:0] res_data_q;
  logic                    output_load;
  logic                    output_clk;

  // The gate's enable takes res_ready, as the data register's load did. It
  // also opens during reset, so that the reset meets a clock edge.
  assign output_load = load && (stored || push);

  kde_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (load) begin
      res_valid_q <= stored || push;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_q <= '0;
    end else if (output_load) begin
      res_data_q <= stored ? entry_word[read_q] : push_data;
    end
  end

  assign res_valid     = res_valid_q;
  assign res_data      = res_data_q;
  assign credit_return = res_valid_q && res_ready;

endmodule
