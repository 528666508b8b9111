// Self-checking top-level testbench of the clusterer, driven from the reference cases.
`timescale 1ns/1ps

module ascidian_tb;

  // SIZES AND SPECIFIED LIMITS
  localparam int DET_DEPTH = 65536;
  localparam int CLU_DEPTH = 16384;
  localparam int META_DEPTH = 257;
  localparam int PIN_FRAME = META_DEPTH - 3;   // the last two frame slots hold frames kept across cases
  localparam int PIN_BEATS = 4096;
  localparam int PIN_RECORDS = 512;
  localparam int DET_CASE = DET_DEPTH - 2 * PIN_BEATS;
  localparam int CLU_CASE = CLU_DEPTH - 2 * PIN_RECORDS;
  localparam int MAX_KEPT = 2048;
  localparam int FRAME_BUDGET = 24576;
  localparam int RESET_CYCLES = 8;             // minimum length of either reset
  localparam int FALL_CYCLES = 4;              // outputs quiet this long after rst_n falls
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_AFTER_RESET = 270;
  localparam int READY_AFTER_TRAILER = 4;
  localparam int LONG_FRAME = 256;             // kept detections that hide the histogram clear
  localparam int IDLE_LIMIT = 40000;
  localparam int SWEEP_STEPS = 40;             // clk cycles covering one ring-to-core transfer
  localparam int ACCESS_OFFSETS = 120;         // latest first beat after det_ready, in clk cycles
  localparam int CAPTURE_LIMIT = 80;           // ring edges searched for the end of a transfer

  localparam logic [49:0] RESET_SET = {6'd4, 12'd64, 32'd10000};
  // With min_pts 63 no point can be core, so any frame gives a trailer alone.
  localparam logic [49:0] POISON_SET = {6'd63, 12'd0, 32'd0};

  // CLOCKS
  real clk_period = 1.25;
  real ring_period = 10.0;
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  bit ring_clock_held = 1'b0;                // stops clk_ring low at its next falling edge

  initial begin
    #3.3;
    forever begin
      #(ring_period / 2.0);
      if (clk_ring || !ring_clock_held) clk_ring = ~clk_ring;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         det_valid = 1'b0;
  logic [63:0]  det_data = '0;
  logic         det_last = 1'b0;
  logic         det_ready;
  logic         clu_valid;
  logic [127:0] clu_data;
  logic         clu_last;
  logic         clu_ready = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ascidian dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .det_valid   (det_valid),
    .det_data    (det_data),
    .det_last    (det_last),
    .det_ready   (det_ready),
    .clu_valid   (clu_valid),
    .clu_data    (clu_data),
    .clu_last    (clu_last),
    .clu_ready   (clu_ready),
    .clk_ring    (clk_ring),
    .rst_ring_n  (rst_ring_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint idle_cycles = 0;

  function automatic void fail(string message);
    if (errors < 6) $display("ERROR %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    errors++;
  endfunction

  function automatic void note(string message);
    $display("%s", message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  // Let related checks report for a few cycles, then stop.
  initial begin
    wait (errors > 0);
    #(clk_period * 20.0);
    finish_run();
  end

  initial begin
    #5ms;
    fail("watchdog: run exceeded 5 ms of simulated time");
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // CASE DATA
  logic [67:0]  det_mem [DET_DEPTH];
  logic [131:0] clu_mem [CLU_DEPTH];
  logic [199:0] meta_mem [META_DEPTH];
  int           det_base [META_DEPTH];
  int           clu_base [META_DEPTH];
  int           frame_count = 0;
  string        case_name = "";
  string        case_files [3] = '{"meta.hex", "det.hex", "clu.hex"};

  function automatic int meta_beats(int f);   return int'(meta_mem[f + 1][143:128]); endfunction
  function automatic int meta_records(int f); return int'(meta_mem[f + 1][127:112]); endfunction
  function automatic int meta_kept(int f);    return int'(meta_mem[f + 1][111:96]); endfunction
  function automatic int meta_pops(int f);    return int'(meta_mem[f + 1][95:80]); endfunction
  function automatic int meta_clusters(int f); return int'(meta_mem[f + 1][79:64]); endfunction
  function automatic int meta_rescans(int f); return int'(meta_mem[f + 1][63:48]); endfunction
  function automatic int meta_bound(int f);   return int'(meta_mem[f + 1][31:0]); endfunction

  function automatic logic [49:0] meta_set(int f);
    logic [199:0] line = meta_mem[f + 1];
    return {line[149:144], line[163:152], line[199:168]};
  endfunction

  function automatic int budget_formula(int kept, int pops, int clusters, int rescans);
    int expansion = 5 * pops + 10 * clusters + 40 * rescans;
    int output_rate = 16 * clusters;
    return 720 + 5 * kept + (expansion > output_rate ? expansion : output_rate);
  endfunction

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder = $sformatf("tests/cases/%s", name);
    int beats_total = 0;
    int records_total = 0;

    if (name == case_name) return;
    case_name = "";
    frame_count = 0;
    for (int i = 0; i < DET_CASE; i++) det_mem[i] = '1;
    for (int i = 0; i < CLU_CASE; i++) clu_mem[i] = '1;
    for (int i = 0; i <= PIN_FRAME; i++) meta_mem[i] = '1;

    foreach (case_files[i]) begin
      if (!file_exists({folder, "/", case_files[i]})) begin
        fail($sformatf("case %s: cannot read %s/%s", name, folder, case_files[i]));
        return;
      end
    end
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/det.hex"}, det_mem);
    $readmemh({folder, "/clu.hex"}, clu_mem);

    // header
    if (meta_mem[0][199:16] !== '0 || meta_mem[0][15:0] == 0 || meta_mem[0][15:0] >= PIN_FRAME) begin
      fail($sformatf("case %s: bad meta header %h", name, meta_mem[0]));
      return;
    end
    frame_count = int'(meta_mem[0][15:0]);

    for (int f = 0; f < frame_count; f++) begin
      logic [199:0] line = meta_mem[f + 1];
      int beats = meta_beats(f);
      int records = meta_records(f);
      int kept = meta_kept(f);
      logic [131:0] trailer;

      det_base[f] = beats_total;
      clu_base[f] = records_total;
      if ($isunknown(line) || line === '1 || line[47:32] != 0 || line[167:164] != 0 || line[151:150] != 0
          || beats == 0 || records == 0 || kept != (beats > MAX_KEPT ? MAX_KEPT : beats)) begin
        fail($sformatf("case %s frame %0d: bad meta line %h", name, f, line));
        return;
      end
      if (meta_bound(f) != budget_formula(kept, meta_pops(f), meta_clusters(f), meta_rescans(f))) begin
        fail($sformatf("case %s frame %0d: bound %0d differs from the budget formula (%0d)", name, f,
                       meta_bound(f), budget_formula(kept, meta_pops(f), meta_clusters(f), meta_rescans(f))));
        return;
      end
      if (beats_total + beats >= DET_CASE || records_total + records >= CLU_CASE) begin
        fail($sformatf("case %s: more beats or records than the bench holds", name));
        return;
      end

      for (int i = 0; i < beats; i++) begin
        logic [67:0] beat = det_mem[beats_total + i];
        if (beat[67:65] != 0 || beat[64] != (i == beats - 1)) begin
          fail($sformatf("case %s frame %0d: det line %0d has a bad last flag (%h)", name, f,
                         beats_total + i, beat));
          return;
        end
      end
      for (int i = 0; i < records; i++) begin
        logic [131:0] record = clu_mem[records_total + i];
        if (record[131:129] != 0 || record[128] != (i == records - 1)) begin
          fail($sformatf("case %s frame %0d: clu line %0d has a bad last flag (%h)", name, f,
                         records_total + i, record));
          return;
        end
      end
      trailer = clu_mem[records_total + records - 1];
      if (trailer[127:120] != records - 1 || trailer[119:108] != 0 || trailer[107:96] != kept
          || trailer[95:3] != 0 || trailer[0] != (beats > MAX_KEPT)) begin
        fail($sformatf("case %s frame %0d: trailer %h disagrees with meta", name, f, trailer));
        return;
      end
      beats_total += beats;
      records_total += records;
    end

    if (det_mem[beats_total] !== '1 || clu_mem[records_total] !== '1) begin
      fail($sformatf("case %s: det.hex or clu.hex is longer than meta.hex says", name));
      return;
    end
    case_name = name;
    note($sformatf("case %s: %0d frames, %0d beats, %0d records", name, frame_count, beats_total,
                   records_total));
  endtask

  // Copies frame f of the loaded case into a slot that later loads leave alone.
  string pin_labels [2];

  function automatic int pin_frame(int f, int slot);
    int pinned = PIN_FRAME + slot;
    det_base[pinned] = DET_CASE + slot * PIN_BEATS;
    clu_base[pinned] = CLU_CASE + slot * PIN_RECORDS;
    meta_mem[pinned + 1] = meta_mem[f + 1];
    for (int i = 0; i < meta_beats(f); i++) det_mem[det_base[pinned] + i] = det_mem[det_base[f] + i];
    for (int i = 0; i < meta_records(f); i++) clu_mem[clu_base[pinned] + i] = clu_mem[clu_base[f] + i];
    pin_labels[slot] = $sformatf("%s:%0d", case_name, f);
    return pinned;
  endfunction

  function automatic string frame_label(int f);
    if (f >= PIN_FRAME) return pin_labels[f - PIN_FRAME];
    return $sformatf("%s:%0d", case_name, f);
  endfunction

  // EXPECTED RECORDS
  typedef struct {
    string label;
    int kept;
    int bound;
    bit check_bound;
    bit got_last;
    longint last_cycle;
  } frame_info_t;

  typedef struct {
    logic [128:0] value;
    string label;
    int index;
  } record_t;

  record_t exp_q [$];
  frame_info_t frame_q [$];
  int pending_frames = 0;
  longint max_frame_cycles = -1;
  bit budget_checks = 1'b1;

  function automatic logic [128:0] trailer_alone(int f);
    logic [128:0] value = '0;
    value[128] = 1'b1;
    value[107:96] = 12'(meta_kept(f));
    value[0] = meta_beats(f) > MAX_KEPT;
    return value;
  endfunction

  // Queue the records of frame f. A poisoned frame runs on a set that makes no core point.
  task automatic expect_frame(int f, bit poisoned, string detail = "");
    frame_info_t info;
    record_t record;
    int records = poisoned ? 1 : meta_records(f);

    info.label = frame_label(f);
    if (poisoned) info.label = {info.label, " on a set with no core point"};
    if (detail != "") info.label = {info.label, ", ", detail};
    info.kept = meta_kept(f);
    info.bound = poisoned ? budget_formula(meta_kept(f), 0, 0, 0) : meta_bound(f);
    info.check_bound = budget_checks;
    info.got_last = 1'b0;
    info.last_cycle = 0;
    frame_q.push_back(info);
    pending_frames++;
    for (int i = 0; i < records; i++) begin
      record.value = poisoned ? trailer_alone(f) : clu_mem[clu_base[f] + i][128:0];
      record.label = info.label;
      record.index = i;
      exp_q.push_back(record);
    end
  endtask

  function automatic void flush_expected();
    exp_q.delete();
    frame_q.delete();
    pending_frames = 0;
  endfunction

  // CORE-SIDE MONITOR
  // Inputs change at falling edges, because Verilator resumes a process that waits on a rising
  // edge before the design's flip-flops, which would then see the new value at that same edge.
  // Checks sample a quarter period after the falling edge, where inputs and registered outputs
  // both hold the values of the next rising edge.
  int  rst_low_samples = 0;
  int  rst_high_samples = 0;
  bit  prev_rst_n = 1'b0;
  bit  reset_acted = 1'b0;
  bit  ready_seen_after_reset = 1'b1;
  bit  awaiting_trailer = 1'b0;
  bit  frame_open = 1'b0;
  bit  ready_wait = 1'b0;
  longint ready_deadline = 0;
  bit  prev_stalled = 1'b0;
  logic [128:0] prev_record = '0;
  bit  prev_det_ready = 1'b0;
  bit  prev_took_last = 1'b0;
  longint beats_taken = 0;
  longint records_taken = 0;
  longint trailers_taken = 0;
  longint frames_started = 0;
  longint ready_rise_cycle = -1;
  longint frame_start_cycle = -1;

  always begin
    @(negedge clk);
    #(clk_period / 4.0);
    sample_core();
  end

  function automatic int first_open_frame();
    foreach (frame_q[i]) if (!frame_q[i].got_last) return i;
    return -1;
  endfunction

  function automatic void take_beat();
    int slot;
    beats_taken++;
    idle_cycles = 0;
    if (awaiting_trailer) fail("beat taken after det_last before the trailer was taken");
    if (!frame_open) begin
      frame_open = 1'b1;
      frames_started++;
      frame_start_cycle = cycle;
    end
    if (det_last) begin
      slot = first_open_frame();
      if (slot < 0) fail("det_last taken with no frame pending");
      else begin
        frame_q[slot].got_last = 1'b1;
        frame_q[slot].last_cycle = cycle;
      end
      frame_open = 1'b0;
      awaiting_trailer = 1'b1;
    end
  endfunction

  function automatic void take_record();
    record_t expected;
    frame_info_t info;
    longint frame_cycles;

    records_taken++;
    idle_cycles = 0;
    if (exp_q.size() == 0) begin
      fail($sformatf("record taken with none expected: last %b data %h", clu_last, clu_data));
      return;
    end
    expected = exp_q.pop_front();
    if ({clu_last, clu_data} !== expected.value)
      fail($sformatf("frame %s record %0d: expected last %b data %h, got last %b data %h",
                     expected.label, expected.index, expected.value[128], expected.value[127:0],
                     clu_last, clu_data));
    if (!expected.value[128]) return;

    trailers_taken++;
    info = frame_q.pop_front();
    pending_frames--;
    awaiting_trailer = 1'b0;
    if (!info.got_last) begin
      fail($sformatf("frame %s: trailer taken before its det_last", info.label));
      return;
    end
    frame_cycles = cycle - info.last_cycle;
    note($sformatf("frame %s: %0d cycles from det_last to trailer, bound %0d", info.label,
                   frame_cycles, info.bound));
    if (info.check_bound && frame_cycles > info.bound)
      fail($sformatf("frame %s took %0d cycles, over its bound of %0d", info.label, frame_cycles,
                     info.bound));
    if (info.check_bound && frame_cycles > max_frame_cycles) max_frame_cycles = frame_cycles;
    ready_wait = 1'b1;
    ready_deadline = cycle + 1 + READY_AFTER_TRAILER + (info.kept >= LONG_FRAME ? 0 : CLEAR_CYCLES);
  endfunction

  function automatic void sample_core();
    bit took_last = 1'b0;

    cycle++;
    idle_cycles++;
    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog: nothing taken on either link for %0d cycles", IDLE_LIMIT));
      idle_cycles = 0;
    end

    // reset
    if (!rst_n) begin
      rst_low_samples++;
      rst_high_samples = 0;
      idle_cycles = 0;
      if (rst_low_samples == 1) begin
        ready_seen_after_reset = 1'b0;
        ready_rise_cycle = -1;
        frame_open = 1'b0;
      end
      awaiting_trailer = 1'b0;
      ready_wait = 1'b0;
      if (rst_low_samples > FALL_CYCLES) begin
        reset_acted = 1'b1;
        if (det_ready !== 1'b0) fail("det_ready is not 0 during rst_n");
        if (clu_valid !== 1'b0) fail("clu_valid is not 0 during rst_n");
        if (clu_last !== 1'b0) fail("clu_last is not 0 during rst_n");
      end
    end else begin
      rst_low_samples = 0;
      rst_high_samples++;
    end

    // Outputs are not judged before the first reset has acted.
    if (!reset_acted) begin
      prev_rst_n = rst_n;
      return;
    end

    // det_ready after the clear pass
    if (rst_n && !ready_seen_after_reset) begin
      if (det_ready) begin
        if (rst_high_samples <= CLEAR_CYCLES + 1)
          fail($sformatf("det_ready rose %0d cycles after rst_n, before a clear pass could finish",
                         rst_high_samples - 1));
        ready_seen_after_reset = 1'b1;
        ready_rise_cycle = cycle;
      end else if (rst_high_samples > READY_AFTER_RESET + 1) begin
        fail($sformatf("det_ready still 0 %0d cycles after rst_n rose", READY_AFTER_RESET));
        ready_seen_after_reset = 1'b1;
      end
    end

    // detection link
    if (rst_n && prev_rst_n && prev_det_ready && !det_ready && !prev_took_last)
      fail("det_ready fell inside a frame");
    if (rst_n && awaiting_trailer && det_ready)
      fail("det_ready is 1 after det_last before the trailer was taken");
    if (det_valid && det_ready) begin
      if (rst_n) begin
        took_last = det_last;
        take_beat();
      end
    end

    // cluster link
    if (rst_n && prev_rst_n && prev_stalled) begin
      if (!clu_valid)
        fail("clu_valid withdrawn before the record was taken");
      else if ({clu_last, clu_data} !== prev_record)
        fail($sformatf("record changed while stalled: %b %h became %b %h", prev_record[128],
                       prev_record[127:0], clu_last, clu_data));
    end
    if (clu_valid && clu_ready) take_record();

    // det_ready after the trailer
    if (rst_n && ready_wait) begin
      if (det_ready) ready_wait = 1'b0;
      else if (cycle >= ready_deadline) begin
        fail("det_ready did not rise in time after the trailer was taken");
        ready_wait = 1'b0;
      end
    end

    prev_stalled = clu_valid && !clu_ready;
    prev_record = {clu_last, clu_data};
    prev_det_ready = det_ready;
    prev_took_last = took_last;
    prev_rst_n = rst_n;
  endfunction

  // DETECTION DRIVER
  int gap_percent = 0;
  bit abort_det = 1'b0;
  bit hold_last = 1'b0;
  bit release_last = 1'b0;

  function automatic void det_junk();
    det_valid = 1'b0;
    det_data = {random_word(), random_word()};
    det_last = 1'(random_word());
  endfunction

  function automatic void det_quiet();
    det_valid = 1'b0;
    det_data = '0;
    det_last = 1'b0;
  endfunction

  // Called at a falling edge of clk, which it also returns at.
  task automatic drive_frame(int f);
    int base = det_base[f];
    int beats = meta_beats(f);

    for (int i = 0; i < beats; i++) begin
      logic [67:0] beat = det_mem[base + i];
      int gap = 0;

      // gaps of det_valid with junk on the data lines
      if (gap_percent > 0) begin
        if (random_below(1000) < 3) gap = 20 + random_below(280);
        else while (random_below(100) < gap_percent) gap++;
      end
      if (i == beats - 1 && hold_last) begin
        det_quiet();
        while (!release_last) begin
          @(negedge clk);
          if (abort_det) return;
        end
      end
      repeat (gap) begin
        det_junk();
        @(negedge clk);
        if (abort_det) begin
          det_quiet();
          return;
        end
      end

      det_valid = 1'b1;
      det_data = beat[63:0];
      det_last = beat[64];
      while (!det_ready) begin
        @(negedge clk);
        if (abort_det) begin
          det_quiet();
          return;
        end
      end
      @(negedge clk);
      if (abort_det) begin
        det_quiet();
        return;
      end
    end
    det_quiet();
  endtask

  // CLUSTER-LINK RECEIVER
  typedef enum int { READY_HIGH, READY_LOW, READY_STALLS } ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int stall_left = 0;
  longint stalled_start = -1;
  longint stalled_record = -1;
  longint stalled_trailer = -1;

  always begin
    @(negedge clk);
    case (ready_mode)
      READY_HIGH: clu_ready = 1'b1;
      READY_LOW: clu_ready = 1'b0;
      default: drive_stalls();
    endcase
  end

  // Long stretches from a frame's first beat, on some records and on every trailer, plus random ones.
  function automatic void drive_stalls();
    if (frames_started != stalled_start) begin
      stalled_start = frames_started;
      stall_left = random_below(3000);
    end
    if (clu_valid && records_taken != stalled_record) begin
      stalled_record = records_taken;
      if (random_below(16) == 0) stall_left = stall_left + 100 + random_below(1400);
    end
    if (clu_valid && clu_last && trailers_taken != stalled_trailer) begin
      stalled_trailer = trailers_taken;
      stall_left = stall_left + random_below(600);
    end
    if (stall_left == 0 && random_below(2000) == 0) stall_left = 100 + random_below(1500);
    if (stall_left > 0) begin
      stall_left--;
      clu_ready = 1'b0;
    end else clu_ready = random_below(100) < 60;
  endfunction

  // RING DRIVER
  logic [49:0] ring_written = RESET_SET;    // the ring's written set as the bench expects it
  logic [63:0] ring_model = '0;             // the ring register as the bench expects it
  bit ring_model_known = 1'b0;
  event ring_update_edge;

  // One command for the next rising edge of clk_ring; returns the bit that leaves at that edge.
  task automatic ring_step(bit shift, bit update, bit data_in, output bit data_out);
    @(negedge clk_ring);
    data_out = ring_out;
    ring_shift = shift;
    ring_update = update;
    ring_in = data_in;
    idle_cycles = 0;
  endtask

  task automatic ring_quiet();
    bit leaving;
    ring_step(1'b0, 1'b0, 1'b0, leaving);
  endtask

  // The old register leaves on ring_out, least significant bit first.
  task automatic ring_shift_in(logic [63:0] value);
    bit leaving;
    for (int i = 0; i < 64; i++) begin
      ring_step(1'b1, 1'b0, value[i], leaving);
      if (ring_model_known && leaving !== ring_model[i])
        fail($sformatf("ring_out bit %0d while shifting: expected %b, got %b (register %h)", i,
                       ring_model[i], leaving, ring_model));
    end
    ring_model = value;
    ring_model_known = 1'b1;
  endtask

  // 64 shifts, then an update.
  task automatic ring_write(logic [49:0] value);
    bit leaving;
    logic [13:0] filler = 14'(random_word());
    ring_shift_in({filler, value});
    ring_step(1'b0, 1'b1, 1'b0, leaving);
    @(posedge clk_ring);
    ->ring_update_edge;
    ring_written = value;
    ring_quiet();
  endtask

  // Capture, then 64 shifts; checks the written set and the reserved bits.
  task automatic ring_read(output logic [63:0] value);
    bit leaving;
    logic [63:0] pattern = {random_word(), random_word()};
    ring_step(1'b1, 1'b1, 1'b0, leaving);
    for (int i = 0; i < 64; i++) begin
      ring_step(1'b1, 1'b0, pattern[i], leaving);
      value[i] = leaving;
    end
    ring_quiet();
    ring_model = pattern;
    ring_model_known = 1'b1;
    if (value[49:0] !== ring_written)
      fail($sformatf("ring read-back %h, expected written set %h", value[49:0], ring_written));
    if (value[63:52] !== '0) fail($sformatf("ring reserved bits read %h", value[63:52]));
  endtask

  // Waits until no transfer is pending and the core is ready. After a core reset the ring may
  // capture core_ready one edge before its resend raises busy, so two clean reads are needed.
  task automatic ring_settle(bit after_core_reset);
    logic [63:0] status;
    int clean = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_read(status);
      if (status[51] && !status[50]) clean++;
      else clean = 0;
      if (clean == (after_core_reset ? 2 : 1)) begin
        @(negedge clk);
        return;
      end
    end
    fail($sformatf("ring transfer did not settle: busy %b, core_ready %b", status[50], status[51]));
    @(negedge clk);
  endtask

  // Write a set and wait until the core holds it as its next-frame set.
  task automatic ring_set(logic [49:0] value);
    logic [63:0] status;
    ring_write(value);
    ring_read(status);
    if (status[50] !== 1'b1) fail("busy was not 1 at the capture just after an update");
    ring_settle(1'b0);
  endtask

  // Two updates three edges apart, so the second lands while the first transfer runs. The
  // register holds the first set in [49:0] and the second in [51:2].
  task automatic ring_double_update(logic [49:0] first, logic [49:0] second);
    logic [63:0] status;
    logic [63:0] register = {12'd0, second[49:48], first};
    bit leaving;
    if (first[49:2] !== second[47:0]) fail("bench: sets of a double update do not overlap");
    ring_shift_in(register);
    ring_step(1'b0, 1'b1, 1'b0, leaving);
    ring_step(1'b1, 1'b0, 1'b0, leaving);
    ring_step(1'b1, 1'b0, 1'b0, leaving);
    ring_step(1'b0, 1'b1, 1'b0, leaving);
    ring_model = register >> 2;
    ring_written = second;
    ring_read(status);
    if (status[50] !== 1'b1) fail("busy was not 1 just after the second update");
    ring_settle(1'b0);
  endtask

  // RING MONITOR
  int ring_low_samples = 0;

  always begin
    @(negedge clk_ring);
    #(ring_period / 4.0);
    if (!rst_ring_n) begin
      ring_low_samples++;
      if (ring_low_samples > FALL_CYCLES && ring_out !== 1'b0) fail("ring_out is not 0 during rst_ring_n");
    end else ring_low_samples = 0;
  end

  // RESETS
  // Lengths count rising edges that see the reset low. Either reset may start at any falling
  // edge of clk, which never coincides with an edge of clk_ring.
  function automatic void core_reset_start();
    abort_det = 1'b1;
    rst_n = 1'b0;
  endfunction

  // Ends at a falling edge of clk, so the next frame can be offered in the first cycle after.
  task automatic core_reset_finish(int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    flush_expected();
    det_quiet();
    abort_det = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    core_reset_start();
    core_reset_finish(cycles);
  endtask

  // Commands toggle at random through the reset; the first three edges after it get an update
  // and two shifts of ones, which must all be ignored.
  task automatic ring_reset_finish(int edges);
    bit leaving;
    for (int i = 0; i < edges; i++) begin
      @(posedge clk_ring);
      @(negedge clk_ring);
      ring_shift = 1'(random_word());
      ring_update = 1'(random_word());
      ring_in = 1'(random_word());
    end
    rst_ring_n = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b1;
    ring_in = 1'b1;
    ring_step(1'b1, 1'b0, 1'b1, leaving);
    ring_step(1'b1, 1'b0, 1'b1, leaving);
    ring_written = RESET_SET;
    ring_model = '0;
    ring_model_known = 1'b1;
    ring_shift_in({random_word(), random_word()});
    ring_quiet();
  endtask

  task automatic ring_reset(int edges);
    @(negedge clk);
    rst_ring_n = 1'b0;
    ring_reset_finish(edges);
  endtask

  // Starts at a falling edge of clk; each reset begins after its own delay in clk cycles.
  task automatic both_resets(int core_delay, int core_cycles, int ring_delay, int ring_edges);
    fork
      begin
        repeat (core_delay) @(negedge clk);
        core_reset(core_cycles);
      end
      begin
        repeat (ring_delay) @(negedge clk);
        rst_ring_n = 1'b0;
        ring_reset_finish(ring_edges);
      end
    join
    wait_ready();
    ring_settle(1'b1);
  endtask

  task automatic wait_ready();
    wait (det_ready === 1'b1);
    @(negedge clk);
  endtask

  task automatic wait_frames_done();
    wait (pending_frames == 0);
    wait (ready_wait == 1'b0);
    @(negedge clk);
  endtask

  // FRAMES
  // The thresholds reach the core before the frame's first beat is offered. A poisoned frame
  // keeps any set already written that has no core point.
  task automatic play(int f, bit poisoned = 1'b0);
    logic [49:0] set = poisoned ? POISON_SET : meta_set(f);
    if (poisoned && ring_written[49:44] > 33) set = ring_written;
    if (set !== ring_written) ring_set(set);
    expect_frame(f, poisoned);
    drive_frame(f);
  endtask

  task automatic play_case(string name);
    load_case(name);
    for (int f = 0; f < frame_count; f++) play(f);
  endtask

  // Frames on the reset thresholds: a small one whose records depend only on the thresholds in
  // use, and the workload frame with most clusters for actions during expansion.
  int probe = -1;
  int big = -1;

  task automatic pick_frames();
    string names [3] = '{"dense_bin", "extremes", "clusters_255"};
    string probe_case = "";
    int probe_index = -1;
    int probe_bound = 0;
    int found = -1;

    foreach (names[i]) begin
      load_case(names[i]);
      for (int f = 0; f < frame_count; f++) begin
        if (meta_set(f) !== RESET_SET || meta_records(f) < 2 || meta_beats(f) < 2) continue;
        if (probe_index < 0 || meta_bound(f) < probe_bound) begin
          probe_case = names[i];
          probe_index = f;
          probe_bound = meta_bound(f);
        end
      end
    end
    if (probe_index < 0) begin
      fail("no small clustered frame on the reset thresholds among the directed cases");
      return;
    end
    load_case(probe_case);
    probe = pin_frame(probe_index, 0);

    load_case("workload");
    for (int f = 0; f < frame_count; f++) begin
      if (meta_set(f) !== RESET_SET) continue;
      if (found < 0 || meta_records(f) > meta_records(found)) found = f;
    end
    if (found < 0) begin
      fail("workload has no frame on the reset thresholds");
      probe = -1;
      return;
    end
    big = pin_frame(found, 1);
    note($sformatf("probe frame %s (%0d beats), large frame %s (%0d records)", frame_label(probe),
                   meta_beats(probe), frame_label(big), meta_records(big)));
  endtask

  // Runs the frame while another branch acts once enough of it has passed.
  task automatic frame_with_action(int f, bit poisoned, int after_beats, int after_records);
    longint beat_base = beats_taken;
    longint record_base = records_taken;
    expect_frame(f, poisoned);
    fork
      drive_frame(f);
    join_none
    wait (beats_taken >= beat_base + after_beats && records_taken >= record_base + after_records);
    @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_model = '0;
    ring_model_known = 1'b1;
    wait_ready();
    ring_settle(1'b1);
  endtask

  // RUNS
  task automatic run_workload();
    play_case("workload");
    wait_frames_done();
    if (max_frame_cycles < 0) fail("workload gave no frame time");
    else $display("FIGURE frame_cycles %0d", max_frame_cycles);
  endtask

  task automatic run_directed();
    string names [7] = '{"chain", "interleaved", "dense_bin", "one_detection", "all_noise", "extremes", "squares"};
    foreach (names[i]) play_case(names[i]);
    wait_frames_done();
  endtask

  task automatic run_limits();
    string names [5] = '{"over_2048", "clusters_255", "clusters_256", "stale_labels", "small_clusters"};
    foreach (names[i]) play_case(names[i]);
    wait_frames_done();
  endtask

  task automatic run_worst();
    load_case("worst");
    for (int f = 0; f < frame_count; f++) begin
      if (meta_kept(f) != MAX_KEPT || meta_pops(f) != MAX_KEPT || meta_clusters(f) != 255)
        fail($sformatf("worst frame %0d is not 2048 core points in 255 clusters", f));
      if (meta_bound(f) > FRAME_BUDGET)
        fail($sformatf("worst frame %0d: bound %0d is over the required %0d cycles", f,
                       meta_bound(f), FRAME_BUDGET));
      play(f);
    end
    wait_frames_done();
  endtask

  task automatic run_queue_full();
    load_case("queue_full");
    for (int f = 0; f < frame_count; f++) begin
      if (clu_mem[clu_base[f] + meta_records(f) - 1][2] !== 1'b1 || meta_rescans(f) == 0)
        fail($sformatf("queue_full frame %0d expects no spill", f));
      play(f);
    end
    wait_frames_done();
  endtask

  task automatic run_short_frames();
    play_case("short_frames");
    wait_frames_done();
  endtask

  task automatic run_stalls();
    int order [$];
    load_case("random");
    budget_checks = 1'b0;
    gap_percent = 30;
    ready_mode = READY_STALLS;
    for (int f = 0; f < frame_count; f++) order.push_back(f);
    for (int i = frame_count - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) play(order[i]);
    wait_frames_done();
  endtask

  task automatic run_ring();
    logic [63:0] status;
    logic [49:0] patterns [4] = '{50'h3_ffff_ffff_ffff, 50'h2_aaaa_5555_aaaa, 50'h1_5555_aaaa_5555,
                                  {6'd33, 12'hfff, 32'hffff_ffff}};

    // read-back of written values and status
    ring_read(status);
    if (status[51:50] !== 2'b10) fail($sformatf("ring status %b after power-up", status[51:50]));
    foreach (patterns[i]) ring_set(patterns[i]);

    pick_frames();
    if (probe < 0) return;

    // An update during ingest and one during expansion apply to the next frame only.
    ring_set(RESET_SET);
    hold_last = 1'b1;
    release_last = 1'b0;
    frame_with_action(probe, 1'b0, 1, 0);
    ring_write(POISON_SET);
    release_last = 1'b1;
    wait (pending_frames == 0 || awaiting_trailer);
    hold_last = 1'b0;
    ring_settle(1'b0);
    play(probe, 1'b1);
    wait_frames_done();

    ring_set(RESET_SET);
    frame_with_action(big, 1'b0, 0, 1);
    ring_write(POISON_SET);
    ring_settle(1'b0);
    play(probe, 1'b1);
    wait_frames_done();

    // An update 100 ns before a frame's first beat applies to that frame.
    for (int i = 0; i < 2; i++) begin
      logic [49:0] target = i == 0 ? POISON_SET : RESET_SET;
      fork
        ring_write(target);
        begin
          @ring_update_edge;
          #(100.0 - clk_period / 2.0);
          @(negedge clk);
          expect_frame(probe, target == POISON_SET);
          drive_frame(probe);
        end
      join
      wait_frames_done();
      ring_settle(1'b0);
    end

    // an update while a transfer is in progress: the last set wins
    ring_double_update(RESET_SET, {2'b11, RESET_SET[49:2]});
    play(probe, 1'b1);
    ring_set(POISON_SET);
    ring_double_update({RESET_SET[47:0], 2'b01}, RESET_SET);
    play(probe);
    wait_frames_done();

    // commands at the first edges after rst_ring_n ends are ignored
    ring_set(POISON_SET);
    ring_reset(RESET_CYCLES);
    ring_settle(1'b0);
    play(probe);
    wait_frames_done();
  endtask

  task automatic run_reset_core();
    logic [63:0] status;

    pick_frames();
    if (probe < 0) return;

    // during ingest, then an access in the first cycle after the reset
    frame_with_action(big, 1'b0, meta_beats(big) / 3, 0);
    core_reset(RESET_CYCLES);

    // during expansion, after the first record
    frame_with_action(big, 1'b0, meta_beats(big), 1);
    core_reset(RESET_CYCLES);
    expect_frame(big, 1'b0);
    drive_frame(big);
    wait_frames_done();

    // while a record is offered and held
    ready_mode = READY_LOW;
    frame_with_action(big, 1'b0, meta_beats(big), 0);
    wait (clu_valid === 1'b1);
    repeat (20) @(negedge clk);
    core_reset(RESET_CYCLES);
    ready_mode = READY_HIGH;
    expect_frame(big, 1'b0);
    drive_frame(big);
    wait_frames_done();

    // The core takes the written set again, after odd and even numbers of updates.
    for (int updates = 1; updates <= 2; updates++) begin
      ring_set(POISON_SET);
      play(probe, 1'b1);
      wait_frames_done();
      core_reset(RESET_CYCLES);
      wait_ready();
      ring_settle(1'b1);
      play(probe, 1'b1);
      wait_frames_done();
    end

    // A long reset shows core_ready 0 in the ring status.
    core_reset_start();
    fork
      core_reset_finish(800);
      begin
        repeat (100) @(negedge clk);
        ring_read(status);
        if (status[51] !== 1'b0) fail("core_ready is 1 in the ring status while rst_n is low");
      end
    join
    wait_ready();
    ring_settle(1'b1);
    play(probe, 1'b1);
    ring_set(RESET_SET);
    play(probe);
    wait_frames_done();

    transfer_during_reset();
    access_after_reset();
  endtask

  // Two updates while rst_n is low, the second while the request of the first still waits for the
  // core. clk_ring is held from before the reset ends until the frame has started, so the core can
  // only take the first transfer, with the set held at its request.
  task automatic transfer_during_reset();
    logic [49:0] second = {2'b11, RESET_SET[49:2]};
    logic [63:0] register = {12'd0, second[49:48], RESET_SET};
    bit leaving;

    ring_shift_in(register);
    @(negedge clk);
    core_reset_start();
    repeat (2) ring_quiet();
    ring_step(1'b0, 1'b1, 1'b0, leaving);
    ring_step(1'b1, 1'b0, 1'b0, leaving);
    ring_step(1'b1, 1'b0, 1'b0, leaving);
    ring_step(1'b0, 1'b1, 1'b0, leaving);
    repeat (4) ring_quiet();
    ring_model = register >> 2;
    ring_written = second;

    ring_clock_held = 1'b1;
    core_reset_finish(RESET_CYCLES);
    wait_ready();
    expect_frame(probe, 1'b0);
    drive_frame(probe);
    wait_frames_done();

    // the second set follows once the ring clock runs again
    ring_clock_held = 1'b0;
    ring_settle(1'b1);
    play(probe, 1'b1);
    wait_frames_done();
  endtask

  // Offers the frame right after a core reset, so that its first beat is taken in det_ready's
  // first cycle, or a given number of cycles later.
  task automatic frame_after_reset(int f, bit poisoned, int offset);
    longint started = frames_started;

    expect_frame(f, poisoned, $sformatf("first beat %0d cycles after det_ready", offset));
    if (offset > 0) begin
      wait_ready();
      repeat (offset) @(negedge clk);
    end
    drive_frame(f);
    if (frames_started != started + 1 || frame_start_cycle - ready_rise_cycle != offset)
      fail($sformatf("first beat taken %0d cycles after det_ready rose, intended %0d",
                     frame_start_cycle - ready_rise_cycle, offset));
  endtask

  function automatic int ring_edges_in_clk(int edges);
    return $rtoi($ceil(edges * ring_period / clk_period));
  endfunction

  // Counts ring edges from an update edge to the first capture that reads busy 0, with one
  // update per capture.
  task automatic transfer_end(output int edges);
    logic [63:0] status;

    for (edges = 2; edges <= CAPTURE_LIMIT; edges++) begin
      ring_write(ring_written);
      repeat (edges - 2) ring_quiet();
      ring_read(status);
      if (!status[50]) return;
    end
    fail($sformatf("busy still 1 at %0d ring edges after an update", CAPTURE_LIMIT));
  endtask

  // Counts ring edges from the end of a core reset to the first capture that shows its resend
  // over, with one reset per capture. Before the resend starts, a capture can read core_ready 1
  // and busy 0 as well, so a capture with busy 1 must come first.
  task automatic resend_end(output int edges);
    logic [63:0] status;
    bit seen_busy = 1'b0;

    for (edges = 1; edges <= CAPTURE_LIMIT; edges++) begin
      core_reset(RESET_CYCLES);
      repeat (edges - 1) ring_quiet();
      ring_read(status);
      if (status[50]) seen_busy = 1'b1;
      else if (status[51] && seen_busy) begin
        wait_ready();
        return;
      end
    end
    fail($sformatf("no resend seen within %0d ring edges of a core reset", CAPTURE_LIMIT));
  endtask

  // Frames whose first beat is taken right after a core reset of minimum length, on a written
  // set that differs from the reset values.
  task automatic access_after_reset();
    int edges;
    int steps;

    // The probe frame must give other records on the poison set than on the reset values.
    if (meta_records(probe) == 1 && clu_mem[clu_base[probe]][128:0] === trailer_alone(probe)) begin
      fail($sformatf("probe frame %s gives the same records on both sets", frame_label(probe)));
      return;
    end

    // first beat at each offset from det_ready, each after its own reset
    ring_set(POISON_SET);
    for (int offset = 0; offset <= ACCESS_OFFSETS; offset++) begin
      core_reset(RESET_CYCLES);
      frame_after_reset(probe, 1'b1, offset);
      wait_frames_done();
    end

    // a reset starting in each clk cycle of a transfer
    transfer_end(edges);
    steps = ring_edges_in_clk(edges + 1);
    note($sformatf("transfer over at ring edge %0d after the update, sweep of %0d cycles", edges, steps));
    for (int step = 0; step < steps; step++) begin
      logic [49:0] target = step % 2 == 0 ? RESET_SET : POISON_SET;
      fork
        ring_write(target);
        begin
          @ring_update_edge;
          repeat (step) @(negedge clk);
          core_reset(RESET_CYCLES);
          frame_after_reset(probe, target == POISON_SET, 0);
        end
      join
      wait_frames_done();
    end

    // a reset starting in each clk cycle of the resend after an earlier reset
    resend_end(edges);
    steps = ring_edges_in_clk(edges + 1);
    note($sformatf("resend over at ring edge %0d after the reset, sweep of %0d cycles", edges, steps));
    for (int step = 1; step <= steps; step++) begin
      logic [49:0] target = step % 2 == 0 ? RESET_SET : POISON_SET;
      ring_set(target);
      core_reset(RESET_CYCLES);
      repeat (step) @(negedge clk);
      core_reset(RESET_CYCLES);
      frame_after_reset(probe, target == POISON_SET, 0);
      wait_frames_done();
    end
  endtask

  task automatic run_reset_ring();
    pick_frames();
    if (probe < 0) return;

    // During ingest the frame keeps its set and the next one gets the reset values.
    ring_set(POISON_SET);
    hold_last = 1'b1;
    release_last = 1'b0;
    frame_with_action(probe, 1'b1, 1, 0);
    ring_reset(RESET_CYCLES);
    release_last = 1'b1;
    wait (pending_frames == 0 || awaiting_trailer);
    hold_last = 1'b0;
    ring_settle(1'b0);
    play(probe);
    wait_frames_done();

    // during expansion
    frame_with_action(big, 1'b0, 0, 1);
    ring_reset(RESET_CYCLES);
    ring_settle(1'b0);
    wait_frames_done();
    ring_set(POISON_SET);
    frame_with_action(probe, 1'b1, meta_beats(probe), 0);
    ring_reset(RESET_CYCLES);
    ring_settle(1'b0);
    play(probe);
    wait_frames_done();

    // during a transfer, at each of its first ring cycles
    for (int delay = 0; delay < 5; delay++) begin
      ring_write(POISON_SET);
      repeat (delay) ring_quiet();
      ring_reset(RESET_CYCLES);
      ring_settle(1'b0);
      play(probe);
      wait_frames_done();
    end

    // during a write's shifts
    ring_set(POISON_SET);
    for (int i = 0; i < 30; i++) begin
      bit leaving;
      ring_step(1'b1, 1'b0, 1'(random_word()), leaving);
    end
    ring_reset(RESET_CYCLES);
    ring_settle(1'b0);
    play(probe);
    wait_frames_done();

    // after odd and even numbers of updates
    for (int updates = 1; updates <= 2; updates++) begin
      repeat (updates) ring_set(POISON_SET);
      ring_reset(RESET_CYCLES);
      ring_settle(1'b0);
      play(probe);
      wait_frames_done();
    end
  endtask

  task automatic run_reset_both();
    pick_frames();
    if (probe < 0) return;

    // Together and in both orders of start and end, the core ends with the reset values.
    ring_set(POISON_SET);
    both_resets(0, RESET_CYCLES, 0, RESET_CYCLES);
    play(probe);
    ring_set(POISON_SET);
    both_resets(0, RESET_CYCLES, 3, RESET_CYCLES);
    play(probe);
    ring_set(POISON_SET);
    both_resets(0, 120, 10, RESET_CYCLES);
    play(probe);
    ring_set(POISON_SET);
    both_resets(20, RESET_CYCLES, 0, RESET_CYCLES);
    play(probe);
    ring_set(POISON_SET);
    both_resets(30, 120, 0, RESET_CYCLES);
    play(probe);
    repeat (2) ring_set(POISON_SET);
    both_resets(0, RESET_CYCLES, 0, RESET_CYCLES);
    play(probe);
    wait_frames_done();

    // a core reset at each clk cycle of a ring-to-core transfer
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      logic [49:0] target = step % 2 == 0 ? POISON_SET : RESET_SET;
      fork
        ring_write(target);
        begin
          @ring_update_edge;
          repeat (step) @(negedge clk);
          core_reset(RESET_CYCLES);
        end
      join
      wait_ready();
      ring_settle(1'b1);
      play(probe, target == POISON_SET);
      wait_frames_done();
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));

    power_up();
    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "limits": run_limits();
      "worst": run_worst();
      "queue_full": run_queue_full();
      "stalls": run_stalls();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "short_frames": run_short_frames();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (8) @(negedge clk);
    finish_run();
  end

endmodule
