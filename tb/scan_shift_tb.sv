`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_chains.svh"

  localparam real shift_period = 40.0;
  localparam real ring_offset = 13.0;
  localparam int pattern_length = 2 * longest_chain;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic [chain_count-1:0] scan_in = '0;
  wire [chain_count-1:0] scan_out;

  cck_rsse dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .rst_n(1'b1),
    .rst_ring_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chip_valid(1'b0),
    .chip_tap(1'b0),
    .chip_last(1'b0),
    .chip_i(10'd0),
    .chip_q(10'd0),
    .chip_ready(),
    .tent_valid(),
    .tent_data(),
    .dec_valid(),
    .dec_data(),
    .dec_last(),
    .ring_din(1'b0),
    .ring_shift(1'b0),
    .ring_upd(1'b0),
    .ring_dout()
  );

  // shift clocks, the ring clock at its own phase
  always #(shift_period / 2) clk = !clk;
  initial begin
    #(ring_offset);
    forever #(shift_period / 2) clk_ring = !clk_ring;
  end

  // pattern of each chain from its own seed, so that crossed chains differ
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  int mismatches [chain_count];
  int compared [chain_count];
  int first_mismatch [chain_count];
  bit done [chain_count];

  for (genvar chain = 0; chain < chain_count; chain++) begin : gen_chain
    localparam bit on_ring = chain == chain_count - 1;
    logic shift_clock;
    logic sent [pattern_length];
    logic [31:0] state;

    assign shift_clock = on_ring ? clk_ring : clk;

    // scan_in changes after the falling edge, scan_out is read before the rising edge
    initial begin
      state = 32'h1234_5678 * (chain + 1) + 32'h9E37_79B9;
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state = next_state(state);
        sent[bit_index] = state[31];
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
      for (int edge_index = 0; edge_index < chain_length[chain] + pattern_length; edge_index++) begin
        @(negedge shift_clock);
        if (edge_index >= chain_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[edge_index - chain_length[chain]] ^ chain_inverted[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = edge_index - chain_length[chain];
            mismatches[chain]++;
          end
        end
        if (edge_index < pattern_length) scan_in[chain] = sent[edge_index];
      end
      done[chain] = 1'b1;
    end
  end

  // verdict once every chain has shifted
  initial begin
    int failed;
    failed = 0;
    wait (done.and() == 1'b1);
    for (int chain = 0; chain < chain_count; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == pattern_length) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, chain_length[chain], compared[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, chain_length[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end
    end
    if (failed > 0) $fatal(1, "scan shift: %0d of %0d chains failed", failed, chain_count);
    $display("scan shift: all %0d chains passed", chain_count);
    $finish;
  end

endmodule
