`timescale 1ns/1ps

module cck_rsse_tb;

  localparam int TRANSFER_LIMIT = 16384;
  localparam int EVENT_LIMIT = 4096;
  localparam int PACKET_LIMIT = 512;
  localparam int RING_WINDOW = 12;
  localparam int TENT_LATENCY = 44;
  localparam int SEARCH_MIDDLE = 41;
  localparam int DECISION_OFFSET = 1850;
  localparam int QUIET_CYCLES = 64;
  localparam int STATUS_SETTLE = 100;
  localparam int LATE_LEAD = 150;
  localparam string RESET_CASE = "reset_traffic";
  localparam string RING_CASE = "ring_traffic";
  localparam string RESTART_CASE = "saturate";
  localparam int FIRST_READY_LIMIT = 60;
  localparam int CORE_RESET_CYCLES = 2;
  localparam logic [7:0] RING_DEFAULT = 8'h2a;
  localparam real WATCHDOG_NS = 1.5e6;
  localparam int WINDOW_FIRST_SYMBOL = 16;
  localparam int IDLE_SETTLE = 64;
  localparam int IDLE_CYCLES = 3000;
  localparam logic [7:0] IDLE_CONFIG = 8'h2b;
  localparam string HANDSHAKE_CASE = "ring_traffic";
  localparam int HANDSHAKE_PACKET = 1;
  localparam string CLEARED_CASE = "short";
  localparam int HANDSHAKE_CYCLES = 25;
  localparam int RING_HANDSHAKE_CYCLES = 48;
  localparam int FOLLOWER_STOP_LEAD = 60;
  localparam int CORE_COPY_EDGES = 8;
  localparam int RING_COPY_EDGES = 6;
  localparam int RING_FIRST_UPDATE_EDGE = 3;
  localparam int UPDATE_FIRST_DELAY = -2;
  localparam int UPDATE_LAST_DELAY = 12;
  localparam int CONFIG_TENTS = 2;
  localparam string OTHER_CASE = "margins";
  localparam real LATE_RING_EDGE_NS = 30.0;
  localparam real EARLY_RING_EDGE_NS = 1.5;

  typedef enum int {
    PORT_OFF,
    PORT_RESET,
    PORT_WAIT,
    PORT_WAIT_FIRST_READY,
    PORT_IDLE,
    PORT_CASE
  } port_mode_t;

  typedef enum int {
    RING_EARLY,
    RING_LATE,
    RING_ALTERNATE
  } ring_mode_t;

  typedef enum int {
    RESET_CORE,
    RESET_RING,
    RESET_BOTH
  } reset_kind_t;

  // clocks
  real period_ns = 6.666;
  real ring_period_ns = 40.0;
  real ring_phase_ns = 6.25;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  // a stopped core clock stays low and keeps its phase
  bit core_clock_stopped = 1'b0;
  bit core_clock_phase = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    forever begin
      #(period_ns / 2.0);
      core_clock_phase = ~core_clock_phase;
      clk = core_clock_phase & !core_clock_stopped;
    end
  end

  real ring_edge_time = 0.0;

  // a stopped ring clock stays low and keeps its phase, so its next edge comes at a known time
  bit ring_clock_stopped = 1'b0;
  real ring_phase_time = 0.0;
  int ring_edges = 0;

  // the ring edges start 2.9 ns after a core edge and drift slowly against it
  initial begin : ring_clock
    #(ring_phase_ns);
    forever begin
      ring_phase_time = $realtime;
      clk_ring = !ring_clock_stopped;
      if (clk_ring) begin
        ring_edge_time = $realtime;
        ring_edges++;
      end
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // design under test
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic chip_valid = 1'b0;
  logic chip_ready;
  logic [9:0] chip_i = '0;
  logic [9:0] chip_q = '0;
  logic chip_tap = 1'b0;
  logic chip_last = 1'b0;
  logic tent_valid;
  logic [7:0] tent_data;
  logic dec_valid;
  logic [7:0] dec_data;
  logic dec_last;
  logic ring_din = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_dout;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  cck_rsse dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .chip_valid(chip_valid),
    .chip_ready(chip_ready),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .chip_tap(chip_tap),
    .chip_last(chip_last),
    .tent_valid(tent_valid),
    .tent_data(tent_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_upd(ring_upd),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  bit failed = 1'b0;
  string test_name = "";

  // power measurement window: the name of the case or "idle" while open, empty otherwise
  string power_window = "";

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s: %s (time %0.3f ns)", test_name, message, $realtime);
    end
    $finish;
    wait (1'b0);
  endtask

  initial begin : watchdog
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = WATCHDOG_NS;
    end
    #(limit_ns);
    fail("watchdog expired");
  end

  // case files
  logic [63:0] in_record [TRANSFER_LIMIT];
  logic [31:0] accept_record [TRANSFER_LIMIT];
  logic [31:0] ready_record [EVENT_LIMIT];
  logic [47:0] tent_record [EVENT_LIMIT];
  logic [47:0] dec_record [EVENT_LIMIT];
  logic [31:0] info_record [EVENT_LIMIT];
  int transfer_count = 0;
  int ready_count = 0;
  int tent_count = 0;
  int dec_count = 0;
  int info_count = 0;
  int last_expected_cycle = 0;
  string case_name = "";

  // framing of the case, from the transfers and their accept cycles
  int packet_total = 0;
  int packet_first [PACKET_LIMIT];
  int packet_end [PACKET_LIMIT];
  int packet_symbols [PACKET_LIMIT];
  int packet_first_symbol [PACKET_LIMIT];
  logic [5:0] packet_config [PACKET_LIMIT];
  int symbol_total = 0;
  int symbol_last_chip [EVENT_LIMIT];
  int symbol_packet [EVENT_LIMIT];
  bit symbol_rate [EVENT_LIMIT];
  bit symbol_is_last [EVENT_LIMIT];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_hex_file(input string suffix);
    string path;
    path = $sformatf("tests/cases/%s.%s.hex", case_name, suffix);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
    end
    case (suffix)
      "in": $readmemh(path, in_record);
      "acc": $readmemh(path, accept_record);
      "ready": $readmemh(path, ready_record);
      "tent": $readmemh(path, tent_record);
      "dec": $readmemh(path, dec_record);
      "info": $readmemh(path, info_record);
      default: fail($sformatf("unknown case file %s", suffix));
    endcase
  endtask

  task automatic load_case(input string name);
    int accept_total;
    case_name = name;
    // filled with a value other than the terminator, so a file without one is found
    for (int i = 0; i < TRANSFER_LIMIT; i++) begin
      in_record[i] = '0;
      accept_record[i] = '0;
    end
    for (int i = 0; i < EVENT_LIMIT; i++) begin
      ready_record[i] = '0;
      tent_record[i] = '0;
      dec_record[i] = '0;
      info_record[i] = '0;
    end
    read_hex_file("in");
    read_hex_file("acc");
    read_hex_file("ready");
    read_hex_file("tent");
    read_hex_file("dec");
    read_hex_file("info");

    // record counts up to the all-ones terminator
    transfer_count = 0;
    while (transfer_count < TRANSFER_LIMIT && in_record[transfer_count] != '1) begin
      transfer_count++;
    end
    accept_total = 0;
    while (accept_total < TRANSFER_LIMIT && accept_record[accept_total] != '1) begin
      accept_total++;
    end
    ready_count = 0;
    while (ready_count < EVENT_LIMIT && ready_record[ready_count] != '1) begin
      ready_count++;
    end
    tent_count = 0;
    while (tent_count < EVENT_LIMIT && tent_record[tent_count] != '1) begin
      tent_count++;
    end
    dec_count = 0;
    while (dec_count < EVENT_LIMIT && dec_record[dec_count] != '1) begin
      dec_count++;
    end
    info_count = 0;
    while (info_count < EVENT_LIMIT && info_record[info_count] != '1) begin
      info_count++;
    end
    if (transfer_count == TRANSFER_LIMIT || ready_count == EVENT_LIMIT || tent_count == EVENT_LIMIT
        || dec_count == EVENT_LIMIT || info_count == EVENT_LIMIT) begin
      fail($sformatf("case %s: a file has no terminator or is too long for the bench", name));
    end
    if (transfer_count == 0) begin
      fail($sformatf("case %s has no transfers", name));
    end
    if (accept_total != transfer_count) begin
      fail($sformatf("case %s: %0d transfers but %0d accept cycles", name, transfer_count, accept_total));
    end

    frame_case();
    check_case_consistency();
    $display("case %s: %0d transfers, %0d packets, %0d symbols, %0d tentative and %0d decided events",
             name, transfer_count, packet_total, symbol_total, tent_count, dec_count);
  endtask

  // port phases: idle, taps, chips
  function automatic void close_packet(input int packet, input int transfer);
    packet_end[packet] = transfer;
    if (packet_symbols[packet] > 0) begin
      symbol_is_last[packet_first_symbol[packet] + packet_symbols[packet] - 1] = 1'b1;
    end
  endfunction

  function automatic void open_packet(input int transfer);
    if (packet_total == PACKET_LIMIT) begin
      $display("BENCH FAIL: case %s has too many packets for the bench", case_name);
      $finish;
    end
    packet_first[packet_total] = transfer;
    packet_end[packet_total] = -1;
    packet_symbols[packet_total] = 0;
    packet_first_symbol[packet_total] = symbol_total;
    packet_config[packet_total] = in_record[transfer][9:4];
    packet_total++;
  endfunction

  function automatic void frame_case();
    int phase;
    int taps;
    int chips;
    int packet;
    logic tap;
    logic last;
    packet_total = 0;
    symbol_total = 0;
    phase = 0;
    taps = 0;
    chips = 0;
    packet = -1;
    for (int i = 0; i < EVENT_LIMIT; i++) begin
      symbol_is_last[i] = 1'b0;
    end
    for (int i = 0; i < transfer_count; i++) begin
      tap = in_record[i][31];
      last = in_record[i][30];
      case (phase)
        0: begin
          if (tap) begin
            open_packet(i);
            packet = packet_total - 1;
            taps = 1;
            phase = 1;
          end
        end
        1: begin
          if (tap) begin
            taps++;
            if (taps == 9) begin
              phase = 2;
              chips = 0;
            end
          end
        end
        default: begin
          if (tap) begin
            close_packet(packet, i);
            open_packet(i);
            packet = packet_total - 1;
            taps = 1;
            phase = 1;
          end else begin
            chips++;
            if (chips == 8) begin
              symbol_last_chip[symbol_total] = int'(accept_record[i]);
              symbol_packet[symbol_total] = packet;
              symbol_rate[symbol_total] = packet_config[packet][0];
              symbol_total++;
              packet_symbols[packet]++;
              chips = 0;
            end
            if (last) begin
              close_packet(packet, i);
              phase = 0;
            end
          end
        end
      endcase
    end
  endfunction

  // case against framing and fixed latencies
  task automatic check_case_consistency();
    int symbol;
    int previous;
    previous = -1;
    last_expected_cycle = 0;
    for (int i = 0; i < transfer_count; i++) begin
      if (int'(accept_record[i]) <= previous || accept_record[i] < in_record[i][63:32]) begin
        fail($sformatf("case %s: transfer %0d accept cycle %0d is out of order or before its offer",
                       case_name, i, accept_record[i]));
      end
      previous = int'(accept_record[i]);
    end
    last_expected_cycle = previous;
    previous = -1;
    for (int i = 0; i < ready_count; i++) begin
      if (int'(ready_record[i]) <= previous || ready_record[i] == 0) begin
        fail($sformatf("case %s: ready change %0d at cycle %0d is out of order", case_name, i,
                       ready_record[i]));
      end
      previous = int'(ready_record[i]);
    end
    if (previous > last_expected_cycle) begin
      last_expected_cycle = previous;
    end
    if (tent_count != symbol_total) begin
      fail($sformatf("case %s: %0d tentative events for %0d complete symbols", case_name, tent_count,
                     symbol_total));
    end
    for (int i = 0; i < tent_count; i++) begin
      if (int'(tent_record[i][47:16]) != symbol_last_chip[i] + TENT_LATENCY) begin
        fail($sformatf("case %s: tentative event %0d at cycle %0d, not %0d cycles after its last chip %0d",
                       case_name, i, tent_record[i][47:16], TENT_LATENCY, symbol_last_chip[i]));
      end
      if (int'(tent_record[i][47:16]) > last_expected_cycle) begin
        last_expected_cycle = int'(tent_record[i][47:16]);
      end
    end
    if (dec_count > symbol_total || info_count != dec_count) begin
      fail($sformatf("case %s: %0d decided events and %0d offsets for %0d symbols", case_name,
                     dec_count, info_count, symbol_total));
    end
    previous = -1;
    for (symbol = 0; symbol < dec_count; symbol++) begin
      if (int'(dec_record[symbol][47:16]) <= previous) begin
        fail($sformatf("case %s: decided event %0d out of order", case_name, symbol));
      end
      previous = int'(dec_record[symbol][47:16]);
      if (dec_record[symbol][8] != symbol_is_last[symbol]) begin
        fail($sformatf("case %s: decided event %0d has dec_last %0d, framing gives %0d", case_name,
                       symbol, dec_record[symbol][8], symbol_is_last[symbol]));
      end
      if (symbol_rate[symbol] && dec_record[symbol][7:4] != 4'd0) begin
        fail($sformatf("case %s: decided event %0d at 5.5 Mb/s uses dec_data[7:4]", case_name, symbol));
      end
      if (int'(info_record[symbol]) != int'(dec_record[symbol][47:16]) - symbol_last_chip[symbol]) begin
        fail($sformatf("case %s: offset %0d of symbol %0d differs from its decided cycle %0d less its last chip %0d",
                       case_name, info_record[symbol], symbol, dec_record[symbol][47:16],
                       symbol_last_chip[symbol]));
      end
      if (int'(info_record[symbol]) < DECISION_OFFSET) begin
        fail($sformatf("case %s: symbol %0d leaves %0d cycles after its last chip, before its due cycle",
                       case_name, symbol, info_record[symbol]));
      end
    end
    if (previous > last_expected_cycle) begin
      last_expected_cycle = previous;
    end
    for (int p = 0; p < packet_total; p++) begin
      for (int i = packet_first[p]; i < transfer_count && (packet_end[p] < 0 || i < packet_end[p]); i++) begin
        if (in_record[i][9:4] != packet_config[p]) begin
          fail($sformatf("case %s: transfer %0d changes the ring values inside packet %0d", case_name, i, p));
        end
      end
    end
  endtask

  function automatic bit case_has_late_symbol();
    for (int i = 0; i < dec_count; i++) begin
      if (int'(info_record[i]) > DECISION_OFFSET) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // inputs change a fifth of a period after the rising edge and outputs are read at the falling edge,
  // so a netlist without delays sees no race through its clock tree
  port_mode_t port_mode = PORT_OFF;
  int edge_count = 0;
  int start_edge = 0;
  int release_edge = 0;
  int first_ready_limit = 0;
  real edge_time = 0.0;
  real case_base_time = 0.0;
  int case_cycle = 0;
  int case_start_cycle = 0;
  bit case_running = 1'b0;
  bit case_done = 1'b0;
  int next_transfer = 0;
  int last_accept = -1;
  int ready_pointer = 0;
  int tent_pointer = 0;
  int dec_pointer = 0;
  bit ready_level = 1'b1;
  bit hold_offer = 1'b0;
  logic [63:0] held_transfer = '0;
  bit probe_chip = 1'b0;
  logic [7:0] last_tent_data = '0;
  logic [7:0] last_dec_data = '0;
  logic last_dec_last = 1'b0;
  int tent_seen [EVENT_LIMIT];
  int dec_seen [EVENT_LIMIT];
  event cycle_done;

  function automatic void offer(input logic [63:0] transfer);
    chip_valid = 1'b1;
    chip_tap = transfer[31];
    chip_last = transfer[30];
    chip_i = transfer[29:20];
    chip_q = transfer[19:10];
  endfunction

  function automatic void begin_case();
    port_mode = PORT_CASE;
    case_running = 1'b1;
    case_done = 1'b0;
    case_cycle = case_start_cycle;
    case_base_time = edge_time - real'(case_start_cycle) * period_ns;
    next_transfer = 0;
    last_accept = -1;
    ready_pointer = 0;
    while (ready_pointer < ready_count && int'(ready_record[ready_pointer]) <= case_start_cycle) begin
      ready_pointer++;
    end
    tent_pointer = 0;
    dec_pointer = 0;
    ready_level = 1'b1;
    hold_offer = 1'b0;
  endfunction

  function automatic int cycle_at(input real time_ns);
    return $rtoi((time_ns - case_base_time) / period_ns + 1.0e-6);
  endfunction

  task automatic drive_port();
    chip_valid = 1'b0;
    chip_tap = 1'b0;
    chip_last = 1'b0;
    chip_i = '0;
    chip_q = '0;
    case (port_mode)
      PORT_CASE: begin
        if (next_transfer < transfer_count && case_cycle >= int'(in_record[next_transfer][63:32])
            && case_cycle > last_accept) begin
          offer(in_record[next_transfer]);
        end
      end
      PORT_RESET, PORT_WAIT: begin
        if (hold_offer) begin
          offer(held_transfer);
        end
      end
      PORT_WAIT_FIRST_READY: begin
        if (probe_chip) begin
          offer(64'd0);
        end else begin
          offer(in_record[0]);
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic expect_quiet(input string where, input bit ready_expected);
    if (chip_ready !== ready_expected) begin
      fail($sformatf("chip_ready is %b %s, expected %b", chip_ready, where, ready_expected));
    end
    if (tent_valid !== 1'b0 || dec_valid !== 1'b0) begin
      fail($sformatf("tent_valid %b, dec_valid %b %s", tent_valid, dec_valid, where));
    end
    if (tent_data !== last_tent_data || dec_data !== last_dec_data || dec_last !== last_dec_last) begin
      fail($sformatf("tent_data %h, dec_data %h, dec_last %b %s, expected %h, %h, %b", tent_data, dec_data,
                     dec_last, where, last_tent_data, last_dec_data, last_dec_last));
    end
  endtask

  task automatic check_case_cycle();
    logic accepted;
    logic accept_expected;
    logic [47:0] expected;
    logic [5:0] state;

    // ready
    if (ready_pointer < ready_count && int'(ready_record[ready_pointer]) == case_cycle) begin
      ready_level = ~ready_level;
      ready_pointer++;
    end
    if (chip_ready !== ready_level) begin
      fail($sformatf("case %s cycle %0d: chip_ready %b, expected %b", case_name, case_cycle, chip_ready,
                     ready_level));
    end

    // transfers
    accepted = chip_valid && chip_ready;
    accept_expected = next_transfer < transfer_count && int'(accept_record[next_transfer]) == case_cycle;
    if (accepted && !accept_expected) begin
      fail($sformatf("case %s cycle %0d: transfer %0d accepted, expected in cycle %0d", case_name, case_cycle,
                     next_transfer, accept_record[next_transfer]));
    end
    if (!accepted && accept_expected) begin
      fail($sformatf("case %s cycle %0d: transfer %0d not accepted (chip_valid %b, chip_ready %b)", case_name,
                     case_cycle, next_transfer, chip_valid, chip_ready));
    end
    if (accepted) begin
      last_accept = case_cycle;
      next_transfer++;
    end

    // tentative decisions
    if (tent_valid) begin
      if (tent_pointer >= tent_count || int'(tent_record[tent_pointer][47:16]) != case_cycle) begin
        fail($sformatf("case %s cycle %0d: unexpected tent_valid (tent_data %h)", case_name, case_cycle,
                       tent_data));
      end
      expected = tent_record[tent_pointer];
      if (tent_data !== expected[7:0]) begin
        fail($sformatf("case %s cycle %0d: tentative event %0d tent_data %h, expected %h", case_name,
                       case_cycle, tent_pointer, tent_data, expected[7:0]));
      end
      state = tent_data[5:0];
      if (tent_pointer < symbol_total && symbol_rate[tent_pointer]
          && !(state == 6'd4 || state == 6'd6 || state == 6'd12 || state == 6'd14)) begin
        fail($sformatf("case %s cycle %0d: tent_data %h is not a 5.5 Mb/s codeword", case_name, case_cycle,
                       tent_data));
      end
      tent_seen[tent_pointer] = case_cycle;
      tent_pointer++;
      last_tent_data = tent_data;
    end else begin
      if (tent_pointer < tent_count && int'(tent_record[tent_pointer][47:16]) == case_cycle) begin
        fail($sformatf("case %s cycle %0d: tentative event %0d missing", case_name, case_cycle, tent_pointer));
      end
      if (tent_data !== last_tent_data) begin
        fail($sformatf("case %s cycle %0d: tent_data changed to %h without tent_valid", case_name, case_cycle,
                       tent_data));
      end
    end

    // decided bits
    if (dec_valid) begin
      if (dec_pointer >= dec_count || int'(dec_record[dec_pointer][47:16]) != case_cycle) begin
        fail($sformatf("case %s cycle %0d: unexpected dec_valid (dec_data %h, dec_last %b)", case_name,
                       case_cycle, dec_data, dec_last));
      end
      expected = dec_record[dec_pointer];
      if (dec_data !== expected[7:0] || dec_last !== expected[8]) begin
        fail($sformatf("case %s cycle %0d: decided event %0d dec_data %h dec_last %b, expected %h %b", case_name,
                       case_cycle, dec_pointer, dec_data, dec_last, expected[7:0], expected[8]));
      end
      dec_seen[dec_pointer] = case_cycle;
      dec_pointer++;
      last_dec_data = dec_data;
      last_dec_last = dec_last;
    end else begin
      if (dec_pointer < dec_count && int'(dec_record[dec_pointer][47:16]) == case_cycle) begin
        fail($sformatf("case %s cycle %0d: decided event %0d missing", case_name, case_cycle, dec_pointer));
      end
      if (dec_data !== last_dec_data || dec_last !== last_dec_last) begin
        fail($sformatf("case %s cycle %0d: dec_data %h dec_last %b changed without dec_valid", case_name,
                       case_cycle, dec_data, dec_last));
      end
    end

    if (!case_done && next_transfer == transfer_count && ready_pointer == ready_count
        && tent_pointer == tent_count && dec_pointer == dec_count
        && case_cycle >= last_expected_cycle + QUIET_CYCLES) begin
      case_done = 1'b1;
    end
  endtask

  task automatic check_port();
    case (port_mode)
      PORT_RESET: begin
        last_tent_data = '0;
        last_dec_data = '0;
        last_dec_last = 1'b0;
        expect_quiet("during core reset", 1'b0);
      end
      PORT_WAIT: begin
        expect_quiet($sformatf("at edge %0d after the core reset release", edge_count - release_edge), 1'b0);
      end
      PORT_WAIT_FIRST_READY: begin
        if (chip_ready === 1'b1) begin
          $display("chip_ready first high at edge %0d after the core reset release",
                   edge_count - release_edge);
          if (edge_count - release_edge < 7 || edge_count - release_edge > first_ready_limit) begin
            fail($sformatf("chip_ready first high at edge %0d after the core reset release, expected 7 to %0d",
                           edge_count - release_edge, first_ready_limit));
          end
          if (probe_chip) begin
            probe_chip = 1'b0;
            port_mode = PORT_IDLE;
            expect_quiet("in the first ready cycle", 1'b1);
          end else begin
            begin_case();
            check_case_cycle();
          end
        end else begin
          if (edge_count - release_edge >= first_ready_limit) begin
            fail($sformatf("chip_ready still low at edge %0d after the core reset release",
                           edge_count - release_edge));
          end
          expect_quiet("before the first ready cycle", 1'b0);
        end
      end
      PORT_IDLE: begin
        expect_quiet("while idle", 1'b1);
      end
      PORT_CASE: begin
        check_case_cycle();
      end
      default: begin
      end
    endcase
  endtask

  initial begin : port_process
    forever begin
      @(posedge clk);
      edge_count++;
      edge_time = $realtime;
      if (port_mode == PORT_CASE) begin
        case_cycle++;
      end
      if (port_mode == PORT_WAIT && edge_count == start_edge) begin
        begin_case();
      end
      #(period_ns * 0.2);
      drive_port();
      @(negedge clk);
      check_port();
      ->cycle_done;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_case_cycle(input int cycle);
    while (!(port_mode == PORT_CASE && case_cycle >= cycle)) begin
      @(cycle_done);
    end
  endtask

  task automatic wait_case_done();
    while (!case_done) begin
      @(cycle_done);
    end
  endtask

  // Outputs take their reset values as soon as a reset asserts, so they are checked before the next edge
  // of the reset's clock. An assertion is judged only after two edges with the reset high, because from a
  // random start the synchronizer may already be low and give the design no falling edge to act on.
  localparam real RESET_CHECK_NS = 1.0;
  localparam int RESET_SYNC_EDGES = 2;
  logic [19:0] core_outputs;
  logic [19:0] core_outputs_before = '0;
  logic ring_dout_before = 1'b0;
  int core_release_edges = 0;
  int ring_release_edges = 0;

  assign core_outputs = {chip_ready, tent_valid, tent_data, dec_valid, dec_data, dec_last};

  // output values last seen outside reset
  initial begin : output_history
    forever begin
      @(core_outputs or ring_dout);
      if (rst_n) begin
        core_outputs_before = core_outputs;
      end
      if (rst_ring_n) begin
        ring_dout_before = ring_dout;
      end
    end
  end

  initial begin : core_release_count
    forever begin
      @(posedge clk);
      core_release_edges = rst_n ? core_release_edges + 1 : 0;
    end
  end

  initial begin : ring_release_count
    forever begin
      @(posedge clk_ring);
      ring_release_edges = rst_ring_n ? ring_release_edges + 1 : 0;
    end
  end

  function automatic string core_output_text(input logic [19:0] values);
    return $sformatf("chip_ready %b, tent_valid %b, tent_data %h, dec_valid %b, dec_data %h, dec_last %b",
                     values[19], values[18], values[17:10], values[9], values[8:1], values[0]);
  endfunction

  function automatic real reset_check_delay(input real gap);
    if (gap <= 0.0) begin
      return 0.0;
    end
    return gap > 2.0 * RESET_CHECK_NS ? RESET_CHECK_NS : gap / 2.0;
  endfunction

  initial begin : core_reset_check
    real fall_time;
    real delay;
    forever begin
      @(negedge rst_n);
      fall_time = $realtime;
      if (core_release_edges < RESET_SYNC_EDGES) begin
        $display("rst_n asserted at %0.3f ns, %0d clk edges after its release, outputs not judged", fall_time,
                 core_release_edges);
      end else begin
        delay = reset_check_delay(core_clock_stopped ? period_ns : edge_time + period_ns - fall_time);
        if (delay == 0.0) begin
          fail("rst_n asserted on a clk edge, so its reset values cannot be told from a clocked load");
        end
        #(delay);
        if (edge_time >= fall_time) begin
          fail($sformatf("a clk edge came within %0.3f ns of the rst_n assertion at %0.3f ns", delay, fall_time));
        end
        if (core_outputs !== '0) begin
          fail($sformatf("%0.3f ns after rst_n asserted, before the next clk edge: %s, expected all 0", delay,
                         core_output_text(core_outputs)));
        end
        $display("rst_n asserted at %0.3f ns with clk %s, outputs at reset values %0.3f ns later, from %s",
                 fall_time, core_clock_stopped ? "stopped" : "running", delay,
                 core_output_text(core_outputs_before));
      end
    end
  end

  initial begin : ring_reset_check
    real fall_time;
    real delay;
    forever begin
      @(negedge rst_ring_n);
      fall_time = $realtime;
      if (ring_release_edges < RESET_SYNC_EDGES) begin
        $display("rst_ring_n asserted at %0.3f ns, %0d clk_ring edges after its release, ring_dout not judged",
                 fall_time, ring_release_edges);
      end else begin
        delay = reset_check_delay(ring_clock_stopped ? ring_period_ns : ring_edge_time + ring_period_ns - fall_time);
        if (delay == 0.0) begin
          fail("rst_ring_n asserted on a clk_ring edge, so its reset value cannot be told from a clocked load");
        end
        #(delay);
        if (ring_edge_time >= fall_time) begin
          fail($sformatf("a clk_ring edge came within %0.3f ns of the rst_ring_n assertion at %0.3f ns", delay,
                         fall_time));
        end
        if (ring_dout !== 1'b0) begin
          fail($sformatf("ring_dout %b %0.3f ns after rst_ring_n asserted, before a clk_ring edge, expected 0",
                         ring_dout, delay));
        end
        $display("rst_ring_n asserted at %0.3f ns with clk_ring %s, ring_dout at its reset value %0.3f ns later, from %b",
                 fall_time, ring_clock_stopped ? "stopped" : "running", delay, ring_dout_before);
      end
    end
  end

  // ring register as far as known
  logic [7:0] held_config = RING_DEFAULT;
  logic [15:0] ring_model = {8'h00, RING_DEFAULT};
  logic [15:0] ring_known = 16'h0000;
  int updates_since_ring_reset = 0;
  bit ring_busy = 1'b0;
  bit ring_abort = 1'b0;
  int last_update_cycle = 0;

  task automatic ring_lock();
    wait (!ring_busy);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // shift 16 bits, bit 0 first
  task automatic ring_transfer(input logic [15:0] word_in, output logic [15:0] word_out);
    word_out = '0;
    for (int k = 0; k < 16; k++) begin
      @(negedge clk_ring);
      word_out[k] = ring_dout;
      ring_din = word_in[k];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_din = 1'b0;
    if ((word_out & ring_known) !== (ring_model & ring_known)) begin
      fail($sformatf("ring read back %h, expected %h in the bits %h", word_out, ring_model, ring_known));
    end
    ring_model = word_in;
    ring_known = 16'hffff;
  endtask

  // update edge half a ring period ahead
  task automatic ring_update_now();
    ring_upd = 1'b1;
    if (case_running) begin
      last_update_cycle = cycle_at($realtime + ring_period_ns / 2.0);
    end
    @(negedge clk_ring);
    ring_upd = 1'b0;
    held_config = ring_model[7:0];
    ring_known = 16'h00ff;
    updates_since_ring_reset++;
  endtask

  task automatic ring_write(input logic [7:0] value);
    logic [15:0] word;
    ring_transfer({8'h00, value}, word);
    @(negedge clk_ring);
    ring_update_now();
  endtask

  task automatic ring_read_status(output logic [7:0] status, output int update_cycle);
    logic [15:0] word;
    ring_lock();
    ring_transfer({8'h00, held_config}, word);
    @(negedge clk_ring);
    ring_update_now();
    update_cycle = last_update_cycle;
    ring_transfer({8'h00, held_config}, word);
    status = word[15:8];
    ring_unlock();
  endtask

  // ring reset of minimum length
  bit ring_reset_active = 1'b0;

  task automatic ring_reset_pulse(input bit check_contents);
    ring_reset_active = 1'b1;
    rst_ring_n = 1'b0;
    #(2.0 * ring_period_ns);
    ring_reset_release(check_contents);
  endtask

  function automatic void ring_reset_release(input bit check_contents);
    rst_ring_n = 1'b1;
    held_config = RING_DEFAULT;
    ring_model = {8'h00, RING_DEFAULT};
    ring_known = check_contents ? 16'hffff : 16'h0000;
    updates_since_ring_reset = 0;
    ring_reset_active = 1'b0;
  endfunction

  // update at the given rising clk_ring edge from now, counting the next one as the first, then the
  // status shifted out
  task automatic ring_read_copy(input int edge_number, output logic [7:0] status);
    logic [15:0] word;
    repeat (edge_number - 1) @(posedge clk_ring);
    if (clk_ring) begin
      @(negedge clk_ring);
    end
    ring_update_now();
    ring_transfer({8'h00, held_config}, word);
    status = word[15:8];
  endtask

  task automatic follower_wait(input int cycle, output bit stopped);
    while (!(port_mode == PORT_CASE && case_cycle >= cycle) && !ring_abort) begin
      @(cycle_done);
    end
    stopped = ring_abort;
  endtask

  // one packet's values, updated inside its window
  task automatic ring_write_for_packet(input int p, input logic [7:0] wanted, input bit late,
                                       output bit stopped);
    logic [15:0] word;
    int window_open;
    int window_close;
    int next_edge;
    stopped = 1'b0;
    window_open = int'(accept_record[packet_first[p - 1]]) + 1;
    window_close = int'(accept_record[packet_first[p]]) - RING_WINDOW;
    ring_transfer({8'h00, wanted}, word);
    forever begin
      @(negedge clk_ring);
      if (ring_abort) begin
        stopped = 1'b1;
        return;
      end
      next_edge = cycle_at($realtime + ring_period_ns / 2.0);
      if (next_edge > window_close) begin
        fail($sformatf("case %s: no ring edge left for packet %0d's values before cycle %0d", case_name, p,
                       window_close));
      end
      if (next_edge >= window_open && (!late || cycle_at($realtime + 1.5 * ring_period_ns) > window_close)) begin
        break;
      end
    end
    ring_update_now();
    $display("ring update for packet %0d (values %h) in case cycle %0d, %0d cycles before its first tap", p,
             wanted, last_update_cycle, int'(accept_record[packet_first[p]]) - last_update_cycle);
  endtask

  // late writes land 12 to 17 cycles before the first tap, early ones at the first edge after the previous
  // packet's first tap
  task automatic ring_follow(input ring_mode_t mode, input bit use_spare, input bit extra_first);
    logic [7:0] wanted;
    bit late;
    bit stopped;
    if (extra_first) begin
      ring_lock();
      ring_write(held_config);
      $display("extra ring update in case cycle %0d", last_update_cycle);
      ring_unlock();
    end
    for (int p = 1; p < packet_total; p++) begin
      late = mode == RING_LATE || (mode == RING_ALTERNATE && p % 3 == 0);
      if (late) begin
        follower_wait(int'(accept_record[packet_first[p]]) - RING_WINDOW - LATE_LEAD, stopped);
        if (stopped) begin
          return;
        end
      end
      ring_lock();
      if (ring_abort) begin
        ring_unlock();
        return;
      end
      wanted = {use_spare ? p[1:0] : 2'b00, packet_config[p]};
      if (wanted != held_config) begin
        ring_write_for_packet(p, wanted, late, stopped);
      end
      ring_unlock();
      if (stopped) begin
        return;
      end
    end
  endtask

  task automatic stop_ring_follower();
    ring_abort = 1'b1;
    wait (!ring_busy);
    repeat (2) @(negedge clk_ring);
    ring_abort = 1'b0;
  endtask

  // status bounds at an update edge in case cycle `cycle`: a packet counts once the transfer that ends it
  // is a handshake time old, and late once a late symbol has left as long ago
  task automatic check_status(input logic [7:0] status, input int cycle);
    int lowest;
    int highest;
    bit late_low;
    bit late_high;
    lowest = 0;
    highest = 0;
    late_low = 1'b0;
    late_high = 1'b0;
    for (int p = 0; p < packet_total; p++) begin
      if (packet_symbols[p] == 0 || packet_end[p] < 0) begin
        continue;
      end
      if (int'(accept_record[packet_end[p]]) < cycle) begin
        highest++;
      end
      if (int'(accept_record[packet_end[p]]) + STATUS_SETTLE <= cycle) begin
        lowest++;
      end
    end
    for (int i = 0; i < dec_count; i++) begin
      if (int'(info_record[i]) > DECISION_OFFSET) begin
        if (int'(dec_record[i][47:16]) + STATUS_SETTLE <= cycle) begin
          late_low = 1'b1;
        end
        if (int'(dec_record[i][47:16]) < cycle) begin
          late_high = 1'b1;
        end
      end
    end
    $display("status %h at case cycle %0d: packets %0d, late %b (expected packets %0d to %0d, late %b to %b)",
             status, cycle, status[6:0], status[7], lowest, highest, late_low, late_high);
    if (highest > 127) begin
      fail("the case ends more than 127 packets, beyond the bench's status check");
    end
    if (int'(status[6:0]) < lowest || int'(status[6:0]) > highest) begin
      fail($sformatf("status packets %0d at case cycle %0d, expected %0d to %0d", status[6:0], cycle, lowest,
                     highest));
    end
    if (status[7] < late_low || status[7] > late_high) begin
      fail($sformatf("status late %b at case cycle %0d, expected %b to %b", status[7], cycle, late_low,
                     late_high));
    end
  endtask

  task automatic read_and_check_status();
    logic [7:0] status;
    int cycle;
    ring_read_status(status, cycle);
    check_status(status, cycle);
  endtask

  // figures
  task automatic print_figures(input bit with_symbol_cycles);
    int recursion;
    int offset;
    int span;
    int pairs;
    recursion = 0;
    offset = 0;
    span = 0;
    pairs = 0;
    for (int i = 0; i < tent_count; i++) begin
      if (tent_seen[i] - symbol_last_chip[i] > recursion) begin
        recursion = tent_seen[i] - symbol_last_chip[i];
      end
    end
    for (int i = 0; i < dec_count; i++) begin
      if (dec_seen[i] - symbol_last_chip[i] > offset) begin
        offset = dec_seen[i] - symbol_last_chip[i];
      end
    end
    for (int i = 1; i < symbol_total; i++) begin
      if (symbol_packet[i] == symbol_packet[i - 1]) begin
        span += symbol_last_chip[i] - symbol_last_chip[i - 1];
        pairs++;
      end
    end
    if (with_symbol_cycles) begin
      if (pairs == 0) begin
        fail("no two symbols in one packet to measure the symbol period");
      end
      if (span % pairs == 0) begin
        $display("FIGURE symbol_cycles %0d", span / pairs);
      end else begin
        $display("FIGURE symbol_cycles %0.2f", real'(span) / real'(pairs));
      end
    end
    $display("FIGURE recursion_cycles %0d", recursion);
    $display("FIGURE decision_offset_cycles %0d", offset);
  endtask

  // resets
  function automatic logic [7:0] first_config();
    return {2'b00, packet_config[0]};
  endfunction

  // the case starts in the first ready cycle, the seventh edge after the release
  task automatic release_to_case(input int start_cycle);
    @(cycle_done);
    case_start_cycle = start_cycle;
    hold_offer = int'(in_record[0][63:32]) <= start_cycle;
    held_transfer = in_record[0];
    rst_n = 1'b1;
    release_edge = edge_count;
    start_edge = edge_count + 7;
    port_mode = PORT_WAIT;
    wait (port_mode == PORT_CASE);
  endtask

  // a chip offered from the release on must be taken, and discarded, in the first ready cycle, which is
  // the seventh edge unless a ring update or ring reset is in flight
  task automatic release_to_idle(input int limit = 7);
    @(cycle_done);
    probe_chip = 1'b1;
    first_ready_limit = limit;
    rst_n = 1'b1;
    release_edge = edge_count;
    port_mode = PORT_WAIT_FIRST_READY;
    wait (port_mode == PORT_IDLE);
  endtask

  // the case's first transfer is offered from the release on and taken in the first ready cycle
  task automatic release_to_first_ready(input int limit, input int start_cycle = 0);
    @(cycle_done);
    case_start_cycle = start_cycle;
    probe_chip = 1'b0;
    first_ready_limit = limit;
    rst_n = 1'b1;
    release_edge = edge_count;
    port_mode = PORT_WAIT_FIRST_READY;
    wait (port_mode == PORT_CASE);
  endtask

  task automatic start_case_from_idle();
    @(cycle_done);
    case_start_cycle = 0;
    start_edge = edge_count + 1;
    port_mode = PORT_WAIT;
    wait (port_mode == PORT_CASE);
  endtask

  // with stop_clock the clock stays low from two periods before the assertion to two periods after
  task automatic assert_core_reset(input bit stop_clock = 1'b0);
    @(cycle_done);
    core_reset_now(stop_clock);
  endtask

  // asserted in a cycle_done, after the cycle's checks, so the reset covers the rest of that cycle
  task automatic core_reset_now(input bit stop_clock = 1'b0);
    if (stop_clock) begin
      core_clock_stopped = 1'b1;
      #(2.0 * period_ns);
    end
    $display("core reset in case cycle %0d after %0d ring updates", case_cycle, updates_since_ring_reset);
    rst_n = 1'b0;
    case_running = 1'b0;
    port_mode = PORT_RESET;
    hold_offer = next_transfer < transfer_count;
    held_transfer = in_record[next_transfer < transfer_count ? next_transfer : 0];
    if (stop_clock) begin
      #(2.0 * period_ns);
      core_clock_stopped = 1'b0;
    end
  endtask

  // both domains from reset, the first packet's values written while the core is held
  task automatic reset_both_domains(input logic [7:0] first_values);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(4);

    // From a random start a synchronized reset may already be low and never fall, so flops behind a
    // closed clock gate keep their values. A second assertion after a release gives it a falling edge.
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(4);
    port_mode = PORT_RESET;
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    held_config = RING_DEFAULT;
    ring_model = {8'h00, RING_DEFAULT};
    ring_known = 16'h0000;
    updates_since_ring_reset = 0;
    repeat (3) @(negedge clk_ring);
    if (first_values != RING_DEFAULT) begin
      ring_write(first_values);
    end
    repeat (3) @(negedge clk_ring);
  endtask

  task automatic start_from_reset(input logic [7:0] first_values);
    reset_both_domains(first_values);
    release_to_case(0);
  endtask

  // power windows over steady traffic, from the last chip of symbol 16, when tracebacks have begun, to
  // the last chip of the case's last symbol
  task automatic traffic_window();
    if (symbol_total <= WINDOW_FIRST_SYMBOL) begin
      return;
    end
    wait_case_cycle(symbol_last_chip[WINDOW_FIRST_SYMBOL]);
    power_window = case_name;
    wait_case_cycle(symbol_last_chip[symbol_total - 1]);
    power_window = "";
  endtask

  // both resets released, the ring written and both clocks running, with no chip offered after the probe
  // of the first ready cycle
  task automatic run_idle();
    reset_both_domains(IDLE_CONFIG);
    release_to_idle();
    wait_cycles(IDLE_SETTLE);
    power_window = "idle";
    wait_cycles(IDLE_CYCLES);
    power_window = "";
    port_mode = PORT_OFF;
  endtask

  // runs
  task automatic run_plain_case(input string name, input bit figures, input bit symbol_figure);
    load_case(name);
    start_from_reset(first_config());
    fork
      ring_follow(RING_EARLY, 1'b0, 1'b0);
      traffic_window();
    join_none
    wait_case_done();
    wait (!ring_busy);
    read_and_check_status();
    if (figures) begin
      print_figures(symbol_figure);
    end
  endtask

  // Core resets in mid-traffic after an odd and then an even number of ring updates (the status read
  // between them gives the second). The restarted case starts on values other than the defaults, and its
  // count begins at its first offer, so its first tap meets the first ready cycle. An idle core cannot
  // tell that cycle from cycle 0. The first reset comes in the cycle after the ninth tap of the second
  // packet, while the first packet's symbols wait for release, and the second in the middle cycle of a
  // best-state search.
  task automatic run_reset_core();
    int stop;
    int start_cycle;
    int first_new;
    logic [7:0] restart_values;
    load_case(RESTART_CASE);
    restart_values = first_config();
    start_cycle = int'(in_record[0][63:32]);
    if (restart_values == RING_DEFAULT) begin
      fail($sformatf("case %s starts on the ring defaults, so a restart cannot show which values it took",
                     case_name));
    end
    load_case(RESET_CASE);
    if (packet_total < 2 || packet_symbols[0] == 0) begin
      fail($sformatf("case %s needs a second packet while the first one's symbols are in flight", case_name));
    end
    stop = int'(accept_record[packet_first[1] + 8]);
    start_from_reset(first_config());
    ring_lock();
    ring_write(restart_values);
    ring_unlock();
    wait_case_cycle(stop);
    for (int round = 0; round < 2; round++) begin
      assert_core_reset();
      wait_cycles(CORE_RESET_CYCLES - 1);
      load_case(RESTART_CASE);
      release_to_case(start_cycle);
      if (round == 0) begin
        stop = symbol_last_chip[2] + SEARCH_MIDDLE - 1;
        wait_case_cycle(STATUS_SETTLE);
        read_and_check_status();
        fork
          ring_follow(RING_LATE, 1'b0, 1'b0);
        join_none
        wait_case_cycle(stop);
        stop_ring_follower();
        if (held_config != restart_values) begin
          fail("the ring was rewritten before the planned core reset");
        end
      end else begin
        fork
          ring_follow(RING_LATE, 1'b0, 1'b0);
        join_none
      end
    end
    wait_case_done();
    wait (!ring_busy);
    read_and_check_status();

    core_reset_update_sweep();
    first_new = -1;
    for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++) begin
      core_reset_in_handshake(offset, first_new);
    end
    if (first_new < 0) begin
      fail("no core reset of the sweep came after the ring's copy took the new count");
    end
    $display("the ring kept the new count from a core reset in cycle %0d after the packet's end on", first_new);
  endtask

  // ring resets in mid-traffic after odd and even update counts and with the status handshake's
  // acknowledge flag at 0 and at 1, next packet on the defaults
  task automatic run_reset_ring();
    int moment;
    int last_decided;
    logic [15:0] word;
    logic [7:0] expected;
    logic [7:0] status;
    real first_edge [2];
    first_edge[0] = EARLY_RING_EDGE_NS;
    first_edge[1] = LATE_RING_EDGE_NS;
    load_case(RESET_CASE);
    if (packet_total < 2 || {2'b00, packet_config[1]} != RING_DEFAULT || packet_symbols[0] == 0
        || packet_end[1] < 0) begin
      fail($sformatf("case %s needs two packets that end, the second on the defaults", case_name));
    end

    // after the first packet's end, with two handshakes since the core reset and the acknowledge flag at 0
    moment = int'(accept_record[packet_end[0]]) + STATUS_SETTLE;
    start_from_reset(first_config());
    fork
      ring_follow(RING_LATE, 1'b0, 1'b0);
    join_none
    for (int round = 0; round < 2; round++) begin
      wait_case_cycle(moment);
      ring_lock();
      for (int k = 0; k <= round; k++) begin
        ring_write(~RING_DEFAULT);
      end
      $display("ring reset in case cycle %0d after %0d ring updates", cycle_at($realtime),
               updates_since_ring_reset);
      if (round == 0) begin
        @(negedge clk_ring);
        ring_reset_pulse(1'b1);
      end else begin
        ring_reset_stopped(LATE_RING_EDGE_NS);
      end
      repeat (3) @(negedge clk_ring);
      ring_transfer(ring_model, word);
      ring_unlock();

      // the core's status returns to the cleared ring copy
      wait_case_cycle(cycle_at($realtime) + STATUS_SETTLE);
      read_and_check_status();
      if (round == 0) begin
        wait_case_cycle(int'(tent_record[tent_count - 1][47:16]) + 1);
        stop_ring_follower();

        // core reset with the clock stopped in the cycle of a packet's last decided symbol
        @(cycle_done);
        last_decided = dec_pointer;
        while (last_decided < dec_count && !dec_record[last_decided][8]) begin
          last_decided++;
        end
        if (last_decided == dec_count) begin
          fail($sformatf("case %s has no packet's last decided symbol left for the core reset", case_name));
        end
        wait_case_cycle(int'(dec_record[last_decided][47:16]) - 1);
        assert_core_reset(1'b1);
        wait_cycles(CORE_RESET_CYCLES - 1);
        release_to_case(0);
        fork
          ring_follow(RING_LATE, 1'b0, 1'b0);
        join_none

        // After the first packet has ended, so the status is not zero. The handshake after the core reset
        // and the one for the packet leave the acknowledge flag at 1, and this reset comes with clk_ring
        // stopped, which then runs again only well after the release.
        moment = int'(accept_record[packet_end[0]]) + STATUS_SETTLE;
      end
    end
    wait_case_done();
    wait (!ring_busy);
    read_and_check_status();

    expected = case_final_status();
    for (int offset = 1; offset <= RING_HANDSHAKE_CYCLES; offset++) begin
      ring_reset_in_handshake(offset, expected);
    end
    foreach (first_edge[i]) begin
      ring_lock();
      ring_reset_stopped(first_edge[i]);
      ring_read_copy(RING_COPY_EDGES + 1, status);
      if (status !== expected) begin
        fail($sformatf("status %h after a ring reset with clk_ring stopped, expected %h", status, expected));
      end
      ring_unlock();
    end
  endtask

  // The ring reset may still be crossing when the core leaves reset, so the case starts in whichever
  // cycle chip_ready first rises. The specification bounds that cycle only from below.
  task automatic run_reset_both();
    int stop;
    load_case(RESET_CASE);
    if (first_config() != RING_DEFAULT) begin
      fail($sformatf("case %s must start on the ring defaults for a restart after a ring reset", case_name));
    end
    if (packet_symbols[0] < 3) begin
      fail($sformatf("case %s needs three symbols in its first packet", case_name));
    end

    // both resets in the first cycle of a best-state search
    stop = symbol_last_chip[2] + SEARCH_MIDDLE - 2;
    start_from_reset(first_config());
    fork
      ring_follow(RING_LATE, 1'b0, 1'b0);
    join_none
    wait_case_cycle(stop);
    stop_ring_follower();
    ring_lock();
    assert_core_reset();
    rst_ring_n = 1'b0;
    fork
      begin
        #(2.0 * ring_period_ns);
        rst_ring_n = 1'b1;
      end
    join_none
    wait_cycles(CORE_RESET_CYCLES - 1);
    held_config = RING_DEFAULT;
    ring_model = {8'h00, RING_DEFAULT};
    ring_known = 16'hffff;
    updates_since_ring_reset = 0;
    ring_unlock();
    release_to_first_ready(FIRST_READY_LIMIT);
    fork
      ring_follow(RING_EARLY, 1'b0, 1'b0);
    join_none
    wait_case_done();
    wait (!ring_busy);
    read_and_check_status();

    both_resets_update_sweep();
    for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++) begin
      both_resets_in_handshake(offset);
    end
    both_resets_stopped();
  endtask

  // ring updates near packet starts, spare bits set, status as packets leave
  task automatic run_ring();
    int last_symbol;
    load_case(RING_CASE);
    start_from_reset(first_config());
    fork
      ring_follow(RING_ALTERNATE, 1'b1, 1'b0);
    join_none
    for (int p = 0; p < packet_total; p++) begin
      if (packet_symbols[p] == 0 || packet_end[p] < 0) begin
        continue;
      end
      last_symbol = packet_first_symbol[p] + packet_symbols[p] - 1;
      if (last_symbol < dec_count) begin
        wait_case_cycle(int'(dec_record[last_symbol][47:16]) + STATUS_SETTLE);
        if (int'(accept_record[transfer_count - 1]) < case_cycle) begin
          read_and_check_status();
        end
      end
    end
    wait_case_done();
    wait (!ring_busy);
    read_and_check_status();
  endtask

  // Ring reset in core cycle `delay` of an update's crossing. With an even delay the update is the second
  // since the last ring reset, so the reset leaves the update flag where it was.
  task automatic crossing_trial(input int delay);
    real update_time;
    ring_lock();
    if (delay % 2 == 0) begin
      ring_write(~RING_DEFAULT);
    end
    update_with_reset(~RING_DEFAULT, delay, RESET_RING, update_time);
    wait (!ring_reset_active);
    repeat (2) @(negedge clk_ring);
    ring_unlock();
    wait_cycles(RING_WINDOW + 2);
  endtask

  // each trial is followed by a packet on the values that the core holds
  task automatic run_ring_crossing();
    load_case(RESET_CASE);
    if (first_config() != RING_DEFAULT || packet_symbols[0] < 3) begin
      fail($sformatf("case %s must start with a packet of 3 symbols on the ring defaults", case_name));
    end
    reset_both_domains(RING_DEFAULT);
    for (int delay = UPDATE_FIRST_DELAY; delay <= UPDATE_LAST_DELAY; delay++) begin
      if (delay > UPDATE_FIRST_DELAY) begin
        assert_core_reset();
        wait_cycles(CORE_RESET_CYCLES - 1);
      end
      release_to_idle();
      crossing_trial(delay);
      start_case_from_idle();

      // the next core reset comes in the cycle with tent_valid high for the third symbol
      if (delay < UPDATE_LAST_DELAY) begin
        wait_case_cycle(int'(tent_record[2][47:16]) - 1);
      end
    end
    wait_case_done();
    read_and_check_status();
  endtask

  // resets in a status handshake and in a configuration update

  function automatic int packets_before(input int packet);
    int count;
    count = 0;
    for (int p = 0; p < packet; p++) begin
      if (packet_symbols[p] > 0 && packet_end[p] >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [7:0] case_final_status();
    return {case_has_late_symbol(), 7'(packets_before(packet_total))};
  endfunction

  function automatic int first_counted_packet();
    for (int p = 0; p < packet_total; p++) begin
      if (packet_symbols[p] > 0 && packet_end[p] >= 0) begin
        return p;
      end
    end
    return -1;
  endfunction

  // the case in progress stops being checked, for a restart from both resets
  task automatic leave_case();
    port_mode = PORT_OFF;
    case_running = 1'b0;
  endtask

  // The ring takes `values` at an update edge, and the reset asserts in core cycle `delay` of its crossing,
  // counted from the cycle in which the update edge falls: the ring reset in the middle of that cycle, the
  // core reset after its checks. The caller holds the ring and releases the core reset.
  task automatic update_with_reset(input logic [7:0] values, input int delay, input reset_kind_t kind,
                                   output real update_time);
    logic [15:0] word;
    real update_cycle;
    ring_transfer({8'h00, values}, word);
    @(negedge clk_ring);
    ring_upd = 1'b1;
    update_time = $realtime + ring_period_ns / 2.0;
    update_cycle = edge_time;
    while (update_cycle + period_ns <= update_time) begin
      update_cycle += period_ns;
    end
    fork
      begin
        #(update_time + 0.1 - $realtime);
        ring_upd = 1'b0;
      end
    join_none
    held_config = values;
    ring_known = 16'h00ff;
    updates_since_ring_reset++;
    if (kind == RESET_RING) begin
      #(update_cycle + (real'(delay) + 0.5) * period_ns - $realtime);
    end else begin
      do begin
        @(cycle_done);
      end while (edge_time < update_cycle + real'(delay) * period_ns - 0.001);
    end
    $display("%s reset in core cycle %0d of the crossing of an update to %h, %0.3f ns from the update edge",
             kind == RESET_CORE ? "core" : (kind == RESET_RING ? "ring" : "core and ring"), delay, values,
             $realtime - update_time);
    if (kind != RESET_RING) begin
      core_reset_now();
    end
    if (kind != RESET_CORE) begin
      fork
        ring_reset_pulse(1'b1);
      join_none
      #0;
    end
  endtask

  // rst_n alone in each cycle of an update's crossing: the ring keeps the update and the next packet uses
  // it. chip_ready rises at the seventh edge when the update came before the release, else later. These two
  // cases alternate because the first symbols of each decode otherwise on the other's values, which is not
  // so for most pairs of cases.
  task automatic core_reset_update_sweep();
    logic [7:0] values [2];
    string names [2];
    real update_time;
    int limit;
    names[0] = OTHER_CASE;
    names[1] = RESTART_CASE;
    for (int i = 0; i < 2; i++) begin
      load_case(names[i]);
      values[i] = first_config();
    end
    if (values[0] == values[1]) begin
      fail($sformatf("cases %s and %s start on the same ring values", names[0], names[1]));
    end
    for (int delay = UPDATE_FIRST_DELAY; delay <= UPDATE_LAST_DELAY; delay++) begin
      int pick;
      pick = (delay - UPDATE_FIRST_DELAY) % 2;
      ring_lock();
      update_with_reset(values[pick], delay, RESET_CORE, update_time);
      ring_unlock();
      load_case(names[pick]);
      wait_cycles(CORE_RESET_CYCLES - 1);
      limit = update_time < $realtime + period_ns ? 7 : FIRST_READY_LIMIT;
      release_to_first_ready(limit, int'(in_record[0][63:32]));
      wait_case_cycle(int'(tent_record[CONFIG_TENTS - 1][47:16]));
    end
    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES - 1);
    release_to_idle();
  endtask

  // rst_ring_n and rst_n together in each cycle of an update's crossing: the next packet uses the
  // ring's reset values
  task automatic both_resets_update_sweep();
    real update_time;
    load_case(RESET_CASE);
    if (first_config() != RING_DEFAULT) begin
      fail($sformatf("case %s must start on the ring defaults", case_name));
    end
    for (int delay = UPDATE_FIRST_DELAY; delay <= UPDATE_LAST_DELAY; delay++) begin
      ring_lock();
      update_with_reset(~RING_DEFAULT, delay, RESET_BOTH, update_time);
      load_case(RESET_CASE);
      wait_cycles(CORE_RESET_CYCLES - 1);
      release_to_first_ready(FIRST_READY_LIMIT);
      wait (!ring_reset_active);
      ring_unlock();
      wait_case_cycle(int'(tent_record[CONFIG_TENTS - 1][47:16]));
    end
    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES - 1);
    release_to_idle();
  endtask

  // rst_n in cycle `offset` after the transfer that ends a packet, while the ring's copy holds the count
  // before it. Until the handshake after the release the ring reads a status that the core held before the
  // reset, the count before the packet or the one with it, and from the eighth clk_ring edge after the
  // release the cleared status.
  task automatic core_reset_in_handshake(input int offset, inout int first_new);
    int end_cycle;
    int count_before;
    int release_edges;
    logic [7:0] status;
    load_case(HANDSHAKE_CASE);
    count_before = packets_before(HANDSHAKE_PACKET);
    if (count_before == 0 || packet_symbols[HANDSHAKE_PACKET] == 0 || packet_end[HANDSHAKE_PACKET] < 0) begin
      fail($sformatf("case %s needs a counted packet before packet %0d, which must end with a symbol", case_name,
                     HANDSHAKE_PACKET));
    end
    end_cycle = int'(accept_record[packet_end[HANDSHAKE_PACKET]]);
    leave_case();
    start_from_reset(first_config());
    fork
      ring_follow(RING_EARLY, 1'b0, 1'b0);
    join_none
    wait_case_cycle(end_cycle - FOLLOWER_STOP_LEAD);
    stop_ring_follower();
    wait_case_cycle(end_cycle + offset);
    core_reset_now();
    fork
      begin
        wait_cycles(CORE_RESET_CYCLES - 1);
        release_to_idle();
      end
    join_none

    // The update comes after chip_ready has risen, since an update before would restart the capture, and
    // at the last clk_ring edge that surely precedes the copy of the handshake that starts at the fourth
    // clk edge after the release.
    ring_lock();
    wait (rst_n === 1'b1);
    release_edges = ring_edges;
    #(9.5 * period_ns);
    ring_read_copy(1, status);
    $display("rst_n in cycle %0d after the end of packet %0d: the ring reads status %h, %0d before the packet",
             offset, HANDSHAKE_PACKET, status, count_before);
    if (status != 8'(count_before) && status != 8'(count_before + 1)) begin
      fail($sformatf("status %h after rst_n in cycle %0d after the end of packet %0d, expected %h or %h", status,
                     offset, HANDSHAKE_PACKET, 8'(count_before), 8'(count_before + 1)));
    end
    if (offset == 0 && status != 8'(count_before)) begin
      fail("the packet counts although rst_n asserted in the cycle of the transfer that ends it");
    end
    if (first_new >= 0 && status == 8'(count_before)) begin
      fail($sformatf("status %h after rst_n in cycle %0d, while a reset in cycle %0d left the new count", status,
                     offset, first_new));
    end
    if (first_new < 0 && status == 8'(count_before + 1)) begin
      first_new = offset;
    end

    while (ring_edges < release_edges + CORE_COPY_EDGES) begin
      @(posedge clk_ring);
    end
    ring_read_copy(1, status);
    if (status !== 8'd0) begin
      fail($sformatf("status %h from the eighth clk_ring edge after the rst_n release, expected the cleared status",
                     status));
    end
    ring_unlock();
    wait (port_mode == PORT_IDLE);
  endtask

  // rst_n and rst_ring_n together in cycle `offset` after the transfer that ends a packet: the ring reads 0
  // from the assertion on, through the end of the handshake that was open and after both releases
  task automatic both_resets_in_handshake(input int offset);
    int packet;
    int end_cycle;
    logic [7:0] status;
    load_case(CLEARED_CASE);
    packet = first_counted_packet();
    if (packet < 0) begin
      fail($sformatf("case %s has no packet that ends with a symbol", case_name));
    end
    end_cycle = int'(accept_record[packet_end[packet]]);
    leave_case();
    start_from_reset(first_config());
    wait_case_cycle(end_cycle + offset);
    ring_lock();
    core_reset_now();
    fork
      begin
        wait_cycles(CORE_RESET_CYCLES - 1);
        release_to_idle(FIRST_READY_LIMIT);
      end
    join_none
    ring_reset_pulse(1'b1);
    ring_read_copy(RING_FIRST_UPDATE_EDGE, status);
    $display("rst_n and rst_ring_n in cycle %0d after the end of packet %0d: the ring reads status %h", offset,
             packet, status);
    if (status !== 8'd0) begin
      fail($sformatf("status %h after both resets in cycle %0d after the end of packet %0d, expected 0", status,
                     offset, packet));
    end
    ring_read_copy(2, status);
    if (status !== 8'd0) begin
      fail($sformatf("status %h after both releases, expected 0", status));
    end
    ring_unlock();
    wait (port_mode == PORT_IDLE);
  endtask

  // rst_ring_n in cycle `offset` after the release of another ring reset, while the core sends its status
  // again: from the sixth clk_ring edge after the second release the ring reads the core's status
  task automatic ring_reset_in_handshake(input int offset, input logic [7:0] expected);
    logic [7:0] status;
    ring_lock();
    @(negedge clk_ring);
    ring_reset_pulse(1'b1);
    wait_cycles(offset);
    ring_reset_pulse(1'b1);
    ring_read_copy(RING_COPY_EDGES + 1, status);
    if (status !== expected) begin
      fail($sformatf("status %h after a ring reset in cycle %0d after another's release, expected %h", status,
                     offset, expected));
    end
    ring_unlock();
  endtask

  // rst_ring_n while clk_ring is stopped, with ring_dout high before it. The clock runs again from the
  // release, its first edge `first_edge_ns` later. The caller holds the ring.
  task automatic ring_reset_stopped(input real first_edge_ns);
    logic [15:0] word;
    real next_rise;
    ring_transfer({8'h00, ring_model[7:0] | 8'h01}, word);
    @(negedge clk_ring);
    ring_clock_stopped = 1'b1;
    #(ring_period_ns);
    ring_reset_active = 1'b1;
    rst_ring_n = 1'b0;
    #(2.0 * ring_period_ns);
    next_rise = ring_phase_time + ring_period_ns;
    while (next_rise - first_edge_ns <= $realtime) begin
      next_rise += ring_period_ns;
    end
    #(next_rise - first_edge_ns - $realtime);
    ring_clock_stopped = 1'b0;
    ring_reset_release(1'b1);
    $display("rst_ring_n released with clk_ring running again, first edge %0.3f ns later", first_edge_ns);
  endtask

  // both resets while both clocks are stopped, which run again before the releases
  task automatic both_resets_stopped();
    logic [15:0] word;
    logic [7:0] status;
    ring_lock();
    ring_transfer({8'h00, ring_model[7:0] | 8'h01}, word);
    @(negedge clk_ring);
    ring_clock_stopped = 1'b1;
    @(cycle_done);
    core_clock_stopped = 1'b1;
    #(ring_period_ns);
    core_reset_now();
    ring_reset_active = 1'b1;
    rst_ring_n = 1'b0;
    #(2.0 * ring_period_ns);
    core_clock_stopped = 1'b0;
    ring_clock_stopped = 1'b0;
    ring_reset_release(1'b1);
    fork
      release_to_idle(FIRST_READY_LIMIT);
    join_none
    ring_read_copy(RING_FIRST_UPDATE_EDGE, status);
    if (status !== 8'd0) begin
      fail($sformatf("status %h after both resets with the clocks stopped, expected 0", status));
    end
    ring_unlock();
    wait (port_mode == PORT_IDLE);
  endtask

  // Each run is a process of its own and starts when main names it. One process with every run in it
  // builds into a single function that the compiler takes long over.
  typedef enum int {
    RUN_NONE,
    RUN_PLAIN,
    RUN_POWER,
    RUN_RESET_CORE,
    RUN_RESET_RING,
    RUN_RESET_BOTH,
    RUN_RING,
    RUN_RING_CROSSING
  } run_t;

  run_t run_started = RUN_NONE;
  bit run_done = 1'b0;

  function automatic bit plain_run(input string name);
    case (name)
      "workload", "workload55", "backtoback", "pacing", "saturate", "short", "margins": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin : plain_runs
    wait (run_started == RUN_PLAIN);
    run_plain_case(test_name, test_name == "workload" || test_name == "workload55", test_name == "workload");
    run_done = 1'b1;
  end

  initial begin : power_runs
    wait (run_started == RUN_POWER);
    run_idle();
    if (test_name == "rate55") begin
      run_plain_case("rate55", 1'b1, 1'b0);
      port_mode = PORT_OFF;
      run_plain_case("workload55", 1'b1, 1'b0);
    end
    run_done = 1'b1;
  end

  initial begin : reset_core_run
    wait (run_started == RUN_RESET_CORE);
    run_reset_core();
    run_done = 1'b1;
  end

  initial begin : reset_ring_run
    wait (run_started == RUN_RESET_RING);
    run_reset_ring();
    run_done = 1'b1;
  end

  initial begin : reset_both_run
    wait (run_started == RUN_RESET_BOTH);
    run_reset_both();
    run_done = 1'b1;
  end

  initial begin : ring_run
    wait (run_started == RUN_RING);
    run_ring();
    run_done = 1'b1;
  end

  initial begin : ring_crossing_run
    wait (run_started == RUN_RING_CROSSING);
    run_ring_crossing();
    run_done = 1'b1;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
    end
    #1;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    case (test_name)
      "idle", "rate55": run_started = RUN_POWER;
      "reset_core": run_started = RUN_RESET_CORE;
      "reset_ring": run_started = RUN_RESET_RING;
      "reset_both": run_started = RUN_RESET_BOTH;
      "ring": run_started = RUN_RING;
      "ring_crossing": run_started = RUN_RING_CROSSING;
      default: begin
        if (!plain_run(test_name)) begin
          fail("unknown test");
        end
        run_started = RUN_PLAIN;
      end
    endcase
    wait (run_done);
    wait_cycles(QUIET_CYCLES);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
