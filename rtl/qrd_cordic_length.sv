module qrd_cordic_length #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] value,
  output logic [5:0]       length
);

  logic [WIDTH-1:0] smeared;
  logic [WIDTH-1:0] leading;

  // ones from the leading one down, in log depth
  always_comb begin
    smeared = value;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      smeared = smeared | (smeared >> step);
    end
  end

  assign leading = smeared & ~(smeared >> 1);

  // encode the one-hot leading bit as its bit length
  always_comb begin
    length = '0;
    for (int position = 0; position < WIDTH; position++) begin
      length = length | ({6{leading[position]}} & 6'(position + 1));
    end
  end

endmodule
