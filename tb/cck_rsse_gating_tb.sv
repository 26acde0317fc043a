`timescale 1ns/1ps

module cck_rsse_gating_tb;

  cck_rsse_tb bench ();

  localparam int LANES = 2;
  localparam int GROUPS = 32;
  localparam int UPDATE_CYCLE = 8 + GROUPS;
  localparam int BUILD_CYCLES = 80;

  // gate indices by unit
  localparam int CHIP = 0;
  localparam int RING = CHIP + 12;
  localparam int TAIL = RING + 7;
  localparam int LANE = TAIL + 15;
  localparam int BANK = LANE + 10 * LANES;
  localparam int QUARTER = BANK + 1;
  localparam int BEST = BANK + 83;
  localparam int TRACE = BEST + 5;
  localparam int GATES = TRACE + 35;

  string gate_name [GATES];
  int edges [GATES];
  bit counting = 1'b0;
  string window = "";
  int windows_checked = 0;
  bit failed = 1'b0;

  // edge cycles of the bank's quarter gates in the 5.5 Mb/s window
  int quarter_edge [4][$];

  // the cycle that a rising edge ends
  function automatic int ended_cycle();
    return bench.cycle_at($realtime) - 1;
  endfunction

  function automatic void gate_edge(input int gate);
    if (!counting) begin
      return;
    end
    edges[gate]++;
    if (window == "workload55" && gate >= QUARTER && gate < QUARTER + 4) begin
      quarter_edge[gate - QUARTER].push_back(ended_cycle());
    end
  endfunction

  `define GATE(INDEX, PATH, NAME) \
    initial gate_name[INDEX] = NAME; \
    always @(posedge bench.dut.PATH.gated_clk) gate_edge(INDEX);

  // chip_input
  `GATE(CHIP + 0, u_chip_input.u_unit_gate, "u_chip_input.u_unit_gate")
  `GATE(CHIP + 1, u_chip_input.u_port_gate, "u_chip_input.u_port_gate")
  `GATE(CHIP + 2, u_chip_input.u_symbol_gate, "u_chip_input.u_symbol_gate")
  `GATE(CHIP + 3, u_chip_input.u_square_gate, "u_chip_input.u_square_gate")
  `GATE(CHIP + 4, u_chip_input.u_power_gate, "u_chip_input.u_power_gate")
  for (genvar k = 0; k < 7; k++) begin : gen_buffer
    `GATE(CHIP + 5 + k, u_chip_input.gen_buffer[k].u_gate, $sformatf("u_chip_input.gen_buffer[%0d].u_gate", k))
  end

  // config_ring
  `GATE(RING + 0, u_config_ring.u_ring_gate, "u_config_ring.u_ring_gate")
  `GATE(RING + 1, u_config_ring.u_held_gate, "u_config_ring.u_held_gate")
  `GATE(RING + 2, u_config_ring.u_status_ring_gate, "u_config_ring.u_status_ring_gate")
  `GATE(RING + 3, u_config_ring.u_alive_gate, "u_config_ring.u_alive_gate")
  `GATE(RING + 4, u_config_ring.u_shadow_gate, "u_config_ring.u_shadow_gate")
  `GATE(RING + 5, u_config_ring.u_config_gate, "u_config_ring.u_config_gate")
  `GATE(RING + 6, u_config_ring.u_hold_gate, "u_config_ring.u_hold_gate")

  // tail_builder
  `GATE(TAIL + 0, u_tail_builder.u_unit_gate, "u_tail_builder.u_unit_gate")
  for (genvar s = 0; s < 6; s++) begin : gen_tail_stage
    `GATE(TAIL + 1 + s, u_tail_builder.gen_stage_gate[s].u_gate,
          $sformatf("u_tail_builder.gen_stage_gate[%0d].u_gate", s))
  end
  for (genvar m = 1; m <= 8; m++) begin : gen_tail_tap
    `GATE(TAIL + 6 + m, u_tail_builder.gen_tap[m].u_gate, $sformatf("u_tail_builder.gen_tap[%0d].u_gate", m))
  end

  // lanes
  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    localparam int BASE = LANE + 10 * n;
    `GATE(BASE + 0, gen_lane[n].u_lane.u_lane_gate, $sformatf("gen_lane[%0d].u_lane.u_lane_gate", n))
    `GATE(BASE + 1, gen_lane[n].u_lane.u_capture_gate, $sformatf("gen_lane[%0d].u_lane.u_capture_gate", n))
    `GATE(BASE + 2, gen_lane[n].u_lane.u_difference_gate, $sformatf("gen_lane[%0d].u_lane.u_difference_gate", n))
    `GATE(BASE + 3, gen_lane[n].u_lane.u_first_gate, $sformatf("gen_lane[%0d].u_lane.u_first_gate", n))
    `GATE(BASE + 4, gen_lane[n].u_lane.u_second_gate, $sformatf("gen_lane[%0d].u_lane.u_second_gate", n))
    `GATE(BASE + 5, gen_lane[n].u_lane.u_second_full_gate, $sformatf("gen_lane[%0d].u_lane.u_second_full_gate", n))
    `GATE(BASE + 6, gen_lane[n].u_lane.u_pick_gate, $sformatf("gen_lane[%0d].u_lane.u_pick_gate", n))
    `GATE(BASE + 7, gen_lane[n].u_lane.u_pick_full_gate, $sformatf("gen_lane[%0d].u_lane.u_pick_full_gate", n))
    `GATE(BASE + 8, gen_lane[n].u_lane.u_output_gate, $sformatf("gen_lane[%0d].u_lane.u_output_gate", n))
    `GATE(BASE + 9, gen_lane[n].u_lane.u_output_full_gate, $sformatf("gen_lane[%0d].u_lane.u_output_full_gate", n))
  end

  // acs_bank
  `GATE(BANK + 0, u_acs_bank.u_sequencer_gate, "u_acs_bank.u_sequencer_gate")
  for (genvar q = 0; q < 4; q++) begin : gen_quarter
    `GATE(QUARTER + q, u_acs_bank.gen_quarter[q].u_quarter_gate,
          $sformatf("u_acs_bank.gen_quarter[%0d].u_quarter_gate", q))
    `GATE(BANK + 5 + q, u_acs_bank.gen_quarter[q].u_valid_gate,
          $sformatf("u_acs_bank.gen_quarter[%0d].u_valid_gate", q))
  end
  for (genvar r = 0; r < 5; r++) begin : gen_register_group
    `GATE(BANK + 9 + r, u_acs_bank.gen_register_group[r].u_cross_gate,
          $sformatf("u_acs_bank.gen_register_group[%0d].u_cross_gate", r))
    `GATE(BANK + 14 + r, u_acs_bank.gen_register_group[r].u_update_gate,
          $sformatf("u_acs_bank.gen_register_group[%0d].u_update_gate", r))
  end
  for (genvar c = 0; c < 64; c++) begin : gen_state
    `GATE(BANK + 19 + c, u_acs_bank.gen_state[c].u_compare_select.u_select_gate,
          $sformatf("u_acs_bank.gen_state[%0d].u_compare_select.u_select_gate", c))
  end

  // best_state
  `GATE(BEST + 0, u_best_state.u_search_gate, "u_best_state.u_search_gate")
  `GATE(BEST + 1, u_best_state.u_first_gate, "u_best_state.u_first_gate")
  `GATE(BEST + 2, u_best_state.u_second_gate, "u_best_state.u_second_gate")
  `GATE(BEST + 3, u_best_state.u_best_gate, "u_best_state.u_best_gate")
  `GATE(BEST + 4, u_best_state.u_tent_gate, "u_best_state.u_tent_gate")

  // traceback
  `GATE(TRACE + 0, u_traceback.u_unit_gate, "u_traceback.u_unit_gate")
  `GATE(TRACE + 1, u_traceback.u_capture_gate, "u_traceback.u_capture_gate")
  `GATE(TRACE + 2, u_traceback.u_output_gate, "u_traceback.u_output_gate")
  for (genvar e = 0; e < 32; e++) begin : gen_entry
    `GATE(TRACE + 3 + e, u_traceback.gen_entry[e].u_gate, $sformatf("u_traceback.gen_entry[%0d].u_gate", e))
  end

  `undef GATE

  // the coarse gate of each unit that the table lists as running while its unit works
  localparam int UNIT_GATES = 4 + LANES;
  int unit_gate [UNIT_GATES];

  initial begin
    unit_gate[0] = CHIP;
    unit_gate[1] = TAIL;
    unit_gate[2] = BANK;
    unit_gate[3] = BEST;
    for (int n = 0; n < LANES; n++) begin
      unit_gate[4 + n] = LANE + 10 * n;
    end
  end

  task automatic gate_fail(input string message);
    failed = 1'b1;
    $display("GATING FAIL %s: %s", window, message);
  endtask

  task automatic check_idle(input int cycles);
    for (int g = 0; g < GATES; g++) begin
      if (edges[g] != 0) begin
        gate_fail($sformatf("%s has %0d rising edges in %0d cycles, expected none", gate_name[g], edges[g],
                            cycles));
      end
    end
  endtask

  // the cycle B0 in which a packet's start state is loaded, 80 cycles before chip_ready rises after its taps
  function automatic int packet_start(input int p);
    int ninth;
    int changes;
    ninth = int'(bench.accept_record[bench.packet_first[p] + 8]);
    changes = 0;
    for (int i = 0; i < bench.ready_count; i++) begin
      if (int'(bench.ready_record[i]) > ninth) begin
        changes++;
        if (changes == 2) begin
          return int'(bench.ready_record[i]) - BUILD_CYCLES;
        end
      end
    end
    return -1;
  endfunction

  task automatic check_half_rate(input int open_cycle, input int close_cycle);
    int cycles;
    int expected [$];
    int symbols;
    int stream_cycles;
    int missing;
    int start;
    bit seen [int];
    cycles = close_cycle - open_cycle;

    // survivor updates and packet starts inside the window
    symbols = 0;
    for (int n = 0; n < bench.symbol_total; n++) begin
      if (bench.symbol_last_chip[n] + UPDATE_CYCLE >= open_cycle
          && bench.symbol_last_chip[n] + UPDATE_CYCLE < close_cycle) begin
        expected.push_back(bench.symbol_last_chip[n] + UPDATE_CYCLE);
        symbols++;
      end
    end
    for (int p = 1; p < bench.packet_total; p++) begin
      start = packet_start(p);
      if (start < 0) begin
        gate_fail($sformatf("no build end found for packet %0d in the case's chip_ready record", p));
      end else if (start >= open_cycle && start < close_cycle) begin
        expected.push_back(start);
      end
    end
    expected.sort();
    $display("GATING %s: cycles %0d to %0d, %0d survivor updates and %0d packet starts", window, open_cycle,
             close_cycle - 1, symbols, expected.size() - symbols);

    // quarter 0 runs in every cycle of each survivor stream that lies in the window
    stream_cycles = 0;
    seen.delete();
    foreach (quarter_edge[0][i]) begin
      seen[quarter_edge[0][i]] = 1'b1;
    end
    missing = 0;
    for (int n = 0; n < bench.symbol_total; n++) begin
      for (int g = 0; g < GROUPS; g++) begin
        int cycle;
        cycle = bench.symbol_last_chip[n] + 8 + g;
        if (cycle < open_cycle || cycle >= close_cycle) begin
          continue;
        end
        stream_cycles++;
        if (!seen.exists(cycle)) begin
          if (missing == 0) begin
            gate_fail($sformatf("%s has no rising edge in cycle %0d of symbol %0d's survivor stream",
                                gate_name[QUARTER], 8 + g, n));
          end
          missing++;
        end
      end
    end
    $display("GATING %s: %s has %0d rising edges, %0d stream cycles, %0d of them without one", window,
             gate_name[QUARTER], edges[QUARTER], stream_cycles, missing);

    // quarters 1 to 3 take one edge at each survivor update and packet start, and none in the stream
    for (int q = 1; q < 4; q++) begin
      $display("GATING %s: %s has %0d rising edges, expected %0d", window, gate_name[QUARTER + q],
               edges[QUARTER + q], expected.size());
      if (quarter_edge[q].size() != expected.size()) begin
        gate_fail($sformatf("%s has %0d rising edges in %0d cycles, expected %0d (one at each survivor update and packet start)",
                            gate_name[QUARTER + q], quarter_edge[q].size(), cycles, expected.size()));
        continue;
      end
      foreach (expected[i]) begin
        if (quarter_edge[q][i] != expected[i]) begin
          gate_fail($sformatf("%s has a rising edge at the end of cycle %0d, expected cycle %0d",
                              gate_name[QUARTER + q], quarter_edge[q][i], expected[i]));
          break;
        end
      end
    end

    // the traceback runs in every cycle
    $display("GATING %s: %s has %0d rising edges in %0d cycles", window, gate_name[TRACE], edges[TRACE], cycles);
    if (edges[TRACE] != cycles) begin
      gate_fail($sformatf("%s has %0d rising edges in %0d cycles, expected one in every cycle", gate_name[TRACE],
                          edges[TRACE], cycles));
    end

    // other unit gates run while their unit works, and stop while it waits
    foreach (unit_gate[i]) begin
      $display("GATING %s: %s has %0d rising edges in %0d cycles", window, gate_name[unit_gate[i]],
               edges[unit_gate[i]], cycles);
      if (edges[unit_gate[i]] == 0 || edges[unit_gate[i]] >= cycles) begin
        gate_fail($sformatf("%s has %0d rising edges in %0d cycles, expected to run and to stop",
                            gate_name[unit_gate[i]], edges[unit_gate[i]], cycles));
      end
    end
  endtask

  initial begin : windows
    int open_cycle;
    int close_cycle;
    int clock_edges;
    if (bench.dut.LANES != LANES) begin
      $display("GATING FAIL: the design has %0d lanes, the check lists the gates of %0d", bench.dut.LANES, LANES);
      $finish;
    end
    forever begin
      wait (bench.power_window == "idle" || bench.power_window == "workload55");
      window = bench.power_window;
      open_cycle = bench.case_cycle;
      clock_edges = bench.edge_count;
      foreach (edges[g]) begin
        edges[g] = 0;
      end
      for (int q = 0; q < 4; q++) begin
        quarter_edge[q].delete();
      end
      counting = 1'b1;
      wait (bench.power_window != window);
      counting = 1'b0;
      close_cycle = bench.case_cycle;
      clock_edges = bench.edge_count - clock_edges;
      $display("GATING window %s: %0d clk edges", window, clock_edges);
      for (int g = 0; g < GATES; g++) begin
        $display("edges %s %s %0d", window, gate_name[g], edges[g]);
      end
      if (window == "idle") begin
        check_idle(clock_edges);
      end else begin
        check_half_rate(open_cycle, close_cycle);
      end
      if (!failed) begin
        $display("GATING PASS %s", window);
      end
      windows_checked++;
      window = "";
    end
  end

  final begin
    if (windows_checked == 0) begin
      $display("GATING FAIL: no idle or workload55 window was seen");
    end
  end

endmodule
