module acs_bank #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      sym_start,
  input  logic                      sym_rate,
  input  logic                      pkt_init,
  input  logic                      tail_done,
  output logic [LANES-1:0]          tail_read,
  output logic [4:0]                tail_read_group,
  output logic                      survivor_load,
  output logic [LANES-1:0]          survivor_valid,
  output logic [2*LANES-1:0]        survivor_phase,
  output logic [18*LANES-1:0]       survivor_metric,
  input  logic [LANES-1:0]          candidate_valid,
  input  logic [LANES*64*18-1:0]    candidate_metric,
  input  logic [LANES*128-1:0]      candidate_phase,
  input  logic [LANES*128-1:0]      candidate_step,
  output logic                      search_start,
  output logic [63:0]               state_valid,
  output logic [64*18-1:0]          state_metric,
  output logic [127:0]              state_phase,
  output logic [511:0]              decision,
  output logic                      decision_valid,
  output logic                      decision_rate
);

  localparam int GROUPS = (64 + LANES - 1) / LANES;
  localparam int EXTRA = (LANES > 4) ? 1 : 0;
  localparam int LANE_BITS = (LANES > 4) ? 3 : ((LANES > 2) ? 2 : 1);
  localparam int SELECT_FIRST = 8 + EXTRA;
  localparam int UPDATE = SELECT_FIRST + GROUPS;
  localparam int PREFETCH = UPDATE + 1;

  // candidate entry: metric, phase, step
  localparam int ENTRY = 22;

  function automatic logic right_better(
    input logic [17:0] right,
    input logic [17:0] left
  );
    right_better = $signed(right - left) < 0;
  endfunction

  logic full_rate;

  assign full_rate = !sym_rate;

  // sequencer
  logic       sequencer_clk;
  logic [5:0] symbol_cycle;
  logic       loading;
  logic       reading;
  logic       prefetch;
  logic       select_first;
  logic       update;
  logic       stream;
  logic [4:0] load_group;
  logic [4:0] read_group;
  logic [4:0] select_group;

  clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(sym_start | (symbol_cycle != 6'd0)),
    .test_enable(test_enable),
    .gated_clk(sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_cycle <= 6'd0;
    end else if (sym_start) begin
      symbol_cycle <= 6'd2;
    end else if (symbol_cycle == 6'(PREFETCH)) begin
      symbol_cycle <= 6'd0;
    end else begin
      symbol_cycle <= symbol_cycle + 6'd1;
    end
  end

  assign loading = sym_start | ((symbol_cycle >= 6'd2) & (symbol_cycle <= 6'(GROUPS)));
  assign reading = sym_start | ((symbol_cycle >= 6'd2) & (symbol_cycle <= 6'(GROUPS - 1)));
  assign prefetch = tail_done | (symbol_cycle == 6'(PREFETCH));
  assign select_first = symbol_cycle == 6'(SELECT_FIRST);
  assign update = symbol_cycle == 6'(UPDATE);
  assign stream = (symbol_cycle >= 6'd7) & (symbol_cycle <= 6'(UPDATE));
  assign load_group = sym_start ? 5'd0 : 5'(symbol_cycle - 6'd1);
  assign read_group = prefetch ? 5'd0 : (sym_start ? 5'd1 : 5'(symbol_cycle));
  assign select_group = 5'(symbol_cycle - 6'(SELECT_FIRST));

  // survivor registers
  logic        survivor_valid_q [64];
  logic [17:0] survivor_metric_q [64];
  logic [1:0]  survivor_phase_q [64];

  // survivor streaming and tail reads
  assign tail_read_group = read_group;
  assign survivor_load = loading;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int read_index;
      int load_index;
      read_index = LANES * int'(read_group) + l;
      load_index = LANES * int'(load_group) + l;
      tail_read[l] = (reading | prefetch) & (read_index < 64) & survivor_valid_q[read_index % 64];
      survivor_valid[l] = (load_index < 64) & survivor_valid_q[load_index % 64];
      survivor_phase[2*l +: 2] = survivor_phase_q[load_index % 64];
      survivor_metric[18*l +: 18] = survivor_metric_q[load_index % 64];
    end
  end

  // quarter and register group clock gates
  logic       quarter_clk [4];
  logic       valid_clk [4];
  logic       cross_clk [5];
  logic       update_clk [5];
  logic       lanes_any;
  logic       stage_any;
  logic       cross_any;

  assign lanes_any = |candidate_valid;

  for (genvar q = 0; q < 4; q++) begin : gen_quarter
    logic quarter_active;

    assign quarter_active = full_rate | (q == 0);

    clock_gate u_quarter_gate (
      .clk(clk),
      .enable((stream & quarter_active) | update | pkt_init),
      .test_enable(test_enable),
      .gated_clk(quarter_clk[q])
    );

    clock_gate u_valid_gate (
      .clk(quarter_clk[q]),
      .enable(update | pkt_init),
      .test_enable(test_enable),
      .gated_clk(valid_clk[q])
    );
  end

  // group 4 holds the four 5.5 Mb/s states of quarter 0
  for (genvar r = 0; r < 5; r++) begin : gen_register_group
    localparam int QUARTER = (r == 4) ? 0 : r;
    logic group_active;
    logic cross_load;

    assign group_active = full_rate | (r == 4);

    clock_gate u_cross_gate (
      .clk(quarter_clk[QUARTER]),
      .enable(cross_load & group_active),
      .test_enable(test_enable),
      .gated_clk(cross_clk[r])
    );

    // the start survivor, state 8, lies in group 0
    clock_gate u_update_gate (
      .clk(quarter_clk[QUARTER]),
      .enable((update & group_active) | (pkt_init & (r == 0))),
      .test_enable(test_enable),
      .gated_clk(update_clk[r])
    );

    if (EXTRA != 0) begin : gen_stage_gate
      logic stage_clk;

      assign cross_load = stage_any;

      clock_gate u_stage_gate (
        .clk(quarter_clk[QUARTER]),
        .enable(lanes_any & group_active),
        .test_enable(test_enable),
        .gated_clk(stage_clk)
      );
    end else begin : gen_no_stage_gate
      assign cross_load = lanes_any;
    end
  end

  // group valid bits of the compare across lanes

  always_ff @(posedge sequencer_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_any <= 1'b0;
      cross_any <= 1'b0;
    end else if (EXTRA != 0) begin
      stage_any <= lanes_any;
      cross_any <= stage_any;
    end else begin
      stage_any <= 1'b0;
      cross_any <= lanes_any;
    end
  end

  // states
  for (genvar c = 0; c < 64; c++) begin : gen_state
    localparam bit LOW_RATE = (c == 4) || (c == 6) || (c == 12) || (c == 14);
    localparam int QUARTER = c / 16;
    localparam int GROUP = LOW_RATE ? 4 : QUARTER;

    logic             active;
    logic [ENTRY-1:0] entry [LANES];
    logic [ENTRY-1:0] cross_entry;
    logic [LANE_BITS-1:0] cross_lane;
    logic [ENTRY-1:0] level_entry;
    logic [LANE_BITS-1:0] level_lane;

    assign active = full_rate | LOW_RATE;

    for (genvar l = 0; l < LANES; l++) begin : gen_entry
      assign entry[l] = {candidate_metric[(64*l + c)*18 +: 18], candidate_phase[128*l + 2*c +: 2], candidate_step[128*l + 2*c +: 2]};
    end

    // compare across lanes, lower lane on a tie
    logic             pick_low;
    logic [ENTRY-1:0] pair_low;
    logic             pair_low_lane;

    assign pick_low = candidate_valid[1] & (!candidate_valid[0] | right_better(entry[1][21:4], entry[0][21:4]));
    assign pair_low = pick_low ? entry[1] : entry[0];
    assign pair_low_lane = pick_low;

    if (LANES == 2) begin : gen_two
      assign level_entry = pair_low;
      assign level_lane = pair_low_lane;
    end else begin : gen_more
      logic [ENTRY-1:0] pair_high;
      logic [LANE_BITS-1:0] pair_high_lane;
      logic             pick_high;

      if (LANES == 3) begin : gen_single
        assign pair_high = entry[2];
        assign pair_high_lane = LANE_BITS'(2);
      end else begin : gen_pair
        logic pick_pair;

        assign pick_pair = candidate_valid[3] & (!candidate_valid[2] | right_better(entry[3][21:4], entry[2][21:4]));
        assign pair_high = pick_pair ? entry[3] : entry[2];
        assign pair_high_lane = pick_pair ? LANE_BITS'(3) : LANE_BITS'(2);
      end

      assign pick_high = gen_pair_valid.high & (!gen_pair_valid.low | right_better(pair_high[21:4], pair_low[21:4]));
      assign level_entry = pick_high ? pair_high : pair_low;
      assign level_lane = pick_high ? pair_high_lane : LANE_BITS'(pair_low_lane);
    end

    if (EXTRA != 0) begin : gen_third_level
      logic [ENTRY-1:0]     stage_entry;
      logic [LANE_BITS-1:0] stage_lane;
      logic [ENTRY-1:0]     stage_last;
      logic                 stage_low_valid;
      logic                 stage_last_valid;
      logic                 pick_last;

      always_ff @(posedge gen_register_group[GROUP].gen_stage_gate.stage_clk) begin
        stage_entry <= level_entry;
        stage_lane <= level_lane;
        stage_last <= entry[LANES-1];
        stage_low_valid <= gen_pair_valid.low | gen_pair_valid.high;
        stage_last_valid <= candidate_valid[LANES-1];
      end

      assign pick_last = stage_last_valid & (!stage_low_valid | right_better(stage_last[21:4], stage_entry[21:4]));

      always_ff @(posedge cross_clk[GROUP]) begin
        cross_entry <= pick_last ? stage_last : stage_entry;
        cross_lane <= pick_last ? LANE_BITS'(LANES - 1) : stage_lane;
      end
    end else begin : gen_two_levels
      always_ff @(posedge cross_clk[GROUP]) begin
        cross_entry <= level_entry;
        cross_lane <= level_lane;
      end
    end

    // running compare-select
    logic        running_valid;
    logic [17:0] running_metric;
    logic [1:0]  running_phase;
    logic [1:0]  running_step;
    logic [5:0]  running_predecessor;
    logic [5:0]  offered_predecessor;

    assign offered_predecessor = 6'(LANES * int'(select_group) + int'(cross_lane));

    compare_select u_compare_select (
      .clk(quarter_clk[QUARTER]),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .first(select_first),
      .offered(cross_any & active),
      .offered_metric(cross_entry[21:4]),
      .offered_phase(cross_entry[3:2]),
      .offered_step(cross_entry[1:0]),
      .offered_predecessor(offered_predecessor),
      .running_valid(running_valid),
      .running_metric(running_metric),
      .running_phase(running_phase),
      .running_step(running_step),
      .running_predecessor(running_predecessor)
    );

    assign state_valid[c] = running_valid & active;
    assign state_metric[18*c +: 18] = running_metric;
    assign state_phase[2*c +: 2] = running_phase;

    // survivors and decision word
    logic        survivor_held_valid;
    logic [17:0] survivor_held_metric;
    logic [1:0]  survivor_held_phase;
    logic [7:0]  decision_held;

    always_ff @(posedge valid_clk[QUARTER] or negedge reset_n) begin
      if (!reset_n) begin
        survivor_held_valid <= 1'b0;
      end else if (pkt_init) begin
        survivor_held_valid <= (c == 8);
      end else begin
        survivor_held_valid <= running_valid & active;
      end
    end

    if (c == 8) begin : gen_start_state
      always_ff @(posedge update_clk[GROUP]) begin
        if (pkt_init) begin
          survivor_held_metric <= 18'd0;
          survivor_held_phase <= 2'd2;
        end else begin
          survivor_held_metric <= running_metric;
          survivor_held_phase <= running_phase;
        end
      end
    end else begin : gen_other_state
      always_ff @(posedge update_clk[GROUP]) begin
        survivor_held_metric <= running_metric;
        survivor_held_phase <= running_phase;
      end
    end

    always_ff @(posedge update_clk[GROUP]) begin
      decision_held <= {running_step, running_predecessor};
    end

    assign survivor_valid_q[c] = survivor_held_valid;
    assign survivor_metric_q[c] = survivor_held_metric;
    assign survivor_phase_q[c] = survivor_held_phase;
    assign decision[8*c +: 8] = decision_held;
  end

  // group valid bits of the pairs, shared by all states
  if (LANES > 2) begin : gen_pair_valid
    logic low;
    logic high;

    assign low = candidate_valid[0] | candidate_valid[1];

    if (LANES == 3) begin : gen_single
      assign high = candidate_valid[2];
    end else begin : gen_pair
      assign high = candidate_valid[2] | candidate_valid[3];
    end
  end

  assign search_start = update;

  // decision handshake
  always_ff @(posedge sequencer_clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      decision_rate <= 1'b0;
    end else begin
      decision_valid <= update;
      if (update) begin
        decision_rate <= sym_rate;
      end
    end
  end

endmodule
