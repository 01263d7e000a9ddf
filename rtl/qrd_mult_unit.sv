module qrd_mult_unit #(
  parameter int TAG_W = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_op,
  input  logic signed [35:0] in_a,
  input  logic signed [35:0] in_b,
  input  logic [5:0]         in_p,
  input  logic signed [35:0] in_acc,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [1:0]         out_op,
  output logic signed [63:0] out_data,
  output logic [TAG_W-1:0]   out_tag
);

  localparam logic [1:0] OP_SCALE = 2'd0;
  localparam logic [1:0] OP_FORWARD = 2'd1;
  localparam logic [1:0] OP_ACCUMULATE = 2'd2;
  localparam logic signed [35:0] LANE_MAX = 36'sd34359738367;
  localparam logic signed [35:0] LANE_MIN = -36'sd34359738368;

  logic               op_valid;
  logic [1:0]         op_op;
  logic signed [35:0] op_a;
  logic signed [35:0] op_b;
  logic [5:0]         op_p;
  logic signed [35:0] op_acc;
  logic [TAG_W-1:0]   op_tag;

  logic [71:0]        rows [19];
  logic [71:0]        row_sum;
  logic [71:0]        row_carry;

  logic               reduced_valid;
  logic [1:0]         reduced_op;
  logic [6:0]         reduced_shift;
  logic signed [35:0] reduced_acc;
  logic [TAG_W-1:0]   reduced_tag;
  logic [71:0]        reduced_sum;
  logic [71:0]        reduced_carry;

  logic               product_valid;
  logic [1:0]         product_op;
  logic [6:0]         product_shift;
  logic signed [35:0] product_acc;
  logic [TAG_W-1:0]   product_tag;
  logic signed [71:0] product;

  logic signed [71:0] scaled;
  logic signed [35:0] scaled_saturated;
  logic signed [55:0] truncated;
  logic signed [56:0] forward;
  logic signed [35:0] forward_saturated;

  // operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_op <= in_op;
    op_a <= in_a;
    op_b <= in_b;
    op_p <= in_p;
    op_acc <= in_acc;
    op_tag <= in_tag;
  end

  // stage 1: booth rows reduced to carry-save form
  qrd_mult_booth u_booth (
    .multiplicand (op_a),
    .multiplier   (op_b),
    .rows         (rows)
  );

  qrd_mult_compress u_compress (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    reduced_op <= op_op;
    reduced_shift <= {1'b0, op_p} + 7'd5;
    reduced_acc <= op_acc;
    reduced_tag <= op_tag;
    reduced_sum <= row_sum;
    reduced_carry <= row_carry;
  end

  // stage 2: carry-propagate add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= reduced_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_op <= reduced_op;
    product_shift <= reduced_shift;
    product_acc <= reduced_acc;
    product_tag <= reduced_tag;
    product <= reduced_sum + reduced_carry;
  end

  // stage 3: shift, subtract and saturate by operation
  assign scaled = product >>> product_shift;
  assign truncated = product[71:16];
  assign forward = {{21{product_acc[35]}}, product_acc} - {truncated[55], truncated};

  always_comb begin
    if (scaled[71:35] == {37{scaled[71]}}) begin
      scaled_saturated = scaled[35:0];
    end else begin
      scaled_saturated = scaled[71] ? LANE_MIN : LANE_MAX;
    end
  end

  always_comb begin
    if (forward[56:35] == {22{forward[56]}}) begin
      forward_saturated = forward[35:0];
    end else begin
      forward_saturated = forward[56] ? LANE_MIN : LANE_MAX;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_op <= product_op;
    out_tag <= product_tag;
    case (product_op)
      OP_SCALE: out_data <= {{28{scaled_saturated[35]}}, scaled_saturated};
      OP_FORWARD: out_data <= {{28{forward_saturated[35]}}, forward_saturated};
      OP_ACCUMULATE: out_data <= {{8{truncated[55]}}, truncated};
      default: out_data <= '0;
    endcase
  end

endmodule
