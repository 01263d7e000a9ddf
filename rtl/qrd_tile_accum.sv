module qrd_tile_accum #(
  parameter int CONTEXTS = 3
) (
  input  logic        clk,
  input  logic        accum_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        clear_valid,
  input  logic [1:0]  clear_ctx,
  input  logic        fault_valid,
  input  logic [1:0]  fault_ctx,
  input  logic        add_valid,
  input  logic [1:0]  add_ctx,
  input  logic [1:0]  add_sel,
  input  logic [63:0] add_data,
  input  logic        reduce_valid,
  input  logic [1:0]  reduce_ctx,

  output logic        clock_enable,

  output logic        red_valid,
  output logic [1:0]  red_ctx,
  output logic [1:0]  red_sel,
  output logic [63:0] red_data,
  output logic        red_fault
);

  wire  [CONTEXTS*3*64-1:0]       sum;
  logic [CONTEXTS-1:0]            fault;

  assign clock_enable = clear_valid || fault_valid;

  // adder operands, registered so that the selection and the 64-bit add take a cycle each; two products for
  // one sum are a step apart, so the sum read here is never one still in the adder
  logic        operand_valid;
  logic [1:0]  operand_ctx;
  logic [1:0]  operand_sel;
  logic [63:0] operand_sum;
  logic [63:0] operand_data;
  logic [63:0] addend;
  logic        operand_clk;

  always_comb begin
    addend = '0;
    for (int c = 0; c < CONTEXTS; c++)
      for (int k = 0; k < 3; k++)
        if (int'(add_ctx) == c && int'(add_sel) == k)
          addend = sum[(3 * c + k) * 64 +: 64];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= add_valid;
  end

  qrd_clock_gate u_operand_gate (
    .clk          (clk),
    .enable       (add_valid),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_ctx  <= add_ctx;
    operand_sel  <= add_sel;
    operand_sum  <= addend;
    operand_data <= add_data;
  end

  // one adder shared by all nine sums
  logic [63:0] total;

  assign total = operand_sum + operand_data;

  // one clock gate a sum; a load clears its context while another context may be adding
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        clear;
    logic [63:0] next;

    assign clear = clear_valid && int'(clear_ctx) == c;
    assign next  = clear ? '0 : total;

    for (genvar k = 0; k < 3; k++) begin : g_sum
      logic        sum_write;
      logic        sum_clk;
      logic [63:0] stored;

      assign sum_write = clear || (operand_valid && int'(operand_ctx) == c && int'(operand_sel) == k);

      qrd_clock_gate u_sum_gate (
        .clk          (clk),
        .enable       (sum_write),
        .reset_active (!reset_n),
        .scan_en      (scan_en),
        .gated_clk    (sum_clk)
      );

      always_ff @(posedge sum_clk) stored <= next;

      assign sum[(3 * c + k) * 64 +: 64] = stored;
    end
  end

  // fault bits
  always_ff @(posedge accum_clk) begin
    if (!reset_n)
      fault <= '0;
    else
      for (int c = 0; c < CONTEXTS; c++) begin
        if (fault_valid && int'(fault_ctx) == c)
          fault[c] <= 1'b1;
        else if (clear_valid && int'(clear_ctx) == c)
          fault[c] <= 1'b0;
      end
  end

  // reduction beats
  logic       reduce_busy;
  logic [1:0] reduce_sel;
  logic [1:0] reduce_hold;
  logic       beat_valid;
  logic [1:0] beat_ctx;
  logic [1:0] beat_sel;

  assign beat_valid = reduce_valid || reduce_busy;
  assign beat_ctx   = reduce_busy ? reduce_hold : reduce_ctx;
  assign beat_sel   = reduce_busy ? reduce_sel : 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reduce_busy <= 1'b0;
      reduce_sel  <= '0;
    end else if (reduce_valid && !reduce_busy) begin
      reduce_busy <= 1'b1;
      reduce_sel  <= 2'd1;
    end else if (reduce_busy) begin
      reduce_busy <= reduce_sel != 2'd2;
      reduce_sel  <= reduce_sel + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_valid && !reduce_busy)
      reduce_hold <= reduce_ctx;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      red_valid <= 1'b0;
      red_fault <= 1'b0;
      red_ctx   <= '0;
      red_sel   <= '0;
    end else begin
      red_valid <= beat_valid;
      red_fault <= beat_valid && fault[beat_ctx];
      red_ctx   <= beat_ctx;
      red_sel   <= beat_sel;
    end
  end

  always_ff @(posedge clk) begin
    red_data <= beat_valid ? sum[(3 * int'(beat_ctx) + int'(beat_sel)) * 64 +: 64] : '0;
  end

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= reset_n ? 0 : reset_cycles + 1;
  end

  always @(posedge clk) begin
    if (reset_n && reset_cycles == 4) begin
      assert (!(reduce_valid && reduce_busy));
      assert (!(add_valid && operand_valid && add_ctx == operand_ctx && add_sel == operand_sel));
      assert (!(clear_valid && operand_valid && clear_ctx == operand_ctx));
    end
  end
`endif

endmodule
