// Neighbour pass over the sorted store with the window spread over the lanes.
module neighbour #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [11:0]  n,
  input  logic [31:0]  eps2,
  input  logic [11:0]  vmax,
  input  logic [5:0]   min_pts,
  output logic         done,

  output logic [7:0]   sorted_ce,
  output logic [63:0]  sorted_addr,
  input  logic [511:0] sorted_rdata,

  output logic [7:0]   raw_ce,
  output logic [7:0]   raw_we,
  output logic [63:0]  raw_addr,
  output logic [511:0] raw_wdata,

  output logic [1:0]   label_ce,
  output logic [1:0]   label_we,
  output logic [15:0]  label_addr,
  output logic [255:0] label_wdata
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    RUN,
    DRAIN
  } state_t;

  state_t state;

  // CLOCK GATE
  logic gated_clk;
  logic running;

  assign running = state != IDLE;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (running | start | done | rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // SEQUENCE
  logic [4:0]  fill_step;
  logic [1:0]  group;
  logic [1:0]  group_next;
  logic [10:0] centre_position;
  logic        last_group;
  logic        last_centre;
  logic        shift;
  logic        label_write;
  logic        label_last;

  assign last_group = group == 2'(GROUPS - 1);
  assign last_centre = {1'b0, centre_position} == n - 12'd1;
  assign shift = state == FILL & fill_step > 5'd1 | state == RUN & last_group;

  always_ff @(posedge gated_clk) begin
    if (rst)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (start)
            state <= FILL;
        FILL:
          if (fill_step == 5'd18)
            state <= RUN;
        RUN:
          if (last_group & last_centre)
            state <= DRAIN;
        default:
          if (label_write & label_last)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state != FILL)
      fill_step <= 5'd0;
    else
      fill_step <= fill_step + 5'd1;
  end

  assign group_next = state != RUN | last_group ? 2'd0 : group + 2'd1;

  always_ff @(posedge gated_clk)
    group <= group_next;

  always_ff @(posedge gated_clk) begin
    if (state != RUN)
      centre_position <= 11'd0;
    else if (last_group)
      centre_position <= centre_position + 11'd1;
  end

  // WINDOW LOADS
  logic [11:0]  load_position;
  logic         load_issue;
  logic         load_read;
  logic         arrive_valid;
  logic         arrive_read;
  logic [2:0]   arrive_bank;
  logic [44:0]  load_entry;
  logic [63:20] arrive_word;

  assign load_issue = state == FILL & fill_step < 5'd17 | state == RUN & group == 2'd0;
  assign load_read = load_issue & load_position < n;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE)
      load_position <= 12'd0;
    else if (load_issue)
      load_position <= load_position + 12'd1;
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      sorted_ce[bank] = load_read & (load_position[2:0] == bank[2:0]);
      sorted_addr[bank*8 +: 8] = sorted_ce[bank] ? load_position[10:3] : 8'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      arrive_valid <= 1'b0;
    else
      arrive_valid <= load_issue;
  end

  always_ff @(posedge gated_clk) begin
    arrive_read <= load_read;
    arrive_bank <= load_position[2:0];
  end

  assign arrive_word = sorted_rdata[arrive_bank*64 + 20 +: 44];

  always_ff @(posedge gated_clk) begin
    if (arrive_valid)
      load_entry <= {arrive_read, arrive_word[63:20]};
  end

  // WINDOW
  logic              clear;
  logic [44:0]       centre;
  logic [31:0][44:0] window;
  logic [31:0][44:0] window_next;

  assign clear = state == FILL & fill_step == 5'd0;

  always_comb begin
    for (int slot = 0; slot < 31; slot++)
      window_next[slot] = window[slot + 1];
    window_next[15] = centre;
    window_next[31] = load_entry;
  end

  always_ff @(posedge gated_clk) begin
    if (rst | clear)
      centre[44] <= 1'b0;
    else if (shift)
      centre[44] <= window[16][44];
  end

  always_ff @(posedge gated_clk) begin
    if (shift)
      centre[43:0] <= window[16][43:0];
  end

  // LANES
  logic [LANES-1:0] match;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    localparam int SLOTS = (32 - lane_index + LANES - 1) / LANES;

    logic [SLOTS*45-1:0] slot_next;
    logic [SLOTS*45-1:0] slot_value;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign slot_next[slot*45 +: 45] = window_next[lane_index + slot * LANES];
      assign window[lane_index + slot * LANES] = slot_value[slot*45 +: 45];
    end

    lane #(
      .SLOTS(SLOTS)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (running),
      .clear      (clear),
      .shift      (shift),
      .slot_next  (slot_next),
      .slot_value (slot_value),
      .select_next(group_next),
      .centre     (centre[43:0]),
      .eps2       (eps2),
      .vmax       (vmax),
      .match      (match[lane_index])
    );
  end

  // RESULT TRACKING
  logic [2:0]       result_valid;
  logic [2:0][1:0]  result_group;
  logic [2:0][10:0] result_position;
  logic             result_complete;
  logic [31:0]      mask_partial;
  logic [31:0]      mask_now;

  always_ff @(posedge gated_clk) begin
    if (rst)
      result_valid <= 3'd0;
    else
      result_valid <= {result_valid[1:0], state == RUN};
  end

  always_ff @(posedge gated_clk) begin
    result_group[0] <= group;
    result_position[0] <= centre_position;
    for (int stage = 1; stage < 3; stage++) begin
      result_group[stage] <= result_group[stage - 1];
      result_position[stage] <= result_position[stage - 1];
    end
  end

  assign result_complete = result_valid[2] & result_group[2] == 2'(GROUPS - 1);

  always_comb begin
    for (int slot = 0; slot < 32; slot++)
      mask_now[slot] = result_group[2] == 2'(slot / LANES) ? match[slot % LANES] : mask_partial[slot];
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid[2])
      mask_partial <= mask_now;
  end

  // NEIGHBOUR COUNT
  logic            mask_valid;
  logic [10:0]     mask_position;
  logic [31:0]     mask;
  logic            tally_valid;
  logic [10:0]     tally_position;
  logic [31:0]     tally_mask;
  logic [7:0][2:0] tally;
  logic [3:0][3:0] pair_sum;
  logic [1:0][4:0] quad_sum;
  logic            count_valid;
  logic [10:0]     count_position;
  logic [31:0]     count_mask;
  logic [5:0]      count;
  logic            core;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
      tally_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      mask_valid <= result_complete;
      tally_valid <= mask_valid;
      count_valid <= tally_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_complete) begin
      mask <= mask_now;
      mask_position <= result_position[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mask_valid) begin
      for (int nibble = 0; nibble < 8; nibble++)
        tally[nibble] <= 3'(mask[nibble*4]) + 3'(mask[nibble*4 + 1]) + 3'(mask[nibble*4 + 2]) + 3'(mask[nibble*4 + 3]);
      tally_mask <= mask;
      tally_position <= mask_position;
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++)
      pair_sum[pair] = 4'(tally[pair*2]) + 4'(tally[pair*2 + 1]);
    for (int quad = 0; quad < 2; quad++)
      quad_sum[quad] = 5'(pair_sum[quad*2]) + 5'(pair_sum[quad*2 + 1]);
  end

  always_ff @(posedge gated_clk) begin
    if (tally_valid) begin
      count <= 6'(quad_sum[0]) + 6'(quad_sum[1]);
      count_mask <= tally_mask;
      count_position <= tally_position;
    end
  end

  assign core = {1'b0, count} + 7'd1 >= {1'b0, min_pts};

  // RAW STORE WRITE
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      raw_ce[bank] = count_valid & (count_position[2:0] == bank[2:0]);
      raw_addr[bank*8 +: 8] = raw_ce[bank] ? count_position[10:3] : 8'd0;
      raw_wdata[bank*64 +: 64] = raw_ce[bank] ? {25'd0, core, count, count_mask} : 64'd0;
    end
  end

  assign raw_we = raw_ce;

  // LABEL WORDS
  logic [31:0] core_flags;
  logic [5:0]  label_word;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      label_write <= 1'b0;
      label_last <= 1'b0;
    end else begin
      label_write <= count_valid & (&count_position[4:0] | {1'b0, count_position} == n - 12'd1);
      label_last <= count_valid & {1'b0, count_position} == n - 12'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (count_valid) begin
      label_word <= count_position[10:5];
      for (int point = 0; point < 32; point++) begin
        if (count_position[4:0] == 5'(point))
          core_flags[point] <= core;
        else if (count_position[4:0] == 5'd0)
          core_flags[point] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      label_ce[half] = label_write & label_word[0] == half[0];
      label_addr[half*8 +: 8] = label_ce[half] ? {3'd0, label_word[5:1]} : 8'd0;
      for (int point = 0; point < 32; point++)
        label_wdata[half*128 + point*4 +: 4] = {3'd0, label_ce[half] & core_flags[point]};
    end
  end

  assign label_we = label_ce;

  always_ff @(posedge gated_clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= label_write & label_last;
  end

endmodule
