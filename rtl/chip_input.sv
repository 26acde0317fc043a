module chip_input #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_enable,

  input  logic              chip_valid,
  output logic              chip_ready,
  input  logic        [9:0] chip_i,
  input  logic        [9:0] chip_q,
  input  logic              chip_tap,
  input  logic              chip_last,

  input  logic              cfg_rate,
  input  logic        [1:0] cfg_in_shift,
  input  logic        [2:0] cfg_amp,
  input  logic              cfg_valid,

  output logic              sym_start,
  output logic       [63:0] sym_i,
  output logic       [63:0] sym_q,
  output logic              sym_rate,
  output logic        [2:0] sym_amp,
  output logic              sym_half,
  output logic              sym_last,
  output logic       [17:0] sym_power,

  output logic              pkt_init,
  output logic              build_start,
  output logic              tap_write,
  output logic        [3:0] tap_index,
  output logic signed [8:0] tap_i,
  output logic signed [8:0] tap_q,
  output logic              pkt_end,
  output logic              pkt_end_symbols
);

  localparam int GROUPS = (64 + LANES - 1) / LANES;
  localparam int UPDATE_CYCLE = (LANES == 5) ? GROUPS + 9 : GROUPS + 8;
  localparam int BUILD_DELAY = (UPDATE_CYCLE + 1 > 25) ? UPDATE_CYCLE + 1 : 25;
  localparam int PACE_CYCLES = 104;
  localparam int BUILD_CYCLES = 80;
  localparam logic [6:0] AGE_LIMIT = 7'd127;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_TAPS,
    PHASE_BUILD,
    PHASE_CHIPS
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        ready;
  logic        ready_next;
  logic [3:0]  tap_count;
  logic [3:0]  tap_count_next;
  logic [2:0]  chip_count;
  logic [2:0]  chip_count_next;
  logic [6:0]  age;
  logic [6:0]  age_next;
  logic        has_symbols;
  logic        has_symbols_next;
  logic        build_running;
  logic        build_running_next;
  logic [6:0]  build_count;
  logic        build_waiting;
  logic        build_begin;
  logic        start_packet;

  logic        transfer;
  logic        take_tap_next;
  logic        take_chip_next;
  logic        take_eighth_next;
  logic        end_next;
  logic        end_symbols_next;
  logic        take_tap;
  logic        take_chip;
  logic        take_eighth;
  logic        build_pulse;
  logic [2:0]  chip_position;

  logic [9:0]  port_i;
  logic [9:0]  port_q;
  logic        port_last;
  logic        packet_rate;
  logic [1:0]  packet_shift;
  logic [2:0]  packet_amp;
  logic        first_symbol;
  logic        odd_symbol;

  logic signed [7:0] rounded_i;
  logic signed [7:0] rounded_q;
  logic [7:0]  buffer_i [7];
  logic [7:0]  buffer_q [7];

  logic        unit_enable;
  logic        unit_clk;
  logic        port_clk;
  logic        symbol_clk;

  assign chip_ready = ready & cfg_valid;
  assign transfer = chip_valid & chip_ready;

  // clock gates
  assign unit_enable = chip_valid
                     | take_tap
                     | take_chip
                     | take_eighth
                     | pkt_end
                     | build_pulse
                     | (phase == PHASE_BUILD)
                     | (age != AGE_LIMIT);

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  clock_gate u_port_gate (
    .clk(unit_clk),
    .enable(transfer),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  clock_gate u_symbol_gate (
    .clk(unit_clk),
    .enable(take_eighth),
    .test_enable(test_enable),
    .gated_clk(symbol_clk)
  );

  // port phases
  always_comb begin
    phase_next = phase;
    tap_count_next = tap_count;
    chip_count_next = chip_count;
    has_symbols_next = has_symbols;
    age_next = (age == AGE_LIMIT) ? age : age + 7'd1;
    start_packet = 1'b0;
    take_tap_next = 1'b0;
    take_chip_next = 1'b0;
    take_eighth_next = 1'b0;
    end_next = 1'b0;
    end_symbols_next = 1'b0;

    case (phase)
      PHASE_IDLE: begin
        if (transfer && chip_tap) begin
          start_packet = 1'b1;
        end
      end

      PHASE_TAPS: begin
        if (transfer && chip_tap) begin
          take_tap_next = 1'b1;
          tap_count_next = tap_count + 4'd1;
          if (tap_count == 4'd8) begin
            phase_next = PHASE_BUILD;
          end
        end
      end

      PHASE_BUILD: begin
        if (build_running && build_count == 7'(BUILD_CYCLES - 1)) begin
          phase_next = PHASE_CHIPS;
        end
      end

      PHASE_CHIPS: begin
        if (transfer && chip_tap) begin
          end_next = 1'b1;
          end_symbols_next = has_symbols;
          start_packet = 1'b1;
        end else if (transfer) begin
          chip_count_next = chip_count + 3'd1;
          if (chip_count == 3'd7) begin
            take_eighth_next = 1'b1;
            age_next = 7'd1;
            has_symbols_next = 1'b1;
          end else begin
            take_chip_next = 1'b1;
          end
          if (chip_last) begin
            end_next = 1'b1;
            end_symbols_next = has_symbols_next;
            phase_next = PHASE_IDLE;
            chip_count_next = 3'd0;
          end
        end
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase

    if (start_packet) begin
      phase_next = PHASE_TAPS;
      tap_count_next = 4'd1;
      chip_count_next = 3'd0;
      has_symbols_next = 1'b0;
      take_tap_next = 1'b1;
    end
  end

  // B0 is the first build cycle at least BUILD_DELAY cycles after the last symbol
  assign build_waiting = (phase_next == PHASE_BUILD) && !build_running;
  assign build_begin = build_waiting && (age_next >= 7'(BUILD_DELAY));

  always_comb begin
    build_running_next = build_running;
    if (build_begin) begin
      build_running_next = 1'b1;
    end else if (phase_next != PHASE_BUILD) begin
      build_running_next = 1'b0;
    end
  end

  always_comb begin
    case (phase_next)
      PHASE_BUILD: ready_next = 1'b0;
      PHASE_CHIPS: ready_next = !(chip_count_next == 3'd7 && age_next < 7'(PACE_CYCLES));
      default: ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      ready <= 1'b1;
      tap_count <= 4'd0;
      chip_count <= 3'd0;
      age <= AGE_LIMIT;
      has_symbols <= 1'b0;
      build_running <= 1'b0;
      build_count <= 7'd0;
    end else begin
      phase <= phase_next;
      ready <= ready_next;
      tap_count <= tap_count_next;
      chip_count <= chip_count_next;
      age <= age_next;
      has_symbols <= has_symbols_next;
      build_running <= build_running_next;
      build_count <= build_begin ? 7'd0 : build_count + 7'd1;
    end
  end

  // transfer kinds, seen in the cycle after the transfer
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      take_tap <= 1'b0;
      take_chip <= 1'b0;
      take_eighth <= 1'b0;
      pkt_end <= 1'b0;
      pkt_end_symbols <= 1'b0;
      build_pulse <= 1'b0;
      tap_index <= 4'd0;
      chip_position <= 3'd0;
    end else begin
      take_tap <= take_tap_next;
      take_chip <= take_chip_next;
      take_eighth <= take_eighth_next;
      pkt_end <= end_next;
      pkt_end_symbols <= end_symbols_next;
      build_pulse <= build_begin;
      tap_index <= start_packet ? 4'd0 : tap_count;
      chip_position <= chip_count;
    end
  end

  // port registers at the west edge
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      port_i <= 10'd0;
      port_q <= 10'd0;
      port_last <= 1'b0;
    end else begin
      port_i <= chip_i;
      port_q <= chip_q;
      port_last <= chip_last;
    end
  end

  // packet values from the first tap
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      packet_rate <= 1'b0;
      packet_shift <= 2'd1;
      packet_amp <= 3'd5;
    end else if (start_packet) begin
      packet_rate <= cfg_rate;
      packet_shift <= cfg_in_shift;
      packet_amp <= cfg_amp;
    end
  end

  // symbol index parity, a new packet wins over a symbol load in the same cycle
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      first_symbol <= 1'b1;
      odd_symbol <= 1'b0;
    end else if (start_packet) begin
      first_symbol <= 1'b1;
      odd_symbol <= 1'b0;
    end else if (take_eighth) begin
      first_symbol <= 1'b0;
      odd_symbol <= !odd_symbol;
    end
  end

  // rounding
  input_round u_round_i (
    .value(port_i),
    .shift(packet_shift),
    .chip(rounded_i),
    .tap(tap_i)
  );

  input_round u_round_q (
    .value(port_q),
    .shift(packet_shift),
    .chip(rounded_q),
    .tap(tap_q)
  );

  assign tap_write = take_tap;

  // symbol buffer, data only: every chip is written before the symbol load reads it
  for (genvar k = 0; k < 7; k++) begin : gen_buffer
    logic       buffer_clk;
    logic [7:0] stored_i;
    logic [7:0] stored_q;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(take_chip && chip_position == 3'(k)),
      .test_enable(test_enable),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      stored_i <= rounded_i;
      stored_q <= rounded_q;
    end

    assign buffer_i[k] = stored_i;
    assign buffer_q[k] = stored_q;
  end

  // symbol broadcast
  assign sym_start = take_eighth;

  always_ff @(posedge symbol_clk or negedge reset_n) begin
    if (!reset_n) begin
      sym_i <= 64'd0;
      sym_q <= 64'd0;
      sym_rate <= 1'b0;
      sym_amp <= 3'd0;
      sym_half <= 1'b0;
      sym_last <= 1'b0;
    end else begin
      sym_i <= {rounded_i, buffer_i[6], buffer_i[5], buffer_i[4], buffer_i[3], buffer_i[2], buffer_i[1], buffer_i[0]};
      sym_q <= {rounded_q, buffer_q[6], buffer_q[5], buffer_q[4], buffer_q[3], buffer_q[2], buffer_q[1], buffer_q[0]};
      sym_rate <= packet_rate;
      sym_amp <= packet_amp;
      sym_half <= first_symbol | odd_symbol;
      sym_last <= port_last;
    end
  end

  // symbol power, squares in cycle 2 and their sum in cycle 3
  logic        square_step;
  logic        sum_step;
  logic        square_clk;
  logic        power_clk;
  logic [14:0] chip_power [8];
  logic [17:0] power_sum;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      square_step <= 1'b0;
      sum_step <= 1'b0;
    end else begin
      square_step <= take_eighth;
      sum_step <= square_step;
    end
  end

  clock_gate u_square_gate (
    .clk(unit_clk),
    .enable(square_step),
    .test_enable(test_enable),
    .gated_clk(square_clk)
  );

  clock_gate u_power_gate (
    .clk(unit_clk),
    .enable(sum_step),
    .test_enable(test_enable),
    .gated_clk(power_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : gen_square
    logic signed [7:0]  chip_real;
    logic signed [7:0]  chip_imaginary;
    logic signed [15:0] square_real;
    logic signed [15:0] square_imaginary;

    assign chip_real = sym_i[8 * k +: 8];
    assign chip_imaginary = sym_q[8 * k +: 8];
    assign square_real = chip_real * chip_real;
    assign square_imaginary = chip_imaginary * chip_imaginary;

    always_ff @(posedge square_clk or negedge reset_n) begin
      if (!reset_n) begin
        chip_power[k] <= 15'd0;
      end else begin
        chip_power[k] <= square_real[14:0] + square_imaginary[14:0];
      end
    end
  end

  always_comb begin
    power_sum = 18'd0;
    for (int k = 0; k < 8; k++) begin
      power_sum = power_sum + 18'(chip_power[k]);
    end
  end

  always_ff @(posedge power_clk or negedge reset_n) begin
    if (!reset_n) begin
      sym_power <= 18'd0;
    end else begin
      sym_power <= power_sum;
    end
  end

  assign pkt_init = build_pulse;
  assign build_start = build_pulse;

endmodule
