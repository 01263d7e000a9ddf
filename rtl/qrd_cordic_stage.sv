module qrd_cordic_stage #(
  parameter int TAG_W = 24,
  parameter int FIRST = 0,
  parameter int CIRCULAR_SHIFT_FIRST = 0,
  parameter int CIRCULAR_SHIFT_SECOND = 1,
  parameter int HYPERBOLIC_SHIFT_FIRST = 1,
  parameter int HYPERBOLIC_SHIFT_SECOND = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [1:0]         in_mode,
  input  logic               in_vectoring,
  input  logic               in_skip,
  input  logic               in_fault,
  input  logic [5:0]         in_shift,
  input  logic [23:0]        in_dirs,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic signed [35:0] in_x,
  input  logic signed [35:0] in_y,

  output logic               out_valid,
  output logic [1:0]         out_mode,
  output logic               out_vectoring,
  output logic               out_skip,
  output logic               out_fault,
  output logic [5:0]         out_shift,
  output logic [23:0]        out_dirs,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [35:0] out_x,
  output logic signed [35:0] out_y
);

  logic               hyperbolic;
  logic               first_direction;
  logic               second_direction;
  logic signed [35:0] next_x;
  logic signed [35:0] next_y;
  logic [23:0]        next_dirs;

  // linear and skipped operations hold x, skipped ones hold y as well
  assign hyperbolic = in_mode == 2'd1;

  qrd_cordic_pair #(
    .CIRCULAR_SHIFT_FIRST    (CIRCULAR_SHIFT_FIRST),
    .CIRCULAR_SHIFT_SECOND   (CIRCULAR_SHIFT_SECOND),
    .HYPERBOLIC_SHIFT_FIRST  (HYPERBOLIC_SHIFT_FIRST),
    .HYPERBOLIC_SHIFT_SECOND (HYPERBOLIC_SHIFT_SECOND)
  ) u_pair (
    .hyperbolic       (hyperbolic),
    .x_active         (~in_mode[1] & ~in_skip),
    .y_active         (~in_skip),
    .from_y           (in_vectoring & ~in_skip),
    .broadcast_first  (in_dirs[FIRST]),
    .broadcast_second (in_dirs[FIRST+1]),
    .x                (in_x),
    .y                (in_y),
    .first_direction  (first_direction),
    .second_direction (second_direction),
    .x_next           (next_x),
    .y_next           (next_y)
  );

  // record the directions taken, so vectoring leaves its own bits behind
  always_comb begin
    next_dirs = in_dirs;
    next_dirs[FIRST] = first_direction;
    next_dirs[FIRST+1] = second_direction;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_mode <= in_mode;
    out_vectoring <= in_vectoring;
    out_skip <= in_skip;
    out_fault <= in_fault;
    out_shift <= in_shift;
    out_dirs <= next_dirs;
    out_tag <= in_tag;
    out_x <= next_x;
    out_y <= next_y;
  end

endmodule
