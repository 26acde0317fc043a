module lane #(
  parameter int LANE_INDEX = 0,
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic [63:0]         sym_i,
  input  logic [63:0]         sym_q,
  input  logic                sym_rate,
  input  logic [2:0]          sym_amp,
  input  logic                sym_half,
  input  logic [17:0]         sym_power,
  input  logic                tail_write,
  input  logic [5:0]          tail_address,
  input  logic [127:0]        tail_data,
  input  logic                tail_read,
  input  logic [4:0]          tail_read_group,
  input  logic                survivor_load,
  input  logic                survivor_valid,
  input  logic [1:0]          survivor_phase,
  input  logic [17:0]         survivor_metric,
  output logic                candidate_valid,
  output logic [64*18-1:0]    candidate_metric,
  output logic [127:0]        candidate_phase,
  output logic [127:0]        candidate_step
);

  // multiplication by j^-turns of a complex value
  function automatic logic signed [11:0] turned_real(
    input logic signed [11:0] value_i,
    input logic signed [11:0] value_q,
    input logic [1:0]         turns
  );
    case (turns)
      2'd0: turned_real = value_i;
      2'd1: turned_real = value_q;
      2'd2: turned_real = -value_i;
      default: turned_real = -value_q;
    endcase
  endfunction

  function automatic logic signed [11:0] turned_imag(
    input logic signed [11:0] value_i,
    input logic signed [11:0] value_q,
    input logic [1:0]         turns
  );
    case (turns)
      2'd0: turned_imag = value_q;
      2'd1: turned_imag = -value_i;
      2'd2: turned_imag = -value_q;
      default: turned_imag = value_i;
    endcase
  endfunction

  function automatic logic signed [11:0] limited(input logic signed [20:0] value);
    if (value < -21'sd1) begin
      limited = -12'sd1;
    end else if (value > 21'sd2047) begin
      limited = 12'sd2047;
    end else begin
      limited = value[11:0];
    end
  endfunction

  logic full_rate;
  logic load;
  logic busy;
  logic head_valid;
  logic difference_valid;
  logic first_valid;
  logic second_valid;
  logic pick_valid;

  logic lane_clk;
  logic capture_clk;
  logic difference_clk;
  logic first_clk;
  logic second_clk;
  logic second_full_clk;
  logic pick_clk;
  logic pick_full_clk;
  logic output_clk;
  logic output_full_clk;

  assign full_rate = !sym_rate;
  assign load = survivor_load & survivor_valid;
  assign busy = survivor_load | head_valid | difference_valid | first_valid | second_valid | pick_valid | candidate_valid;

  // clock gates
  clock_gate u_lane_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  clock_gate u_capture_gate (
    .clk(lane_clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  clock_gate u_difference_gate (
    .clk(lane_clk),
    .enable(head_valid),
    .test_enable(test_enable),
    .gated_clk(difference_clk)
  );

  clock_gate u_first_gate (
    .clk(lane_clk),
    .enable(difference_valid),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(lane_clk),
    .enable(first_valid),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  clock_gate u_second_full_gate (
    .clk(lane_clk),
    .enable(first_valid & full_rate),
    .test_enable(test_enable),
    .gated_clk(second_full_clk)
  );

  clock_gate u_pick_gate (
    .clk(lane_clk),
    .enable(second_valid),
    .test_enable(test_enable),
    .gated_clk(pick_clk)
  );

  clock_gate u_pick_full_gate (
    .clk(lane_clk),
    .enable(second_valid & full_rate),
    .test_enable(test_enable),
    .gated_clk(pick_full_clk)
  );

  clock_gate u_output_gate (
    .clk(lane_clk),
    .enable(pick_valid),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  clock_gate u_output_full_gate (
    .clk(lane_clk),
    .enable(pick_valid & full_rate),
    .test_enable(test_enable),
    .gated_clk(output_full_clk)
  );

  // stage valid bits
  always_ff @(posedge lane_clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      difference_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      pick_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      head_valid <= load;
      difference_valid <= head_valid;
      first_valid <= difference_valid;
      second_valid <= first_valid;
      pick_valid <= second_valid;
      candidate_valid <= pick_valid;
    end
  end

  // tail table
  logic [5:0]   read_address;
  logic [5:0]   ram_address;
  logic         ram_enable;
  logic [127:0] read_data;

  assign read_address = 6'(LANES * int'(tail_read_group) + LANE_INDEX);
  assign ram_enable = tail_write | tail_read;
  assign ram_address = tail_write ? tail_address : read_address;

  tail_ram u_tail_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(tail_write),
    .address(ram_address),
    .write_data(tail_data),
    .read_data(read_data)
  );

  // read capture and survivor fields
  // datapath registers have no reset, because a reset valid bit guards every use of them
  logic [127:0] capture;
  logic [1:0]   head_phase;
  logic [17:0]  head_metric;

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
    head_phase <= survivor_phase;
    head_metric <= survivor_metric;
  end

  // tail rotation and subtraction
  logic signed [7:0]  chip_i [8];
  logic signed [7:0]  chip_q [8];
  logic signed [6:0]  tail_i [8];
  logic signed [6:0]  tail_q [8];
  logic signed [6:0]  rotated_i [8];
  logic signed [6:0]  rotated_q [8];
  logic signed [8:0]  difference_next_i [8];
  logic signed [8:0]  difference_next_q [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      chip_i[k] = sym_i[8*k +: 8];
      chip_q[k] = sym_q[8*k +: 8];
      tail_i[k] = capture[(k / 4) * 64 + (k % 4) * 14 +: 7];
      tail_q[k] = capture[(k / 4) * 64 + (k % 4) * 14 + 7 +: 7];
      case (head_phase)
        2'd0: begin
          rotated_i[k] = tail_i[k];
          rotated_q[k] = tail_q[k];
        end
        2'd1: begin
          rotated_i[k] = -tail_q[k];
          rotated_q[k] = tail_i[k];
        end
        2'd2: begin
          rotated_i[k] = -tail_i[k];
          rotated_q[k] = -tail_q[k];
        end
        default: begin
          rotated_i[k] = tail_q[k];
          rotated_q[k] = -tail_i[k];
        end
      endcase
      difference_next_i[k] = 9'(chip_i[k]) - 9'(rotated_i[k]);
      difference_next_q[k] = 9'(chip_q[k]) - 9'(rotated_q[k]);
    end
  end

  logic signed [8:0]  difference_i [8];
  logic signed [8:0]  difference_q [8];
  logic signed [6:0]  cancel_i [8];
  logic signed [6:0]  cancel_q [8];
  logic [15:0]        difference_energy;
  logic [1:0]         difference_phase;
  logic [17:0]        difference_metric;

  always_ff @(posedge difference_clk) begin
    for (int k = 0; k < 8; k++) begin
      difference_i[k] <= difference_next_i[k];
      difference_q[k] <= difference_next_q[k];
      cancel_i[k] <= rotated_i[k];
      cancel_q[k] <= rotated_q[k];
    end
    difference_energy <= {capture[127:120], capture[63:56]};
    difference_phase <= head_phase;
    difference_metric <= head_metric;
  end

  // transform stage 1 and tail products
  logic signed [11:0] chip_wide_i [8];
  logic signed [11:0] chip_wide_q [8];
  logic signed [9:0]  first_next_i [4][4];
  logic signed [9:0]  first_next_q [4][4];
  logic signed [14:0] product_next [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      chip_wide_i[k] = 12'(difference_i[k]);
      chip_wide_q[k] = 12'(difference_q[k]);
      product_next[k] = 15'(chip_i[k] * cancel_i[k]) + 15'(chip_q[k] * cancel_q[k]);
    end
    for (int p2 = 0; p2 < 4; p2++) begin
      first_next_i[p2][0] = 10'(chip_wide_i[7] - turned_real(chip_wide_i[6], chip_wide_q[6], 2'(p2)));
      first_next_q[p2][0] = 10'(chip_wide_q[7] - turned_imag(chip_wide_i[6], chip_wide_q[6], 2'(p2)));
      first_next_i[p2][1] = 10'(chip_wide_i[5] + turned_real(chip_wide_i[4], chip_wide_q[4], 2'(p2)));
      first_next_q[p2][1] = 10'(chip_wide_q[5] + turned_imag(chip_wide_i[4], chip_wide_q[4], 2'(p2)));
      first_next_i[p2][2] = 10'(turned_real(chip_wide_i[2], chip_wide_q[2], 2'(p2)) - chip_wide_i[3]);
      first_next_q[p2][2] = 10'(turned_imag(chip_wide_i[2], chip_wide_q[2], 2'(p2)) - chip_wide_q[3]);
      first_next_i[p2][3] = 10'(chip_wide_i[1] + turned_real(chip_wide_i[0], chip_wide_q[0], 2'(p2)));
      first_next_q[p2][3] = 10'(chip_wide_q[1] + turned_imag(chip_wide_i[0], chip_wide_q[0], 2'(p2)));
    end
  end

  logic signed [9:0]  first_i [4][4];
  logic signed [9:0]  first_q [4][4];
  logic signed [14:0] product [8];
  logic [15:0]        first_energy;
  logic [1:0]         first_phase;
  logic [17:0]        first_metric;

  always_ff @(posedge first_clk) begin
    for (int p2 = 0; p2 < 4; p2++) begin
      for (int j = 0; j < 4; j++) begin
        first_i[p2][j] <= first_next_i[p2][j];
        first_q[p2][j] <= first_next_q[p2][j];
      end
    end
    for (int k = 0; k < 8; k++) begin
      product[k] <= product_next[k];
    end
    first_energy <= difference_energy;
    first_phase <= difference_phase;
    first_metric <= difference_metric;
  end

  // transform stage 2 and correlation with the tail
  logic signed [17:0] correlation_next;
  logic signed [17:0] correlation;
  logic [15:0]        second_energy;
  logic [1:0]         second_phase;
  logic [17:0]        second_metric;

  always_comb begin
    correlation_next = '0;
    for (int k = 0; k < 8; k++) begin
      correlation_next = correlation_next + 18'(product[k]);
    end
  end

  always_ff @(posedge second_clk) begin
    correlation <= correlation_next;
    second_energy <= first_energy;
    second_phase <= first_phase;
    second_metric <= first_metric;
  end

  logic signed [10:0] upper_i [4][4];
  logic signed [10:0] upper_q [4][4];
  logic signed [10:0] lower_i [4][4];
  logic signed [10:0] lower_q [4][4];

  for (genvar p2 = 0; p2 < 4; p2++) begin : gen_second_phi2
    for (genvar p3 = 0; p3 < 4; p3++) begin : gen_second_phi3
      logic signed [10:0] upper_next_i;
      logic signed [10:0] upper_next_q;
      logic signed [10:0] lower_next_i;
      logic signed [10:0] lower_next_q;
      logic signed [11:0] b_i;
      logic signed [11:0] b_q;
      logic signed [11:0] d_i;
      logic signed [11:0] d_q;

      assign b_i = 12'(first_i[p2][1]);
      assign b_q = 12'(first_q[p2][1]);
      assign d_i = 12'(first_i[p2][3]);
      assign d_q = 12'(first_q[p2][3]);
      assign upper_next_i = 11'(12'(first_i[p2][0]) + turned_real(b_i, b_q, 2'(p3)));
      assign upper_next_q = 11'(12'(first_q[p2][0]) + turned_imag(b_i, b_q, 2'(p3)));
      assign lower_next_i = 11'(12'(first_i[p2][2]) + turned_real(d_i, d_q, 2'(p3)));
      assign lower_next_q = 11'(12'(first_q[p2][2]) + turned_imag(d_i, d_q, 2'(p3)));

      logic signed [10:0] upper_held_i;
      logic signed [10:0] upper_held_q;
      logic signed [10:0] lower_held_i;
      logic signed [10:0] lower_held_q;

      // the two groups that carry the 5.5 Mb/s codewords keep clocking at that rate
      if (p3 == 0 && p2 % 2 == 1) begin : gen_low_rate
        always_ff @(posedge second_clk) begin
          upper_held_i <= upper_next_i;
          upper_held_q <= upper_next_q;
          lower_held_i <= lower_next_i;
          lower_held_q <= lower_next_q;
        end
      end else begin : gen_full_rate
        always_ff @(posedge second_full_clk) begin
          upper_held_i <= upper_next_i;
          upper_held_q <= upper_next_q;
          lower_held_i <= lower_next_i;
          lower_held_q <= lower_next_q;
        end
      end

      assign upper_i[p2][p3] = upper_held_i;
      assign upper_q[p2][p3] = upper_held_q;
      assign lower_i[p2][p3] = lower_held_i;
      assign lower_q[p2][p3] = lower_held_q;
    end
  end

  // survivor terms of the branch metric
  logic signed [20:0] amplitude_term;
  logic signed [20:0] tail_term;
  logic signed [20:0] upper_bound_wide;
  logic signed [20:0] lower_bound_wide;
  logic [3:0]         shift;
  logic signed [11:0] upper_limit;
  logic signed [11:0] lower_limit;
  logic [17:0]        metric_sum;
  logic [17:0]        metric_high;
  logic [17:0]        metric_low;
  logic [1:0]         step_base;

  assign shift = 4'(sym_amp) + 4'd1;
  assign amplitude_term = 21'sd8 <<< (2 * sym_amp);

  // the distance lies in 0..65535 after the clamp, so the terms are centred on 32768 for the
  // signed limit compares below, and the metric adds the 32768 back
  assign tail_term = 21'(sym_power) + amplitude_term + 21'(second_energy) - 21'(correlation) - 21'(correlation) - 21'sd32768;
  assign upper_bound_wide = (tail_term - 21'sd32768) >>> shift;
  assign lower_bound_wide = (tail_term + 21'sd32768) >>> shift;

  always_ff @(posedge pick_clk) begin
    upper_limit <= limited(upper_bound_wide);
    lower_limit <= limited(lower_bound_wide);
    metric_sum <= second_metric + tail_term[17:0] + 18'd32768;
    metric_high <= second_metric + 18'd65535;
    metric_low <= second_metric;
    step_base <= second_phase + {sym_half, 1'b0};
  end

  // transform stage 3, phase pick and candidate metrics
  for (genvar c = 0; c < 64; c++) begin : gen_codeword
    localparam int PHI2 = (c / 4) % 4;
    localparam int PHI3 = c / 16;
    localparam int PHI4 = c % 4;
    localparam bit LOW_RATE = (PHI3 == 0) && (PHI2 % 2 == 1) && (PHI4 % 2 == 0);

    logic signed [11:0] lower_wide_i;
    logic signed [11:0] lower_wide_q;
    logic signed [11:0] sum_i;
    logic signed [11:0] sum_q;
    logic [10:0]        folded_i;
    logic [10:0]        folded_q;
    logic               real_wins;
    logic [10:0]        magnitude_next;
    logic               negative_next;
    logic [1:0]         phase_next;

    assign lower_wide_i = 12'(lower_i[PHI2][PHI3]);
    assign lower_wide_q = 12'(lower_q[PHI2][PHI3]);
    assign sum_i = 12'(upper_i[PHI2][PHI3]) + turned_real(lower_wide_i, lower_wide_q, 2'(PHI4));
    assign sum_q = 12'(upper_q[PHI2][PHI3]) + turned_imag(lower_wide_i, lower_wide_q, 2'(PHI4));

    // one's complement magnitudes with the sign bit appended, which keeps the tie order of the phases
    assign folded_i = sum_i[10:0] ^ {11{sum_i[11]}};
    assign folded_q = sum_q[10:0] ^ {11{sum_q[11]}};
    assign real_wins = {folded_i, sum_i[11]} >= {folded_q, sum_q[11]};
    assign magnitude_next = real_wins ? folded_i : folded_q;
    assign negative_next = real_wins ? sum_i[11] : sum_q[11];
    assign phase_next = {negative_next, !real_wins};

    logic [10:0] magnitude;
    logic        negative;
    logic [1:0]  phase;

    if (LOW_RATE) begin : gen_low_rate
      always_ff @(posedge pick_clk) begin
        magnitude <= magnitude_next;
        negative <= negative_next;
        phase <= phase_next;
      end
    end else begin : gen_full_rate
      always_ff @(posedge pick_full_clk) begin
        magnitude <= magnitude_next;
        negative <= negative_next;
        phase <= phase_next;
      end
    end

    // the magnitude is |Z| - negative, so the missing one goes into the fill bits and the carry
    logic        fill;
    logic [17:0] inverted;
    logic [25:0] spread;
    logic [17:0] scaled;
    logic [17:0] metric_plain;
    logic [12:0] upper_check;
    logic [12:0] lower_check;
    logic        clamp_high;
    logic        clamp_low;
    logic [17:0] metric_next;
    logic [1:0]  step_next;

    assign fill = !negative;
    assign inverted = ~18'(magnitude);
    assign spread = {inverted, {8{fill}}} << shift;
    assign scaled = 18'(spread >> 8);
    assign metric_plain = metric_sum + scaled + 18'(fill);
    assign upper_check = 13'(magnitude) + ~13'(upper_limit) + 13'(negative);
    assign lower_check = 13'(lower_limit) + ~13'(magnitude) + 13'(fill);
    assign clamp_high = $signed(upper_check) < 0;
    assign clamp_low = $signed(lower_check) < 0;
    assign step_next = phase - step_base;

    always_comb begin
      if (clamp_high) begin
        metric_next = metric_high;
      end else if (clamp_low) begin
        metric_next = metric_low;
      end else begin
        metric_next = metric_plain;
      end
    end

    logic [17:0] metric_out;
    logic [1:0]  phase_out;
    logic [1:0]  step_out;

    if (LOW_RATE) begin : gen_low_rate_output
      always_ff @(posedge output_clk) begin
        metric_out <= metric_next;
        phase_out <= phase;
        step_out <= step_next;
      end
    end else begin : gen_full_rate_output
      always_ff @(posedge output_full_clk) begin
        metric_out <= metric_next;
        phase_out <= phase;
        step_out <= step_next;
      end
    end

    assign candidate_metric[18*c +: 18] = metric_out;
    assign candidate_phase[2*c +: 2] = phase_out;
    assign candidate_step[2*c +: 2] = step_out;
  end

endmodule
