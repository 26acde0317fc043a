module compare_select (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        first,
  input  logic        offered,
  input  logic [17:0] offered_metric,
  input  logic [1:0]  offered_phase,
  input  logic [1:0]  offered_step,
  input  logic [5:0]  offered_predecessor,
  output logic        running_valid,
  output logic [17:0] running_metric,
  output logic [1:0]  running_phase,
  output logic [1:0]  running_step,
  output logic [5:0]  running_predecessor
);

  logic better;
  logic take;
  logic select_clk;

  // modulo compare, a tie keeps the earlier and lower predecessor
  assign better = $signed(offered_metric - running_metric) < 0;
  assign take = offered & (first | !running_valid | better);

  clock_gate u_select_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    running_metric <= offered_metric;
    running_phase <= offered_phase;
    running_step <= offered_step;
    running_predecessor <= offered_predecessor;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running_valid <= 1'b0;
    end else if (first) begin
      running_valid <= offered;
    end else if (offered) begin
      running_valid <= 1'b1;
    end
  end

endmodule
