// ----------------------------------------------------------------------------
// kde_log_unit.sv : fixed-point base-2 logarithm of a photon sum
// ----------------------------------------------------------------------------
module kde_log_unit
  import kde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_end,
  input  logic [SUM_WIDTH-1:0] sum,
  output logic                 active,
  output logic                 log_valid,
  output logic                 log_end,
  output logic [LOG_WIDTH-1:0] log_value
);

  // ---------------------------------------------------------------------------
  // Leading one and mantissa
  // ---------------------------------------------------------------------------
  logic [4:0]           lead;
  logic [5:0]           mantissa;
  logic [4:0]           exponent_q;
  logic [5:0]           mantissa_q;
  logic                 nonzero_q;
  logic                 valid_1_q;
  logic                 end_1_q;

  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < SUM_WIDTH; i++) begin
      if (sum[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign mantissa = 6'({sum, 6'b000000} >> lead);

  always_ff @(posedge clk) begin
    exponent_q <= lead;
    mantissa_q <= mantissa;
    nonzero_q  <= sum != '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      end_1_q   <= 1'b0;
    end else begin
      valid_1_q <= in_valid;
      end_1_q   <= in_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Log table
  // ---------------------------------------------------------------------------
  logic [7:0]           fraction_log;
  logic [LOG_WIDTH-1:0] log_q;
  logic                 valid_2_q;
  logic                 end_2_q;

  // LOG[m] = round(256 * log2(1 + m/64))
  always_comb begin
    case (mantissa_q)
      6'd0  : fraction_log = 8'd0;
      6'd1  : fraction_log = 8'd6;
      6'd2  : fraction_log = 8'd11;
      6'd3  : fraction_log = 8'd17;
      6'd4  : fraction_log = 8'd22;
      6'd5  : fraction_log = 8'd28;
      6'd6  : fraction_log = 8'd33;
      6'd7  : fraction_log = 8'd38;
      6'd8  : fraction_log = 8'd44;
      6'd9  : fraction_log = 8'd49;
      6'd10 : fraction_log = 8'd54;
      6'd11 : fraction_log = 8'd59;
      6'd12 : fraction_log = 8'd63;
      6'd13 : fraction_log = 8'd68;
      6'd14 : fraction_log = 8'd73;
      6'd15 : fraction_log = 8'd78;
      6'd16 : fraction_log = 8'd82;
      6'd17 : fraction_log = 8'd87;
      6'd18 : fraction_log = 8'd92;
      6'd19 : fraction_log = 8'd96;
      6'd20 : fraction_log = 8'd100;
      6'd21 : fraction_log = 8'd105;
      6'd22 : fraction_log = 8'd109;
      6'd23 : fraction_log = 8'd113;
      6'd24 : fraction_log = 8'd118;
      6'd25 : fraction_log = 8'd122;
      6'd26 : fraction_log = 8'd126;
      6'd27 : fraction_log = 8'd130;
      6'd28 : fraction_log = 8'd134;
      6'd29 : fraction_log = 8'd138;
      6'd30 : fraction_log = 8'd142;
      6'd31 : fraction_log = 8'd146;
      6'd32 : fraction_log = 8'd150;
      6'd33 : fraction_log = 8'd154;
      6'd34 : fraction_log = 8'd157;
      6'd35 : fraction_log = 8'd161;
      6'd36 : fraction_log = 8'd165;
      6'd37 : fraction_log = 8'd169;
      6'd38 : fraction_log = 8'd172;
      6'd39 : fraction_log = 8'd176;
      6'd40 : fraction_log = 8'd179;
      6'd41 : fraction_log = 8'd183;
      6'd42 : fraction_log = 8'd186;
      6'd43 : fraction_log = 8'd190;
      6'd44 : fraction_log = 8'd193;
      6'd45 : fraction_log = 8'd197;
      6'd46 : fraction_log = 8'd200;
      6'd47 : fraction_log = 8'd203;
      6'd48 : fraction_log = 8'd207;
      6'd49 : fraction_log = 8'd210;
      6'd50 : fraction_log = 8'd213;
      6'd51 : fraction_log = 8'd216;
      6'd52 : fraction_log = 8'd220;
      6'd53 : fraction_log = 8'd223;
      6'd54 : fraction_log = 8'd226;
      6'd55 : fraction_log = 8'd229;
      6'd56 : fraction_log = 8'd232;
      6'd57 : fraction_log = 8'd235;
      6'd58 : fraction_log = 8'd238;
      6'd59 : fraction_log = 8'd241;
      6'd60 : fraction_log = 8'd244;
      6'd61 : fraction_log = 8'd247;
      6'd62 : fraction_log = 8'd250;
      default : fraction_log = 8'd253;
    endcase
  end

  always_ff @(posedge clk) begin
    if (nonzero_q) begin
      log_q <= {exponent_q, fraction_log};
    end else begin
      log_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2_q <= 1'b0;
      end_2_q   <= 1'b0;
    end else begin
      valid_2_q <= valid_1_q;
      end_2_q   <= end_1_q;
    end
  end

  assign active    = valid_1_q | end_1_q | valid_2_q | end_2_q;
  assign log_valid = valid_2_q;
  assign log_end   = end_2_q;
  assign log_value = log_q;

endmodule
