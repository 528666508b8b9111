// Control outputs after both resets at minimum length, from an unknown start.
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;     // minimum length of either reset
  localparam int CLEAR_CYCLES = 256;   // clear pass of both histogram copies
  localparam int SETTLE_CYCLES = 32;   // synchroniser, clock gates and pipeline around the clear pass
  localparam int CHECK_CYCLES = 640;   // 64 ring cycles, long enough for the threshold transfer

  // CLOCKS
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // DUT
  // Data inputs stay unknown throughout, and every strobe is low.
  logic         rst_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         det_ready;
  logic         clu_valid;
  logic [127:0] clu_data;
  logic         clu_last;
  logic         ring_out;
  logic [7:0]   scan_out;

  ascidian dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .det_valid  (1'b0),
    .det_data   (64'bx),
    .det_last   (1'b0),
    .det_ready  (det_ready),
    .clu_valid  (clu_valid),
    .clu_data   (clu_data),
    .clu_last   (clu_last),
    .clu_ready  (1'b1),
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .ring_in    (1'bx),
    .ring_shift (1'b0),
    .ring_update(1'b0),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (8'bx),
    .scan_out   (scan_out)
  );

  wire [11:0] control = {det_ready, clu_valid, clu_last, ring_out, scan_out};

  function automatic string unknown_names(logic [11:0] value);
    string names = "";
    string labels [12] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                           "scan_out[5]", "scan_out[6]", "scan_out[7]", "ring_out", "clu_last",
                           "clu_valid", "det_ready"};
    for (int bit_index = 11; bit_index >= 0; bit_index--)
      if ($isunknown(value[bit_index]))
        names = {names, " ", labels[bit_index], "=", value[bit_index] === 1'bz ? "z" : "x"};
    return names;
  endfunction

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  end

  initial begin
    int ready_cycle;
    int bad_cycles;
    int first_known;
    string first_bad;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // CLEAR PASS
    ready_cycle = -1;
    first_known = -1;
    for (int cycle = 1; cycle <= CLEAR_CYCLES + SETTLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (!$isunknown(control) && first_known < 0)
        first_known = cycle;
      else if ($isunknown(control))
        first_known = -1;
      if (det_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
    end

    // CONTROL OUTPUTS
    bad_cycles = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (bad_cycles == 0)
          first_bad = $sformatf("cycle %0d:%s", CLEAR_CYCLES + SETTLE_CYCLES + 1 + cycle, unknown_names(control));
        bad_cycles++;
      end
    end

    if (bad_cycles > 0)
      $display("FOUR-STATE FAIL unknown control outputs in %0d of %0d cycles, first at %s",
               bad_cycles, CHECK_CYCLES, first_bad);
    else if (ready_cycle < 0)
      $display("FOUR-STATE FAIL det_ready did not rise within %0d cycles of rst_n", CLEAR_CYCLES + SETTLE_CYCLES);
    else begin
      if (first_known < 0)
        first_known = CLEAR_CYCLES + SETTLE_CYCLES + 1;
      $display("FOUR-STATE PASS control outputs known in all %0d cycles checked, known from cycle %0d, det_ready high from cycle %0d",
               CHECK_CYCLES, first_known, ready_cycle);
    end
    $finish;
  end

endmodule
