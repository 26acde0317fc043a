module best_state (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,
  input  logic              search_start,
  input  logic [63:0]       state_valid,
  input  logic [64*18-1:0]  state_metric,
  input  logic [127:0]      state_phase,
  output logic              best_valid,
  output logic [5:0]        best_index,
  output logic              tent_valid,
  output logic [7:0]        tent_data
);

  // entry: valid, metric, phase
  localparam int ENTRY = 21;

  function automatic logic right_better(
    input logic [18:0] right,
    input logic [18:0] left
  );
    right_better = right[18] & (!left[18] | ($signed(right[17:0] - left[17:0]) < 0));
  endfunction

  // every valid new metric lies within 65,535 of the best one
  function automatic logic within_bound(
    input logic [63:0]      valid,
    input logic [64*18-1:0] metric,
    input logic [5:0]       index
  );
    logic [17:0] best;
    logic [17:0] distance;
    best = metric[18*index +: 18];
    within_bound = 1'b1;
    for (int c = 0; c < 64; c++) begin
      distance = metric[18*c +: 18] - best;
      if (valid[c] && distance > 18'd65535) begin
        within_bound = 1'b0;
      end
    end
  endfunction

  logic first_valid;
  logic second_valid;
  logic busy;
  logic search_clk;
  logic first_clk;
  logic second_clk;
  logic best_clk;
  logic tent_clk;

  assign busy = search_start | first_valid | second_valid | best_valid | tent_valid;

  clock_gate u_search_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(test_enable),
    .gated_clk(search_clk)
  );

  clock_gate u_first_gate (
    .clk(search_clk),
    .enable(search_start),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(search_clk),
    .enable(first_valid),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  clock_gate u_best_gate (
    .clk(search_clk),
    .enable(second_valid),
    .test_enable(test_enable),
    .gated_clk(best_clk)
  );

  clock_gate u_tent_gate (
    .clk(search_clk),
    .enable(best_valid),
    .test_enable(test_enable),
    .gated_clk(tent_clk)
  );

  always_ff @(posedge search_clk or negedge reset_n) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      best_valid <= 1'b0;
      tent_valid <= 1'b0;
    end else begin
      first_valid <= search_start;
      second_valid <= first_valid;
      best_valid <= second_valid;
      tent_valid <= best_valid;
    end
  end

  // levels 1 and 2, ties to the lower state
  logic [ENTRY-1:0] state_entry [64];
  logic [ENTRY-1:0] first_entry [16];
  logic [1:0]       first_index [16];

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      state_entry[c] = {state_valid[c], state_metric[18*c +: 18], state_phase[2*c +: 2]};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : gen_first
    logic             pick_low;
    logic             pick_high;
    logic             pick_level;
    logic [ENTRY-1:0] pair_low;
    logic [ENTRY-1:0] pair_high;

    assign pick_low = right_better(state_entry[4*i + 1][20:2], state_entry[4*i][20:2]);
    assign pick_high = right_better(state_entry[4*i + 3][20:2], state_entry[4*i + 2][20:2]);
    assign pair_low = pick_low ? state_entry[4*i + 1] : state_entry[4*i];
    assign pair_high = pick_high ? state_entry[4*i + 3] : state_entry[4*i + 2];
    assign pick_level = right_better(pair_high[20:2], pair_low[20:2]);

    always_ff @(posedge first_clk) begin
      first_entry[i] <= pick_level ? pair_high : pair_low;
      first_index[i] <= pick_level ? {1'b1, pick_high} : {1'b0, pick_low};
    end
  end

  // levels 3 and 4
  logic [ENTRY-1:0] second_entry [4];
  logic [3:0]       second_index [4];

  for (genvar i = 0; i < 4; i++) begin : gen_second
    logic             pick_low;
    logic             pick_high;
    logic             pick_level;
    logic [ENTRY-1:0] pair_low;
    logic [ENTRY-1:0] pair_high;
    logic [2:0]       index_low;
    logic [2:0]       index_high;

    assign pick_low = right_better(first_entry[4*i + 1][20:2], first_entry[4*i][20:2]);
    assign pick_high = right_better(first_entry[4*i + 3][20:2], first_entry[4*i + 2][20:2]);
    assign pair_low = pick_low ? first_entry[4*i + 1] : first_entry[4*i];
    assign pair_high = pick_high ? first_entry[4*i + 3] : first_entry[4*i + 2];
    assign index_low = pick_low ? {1'b1, first_index[4*i + 1]} : {1'b0, first_index[4*i]};
    assign index_high = pick_high ? {1'b1, first_index[4*i + 3]} : {1'b0, first_index[4*i + 2]};
    assign pick_level = right_better(pair_high[20:2], pair_low[20:2]);

    always_ff @(posedge second_clk) begin
      second_entry[i] <= pick_level ? pair_high : pair_low;
      second_index[i] <= pick_level ? {1'b1, index_high} : {1'b0, index_low};
    end
  end

  // levels 5 and 6
  logic             pick_low;
  logic             pick_high;
  logic             pick_level;
  logic [ENTRY-1:0] pair_low;
  logic [ENTRY-1:0] pair_high;
  logic [4:0]       index_low;
  logic [4:0]       index_high;
  logic [1:0]       best_phase;

  assign pick_low = right_better(second_entry[1][20:2], second_entry[0][20:2]);
  assign pick_high = right_better(second_entry[3][20:2], second_entry[2][20:2]);
  assign pair_low = pick_low ? second_entry[1] : second_entry[0];
  assign pair_high = pick_high ? second_entry[3] : second_entry[2];
  assign index_low = pick_low ? {1'b1, second_index[1]} : {1'b0, second_index[0]};
  assign index_high = pick_high ? {1'b1, second_index[3]} : {1'b0, second_index[2]};
  assign pick_level = right_better(pair_high[20:2], pair_low[20:2]);

  always_ff @(posedge best_clk or negedge reset_n) begin
    if (!reset_n) begin
      best_index <= 6'd0;
      best_phase <= 2'd0;
    end else begin
      best_index <= pick_level ? {1'b1, index_high} : {1'b0, index_low};
      best_phase <= pick_level ? pair_high[1:0] : pair_low[1:0];
    end
  end

  // tentative decision at the west edge
  always_ff @(posedge tent_clk or negedge reset_n) begin
    if (!reset_n) begin
      tent_data <= 8'd0;
    end else begin
      tent_data <= {best_phase, best_index};
    end
  end

  modulo_bound: assert property (@(posedge clk) disable iff (!reset_n) best_valid |-> within_bound(state_valid, state_metric, best_index));

endmodule
