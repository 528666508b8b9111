// Per-cluster sums of x, y, v, v squared and count over the members handed over by the expander.
module reduction (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,

  input  logic         item_valid,
  input  logic [10:0]  item_pos,
  input  logic [32:0]  item_new,
  input  logic         item_close,
  output logic         item_ready,

  output logic [7:0]   srt_ce,
  output logic [63:0]  srt_addr,
  input  logic [511:0] srt_rdata,

  output logic         sums_ce,
  output logic         sums_we,
  output logic [7:0]   sums_addr,
  output logic [127:0] sums_wdata,
  output logic [8:0]   sums_written
);

  // DECLARATIONS
  logic [3:0][10:0] entry_position;
  logic [3:0][32:0] entry_new;
  logic [3:0][4:0]  entry_groups;     // groups of eight positions holding members
  logic [3:0]       entry_close;
  logic [1:0]       head_slot;
  logic [1:0]       tail_slot;
  logic [2:0]       fill;
  logic [4:0]       groups_done;

  logic             access_valid;
  logic             access_close;
  logic [7:0]       arrive_members;
  logic             arrive_valid;
  logic             arrive_close;
  logic [7:0][15:0] lane_x;
  logic [7:0][15:0] lane_y;
  logic [7:0][11:0] lane_v;
  logic [3:0]       lane_count;
  logic             lane_valid;
  logic             lane_close;
  logic [7:0][22:0] group_square;
  logic [18:0]      group_x;
  logic [18:0]      group_y;
  logic [14:0]      group_v;
  logic [3:0]       group_count;
  logic             group_valid;
  logic             group_close;
  logic [25:0]      tree_square;
  logic [18:0]      tree_x;
  logic [18:0]      tree_y;
  logic [14:0]      tree_v;
  logic [3:0]       tree_count;
  logic             tree_valid;
  logic             tree_close;

  logic [26:0]      total_x;
  logic [26:0]      total_y;
  logic [22:0]      total_v;
  logic [33:0]      total_square;
  logic [11:0]      total_count;

  logic             busy;

  // CLOCK GATE
  logic gated_clk;

  assign busy = (fill != 3'd0) | access_valid | access_close | arrive_valid | arrive_close
              | lane_valid | lane_close | group_valid | group_close | tree_valid | tree_close;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (busy | item_valid | start | rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // ITEM FIFO
  logic take;
  logic nonempty;
  logic pop;

  assign item_ready = ~fill[2];
  assign take = item_valid & item_ready;
  assign nonempty = fill != 3'd0;

  always_ff @(posedge gated_clk) begin
    if (take) begin
      entry_position[tail_slot] <= item_pos;
      entry_new[tail_slot] <= item_new;
      entry_close[tail_slot] <= item_close;
      entry_groups[tail_slot] <= {item_new[32], |item_new[31:24], |item_new[23:16], |item_new[15:8], |item_new[7:0]};
    end
  end

  // GROUP SEQUENCE
  // Group g covers positions p - 16 + 8g to p - 9 + 8g, and group 4 only p + 16.
  logic [10:0] head_position;
  logic [32:0] head_new;
  logic [4:0]  remaining;
  logic [4:0]  lowest;
  logic        issue;
  logic        token;
  logic [7:0]  group_bits;
  logic [7:0]  members;
  logic [7:0]  word;
  logic [7:0]  word_low;
  logic [7:0]  word_high;

  assign head_position = entry_position[head_slot];
  assign head_new = entry_new[head_slot];
  assign remaining = entry_groups[head_slot] & ~groups_done & {5{nonempty}};
  assign lowest = remaining & ~{remaining[3:0] | {remaining[2:0], 1'b0} | {remaining[1:0], 2'b0} | {remaining[0], 3'b0}, 1'b0};
  assign issue = |remaining;
  assign pop = nonempty & ~|(remaining & ~lowest);
  assign token = nonempty & entry_close[head_slot];

  assign group_bits = ({8{lowest[0]}} & head_new[7:0])
                    | ({8{lowest[1]}} & head_new[15:8])
                    | ({8{lowest[2]}} & head_new[23:16])
                    | ({8{lowest[3]}} & head_new[31:24])
                    | ({8{lowest[4]}} & {7'd0, head_new[32]});

  // Member bit i of a group is position b + i with b = p - 16 + 8g, which is
  // in bank (b + i) mod 8 at word (b + i) / 8.
  assign members = 8'({group_bits, group_bits} << head_position[2:0] >> 8);

  assign word = head_position[10:3];
  assign word_low = ({8{lowest[0]}} & (word - 8'd2))
                  | ({8{lowest[1]}} & (word - 8'd1))
                  | ({8{lowest[2]}} & word)
                  | ({8{lowest[3]}} & (word + 8'd1))
                  | ({8{lowest[4]}} & (word + 8'd2));
  assign word_high = ({8{lowest[0]}} & (word - 8'd1))
                   | ({8{lowest[1]}} & word)
                   | ({8{lowest[2]}} & (word + 8'd1))
                   | ({8{lowest[3]}} & (word + 8'd2))
                   | ({8{lowest[4]}} & (word + 8'd3));

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      fill <= '0;
      head_slot <= '0;
      tail_slot <= '0;
      groups_done <= '0;
    end else begin
      fill <= fill + {2'd0, take} - {2'd0, pop};
      if (take)
        tail_slot <= tail_slot + 2'd1;
      if (pop) begin
        head_slot <= head_slot + 2'd1;
        groups_done <= '0;
      end else begin
        groups_done <= groups_done | lowest;
      end
    end
  end

  // SORTED STORE READ
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      srt_ce <= '0;
      srt_addr <= '0;
      access_valid <= 1'b0;
      access_close <= 1'b0;
    end else begin
      srt_ce <= members;
      for (int bank = 0; bank < 8; bank++)
        srt_addr[8 * bank +: 8] <= (head_position[2:0] > 3'(bank) ? word_high : word_low) & {8{members[bank]}};
      access_valid <= issue;
      access_close <= token;
    end
  end

  // CAPTURE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      arrive_members <= '0;
      arrive_valid <= 1'b0;
      arrive_close <= 1'b0;
      lane_valid <= 1'b0;
      lane_close <= 1'b0;
    end else begin
      arrive_members <= srt_ce;
      arrive_valid <= access_valid;
      arrive_close <= access_close;
      lane_valid <= arrive_valid;
      lane_close <= arrive_close;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      lane_x[bank] <= srt_rdata[64 * bank + 48 +: 16] & {16{arrive_members[bank]}};
      lane_y[bank] <= srt_rdata[64 * bank + 32 +: 16] & {16{arrive_members[bank]}};
      lane_v[bank] <= srt_rdata[64 * bank + 20 +: 12] & {12{arrive_members[bank]}};
    end
    lane_count <= 4'(arrive_members[0]) + 4'(arrive_members[1]) + 4'(arrive_members[2]) + 4'(arrive_members[3])
                + 4'(arrive_members[4]) + 4'(arrive_members[5]) + 4'(arrive_members[6]) + 4'(arrive_members[7]);
  end

  // SQUARES AND GROUP SUMS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_close <= 1'b0;
      tree_valid <= 1'b0;
      tree_close <= 1'b0;
    end else begin
      group_valid <= lane_valid;
      group_close <= lane_close;
      tree_valid <= group_valid;
      tree_close <= group_close;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 8; bank++)
      group_square[bank] <= 23'($signed(lane_v[bank]) * $signed(lane_v[bank]));
    group_x <= 19'($signed(lane_x[0])) + 19'($signed(lane_x[1])) + 19'($signed(lane_x[2])) + 19'($signed(lane_x[3]))
             + 19'($signed(lane_x[4])) + 19'($signed(lane_x[5])) + 19'($signed(lane_x[6])) + 19'($signed(lane_x[7]));
    group_y <= 19'($signed(lane_y[0])) + 19'($signed(lane_y[1])) + 19'($signed(lane_y[2])) + 19'($signed(lane_y[3]))
             + 19'($signed(lane_y[4])) + 19'($signed(lane_y[5])) + 19'($signed(lane_y[6])) + 19'($signed(lane_y[7]));
    group_v <= 15'($signed(lane_v[0])) + 15'($signed(lane_v[1])) + 15'($signed(lane_v[2])) + 15'($signed(lane_v[3]))
             + 15'($signed(lane_v[4])) + 15'($signed(lane_v[5])) + 15'($signed(lane_v[6])) + 15'($signed(lane_v[7]));
    group_count <= lane_count;
  end

  always_ff @(posedge gated_clk) begin
    tree_square <= 26'(group_square[0]) + 26'(group_square[1]) + 26'(group_square[2]) + 26'(group_square[3])
                 + 26'(group_square[4]) + 26'(group_square[5]) + 26'(group_square[6]) + 26'(group_square[7]);
    tree_x <= group_x;
    tree_y <= group_y;
    tree_v <= group_v;
    tree_count <= group_count;
  end

  // ACCUMULATE
  always_ff @(posedge gated_clk) begin
    if (start | tree_close) begin
      total_x <= '0;
      total_y <= '0;
      total_v <= '0;
      total_square <= '0;
      total_count <= '0;
    end else if (tree_valid) begin
      total_x <= total_x + 27'($signed(tree_x));
      total_y <= total_y + 27'($signed(tree_y));
      total_v <= total_v + 23'($signed(tree_v));
      total_square <= total_square + 34'(tree_square);
      total_count <= total_count + 12'(tree_count);
    end
  end

  // SUMS WRITE
  always_ff @(posedge gated_clk) begin
    if (rst | start)
      sums_written <= '0;
    else if (tree_close)
      sums_written <= sums_written + 9'd1;
  end

  assign sums_ce = tree_close;
  assign sums_we = tree_close;
  assign sums_addr = sums_written[7:0] & {8{tree_close}};
  assign sums_wdata = {5'd0, total_count, total_square, total_v, total_y, total_x} & {128{tree_close}};

endmodule
