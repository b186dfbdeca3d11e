// ----------------------------------------------------------------------------
// kde_phy_capture.sv : PHY word capture and FIFO write control
// ----------------------------------------------------------------------------
module kde_phy_capture
  import kde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_running,
  input  logic                  rx_enable_request,
  output logic                  rx_enable,
  input  logic [DATA_WIDTH-1:0] rx_data,
  input  logic                  rx_valid,
  input  logic                  rx_error,
  input  logic                  fifo_full,
  output logic                  flush,
  output logic                  push,
  output logic [DATA_WIDTH-1:0] push_data,
  output logic [15:0]           dropped_gray
);

  typedef enum logic {
    SKIP   = 1'b0,
    NORMAL = 1'b1
  } write_state_e;

  localparam logic [DATA_WIDTH-1:0] LOSS_MARKER = {TYPE_LOSS, {(DATA_WIDTH-2){1'b0}}};

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------
  logic [DATA_WIDTH-1:0] word_q;
  logic                  word_valid_q;
  logic                  word_error_q;

  always_ff @(posedge clk) begin
    word_q <= rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_error_q <= 1'b0;
    end else begin
      word_valid_q <= rx_valid;
      word_error_q <= rx_error;
    end
  end

  // --------------------------------------------------------------------------
  // Control from the core domain
  // --------------------------------------------------------------------------
  logic core_running_sync;
  logic enable_sync;
  logic rx_enable_q;

  kde_sync u_core_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_running_sync)
  );

  kde_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_enable_request),
    .q     (enable_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable_q <= 1'b0;
    end else begin
      rx_enable_q <= enable_sync;
    end
  end

  assign rx_enable = rx_enable_q;
  assign flush     = !core_running_sync;

  // --------------------------------------------------------------------------
  // Write state machine
  // --------------------------------------------------------------------------
  write_state_e state_q;
  write_state_e state_next;
  logic         pending_q;
  logic         pending_next;
  logic         store_word;
  logic         write_marker;
  logic         discard;
  logic         word_is_header;

  assign word_is_header = word_q[31:30] == TYPE_HEADER0;

  always_comb begin
    state_next   = state_q;
    pending_next = pending_q;
    store_word   = 1'b0;
    write_marker = 1'b0;

    if (flush) begin
      state_next   = SKIP;
      pending_next = 1'b0;
    end else if (pending_q) begin
      write_marker = !fifo_full;
      pending_next = fifo_full;
    end else if (word_valid_q) begin
      if (state_q == NORMAL) begin
        if (word_error_q || fifo_full) begin
          state_next   = SKIP;
          pending_next = 1'b1;
        end else begin
          store_word = 1'b1;
        end
      end else if (word_is_header && !word_error_q && !fifo_full) begin
        state_next = NORMAL;
        store_word = 1'b1;
      end
    end
  end

  assign discard = word_valid_q && !store_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= SKIP;
      pending_q <= 1'b0;
    end else begin
      state_q   <= state_next;
      pending_q <= pending_next;
    end
  end

  assign push      = store_word || write_marker;
  assign push_data = write_marker ? LOSS_MARKER : word_q;

  // --------------------------------------------------------------------------
  // Dropped word count
  // --------------------------------------------------------------------------
  logic [15:0] dropped_q;
  logic [15:0] dropped_gray_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else if (discard && dropped_q != '1) begin
      dropped_q <= dropped_q + 16'd1;
    end
  end

  // Gray copy for the core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_gray_q <= '0;
    end else begin
      dropped_gray_q <= dropped_q ^ (dropped_q >> 1);
    end
  end

  assign dropped_gray = dropped_gray_q;

endmodule
