// ----------------------------------------------------------------------------
// kde_row_sequencer.sv : bank rows and lane masks for each cycle
// ----------------------------------------------------------------------------
module kde_row_sequencer
  import kde_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 gated_clk,
  input  logic                                 rst_n,
  input  logic                                 op_valid,
  input  logic [1:0]                           op,
  input  logic                                 part_match,
  input  logic                                 track_end,
  input  logic [WORD_ADDR_WIDTH-1:0]           word_addr,
  input  logic [COUNT_WIDTH-1:0]               count,
  input  logic signed [TIME_WIDTH:0]           base,
  output logic                                 busy,
  output logic [BANKS-1:0]                     bank_enable,
  output logic [BANKS-1:0]                     bank_write_enable,
  output logic [BANKS-1:0][BANK_ROW_WIDTH-1:0] bank_row,
  output logic                                 row_valid,
  output logic                                 row_first,
  output logic                                 row_last,
  output logic                                 row_end,
  output logic                                 row_read,
  output logic [1:0]                           row_word_low,
  output logic [LANES-1:0]                     row_mask,
  output logic signed [TIME_WIDTH:0]           row_base
);

  localparam int WORDS_PER_ROW = LANES / 2;

  // ---------------------------------------------------------------------------
  // Current row
  // ---------------------------------------------------------------------------
  logic                              busy_q;
  logic                              follow_q;
  logic [WORD_ADDR_WIDTH-1:0]        next_word_q;
  logic [COUNT_WIDTH-1:0]            next_left_q;
  logic signed [TIME_WIDTH:0]        next_base_q;
  logic                              next_end_q;
  logic                              photon_row;
  logic                              last_row;
  logic [WORD_ADDR_WIDTH-1:0]        current_word;
  logic [COUNT_WIDTH-1:0]            current_left;
  logic signed [TIME_WIDTH:0]        current_base;
  logic                              current_end;

  assign photon_row   = busy_q || (op_valid && op == OP_PHOTON);
  assign current_word = follow_q ? next_word_q : word_addr;
  assign current_left = follow_q ? next_left_q : count;
  assign current_base = follow_q ? next_base_q : base;
  assign current_end  = follow_q ? next_end_q : track_end;
  assign last_row     = current_left <= COUNT_WIDTH'(LANES);

  // ---------------------------------------------------------------------------
  // Row state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= photon_row && !last_row;
    end
  end

  // Unreset copy of busy_q that steers the bank address, so that a reset
  // never reaches the address pins of the banks
  always_ff @(posedge clk) begin
    follow_q <= photon_row && !last_row;
  end

  always_ff @(posedge gated_clk) begin
    next_word_q <= current_word + WORD_ADDR_WIDTH'(WORDS_PER_ROW);
    next_left_q <= current_left - COUNT_WIDTH'(LANES);
    next_base_q <= current_base;
    next_end_q  <= current_end;
  end

  // ---------------------------------------------------------------------------
  // Bank addresses and enables
  // ---------------------------------------------------------------------------
  logic             access;
  logic [BANKS-1:0] access_select;
  logic [BANKS-1:0] needed;

  assign access = op_valid && part_match && (op == OP_BANK_WRITE || op == OP_BANK_READ);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] position;
      position             = 2'(b) - current_word[1:0];
      bank_row[b]          = current_word[WORD_ADDR_WIDTH-1:2] + BANK_ROW_WIDTH'(2'(b) < current_word[1:0]);
      needed[b]            = {1'b0, position} < 3'(WORDS_PER_ROW) && COUNT_WIDTH'({position, 1'b0}) < current_left;
      access_select[b]     = access && word_addr[1:0] == 2'(b);
      bank_enable[b]       = (photon_row && needed[b]) || access_select[b];
      bank_write_enable[b] = access_select[b] && op == OP_BANK_WRITE;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane masks
  // ---------------------------------------------------------------------------
  // With four words in a row, lanes 2b and 2b+1 read bank b wherever its word
  // falls in the row. With fewer, lanes 2p and 2p+1 read word p of the row.
  logic [LANES-1:0] mask;

  always_comb begin
    for (int p = 0; p < WORDS_PER_ROW; p++) begin
      logic [1:0] position;
      if (WORDS_PER_ROW == BANKS) begin
        position = 2'(p) - current_word[1:0];
      end else begin
        position = 2'(p);
      end
      mask[2*p]   = photon_row && COUNT_WIDTH'({position, 1'b0}) < current_left;
      mask[2*p+1] = photon_row && COUNT_WIDTH'({position, 1'b1}) < current_left;
    end
  end

  // ---------------------------------------------------------------------------
  // Row register
  // ---------------------------------------------------------------------------
  logic                       row_valid_q;
  logic                       row_first_q;
  logic                       row_last_q;
  logic                       row_end_q;
  logic                       row_read_q;
  logic [1:0]                 row_word_low_q;
  logic [LANES-1:0]           row_mask_q;
  logic signed [TIME_WIDTH:0] row_base_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_first_q <= 1'b0;
      row_last_q  <= 1'b0;
      row_end_q   <= 1'b0;
      row_read_q  <= 1'b0;
    end else begin
      row_valid_q <= photon_row;
      row_first_q <= photon_row && !busy_q;
      row_last_q  <= photon_row && last_row;
      row_end_q   <= (photon_row && last_row && current_end) || (op_valid && op == OP_END_ONLY);
      row_read_q  <= access && op == OP_BANK_READ;
    end
  end

  always_ff @(posedge gated_clk) begin
    row_word_low_q <= current_word[1:0];
    row_mask_q     <= mask;
    row_base_q     <= current_base;
  end

  // A new operation must wait for the last row of the photon before it.
  // The check is off during reset, when the flops may still hold their
  // power-up values at the first edge.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(op_valid && busy_q));
    end
  end

  assign busy         = busy_q;
  assign row_valid    = row_valid_q;
  assign row_first    = row_first_q;
  assign row_last     = row_last_q;
  assign row_end      = row_end_q;
  assign row_read     = row_read_q;
  assign row_word_low = row_word_low_q;
  assign row_mask     = row_mask_q;
  assign row_base     = row_base_q;

endmodule
