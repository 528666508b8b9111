// Cluster expansion from the stored neighbour masks, with the seed scanner and the frontier queue.
module expander #(
  parameter int QUEUE_ENTRIES = 256
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [11:0]  n,

  output logic [7:0]   raw_ce,
  output logic [63:0]  raw_addr,
  input  logic [511:0] raw_rdata,

  output logic [1:0]   lbl_ce,
  output logic [1:0]   lbl_we,
  output logic [15:0]  lbl_addr,
  output logic [255:0] lbl_wdata,
  input  logic [255:0] lbl_rdata,

  output logic         q_ce,
  output logic         q_we,
  output logic [7:0]   q_addr,
  output logic [127:0] q_wdata,
  input  logic [127:0] q_rdata,

  output logic         item_valid,
  output logic [10:0]  item_pos,
  output logic [32:0]  item_new,
  output logic         item_close,
  input  logic         item_ready,

  output logic         done,
  output logic [8:0]   clusters,
  output logic         cluster_overflow,
  output logic         spill
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    EXPAND,
    FINISH
  } state_t;

  state_t state;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   ((state != IDLE) | done | start | rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // DECLARATIONS
  logic [5:0]   last_word;            // highest label word holding a position below n
  logic [4:0]   last_pair;

  logic         in_pass;
  logic         cluster_spill;
  logic         close_pending;
  logic [11:0]  seed_pointer;
  logic [11:0]  pass_pointer;

  logic         read_valid;
  logic [10:0]  read_position;
  logic         read_seed;
  logic         read_rescan;
  logic [5:0]   first_word;
  logic [4:0]   second_address;
  logic         second_present;
  logic [1:0]   read_words;
  logic [15:0]  read_address;

  logic         capture_valid;
  logic [10:0]  capture_position;
  logic         capture_seed;
  logic         capture_rescan;
  logic [1:0]   capture_words;
  logic [15:0]  capture_address;

  logic         decide_valid;
  logic [10:0]  decide_position;
  logic         decide_seed;
  logic         decide_rescan;
  logic [1:0]   decide_words;
  logic [15:0]  decide_address;
  logic [31:0]  decide_mask;
  logic [255:0] decide_labels;
  logic         decide_fire;
  logic         spill_now;
  logic         pipe_busy;

  logic [1:0]   label_write_enable;
  logic [15:0]  label_write_address;
  logic [255:0] label_write_data;

  logic         head_valid;
  logic [10:0]  head_position;
  logic [31:0]  head_mask;
  logic         prefetch_valid;
  logic [10:0]  prefetch_position;
  logic [31:0]  prefetch_mask;
  logic [8:0]   queue_count;          // entries held, head included
  logic [7:0]   stored_count;         // entries in the queue macro
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         fetch;
  logic         fetch_pending;
  logic         queue_write;
  logic [42:0]  queue_entry;

  logic         held_valid;
  logic [4:0]   held_pair;
  logic [255:0] held_labels;
  logic [5:0]   eval_pair;
  logic [5:0]   next_eval;
  logic [5:0]   read_pair;
  logic         held_live;
  logic [63:0]  eligible;             // positions of the evaluated pair at or above the pointer
  logic [62:0]  eligible_lower;       // bits 62 to 0 of eligible
  logic         scan_read;
  logic         scan_upper;
  logic         arriving;
  logic         held_load;
  logic [4:0]   arriving_pair;
  logic         arriving_upper;

  // FRAME SIZE
  assign last_pair = last_word[5:1];

  always_ff @(posedge gated_clk) begin
    if (start)
      last_word <= 6'((n - 12'd1) >> 5);
  end

  // HEAD SELECT
  logic [31:0] head_below;
  logic [31:0] head_lowest;
  logic [4:0]  head_index;
  logic [5:0]  head_offset;
  logic [10:0] head_pick;
  logic        head_last;

  always_comb begin
    head_below = {head_mask[30:0], 1'b0};
    head_below = head_below | (head_below << 1);
    head_below = head_below | (head_below << 2);
    head_below = head_below | (head_below << 4);
    head_below = head_below | (head_below << 8);
    head_below = head_below | (head_below << 16);
  end

  assign head_lowest = head_mask & ~head_below;
  assign head_last = ~|(head_mask & head_below);

  always_comb begin
    head_index = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      head_index = head_index | ({5{head_lowest[bit_index]}} & 5'(bit_index));
  end

  // Mask bits 0 to 15 stand for p - 16 to p - 1, bits 16 to 31 for p + 1 to p + 16.
  assign head_offset = head_index[4] ? {2'b00, head_index[3:0]} + 6'd1 : {2'b11, head_index[3:0]};
  assign head_pick = head_position + {{5{head_offset[5]}}, head_offset};

  // SCANNER SEARCH
  logic [63:0] held_core;
  logic [63:0] held_visited;
  logic [63:0] held_pending;
  logic [63:0] hits;
  logic [63:0] hits_below;
  logic [5:0]  hit_index;
  logic [10:0] scan_pick;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      held_core[position] = held_labels[4 * position];
      held_visited[position] = held_labels[4 * position + 1];
      held_pending[position] = held_labels[4 * position + 2];
    end
  end

  assign hits = eligible & (in_pass ? held_pending : held_core & ~held_visited);

  always_comb begin
    hits_below = {hits[62:0], 1'b0};
    hits_below = hits_below | (hits_below << 1);
    hits_below = hits_below | (hits_below << 2);
    hits_below = hits_below | (hits_below << 4);
    hits_below = hits_below | (hits_below << 8);
    hits_below = hits_below | (hits_below << 16);
    hits_below = hits_below | (hits_below << 32);
  end

  always_comb begin
    hit_index = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      hit_index = hit_index | ({6{hits[bit_index] & ~hits_below[bit_index]}} & 6'(bit_index));
  end

  assign scan_pick = {held_pair, hit_index};
  assign held_live = held_valid & ({1'b0, held_pair} == eval_pair);
  assign next_eval = eval_pair + {5'd0, held_live};

  // CONTROL
  logic scan_found;
  logic scan_miss;
  logic select_head;
  logic select_seed;
  logic select_rescan;
  logic select;
  logic overflow_now;
  logic drained;
  logic pass_end;
  logic start_pass;
  logic continue_pass;
  logic close_cluster;
  logic search_begin;
  logic begin_match;
  logic [11:0] begin_pointer;
  logic port_free;
  logic load_close;
  logic finish_now;

  assign pipe_busy = read_valid | capture_valid | decide_valid;

  assign select_head = (state == EXPAND) & ~pipe_busy & head_valid;
  assign drained = (state == EXPAND) & ~pipe_busy & ~head_valid;

  assign scan_found = (state == SEARCH) & held_live & |hits;
  assign scan_miss = (state == SEARCH) & (eval_pair > {1'b0, last_pair});
  assign select_seed = scan_found & ~in_pass & (clusters != 9'd255);
  assign overflow_now = scan_found & ~in_pass & (clusters == 9'd255);
  assign select_rescan = scan_found & in_pass;
  assign select = select_head | select_seed | select_rescan;

  assign pass_end = scan_miss & in_pass;
  assign start_pass = ((drained & ~in_pass) | pass_end) & cluster_spill;
  assign continue_pass = drained & in_pass;
  assign close_cluster = ((drained & ~in_pass) | pass_end) & ~cluster_spill;
  assign search_begin = start | start_pass | continue_pass | close_cluster;

  assign begin_pointer = (start | start_pass) ? 12'd0 : (continue_pass ? pass_pointer : seed_pointer);
  assign begin_match = ~start & held_valid & (held_pair == begin_pointer[10:6]);

  assign port_free = ~item_valid | item_ready;
  assign load_close = close_pending & port_free;
  assign decide_fire = decide_valid & port_free & ~close_pending;
  assign finish_now = (state == FINISH) & ~close_pending & port_free;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= SEARCH;
    end else begin
      case (state)
        SEARCH: begin
          if (select_seed | select_rescan)
            state <= EXPAND;
          else if ((scan_miss & ~in_pass) | overflow_now)
            state <= FINISH;
        end
        EXPAND: begin
          if (drained)
            state <= SEARCH;
        end
        FINISH: begin
          if (finish_now)
            state <= IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      done <= 1'b0;
      clusters <= '0;
      cluster_overflow <= 1'b0;
      spill <= 1'b0;
      in_pass <= 1'b0;
      cluster_spill <= 1'b0;
      close_pending <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      clusters <= '0;
      cluster_overflow <= 1'b0;
      spill <= 1'b0;
      in_pass <= 1'b0;
      cluster_spill <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      done <= finish_now;
      if (select_seed)
        clusters <= clusters + 9'd1;
      if (overflow_now)
        cluster_overflow <= 1'b1;
      if (decide_fire & spill_now)
        spill <= 1'b1;
      if (start_pass)
        in_pass <= 1'b1;
      else if (close_cluster)
        in_pass <= 1'b0;
      if (decide_fire & spill_now)
        cluster_spill <= 1'b1;
      else if (start_pass)
        cluster_spill <= 1'b0;
      if (close_cluster)
        close_pending <= 1'b1;
      else if (load_close)
        close_pending <= 1'b0;
    end
  end

  // The pointers move in the read stage, where the pick is a register.
  always_ff @(posedge gated_clk) begin
    if (start)
      seed_pointer <= '0;
    else if (read_valid & read_seed)
      seed_pointer <= {1'b0, read_position} + 12'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (start_pass)
      pass_pointer <= '0;
    else if (read_valid & read_rescan)
      pass_pointer <= {1'b0, read_position} + 12'd1;
  end

  // SCANNER WALK
  // Pair k is read a cycle ahead of its search. Reads do not wait for the
  // search result, to keep it off the macro pins, so one or two reads after
  // a hit are dropped and the held pair stays the one that hit.
  assign scan_read = (state == SEARCH) & (read_pair <= {1'b0, last_pair});
  assign scan_upper = {read_pair[4:0], 1'b1} <= last_word;
  assign held_load = arriving & (state == SEARCH) & ~scan_found;

  // Every load sets bit 63 of the mask, which is therefore a constant and not a flop.
  assign eligible = {1'b1, eligible_lower};

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      held_valid <= 1'b0;
      arriving <= 1'b0;
    end else begin
      arriving <= scan_read;
      if (held_load)
        held_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    arriving_pair <= read_pair[4:0];
    arriving_upper <= scan_upper;
    if (search_begin) begin
      eval_pair <= begin_pointer[11:6];
      read_pair <= begin_pointer[11:6] + {5'd0, begin_match};
      eligible_lower <= ~63'd0 << begin_pointer[5:0];
    end else begin
      eval_pair <= next_eval;
      if (scan_read)
        read_pair <= read_pair + 6'd1;
      if (held_live)
        eligible_lower <= ~63'd0;
    end
  end

  // The held pair follows every label write-back, so a search after a
  // cluster closes needs no new read.
  always_ff @(posedge gated_clk) begin
    if (held_load) begin
      held_pair <= arriving_pair;
      held_labels[127:0] <= lbl_rdata[127:0];
      held_labels[255:128] <= arriving_upper ? lbl_rdata[255:128] : 128'd0;
    end else begin
      if (label_write_enable[0] & (label_write_address[4:0] == held_pair))
        held_labels[127:0] <= label_write_data[127:0];
      if (label_write_enable[1] & (label_write_address[12:8] == held_pair))
        held_labels[255:128] <= label_write_data[255:128];
    end
  end

  // POP SELECT AND READ
  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= select;
      capture_valid <= read_valid;
      decide_valid <= capture_valid | (decide_valid & ~decide_fire);
    end
  end

  always_ff @(posedge gated_clk) begin
    read_position <= select_head ? head_pick : scan_pick;
    read_seed <= select_seed;
    read_rescan <= select_rescan;
  end

  // Label words of p - 16 and p + 16, or words 0 and 1 below position 16.
  assign first_word = read_position[10:5] - {5'd0, ~read_position[4] & (read_position[10:5] != 6'd0)};
  assign second_address = 5'((first_word + 6'd1) >> 1);
  assign second_present = first_word < last_word;
  assign read_words = first_word[0] ? {1'b1, second_present} : {second_present, 1'b1};
  assign read_address = {3'd0, first_word[5:1], 3'd0, second_address};

  always_ff @(posedge gated_clk) begin
    capture_position <= read_position;
    capture_seed <= read_seed;
    capture_rescan <= read_rescan;
    capture_words <= read_words;
    capture_address <= read_address;
  end

  // CAPTURE
  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      decide_position <= capture_position;
      decide_seed <= capture_seed;
      decide_rescan <= capture_rescan;
      decide_words <= capture_words;
      decide_address <= capture_address;
      decide_mask <= raw_rdata[64 * capture_position[2:0] +: 32];
      decide_labels <= lbl_rdata;
    end
  end

  // DECIDE
  // Label position i of the two words read is position i mod 64, so the
  // 33-position window starts at ring index (p - 16) mod 64.
  logic [5:0]   rotation;
  logic [63:0]  ring_core;
  logic [63:0]  ring_visited;
  logic [63:0]  ring_pending;
  logic [63:0]  ring_position;
  logic [63:0]  ring_mask;
  logic [63:0]  ring_new;
  logic [63:0]  ring_spill;
  logic [63:0]  ring_clear;
  logic [127:0] ring_shifted;
  logic [32:0]  window_mask;
  logic [32:0]  window_visited;
  logic [32:0]  window_core;
  logic [32:0]  window_new;
  logic [32:0]  window_push;
  logic [31:0]  push_mask;
  logic [255:0] labels_next;
  logic         new_any;
  logic         push_any;
  logic         queue_full;
  logic         append;

  assign rotation = decide_position[5:0] - 6'd16;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      ring_core[position] = decide_labels[4 * position];
      ring_visited[position] = decide_labels[4 * position + 1];
      ring_pending[position] = decide_labels[4 * position + 2];
    end
  end

  assign window_mask = {decide_mask[31:16], 1'b0, decide_mask[15:0]};
  assign window_visited = 33'({ring_visited, ring_visited} >> rotation);
  assign window_core = 33'({ring_core, ring_core} >> rotation);

  assign window_new = (window_mask & ~window_visited) | {16'd0, decide_seed, 16'd0};
  assign window_push = window_mask & ~window_visited & window_core;
  assign push_mask = {window_push[32:17], window_push[15:0]};
  assign new_any = |window_new;
  assign push_any = |window_push;
  assign queue_full = queue_count == 9'(QUEUE_ENTRIES);
  assign spill_now = push_any & queue_full;
  assign append = decide_fire & push_any & ~queue_full;

  assign ring_shifted = {95'd0, window_mask} << rotation;
  assign ring_mask = ring_shifted[63:0] | ring_shifted[127:64];
  assign ring_position = 64'd1 << decide_position[5:0];
  assign ring_new = (ring_mask & ~ring_visited) | (ring_position & {64{decide_seed}});
  assign ring_spill = ring_mask & ~ring_visited & ring_core & {64{queue_full}};
  assign ring_clear = ring_position & {64{decide_rescan}};

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      labels_next[4 * position] = ring_core[position];
      labels_next[4 * position + 1] = ring_visited[position] | ring_new[position];
      labels_next[4 * position + 2] = (ring_pending[position] | ring_spill[position]) & ~ring_clear[position];
      labels_next[4 * position + 3] = decide_labels[4 * position + 3];
    end
  end

  // WRITE
  always_ff @(posedge gated_clk) begin
    if (rst)
      label_write_enable <= 2'b00;
    else
      label_write_enable <= decide_words & {2{decide_fire & (new_any | decide_rescan)}};
  end

  always_ff @(posedge gated_clk) begin
    if (decide_fire) begin
      label_write_address <= decide_address;
      label_write_data <= labels_next;
    end
  end

  // ITEM PORT
  always_ff @(posedge gated_clk) begin
    if (rst | start)
      item_valid <= 1'b0;
    else if (load_close | (decide_fire & new_any))
      item_valid <= 1'b1;
    else if (item_ready)
      item_valid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (port_free) begin
      item_close <= close_pending;
      item_pos <= decide_position;
      item_new <= close_pending ? 33'd0 : window_new;
    end
  end

  // QUEUE
  // A new entry goes to the first free place of head, prefetch and macro,
  // which keeps the order because the prefetch is refilled within two
  // cycles of a select and a decide comes three cycles after it.
  assign fetch = ~prefetch_valid & (stored_count != 8'd0) & ~fetch_pending;

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      head_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      queue_count <= '0;
      stored_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_pending <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      queue_write <= append & head_valid & prefetch_valid;
      if (append & ~head_valid)
        head_valid <= 1'b1;
      else if (select_head & head_last)
        head_valid <= prefetch_valid;
      if ((append & head_valid & ~prefetch_valid) | fetch_pending)
        prefetch_valid <= 1'b1;
      else if (select_head & head_last)
        prefetch_valid <= 1'b0;
      if (append)
        queue_count <= queue_count + 9'd1;
      else if (select_head & head_last)
        queue_count <= queue_count - 9'd1;
      if (queue_write) begin
        stored_count <= stored_count + 8'd1;
        write_pointer <= write_pointer + 8'd1;
      end else if (fetch) begin
        stored_count <= stored_count - 8'd1;
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (append & ~head_valid) begin
      head_position <= decide_position;
      head_mask <= push_mask;
    end else if (select_head & head_last) begin
      head_position <= prefetch_position;
      head_mask <= prefetch_mask;
    end else if (select_head) begin
      head_mask <= head_mask & ~head_lowest;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_pending) begin
      prefetch_position <= q_rdata[10:0];
      prefetch_mask <= q_rdata[42:11];
    end else if (append & head_valid & ~prefetch_valid) begin
      prefetch_position <= decide_position;
      prefetch_mask <= push_mask;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (append)
      queue_entry <= {push_mask, decide_position};
  end

  // MACRO REQUESTS
  always_comb begin
    raw_ce = 8'd0;
    raw_addr = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      raw_ce[bank] = read_valid & (read_position[2:0] == 3'(bank));
      raw_addr[8 * bank +: 8] = read_position[10:3] & {8{raw_ce[bank]}};
    end
  end

  logic [1:0] pop_read;
  logic [1:0] walk_read;

  assign pop_read = read_words & {2{read_valid}};
  assign walk_read = {scan_upper, 1'b1} & {2{scan_read}};

  always_comb begin
    lbl_ce = pop_read | walk_read | label_write_enable;
    lbl_we = label_write_enable;
    for (int half = 0; half < 2; half++) begin
      lbl_addr[8 * half +: 8] = (read_address[8 * half +: 8] & {8{pop_read[half]}})
                              | ({3'd0, read_pair[4:0]} & {8{walk_read[half]}})
                              | (label_write_address[8 * half +: 8] & {8{label_write_enable[half]}});
      lbl_wdata[128 * half +: 128] = label_write_data[128 * half +: 128] & {128{label_write_enable[half]}};
    end
  end

  assign q_ce = queue_write | fetch;
  assign q_we = queue_write;
  assign q_addr = (write_pointer & {8{queue_write}}) | (read_pointer & {8{fetch}});
  assign q_wdata = {85'd0, queue_entry & {43{queue_write}}};

  // CHECKS
  logic [3:0] pop_age;

  always_ff @(posedge gated_clk) begin
    if (select)
      pop_age <= 4'd1;
    else if (pipe_busy & (pop_age != 4'd15))
      pop_age <= pop_age + 4'd1;
  end

  // A pop writes its labels back at most 12 cycles after its select.
  assert property (@(posedge gated_clk) disable iff (rst) !decide_valid || pop_age <= 4'd11);
  assert property (@(posedge gated_clk) disable iff (rst) !select_head || queue_count != 9'd0);
  assert property (@(posedge gated_clk) disable iff (rst) !drained || queue_count == 9'd0);
  assert property (@(posedge gated_clk) disable iff (rst) !(append & head_valid & ~prefetch_valid) || stored_count == 8'd0);

endmodule
