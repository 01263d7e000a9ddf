module qrd_apb_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  qrd_clock_gate u_gate (
    .clk          (clk),
    .enable       (write),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      value <= '0;
    else
      value <= data;
  end

endmodule
