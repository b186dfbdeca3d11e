// ----------------------------------------------------------------------------
// kde_lane.sv : one kernel lane, difference to Gaussian
// ----------------------------------------------------------------------------
module kde_lane
  import kde_pkg::*;
(
  input  logic                       clk,
  input  logic                       point_valid,
  input  logic signed [TIME_WIDTH:0] base,
  input  logic [TIME_WIDTH-1:0]      point,
  input  logic [SHIFT_WIDTH-1:0]     shift,
  output logic [KERNEL_WIDTH-1:0]    kernel
);

  // ---------------------------------------------------------------------------
  // Difference and saturation
  // ---------------------------------------------------------------------------
  logic signed [TIME_WIDTH+1:0] difference;
  logic [TIME_WIDTH:0]          magnitude;
  logic [11:0]                  distance_q;
  logic                         valid_1_q;

  assign difference = base - signed'({2'b00, point});

  always_comb begin
    if (difference < 0) begin
      magnitude = (TIME_WIDTH+1)'(unsigned'(-difference));
    end else begin
      magnitude = (TIME_WIDTH+1)'(unsigned'(difference));
    end
  end

  always_ff @(posedge clk) begin
    valid_1_q <= point_valid;
    if (magnitude[TIME_WIDTH:12] != '0) begin
      distance_q <= 12'd4095;
    end else begin
      distance_q <= magnitude[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Square
  // ---------------------------------------------------------------------------
  // Bit 1 of a square is always 0 and is not stored
  logic [23:0] square;
  logic [22:0] square_q;
  logic        valid_2_q;

  assign square = distance_q * distance_q;

  always_ff @(posedge clk) begin
    valid_2_q <= valid_1_q;
    square_q  <= {square[23:2], square[0]};
  end

  always @(posedge clk) begin
    if (valid_1_q) begin
      assert (square[1] == 1'b0);
    end
  end

  // ---------------------------------------------------------------------------
  // Kernel shift and table
  // ---------------------------------------------------------------------------
  // Only the low ten bits of the shifted square are looked at, because any
  // higher bit set gives an exponent of 16 or more and so a zero kernel.
  logic [23:0] scaled;
  logic        out_of_range;
  logic [3:0]  exponent;
  logic [5:0]  fraction;
  logic [15:0] exp_value;
  logic [15:0] kernel_q;

  assign scaled       = {square_q[22:1], 1'b0, square_q[0]} >> shift;
  assign out_of_range = scaled[23:10] != '0;
  assign exponent     = scaled[9:6];
  assign fraction     = scaled[5:0];

  // EXP[f] = min(65535, round(65536 * 2^(-f/64)))
  always_comb begin
    case (fraction)
      6'd0  : exp_value = 16'd65535;
      6'd1  : exp_value = 16'd64830;
      6'd2  : exp_value = 16'd64132;
      6'd3  : exp_value = 16'd63441;
      6'd4  : exp_value = 16'd62757;
      6'd5  : exp_value = 16'd62081;
      6'd6  : exp_value = 16'd61413;
      6'd7  : exp_value = 16'd60751;
      6'd8  : exp_value = 16'd60097;
      6'd9  : exp_value = 16'd59449;
      6'd10 : exp_value = 16'd58809;
      6'd11 : exp_value = 16'd58176;
      6'd12 : exp_value = 16'd57549;
      6'd13 : exp_value = 16'd56929;
      6'd14 : exp_value = 16'd56316;
      6'd15 : exp_value = 16'd55709;
      6'd16 : exp_value = 16'd55109;
      6'd17 : exp_value = 16'd54515;
      6'd18 : exp_value = 16'd53928;
      6'd19 : exp_value = 16'd53347;
      6'd20 : exp_value = 16'd52773;
      6'd21 : exp_value = 16'd52204;
      6'd22 : exp_value = 16'd51642;
      6'd23 : exp_value = 16'd51085;
      6'd24 : exp_value = 16'd50535;
      6'd25 : exp_value = 16'd49991;
      6'd26 : exp_value = 16'd49452;
      6'd27 : exp_value = 16'd48920;
      6'd28 : exp_value = 16'd48393;
      6'd29 : exp_value = 16'd47871;
      6'd30 : exp_value = 16'd47356;
      6'd31 : exp_value = 16'd46846;
      6'd32 : exp_value = 16'd46341;
      6'd33 : exp_value = 16'd45842;
      6'd34 : exp_value = 16'd45348;
      6'd35 : exp_value = 16'd44859;
      6'd36 : exp_value = 16'd44376;
      6'd37 : exp_value = 16'd43898;
      6'd38 : exp_value = 16'd43425;
      6'd39 : exp_value = 16'd42958;
      6'd40 : exp_value = 16'd42495;
      6'd41 : exp_value = 16'd42037;
      6'd42 : exp_value = 16'd41584;
      6'd43 : exp_value = 16'd41136;
      6'd44 : exp_value = 16'd40693;
      6'd45 : exp_value = 16'd40255;
      6'd46 : exp_value = 16'd39821;
      6'd47 : exp_value = 16'd39392;
      6'd48 : exp_value = 16'd38968;
      6'd49 : exp_value = 16'd38548;
      6'd50 : exp_value = 16'd38133;
      6'd51 : exp_value = 16'd37722;
      6'd52 : exp_value = 16'd37316;
      6'd53 : exp_value = 16'd36914;
      6'd54 : exp_value = 16'd36516;
      6'd55 : exp_value = 16'd36123;
      6'd56 : exp_value = 16'd35734;
      6'd57 : exp_value = 16'd35349;
      6'd58 : exp_value = 16'd34968;
      6'd59 : exp_value = 16'd34591;
      6'd60 : exp_value = 16'd34219;
      6'd61 : exp_value = 16'd33850;
      6'd62 : exp_value = 16'd33486;
      default : exp_value = 16'd33125;
    endcase
  end

  always_ff @(posedge clk) begin
    if (valid_2_q && !out_of_range) begin
      kernel_q <= exp_value >> exponent;
    end else begin
      kernel_q <= '0;
    end
  end

  assign kernel = kernel_q;

endmodule
