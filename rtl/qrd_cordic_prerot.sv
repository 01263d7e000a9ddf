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
  input  logic               op_m_neg,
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
  logic [5:0]         length_gap;
  logic [5:0]         length_gap_turned;
  logic [4:0]         measured_shift;
  logic [4:0]         prerotation;
  logic               turn;
  logic               swap;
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
  logic               measure_turn;
  logic               measure_swap;
  logic [5:0]         measure_lead;
  logic [5:0]         measure_normalize;
  logic [23:0]        measure_dirs;
  logic [TAG_W-1:0]   measure_tag;
  logic signed [36:0] measure_right;
  logic signed [36:0] measure_left;

  logic               measure_linear;
  logic [5:0]         left_shift;
  logic signed [36:0] right_shifted;
  logic signed [36:0] left_shifted;
  logic [35:0]        left_leaving;
  logic               left_overflow;
  logic signed [36:0] left_prerotated;
  logic signed [37:0] start_sum;
  logic signed [37:0] start_turned;
  logic signed [36:0] left_subtrahend;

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

  // u < v exactly when y < 0, so the sign of y picks the gap that is not negative
  assign length_gap = sum_length - difference_length;
  assign length_gap_turned = difference_length - sum_length;
  assign measured_shift = op_y[35] ? length_gap_turned[5:1] : length_gap[5:1];

  // hyperbolic fault and skip
  assign nonpositive = sum[36] | (sum == '0) | difference[36] | (difference == '0);
  assign fault = hyperbolic & op_vectoring & ~op_skip & nonpositive;
  assign skip = hyperbolic & (op_skip | fault);

  // measured for a hyperbolic vectoring, broadcast for a hyperbolic rotation, 0 for a skip
  assign use_measured = hyperbolic & op_vectoring & ~skip;
  assign use_broadcast = hyperbolic & ~op_vectoring & ~op_skip;
  assign prerotation = (measured_shift & {5{use_measured}}) | (op_m & {5{use_broadcast}});
  assign turn = (op_y[35] & use_measured) | (op_m_neg & use_broadcast);

  // operand order for the shifters, u right and v left unless turned; a faulting row may be swapped,
  // which keeps the select off the fault path and still returns x and y exactly because m is 0 there
  assign swap = hyperbolic & ~op_skip & (op_vectoring ? op_y[35] : op_m_neg);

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
    measure_turn <= turn;
    measure_swap <= swap;
    measure_lead <= reciprocal_length - 6'd1;
    measure_normalize <= 6'd35 - reciprocal_length;
    measure_dirs <= op_vectoring ? 24'd0 : op_dirs;
    measure_tag <= op_tag;
    measure_right <= swap ? difference : sum;
    measure_left <= linear ? {1'b0, reciprocal_operand} : (swap ? sum : difference);
  end

  // stage 2: one operand >>> m, the other sat36(<< m), normalized reciprocal operand
  assign measure_linear = measure_mode == MODE_LINEAR;
  assign left_shift = measure_linear ? measure_normalize : {1'b0, measure_prerotation};
  assign right_shifted = measure_right >>> measure_prerotation;
  assign left_shifted = measure_left <<< left_shift;

  // the left shift leaves the range when a bit that reaches position 35 or above differs from the sign;
  // the check runs beside the shifter rather than after it
  always_comb begin
    for (int position = 0; position < 36; position++) begin
      left_leaving[position] = (measure_left[position] != measure_left[36]) && (position + 32'(left_shift) >= 35);
    end
  end

  assign left_overflow = |left_leaving;

  // u' - v' is right - left, or left - right when swapped; the inverted operand of that subtraction
  // is formed beside the saturation rather than behind it, so the swap adds no level ahead of the adder
  always_comb begin
    if (measure_saturate && left_overflow) begin
      left_prerotated = measure_left[36] ? LANE_MIN : LANE_MAX;
      left_subtrahend = measure_left[36] ? ~LANE_MIN ^ {37{measure_swap}} : ~LANE_MAX ^ {37{measure_swap}};
    end else begin
      left_prerotated = left_shifted;
      left_subtrahend = ~left_shifted ^ {37{measure_swap}};
    end
  end

  // circular and skipped operands come back out exactly, with m = 0
  assign start_sum = {right_shifted[36], right_shifted} + {left_prerotated[36], left_prerotated};
  assign start_turned = ({right_shifted[36], right_shifted} ^ {38{measure_swap}})
                        + {left_subtrahend[36], left_subtrahend} + 38'd1;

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
    start_shift <= measure_linear ? measure_lead : {measure_turn, measure_prerotation};
    start_dirs <= measure_dirs;
    start_tag <= measure_tag;
    start_x <= measure_linear ? left_shifted[35:0] : start_sum[36:1];
    start_y <= measure_linear ? RECIPROCAL_ONE : start_turned[36:1];
  end

endmodule
