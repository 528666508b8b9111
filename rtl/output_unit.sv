// Cluster records from the stored sums, then the frame trailer, on the cluster link.
module output_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [8:0]   sums_written,
  input  logic         sums_busy,
  output logic         sums_ce,
  output logic [7:0]   sums_addr,
  input  logic [127:0] sums_rdata,

  input  logic         expand_done,
  input  logic [8:0]   clusters,
  input  logic         cluster_overflow,
  input  logic         spill,
  input  logic [11:0]  detections,
  input  logic         detection_overflow,

  output logic         clu_valid,
  output logic [127:0] clu_data,
  output logic         clu_last,
  input  logic         clu_ready,
  output logic         trailer_taken
);

  // DECLARATIONS
  logic        active;
  logic        expand_seen;
  logic [8:0]  read_index;
  logic        read_pending;
  logic [8:0]  records_sent;

  logic        sums_valid;
  logic [26:0] sum_x;
  logic [26:0] sum_y;
  logic [22:0] sum_v;
  logic [33:0] sum_square;
  logic [11:0] sum_count;

  logic        dividing;
  logic        quotient_ready;
  logic [3:0]  step;
  logic [11:0] count;
  logic [13:0] three_count;
  logic [3:0][12:0] remainder;    // x, y, v, squares
  logic [15:0] x_bits;
  logic [15:0] y_bits;
  logic [11:0] v_bits;
  logic [23:0] square_bits;
  logic [22:0] vmean_square;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (active | trailer_taken | start | rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // FRAME
  logic port_free;
  logic send_record;
  logic send_trailer;
  logic trailer_done;

  assign port_free = ~clu_valid | clu_ready;
  assign send_record = quotient_ready & port_free;
  assign send_trailer = active & expand_seen & (records_sent == clusters) & ~clu_last & port_free;
  assign trailer_done = clu_valid & clu_ready & clu_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      expand_seen <= 1'b0;
      trailer_taken <= 1'b0;
    end else begin
      trailer_taken <= trailer_done;
      if (start)
        active <= 1'b1;
      else if (trailer_done)
        active <= 1'b0;
      if (start)
        expand_seen <= 1'b0;
      else if (expand_done)
        expand_seen <= 1'b1;
    end
  end

  // SUMS READ
  logic read_request;
  logic load;

  assign read_request = active & ~read_pending & ~sums_valid & (read_index < sums_written);
  assign sums_ce = read_request & ~sums_busy;
  assign sums_addr = read_index[7:0] & {8{sums_ce}};
  assign load = sums_valid & ((~dividing & ~quotient_ready) | send_record);

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      read_index <= '0;
      read_pending <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      read_pending <= sums_ce;
      if (sums_ce)
        read_index <= read_index + 9'd1;
      if (read_pending)
        sums_valid <= 1'b1;
      else if (load)
        sums_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      sum_x <= sums_rdata[26:0];
      sum_y <= sums_rdata[53:27];
      sum_v <= sums_rdata[76:54];
      sum_square <= sums_rdata[110:77];
      sum_count <= sums_rdata[122:111];
    end
  end

  // DIVIDE
  // The means divide 2S + n by 2n with S biased by 32768 n (x, y) or
  // 2048 n (v), so every dividend is positive and the floor is exact.
  // Dividers 0 to 3 give cx, cy, vmean and Sv2 / n, two quotient bits a step.
  logic [27:0]      x_dividend;
  logic [27:0]      y_dividend;
  logic [23:0]      v_dividend;
  logic [3:0][1:0]  dividend_top;
  logic [3:0][13:0] once;
  logic [3:0][13:0] twice;
  logic [3:0][13:0] thrice;
  logic [3:0][1:0]  digit;
  logic [3:0][12:0] remainder_next;
  logic             means_active;
  logic             vmean_active;

  assign x_dividend = {sum_x, 1'b0} + {sum_count, 16'd0} + {16'd0, sum_count};
  assign y_dividend = {sum_y, 1'b0} + {sum_count, 16'd0} + {16'd0, sum_count};
  assign v_dividend = {sum_v, 1'b0} + {sum_count, 12'd0} + {12'd0, sum_count};

  assign dividend_top = {square_bits[23:22], v_bits[11:10], y_bits[15:14], x_bits[15:14]};
  assign once = {{2'b00, count}, {3{1'b0, count, 1'b0}}};
  assign twice = {{1'b0, count, 1'b0}, {3{count, 2'b00}}};
  assign thrice = {three_count, {3{three_count[12:0], 1'b0}}};

  for (genvar divider = 0; divider < 4; divider++) begin : g_divide
    logic [15:0] partial;
    logic [15:0] less_once;
    logic [15:0] less_twice;
    logic [15:0] less_thrice;

    assign partial = {1'b0, remainder[divider], dividend_top[divider]};
    assign less_once = partial - {2'b00, once[divider]};
    assign less_twice = partial - {2'b00, twice[divider]};
    assign less_thrice = partial - {2'b00, thrice[divider]};
    assign digit[divider] = {~less_twice[15], ~less_thrice[15] | (less_twice[15] & ~less_once[15])};
    assign remainder_next[divider] = (less_thrice[12:0] & {13{~less_thrice[15]}})
                                   | (less_twice[12:0] & {13{less_thrice[15] & ~less_twice[15]}})
                                   | (less_once[12:0] & {13{less_twice[15] & ~less_once[15]}})
                                   | (partial[12:0] & {13{less_once[15]}});
  end

  assign means_active = dividing & ~step[3];
  assign vmean_active = dividing & ~(step[3] | (step[2] & step[1]));

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      dividing <= 1'b0;
      quotient_ready <= 1'b0;
    end else begin
      dividing <= load | (dividing & (step != 4'd11));
      quotient_ready <= (quotient_ready & ~send_record) | (dividing & (step == 4'd11));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      step <= '0;
      count <= sum_count;
      three_count <= {2'b00, sum_count} + {1'b0, sum_count, 1'b0};
      remainder <= {{3'd0, sum_square[33:24]}, {1'b0, v_dividend[23:12]}, {1'b0, y_dividend[27:16]}, {1'b0, x_dividend[27:16]}};
      x_bits <= x_dividend[15:0];
      y_bits <= y_dividend[15:0];
      v_bits <= v_dividend[11:0];
      square_bits <= sum_square[23:0];
    end else if (dividing) begin
      step <= step + 4'd1;
      remainder[3] <= remainder_next[3];
      square_bits <= {square_bits[21:0], digit[3]};
      if (means_active) begin
        remainder[1:0] <= remainder_next[1:0];
        x_bits <= {x_bits[13:0], digit[0]};
        y_bits <= {y_bits[13:0], digit[1]};
      end
      if (vmean_active) begin
        remainder[2] <= remainder_next[2];
        v_bits <= {v_bits[9:0], digit[2]};
      end
    end
  end

  // SPREAD
  logic [11:0] vmean;
  logic [24:0] spread;

  assign vmean = v_bits ^ 12'h800;

  always_ff @(posedge gated_clk) begin
    if (dividing)
      vmean_square <= 23'($signed(vmean) * $signed(vmean));
  end

  assign spread = {1'b0, square_bits} - {2'b00, vmean_square};

  // PORT REGISTERS
  logic [127:0] record;
  logic [127:0] trailer;

  assign record = {records_sent[7:0], count, x_bits ^ 16'h8000, y_bits ^ 16'h8000, vmean,
                   spread[23:0] & {24{~spread[24]}}, 40'd0};
  assign trailer = {clusters[7:0], 12'd0, detections, 93'd0, spill, cluster_overflow, detection_overflow};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clu_valid <= 1'b0;
      clu_last <= 1'b0;
    end else if (send_record | send_trailer) begin
      clu_valid <= 1'b1;
      clu_last <= send_trailer;
    end else if (clu_ready) begin
      clu_valid <= 1'b0;
      clu_last <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send_record)
      clu_data <= record;
    else if (send_trailer)
      clu_data <= trailer;
  end

  always_ff @(posedge gated_clk) begin
    if (rst | start)
      records_sent <= '0;
    else if (send_record)
      records_sent <= records_sent + 9'd1;
  end

endmodule
