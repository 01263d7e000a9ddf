module qrd_mult_compress (
  input  logic [71:0] rows [19],
  output logic [71:0] sum,
  output logic [71:0] carry
);

  logic [71:0] rows_13 [13];
  logic [71:0] rows_9 [9];
  logic [71:0] rows_6 [6];
  logic [71:0] rows_4 [4];
  logic [71:0] rows_3 [3];
  logic [71:0] rows_2 [2];

  // carry-save adders, 19 rows down to 2 in six levels
  qrd_mult_csa_level #(.IN_ROWS(19), .OUT_ROWS(13)) u_level_1 (.in_rows(rows), .out_rows(rows_13));
  qrd_mult_csa_level #(.IN_ROWS(13), .OUT_ROWS(9)) u_level_2 (.in_rows(rows_13), .out_rows(rows_9));
  qrd_mult_csa_level #(.IN_ROWS(9), .OUT_ROWS(6)) u_level_3 (.in_rows(rows_9), .out_rows(rows_6));
  qrd_mult_csa_level #(.IN_ROWS(6), .OUT_ROWS(4)) u_level_4 (.in_rows(rows_6), .out_rows(rows_4));
  qrd_mult_csa_level #(.IN_ROWS(4), .OUT_ROWS(3)) u_level_5 (.in_rows(rows_4), .out_rows(rows_3));
  qrd_mult_csa_level #(.IN_ROWS(3), .OUT_ROWS(2)) u_level_6 (.in_rows(rows_3), .out_rows(rows_2));

  assign sum = rows_2[0];
  assign carry = rows_2[1];

endmodule
