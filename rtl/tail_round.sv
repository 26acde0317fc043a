module tail_round (
  input  logic signed [11:0] value,
  output logic signed [6:0]  rounded
);

  logic signed [11:0] bias;
  logic signed [11:0] halved;

  // adding one before the shift only for values at or above zero rounds ties away from zero
  assign bias = {11'd0, !value[11]};
  assign halved = (value + bias) >>> 1;

  always_comb begin
    if (halved > 12'sd63) begin
      rounded = 7'sd63;
    end else if (halved < -12'sd63) begin
      rounded = -7'sd63;
    end else begin
      rounded = halved[6:0];
    end
  end

endmodule
