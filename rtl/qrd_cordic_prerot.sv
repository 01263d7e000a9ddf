module qrd_cordic_prerot #(
  parameter int TAG_W = 24
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               op_valid,
  input  logic [1:0]         op_mode,
  input  logic               op_vectoring,
  input  logic               op_skip,
  input  logic signed [35:0] op_x,
  input  logic signed [35:0] op_y,
  input  logic [23:0]        op_dirs,
  input  logic [4:0]         op_m,
  input  logic [TAG_W-1:0]   op_tag,

  output logic               start_valid,
  output logic [1:0]         start_mode,
  output logic               start_vectoring,
  output logic               start_skip,
  output logic               start_fault,
  output logic [5:0]         start_shift,
  output logic [23:0]        start_dirs,
  output logic [TAG_W-1:0]   start_tag,
  output logic signed [35:0] start_x,
  output logic signed [35:0] start_y
);

  localparam logic [1:0] MODE_HYPERBOLIC = 2'd1;
  localparam logic [1:0] MODE_LINEAR = 2'd2;
  localparam logic signed [36:0] LANE_MAX = 37'sd34359738367;
  localparam logic signed [36:0] LANE_MIN = -37'sd34359738368;
  localparam logic signed [35:0] RECIPROCAL_ONE = 36'sd17179869184;

  logic               hyperbolic;
  logic               linear;
  logic signed [36:0] sum;
  logic signed [36:0] difference;
  logic [5:0]         sum_length;
  logic [5:0]         difference_length;
  logic [6:0]         length_gap;
  logic [4:0]         measured_shift;
  logic [4:0]         prerotation;
  logic               use_measured;
  logic               use_broadcast;
  logic               nonpositive;
  logic               fault;
  logic               skip;
  logic [35:0]        reciprocal_operand;
  logic [5:0]         reciprocal_length;

  logic               measure_valid;
  logic [1:0]         measure_mode;
  logic               measure_vectoring;
  logic               measure_skip;
  logic               measure_fault;
  logic               measure_saturate;
  logic [4:0]         measure_prerotation;
  logic [5:0]         measure_lead;
  logic [5:0]         measure_normalize;
  logic [23:0]        measure_dirs;
  logic [TAG_W-1:0]   measure_tag;
  logic signed [36:0] measure_u;
  logic signed [36:0] measure_v;

  logic               measure_linear;
  logic [5:0]         measure_left;
  logic signed [36:0] u_shifted;
  logic signed [36:0] v_shifted;
  logic [35:0]        v_leaving;
  logic               v_overflow;
  logic signed [36:0] v_prerotated;
  logic signed [37:0] start_sum;
  logic signed [37:0] start_difference;

  // stage 1: u, v and their bit lengths
  assign hyperbolic = op_mode == MODE_HYPERBOLIC;
  assign linear = op_mode == MODE_LINEAR;
  assign sum = op_x + op_y;
  assign difference = op_x - op_y;

  qrd_cordic_length #(.WIDTH(37)) u_sum_length (
    .value  (sum),
    .length (sum_length)
  );

  qrd_cordic_length #(.WIDTH(37)) u_difference_length (
    .value  (difference),
    .length (difference_length)
  );

  assign length_gap = {1'b0, sum_length} - {1'b0, difference_length};
  assign measured_shift = length_gap[6] ? 5'd0 : length_gap[5:1];

  // hyperbolic fault and skip
  assign nonpositive = sum[36] | (sum == '0) | difference[36] | (difference == '0);
  assign fault = hyperbolic & op_vectoring & ~op_skip & nonpositive;
  assign skip = hyperbolic & (op_skip | fault);

  // measured for a hyperbolic vectoring, broadcast for a hyperbolic rotation, 0 for a skip
  assign use_measured = hyperbolic & op_vectoring & ~skip;
  assign use_broadcast = hyperbolic & ~op_vectoring & ~op_skip;
  assign prerotation = (measured_shift & {5{use_measured}}) | (op_m & {5{use_broadcast}});

  // reciprocal operand max(x, 1) and its leading one
  assign reciprocal_operand = (op_x[35] || op_x == '0) ? 36'd1 : op_x;

  qrd_cordic_length #(.WIDTH(35)) u_reciprocal_length (
    .value  (reciprocal_operand[34:0]),
    .length (reciprocal_length)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    measure_mode <= op_mode;
    measure_vectoring <= op_vectoring;
    measure_skip <= skip;
    measure_fault <= fault;
    measure_saturate <= hyperbolic & ~skip;
    measure_prerotation <= prerotation;
    measure_lead <= reciprocal_length - 6'd1;
    measure_normalize <= 6'd35 - reciprocal_length;
    measure_dirs <= op_vectoring ? 24'd0 : op_dirs;
    measure_tag <= op_tag;
    measure_u <= sum;
    measure_v <= linear ? {1'b0, reciprocal_operand} : difference;
  end

  // stage 2: u >>> m, sat36(v << m), normalized reciprocal operand
  assign measure_linear = measure_mode == MODE_LINEAR;
  assign measure_left = measure_linear ? measure_normalize : {1'b0, measure_prerotation};
  assign u_shifted = measure_u >>> measure_prerotation;
  assign v_shifted = measure_v <<< measure_left;

  // v << m leaves the range when a bit that reaches position 35 or above differs from the sign;
  // the check runs beside the shifter rather than after it
  always_comb begin
    for (int position = 0; position < 36; position++) begin
      v_leaving[position] = (measure_v[position] != measure_v[36]) && (position + 32'(measure_left) >= 35);
    end
  end

  assign v_overflow = |v_leaving;

  always_comb begin
    if (measure_saturate && v_overflow) begin
      v_prerotated = measure_v[36] ? LANE_MIN : LANE_MAX;
    end else begin
      v_prerotated = v_shifted;
    end
  end

  // circular and skipped operands come back out exactly, as (u + v) / 2 and (u - v) / 2 with m = 0
  assign start_sum = {u_shifted[36], u_shifted} + {v_prerotated[36], v_prerotated};
  assign start_difference = {u_shifted[36], u_shifted} - {v_prerotated[36], v_prerotated};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_mode <= measure_mode;
    start_vectoring <= measure_vectoring;
    start_skip <= measure_skip;
    start_fault <= measure_fault;
    start_shift <= measure_linear ? measure_lead : {1'b0, measure_prerotation};
    start_dirs <= measure_dirs;
    start_tag <= measure_tag;
    start_x <= measure_linear ? v_shifted[35:0] : start_sum[36:1];
    start_y <= measure_linear ? RECIPROCAL_ONE : start_difference[36:1];
  end

endmodule
