module cck_rsse #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  input  logic        chip_valid,
  output logic        chip_ready,
  input  logic [9:0]  chip_i,
  input  logic [9:0]  chip_q,
  input  logic        chip_tap,
  input  logic        chip_last,

  output logic        tent_valid,
  output logic [7:0]  tent_data,

  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic        dec_last,

  input  logic        ring_din,
  input  logic        ring_shift,
  input  logic        ring_upd,
  output logic        ring_dout
);

  logic         reset_n;
  logic         ring_reset_n;
  logic         status_reset_n;

  logic         cfg_rate;
  logic [1:0]   cfg_in_shift;
  logic [2:0]   cfg_amp;
  logic         cfg_valid;
  logic [7:0]   status;

  logic         sym_start;
  logic [63:0]  sym_i;
  logic [63:0]  sym_q;
  logic         sym_rate;
  logic [2:0]   sym_amp;
  logic         sym_half;
  logic [17:0]  sym_power;
  logic         sym_last;
  logic         pkt_init;
  logic         build_start;
  logic         tap_write;
  logic [3:0]   tap_index;
  logic [8:0]   tap_i;
  logic [8:0]   tap_q;
  logic         pkt_end;
  logic         pkt_end_symbols;

  logic         tail_write;
  logic [5:0]   tail_address;
  logic [127:0] tail_data;
  logic         tail_done;

  logic [511:0] decision;
  logic         decision_valid;
  logic         decision_rate;
  logic         best_valid;
  logic [5:0]   best_index;

  // scan chains are stitched after placement
  assign scan_out = 17'd0;

  // resets
  reset_sync u_reset_sync_core (
    .clk(clk),
    .reset_port_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n)
  );

  reset_sync u_reset_sync_ring (
    .clk(clk_ring),
    .reset_port_n(rst_ring_n),
    .test_mode(test_mode),
    .reset_n(ring_reset_n)
  );

  // The status sender on clk follows the ring's reset, not the core's, so that a core reset
  // never changes the value that the ring may be copying (review R21).
  reset_sync u_reset_sync_status (
    .clk(clk),
    .reset_port_n(rst_ring_n),
    .test_mode(test_mode),
    .reset_n(status_reset_n)
  );

  // west edge
  chip_input #(
    .LANES(LANES)
  ) u_chip_input (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .chip_valid(chip_valid),
    .chip_ready(chip_ready),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .chip_tap(chip_tap),
    .chip_last(chip_last),
    .cfg_rate(cfg_rate),
    .cfg_in_shift(cfg_in_shift),
    .cfg_amp(cfg_amp),
    .cfg_valid(cfg_valid),
    .sym_start(sym_start),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_rate(sym_rate),
    .sym_amp(sym_amp),
    .sym_half(sym_half),
    .sym_power(sym_power),
    .sym_last(sym_last),
    .pkt_init(pkt_init),
    .build_start(build_start),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .pkt_end(pkt_end),
    .pkt_end_symbols(pkt_end_symbols)
  );

  // north edge
  config_ring u_config_ring (
    .clk(clk),
    .reset_n(reset_n),
    .clk_ring(clk_ring),
    .ring_reset_n(ring_reset_n),
    .status_reset_n(status_reset_n),
    .test_enable(scan_en),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_upd(ring_upd),
    .ring_dout(ring_dout),
    .cfg_rate(cfg_rate),
    .cfg_in_shift(cfg_in_shift),
    .cfg_amp(cfg_amp),
    .cfg_valid(cfg_valid),
    .status(status)
  );

  tail_builder u_tail_builder (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .build_start(build_start),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .tail_write(tail_write),
    .tail_address(tail_address),
    .tail_data(tail_data),
    .tail_done(tail_done)
  );

  // lanes and the compare-select bank
  logic [LANES-1:0]        tail_read;
  logic [4:0]              tail_read_group;
  logic                    survivor_load;
  logic [LANES-1:0]        survivor_valid;
  logic [2*LANES-1:0]      survivor_phase;
  logic [18*LANES-1:0]     survivor_metric;
  logic [LANES-1:0]        candidate_valid;
  logic [LANES*64*18-1:0]  candidate_metric;
  logic [LANES*128-1:0]    candidate_phase;
  logic [LANES*128-1:0]    candidate_step;
  logic                    search_start;
  logic [63:0]             state_valid;
  logic [64*18-1:0]        state_metric;
  logic [127:0]            state_phase;

  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    lane #(
      .LANE_INDEX(n),
      .LANES(LANES)
    ) u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .test_enable(scan_en),
      .sym_i(sym_i),
      .sym_q(sym_q),
      .sym_rate(sym_rate),
      .sym_amp(sym_amp),
      .sym_half(sym_half),
      .sym_power(sym_power),
      .tail_write(tail_write),
      .tail_address(tail_address),
      .tail_data(tail_data),
      .tail_read(tail_read[n]),
      .tail_read_group(tail_read_group),
      .survivor_load(survivor_load),
      .survivor_valid(survivor_valid[n]),
      .survivor_phase(survivor_phase[2*n +: 2]),
      .survivor_metric(survivor_metric[18*n +: 18]),
      .candidate_valid(candidate_valid[n]),
      .candidate_metric(candidate_metric[64*18*n +: 64*18]),
      .candidate_phase(candidate_phase[128*n +: 128]),
      .candidate_step(candidate_step[128*n +: 128])
    );
  end

  acs_bank #(
    .LANES(LANES)
  ) u_acs_bank (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .sym_start(sym_start),
    .sym_rate(sym_rate),
    .pkt_init(pkt_init),
    .tail_done(tail_done),
    .tail_read(tail_read),
    .tail_read_group(tail_read_group),
    .survivor_load(survivor_load),
    .survivor_valid(survivor_valid),
    .survivor_phase(survivor_phase),
    .survivor_metric(survivor_metric),
    .candidate_valid(candidate_valid),
    .candidate_metric(candidate_metric),
    .candidate_phase(candidate_phase),
    .candidate_step(candidate_step),
    .search_start(search_start),
    .state_valid(state_valid),
    .state_metric(state_metric),
    .state_phase(state_phase),
    .decision(decision),
    .decision_valid(decision_valid),
    .decision_rate(decision_rate)
  );

  best_state u_best_state (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .search_start(search_start),
    .state_valid(state_valid),
    .state_metric(state_metric),
    .state_phase(state_phase),
    .best_valid(best_valid),
    .best_index(best_index),
    .tent_valid(tent_valid),
    .tent_data(tent_data)
  );

  // east edge
  traceback #(
    .LANES(LANES)
  ) u_traceback (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .sym_start(sym_start),
    .sym_rate(sym_rate),
    .pkt_init(pkt_init),
    .pkt_end(pkt_end),
    .pkt_end_symbols(pkt_end_symbols),
    .decision(decision),
    .decision_valid(decision_valid),
    .decision_rate(decision_rate),
    .best_valid(best_valid),
    .best_index(best_index),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .status(status)
  );

endmodule
