module traceback #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         sym_start,
  input  logic         sym_rate,
  input  logic         pkt_init,
  input  logic         pkt_end,
  input  logic         pkt_end_symbols,

  input  logic [511:0] decision,
  input  logic         decision_valid,
  input  logic         decision_rate,
  input  logic         best_valid,
  input  logic [5:0]   best_index,

  output logic         dec_valid,
  output logic [7:0]   dec_data,
  output logic         dec_last,
  output logic [7:0]   status
);

  localparam int DECISION_OFFSET = 1850;
  localparam int TRACE_DEPTH = 16;
  localparam int GROUPS = (64 + LANES - 1) / LANES;
  localparam int FINAL_AGE = (LANES == 5) ? GROUPS + 49 : GROUPS + 48;
  localparam logic [6:0] AGE_LIMIT = 7'd127;

  // entries are allocated in cycle 2 of a symbol and due in cycle DECISION_OFFSET,
  // and the release is registered, so the compare looks for the cycle before
  localparam logic [10:0] DUE_AFTER_ALLOCATION = 11'(DECISION_OFFSET - 3);

  logic [10:0]  now;
  logic         unit_clk;
  logic         unit_enable;

  logic         ended;
  logic         allocate;
  logic [5:0]   tail_pointer;
  logic [5:0]   newest;
  logic [4:0]   packet_symbols;
  logic         trace_symbol;
  logic         last_pending;
  logic         allocate_last;
  logic         mark_last;
  logic [6:0]   age;
  logic [6:0]   age_next;

  logic [4:0]   final_count;
  logic [4:0]   final_reads;
  logic         final_pending;
  logic         final_candidate;
  logic         final_go;
  logic         final_mode;
  logic         best_delayed;
  logic         ordinary_go;
  logic         issue_start;
  logic         waiting;
  logic         selecting;
  logic         more;
  logic         issue;
  logic [5:0]   issue_state;
  logic [5:0]   issue_symbol;
  logic [4:0]   issue_remaining;
  logic [5:0]   select_state;
  logic [5:0]   select_symbol;
  logic [4:0]   remaining;
  logic         select_decides;
  logic [127:0] read_data;
  logic [127:0] read_capture;
  logic         capture_clk;
  logic [7:0]   entry;
  logic         fill;
  logic [4:0]   fill_slot;

  logic         write_now;
  logic         write_more;
  logic [1:0]   write_word;
  logic [1:0]   write_word_now;
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [127:0] memory_data;

  logic [10:0]  entry_due [32];
  logic         entry_rate [32];
  logic [5:0]   entry_codeword [32];
  logic [1:0]   entry_delta [32];
  logic         entry_filled [32];
  logic         entry_last [32];

  logic [5:0]   head_pointer;
  logic [5:0]   due_pointer;
  logic [4:0]   head_slot;
  logic         queue_empty;
  logic         head_filled;
  logic         head_late;
  logic         head_due;
  logic         release_head;
  logic         due_advance;
  logic [5:0]   head_codeword;
  logic [1:0]   head_delta;
  logic         head_rate;
  logic [7:0]   bits;
  logic         output_clk;
  logic         late;
  logic [6:0]   packets;

  // cycle counter, the one register that always runs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      now <= 11'd0;
    end else begin
      now <= now + 11'd1;
    end
  end

  assign unit_enable = sym_start
                     | allocate
                     | pkt_init
                     | pkt_end
                     | last_pending
                     | decision_valid
                     | write_more
                     | best_valid
                     | best_delayed
                     | issue_start
                     | waiting
                     | selecting
                     | final_pending
                     | (age != AGE_LIMIT)
                     | !queue_empty
                     | dec_valid;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  // symbols and packets
  assign ended = pkt_end & pkt_end_symbols;
  assign newest = tail_pointer - 6'd1;
  assign age_next = sym_start ? 7'd2 : (age == AGE_LIMIT) ? age : age + 7'd1;
  assign allocate_last = ended | last_pending;
  assign mark_last = ended & !allocate & !sym_start;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      allocate <= 1'b0;
      tail_pointer <= 6'd0;
      packet_symbols <= 5'd0;
      trace_symbol <= 1'b0;
      last_pending <= 1'b0;
      age <= AGE_LIMIT;
      packets <= 7'd0;
    end else begin
      allocate <= sym_start;
      if (allocate) begin
        tail_pointer <= tail_pointer + 6'd1;
        trace_symbol <= packet_symbols >= 5'(TRACE_DEPTH);
      end
      if (pkt_init) begin
        packet_symbols <= 5'd0;
      end else if (allocate && packet_symbols != 5'(TRACE_DEPTH + 1)) begin
        packet_symbols <= packet_symbols + 5'd1;
      end
      last_pending <= (ended & sym_start) | (last_pending & !allocate);
      age <= age_next;
      packets <= packets + {6'd0, ended};
    end
  end

  // final traceback from the packet's last complete symbol
  // The count includes a symbol whose allocation is still in flight.
  assign final_count = packet_symbols + {4'd0, allocate} + {4'd0, sym_start};
  assign final_candidate = final_pending | ended;
  assign final_go = final_candidate & (age_next >= 7'(FINAL_AGE));
  assign ordinary_go = best_delayed & trace_symbol;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      final_reads <= 5'd0;
      final_pending <= 1'b0;
      final_mode <= 1'b0;
      best_delayed <= 1'b0;
      issue_start <= 1'b0;
    end else begin
      if (ended) begin
        final_reads <= (final_count > 5'(TRACE_DEPTH)) ? 5'(TRACE_DEPTH) : final_count;
      end
      final_pending <= final_candidate & !final_go;
      if (final_go) begin
        final_mode <= 1'b1;
      end else if (ordinary_go) begin
        final_mode <= 1'b0;
      end
      best_delayed <= best_valid;
      issue_start <= final_go | ordinary_go;
    end
  end

  // traceback steps: issue, macro access, select and next issue
  assign more = selecting & (remaining != 5'd0);
  assign issue = issue_start | more;
  assign entry = read_capture[8 * select_state[3:0] +: 8];
  assign issue_state = issue_start ? best_index : entry[5:0];
  assign issue_symbol = issue_start ? newest : select_symbol - 6'd1;

  always_comb begin
    if (!issue_start) begin
      issue_remaining = remaining - 5'd1;
    end else if (final_mode) begin
      issue_remaining = final_reads - 5'd1;
    end else begin
      issue_remaining = 5'(TRACE_DEPTH);
    end
  end

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      selecting <= 1'b0;
      select_state <= 6'd0;
      select_symbol <= 6'd0;
      remaining <= 5'd0;
      select_decides <= 1'b0;
    end else begin
      waiting <= issue;
      selecting <= waiting;
      if (issue) begin
        select_state <= issue_state;
        select_symbol <= issue_symbol;
        remaining <= issue_remaining;
        select_decides <= final_mode | (issue_remaining == 5'd0);
      end
    end
  end

  // read data captured at the macro pins, data only
  clock_gate u_capture_gate (
    .clk(unit_clk),
    .enable(waiting),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_capture <= read_data;
  end

  assign fill = selecting & select_decides;
  assign fill_slot = select_symbol[4:0];

  // decision writes, word 0 in cycle 25 and words 1 to 3 after it at the full rate
  assign write_now = decision_valid | write_more;
  assign write_word_now = decision_valid ? 2'd0 : write_word;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_more <= 1'b0;
      write_word <= 2'd0;
    end else if (decision_valid) begin
      write_more <= !decision_rate;
      write_word <= 2'd1;
    end else if (write_more) begin
      write_more <= write_word != 2'd3;
      write_word <= write_word + 2'd1;
    end
  end

  assign memory_enable = write_now | issue;
  assign memory_address = write_now ? {newest, write_word_now} : {issue_symbol, issue_state[5:4]};
  assign memory_data = decision[128 * write_word_now +: 128];

  decision_ram u_decision_ram (
    .clk(clk),
    .enable(memory_enable),
    .write(write_now),
    .address(memory_address),
    .write_data(memory_data),
    .read_data(read_data)
  );

  // symbols are at least 104 cycles apart, so writes and traceback reads never share a cycle
  assert property (@(posedge clk) disable iff (!reset_n) !(write_now && issue));

  // release queue
  for (genvar e = 0; e < 32; e++) begin : gen_entry
    logic        allocate_here;
    logic        fill_here;
    logic        mark_here;
    logic        entry_clk;
    logic        filled;
    logic        last;
    logic [10:0] due;
    logic        rate;
    logic [5:0]  codeword;
    logic [1:0]  delta;

    assign allocate_here = allocate && tail_pointer[4:0] == 5'(e);
    assign fill_here = fill && fill_slot == 5'(e);
    assign mark_here = mark_last && newest[4:0] == 5'(e);

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(allocate_here | fill_here | mark_here),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        filled <= 1'b0;
        last <= 1'b0;
      end else if (allocate_here) begin
        filled <= 1'b0;
        last <= allocate_last;
      end else begin
        filled <= filled | fill_here;
        last <= last | mark_here;
      end
    end

    // data only, read after the entry's allocation and fill
    always_ff @(posedge entry_clk) begin
      if (allocate_here) begin
        due <= now + DUE_AFTER_ALLOCATION;
        rate <= sym_rate;
      end
      if (fill_here) begin
        codeword <= select_state;
        delta <= entry[7:6];
      end
    end

    assign entry_filled[e] = filled;
    assign entry_last[e] = last;
    assign entry_due[e] = due;
    assign entry_rate[e] = rate;
    assign entry_codeword[e] = codeword;
    assign entry_delta[e] = delta;
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(allocate && (tail_pointer - head_pointer) == 6'd32));

  // release in order at the due cycle, or as soon as ready after it
  assign head_slot = head_pointer[4:0];
  assign queue_empty = head_pointer == tail_pointer;
  assign head_filled = entry_filled[head_slot] | (fill && fill_slot == head_slot);
  assign head_codeword = entry_filled[head_slot] ? entry_codeword[head_slot] : select_state;
  assign head_delta = entry_filled[head_slot] ? entry_delta[head_slot] : entry[7:6];
  assign head_rate = entry_rate[head_slot];
  assign head_late = head_pointer != due_pointer;
  assign head_due = head_late | (now == entry_due[head_slot]);
  assign release_head = !queue_empty & head_filled & head_due;
  assign due_advance = (due_pointer != tail_pointer) & (now == entry_due[due_pointer[4:0]]);

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      head_pointer <= 6'd0;
      due_pointer <= 6'd0;
      dec_valid <= 1'b0;
      late <= 1'b0;
    end else begin
      head_pointer <= head_pointer + {5'd0, release_head};
      due_pointer <= due_pointer + {5'd0, due_advance};
      dec_valid <= release_head;
      late <= late | (release_head & head_late);
    end
  end

  // decided bits, d0 first in time
  always_comb begin
    bits[0] = head_delta[1];
    bits[1] = head_delta[1] ^ head_delta[0];
    if (head_rate) begin
      bits[2] = head_codeword[3] & head_codeword[2];
      bits[3] = head_codeword[1] & !head_codeword[0];
      bits[7:4] = 4'd0;
    end else begin
      bits[2] = head_codeword[3];
      bits[3] = head_codeword[2];
      bits[4] = head_codeword[5];
      bits[5] = head_codeword[4];
      bits[6] = head_codeword[1];
      bits[7] = head_codeword[0];
    end
  end

  clock_gate u_output_gate (
    .clk(unit_clk),
    .enable(release_head),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      dec_data <= 8'd0;
      dec_last <= 1'b0;
    end else begin
      dec_data <= bits;
      dec_last <= entry_last[head_slot];
    end
  end

  assign status = {late, packets};

endmodule
