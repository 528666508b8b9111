// Register ring on the ring clock and threshold transfer to the core.
module config_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        scan_en,

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,

  output logic [49:0] next_thresholds
);

  localparam logic [49:0] RESET_THRESHOLDS = {6'd4, 12'd64, 32'd10000};

  // RING CLOCK GATE
  logic ring_gated_clk;
  logic ring_active;
  logic pending;
  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic core_ready;
  logic core_ready_synced;
  logic core_ready_seen;

  assign ring_active = ring_shift | ring_update | pending | request | acknowledge_synced | core_ready_synced ^ core_ready_seen;

  clock_gate u_ring_clock_gate (
    .clk      (clk_ring),
    .enable   (ring_active | rst_ring),
    .scan_en  (scan_en),
    .gated_clk(ring_gated_clk)
  );

  // RING REGISTER
  logic [63:0] ring;
  logic [49:0] written;
  logic        busy;

  assign ring_out = ring[0];
  assign busy = pending | request | acknowledge_synced;

  always_ff @(posedge ring_gated_clk) begin
    if (rst_ring)
      ring <= 64'd0;
    else if (ring_shift & ring_update)
      ring <= {12'd0, core_ready_synced, busy, written};
    else if (ring_shift)
      ring <= {ring_in, ring[63:1]};
  end

  always_ff @(posedge ring_gated_clk) begin
    if (rst_ring)
      written <= RESET_THRESHOLDS;
    else if (ring_update & ~ring_shift)
      written <= ring[49:0];
  end

  // RING SIDE OF THE TRANSFER
  logic        launch;
  logic        core_ready_rise;
  logic [49:0] held;

  sync_2ff u_acknowledge_sync (
    .clk(clk_ring),
    .d  (acknowledge),
    .q  (acknowledge_synced)
  );

  sync_2ff u_core_ready_sync (
    .clk(clk_ring),
    .d  (core_ready),
    .q  (core_ready_synced)
  );

  assign launch = pending & ~request & ~acknowledge_synced;
  assign core_ready_rise = core_ready_synced & ~core_ready_seen;

  // A reset of the ring leaves a transfer pending, so the core always ends with the ring's values.
  always_ff @(posedge ring_gated_clk) begin
    if (rst_ring) begin
      pending <= 1'b1;
      request <= 1'b0;
      core_ready_seen <= 1'b0;
    end else begin
      pending <= pending & ~launch | ring_update & ~ring_shift | core_ready_rise;
      request <= launch | request & ~acknowledge_synced;
      core_ready_seen <= core_ready_synced;
    end
  end

  always_ff @(posedge ring_gated_clk) begin
    if (launch)
      held <= written;
  end

  // CORE CLOCK GATE
  logic core_gated_clk;
  logic request_synced;

  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  clock_gate u_core_clock_gate (
    .clk      (clk),
    .enable   (request_synced ^ acknowledge | ~core_ready | rst),
    .scan_en  (scan_en),
    .gated_clk(core_gated_clk)
  );

  // CORE SIDE OF THE TRANSFER
  logic [3:0] ready_count;

  always_ff @(posedge core_gated_clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  // core_ready stays low for 16 cycles after the reset, so that the ring always samples it low
  // even after a reset of minimum length. It then rises long before the clear pass ends, so the
  // ring's resend reaches next_thresholds before det_ready rises.
  always_ff @(posedge core_gated_clk) begin
    if (rst) begin
      ready_count <= 4'd0;
      core_ready <= 1'b0;
    end else if (~core_ready) begin
      ready_count <= ready_count + 4'd1;
      core_ready <= &ready_count;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (rst)
      next_thresholds <= RESET_THRESHOLDS;
    else if (request_synced & ~acknowledge)
      next_thresholds <= held;
  end

endmodule
