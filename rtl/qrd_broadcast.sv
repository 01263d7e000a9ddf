module qrd_broadcast #(
  parameter int TILES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TILES-1:0]       bco_valid,
  input  logic [TILES-1:0][1:0]  bco_kind,
  input  logic [TILES-1:0][1:0]  bco_ctx,
  input  logic [TILES-1:0][5:0]  bco_row,
  input  logic [TILES-1:0][71:0] bco_data,

  output logic                   bci_valid,
  output logic [1:0]             bci_kind,
  output logic [1:0]             bci_ctx,
  output logic [5:0]             bci_row,
  output logic [71:0]            bci_data
);

  logic [1:0]  merged_kind;
  logic [1:0]  merged_ctx;
  logic [5:0]  merged_row;
  logic [71:0] merged_data;

  // one tile at most broadcasts in a cycle, so an or of the masked words selects it
  always_comb begin
    merged_kind = '0;
    merged_ctx  = '0;
    merged_row  = '0;
    merged_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (bco_valid[tile]) begin
        merged_kind = merged_kind | bco_kind[tile];
        merged_ctx  = merged_ctx  | bco_ctx[tile];
        merged_row  = merged_row  | bco_row[tile];
        merged_data = merged_data | bco_data[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    bci_kind <= merged_kind;
    bci_ctx  <= merged_ctx;
    bci_row  <= merged_row;
    bci_data <= merged_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bci_valid <= 1'b0;
    else
      bci_valid <= |bco_valid;
  end

  // checks
`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 4)
      assert ((bco_valid & (bco_valid - 1'b1)) == '0);
  end
`endif

endmodule
