// Order of raw-store accesses at one word of bank 6, with the neighbour pass and the expander cut.
module raw_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         det_valid,
  input  logic [63:0]  det_data,
  input  logic         det_last,
  input  logic         clu_ready,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         scan_en,
  input  logic [7:0]   scan_in
);

  // TRACKED WORDS
  // Registers without reset or next value hold a free constant each.
  logic [7:0]  word;
  logic [10:0] target;
  logic [2:0]  mask_bank;
  logic        label_half;
  logic [4:0]  label_address;

  always_ff @(posedge clk) begin
    word <= word;
    mask_bank <= mask_bank;
    label_half <= label_half;
    label_address <= label_address;
  end

  assign target = {word, 3'd6};

  // DESIGN
  logic         det_ready;
  logic         clu_valid;
  logic [127:0] clu_data;
  logic         clu_last;
  logic         ring_out;
  logic [7:0]   scan_out;

  ascidian dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .det_valid  (det_valid),
    .det_data   (det_data),
    .det_last   (det_last),
    .det_ready  (det_ready),
    .clu_valid  (clu_valid),
    .clu_data   (clu_data),
    .clu_last   (clu_last),
    .clu_ready  (clu_ready),
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in)
  );

  logic        rst;
  logic [11:0] n;

  assign rst = dut.rst;
  assign n = dut.detections;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // NEIGHBOUR PASS
  // The unit is cut. Its raw-store writes follow the contract that
  // neighbour_writes.sby proves, and this proof asserts the unit's own
  // assumptions on start and n.
  logic        neighbour_start;
  logic        neighbour_done;
  logic        neighbour_framed = 1'b0;
  logic        neighbour_done_seen;
  logic        neighbour_idle;
  logic [11:0] neighbour_size;
  logic [11:0] neighbour_count;
  logic [7:0]  neighbour_ce;
  logic [2:0]  neighbour_bank;
  logic [10:0] neighbour_at;

  assign neighbour_start = dut.scatter_done;
  assign neighbour_done = dut.neighbour_done;
  assign neighbour_ce = dut.neighbour_raw_ce;
  assign neighbour_idle = ~neighbour_framed | neighbour_done_seen | neighbour_done;

  always_comb begin
    neighbour_bank = 3'd0;
    for (int bank = 0; bank < 8; bank++)
      if (neighbour_ce[bank])
        neighbour_bank = 3'(bank);
  end

  assign neighbour_at = {dut.neighbour_raw_addr[8 * neighbour_bank +: 8], neighbour_bank};

  always_ff @(posedge clk) begin
    if (rst)
      neighbour_framed <= 1'b0;
    else if (neighbour_start)
      neighbour_framed <= reset_seen;
    if (rst | neighbour_start)
      neighbour_done_seen <= 1'b0;
    else if (neighbour_done)
      neighbour_done_seen <= 1'b1;
    if (neighbour_start)
      neighbour_size <= n;
    if (neighbour_start)
      neighbour_count <= 12'd0;
    else if (|neighbour_ce)
      neighbour_count <= neighbour_count + 12'd1;
  end

  always_comb begin
    assume ((neighbour_ce & (neighbour_ce - 8'd1)) == 8'd0);
    assume (dut.neighbour_raw_we == neighbour_ce);
    for (int bank = 0; bank < 8; bank++)
      assume (neighbour_ce[bank] || dut.neighbour_raw_addr[8 * bank +: 8] == 8'd0);
    if (reset_seen) begin
      assume (!(|neighbour_ce) || neighbour_framed && !neighbour_done_seen && !neighbour_done);
      assume (!(|neighbour_ce) || neighbour_at == neighbour_count[10:0] && neighbour_count < neighbour_size);
      assume (!neighbour_done || neighbour_framed && !neighbour_done_seen && neighbour_count == neighbour_size);
    end
  end

  // Label words of the pass, counted as the unit writes them.
  logic [6:0] neighbour_labels;
  logic [1:0] neighbour_label_ce;
  logic       neighbour_label_half;
  logic [5:0] neighbour_label_at;

  assign neighbour_label_ce = dut.neighbour_label_ce;
  assign neighbour_label_half = neighbour_label_ce[1];
  assign neighbour_label_at = {dut.neighbour_label_addr[8 * neighbour_label_half +: 5], neighbour_label_half};

  always_ff @(posedge clk)
    if (neighbour_start)
      neighbour_labels <= 7'd0;
    else if (|neighbour_label_ce)
      neighbour_labels <= neighbour_labels + 7'd1;

  always_comb begin
    assume (neighbour_label_ce != 2'b11 && dut.neighbour_label_we == neighbour_label_ce);
    assume ((neighbour_label_ce[0] || dut.neighbour_label_addr[7:0] == 8'd0)
            && (neighbour_label_ce[1] || dut.neighbour_label_addr[15:8] == 8'd0));
    if (reset_seen) begin
      assume (!(|neighbour_label_ce) || neighbour_framed && !neighbour_done_seen && !neighbour_done);
      assume (!(|neighbour_label_ce) || {1'b0, neighbour_label_at} == neighbour_labels
                                        && neighbour_labels <= {1'b0, 6'((neighbour_size - 12'd1) >> 5)}
                                        && dut.neighbour_label_addr[8 * neighbour_label_half + 5 +: 3] == 3'd0);
      assume (!neighbour_done || neighbour_labels == {1'b0, 6'((neighbour_size - 12'd1) >> 5)} + 7'd1);
    end
  end

  always_comb begin
    neighbour_started: assert (!(reset_seen && neighbour_start && !rst) || neighbour_idle && n != 12'd0 && n <= 12'd2048);
    neighbour_size_held: assert (!(reset_seen && neighbour_framed && !neighbour_done_seen) || n == neighbour_size);
  end

  // EXPANDER
  // The unit is cut. Its raw-store reads follow the contract that
  // expander_reads.sby proves for the tracked position, and this proof
  // asserts the unit's own assumptions on start and n.
  logic        expander_start;
  logic        expander_done;
  logic        expander_framed = 1'b0;
  logic        expander_done_seen;
  logic        expander_idle;
  logic [11:0] expander_size;
  logic        expander_popped;
  logic [7:0]  expander_ce;
  logic [2:0]  expander_bank;
  logic [10:0] expander_at;
  logic        expander_target;

  assign expander_start = dut.neighbour_done;
  assign expander_done = dut.expand_done;
  assign expander_ce = dut.expander_raw_ce;
  assign expander_idle = ~expander_framed | expander_done_seen | expander_done;

  always_comb begin
    expander_bank = 3'd0;
    for (int bank = 0; bank < 8; bank++)
      if (expander_ce[bank])
        expander_bank = 3'(bank);
  end

  assign expander_at = {dut.expander_raw_addr[8 * expander_bank +: 8], expander_bank};
  assign expander_target = |expander_ce & (expander_at == target);

  always_ff @(posedge clk) begin
    if (rst)
      expander_framed <= 1'b0;
    else if (expander_start)
      expander_framed <= reset_seen;
    if (rst | expander_start)
      expander_done_seen <= 1'b0;
    else if (expander_done)
      expander_done_seen <= 1'b1;
    if (expander_start)
      expander_size <= n;
    if (expander_start)
      expander_popped <= 1'b0;
    else if (expander_target)
      expander_popped <= 1'b1;
  end

  always_comb begin
    assume ((expander_ce & (expander_ce - 8'd1)) == 8'd0);
    for (int bank = 0; bank < 8; bank++)
      assume (expander_ce[bank] || dut.expander_raw_addr[8 * bank +: 8] == 8'd0);
    if (reset_seen)
      assume (!(|expander_ce) || expander_framed && !expander_done_seen && !expander_done);
    if (expander_framed) begin
      assume (!(|expander_ce) || {1'b0, expander_at} < expander_size);
      assume (!(expander_target && expander_popped));
    end
  end

  logic [1:0]  expander_label_ce;
  logic [15:0] expander_label_addr;
  logic [5:0]  expander_last_word;

  assign expander_label_ce = dut.expander_label_ce;
  assign expander_label_addr = dut.expander_label_addr;
  assign expander_last_word = 6'((expander_size - 12'd1) >> 5);

  always_comb begin
    assume ((dut.expander_label_we & ~expander_label_ce) == 2'b00);
    assume ((expander_label_ce[0] || expander_label_addr[7:0] == 8'd0) && (expander_label_ce[1] || expander_label_addr[15:8] == 8'd0));
    if (reset_seen)
      assume (!(|expander_label_ce) || expander_framed && !expander_done_seen && !expander_done);
    if (expander_framed) begin
      assume (!expander_label_ce[0] || {expander_label_addr[4:0], 1'b0} <= expander_last_word
                                       && expander_label_addr[7:5] == 3'd0);
      assume (!expander_label_ce[1] || {expander_label_addr[12:8], 1'b1} <= expander_last_word
                                       && expander_label_addr[15:13] == 3'd0);
    end
  end

  always_comb
    expander_started: assert (!(reset_seen && expander_start && !rst) || expander_idle && n != 12'd0 && n <= 12'd2048);

  // BANK 6 WORD
  // The flag is set by a read of the word and cleared by a write. Its value
  // at the first reset is free, which covers any access before it.
  logic       access;
  logic       write;
  logic       read_since_write;

  assign access = dut.g_raw[6].ce & (dut.g_raw[6].addr == word);
  assign write = dut.g_raw[6].we;

  always_ff @(posedge clk)
    if (access)
      read_since_write <= ~write;

  always_comb
    no_second_read: assert (!(reset_seen && access && !write && read_since_write));

  // DATA READ BY THE EXPANDER
  // The expander reads a position's mask, and the label words of the frame,
  // as the neighbour pass of the same frame wrote them, and no other unit
  // uses those stores while it does.
  logic [7:0]  raw_ce_pins;
  logic [7:0]  raw_we_pins;
  logic [63:0] raw_addr_pins;
  logic [1:0]  label_ce_pins;
  logic [1:0]  label_we_pins;
  logic [15:0] label_addr_pins;

  for (genvar bank = 0; bank < 8; bank++) begin : g_raw_pins
    assign raw_ce_pins[bank] = dut.g_raw[bank].ce;
    assign raw_we_pins[bank] = dut.g_raw[bank].we;
    assign raw_addr_pins[8 * bank +: 8] = dut.g_raw[bank].addr;
  end

  for (genvar half = 0; half < 2; half++) begin : g_label_pins
    assign label_ce_pins[half] = dut.g_label[half].ce;
    assign label_we_pins[half] = dut.g_label[half].we;
    assign label_addr_pins[8 * half +: 8] = dut.g_label[half].addr;
  end

  logic mask_access;
  logic mask_fresh;
  logic label_access;
  logic label_fresh;
  logic label_in_frame;

  assign mask_access = raw_ce_pins[mask_bank] & (raw_addr_pins[8 * mask_bank +: 8] == word);
  assign label_access = label_ce_pins[label_half] & (label_addr_pins[8 * label_half +: 8] == {3'd0, label_address});
  assign label_in_frame = {label_address, label_half} <= 6'((n - 12'd1) >> 5);

  always_ff @(posedge clk) begin
    if (neighbour_start)
      mask_fresh <= 1'b0;
    else if (|neighbour_ce & (neighbour_at == {word, mask_bank}))
      mask_fresh <= 1'b1;
    else if (mask_access & raw_we_pins[mask_bank])
      mask_fresh <= 1'b0;
    if (neighbour_start)
      label_fresh <= 1'b0;
    else if (|neighbour_label_ce & (neighbour_label_at == {label_address, label_half}))
      label_fresh <= 1'b1;
    else if (label_access & label_we_pins[label_half] & ~expander_label_ce[label_half])
      label_fresh <= 1'b0;
  end

  always_comb begin
    if (reset_seen) begin
      mask_read: assert (!(expander_ce[mask_bank] && expander_at == {word, mask_bank})
                         || mask_fresh && !dut.ingest_raw_ce[mask_bank] && !dut.sorter_raw_ce[mask_bank]
                            && !neighbour_ce[mask_bank]);
      label_start: assert (!(expander_start && !rst && label_in_frame) || label_fresh);
      label_alone: assert (!expander_label_ce[label_half]
                           || !dut.ingest_label_ce[label_half] && !dut.sorter_label_ce[label_half]
                              && !neighbour_label_ce[label_half]);
      label_high: assert ((!dut.ingest_label_we[label_half] || dut.ingest_label_addr[8 * label_half + 7])
                          && (!dut.sorter_label_we[label_half] || dut.sorter_label_addr[8 * label_half + 7]));
    end
  end

  // PHASES
  // After a reset the frame passes through ingest, sorting, the neighbour
  // pass, the expansion and the trailer, and no phase overlaps another.
  logic        frame_busy;
  logic        ingest_open;
  logic        sorting;
  logic        scattering;
  logic        neighbour_active;
  logic        expander_active;
  logic [11:0] ingested;
  logic [11:0] position;

  assign frame_busy = dut.u_ingest.frame_busy;
  assign ingest_open = ~frame_busy | dut.u_ingest.beat_valid | dut.u_ingest.count_last | dut.u_ingest.frame_done;
  assign scattering = dut.u_sorter.state == 2'd3;
  assign sorting = dut.u_sorter.state == 2'd2 | scattering;
  assign neighbour_active = neighbour_framed & ~neighbour_done_seen;
  assign expander_active = expander_framed & ~expander_done_seen;
  assign position = {1'b0, target};

  // Detections written to the raw store in this frame.
  assign ingested = frame_busy & ~dut.u_ingest.beat_valid ? n : (dut.u_ingest.first_beat ? 12'd0 : n);

  always_comb begin
    if (reset_seen) begin
      // ingest
      ready_idle: assert (!dut.u_ingest.det_ready || !frame_busy && dut.u_sorter.state == 2'd1);
      beat_idle: assert (!dut.u_ingest.beat_valid || dut.u_sorter.state == 2'd1);
      last_idle: assert (!dut.u_ingest.count_last || dut.u_sorter.state == 2'd1 && frame_busy);
      done_idle: assert (!dut.u_ingest.frame_done || dut.u_sorter.state == 2'd1 && frame_busy && !dut.u_ingest.beat_valid);
      last_beat: assert (!dut.u_ingest.beat_valid || dut.u_ingest.beat_last == frame_busy
                                                       && dut.u_ingest.det_ready == !frame_busy);
      count_last: assert (!(dut.u_ingest.count_last || dut.u_ingest.frame_done) || !dut.u_ingest.det_ready);
      count_stage: assert (!dut.u_ingest.count_valid || !frame_busy || dut.u_ingest.beat_valid || dut.u_ingest.count_last);
      frame_end: assert (2'(dut.u_ingest.beat_valid & frame_busy) + 2'(dut.u_ingest.count_last) + 2'(dut.u_ingest.frame_done) <= 2'd1);
      frame_over: assert (!(frame_busy && !dut.u_ingest.beat_valid) || dut.u_ingest.first_beat);
      frame_size: assert (n <= 12'd2048 && (!frame_busy || dut.u_ingest.beat_valid || n != 12'd0));
      open_alone: assert (!ingest_open || !sorting && !neighbour_active && !expander_active && !dut.scatter_done
                                          && !dut.u_output.active && !dut.u_output.clu_last && !dut.u_output.trailer_taken);

      // sorting
      sorting_alone: assert (!sorting || frame_busy && !ingest_open && !dut.u_ingest.det_ready
                                         && !neighbour_active && !expander_active && !dut.scatter_done
                                         && !dut.u_output.active && !dut.u_output.clu_last && !dut.u_output.trailer_taken);
      scatter_index: assert (!scattering || dut.u_sorter.index <= n);
      scatter_pipe: assert (scattering || !dut.u_sorter.fetch_valid && !dut.u_sorter.lookup_valid
                                          && !dut.u_sorter.advance_valid && !dut.u_sorter.place_valid);
      fetch_last: assert (!(dut.u_sorter.fetch_valid && dut.u_sorter.fetch_last) || dut.u_sorter.index == n);
      lookup_last: assert (!(dut.u_sorter.lookup_valid && dut.u_sorter.lookup_last)
                           || dut.u_sorter.index == n && !dut.u_sorter.fetch_valid);
      advance_last: assert (!(dut.u_sorter.advance_valid && dut.u_sorter.advance_last)
                            || dut.u_sorter.index == n && !dut.u_sorter.fetch_valid && !dut.u_sorter.lookup_valid);
      place_last: assert (!(dut.u_sorter.place_valid && dut.u_sorter.place_last)
                          || dut.u_sorter.index == n && !dut.u_sorter.fetch_valid && !dut.u_sorter.lookup_valid
                             && !dut.u_sorter.advance_valid);
      scatter_end: assert (!dut.scatter_done || frame_busy && !ingest_open && dut.u_sorter.state == 2'd0
                                                && !neighbour_active && !expander_active
                                                && !dut.u_output.active && !dut.u_output.clu_last && !dut.u_output.trailer_taken);

      // neighbour pass and expansion
      neighbour_alone: assert (!neighbour_active || frame_busy && !ingest_open && !sorting && !expander_active
                                                   && neighbour_size == n && neighbour_count <= n
                                                   && !dut.u_output.active && !dut.u_output.clu_last && !dut.u_output.trailer_taken);
      expander_alone: assert (!expander_active || frame_busy && !ingest_open && !sorting && !neighbour_active
                                                 && !dut.scatter_done && expander_size == n && dut.u_output.active);

      // output
      output_active: assert (!dut.u_output.active || frame_busy && !ingest_open && !sorting && !neighbour_active
                                                     && expander_framed && dut.u_output.expand_seen == expander_done_seen
                                                     && !dut.scatter_done && !dut.u_output.trailer_taken);
      trailer_sent: assert (!dut.u_output.clu_last || dut.u_output.active && dut.u_output.expand_seen && dut.u_output.clu_valid);
      trailer_taken: assert (!dut.u_output.trailer_taken || frame_busy && !ingest_open && !sorting && !neighbour_active
                                                         && !expander_active && !dut.scatter_done && !dut.u_output.clu_last);

      // the tracked word
      flag_ingest: assert (!(ingest_open && read_since_write) || position >= ingested);
      flag_sorting: assert (!((dut.u_sorter.state == 2'd2 || scattering && dut.u_sorter.index <= position) && position < n)
                            || !read_since_write);
      flag_neighbour: assert (!(neighbour_active && position < n && neighbour_count > position) || !read_since_write);
      mask_neighbour: assert (!(neighbour_active && {1'b0, word, mask_bank} < neighbour_count) || mask_fresh);
      mask_expander: assert (!(expander_active && {1'b0, word, mask_bank} < n) || mask_fresh);
      label_neighbour: assert (!(neighbour_active && {1'b0, label_address, label_half} < neighbour_labels) || label_fresh);
      flag_expander: assert (!(expander_active && position < n && !expander_popped) || !read_since_write);
    end
  end

endmodule
