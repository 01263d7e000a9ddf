module qrd_reduction_tree #(
  parameter int TILES = 8,
  parameter int SUM_WIDTH = 67
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TILES-1:0]       red_valid,
  input  logic [TILES-1:0][1:0]  red_ctx,
  input  logic [TILES-1:0][1:0]  red_sel,
  input  logic [TILES-1:0][63:0] red_data,
  input  logic [TILES-1:0]       red_fault,

  output logic                   sum_valid,
  output logic [1:0]             sum_ctx,
  output logic [1:0]             sum_sel,
  output logic [SUM_WIDTH-1:0]   sum_data,
  output logic                   sum_fault
);

  // three adder levels, each registered; the width holds the exact sum of eight words
  // The first level adds the south and north tiles of one column (t and t + TILES/2), whose pins
  // face each other across the spine. Pairs of neighbouring tiles in one row put a 300 um wire
  // and a 67-bit adder in one cycle, 319 ps short at SS after global route.
  logic [3:0][SUM_WIDTH-1:0] level1;
  logic [1:0][SUM_WIDTH-1:0] level2;
  logic [2:0]                valid_q;
  logic [2:0][1:0]           ctx_q;
  logic [2:0][1:0]           sel_q;
  logic [2:0]                fault_q;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++)
      level1[pair] <= SUM_WIDTH'($signed(red_data[pair])) + SUM_WIDTH'($signed(red_data[pair+TILES/2]));
    for (int pair = 0; pair < 2; pair++)
      level2[pair] <= level1[2*pair] + level1[2*pair+1];
    sum_data <= level2[0] + level2[1];
  end

  always_ff @(posedge clk) begin
    ctx_q[0]   <= red_ctx[0];
    sel_q[0]   <= red_sel[0];
    fault_q[0] <= |(red_fault & red_valid);
    for (int level = 1; level < 3; level++) begin
      ctx_q[level]   <= ctx_q[level-1];
      sel_q[level]   <= sel_q[level-1];
      fault_q[level] <= fault_q[level-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[1:0], red_valid[0]};
  end

  assign sum_valid = valid_q[2];
  assign sum_ctx   = ctx_q[2];
  assign sum_sel   = sel_q[2];
  assign sum_fault = fault_q[2];

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  // every tile sends its partial sums of one context in the same cycles
  always @(posedge clk) begin
    if (rst_n && reset_cycles == 4) begin
      for (int tile = 1; tile < TILES; tile++) begin
        assert (red_valid[tile] == red_valid[0]);
        assert (!red_valid[0] || (red_ctx[tile] == red_ctx[0] && red_sel[tile] == red_sel[0]));
      end
    end
  end
`endif

endmodule
