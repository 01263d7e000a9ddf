module qrd_factor_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bank_ce,
  input  logic        bank_we,
  input  logic [7:0]  bank_addr,
  input  logic [31:0] bank_wdata,
  output logic [31:0] bank_rdata
);

  logic        read_pending;
  logic        gated_clk;
  logic [31:0] macro_rdata;

  // the tile's address register drives the macro without a further stage
  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (bank_addr),
    .we_in   (bank_we),
    .wd_in   (bank_wdata),
    .clk     (clk),
    .ce_in   (bank_ce)
  );

  // read register
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= bank_ce & !bank_we;
  end

  qrd_clock_gate u_gate (
    .clk          (clk),
    .enable       (read_pending),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    bank_rdata <= macro_rdata;
  end

endmodule
