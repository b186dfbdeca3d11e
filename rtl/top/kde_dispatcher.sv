// ----------------------------------------------------------------------------
// kde_dispatcher.sv : hit read-ahead, pixel lookup and photon broadcast
// ----------------------------------------------------------------------------
module kde_dispatcher
  import kde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // hit FIFO read port
  output logic        fifo_rd_en,
  output logic [7:0]  fifo_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] fifo_rd_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]  fifo_wr_ptr,
  output logic [8:0]  fifo_commit_ptr,
  input  logic        wr_side_reset,
  // configuration and status
  input  logic        run,
  output logic        idle,
  output logic        track_open,
  output logic        fifo_empty,
  output logic        lost_pulse,
  // pixel-map access
  input  logic        map_req,
  input  logic        map_we,
  input  logic [9:0]  map_addr,
  input  logic [31:0] map_wdata,
  output logic        map_done,
  output logic [31:0] map_rdata,
  // bank access
  input  logic        bank_req,
  input  logic        bank_we,
  input  logic [1:0]  bank_part,
  input  logic [WORD_ADDR_WIDTH-1:0] bank_word,
  input  logic [31:0] bank_wdata,
  // broadcast bus
  output logic        bc_valid,
  output logic [1:0]  bc_op,
  output logic        bc_end,
  output logic [15:0] bc_time,
  output logic [WORD_ADDR_WIDTH-1:0] bc_addr,
  output logic [7:0]  bc_count,
  output logic [55:0] bc_offset,
  output logic [1:0]  bc_part,
  // track results
  input  logic        sum_valid,
  output logic        info_push,
  output logic [7:0]  info_track,
  output logic        info_lost,
  input  logic        credit_return
);

  // Rows of a photon beyond its first
  localparam int EXTRA_WIDTH  = $clog2((255 - 1) / LANES + 1);
  localparam int CREDIT_WIDTH = $clog2(RESULT_DEPTH + 1);

  typedef enum logic [1:0] {
    TRACK_IDLE    = 2'd0,
    TRACK_HEADER1 = 2'd1,
    TRACK_HEADER2 = 2'd2,
    TRACK_HITS    = 2'd3
  } track_state_t;

  function automatic logic [EXTRA_WIDTH-1:0] extra_rows(input logic [COUNT_WIDTH-1:0] count);
    logic [COUNT_WIDTH-1:0] below;
    below = count - COUNT_WIDTH'(1);
    if (count == '0) begin
      return '0;
    end
    return EXTRA_WIDTH'(below / COUNT_WIDTH'(LANES));
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [8:0]                   read_pointer_q;
  logic [8:0]                   commit_pointer_q;
  logic                         fetch_valid_q;
  logic                         retry_pending_q;

  logic                         parse_valid_q;
  logic [1:0]                   parse_type_q;
  logic [27:0]                  parse_data_q;
  logic                         parse_macro_q;

  track_state_t                 track_state_q;
  logic [7:0]                   hits_left_q;
  logic [7:0]                   track_q;
  logic [1:0]                   angle_q;
  logic                         angle_macro_q;
  logic [55:0]                  offset_q;
  logic                         loss_pending_q;
  logic [CREDIT_WIDTH-1:0]      credit_q;
  logic [CREDIT_WIDTH-1:0]      sums_pending_q;

  logic [31:0]                  map_data_q [2];
  logic                         lookup_wait_q;
  logic                         lookup_end_only_q;
  logic                         lookup_end_q;
  logic [15:0]                  lookup_time_q;
  logic                         lookup_macro_q;

  logic [WORD_ADDR_WIDTH-1:0]   hold_addr_q;
  logic [7:0]                   hold_count_q;
  logic                         bus_valid_q;
  logic [1:0]                   bus_op_q;
  logic                         bus_end_q;
  logic [15:0]                  bus_time_q;
  logic [1:0]                   bus_part_q;
  logic                         bus_from_hold_q;
  logic [1:0]                   bus_from_map_q;
  logic [EXTRA_WIDTH-1:0]       busy_q;

  logic                         map_select_q;
  logic [1:0]                   map_enable_q;
  logic [1:0]                   map_write_q;
  logic [8:0]                   map_row_q;
  logic [31:0]                  map_wdata_q;
  logic                         map_access_q;
  logic                         map_done_q;
  logic [2:0]                   map_macro_q;

  logic                         info_push_q;
  logic [7:0]                   info_track_q;
  logic                         info_lost_q;
  logic                         lost_pulse_q;
  logic                         idle_q;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Each gate opens in the cycles in which its registers may load. The
  // enables come from registers on the free clock. The registers keep their
  // own load conditions, since scan_mode opens every gate while the core
  // clock runs. A gate in front of registers with a reset also opens during
  // the reset, so that the reset meets a clock edge, as it does on the free
  // clock; a simulation that starts with the reset low sees no falling edge.
  logic [1:0] map_read_q;
  logic       parse_stage_enable;
  logic       offset_enable;
  logic [1:0] map_data_clk;
  logic       map_access_clk;
  logic       parse_stage_clk;
  logic       offset_clk;

  assign parse_stage_enable = fetch_valid_q | parse_valid_q | loss_pending_q | lookup_wait_q | bank_req | !rst_n;
  assign offset_enable      = (parse_valid_q & ((track_state_q == TRACK_HEADER1) | (track_state_q == TRACK_HEADER2)))
                            | (bank_req & bank_we);

  kde_clock_gate u_map_data_gate_0 (
    .clk         (clk),
    .enable      (map_read_q[0]),
    .test_enable (test_enable),
    .gated_clk   (map_data_clk[0])
  );

  kde_clock_gate u_map_data_gate_1 (
    .clk         (clk),
    .enable      (map_read_q[1]),
    .test_enable (test_enable),
    .gated_clk   (map_data_clk[1])
  );

  kde_clock_gate u_map_access_gate (
    .clk         (clk),
    .enable      (map_req),
    .test_enable (test_enable),
    .gated_clk   (map_access_clk)
  );

  kde_clock_gate u_parse_stage_gate (
    .clk         (clk),
    .enable      (parse_stage_enable),
    .test_enable (test_enable),
    .gated_clk   (parse_stage_clk)
  );

  kde_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_enable),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  // ---------------------------------------------------------------------------
  // Broadcast bus
  // ---------------------------------------------------------------------------
  logic [WORD_ADDR_WIDTH-1:0] lookup_addr;
  logic [7:0]                 lookup_count;

  assign lookup_addr  = lookup_macro_q ? entry_start(map_data_q[1]) : entry_start(map_data_q[0]);
  assign lookup_count = lookup_macro_q ? entry_count(map_data_q[1]) : entry_count(map_data_q[0]);

  // One-hot select, all zero while the bus is quiet or carries an end-only descriptor
  assign bc_addr = ({WORD_ADDR_WIDTH{bus_from_hold_q}} & hold_addr_q)
                 | ({WORD_ADDR_WIDTH{bus_from_map_q[0]}} & entry_start(map_data_q[0]))
                 | ({WORD_ADDR_WIDTH{bus_from_map_q[1]}} & entry_start(map_data_q[1]));
  assign bc_count = ({8{bus_from_hold_q}} & hold_count_q)
                  | ({8{bus_from_map_q[0]}} & entry_count(map_data_q[0]))
                  | ({8{bus_from_map_q[1]}} & entry_count(map_data_q[1]));

  assign bc_valid  = bus_valid_q;
  assign bc_op     = bus_op_q;
  assign bc_end    = bus_end_q;
  assign bc_time   = bus_time_q;
  assign bc_part   = bus_part_q;
  assign bc_offset = offset_q;

  // ---------------------------------------------------------------------------
  // Slot distance
  // ---------------------------------------------------------------------------
  // Distance from the nominal slot of the word at the parse stage (the next
  // cycle) to the first free cycle of the bus: 0, 1, exactly 2, or more. Row
  // counts are compared with constants because this feeds the FIFO address.
  logic                   lookup_rows_one;
  logic                   lookup_rows_two;
  logic                   bus_rows_one;
  logic                   bus_rows_two;
  logic                   bus_rows_three;
  logic                   slot_now;
  logic                   slot_next;
  logic                   slot_second;
  logic [EXTRA_WIDTH-1:0] busy_next;

  assign lookup_rows_one = lookup_end_only_q | (lookup_count <= COUNT_WIDTH'(LANES));
  assign lookup_rows_two = ~lookup_rows_one & (lookup_count <= COUNT_WIDTH'(2 * LANES));
  assign bus_rows_one    = (bus_op_q != OP_PHOTON) | (bc_count <= COUNT_WIDTH'(LANES));
  assign bus_rows_two    = ~bus_rows_one & (bc_count <= COUNT_WIDTH'(2 * LANES));
  assign bus_rows_three  = ~bus_rows_one & ~bus_rows_two & (bc_count <= COUNT_WIDTH'(3 * LANES));

  always_comb begin
    if (lookup_wait_q) begin
      slot_now    = 1'b0;
      slot_next   = lookup_rows_one;
      slot_second = lookup_rows_two;
    end else if (bus_valid_q) begin
      slot_now    = bus_rows_one;
      slot_next   = bus_rows_two;
      slot_second = bus_rows_three;
    end else begin
      slot_now    = busy_q <= EXTRA_WIDTH'(1);
      slot_next   = busy_q == EXTRA_WIDTH'(2);
      slot_second = busy_q == EXTRA_WIDTH'(3);
    end
  end

  // Rows still blocked after this cycle
  always_comb begin
    if (bus_valid_q && bus_op_q == OP_PHOTON) begin
      busy_next = extra_rows(bc_count);
    end else if (busy_q != '0) begin
      busy_next = busy_q - EXTRA_WIDTH'(1);
    end else begin
      busy_next = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Parse stage decision
  // ---------------------------------------------------------------------------
  logic         parse_present;
  logic         parse_virtual;
  logic         start_allowed;
  logic         word_expected;
  logic         word_accept;
  logic         word_reject;
  logic         slot_block;
  logic         slot_reject;
  logic         reread_now;
  logic         descriptor;
  logic         descriptor_end_only;
  logic         descriptor_end;
  logic         descriptor_lost;
  logic         descriptor_now;
  logic         descriptor_wait;
  logic         track_close;
  logic         track_start;
  logic         header1_load;
  logic         header2_load;
  logic         hit_taken;
  track_state_t track_state_next;

  // A pending loss closes the track as if a loss marker stood at the parse stage
  assign parse_present = (parse_valid_q & ~wr_side_reset) | loss_pending_q;
  assign parse_virtual = loss_pending_q;
  assign start_allowed = run & (credit_q != '0);

  always_comb begin
    unique case (track_state_q)
      TRACK_HEADER1: word_expected = parse_type_q == TYPE_HEADER12;
      TRACK_HEADER2: word_expected = parse_type_q == TYPE_HEADER12;
      TRACK_HITS:    word_expected = parse_type_q == TYPE_HIT;
      default:       word_expected = 1'b0;
    endcase
  end

  always_comb begin
    word_accept         = 1'b0;
    word_reject         = 1'b0;
    descriptor          = 1'b0;
    descriptor_end_only = 1'b0;
    descriptor_end      = 1'b0;
    descriptor_lost     = 1'b0;
    track_start         = 1'b0;
    header1_load        = 1'b0;
    header2_load        = 1'b0;
    hit_taken           = 1'b0;
    slot_block          = 1'b0;
    track_state_next    = track_state_q;

    if (parse_present) begin
      if (track_state_q == TRACK_IDLE) begin
        // Between tracks a word is taken only while a new track could start
        if (!parse_virtual) begin
          word_accept = start_allowed;
          word_reject = !start_allowed;
          track_start = start_allowed && parse_type_q == TYPE_HEADER0;
        end
      end else if (word_expected && !parse_virtual) begin
        word_accept = 1'b1;
        unique case (track_state_q)
          TRACK_HEADER1: begin
            header1_load     = 1'b1;
            track_state_next = TRACK_HEADER2;
          end
          TRACK_HEADER2: begin
            header2_load = 1'b1;
            if (hits_left_q == '0) begin
              descriptor          = 1'b1;
              descriptor_end_only = 1'b1;
              descriptor_end      = 1'b1;
              track_state_next    = TRACK_IDLE;
            end else begin
              track_state_next = TRACK_HITS;
            end
          end
          default: begin
            descriptor     = 1'b1;
            descriptor_end = hits_left_q == 8'd1;
            hit_taken      = 1'b1;
            if (hits_left_q == 8'd1) begin
              track_state_next = TRACK_IDLE;
            end
          end
        endcase
      end else begin
        // Loss marker, early header or misplaced word: close the track as lost
        descriptor          = 1'b1;
        descriptor_end_only = 1'b1;
        descriptor_end      = 1'b1;
        descriptor_lost     = 1'b1;
        track_state_next    = TRACK_IDLE;
        if (!parse_virtual && parse_type_q == TYPE_HEADER0) begin
          word_accept = start_allowed;
          word_reject = !start_allowed;
          track_start = start_allowed;
        end else begin
          word_accept = !parse_virtual;
        end
      end
    end

    // A descriptor whose slot is two or more cycles away is read again later
    if (descriptor && !slot_now && !slot_next) begin
      slot_block          = 1'b1;
      word_accept         = 1'b0;
      word_reject         = !parse_virtual;
      descriptor          = 1'b0;
      descriptor_end_only = 1'b0;
      descriptor_end      = 1'b0;
      descriptor_lost     = 1'b0;
      track_start         = 1'b0;
      header1_load        = 1'b0;
      header2_load        = 1'b0;
      hit_taken           = 1'b0;
      track_state_next    = track_state_q;
    end
  end

  assign slot_reject     = slot_block & word_reject;
  assign reread_now      = slot_reject & slot_second;
  assign descriptor_now  = descriptor & slot_now;
  assign descriptor_wait = descriptor & slot_next;
  assign track_close     = descriptor & descriptor_end;

  // ---------------------------------------------------------------------------
  // FIFO read port
  // ---------------------------------------------------------------------------
  // A word whose slot is three or more cycles away is read again once the slot
  // is exactly two cycles ahead, so that it reaches the bus in its slot.
  logic       read_allowed;
  logic [8:0] read_pointer_next;
  logic [8:0] commit_pointer_next;

  assign read_allowed = ~wr_side_reset & ~loss_pending_q & (~retry_pending_q | slot_second)
                      & ((track_state_q != TRACK_IDLE) | start_allowed)
                      & (read_pointer_q != fifo_wr_ptr);

  assign fifo_rd_en      = reread_now | (read_allowed & ~word_reject);
  assign fifo_rd_addr    = reread_now ? commit_pointer_q[7:0] : read_pointer_q[7:0];
  assign fifo_commit_ptr = commit_pointer_q;
  assign fifo_empty      = commit_pointer_q == fifo_wr_ptr;

  assign read_pointer_next   = read_pointer_q + 9'd1;
  assign commit_pointer_next = commit_pointer_q + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q   <= '0;
      commit_pointer_q <= '0;
      fetch_valid_q    <= 1'b0;
      retry_pending_q  <= 1'b0;
    end else if (wr_side_reset) begin
      read_pointer_q   <= '0;
      commit_pointer_q <= '0;
      fetch_valid_q    <= 1'b0;
      retry_pending_q  <= 1'b0;
    end else begin
      if (word_accept) begin
        commit_pointer_q <= commit_pointer_next;
      end

      if (word_reject && reread_now) begin
        read_pointer_q <= commit_pointer_next;
      end else if (word_reject) begin
        read_pointer_q <= commit_pointer_q;
      end else if (fifo_rd_en) begin
        read_pointer_q <= read_pointer_next;
      end

      fetch_valid_q <= fifo_rd_en;

      if (slot_reject && !reread_now) begin
        retry_pending_q <= 1'b1;
      end else if (fifo_rd_en) begin
        retry_pending_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel map
  // ---------------------------------------------------------------------------
  // The lookup address comes from the FIFO read data without a register, so the
  // map is read one cycle after the word. Only the macro that the angle bin
  // selects is read, and only for a word that the parse stage takes. The word's
  // type stays off the enable, since it arrives too late for the enable pins.
  logic        fetch_taken;
  logic [8:0]  map_row;
  logic [1:0]  map_lookup;
  logic [1:0]  map_enable;
  logic [31:0] map_rdata_raw [2];

  assign fetch_taken = fetch_valid_q & ~word_reject & ~wr_side_reset;
  assign map_row     = map_select_q ? map_row_q : {angle_q[1:0], fifo_rd_data[22:16]};
  assign map_lookup  = {angle_macro_q, ~angle_macro_q} & {2{fetch_taken}};
  assign map_enable  = map_enable_q | map_lookup;

  kde_sram_1p512x32 u_pixel_map_0 (
    .clk          (clk),
    .enable       (map_enable[0]),
    .write_enable (map_write_q[0]),
    .addr         (map_row),
    .wdata        (map_wdata_q),
    .rdata        (map_rdata_raw[0])
  );

  kde_sram_1p512x32 u_pixel_map_1 (
    .clk          (clk),
    .enable       (map_enable[1]),
    .write_enable (map_write_q[1]),
    .addr         (map_row),
    .wdata        (map_wdata_q),
    .rdata        (map_rdata_raw[1])
  );

  // Read data registered at the pins after each access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read_q <= '0;
    end else begin
      map_read_q <= map_enable;
    end
  end

  logic [31:0] map_data_0_q;
  logic [31:0] map_data_1_q;

  always_ff @(posedge map_data_clk[0]) begin
    map_data_0_q <= map_rdata_raw[0];
  end

  always_ff @(posedge map_data_clk[1]) begin
    map_data_1_q <= map_rdata_raw[1];
  end

  assign map_data_q[0] = map_data_0_q;
  assign map_data_q[1] = map_data_1_q;

  // Register-port access, address and data flops without reset
  always_ff @(posedge clk) begin
    map_select_q <= map_req;
    map_macro_q  <= {map_macro_q[1:0], map_req & map_addr[9]};
  end

  always_ff @(posedge map_access_clk) begin
    if (map_req) begin
      map_row_q   <= map_addr[8:0];
      map_wdata_q <= map_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_enable_q <= '0;
      map_write_q  <= '0;
      map_access_q <= 1'b0;
      map_done_q   <= 1'b0;
    end else begin
      map_enable_q <= {map_req & map_addr[9], map_req & ~map_addr[9]};
      map_write_q  <= {map_req & map_we & map_addr[9], map_req & map_we & ~map_addr[9]};
      map_access_q <= |map_enable_q;
      map_done_q   <= map_access_q;
    end
  end

  assign map_done  = map_done_q;
  assign map_rdata = map_macro_q[2] ? map_data_q[1] : map_data_q[0];

  // ---------------------------------------------------------------------------
  // Parse stage registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    parse_type_q  <= fifo_rd_data[31:30];
    parse_macro_q <= angle_macro_q;
  end

  always_ff @(posedge parse_stage_clk) begin
    parse_data_q <= fifo_rd_data[27:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_valid_q <= 1'b0;
    end else begin
      parse_valid_q <= fetch_valid_q & ~word_reject & ~wr_side_reset;
    end
  end

  // ---------------------------------------------------------------------------
  // Track state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_state_q  <= TRACK_IDLE;
      loss_pending_q <= 1'b0;
      credit_q       <= CREDIT_WIDTH'(RESULT_DEPTH);
      sums_pending_q <= '0;
    end else begin
      if (track_start) begin
        track_state_q <= TRACK_HEADER1;
      end else begin
        track_state_q <= track_state_next;
      end

      if (parse_virtual && !slot_block) begin
        loss_pending_q <= 1'b0;
      end else if (wr_side_reset && track_state_q != TRACK_IDLE) begin
        loss_pending_q <= 1'b1;
      end

      if (track_start && !credit_return) begin
        credit_q <= credit_q - CREDIT_WIDTH'(1);
      end else if (credit_return && !track_start) begin
        credit_q <= credit_q + CREDIT_WIDTH'(1);
      end

      if (track_close && !sum_valid) begin
        sums_pending_q <= sums_pending_q + CREDIT_WIDTH'(1);
      end else if (sum_valid && !track_close) begin
        sums_pending_q <= sums_pending_q - CREDIT_WIDTH'(1);
      end
    end
  end

  // Track header fields
  always_ff @(posedge parse_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_left_q <= '0;
      track_q     <= '0;
    end else if (track_start) begin
      hits_left_q <= parse_data_q[7:0];
      track_q     <= parse_data_q[23:16];
    end else if (hit_taken) begin
      hits_left_q <= hits_left_q - 8'd1;
    end
  end

  // The angle bin's low bits drive the map address, and its top bit selects
  // the macro. Only the select is reset, since the header words of the first
  // track are looked up before it is loaded, and no reset flop may reach a
  // map address.
  always_ff @(posedge parse_stage_clk) begin
    if (track_start) begin
      angle_q <= parse_data_q[9:8];
    end
  end

  always_ff @(posedge parse_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_macro_q <= 1'b0;
    end else if (track_start) begin
      angle_macro_q <= parse_data_q[10];
    end
  end

  // Offsets double as bank write data
  always_ff @(posedge offset_clk) begin
    if (header1_load) begin
      offset_q[27:0] <= parse_data_q;
    end else if (bank_req && bank_we) begin
      offset_q[31:0] <= bank_wdata;
    end

    if (header2_load) begin
      offset_q[55:28] <= parse_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup stage and bus registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge parse_stage_clk) begin
    lookup_end_only_q <= descriptor_end_only;
    lookup_end_q      <= descriptor_end;
    lookup_time_q     <= parse_data_q[15:0];
    lookup_macro_q    <= parse_macro_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_wait_q   <= 1'b0;
      bus_valid_q     <= 1'b0;
      bus_op_q        <= OP_PHOTON;
      bus_end_q       <= 1'b0;
      bus_part_q      <= '0;
      bus_from_hold_q <= 1'b0;
      bus_from_map_q  <= '0;
      busy_q          <= '0;
    end else begin
      lookup_wait_q <= descriptor_wait;
      busy_q        <= busy_next;

      if (lookup_wait_q) begin
        bus_valid_q     <= 1'b1;
        bus_op_q        <= lookup_end_only_q ? OP_END_ONLY : OP_PHOTON;
        bus_end_q       <= lookup_end_q;
        bus_from_hold_q <= ~lookup_end_only_q;
        bus_from_map_q  <= '0;
      end else if (descriptor_now) begin
        bus_valid_q     <= 1'b1;
        bus_op_q        <= descriptor_end_only ? OP_END_ONLY : OP_PHOTON;
        bus_end_q       <= descriptor_end;
        bus_from_hold_q <= 1'b0;
        bus_from_map_q  <= descriptor_end_only ? 2'b00 : {parse_macro_q, ~parse_macro_q};
      end else if (bank_req) begin
        bus_valid_q     <= 1'b1;
        bus_op_q        <= bank_we ? OP_BANK_WRITE : OP_BANK_READ;
        bus_part_q      <= bank_part;
        bus_from_hold_q <= 1'b1;
        bus_from_map_q  <= '0;
      end else begin
        bus_valid_q     <= 1'b0;
        bus_from_hold_q <= 1'b0;
        bus_from_map_q  <= '0;
      end
    end
  end

  always_ff @(posedge parse_stage_clk) begin
    if (lookup_wait_q) begin
      bus_time_q   <= lookup_time_q;
      hold_addr_q  <= lookup_addr;
      hold_count_q <= lookup_count;
    end else if (descriptor_now) begin
      bus_time_q <= parse_data_q[15:0];
    end else if (bank_req) begin
      hold_addr_q  <= bank_word;
      hold_count_q <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Track results and status
  // ---------------------------------------------------------------------------
  logic bus_descriptor;

  assign bus_descriptor = bus_valid_q & ((bus_op_q == OP_PHOTON) | (bus_op_q == OP_END_ONLY));
  assign track_open     = (track_state_q != TRACK_IDLE) | loss_pending_q | lookup_wait_q
                        | bus_descriptor;

  // Track information is pushed when the closing descriptor is decided, one or
  // two cycles before that descriptor reaches the bus.
  always_ff @(posedge clk) begin
    info_track_q <= track_q;
    info_lost_q  <= descriptor_lost;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_push_q  <= 1'b0;
      lost_pulse_q <= 1'b0;
      idle_q       <= 1'b0;
    end else begin
      info_push_q  <= track_close;
      lost_pulse_q <= track_close & descriptor_lost;
      idle_q       <= ~track_open & ~fetch_valid_q & ~parse_valid_q & (sums_pending_q == '0)
                    & (busy_next == '0);
    end
  end

  assign info_push  = info_push_q;
  assign info_track = info_track_q;
  assign info_lost  = info_lost_q;
  assign lost_pulse = lost_pulse_q;
  assign idle       = idle_q & ~run;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // These registers feed the assertions only. Each FIFO read is stamped with
  // a free-running edge count, and the stamp follows the word that the parse
  // stage takes, so a stale or late word shows as an old stamp when its
  // descriptor reaches the partitions (E3 - E0 at most 4). The spacing check
  // recounts rows from the bus itself.
  logic [2:0]                check_edge_q;
  logic [2:0]                check_read_q;
  logic [2:0]                check_parse_q;
  logic [2:0]                check_lookup_q;
  logic [2:0]                check_bus_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_edge_q <= '0;
      check_read_q <= '0;
    end else begin
      check_edge_q <= check_edge_q + 3'd1;
      if (fifo_rd_en) begin
        check_read_q <= check_edge_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_parse_q  <= check_read_q;
    check_lookup_q <= check_parse_q;
    if (lookup_wait_q) begin
      check_bus_q <= check_lookup_q;
    end else if (descriptor_now) begin
      check_bus_q <= check_parse_q;
    end
  end

  logic [EXTRA_WIDTH:0]      check_gap_q;
  logic [EXTRA_WIDTH:0]      check_rows_q;
  logic [COUNT_WIDTH:0]      check_rounded;

  assign check_rounded = {1'b0, bc_count} + (COUNT_WIDTH + 1)'(LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_gap_q  <= '1;
      check_rows_q <= '0;
    end else begin
      if (bc_valid && bc_op == OP_PHOTON) begin
        assert (3'(check_edge_q + 3'd1 - check_bus_q) <= 3'd4);
      end
      if (bc_valid) begin
        assert (check_gap_q >= check_rows_q);
      end

      if (bc_valid) begin
        check_gap_q <= (EXTRA_WIDTH + 1)'(1);
        if (bc_op == OP_PHOTON && bc_count > COUNT_WIDTH'(LANES)) begin
          check_rows_q <= (EXTRA_WIDTH + 1)'(check_rounded / (COUNT_WIDTH + 1)'(LANES));
        end else begin
          check_rows_q <= (EXTRA_WIDTH + 1)'(1);
        end
      end else if (check_gap_q != '1) begin
        check_gap_q <= check_gap_q + (EXTRA_WIDTH + 1)'(1);
      end
    end
  end

endmodule
