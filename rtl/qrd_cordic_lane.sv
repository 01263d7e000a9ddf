module qrd_cordic_lane #(
  parameter int TAG_W = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_mode,
  input  logic               in_vectoring,
  input  logic               in_skip,
  input  logic signed [35:0] in_x,
  input  logic signed [35:0] in_y,
  input  logic [23:0]        in_dirs,
  input  logic [4:0]         in_m,
  input  logic               in_m_neg,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               dir_valid,
  output logic [23:0]        dir_bits,
  output logic [4:0]         dir_m,
  output logic               dir_m_neg,
  output logic               dir_skip,
  output logic               dir_fault,
  output logic [TAG_W-1:0]   dir_tag,
  output logic               out_valid,
  output logic signed [35:0] out_x,
  output logic signed [35:0] out_y,
  output logic [31:0]        out_recip,
  output logic [TAG_W-1:0]   out_tag
);

  localparam int STAGES = 12;

  // shift of hyperbolic iteration i, with 4 and 13 repeated
  function automatic int hyperbolic_shift(int i);
    return i + 1 - int'(i >= 4) - int'(i >= 14);
  endfunction

  localparam logic [1:0] MODE_CIRCULAR = 2'd0;
  localparam logic [1:0] MODE_HYPERBOLIC = 2'd1;
  localparam logic [1:0] MODE_LINEAR = 2'd2;
  localparam logic [1:0] GAIN_ZERO = 2'd0;
  localparam logic [1:0] GAIN_CIRCULAR = 2'd1;
  localparam logic [1:0] GAIN_HYPERBOLIC = 2'd2;
  localparam logic [1:0] GAIN_PASS = 2'd3;

  logic               op_valid;
  logic [1:0]         op_mode;
  logic               op_vectoring;
  logic               op_skip;
  logic signed [35:0] op_x;
  logic signed [35:0] op_y;
  logic [23:0]        op_dirs;
  logic [4:0]         op_m;
  logic               op_m_neg;
  logic [TAG_W-1:0]   op_tag;

  logic               stage_valid [STAGES+1];
  logic [1:0]         stage_mode [STAGES+1];
  logic               stage_vectoring [STAGES+1];
  logic               stage_skip [STAGES+1];
  logic               stage_fault [STAGES+1];
  logic [5:0]         stage_shift [STAGES+1];
  logic [23:0]        stage_dirs [STAGES+1];
  logic [TAG_W-1:0]   stage_tag [STAGES+1];
  logic signed [35:0] stage_x [STAGES+1];
  logic signed [35:0] stage_y [STAGES+1];

  logic               last_valid;
  logic [1:0]         last_mode;
  logic               last_vectoring;
  logic               last_skip;
  logic [5:0]         last_shift;
  logic [23:0]        last_dirs;
  logic [1:0]         x_gain;
  logic [1:0]         y_gain;
  logic [23:0]        quotient;

  logic               gain_valid;
  logic [TAG_W-1:0]   gain_tag;
  logic [31:0]        gain_recip;

  // operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_mode <= in_mode;
    op_vectoring <= in_vectoring;
    op_skip <= in_skip;
    op_x <= in_x;
    op_y <= in_y;
    op_dirs <= in_dirs;
    op_m <= in_m;
    op_m_neg <= in_m_neg;
    op_tag <= in_tag;
  end

  qrd_cordic_prerot #(.TAG_W(TAG_W)) u_prerot (
    .clk             (clk),
    .rst_n           (rst_n),
    .op_valid        (op_valid),
    .op_mode         (op_mode),
    .op_vectoring    (op_vectoring),
    .op_skip         (op_skip),
    .op_x            (op_x),
    .op_y            (op_y),
    .op_dirs         (op_dirs),
    .op_m            (op_m),
    .op_m_neg        (op_m_neg),
    .op_tag          (op_tag),
    .start_valid     (stage_valid[0]),
    .start_mode      (stage_mode[0]),
    .start_vectoring (stage_vectoring[0]),
    .start_skip      (stage_skip[0]),
    .start_fault     (stage_fault[0]),
    .start_shift     (stage_shift[0]),
    .start_dirs      (stage_dirs[0]),
    .start_tag       (stage_tag[0]),
    .start_x         (stage_x[0]),
    .start_y         (stage_y[0])
  );

  // iteration stages, iterations 2k and 2k + 1 in stage k
  for (genvar k = 0; k < STAGES; k++) begin : iterate
    qrd_cordic_stage #(
      .TAG_W                   (TAG_W),
      .FIRST                   (2 * k),
      .CIRCULAR_SHIFT_FIRST    (2 * k),
      .CIRCULAR_SHIFT_SECOND   (2 * k + 1),
      .HYPERBOLIC_SHIFT_FIRST  (hyperbolic_shift(2 * k)),
      .HYPERBOLIC_SHIFT_SECOND (hyperbolic_shift(2 * k + 1))
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (stage_valid[k]),
      .in_mode       (stage_mode[k]),
      .in_vectoring  (stage_vectoring[k]),
      .in_skip       (stage_skip[k]),
      .in_fault      (stage_fault[k]),
      .in_shift      (stage_shift[k]),
      .in_dirs       (stage_dirs[k]),
      .in_tag        (stage_tag[k]),
      .in_x          (stage_x[k]),
      .in_y          (stage_y[k]),
      .out_valid     (stage_valid[k+1]),
      .out_mode      (stage_mode[k+1]),
      .out_vectoring (stage_vectoring[k+1]),
      .out_skip      (stage_skip[k+1]),
      .out_fault     (stage_fault[k+1]),
      .out_shift     (stage_shift[k+1]),
      .out_dirs      (stage_dirs[k+1]),
      .out_tag       (stage_tag[k+1]),
      .out_x         (stage_x[k+1]),
      .out_y         (stage_y[k+1])
    );
  end

  assign last_valid = stage_valid[STAGES];
  assign last_mode = stage_mode[STAGES];
  assign last_vectoring = stage_vectoring[STAGES];
  assign last_skip = stage_skip[STAGES];
  assign last_shift = stage_shift[STAGES];
  assign last_dirs = stage_dirs[STAGES];

  // direction broadcast from the last iteration register; valid and m have their own flops
  // so that a rotation raises no valid and a reciprocal shows no m
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_valid <= 1'b0;
    end else begin
      dir_valid <= stage_valid[STAGES-1] & stage_vectoring[STAGES-1];
    end
  end

  // a hyperbolic operation carries n in bit 5 of its shift field
  always_ff @(posedge clk) begin
    dir_m <= (stage_mode[STAGES-1] == MODE_HYPERBOLIC) ? stage_shift[STAGES-1][4:0] : 5'd0;
    dir_m_neg <= (stage_mode[STAGES-1] == MODE_HYPERBOLIC) && stage_shift[STAGES-1][5];
  end

  assign dir_bits = last_dirs;
  assign dir_skip = last_skip;
  assign dir_fault = stage_fault[STAGES];
  assign dir_tag = stage_tag[STAGES];

  // gain selection
  always_comb begin
    if (last_mode == MODE_CIRCULAR) begin
      x_gain = GAIN_CIRCULAR;
    end else if (last_mode == MODE_HYPERBOLIC) begin
      x_gain = last_skip ? GAIN_PASS : GAIN_HYPERBOLIC;
    end else begin
      x_gain = GAIN_ZERO;
    end
  end

  assign y_gain = last_vectoring ? GAIN_ZERO : x_gain;

  qrd_cordic_gain u_x_gain (
    .clk    (clk),
    .select (x_gain),
    .value  (stage_x[STAGES]),
    .result (out_x)
  );

  qrd_cordic_gain u_y_gain (
    .clk    (clk),
    .select (y_gain),
    .value  (stage_y[STAGES]),
    .result (out_y)
  );

  // q = 2 D - (2^24 - 1) taken modulo 2^24 is d_1 to d_23 followed by a one
  always_comb begin
    quotient[0] = 1'b1;
    for (int bit_index = 1; bit_index < 24; bit_index++) begin
      quotient[bit_index] = last_dirs[24 - bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      gain_valid <= last_valid;
      out_valid <= gain_valid;
    end
  end

  always_ff @(posedge clk) begin
    gain_tag <= stage_tag[STAGES];
    gain_recip <= (last_mode == MODE_LINEAR) ? {2'b00, last_shift, quotient} : 32'd0;
    out_tag <= gain_tag;
    out_recip <= gain_recip;
  end

endmodule
