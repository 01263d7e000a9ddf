module qrd_cordic_iteration #(
  parameter int CIRCULAR_SHIFT = 0,
  parameter int HYPERBOLIC_SHIFT = 1
) (
  input  logic               hyperbolic,
  input  logic               linear,
  input  logic               hold,
  input  logic               from_y,
  input  logic               broadcast_direction,
  input  logic signed [35:0] x,
  input  logic signed [35:0] y,
  output logic               direction,
  output logic signed [35:0] x_next,
  output logic signed [35:0] y_next
);

  logic signed [35:0] x_shifted;
  logic signed [35:0] y_shifted;
  logic signed [35:0] x_term;
  logic signed [35:0] y_term;
  logic               x_subtract;

  // shifted operands, zero where a coordinate is held
  assign x_shifted = hyperbolic ? (x >>> HYPERBOLIC_SHIFT) : (x >>> CIRCULAR_SHIFT);
  assign y_shifted = hyperbolic ? (y >>> HYPERBOLIC_SHIFT) : (y >>> CIRCULAR_SHIFT);
  assign x_term = hold ? '0 : x_shifted;
  assign y_term = (hold || linear) ? '0 : y_shifted;

  assign direction = from_y ? ~y[35] : broadcast_direction;
  assign x_subtract = hyperbolic ? direction : ~direction;

  // subtraction as inverted term plus carry in
  assign x_next = x + (y_term ^ {36{x_subtract}}) + 36'(x_subtract);
  assign y_next = y + (x_term ^ {36{direction}}) + 36'(direction);

endmodule
