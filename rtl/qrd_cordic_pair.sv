module qrd_cordic_pair #(
  parameter int CIRCULAR_SHIFT_FIRST = 0,
  parameter int CIRCULAR_SHIFT_SECOND = 1,
  parameter int HYPERBOLIC_SHIFT_FIRST = 1,
  parameter int HYPERBOLIC_SHIFT_SECOND = 2
) (
  input  logic               hyperbolic,
  input  logic               x_active,
  input  logic               y_active,
  input  logic               from_y,
  input  logic               broadcast_first,
  input  logic               broadcast_second,
  input  logic signed [35:0] x,
  input  logic signed [35:0] y,
  output logic               first_direction,
  output logic               second_direction,
  output logic signed [35:0] x_next,
  output logic signed [35:0] y_next
);

  localparam int CIRCULAR_SHIFT_BOTH = CIRCULAR_SHIFT_FIRST + CIRCULAR_SHIFT_SECOND;
  localparam int HYPERBOLIC_SHIFT_BOTH = HYPERBOLIC_SHIFT_FIRST + HYPERBOLIC_SHIFT_SECOND;

  logic signed [35:0] x_shifted_first;
  logic signed [35:0] y_shifted_first;
  logic signed [35:0] x_shifted_both;
  logic signed [35:0] y_shifted_both;
  logic               x_subtract_first;
  logic               y_subtract_first;
  logic signed [35:0] x_term_first;
  logic signed [35:0] y_term_first;
  logic               x_carry_first;
  logic               y_carry_first;
  logic signed [36:0] middle_y;

  logic signed [35:0] x_shifted_circular;
  logic signed [35:0] y_shifted_circular;
  logic signed [35:0] x_shifted_hyperbolic;
  logic signed [35:0] y_shifted_hyperbolic;
  logic [CIRCULAR_SHIFT_SECOND:0]   x_low_add_circular;
  logic [CIRCULAR_SHIFT_SECOND:0]   x_low_subtract_circular;
  logic [CIRCULAR_SHIFT_SECOND:0]   y_low_add_circular;
  logic [CIRCULAR_SHIFT_SECOND:0]   y_low_subtract_circular;
  logic [HYPERBOLIC_SHIFT_SECOND:0] x_low_add_hyperbolic;
  logic [HYPERBOLIC_SHIFT_SECOND:0] x_low_subtract_hyperbolic;
  logic [HYPERBOLIC_SHIFT_SECOND:0] y_low_add_hyperbolic;
  logic [HYPERBOLIC_SHIFT_SECOND:0] y_low_subtract_hyperbolic;
  logic               x_low_carry;
  logic               y_low_carry;

  logic signed [35:0] x_shifted_second;
  logic signed [35:0] y_shifted_second;
  logic signed [35:0] x_term_shifted;
  logic signed [35:0] y_term_shifted;

  logic signed [35:0] x_candidate [2];
  logic signed [35:0] y_candidate [2];

  // first iteration, as terms and carries only
  assign first_direction = from_y ? ~y[35] : broadcast_first;
  assign x_subtract_first = hyperbolic ? first_direction : ~first_direction;
  assign y_subtract_first = first_direction;
  assign x_shifted_first = hyperbolic ? x_shifted_hyperbolic : x_shifted_circular;
  assign y_shifted_first = hyperbolic ? y_shifted_hyperbolic : y_shifted_circular;
  assign x_term_first = x_active ? y_shifted_first ^ {36{x_subtract_first}} : '0;
  assign y_term_first = y_active ? x_shifted_first ^ {36{y_subtract_first}} : '0;
  assign x_carry_first = x_active & x_subtract_first;
  assign y_carry_first = y_active & y_subtract_first;

  // the second direction needs the sign of the middle y only; the middle values are never
  // registered, so they are exact and 36-bit wrapping happens at the stage register only
  assign middle_y = {y[35], y} + {y_term_first[35], y_term_first} + 37'(y_carry_first);
  assign second_direction = from_y ? ~middle_y[36] : broadcast_second;

  // middle >>> s equals (first operand >>> s) + (first term >>> s) + carry out of the low s bits;
  // the low carries are formed for both first directions so that they do not wait for it
  assign x_shifted_circular = x >>> CIRCULAR_SHIFT_FIRST;
  assign y_shifted_circular = y >>> CIRCULAR_SHIFT_FIRST;
  assign x_shifted_hyperbolic = x >>> HYPERBOLIC_SHIFT_FIRST;
  assign y_shifted_hyperbolic = y >>> HYPERBOLIC_SHIFT_FIRST;

  assign x_low_add_circular = {1'b0, x[CIRCULAR_SHIFT_SECOND-1:0]} + {1'b0, y_shifted_circular[CIRCULAR_SHIFT_SECOND-1:0]};
  assign x_low_subtract_circular = {1'b0, x[CIRCULAR_SHIFT_SECOND-1:0]} + {1'b0, ~y_shifted_circular[CIRCULAR_SHIFT_SECOND-1:0]} + 1'b1;
  assign y_low_add_circular = {1'b0, y[CIRCULAR_SHIFT_SECOND-1:0]} + {1'b0, x_shifted_circular[CIRCULAR_SHIFT_SECOND-1:0]};
  assign y_low_subtract_circular = {1'b0, y[CIRCULAR_SHIFT_SECOND-1:0]} + {1'b0, ~x_shifted_circular[CIRCULAR_SHIFT_SECOND-1:0]} + 1'b1;
  assign x_low_add_hyperbolic = {1'b0, x[HYPERBOLIC_SHIFT_SECOND-1:0]} + {1'b0, y_shifted_hyperbolic[HYPERBOLIC_SHIFT_SECOND-1:0]};
  assign x_low_subtract_hyperbolic = {1'b0, x[HYPERBOLIC_SHIFT_SECOND-1:0]} + {1'b0, ~y_shifted_hyperbolic[HYPERBOLIC_SHIFT_SECOND-1:0]} + 1'b1;
  assign y_low_add_hyperbolic = {1'b0, y[HYPERBOLIC_SHIFT_SECOND-1:0]} + {1'b0, x_shifted_hyperbolic[HYPERBOLIC_SHIFT_SECOND-1:0]};
  assign y_low_subtract_hyperbolic = {1'b0, y[HYPERBOLIC_SHIFT_SECOND-1:0]} + {1'b0, ~x_shifted_hyperbolic[HYPERBOLIC_SHIFT_SECOND-1:0]} + 1'b1;

  always_comb begin
    if (!x_active) begin
      x_low_carry = 1'b0;
    end else if (hyperbolic) begin
      x_low_carry = x_subtract_first ? x_low_subtract_hyperbolic[HYPERBOLIC_SHIFT_SECOND] : x_low_add_hyperbolic[HYPERBOLIC_SHIFT_SECOND];
    end else begin
      x_low_carry = x_subtract_first ? x_low_subtract_circular[CIRCULAR_SHIFT_SECOND] : x_low_add_circular[CIRCULAR_SHIFT_SECOND];
    end
  end

  always_comb begin
    if (!y_active) begin
      y_low_carry = 1'b0;
    end else if (hyperbolic) begin
      y_low_carry = y_subtract_first ? y_low_subtract_hyperbolic[HYPERBOLIC_SHIFT_SECOND] : y_low_add_hyperbolic[HYPERBOLIC_SHIFT_SECOND];
    end else begin
      y_low_carry = y_subtract_first ? y_low_subtract_circular[CIRCULAR_SHIFT_SECOND] : y_low_add_circular[CIRCULAR_SHIFT_SECOND];
    end
  end

  assign x_shifted_second = hyperbolic ? (x >>> HYPERBOLIC_SHIFT_SECOND) : (x >>> CIRCULAR_SHIFT_SECOND);
  assign y_shifted_second = hyperbolic ? (y >>> HYPERBOLIC_SHIFT_SECOND) : (y >>> CIRCULAR_SHIFT_SECOND);
  assign x_shifted_both = hyperbolic ? (x >>> HYPERBOLIC_SHIFT_BOTH) : (x >>> CIRCULAR_SHIFT_BOTH);
  assign y_shifted_both = hyperbolic ? (y >>> HYPERBOLIC_SHIFT_BOTH) : (y >>> CIRCULAR_SHIFT_BOTH);
  assign x_term_shifted = x_active ? y_shifted_both ^ {36{x_subtract_first}} : '0;
  assign y_term_shifted = y_active ? x_shifted_both ^ {36{y_subtract_first}} : '0;

  // second iteration for both directions; a subtracted sum a + b + k enters as ~a + ~b + 2 - k
  for (genvar direction = 0; direction < 2; direction++) begin : speculate
    logic               x_subtract;
    logic               y_subtract;
    logic signed [35:0] x_row_third;
    logic signed [35:0] x_row_fourth;
    logic signed [35:0] y_row_third;
    logic signed [35:0] y_row_fourth;
    logic signed [35:0] x_sum_first;
    logic signed [35:0] x_carry_save_first;
    logic signed [35:0] x_sum_second;
    logic signed [35:0] x_carry_save_second;
    logic signed [35:0] y_sum_first;
    logic signed [35:0] y_carry_save_first;
    logic signed [35:0] y_sum_second;
    logic signed [35:0] y_carry_save_second;
    logic               x_carry_in;
    logic               y_carry_in;

    assign x_subtract = x_active & ((direction == 1) ^ ~hyperbolic);
    assign y_subtract = y_active & (direction == 1);

    assign x_row_third = x_active ? y_shifted_second ^ {36{x_subtract}} : '0;
    assign x_row_fourth = x_active ? y_term_shifted ^ {36{x_subtract}} : '0;
    assign y_row_third = y_active ? x_shifted_second ^ {36{y_subtract}} : '0;
    assign y_row_fourth = y_active ? x_term_shifted ^ {36{y_subtract}} : '0;

    assign x_sum_first = x ^ x_term_first ^ x_row_third;
    assign x_carry_save_first = {((x[34:0] & x_term_first[34:0]) | (x[34:0] & x_row_third[34:0]) | (x_term_first[34:0] & x_row_third[34:0])), x_carry_first};
    assign x_sum_second = x_sum_first ^ x_carry_save_first ^ x_row_fourth;
    assign x_carry_save_second = {((x_sum_first[34:0] & x_carry_save_first[34:0]) | (x_sum_first[34:0] & x_row_fourth[34:0]) | (x_carry_save_first[34:0] & x_row_fourth[34:0])), x_subtract};
    assign x_carry_in = x_active & (x_subtract ^ y_low_carry);
    assign x_candidate[direction] = x_sum_second + x_carry_save_second + 36'(x_carry_in);

    assign y_sum_first = y ^ y_term_first ^ y_row_third;
    assign y_carry_save_first = {((y[34:0] & y_term_first[34:0]) | (y[34:0] & y_row_third[34:0]) | (y_term_first[34:0] & y_row_third[34:0])), y_carry_first};
    assign y_sum_second = y_sum_first ^ y_carry_save_first ^ y_row_fourth;
    assign y_carry_save_second = {((y_sum_first[34:0] & y_carry_save_first[34:0]) | (y_sum_first[34:0] & y_row_fourth[34:0]) | (y_carry_save_first[34:0] & y_row_fourth[34:0])), y_subtract};
    assign y_carry_in = y_active & (y_subtract ^ x_low_carry);
    assign y_candidate[direction] = y_sum_second + y_carry_save_second + 36'(y_carry_in);
  end

  // an and-or select keeps the two candidate adders apart in synthesis
  assign x_next = (x_candidate[0] & {36{~second_direction}}) | (x_candidate[1] & {36{second_direction}});
  assign y_next = (y_candidate[0] & {36{~second_direction}}) | (y_candidate[1] & {36{second_direction}});

endmodule
