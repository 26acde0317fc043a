module tail_builder (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              build_start,
  input  logic              tap_write,
  input  logic        [3:0] tap_index,
  input  logic signed [8:0] tap_i,
  input  logic signed [8:0] tap_q,

  output logic              tail_write,
  output logic        [5:0] tail_address,
  output logic      [127:0] tail_data,
  output logic              tail_done
);

  logic signed [8:0]  tap_real [1:8];
  logic signed [8:0]  tap_imag [1:8];

  logic               issuing;
  logic [5:0]         issue_index;
  logic [4:0]         valid;
  logic [5:0]         index [5];
  logic [1:0]         exponent [8];

  logic signed [11:0] tail_real [8];
  logic signed [11:0] tail_imag [8];
  logic signed [6:0]  rounded [16];
  logic signed [6:0]  rounded_next [16];
  logic signed [6:0]  rounded_early [16];
  logic signed [6:0]  rounded_late [16];
  logic [10:0]        square_stored [16];
  logic [11:0]        square [16];
  logic [11:0]        square_next [16];
  logic [13:0]        quarter_sum [4];
  logic [13:0]        quarter_sum_next [4];
  logic [15:0]        energy;
  logic [127:0]       packed_next;

  logic               unit_clk;
  logic               stage_clk [6];

  // clock gates
  clock_gate u_unit_gate (
    .clk(clk),
    .enable(tap_write | build_start | issuing | (|valid) | tail_write | tail_done),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  for (genvar s = 0; s < 6; s++) begin : gen_stage_gate
    logic stage_enable;

    if (s == 0) begin : gen_issue
      assign stage_enable = issuing;
    end else begin : gen_valid
      assign stage_enable = valid[s - 1];
    end

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(stage_enable),
      .test_enable(test_enable),
      .gated_clk(stage_clk[s])
    );
  end

  // taps h1 to h8, h0 leaves no tail
  for (genvar m = 1; m <= 8; m++) begin : gen_tap
    logic              tap_clk;
    logic signed [8:0] stored_real;
    logic signed [8:0] stored_imag;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(tap_write && tap_index == 4'(m)),
      .test_enable(test_enable),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk or negedge reset_n) begin
      if (!reset_n) begin
        stored_real <= 9'sd0;
        stored_imag <= 9'sd0;
      end else begin
        stored_real <= tap_i;
        stored_imag <= tap_q;
      end
    end

    assign tap_real[m] = stored_real;
    assign tap_imag[m] = stored_imag;
  end

  // codeword sequence and stage valids
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      issue_index <= 6'd0;
      valid <= 5'd0;
      tail_done <= 1'b0;
    end else begin
      if (build_start) begin
        issuing <= 1'b1;
      end else if (issue_index == 6'd63) begin
        issuing <= 1'b0;
      end
      if (build_start) begin
        issue_index <= 6'd0;
      end else if (issuing) begin
        issue_index <= issue_index + 6'd1;
      end
      valid <= {valid[3:0], issuing};
      tail_done <= tail_write & (tail_address == 6'd63);
    end
  end

  // codeword chip exponents, c = 16 phi3 + 4 phi2 + phi4, chip j is j^exponent[j]
  logic [1:0] phi2;
  logic [1:0] phi3;
  logic [1:0] phi4;

  assign phi2 = issue_index[3:2];
  assign phi3 = issue_index[5:4];
  assign phi4 = issue_index[1:0];
  assign exponent[0] = phi2 + phi3 + phi4;
  assign exponent[1] = phi3 + phi4;
  assign exponent[2] = phi2 + phi4;
  assign exponent[3] = phi4 + 2'd2;
  assign exponent[4] = phi2 + phi3;
  assign exponent[5] = phi3;
  assign exponent[6] = phi2 + 2'd2;
  assign exponent[7] = 2'd0;

  // stage 1: rotated taps summed in pairs
  // Pipeline data registers carry no reset because the stage valid bits qualify them.
  // Tail chip k sums h[8-n] c[k+n] for n = 0 .. 7-k, so each chip has its own number of terms.
  for (genvar k = 0; k < 8; k++) begin : gen_chip
    localparam int TERMS = 8 - k;
    localparam int PAIRS = (TERMS + 1) / 2;

    logic signed [8:0]  term_real [TERMS];
    logic signed [8:0]  term_imag [TERMS];
    logic signed [9:0]  pair_real [PAIRS];
    logic signed [9:0]  pair_imag [PAIRS];
    logic signed [11:0] sum_real;
    logic signed [11:0] sum_imag;

    for (genvar n = 0; n < TERMS; n++) begin : gen_term
      always_comb begin
        case (exponent[k + n])
          2'd0: begin
            term_real[n] = tap_real[8 - n];
            term_imag[n] = tap_imag[8 - n];
          end
          2'd1: begin
            term_real[n] = -tap_imag[8 - n];
            term_imag[n] = tap_real[8 - n];
          end
          2'd2: begin
            term_real[n] = -tap_real[8 - n];
            term_imag[n] = -tap_imag[8 - n];
          end
          default: begin
            term_real[n] = tap_imag[8 - n];
            term_imag[n] = -tap_real[8 - n];
          end
        endcase
      end
    end

    for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
      logic signed [9:0] pair_real_next;
      logic signed [9:0] pair_imag_next;

      if (2 * p + 1 < TERMS) begin : gen_sum
        assign pair_real_next = 10'(term_real[2 * p]) + 10'(term_real[2 * p + 1]);
        assign pair_imag_next = 10'(term_imag[2 * p]) + 10'(term_imag[2 * p + 1]);
      end else begin : gen_single
        assign pair_real_next = 10'(term_real[2 * p]);
        assign pair_imag_next = 10'(term_imag[2 * p]);
      end

      always_ff @(posedge stage_clk[0]) begin
        pair_real[p] <= pair_real_next;
        pair_imag[p] <= pair_imag_next;
      end
    end

    // stage 2: full tail sum
    always_comb begin
      sum_real = 12'sd0;
      sum_imag = 12'sd0;
      for (int p = 0; p < PAIRS; p++) begin
        sum_real = sum_real + 12'(pair_real[p]);
        sum_imag = sum_imag + 12'(pair_imag[p]);
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      tail_real[k] <= sum_real;
      tail_imag[k] <= sum_imag;
    end

    // stage 3: halve with ties away from zero, saturate to +/-63
    tail_round u_round_real (
      .value(tail_real[k]),
      .rounded(rounded_next[2 * k])
    );

    tail_round u_round_imag (
      .value(tail_imag[k]),
      .rounded(rounded_next[2 * k + 1])
    );
  end

  // stage 4: squares
  for (genvar r = 0; r < 16; r++) begin : gen_part
    logic [5:0] magnitude;

    assign magnitude = rounded[r][6] ? 6'(-rounded[r]) : rounded[r][5:0];
    assign square_next[r] = magnitude * magnitude;

    // bit 1 of a square is always zero and is not stored
    assign square[r] = {square_stored[r][10:1], 1'b0, square_stored[r][0]};

    always_ff @(posedge stage_clk[2]) begin
      rounded[r] <= rounded_next[r];
    end

    always_ff @(posedge stage_clk[3]) begin
      square_stored[r] <= {square_next[r][11:2], square_next[r][0]};
      rounded_early[r] <= rounded[r];
    end

    always_ff @(posedge stage_clk[4]) begin
      rounded_late[r] <= rounded_early[r];
    end
  end

  // stage 5: energy in quarters
  for (genvar g = 0; g < 4; g++) begin : gen_quarter
    assign quarter_sum_next[g] = 14'(square[4 * g]) + 14'(square[4 * g + 1]) + 14'(square[4 * g + 2]) + 14'(square[4 * g + 3]);

    always_ff @(posedge stage_clk[4]) begin
      quarter_sum[g] <= quarter_sum_next[g];
    end
  end

  assign energy = 16'(quarter_sum[0]) + 16'(quarter_sum[1]) + 16'(quarter_sum[2]) + 16'(quarter_sum[3]);

  // stage 6: table word, low macro chips 0 to 3, high macro chips 4 to 7
  always_comb begin
    packed_next = 128'd0;
    for (int k = 0; k < 4; k++) begin
      packed_next[14 * k +: 7] = rounded_late[2 * k];
      packed_next[14 * k + 7 +: 7] = rounded_late[2 * k + 1];
      packed_next[64 + 14 * k +: 7] = rounded_late[2 * k + 8];
      packed_next[64 + 14 * k + 7 +: 7] = rounded_late[2 * k + 9];
    end
    packed_next[63:56] = energy[7:0];
    packed_next[127:120] = energy[15:8];
  end

  always_ff @(posedge stage_clk[5]) begin
    tail_data <= packed_next;
  end

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      tail_write <= 1'b0;
      tail_address <= 6'd0;
    end else begin
      tail_write <= valid[4];
      tail_address <= index[4];
    end
  end

  // codeword index along the stages
  always_ff @(posedge unit_clk) begin
    index[0] <= issue_index;
    index[1] <= index[0];
    index[2] <= index[1];
    index[3] <= index[2];
    index[4] <= index[3];
  end

endmodule
