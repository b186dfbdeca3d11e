// ----------------------------------------------------------------------------
// kde_pkg.sv : constants common to the engine units
// ----------------------------------------------------------------------------
package kde_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES        = 8;
  localparam int RESULT_DEPTH = 4;
  localparam int BANKS        = 4;
  localparam int HYPOTHESES   = 4;

  // ---------------------------------------------------------------------------
  // Bank depth
  // ---------------------------------------------------------------------------
  // The deep-bank derivative is elaborated with KDE_DEEP_BANKS defined: its
  // banks hold 1,024 rows, so a hypothesis holds 4,096 words instead of 2,048.
`ifdef KDE_DEEP_BANKS
  localparam int BANK_ROW_WIDTH = 10;
`else
  localparam int BANK_ROW_WIDTH = 9;
`endif
  localparam bit DEEP_BANKS     = BANK_ROW_WIDTH > 9;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------
  localparam int TIME_WIDTH      = 16;
  localparam int OFFSET_WIDTH    = 14;
  localparam int WORD_ADDR_WIDTH = BANK_ROW_WIDTH + $clog2(BANKS);
  localparam int COUNT_WIDTH     = 8;
  localparam int SHIFT_WIDTH     = 4;
  localparam int FLOOR_WIDTH     = 16;
  localparam int KERNEL_WIDTH    = 16;
  localparam int SUM_WIDTH       = 24;
  localparam int TRACK_SUM_WIDTH = 21;        // 255 photons of L <= 6,141 stay below 2^21
  localparam int LOG_WIDTH       = 13;
  localparam int TRACK_WIDTH     = 8;
  localparam int DATA_WIDTH      = 32;
  localparam int ROW_SUM_WIDTH   = KERNEL_WIDTH + $clog2(LANES);

  // Result word without the zero bits of the T[r0] and margin fields
  localparam int RESULT_WIDTH    = TRACK_WIDTH + 1 + 2 * HYPOTHESES + 2 * TRACK_SUM_WIDTH;

  // ---------------------------------------------------------------------------
  // Broadcast operations
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_PHOTON     = 2'd0;
  localparam logic [1:0] OP_BANK_WRITE = 2'd1;
  localparam logic [1:0] OP_BANK_READ  = 2'd2;
  localparam logic [1:0] OP_END_ONLY   = 2'd3;

  // ---------------------------------------------------------------------------
  // Word types, bits [31:30]
  // ---------------------------------------------------------------------------
  localparam logic [1:0] TYPE_HIT      = 2'b00;
  localparam logic [1:0] TYPE_LOSS     = 2'b01;
  localparam logic [1:0] TYPE_HEADER0  = 2'b10;
  localparam logic [1:0] TYPE_HEADER12 = 2'b11;

  // ---------------------------------------------------------------------------
  // Pixel-map entry
  // ---------------------------------------------------------------------------
  // Start word in bits [10:0], its bit 11 in bit 19 (derivative), count in [18:11]
  function automatic logic [WORD_ADDR_WIDTH-1:0] entry_start(logic [DATA_WIDTH-1:0] entry);
    return WORD_ADDR_WIDTH'({entry[19], entry[10:0]});
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] entry_count(logic [DATA_WIDTH-1:0] entry);
    return entry[18:11];
  endfunction

endpackage
