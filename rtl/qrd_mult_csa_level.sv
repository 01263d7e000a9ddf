module qrd_mult_csa_level #(
  parameter int IN_ROWS = 19,
  parameter int OUT_ROWS = 13
) (
  input  logic [71:0] in_rows [IN_ROWS],
  output logic [71:0] out_rows [OUT_ROWS]
);

  localparam int GROUPS = IN_ROWS / 3;

  // full adders on groups of three rows
  for (genvar group = 0; group < GROUPS; group++) begin : adder
    logic [71:0] first;
    logic [71:0] second;
    logic [71:0] third;

    assign first = in_rows[3 * group];
    assign second = in_rows[3 * group + 1];
    assign third = in_rows[3 * group + 2];
    assign out_rows[2 * group] = first ^ second ^ third;
    assign out_rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
  end

  for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : pass
    assign out_rows[row - GROUPS] = in_rows[row];
  end

endmodule
