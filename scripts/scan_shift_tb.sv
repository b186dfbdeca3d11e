// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// ----------------------------------------------------------------------------

module scan_shift_tb #(
  parameter bit ENGINE = 1'b1
);

  localparam int CHAINS = ENGINE ? 24 : 4;
  localparam int MAX_LENGTH = 4096;
  localparam time PERIOD = 40ns;

  logic                clock;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  int                  chain_length [CHAINS];
  logic [MAX_LENGTH:0] pattern [CHAINS];
  int                  mismatches [CHAINS];
  int                  failures;
  int                  cycles;
  string               lengths_file;

  // --------------------------------------------------------------------------
  // Device in test mode, every clock from the tester clock
  // --------------------------------------------------------------------------
  if (ENGINE) begin : g_engine
`ifdef KDE_DEEP_BANKS
    kde_deep_engine dut (
`else
    kde_engine dut (
`endif
      .core_clk   (clock),
      .sc_clk     (clock),
      .scan_clk   (clock),
      .core_rst_n (1'b1),
      .phy_rst_n  (1'b1),
      .sc_rst_n   (1'b1),
      .res_data   (),
      .res_valid  (),
      .res_ready  (1'b0),
      .cfg_req    (1'b0),
      .cfg_we     (1'b0),
      .cfg_addr   (16'd0),
      .cfg_wdata  (32'd0),
      .cfg_ack    (),
      .cfg_rdata  (),
      .cfg_err    (),
      .scan_en    (1'b1),
      .scan_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out),
      .lane_p     (2'b00),
      .lane_n     (2'b00)
    );
  end else begin : g_partition
`ifdef KDE_DEEP_BANKS
    kde_deep_partition dut (
`else
    kde_partition dut (
`endif
      .clk        (clock),
      .rst_n      (1'b1),
      .part_id    (2'd0),
      .bc_valid   (1'b0),
      .bc_op      (2'd0),
      .bc_end     (1'b0),
      .bc_time    (16'd0),
      .bc_addr    (11'd0),
      .bc_count   (8'd0),
      .bc_offset  (56'd0),
      .bc_part    (2'd0),
      .bc_shift   (4'd0),
      .bc_floor   (16'd0),
      .out_valid  (),
      .out_sum    (),
      .out_rvalid (),
      .out_rdata  (),
      .scan_en    (1'b1),
      .scan_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------
  initial begin
    clock = 1'b0;
    scan_in = '0;
    failures = 0;
    cycles = 0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths= file given");
    end
    foreach (chain_length[chain]) begin
      chain_length[chain] = 0;
    end
    $readmemh(lengths_file, chain_length);
    foreach (chain_length[chain]) begin
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH / 2) begin
        $fatal(1, "chain %0d: length %0d unreadable or out of range", chain, chain_length[chain]);
      end
      if (chain_length[chain] > cycles) begin
        cycles = chain_length[chain];
      end
    end

    // Every chain gets its own pseudo-random bits, so that a chain that is
    // shorter, longer or crossed with another one shows a mismatch.
    cycles = 2 * cycles + 32;
    foreach (pattern[chain]) begin
      logic [15:0] state;
      state = 16'hace1 ^ 16'(chain * 16'h1d35);
      for (int bit_index = 0; bit_index <= MAX_LENGTH; bit_index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][bit_index] = state[0];
      end
      mismatches[chain] = 0;
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Inputs change on the falling edge. After rising edge k the last flop
    // of a chain of length L holds the bit applied before edge k - L + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] - 1) begin
          if (scan_out[chain] !== pattern[chain][cycle - chain_length[chain] + 1]) begin
            mismatches[chain]++;
          end
        end
      end
      #(PERIOD / 4) clock = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d", chain, chain_length[chain],
               cycles - chain_length[chain] + 1, mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
