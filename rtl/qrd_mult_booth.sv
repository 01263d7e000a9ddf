module qrd_mult_booth (
  input  logic signed [35:0] multiplicand,
  input  logic signed [35:0] multiplier,
  output logic [71:0]        rows [19]
);

  localparam int DIGITS = 18;

  // each row carries its sign bit inverted, which adds 2^(36 + 2i); this constant takes it back
  function automatic logic [71:0] sign_offset();
    logic [71:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (72'd1 << (36 + 2 * digit));
    end
    return offset;
  endfunction

  localparam logic [71:0] SIGN_OFFSET = sign_offset();

  logic [36:0] recoded;
  logic [71:0] negative_bits;

  assign recoded = {multiplier, 1'b0};

  // radix-4 booth digits, one row each
  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    logic [2:0]  window;
    logic        one;
    logic        two;
    logic        negative;
    logic [36:0] magnitude;
    logic [36:0] partial;

    assign window = recoded[2 * digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative = window[2];

    always_comb begin
      if (one) begin
        magnitude = {multiplicand[35], multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign partial = magnitude ^ {37{negative}};
    assign rows[digit] = {35'd0, ~partial[36], partial[35:0]} << (2 * digit);
  end

  // the +1 of every negated row, in the gaps below the sign offset
  always_comb begin
    negative_bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_bits[2 * digit] = recoded[2 * digit + 2];
    end
  end

  assign rows[DIGITS] = SIGN_OFFSET | negative_bits;

endmodule
