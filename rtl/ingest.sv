// Detection link, raw-store writes and range-bin counting of one frame.
module ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         det_valid,
  input  logic [63:0]  det_data,
  input  logic         det_last,
  output logic         det_ready,

  input  logic [49:0]  next_thresholds,
  output logic [31:0]  eps2,
  output logic [11:0]  vmax,
  output logic [5:0]   min_pts,

  input  logic         sorter_idle,
  input  logic         trailer_taken,
  output logic         frame_done,
  output logic [11:0]  detections,
  output logic         detection_overflow,

  output logic [7:0]   raw_ce,
  output logic [7:0]   raw_we,
  output logic [63:0]  raw_addr,
  output logic [511:0] raw_wdata,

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

  // CLOCK GATE
  logic gated_clk;
  logic active;
  logic beat_valid;
  logic count_valid;
  logic count_last;
  logic frame_busy;

  assign active = det_ready | beat_valid | count_valid | count_last | frame_done | trailer_taken | (~frame_busy & sorter_idle);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (active | rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // PORT REGISTERS
  logic        taken;
  logic [63:0] beat_data;
  logic        beat_last;

  assign taken = det_valid & det_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      det_ready <= 1'b0;
      frame_busy <= 1'b0;
    end else if (det_ready) begin
      det_ready <= ~(det_valid & det_last);
      frame_busy <= det_valid & det_last;
    end else begin
      det_ready <= ~frame_busy & sorter_idle;
      frame_busy <= frame_busy & ~trailer_taken;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= taken;
  end

  always_ff @(posedge gated_clk) begin
    beat_data <= det_data;
    beat_last <= det_last;
  end

  // FRAME COUNT
  logic        first_beat;
  logic [11:0] index;
  logic        kept;

  assign index = first_beat ? 12'd0 : detections;
  assign kept = ~index[11];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_beat <= 1'b1;
      detections <= 12'd0;
      detection_overflow <= 1'b0;
    end else if (beat_valid) begin
      first_beat <= beat_last;
      detections <= kept ? index + 12'd1 : index;
      detection_overflow <= ~first_beat & detection_overflow | ~kept;
    end
  end

  // FRAME THRESHOLDS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      eps2 <= 32'd10000;
      vmax <= 12'd64;
      min_pts <= 6'd4;
    end else if (beat_valid & first_beat) begin
      eps2 <= next_thresholds[31:0];
      vmax <= next_thresholds[43:32];
      min_pts <= next_thresholds[49:44];
    end
  end

  // RAW STORE WRITE
  logic       store;
  logic [7:0] range_bin;

  assign store = beat_valid & kept;
  assign range_bin = beat_data[19:12];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      raw_ce[bank] = store & (index[2:0] == bank[2:0]);
      raw_addr[bank*8 +: 8] = raw_ce[bank] ? index[10:3] : 8'd0;
      raw_wdata[bank*64 +: 64] = raw_ce[bank] ? beat_data : 64'd0;
    end
  end

  assign raw_we = raw_ce;

  // COUNT READ
  logic       count_odd;
  logic [7:0] count_bin;
  logic       read_even;
  logic       read_odd;

  assign read_even = store & ~index[0];
  assign read_odd = store & index[0];

  always_ff @(posedge gated_clk) begin
    if (rst)
      count_valid <= 1'b0;
    else
      count_valid <= store;
  end

  always_ff @(posedge gated_clk) begin
    count_odd <= index[0];
    count_bin <= range_bin;
  end

  // The frame ends when the last beat's count has been written, also for a dropped beat.
  always_ff @(posedge gated_clk) begin
    if (rst)
      count_last <= 1'b0;
    else
      count_last <= beat_valid & beat_last;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      frame_done <= 1'b0;
    else
      frame_done <= count_last;
  end

  // COUNT WRITE
  logic        write_even;
  logic        write_odd;
  logic [11:0] odd_count;

  assign write_even = count_valid & ~count_odd;
  assign write_odd = count_valid & count_odd;
  assign odd_count = count_bin[0] ? label_rdata[139:128] : label_rdata[11:0];

  assign hist_ce = read_even | write_even;
  assign hist_we = write_even;
  assign hist_addr = read_even ? range_bin : (write_even ? count_bin : 8'd0);
  assign hist_wdata = write_even ? {52'd0, hist_rdata[11:0] + 12'd1} : 64'd0;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      label_ce[half] = read_odd & (range_bin[0] == half[0]) | write_odd & (count_bin[0] == half[0]);
      label_we[half] = write_odd & (count_bin[0] == half[0]);
      label_addr[half*8 +: 8] = 8'd0;
      if (read_odd & (range_bin[0] == half[0]))
        label_addr[half*8 +: 8] = {1'b1, range_bin[7:1]};
      else if (label_we[half])
        label_addr[half*8 +: 8] = {1'b1, count_bin[7:1]};
      label_wdata[half*128 +: 128] = label_we[half] ? {116'd0, odd_count + 12'd1} : 128'd0;
    end
  end

endmodule
