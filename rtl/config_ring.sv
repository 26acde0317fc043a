module config_ring (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       clk_ring,
  input  logic       ring_reset_n,
  input  logic       status_reset_n,
  input  logic       test_enable,

  input  logic       ring_din,
  input  logic       ring_shift,
  input  logic       ring_upd,
  output logic       ring_dout,

  output logic       cfg_rate,
  output logic [1:0] cfg_in_shift,
  output logic [2:0] cfg_amp,
  output logic       cfg_valid,
  input  logic [7:0] status
);

  localparam logic [5:0] HELD_RESET = {3'd5, 2'd1, 1'b0};

  logic [15:0] ring;
  logic [5:0]  held;
  logic        update_toggle;
  logic        request_ring;
  logic        acknowledge;
  logic [7:0]  status_ring;
  logic        ring_clk;
  logic        held_clk;
  logic        status_ring_clk;
  logic        copy_status;
  logic        ring_alive;
  logic        alive_clk;

  logic        update_core;
  logic        ring_live;
  logic        acknowledge_core;
  logic        update_last;
  logic        live_last;
  logic        out_of_reset;
  logic        sync_valid;
  logic        compare_valid;
  logic        changed;
  logic        capture;
  logic        pending;
  logic [1:0]  stable_count;
  logic        accept;
  logic [5:0]  shadow;
  logic        shadow_clk;
  logic        config_clk;

  logic [7:0]  status_hold;
  logic        request;
  logic        resend;
  logic        send;
  logic        hold_clk;

  // ring shift register
  clock_gate u_ring_gate (
    .clk(clk_ring),
    .enable(ring_shift | ring_upd),
    .test_enable(test_enable),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring <= {10'd0, HELD_RESET};
    end else if (ring_shift) begin
      ring <= {ring_din, ring[15:1]};
    end else begin
      ring[15:8] <= status_ring;
    end
  end

  assign ring_dout = ring[0];

  // held configuration and update flag, the spare bits stay in the ring itself
  clock_gate u_held_gate (
    .clk(clk_ring),
    .enable(ring_upd & !ring_shift),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      held <= HELD_RESET;
      update_toggle <= 1'b0;
    end else begin
      held <= ring[5:0];
      update_toggle <= !update_toggle;
    end
  end

  // status handshake, ring side
  sync_cell u_request_sync (
    .clk(clk_ring),
    .reset_n(ring_reset_n),
    .data_in(request),
    .data_out(request_ring)
  );

  assign copy_status = request_ring ^ acknowledge;

  clock_gate u_status_ring_gate (
    .clk(clk_ring),
    .enable(copy_status),
    .test_enable(test_enable),
    .gated_clk(status_ring_clk)
  );

  always_ff @(posedge status_ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_ring <= 8'd0;
      acknowledge <= 1'b0;
    end else begin
      status_ring <= status_hold;
      acknowledge <= request_ring;
    end
  end

  // ring reset as a flag, low from the reset until the first ring edge after it
  clock_gate u_alive_gate (
    .clk(clk_ring),
    .enable(!ring_alive),
    .test_enable(test_enable),
    .gated_clk(alive_clk)
  );

  always_ff @(posedge alive_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  // crossings into the core
  sync_cell u_update_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(update_toggle),
    .data_out(update_core)
  );

  sync_cell u_ring_reset_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(ring_alive),
    .data_out(ring_live)
  );

  sync_cell u_acknowledge_sync (
    .clk(clk),
    .reset_n(status_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_core)
  );

  // capture qualification
  // The synchronizers leave reset with the core, so the capture on leaving reset is taken
  // when their outputs first become valid, and changes are compared only from the cycle after.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_of_reset <= 1'b0;
      sync_valid <= 1'b0;
      compare_valid <= 1'b0;
      update_last <= 1'b0;
      live_last <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      sync_valid <= out_of_reset;
      compare_valid <= sync_valid;
      update_last <= update_core;
      live_last <= ring_live;
    end
  end

  assign changed = compare_valid & ((update_core ^ update_last) | (ring_live ^ live_last));
  assign capture = (out_of_reset & !sync_valid) | changed;
  assign accept = pending & !changed & (stable_count == 2'd2);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      stable_count <= 2'd0;
    end else if (capture) begin
      pending <= 1'b1;
      stable_count <= 2'd0;
    end else if (accept) begin
      pending <= 1'b0;
      stable_count <= 2'd0;
    end else if (pending) begin
      stable_count <= stable_count + 2'd1;
    end
  end

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow <= HELD_RESET;
    end else begin
      shadow <= held;
    end
  end

  clock_gate u_config_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rate <= HELD_RESET[0];
      cfg_in_shift <= HELD_RESET[2:1];
      cfg_amp <= HELD_RESET[5:3];
      cfg_valid <= 1'b0;
    end else begin
      cfg_rate <= shadow[0];
      cfg_in_shift <= shadow[2:1];
      cfg_amp <= shadow[5:3];
      cfg_valid <= 1'b1;
    end
  end

  // status handshake, core side
  // The request, the acknowledge and the holding register are cleared by the ring's reset alone,
  // so a core reset leaves an open handshake to finish with the value that the core held. After
  // either reset the status is sent again once the core runs, so the ring never keeps a value from
  // before it.
  assign send = out_of_reset & (request == acknowledge_core) & (resend | (status != status_hold));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      resend <= 1'b1;
    end else begin
      resend <= (changed & ring_live & !live_last) | (resend & !send);
    end
  end

  always_ff @(posedge clk or negedge status_reset_n) begin
    if (!status_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= request ^ send;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(send),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge status_reset_n) begin
    if (!status_reset_n) begin
      status_hold <= 8'd0;
    end else begin
      status_hold <= status;
    end
  end

endmodule
