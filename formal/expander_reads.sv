// Raw-store reads of the expander on abstract label, queue and raw stores.

// Each task asserts one group of facts and assumes the groups proved before
// it (queue, entry, word, frame, link, then the once sets), so no task leans
// on a fact that it is still proving.
module expander_reads (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  n,
  input  logic         item_ready,
  input  logic [511:0] raw_free,
  input  logic [255:0] label_free,
  input  logic [42:0]  queue_free,
  input  logic [3:0]   label_start
);

  // TRACKED POSITION AND QUEUE SLOT
  // Registers without reset or next value hold a free constant each.
  logic [10:0] target;
  logic [7:0]  slot;

  always_ff @(posedge clk) begin
    target <= target;
    slot <= slot;
  end

  // EXPANDER
  logic [7:0]   raw_ce;
  logic [63:0]  raw_addr;
  logic [1:0]   lbl_ce;
  logic [1:0]   lbl_we;
  logic [15:0]  lbl_addr;
  logic [255:0] lbl_wdata;
  logic [255:0] lbl_rdata;
  logic         q_ce;
  logic         q_we;
  logic [7:0]   q_addr;
  logic [127:0] q_wdata;
  logic [127:0] q_rdata;
  logic         item_valid;
  logic [10:0]  item_pos;
  logic [32:0]  item_new;
  logic         item_close;
  logic         done;
  logic [8:0]   clusters;
  logic         cluster_overflow;
  logic         spill;

  expander dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (start),
    .n               (n),
    .raw_ce          (raw_ce),
    .raw_addr        (raw_addr),
    .raw_rdata       (raw_free),
    .lbl_ce          (lbl_ce),
    .lbl_we          (lbl_we),
    .lbl_addr        (lbl_addr),
    .lbl_wdata       (lbl_wdata),
    .lbl_rdata       (lbl_rdata),
    .q_ce            (q_ce),
    .q_we            (q_we),
    .q_addr          (q_addr),
    .q_wdata         (q_wdata),
    .q_rdata         (q_rdata),
    .item_valid      (item_valid),
    .item_pos        (item_pos),
    .item_new        (item_new),
    .item_close      (item_close),
    .item_ready      (item_ready),
    .done            (done),
    .clusters        (clusters),
    .cluster_overflow(cluster_overflow),
    .spill           (spill)
  );

  // EPOCH
  // An epoch runs from a start to the next start or reset. The unit is idle
  // before its first start, and again from its done pulse.
  logic        reset_seen = 1'b0;
  logic        framed = 1'b0;
  logic        done_seen;
  logic        idle;
  logic [11:0] size;
  logic [5:0]  last_word;

  assign idle = ~framed | done_seen | done;
  assign last_word = dut.last_word;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (rst)
      framed <= 1'b0;
    else if (start)
      framed <= reset_seen;
    if (rst | start)
      done_seen <= 1'b0;
    else if (done)
      done_seen <= 1'b1;
    if (start)
      size <= n;
  end

  always_comb
    if (start & ~rst & reset_seen)
      assume (idle && n != 12'd0 && n <= 12'd2048);

  // RAW READS
  logic        read_any;
  logic [2:0]  read_bank;
  logic [10:0] read_at;
  logic        raw_back;
  logic [10:0] raw_position;
  logic [31:0] back_mask;
  logic        read_target;
  logic        popped;

  always_comb begin
    read_bank = 3'd0;
    for (int bank = 0; bank < 8; bank++)
      if (raw_ce[bank])
        read_bank = 3'(bank);
  end

  assign read_any = |raw_ce;
  assign read_at = {raw_addr[8 * read_bank +: 8], read_bank};
  assign read_target = read_any & (read_at == target);
  assign back_mask = raw_free[64 * raw_position[2:0] +: 32];

  always_ff @(posedge clk) begin
    raw_back <= read_any;
    raw_position <= read_at;
    if (start)
      popped <= 1'b0;
    else if (read_target)
      popped <= 1'b1;
  end

  // MASK ARITHMETIC
  // Bit k of a mask names position centre - 16 + k below bit 16 and
  // centre + k - 15 from bit 16.
  function automatic logic [31:0] allowed(logic [10:0] centre);
    logic [31:0]        result;
    logic signed [12:0] room;
    room = $signed({1'b0, size}) - $signed({2'b00, centre});
    for (int k = 0; k < 32; k++) begin
      if (k < 16)
        result[k] = centre >= 11'(16 - k) && room > 13'sd0 - 13'sd16 + 13'(k);
      else
        result[k] = room > 13'(k - 15);
    end
    return result;
  endfunction

  function automatic logic fits(logic [42:0] entry);
    return |entry[42:11] && (entry[42:11] & ~allowed(entry[10:0])) == 32'd0;
  endfunction

  function automatic logic holds(logic [42:0] entry);
    logic [31:0] named;
    logic [10:0] distance;
    distance = target - entry[10:0];
    for (int k = 0; k < 32; k++)
      named[k] = entry[11 + k] && distance == 11'(k < 16 ? k - 16 : k - 15);
    return |named;
  endfunction

  function automatic logic [5:0] first_of(logic [10:0] centre);
    return centre[10:5] - {5'd0, ~centre[4] & (centre[10:5] != 6'd0)};
  endfunction

  function automatic logic [1:0] words_of(logic [10:0] centre);
    logic [5:0] first;
    first = first_of(centre);
    return first[0] ? {1'b1, first < last_word} : {first < last_word, 1'b1};
  endfunction

  function automatic logic [15:0] address_of(logic [10:0] centre);
    logic [5:0] first;
    first = first_of(centre);
    return {3'd0, first[5:1], 3'd0, 5'((first + 6'd1) >> 1)};
  endfunction

  // LABEL STORE
  // Only the tracked position's field is kept. Every other field reads as a
  // free value, which covers whatever the store holds there.
  logic       label_half;
  logic [7:0] label_address;
  logic [7:0] label_bit;
  logic       label_access;
  logic       label_write;
  logic [3:0] label;
  logic       label_pending;
  logic [3:0] label_next;
  logic       label_in_frame;

  assign label_half = target[5];
  assign label_address = {3'd0, target[10:6]};
  assign label_bit = {target[5:0], 2'b00};
  assign label_access = lbl_ce[label_half] & (lbl_addr[8 * label_half +: 8] == label_address);
  assign label_write = label_access & lbl_we[label_half];
  assign label_in_frame = target[10:5] <= last_word;

  always_ff @(posedge clk) begin
    if (start)
      label <= label_start;
    else if (label_write)
      label <= lbl_wdata[label_bit +: 4];
  end

  logic       label_read;
  logic [3:0] label_read_value;

  always_ff @(posedge clk) begin
    label_read <= label_access;
    label_read_value <= label;
  end

  assign lbl_rdata = label_free;

  always_comb
    if (label_read)
      assume (label_free[label_bit +: 4] == label_read_value);

  // The neighbour pass leaves every label of the frame's words unvisited and
  // not pending, and marks no position at or above n as core.
  always_comb
    if (start & ~rst & (target[10:5] <= 6'((n - 12'd1) >> 5)))
      assume (label_start[2:1] == 2'b00 && ({1'b0, target} < n || !label_start[0]));

  assign label_pending = dut.label_write_enable[label_half]
                       & (dut.label_write_address[8 * label_half +: 8] == label_address);
  assign label_next = label_pending ? dut.label_write_data[label_bit +: 4] : label;

  // QUEUE STORE
  // The last entry written that names the target is kept with its slot.
  // Reads of other slots return a free entry, which the later groups
  // restrict to what the writes of the epoch can have left there.
  logic        write_holds;
  logic        entry_valid;
  logic [7:0]  entry_slot;
  logic [42:0] entry;
  logic        slot_written;
  logic        queue_read;
  logic        read_tracked;

  assign write_holds = holds(q_wdata[42:0]);
  assign queue_read = q_ce & ~q_we;
  assign read_tracked = entry_valid & (q_addr == entry_slot);

  always_ff @(posedge clk) begin
    if (start) begin
      entry_valid <= 1'b0;
      slot_written <= 1'b0;
    end else if (q_ce & q_we) begin
      if (write_holds) begin
        entry_valid <= 1'b1;
        entry_slot <= q_addr;
        entry <= q_wdata[42:0];
      end else if (q_addr == entry_slot) begin
        entry_valid <= 1'b0;
      end
      if (q_addr == slot)
        slot_written <= 1'b1;
    end
  end

