// Raw-store and label writes of the neighbour pass, and the masks that they carry.
module neighbour_writes (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  n,
  input  logic [31:0]  eps2,
  input  logic [11:0]  vmax,
  input  logic [5:0]   min_pts,
  input  logic [511:0] sorted_rdata
);

  // NEIGHBOUR PASS
  logic         done;
  logic [7:0]   sorted_ce;
  logic [63:0]  sorted_addr;
  logic [7:0]   raw_ce;
  logic [7:0]   raw_we;
  logic [63:0]  raw_addr;
  logic [511:0] raw_wdata;
  logic [1:0]   label_ce;
  logic [1:0]   label_we;
  logic [15:0]  label_addr;
  logic [255:0] label_wdata;

  neighbour dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start),
    .n           (n),
    .eps2        (eps2),
    .vmax        (vmax),
    .min_pts     (min_pts),
    .done        (done),
    .sorted_ce   (sorted_ce),
    .sorted_addr (sorted_addr),
    .sorted_rdata(sorted_rdata),
    .raw_ce      (raw_ce),
    .raw_we      (raw_we),
    .raw_addr    (raw_addr),
    .raw_wdata   (raw_wdata),
    .label_ce    (label_ce),
    .label_we    (label_we),
    .label_addr  (label_addr),
    .label_wdata (label_wdata)
  );

  // PASS
  // A pass runs from a start to the next start or reset. The unit is idle
  // before its first start, and again from its done pulse.
  logic        reset_seen = 1'b0;
  logic        framed = 1'b0;
  logic        done_seen;
  logic        idle;
  logic [11:0] size;
  logic [11:0] count;

  assign idle = ~framed | done_seen | done;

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
    if (start)
      count <= 12'd0;
    else if (|raw_ce)
      count <= count + 12'd1;
  end

  always_comb begin
    if (start & ~rst & reset_seen)
      assume (idle && n != 12'd0 && n <= 12'd2048);
    if (reset_seen & framed & ~done_seen)
      assume (n == size);
  end

  // RAW WRITES
  logic [2:0]  bank;
  logic [10:0] written;
  logic [63:0] address_used;

  always_comb begin
    bank = 3'd0;
    for (int index = 0; index < 8; index++)
      if (raw_ce[index])
        bank = 3'(index);
  end

  assign written = {raw_addr[8 * bank +: 8], bank};

  always_comb
    for (int index = 0; index < 8; index++)
      address_used[8 * index +: 8] = {8{raw_ce[index]}};

  always_comb begin
    one_bank: assert ((raw_ce & (raw_ce - 8'd1)) == 8'd0);
    write_enable: assert (raw_we == raw_ce);
    idle_address: assert ((raw_addr & ~address_used) == 64'd0);
    if (reset_seen) begin
      in_pass: assert (!(|raw_ce) || framed && !done_seen && !done);
      in_order: assert (!(|raw_ce) || written == count[10:0] && count < size);
      all_written: assert (!done || framed && !done_seen && count == size);
    end
  end

  // LABEL WRITES
  // Label words are written in order, each once, with visited and pending
  // clear and no core flag at or above n.
  logic        label_any;
  logic        label_half;
  logic [5:0]  label_at;
  logic [6:0]  label_count;
  logic [5:0]  last_word;
  logic [31:0] label_core;
  logic [31:0] label_rest;
  logic [31:0] label_allowed;

  assign label_any = |label_ce;
  assign label_half = label_ce[1];
  assign label_at = {label_addr[8 * label_half +: 5], label_half};
  assign last_word = 6'((size - 12'd1) >> 5);

  always_comb begin
    for (int point = 0; point < 32; point++) begin
      label_core[point] = label_wdata[128 * label_half + 4 * point];
      label_rest[point] = |label_wdata[128 * label_half + 4 * point + 1 +: 3];
      label_allowed[point] = {label_at, 5'(point)} < size[10:0] || size == 12'd2048;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      label_count <= 7'd0;
    else if (label_any)
      label_count <= label_count + 7'd1;
  end

  always_comb begin
    label_one: assert (label_ce != 2'b11 && label_we == label_ce);
    label_idle_address: assert ((label_ce[0] || label_addr[7:0] == 8'd0) && (label_ce[1] || label_addr[15:8] == 8'd0));
    label_other_half: assert ((label_ce[0] || label_wdata[127:0] == 128'd0) && (label_ce[1] || label_wdata[255:128] == 128'd0));
    if (reset_seen) begin
      label_in_pass: assert (!label_any || framed && !done_seen && !done);
      label_in_order: assert (!label_any || {1'b0, label_at} == label_count && label_count <= {1'b0, last_word}
                                            && label_addr[8 * label_half + 5 +: 3] == 3'd0);
      label_fields: assert (!label_any || label_rest == 32'd0 && (label_core & ~label_allowed) == 32'd0);
      label_all: assert (!done || label_count == {1'b0, last_word} + 7'd1);
    end
  end

  // MASKS
  // A mask bit is set only for a window slot that holds a position of the
  // frame. The lanes' data path is cut in the proof, so a match is any
  // value that a lane with an occupied slot can give.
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

  logic [31:0]      occupied;
  logic [7:0]       pair_valid;
  logic [7:0]       square_valid;
  logic [7:0]       match;
  logic [7:0][1:0]  lane_select;
  logic [31:0]      written_mask;
  logic [31:0]      fill_allowed;

  for (genvar lane_index = 0; lane_index < 8; lane_index++) begin : g_lane_state
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign occupied[lane_index + 8 * slot] = dut.g_lane[lane_index].u_lane.occupied[slot];
    end
    assign pair_valid[lane_index] = dut.g_lane[lane_index].u_lane.pair_valid;
    assign square_valid[lane_index] = dut.g_lane[lane_index].u_lane.square_valid;
    assign match[lane_index] = dut.g_lane[lane_index].u_lane.match;
    assign lane_select[lane_index] = dut.g_lane[lane_index].u_lane.select;
  end

  assign written_mask = raw_wdata[64 * bank +: 32];

  // Slots filled before the centre arrives: slot j holds position j + fill_step - 34.
  always_comb
    for (int slot = 0; slot < 32; slot++)
      fill_allowed[slot] = 12'(slot) + 12'(dut.fill_step) >= 12'd34 && 12'(slot) + 12'(dut.fill_step) - 12'd34 < size;

  function automatic logic [31:0] group_bits(logic [31:0] value, logic [1:0] group, logic [7:0] lanes);
    logic [31:0] result;
    result = value;
    for (int slot = 0; slot < 32; slot++)
      if (slot / 8 == group)
        result[slot] = lanes[slot % 8];
    return result;
  endfunction

  function automatic logic [31:0] below_group(logic [1:0] group);
    logic [31:0] result;
    for (int slot = 0; slot < 32; slot++)
      result[slot] = slot / 8 < group;
    return result;
  endfunction

  function automatic logic [7:0] lane_allowed(logic [10:0] centre, logic [1:0] group);
    logic [31:0] all;
    all = allowed(centre);
    return all[8 * group +: 8];
  endfunction

  always_comb begin
    if (reset_seen & ~idle) begin
      mask_written: assert (!(|raw_ce) || (written_mask & ~allowed(written)) == 32'd0);
      mask_count: assert (!dut.count_valid || (dut.count_mask & ~allowed(dut.count_position)) == 32'd0);
      mask_tally: assert (!dut.tally_valid || (dut.tally_mask & ~allowed(dut.tally_position)) == 32'd0);
      mask_mask: assert (!dut.mask_valid || (dut.mask & ~allowed(dut.mask_position)) == 32'd0);
      mask_partial: assert (!(dut.result_valid[2] && dut.result_group[2] != 2'd0)
                            || (dut.mask_partial & below_group(dut.result_group[2]) & ~allowed(dut.result_position[2])) == 32'd0);
      lane_match: assert (!dut.result_valid[2] || (match & ~lane_allowed(dut.result_position[2], dut.result_group[2])) == 8'd0);
      lane_square: assert (!dut.result_valid[1] || (square_valid & ~lane_allowed(dut.result_position[1], dut.result_group[1])) == 8'd0);
      lane_pair: assert (!dut.result_valid[0] || (pair_valid & ~lane_allowed(dut.result_position[0], dut.result_group[0])) == 8'd0);
      same_centre_1: assert (!(dut.result_valid[1] && dut.result_valid[0] && dut.result_group[0] != 2'd0)
                             || dut.result_position[0] == dut.result_position[1]);
      same_centre_2: assert (!(dut.result_valid[2] && dut.result_valid[1] && dut.result_group[1] != 2'd0)
                             || dut.result_position[1] == dut.result_position[2]);
      run_position: assert (!(dut.result_valid[0] && dut.state == 2'd2)
                            || dut.result_position[0] == dut.centre_position - 11'(dut.result_group[0] == 2'd3));
      lane_groups: assert (dut.state != 2'd2 || lane_select == {8{dut.group}});
      fill_groups: assert (dut.state != 2'd1 || dut.fill_step == 5'd0 || lane_select == '0);
      run_window: assert (dut.state != 2'd2 || occupied == allowed(dut.centre_position));
      fill_window: assert (dut.state != 2'd1 || dut.fill_step == 5'd0 || occupied == fill_allowed);
      run_centre_valid: assert (dut.state != 2'd2 || dut.centre[44]);
      fill_centre_valid: assert (dut.state != 2'd1 || dut.fill_step == 5'd0 || !dut.centre[44]);
      fill_steps: assert (dut.state != 2'd1 || dut.fill_step <= 5'd18);
      fill_load: assert (dut.state != 2'd1 || dut.load_position == 12'(dut.fill_step) - 12'(dut.fill_step > 5'd17));
      fill_entry: assert (!(dut.state == 2'd1 && dut.fill_step >= 5'd2)
                          || dut.load_entry[44] == (12'(dut.fill_step) - 12'd2 < size));
      fill_arrive_idle: assert (dut.state != 2'd1 || dut.arrive_valid == (dut.fill_step >= 5'd1 && dut.fill_step <= 5'd17));
      fill_arrive: assert (!(dut.state == 2'd1 && dut.fill_step >= 5'd1 && dut.fill_step <= 5'd17)
                           || dut.arrive_valid && dut.arrive_read == (12'(dut.fill_step) - 12'd1 < size));
      run_load: assert (dut.state != 2'd2 || dut.load_position == {1'b0, dut.centre_position} + 12'd17 + 12'(dut.group != 2'd0));
      run_arrive_idle: assert (dut.state != 2'd2 || dut.arrive_valid == (dut.group == 2'd1));
      run_arrive: assert (!(dut.state == 2'd2 && dut.group == 2'd1)
                          || dut.arrive_valid && dut.arrive_read == ({1'b0, dut.centre_position} + 12'd17 < size));
      run_entry_late: assert (!(dut.state == 2'd2 && dut.group[1])
                         || dut.load_entry[44] == ({1'b0, dut.centre_position} + 12'd17 < size));
      run_entry_early: assert (!(dut.state == 2'd2 && !dut.group[1])
                               || dut.load_entry[44] == ({1'b0, dut.centre_position} + 12'd16 < size));
    end
  end

  // PIPELINE
  // Centres leave the lanes after their last group, one every GROUPS
  // cycles, and are written in that order.
  logic [1:0]  completing;
  logic [11:0] in_flight;
  logic [11:0] after_result;
  logic [11:0] after_mask;
  logic [11:0] after_tally;
  logic        pipe_empty;
  logic [5:0]  stages;

  assign completing[0] = dut.result_valid[1] & (dut.result_group[1] == 2'd3);
  assign completing[1] = dut.result_valid[0] & (dut.result_group[0] == 2'd3);
  assign after_tally = count + 12'(dut.count_valid);
  assign after_mask = after_tally + 12'(dut.tally_valid);
  assign after_result = after_mask + 12'(dut.mask_valid);
  assign in_flight = 12'(dut.count_valid) + 12'(dut.tally_valid) + 12'(dut.mask_valid)
                   + 12'(dut.result_complete) + 12'(completing[0]) + 12'(completing[1]);
  assign stages = {dut.count_valid, dut.tally_valid, dut.mask_valid, dut.result_complete, completing[0], completing[1]};
  assign pipe_empty = dut.result_valid == 3'd0 && !dut.mask_valid && !dut.tally_valid && !dut.count_valid
                      && !dut.label_write && !dut.label_last;

  always_comb begin
    if (reset_seen) begin
      idle_state: assert (!idle || dut.state == 2'd0 && pipe_empty);
      busy_state: assert (idle || dut.state != 2'd0);
      started: assert (!framed || reset_seen);
    end
    if (reset_seen & ~idle) begin
      frame_size: assert (size != 12'd0 && size <= 12'd2048);
      fill: assert (dut.state != 2'd1 || count == 12'd0 && pipe_empty && dut.centre_position == 11'd0 && dut.group == 2'd0);
      run_centre: assert (dut.state != 2'd2 || {1'b0, dut.centre_position} == count + in_flight
                                              && {1'b0, dut.centre_position} < size);
      drain_count: assert (dut.state != 2'd3 || count + in_flight == size && dut.group == 2'd0);
      group_outside: assert (dut.state == 2'd2 || dut.group == 2'd0);
      count_stage: assert (!dut.count_valid || {1'b0, dut.count_position} == count);
      tally_stage: assert (!dut.tally_valid || {1'b0, dut.tally_position} == after_tally);
      mask_stage: assert (!dut.mask_valid || {1'b0, dut.mask_position} == after_mask);
      result_stage_2: assert (!dut.result_complete || {1'b0, dut.result_position[2]} == after_result);
      result_stage_1: assert (!completing[0] || {1'b0, dut.result_position[1]} == after_result + 12'(dut.result_complete));
      result_stage_0: assert (!completing[1] || {1'b0, dut.result_position[0]} == after_result + 12'(dut.result_complete)
                                                                              + 12'(completing[0]));
      groups_1: assert (!(dut.result_valid[0] && dut.state == 2'd2) || dut.result_group[0] == 2'(dut.group - 2'd1));
      groups_2: assert (!(dut.result_valid[1] && dut.result_valid[0]) || dut.result_group[1] == 2'(dut.result_group[0] - 2'd1));
      groups_3: assert (!(dut.result_valid[2] && dut.result_valid[1]) || dut.result_group[2] == 2'(dut.result_group[1] - 2'd1));
      groups_4: assert (!(dut.result_valid[0] && dut.state != 2'd2) || dut.result_group[0] == 2'd3);
      groups_5: assert (!(dut.result_valid[1] && !dut.result_valid[0]) || dut.result_group[1] == 2'd3);
      groups_6: assert (!(dut.result_valid[2] && !dut.result_valid[1]) || dut.result_group[2] == 2'd3);
      groups_7: assert (dut.state != 2'd2 || dut.result_valid inside {3'b000, 3'b001, 3'b011, 3'b111});
      groups_8: assert (dut.state != 2'd3 || dut.result_valid inside {3'b111, 3'b110, 3'b100, 3'b000});
      run_entry: assert (!(dut.state == 2'd2 && dut.result_valid != 3'b111) || 3'(dut.group) == 3'(dut.result_valid[0]) + 3'(dut.result_valid[1]) + 3'(dut.result_valid[2])
                                                                          && dut.centre_position == 11'd0);
      groups_9: assert (!(dut.state == 2'd1) || dut.result_valid == 3'd0);
      spacing: assert (stages inside {6'd0, 6'd1, 6'd2, 6'd4, 6'd8, 6'd16, 6'd32, 6'd17, 6'd33, 6'd34});
      run_groups: assert (dut.state != 2'd2 || (!stages[0] || dut.group == 2'd0) && (!stages[1] || dut.group == 2'd1)
                                             && (!stages[2] || dut.group == 2'd2) && (!stages[3] || dut.group == 2'd3)
                                             && (!stages[4] || dut.group == 2'd0) && (!stages[5] || dut.group == 2'd1));
      label_pending: assert (label_count + 7'(dut.label_write) == 7'(count >> 5) + 7'(count == size && size[4:0] != 5'd0));
      label_word: assert (!dut.label_write || {1'b0, dut.label_word} == 7'((count - 12'd1) >> 5) && count != 12'd0);
      core_cleared: assert (count[4:0] == 5'd0 || (dut.core_flags >> count[4:0]) == 32'd0);
      label_quiet: assert (!dut.label_write || !dut.count_valid && !dut.tally_valid);
      last_write: assert (!dut.label_last || dut.state == 2'd3 && count == size && in_flight == 12'd0);
      label_write: assert (!dut.label_write || dut.state != 2'd1);
    end
  end

endmodule
