module input_round (
  input  logic signed [9:0] value,
  input  logic        [1:0] shift,
  output logic signed [7:0] chip,
  output logic signed [8:0] tap
);

  logic signed [10:0] widened;
  logic signed [10:0] negative;
  logic signed [10:0] chip_bias;
  logic signed [10:0] tap_bias;
  logic signed [10:0] chip_sum;
  logic signed [10:0] tap_sum;
  logic signed [10:0] chip_scaled;
  logic signed [10:0] tap_scaled;
  logic        [2:0]  chip_shift;

  assign widened = {value[9], value};
  assign negative = {10'd0, value[9]};
  assign chip_shift = {1'b0, shift} + 3'd1;

  // half the divisor, one less for negative values, rounds ties away from zero
  assign chip_bias = (11'sd1 <<< shift) - negative;
  assign tap_bias = (shift == 2'd0) ? 11'sd0 : (11'sd1 <<< (shift - 2'd1)) - negative;

  assign chip_sum = widened + chip_bias;
  assign tap_sum = widened + tap_bias;
  assign chip_scaled = chip_sum >>> chip_shift;
  assign tap_scaled = tap_sum >>> shift;

  // symmetric saturation
  always_comb begin
    if (chip_scaled > 11'sd127) begin
      chip = 8'sd127;
    end else if (chip_scaled < -11'sd127) begin
      chip = -8'sd127;
    end else begin
      chip = chip_scaled[7:0];
    end
  end

  always_comb begin
    if (tap_scaled > 11'sd255) begin
      tap = 9'sd255;
    end else if (tap_scaled < -11'sd255) begin
      tap = -9'sd255;
    end else begin
      tap = tap_scaled[8:0];
    end
  end

endmodule
