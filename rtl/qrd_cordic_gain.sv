module qrd_cordic_gain (
  input  logic               clk,
  input  logic [1:0]         select,
  input  logic signed [35:0] value,
  output logic signed [35:0] result
);

  localparam logic [1:0] SELECT_CIRCULAR = 2'd1;
  localparam logic [1:0] SELECT_HYPERBOLIC = 2'd2;
  localparam logic [1:0] SELECT_PASS = 2'd3;

  // signed digits of Gc = 20376027 and Gh = 40516878, paired into ten slots listed from slot 9 down;
  // pass multiplies by 2^25 through the last slot alone
  localparam int SLOTS = 10;
  localparam logic [SLOTS*5-1:0] CIRCULAR_POSITION = {5'd19, 5'd16, 5'd13, 5'd24, 5'd22, 5'd11, 5'd9, 5'd5, 5'd2, 5'd0};
  localparam logic [SLOTS-1:0] CIRCULAR_NEGATIVE = 10'b1110000111;
  localparam logic [SLOTS*5-1:0] HYPERBOLIC_POSITION = {5'd25, 5'd23, 5'd19, 5'd17, 5'd14, 5'd8, 5'd4, 5'd21, 5'd10, 5'd1};
  localparam logic [SLOTS-1:0] HYPERBOLIC_NEGATIVE = 10'b0000000111;
  localparam logic signed [61:0] CIRCULAR_CORRECTION = 62'sd6;
  localparam logic signed [61:0] HYPERBOLIC_CORRECTION = 62'sd3;
  localparam logic signed [36:0] LANE_MAX = 37'sd34359738367;
  localparam logic signed [36:0] LANE_MIN = -37'sd34359738368;

  logic signed [61:0] wide;
  logic signed [61:0] term [SLOTS];
  logic signed [61:0] correction;
  logic signed [61:0] partial_first;
  logic signed [61:0] partial_second;
  logic signed [61:0] partial_third;
  logic signed [61:0] product;
  logic signed [36:0] scaled;

  assign wide = {{26{value[35]}}, value};

  // a negative digit is the inverted term plus one, the ones gathered in the correction
  for (genvar slot = 0; slot < SLOTS; slot++) begin : digit
    logic signed [61:0] circular_term;
    logic signed [61:0] hyperbolic_term;

    assign circular_term = CIRCULAR_NEGATIVE[slot] ? ~(wide <<< CIRCULAR_POSITION[5*slot +: 5]) : (wide <<< CIRCULAR_POSITION[5*slot +: 5]);
    assign hyperbolic_term = HYPERBOLIC_NEGATIVE[slot] ? ~(wide <<< HYPERBOLIC_POSITION[5*slot +: 5]) : (wide <<< HYPERBOLIC_POSITION[5*slot +: 5]);

    always_comb begin
      if (select == SELECT_CIRCULAR) begin
        term[slot] = circular_term;
      end else if (select == SELECT_HYPERBOLIC || (select == SELECT_PASS && slot == SLOTS - 1)) begin
        term[slot] = hyperbolic_term;
      end else begin
        term[slot] = '0;
      end
    end
  end

  always_comb begin
    if (select == SELECT_CIRCULAR) begin
      correction = CIRCULAR_CORRECTION;
    end else if (select == SELECT_HYPERBOLIC) begin
      correction = HYPERBOLIC_CORRECTION;
    end else begin
      correction = '0;
    end
  end

  // first gain stage: three partial sums
  always_ff @(posedge clk) begin
    partial_first <= term[0] + term[1] + term[2] + correction;
    partial_second <= term[3] + term[4] + term[5];
    partial_third <= term[6] + term[7] + term[8] + term[9];
  end

  // second gain stage: (v * G) >>> 25, saturated
  assign product = partial_first + partial_second + partial_third;
  assign scaled = product[61:25];

  always_ff @(posedge clk) begin
    if (scaled[36] != scaled[35]) begin
      result <= scaled[36] ? LANE_MIN[35:0] : LANE_MAX[35:0];
    end else begin
      result <= scaled[35:0];
    end
  end

endmodule
