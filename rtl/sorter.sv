// Counting sort of one frame from the raw store into the sorted store.
module sorter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_done,
  input  logic [11:0]  n,
  output logic         idle,
  output logic         scatter_done,
  input  logic [1:0]   label_busy,

  output logic [7:0]   raw_ce,
  output logic [63:0]  raw_addr,
  input  logic [511:0] raw_rdata,

  output logic [7:0]   sorted_ce,
  output logic [7:0]   sorted_we,
  output logic [63:0]  sorted_addr,
  output logic [511:0] sorted_wdata,

  output logic         hist_ce,
  output logic         hist_we,
  output logic [7:0]   hist_addr,
  output logic [63:0]  hist_wdata,
  input  logic [63:0]  hist_rdata,

  output logic [1:0]   label_ce,
  output logic [1:0]   label_we,
  output logic [15:0]  label_addr,
  output logic [255:0] label_wdata,
  input  logic [255:0] label_rdata
);

  typedef enum logic [1:0] {
    CLEAR,
    IDLE,
    PREFIX,
    SCATTER
  } state_t;

  state_t state;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (~idle | frame_done | rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  assign idle = state == IDLE;

  // CLEAR OF BOTH COPIES
  logic [8:0] hist_clear_address;
  logic [7:0] label_clear_address;
  logic       hist_clearing;
  logic       label_clearing;
  logic       label_clear_write;

  assign hist_clearing = ~rst & state == CLEAR & ~hist_clear_address[8];
  assign label_clearing = ~rst & state == CLEAR & ~label_clear_address[7];

  // The odd copy shares its macros with the labels, so its clear waits while they are in use.
  assign label_clear_write = label_clearing & ~|label_busy;

  always_ff @(posedge gated_clk) begin
    if (rst | state != CLEAR) begin
      hist_clear_address <= 9'd0;
      label_clear_address <= 8'd0;
    end else begin
      if (hist_clearing)
        hist_clear_address <= hist_clear_address + 9'd1;
      if (label_clear_write)
        label_clear_address <= label_clear_address + 8'd1;
    end
  end

  // PREFIX PASS
  logic [9:0]  step;
  logic        prefix_read;
  logic        prefix_capture;
  logic        prefix_write;
  logic [7:0]  count_bin;
  logic [11:0] even_count;
  logic [11:0] odd_count;
  logic [11:0] total;

  assign prefix_read = state == PREFIX & ~step[0] & ~step[9];
  assign prefix_capture = state == PREFIX & step[0] & ~step[9];
  assign prefix_write = state == PREFIX & step[0] & step > 10'd2;

  always_ff @(posedge gated_clk) begin
    if (state != PREFIX)
      step <= 10'd0;
    else
      step <= step + 10'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (prefix_capture) begin
      count_bin <= step[8:1];
      even_count <= hist_rdata[11:0];
      odd_count <= step[1] ? label_rdata[139:128] : label_rdata[11:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state != PREFIX)
      total <= 12'd0;
    else if (prefix_write)
      total <= total + even_count + odd_count;
  end

  // SCATTER
  logic [11:0]  index;
  logic         issue;
  logic         fetch_valid;
  logic [2:0]   fetch_bank;
  logic         fetch_last;
  logic         lookup_valid;
  logic         lookup_odd;
  logic         lookup_last;
  logic [63:0]  lookup_detection;
  logic [7:0]   lookup_bin;
  logic         advance_valid;
  logic         advance_odd;
  logic         advance_last;
  logic [7:0]   advance_bin;
  logic [63:0]  advance_detection;
  logic [11:0]  pointer;
  logic         place_valid;
  logic         place_last;
  logic [10:0]  place_position;
  logic [63:0]  place_detection;

  assign issue = state == SCATTER & index != n;
  assign lookup_bin = lookup_detection[19:12];
  assign pointer = advance_odd ? (advance_bin[0] ? label_rdata[139:128] : label_rdata[11:0]) : hist_rdata[11:0];

  always_ff @(posedge gated_clk) begin
    if (state != SCATTER)
      index <= 12'd0;
    else if (issue)
      index <= index + 12'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      lookup_valid <= 1'b0;
      advance_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      lookup_valid <= fetch_valid;
      advance_valid <= lookup_valid;
      place_valid <= advance_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_bank <= index[2:0];
    fetch_last <= index == n - 12'd1;
    lookup_odd <= fetch_bank[0];
    lookup_last <= fetch_last;
    lookup_detection <= raw_rdata[fetch_bank*64 +: 64];
    advance_odd <= lookup_odd;
    advance_last <= lookup_last;
    advance_bin <= lookup_bin;
    advance_detection <= lookup_detection;
    place_last <= advance_last;
    place_position <= pointer[10:0];
    place_detection <= advance_detection;
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      raw_ce[bank] = issue & (index[2:0] == bank[2:0]);
      raw_addr[bank*8 +: 8] = raw_ce[bank] ? index[10:3] : 8'd0;
      sorted_ce[bank] = place_valid & (place_position[2:0] == bank[2:0]);
      sorted_addr[bank*8 +: 8] = sorted_ce[bank] ? place_position[10:3] : 8'd0;
      sorted_wdata[bank*64 +: 64] = sorted_ce[bank] ? place_detection : 64'd0;
    end
  end

  assign sorted_we = sorted_ce;

  // HISTOGRAM PORT
  logic lookup_even_read;
  logic lookup_odd_read;
  logic advance_even_write;
  logic advance_odd_write;

  assign lookup_even_read = lookup_valid & ~lookup_odd;
  assign lookup_odd_read = lookup_valid & lookup_odd;
  assign advance_even_write = advance_valid & ~advance_odd;
  assign advance_odd_write = advance_valid & advance_odd;

  always_comb begin
    hist_ce = 1'b0;
    hist_we = 1'b0;
    hist_addr = 8'd0;
    hist_wdata = 64'd0;
    if (hist_clearing) begin
      hist_ce = 1'b1;
      hist_we = 1'b1;
      hist_addr = hist_clear_address[7:0];
    end else if (prefix_read | lookup_even_read) begin
      hist_ce = 1'b1;
      hist_addr = prefix_read ? step[8:1] : lookup_bin;
    end else if (prefix_write) begin
      hist_ce = 1'b1;
      hist_we = 1'b1;
      hist_addr = count_bin;
      hist_wdata = {52'd0, total};
    end else if (advance_even_write) begin
      hist_ce = 1'b1;
      hist_we = 1'b1;
      hist_addr = advance_bin;
      hist_wdata = {52'd0, pointer + 12'd1};
    end
  end

  // ODD COPY PORTS
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      label_ce[half] = 1'b0;
      label_we[half] = 1'b0;
      label_addr[half*8 +: 8] = 8'd0;
      label_wdata[half*128 +: 128] = 128'd0;
      if (label_clear_write) begin
        label_ce[half] = 1'b1;
        label_we[half] = 1'b1;
        label_addr[half*8 +: 8] = {1'b1, label_clear_address[6:0]};
      end else if (prefix_read & step[1] == half[0]) begin
        label_ce[half] = 1'b1;
        label_addr[half*8 +: 8] = {1'b1, step[8:2]};
      end else if (lookup_odd_read & lookup_bin[0] == half[0]) begin
        label_ce[half] = 1'b1;
        label_addr[half*8 +: 8] = {1'b1, lookup_bin[7:1]};
      end else if (prefix_write & count_bin[0] == half[0]) begin
        label_ce[half] = 1'b1;
        label_we[half] = 1'b1;
        label_addr[half*8 +: 8] = {1'b1, count_bin[7:1]};
        label_wdata[half*128 +: 128] = {116'd0, total + even_count};
      end else if (advance_odd_write & advance_bin[0] == half[0]) begin
        label_ce[half] = 1'b1;
        label_we[half] = 1'b1;
        label_addr[half*8 +: 8] = {1'b1, advance_bin[7:1]};
        label_wdata[half*128 +: 128] = {116'd0, pointer + 12'd1};
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (rst)
      state <= CLEAR;
    else begin
      case (state)
        CLEAR:
          if (hist_clear_address[8] & label_clear_address[7])
            state <= IDLE;
        IDLE:
          if (frame_done)
            state <= PREFIX;
        PREFIX:
          if (step == 10'd513)
            state <= SCATTER;
        default:
          if (place_valid & place_last)
            state <= CLEAR;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      scatter_done <= 1'b0;
    else
      scatter_done <= place_valid & place_last;
  end

endmodule