`ifdef ONCE_FACT
  always_ff @(posedge clk)
    q_rdata <= {85'd0, read_tracked ? entry : queue_free};
`else
  always_ff @(posedge clk)
    q_rdata <= {85'd0, queue_free};
`endif

  // POP IN FLIGHT
  logic       pipe_busy;
  logic       in_read;
  logic       in_capture;
  logic       in_decide;
  logic       in_pipe;
  logic       seed_pipe;
  logic       rescan_pipe;
  logic       head_pipe;
  logic       label_in_capture;
  logic       label_in_decide;
  logic       label_in_held;
  logic       label_arriving;

  assign pipe_busy = dut.read_valid | dut.capture_valid | dut.decide_valid;
  assign in_read = dut.read_valid & (dut.read_position == target);
  assign in_capture = dut.capture_valid & (dut.capture_position == target);
  assign in_decide = dut.decide_valid & (dut.decide_position == target);
  assign in_pipe = in_read | in_capture | in_decide;
  assign seed_pipe = in_read & dut.read_seed | in_capture & dut.capture_seed | in_decide & dut.decide_seed;
  assign rescan_pipe = in_read & dut.read_rescan | in_capture & dut.capture_rescan | in_decide & dut.decide_rescan;
  assign head_pipe = in_pipe & ~seed_pipe & ~rescan_pipe;

  assign label_in_capture = dut.capture_valid & dut.capture_words[label_half]
                          & (dut.capture_address[8 * label_half +: 8] == label_address);
  assign label_in_decide = dut.decide_valid & dut.decide_words[label_half]
                         & (dut.decide_address[8 * label_half +: 8] == label_address);
  assign label_in_held = dut.held_valid & (dut.held_pair == target[10:6]) & label_in_frame;
  assign label_arriving = dut.arriving & (dut.arriving_pair == target[10:6]) & (~target[5] | dut.arriving_upper);

  // QUEUE ENTRIES NAMING THE TARGET
  logic       in_head;
  logic       in_prefetch;
  logic       in_write;
  logic       in_macro;
  logic       in_fetch;
  logic       queued;
  logic [2:0] copies;

  assign in_head = dut.head_valid & holds({dut.head_mask, dut.head_position});
  assign in_prefetch = dut.prefetch_valid & holds({dut.prefetch_mask, dut.prefetch_position});
  assign in_write = dut.queue_write & holds(dut.queue_entry);
  assign in_macro = entry_valid & (8'(entry_slot - dut.read_pointer) < dut.stored_count);
  assign in_fetch = dut.fetch_pending & holds(q_rdata[42:0]);
  assign copies = 3'(in_head) + 3'(in_prefetch) + 3'(in_write) + 3'(in_macro) + 3'(in_fetch);
  assign queued = copies != 3'd0;

  // QUEUE FACTS
`ifdef QUEUE_FACT
  logic [63:0] raw_used;

  always_comb
    for (int bank = 0; bank < 8; bank++)
      raw_used[8 * bank +: 8] = {8{raw_ce[bank]}};

  always_comb begin
    raw_one: `QUEUE_FACT ((raw_ce & (raw_ce - 8'd1)) == 8'd0 && (raw_addr & ~raw_used) == 64'd0);
    label_pins: `QUEUE_FACT ((lbl_we & ~lbl_ce) == 2'b00
                             && (lbl_ce[0] || lbl_addr[7:0] == 8'd0) && (lbl_ce[1] || lbl_addr[15:8] == 8'd0));
    push_subset: `QUEUE_FACT ((dut.push_mask & ~dut.decide_mask) == 32'd0);
    if (reset_seen) begin
      // interface
      queue_01: `QUEUE_FACT (!read_any || framed && !done_seen && !done);
      queue_02: `QUEUE_FACT (!(|lbl_ce) || framed && !done_seen && !done);

      // epoch and sequence
      queue_03: `QUEUE_FACT (framed || dut.state == 2'd0);
      queue_04: `QUEUE_FACT (!framed || !(done_seen | done) || dut.state == 2'd0);
      queue_05: `QUEUE_FACT (!(framed && !done_seen && !done && dut.state == 2'd0));
      queue_06: `QUEUE_FACT (2'(dut.read_valid) + 2'(dut.capture_valid) + 2'(dut.decide_valid) <= 2'd1);
      queue_07: `QUEUE_FACT (!(|dut.label_write_enable) || !pipe_busy);
      queue_08: `QUEUE_FACT (dut.state == 2'd2 || !pipe_busy && !(|dut.label_write_enable));
      queue_09: `QUEUE_FACT (dut.state == 2'd2 || !dut.head_valid && dut.queue_count == 9'd0);
      queue_10: `QUEUE_FACT (!dut.arriving || !(|dut.label_write_enable) && dut.state != 2'd0);
      queue_11: `QUEUE_FACT (dut.state != 2'd0 || !dut.arriving && !dut.close_pending);

      // queue pointers
      queue_12: `QUEUE_FACT (dut.write_pointer == 8'(dut.read_pointer + dut.stored_count));
      queue_13: `QUEUE_FACT (dut.queue_count == 9'(dut.head_valid) + 9'(dut.prefetch_valid) + 9'(dut.stored_count)
                                      + 9'(dut.queue_write) + 9'(dut.fetch_pending));
      queue_14: `QUEUE_FACT (dut.head_valid || !(dut.prefetch_valid | dut.queue_write | dut.fetch_pending)
                                     && dut.stored_count == 8'd0);
      queue_15: `QUEUE_FACT (!dut.fetch || dut.read_valid);
      queue_16: `QUEUE_FACT (!dut.fetch_pending || dut.capture_valid);
      queue_17: `QUEUE_FACT (!dut.queue_write || dut.head_valid && dut.prefetch_valid && !pipe_busy);
      queue_18: `QUEUE_FACT (!dut.fetch_pending || dut.head_valid && !dut.prefetch_valid);
      queue_19: `QUEUE_FACT (dut.queue_count <= 9'd256);
    end

    epoch: `QUEUE_FACT (!framed || reset_seen);

    // A live slot was written in this epoch.
    if (framed)
      queue_20: `QUEUE_FACT (slot_written || 8'(slot - dut.read_pointer) >= dut.stored_count);
  end
`endif

  // ENTRY FACTS
`ifdef ENTRY_FACT
  // Stored masks name only positions of the frame.
  always_comb
    if (framed & raw_back)
      assume ((back_mask & ~allowed(raw_position)) == 32'd0);

  // A read returns an entry that a write of the epoch made, because the
  // queue facts keep reads to slots written in the epoch and every write
  // fits the frame. A read in a cycle depends only on earlier writes.
  always_comb
    if (framed & queue_read)
      assume (fits(queue_free));

  always_comb begin
    if (framed) begin
      entry_01: `ENTRY_FACT (last_word == 6'((size - 12'd1) >> 5) && size != 12'd0 && size <= 12'd2048);
      entry_02: `ENTRY_FACT (!dut.capture_valid || dut.capture_position == raw_position && raw_back);
      entry_03: `ENTRY_FACT (!dut.decide_valid || (dut.decide_mask & ~allowed(dut.decide_position)) == 32'd0);

      // queue entries
      entry_04: `ENTRY_FACT (!dut.head_valid || fits({dut.head_mask, dut.head_position}));
      entry_05: `ENTRY_FACT (!dut.prefetch_valid || fits({dut.prefetch_mask, dut.prefetch_position}));
      entry_06: `ENTRY_FACT (!dut.queue_write || fits(dut.queue_entry));
      entry_07: `ENTRY_FACT (!dut.fetch_pending || fits(q_rdata[42:0]));
    end
  end
`endif

  // WORD FACTS
`ifdef WORD_FACT
  always_comb begin
    if (framed) begin
      // interface
      word_01: `WORD_FACT (!lbl_ce[0] || {lbl_addr[4:0], 1'b0} <= last_word && lbl_addr[7:5] == 3'd0);
      word_02: `WORD_FACT (!lbl_ce[1] || {lbl_addr[12:8], 1'b1} <= last_word && lbl_addr[15:13] == 3'd0);

      // the pop in flight
      word_03: `WORD_FACT (!dut.read_valid || dut.read_position[10:5] <= last_word);
      word_04: `WORD_FACT (!dut.capture_valid || dut.capture_position[10:5] <= last_word);
      word_05: `WORD_FACT (!dut.capture_valid || dut.capture_words == words_of(dut.capture_position)
                                         && dut.capture_address == address_of(dut.capture_position));
      word_06: `WORD_FACT (!dut.decide_valid || dut.decide_position[10:5] <= last_word);
      word_07: `WORD_FACT (!dut.decide_valid || dut.decide_words == words_of(dut.decide_position)
                                        && dut.decide_address == address_of(dut.decide_position));
      word_08: `WORD_FACT (!dut.label_write_enable[0] || {dut.label_write_address[4:0], 1'b0} <= last_word
                                                 && dut.label_write_address[7:5] == 3'd0);
      word_09: `WORD_FACT (!dut.label_write_enable[1] || {dut.label_write_address[12:8], 1'b1} <= last_word
                                                 && dut.label_write_address[15:13] == 3'd0);

      // scanner
      word_10: `WORD_FACT (!dut.held_valid || dut.held_pair <= last_word[5:1]);
      word_11: `WORD_FACT (!dut.arriving || dut.arriving_pair <= last_word[5:1]);
      word_12: `WORD_FACT (!dut.arriving || dut.arriving_upper == ({dut.arriving_pair, 1'b1} <= last_word));
      word_13: `WORD_FACT (!(dut.held_valid && {dut.held_pair, 1'b1} > last_word) || dut.held_labels[255:128] == 128'd0);
    end
  end
`endif

  // FRAME FACTS
`ifdef FRAME_FACT
  always_comb begin
    if (framed) begin
      // interface
      frame_01: `FRAME_FACT (!read_target || {1'b0, target} < size);

      // the tracked label and its copies
      frame_02: `FRAME_FACT (!label_in_frame || {1'b0, target} < size || !label_next[0] && !label_next[2]);
      frame_03: `FRAME_FACT (!label_in_capture || lbl_rdata[label_bit +: 4] == label);
      frame_04: `FRAME_FACT (!label_in_decide || dut.decide_labels[label_bit +: 4] == label);
      frame_05: `FRAME_FACT (!label_in_held || dut.held_labels[label_bit] == label[0] && dut.held_labels[label_bit + 2] == label[2]);
      frame_06: `FRAME_FACT (!(label_arriving && dut.state == 2'd1) || lbl_rdata[label_bit +: 4] == label);
      frame_07: `FRAME_FACT (!(label_arriving && dut.state == 2'd1) || label_read && label_read_value == label);
      frame_08: `FRAME_FACT (!label_in_capture || label_read && label_read_value == label);
    end
  end
`endif

  // LINK FACTS
  // The decide stage indexes the target's label by ring position, the queue
  // names it by distance from the centre, and a head pop adds an offset.
  // These facts tie the three together in every state of the pop in flight.
`ifdef LINK_FACT
  logic [10:0] window_index;
  logic        in_window;
  logic        decide_names;
  logic        push_names;
  logic        head_names;
  logic        rest_names;

  assign window_index = target - dut.decide_position + 11'd16;
  assign in_window = window_index <= 11'd32 && window_index != 11'd16;
  assign decide_names = holds({dut.decide_mask, dut.decide_position});
  assign push_names = holds({dut.push_mask, dut.decide_position});
  assign head_names = holds({dut.head_lowest, dut.head_position});
  assign rest_names = holds({dut.head_mask & ~dut.head_lowest, dut.head_position});

  // Label of the target after a pop whose label words hold it.
  logic [3:0] decided_from;
  logic       decided_mask;
  logic       decided_self;
  logic [2:0] decided_label;

  assign decided_from = dut.decide_labels[label_bit +: 4];
  assign decided_mask = in_window && dut.window_mask[window_index[5:0]];
  assign decided_self = dut.decide_position == target;
  assign decided_label = {(decided_from[2] | decided_mask & ~decided_from[1] & decided_from[0] & dut.queue_full)
                          & ~(decided_self & dut.decide_rescan),
                          decided_from[1] | decided_mask & ~decided_from[1] | decided_self & dut.decide_seed,
                          decided_from[0]};

  always_comb begin
    if (framed) begin
      link_01: `LINK_FACT (decide_names == (in_window && dut.window_mask[window_index[5:0]]));
      link_02: `LINK_FACT (push_names == (in_window && dut.window_push[window_index[5:0]]));
      link_03: `LINK_FACT (!(window_index <= 11'd32) || dut.window_visited[window_index[5:0]] == dut.decide_labels[label_bit + 1]
                                                      && dut.window_core[window_index[5:0]] == dut.decide_labels[label_bit]);
      link_04: `LINK_FACT (!(dut.decide_valid && label_in_decide)
                           || dut.ring_mask[target[5:0]] == (in_window && dut.window_mask[window_index[5:0]])
                              && dut.ring_position[target[5:0]] == (dut.decide_position == target));
      link_05: `LINK_FACT (!(dut.decide_valid && decide_names) || label_in_decide);
      link_06: `LINK_FACT ((dut.head_pick == target) == head_names || dut.head_mask == 32'd0);
      link_07: `LINK_FACT (holds({dut.head_mask, dut.head_position}) == (head_names || rest_names));
      link_08: `LINK_FACT (!head_names || !rest_names);
      link_09: `LINK_FACT (!(|dut.hits) || dut.hits[dut.hit_index]);
      link_10: `LINK_FACT (!(dut.decide_valid && label_in_decide) || dut.labels_next[label_bit +: 3] == decided_label);
    end
  end
`endif

  // ONCE FACTS
  // The queue copies of the target and its life in the label store rest on
  // each other, so they are split into sets. A task asserts the facts of
  // ONCE_SET and assumes every other fact only as it held a cycle before.
  // Together the tasks show by induction over cycles that all facts hold.
`ifdef ONCE_FACT
  // A read of an untracked slot never names the target, because at most one
  // entry that names it is live, and that one is tracked.
  always_comb
    if (framed & queue_read & ~read_tracked)
      assume (!holds(queue_free));

  logic        core;
  logic        visited;
  logic        pending;
  logic        followed;
  logic [14:0] once_facts;
  logic [14:0] once_held = '1;

  assign core = label_next[0];
  assign visited = label_next[1];
  assign pending = label_next[2];
  assign followed = framed & ({1'b0, target} < size);

  // the tracked entry and the queue
  assign once_facts[0] = !followed || !entry_valid || holds(entry) && fits(entry);
  assign once_facts[1] = !followed || !(dut.fetch_pending && entry_valid && entry_slot == 8'(dut.read_pointer - 8'd1))
                         || q_rdata[42:0] == entry;
  assign once_facts[2] = !followed || !(dut.fetch_pending && !(entry_valid && entry_slot == 8'(dut.read_pointer - 8'd1)))
                         || !holds(q_rdata[42:0]);
  assign once_facts[3] = !followed || copies <= 3'd1;

  // Positions outside the frame are never read, so only those inside are followed.
  assign once_facts[4] = !followed || !label_in_held || dut.held_labels[label_bit + 1] == label[1];
  assign once_facts[5] = !followed || !in_read || !popped;
  assign once_facts[6] = !followed || !(in_capture || in_decide) || popped;
  assign once_facts[7] = !followed || !seed_pipe || !visited && core && !pending && !queued;
  assign once_facts[8] = !followed || !rescan_pipe || visited && core && pending && !queued;
  assign once_facts[9] = !followed || !head_pipe || visited && core && !pending && !queued;
  assign once_facts[10] = !followed || !queued || visited && core && !pending && !popped && !in_pipe;
  assign once_facts[11] = !followed || !(pending && !in_pipe) || visited && core && !popped && !queued;
  assign once_facts[12] = !followed || !(popped && !in_pipe) || visited && !pending && !queued;
  assign once_facts[13] = !followed || visited || seed_pipe || !popped && !queued && !pending;

  // interface
  assign once_facts[14] = !(framed && read_target && popped);

  always_ff @(posedge clk)
    once_held <= once_facts;

  always_comb begin
    assume ((once_held | `ONCE_SET) == '1);
    once_set: `ONCE_FACT ((once_facts | ~`ONCE_SET) == '1);
  end
`endif

endmodule
