// Comparator lane holding its share of the neighbour window.
module lane #(
  parameter int SLOTS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                enable,

  input  logic                clear,
  input  logic                shift,
  input  logic [SLOTS*45-1:0] slot_next,
  output logic [SLOTS*45-1:0] slot_value,

  input  logic [1:0]          select_next,
  input  logic [43:0]         centre,
  input  logic [31:0]         eps2,
  input  logic [11:0]         vmax,
  output logic                match
);

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (enable | rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // WINDOW SLOTS
  logic [SLOTS-1:0]       occupied;
  logic [SLOTS-1:0][43:0] entry;

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst | clear)
        occupied[slot] <= 1'b0;
      else if (shift)
        occupied[slot] <= slot_next[slot*45 + 44];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (shift)
        entry[slot] <= slot_next[slot*45 +: 44];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      slot_value[slot*45 +: 45] = {occupied[slot], entry[slot]};
  end

  // SQUARER
  function automatic logic [31:0] majority(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    return first & second | first & third | second & third;
  endfunction

  // Row i of the symmetric partial products spans bits 2i to i + 16, so rows i and i + 8 share one row of the tree.
  // Rows 0 and 8 would meet at bit 16, so x8 + x7 x8 there is moved to x8 & ~x7 at bit 16 (in row 7) and x7 x8 at bit 17.
  function automatic logic [31:0] partial_row(input logic [15:0] value, input int row);
    return value[row] ? 32'({16'(value >> (row + 1)), 2'b01}) << (2 * row) : 32'd0;
  endfunction

  function automatic logic [31:0] square(input logic [15:0] value);
    logic [7:0][31:0] rows;
    logic [1:0][31:0] first_sum;
    logic [1:0][31:0] first_carry;
    logic [1:0][31:0] second_sum;
    logic [1:0][31:0] second_carry;
    logic [31:0]      third_sum;
    logic [31:0]      third_carry;
    logic [31:0]      fourth_sum;
    logic [31:0]      fourth_carry;

    rows[0] = partial_row(value, 0) | (value[8] ? 32'({value[15:9], value[7]}) << 17 : 32'd0);
    for (int row = 1; row < 7; row++)
      rows[row] = partial_row(value, row) | partial_row(value, row + 8);
    rows[7] = (value[7] ? 32'({value[15:9], 3'b001}) << 14 : 32'd0) | 32'({value[8] & ~value[7]}) << 16 | partial_row(value, 15);

    for (int half = 0; half < 2; half++) begin
      first_sum[half] = rows[3*half] ^ rows[3*half + 1] ^ rows[3*half + 2];
      first_carry[half] = majority(rows[3*half], rows[3*half + 1], rows[3*half + 2]) << 1;
    end

    second_sum[0] = first_sum[0] ^ first_carry[0] ^ first_sum[1];
    second_carry[0] = majority(first_sum[0], first_carry[0], first_sum[1]) << 1;
    second_sum[1] = first_carry[1] ^ rows[6] ^ rows[7];
    second_carry[1] = majority(first_carry[1], rows[6], rows[7]) << 1;

    third_sum = second_sum[0] ^ second_carry[0] ^ second_sum[1];
    third_carry = majority(second_sum[0], second_carry[0], second_sum[1]) << 1;

    fourth_sum = third_sum ^ third_carry ^ second_carry[1];
    fourth_carry = majority(third_sum, third_carry, second_carry[1]) << 1;

    return fourth_sum + fourth_carry;
  endfunction

  // STAGE 1: DIFFERENCES
  // Each lane keeps its own copy of the group counter, so the slot select fans out only inside the lane.
  logic [1:0]  select;
  logic        chosen_valid;
  logic [43:0] chosen;
  logic [16:0] x_forward;
  logic [15:0] x_backward;
  logic [16:0] y_forward;
  logic [15:0] y_backward;
  logic [12:0] v_forward;
  logic [11:0] v_backward;
  logic        pair_valid;
  logic [15:0] x_distance;
  logic [15:0] y_distance;
  logic [11:0] v_distance;

  always_ff @(posedge gated_clk)
    select <= select_next;

  always_comb begin
    chosen_valid = 1'b0;
    chosen = 44'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (select == slot[1:0]) begin
        chosen_valid = occupied[slot];
        chosen = entry[slot];
      end
    end
  end

  assign x_forward = {chosen[43], chosen[43:28]} - {centre[43], centre[43:28]};
  assign x_backward = centre[43:28] - chosen[43:28];
  assign y_forward = {chosen[27], chosen[27:12]} - {centre[27], centre[27:12]};
  assign y_backward = centre[27:12] - chosen[27:12];
  assign v_forward = {chosen[11], chosen[11:0]} - {centre[11], centre[11:0]};
  assign v_backward = centre[11:0] - chosen[11:0];

  always_ff @(posedge gated_clk) begin
    pair_valid <= chosen_valid;
    x_distance <= x_forward[16] ? x_backward : x_forward[15:0];
    y_distance <= y_forward[16] ? y_backward : y_forward[15:0];
    v_distance <= v_forward[12] ? v_backward : v_forward[11:0];
  end

  // STAGE 2: SQUARES
  logic        square_valid;
  logic [31:0] x_square;
  logic [31:0] y_square;
  logic        velocity_close;

  always_ff @(posedge gated_clk) begin
    square_valid <= pair_valid;
    x_square <= square(x_distance);
    y_square <= square(y_distance);
    velocity_close <= v_distance <= vmax;
  end

  // STAGE 3: SUM AND COMPARE
  logic [33:0] margin;

  assign margin = {2'b00, eps2} - {2'b00, x_square} - {2'b00, y_square};

  always_ff @(posedge gated_clk)
    match <= square_valid & velocity_close & ~margin[33];

endmodule
