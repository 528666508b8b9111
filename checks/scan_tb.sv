// Shift through every scan chain, with the lengths and inversions found by tracing.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;   // bits compared at each scan_out once the chain is full

  // CLOCKS
  // Both clocks run at the 10 ns shift period, in phase.
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  always #5.0 begin
    clk = ~clk;
    clk_ring = ~clk_ring;
  end

  // DUT
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  ascidian dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .det_valid  (1'b0),
    .det_data   (64'd0),
    .det_last   (1'b0),
    .det_ready  (),
    .clu_valid  (),
    .clu_data   (),
    .clu_last   (),
    .clu_ready  (1'b0),
    .clk_ring   (clk_ring),
    .rst_ring_n (1'b1),
    .ring_in    (1'b0),
    .ring_shift (1'b0),
    .ring_update(1'b0),
    .ring_out   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  int length [CHAINS];
  int invert [CHAINS];
  int total;
  bit stream [];

  function automatic bit pattern_bit(int chain, int shift);
    return stream[chain * total + shift];
  endfunction

  initial begin
    int errors [CHAINS];
    string first_error [CHAINS];
    int failed;
    logic expected;
    logic [31:0] state;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no inversion given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
    end
    total = PATTERN;
    foreach (length[chain])
      if (length[chain] + PATTERN > total)
        total = length[chain] + PATTERN;

    // A separate xorshift sequence per chain shows crossed chains too.
    stream = new[CHAINS * total];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1f2e3d4c + chain * 32'h01010101;
      for (int shift = 0; shift < total; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain * total + shift] = state[0];
      end
    end

    // SHIFT
    // scan_in is set ahead of each rising edge, and scan_out is read at the
    // falling edge after it, where a chain of L flops shows the bit shifted in
    // L - 1 edges earlier.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);
    for (int shift = 0; shift < total - 1; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] - 1 && shift < length[chain] - 1 + PATTERN) begin
          expected = pattern_bit(chain, shift - length[chain] + 1) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = $sformatf("shift %0d gave %b for %b", shift, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, shift + 1);
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("chain %0d: %0d of %0d bits wrong, first at %s", chain, errors[chain], PATTERN, first_error[chain]);
        failed++;
      end else begin
        $display("chain %0d: flushed through %0d flops", chain, length[chain]);
      end
    end
    if (failed > 0)
      $display("SCAN FAIL %0d of %0d chains do not flush", failed, CHAINS);
    else
      $display("SCAN PASS %0d chains flush", CHAINS);
    $finish;
  end

endmodule
