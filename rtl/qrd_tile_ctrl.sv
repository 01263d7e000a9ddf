module qrd_tile_ctrl #(
  parameter int BANDS    = 48,
  parameter int CONTEXTS = 3,
  parameter int SLOTS    = (BANDS + 7) / 8
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [2:0]           tile_id,

  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_kind,
  input  logic [1:0]           cmd_ctx,
  input  logic [5:0]           cmd_step,
  input  logic                 cmd_warm,

  // tile constants
  output logic [SLOTS*6-1:0]   column,
  output logic [SLOTS-1:0]     column_own,
  output logic [SLOTS*8-1:0]   base,
  output logic [2:0]           last_slot,

  // circular vectoring, decoded straight from the command register
  output logic                 vector_valid,
  output logic [1:0]           vector_ctx,
  output logic [5:0]           vector_row,

  // fixed-offset lane operation of the next cycle
  output logic                 fixed_lane_valid,
  output logic                 fixed_lane_recip,
  output logic [1:0]           fixed_lane_ctx,
  output logic [5:0]           fixed_lane_row,
  output logic                 fixed_lane_skip,

  // fixed-offset multiplier operation of the next cycle
  output logic                 fixed_mult_valid,
  output logic                 fixed_mult_second,
  output logic [1:0]           fixed_mult_ctx,
  output logic [5:0]           fixed_mult_row,

  output logic                 load_valid,
  output logic [1:0]           load_ctx,
  output logic                 init_valid,
  output logic                 reduce_valid,
  output logic [1:0]           reduce_ctx,

  output logic                 row_read_valid,
  output logic [1:0]           row_read_ctx,
  output logic [5:0]           row_read_row
);

  localparam logic [1:0] KIND_INIT   = 2'd0;
  localparam logic [1:0] KIND_LOAD   = 2'd1;
  localparam logic [1:0] KIND_STEP   = 2'd2;
  localparam logic [1:0] KIND_REDUCE = 2'd3;

  localparam int          ROWS      = BANDS;
  localparam logic [4:0]  SCALE_CNT = 5'd2;
  localparam logic [4:0]  RECIP_CNT = 5'd17;

  // tile constants, static once tile_id has been captured
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      column[i*6 +: 6]  <= 6'(tile_id) + 6'(8 * i);
      column_own[i]     <= (int'(tile_id) + 8 * i) < ROWS;
      base[i*8 +: 8]    <= 8'(i * (int'(tile_id) + 1) + 4 * i * (i - 1));
    end
    last_slot <= 3'((ROWS - 1 - int'(tile_id)) / 8);
  end

  // command decode
  logic       is_step;
  logic [5:0] step_hyp;
  logic [5:0] step_scale;
  logic       hyp_due;
  logic       scale_due;

  assign is_step    = cmd_valid && cmd_kind == KIND_STEP;
  assign step_hyp   = cmd_step - 6'd1;
  assign step_scale = cmd_step - 6'd2;

  assign vector_valid = is_step && int'(cmd_step) < ROWS && cmd_step[2:0] == tile_id;
  assign vector_ctx   = cmd_ctx;
  assign vector_row   = cmd_step;

  assign hyp_due   = is_step && cmd_step >= 6'd1 && int'(cmd_step) <= ROWS && step_hyp[2:0] == tile_id;
  assign scale_due = is_step && cmd_step >= 6'd2 && int'(cmd_step) <= ROWS + 1 && step_scale[2:0] == tile_id;

  assign load_valid   = cmd_valid && cmd_kind == KIND_LOAD;
  assign load_ctx     = cmd_ctx;
  assign init_valid   = cmd_valid && cmd_kind == KIND_INIT;
  assign reduce_valid = cmd_valid && cmd_kind == KIND_REDUCE;
  assign reduce_ctx   = cmd_ctx;

  assign row_read_valid = load_valid || (is_step && int'(cmd_step) + 1 < ROWS);
  assign row_read_ctx   = cmd_ctx;
  assign row_read_row   = load_valid ? 6'd0 : cmd_step + 6'd1;

  // warm flags
  logic [CONTEXTS-1:0] warm;

  always_ff @(posedge clk) begin
    if (!reset_n)
      warm <= '0;
    else if (load_valid)
      warm[cmd_ctx] <= cmd_warm;
  end

  // step offset counters
  logic [4:0]          offset     [CONTEXTS];
  logic [CONTEXTS-1:0] running;
  logic [CONTEXTS-1:0] recip_due;
  logic [CONTEXTS-1:0] scale_pending;
  logic [5:0]          row_hyp    [CONTEXTS];
  logic [5:0]          row_scale  [CONTEXTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!reset_n) begin
        running[c]       <= 1'b0;
        recip_due[c]     <= 1'b0;
        scale_pending[c] <= 1'b0;
        offset[c]        <= '0;
      end else if (is_step && int'(cmd_ctx) == c) begin
        running[c]       <= 1'b1;
        recip_due[c]     <= hyp_due;
        scale_pending[c] <= scale_due;
        offset[c]        <= '0;
      end else if (running[c]) begin
        offset[c] <= offset[c] + 5'd1;
        if (offset[c] == RECIP_CNT)
          running[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_step) begin
      row_hyp[cmd_ctx]   <= step_hyp;
      row_scale[cmd_ctx] <= step_scale;
    end
  end

  // fixed-offset issue registers
  logic                next_recip_hit;
  logic [1:0]          next_recip_ctx;
  logic                next_scale_hit;
  logic                next_scale_second;
  logic [1:0]          next_scale_ctx;
  logic [CONTEXTS-1:0] recip_hits;
  logic [CONTEXTS-1:0] scale_hits;

  always_comb begin
    next_recip_hit    = 1'b0;
    next_recip_ctx    = '0;
    next_scale_hit    = 1'b0;
    next_scale_second = 1'b0;
    next_scale_ctx    = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      recip_hits[c] = running[c] && recip_due[c] && offset[c] == RECIP_CNT;
      scale_hits[c] = running[c] && scale_pending[c] && (offset[c] == SCALE_CNT || offset[c] == SCALE_CNT + 5'd1);
      if (recip_hits[c]) begin
        next_recip_hit = 1'b1;
        next_recip_ctx = 2'(c);
      end
      if (scale_hits[c]) begin
        next_scale_hit    = 1'b1;
        next_scale_second = offset[c] != SCALE_CNT;
        next_scale_ctx    = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fixed_lane_valid <= 1'b0;
      fixed_mult_valid <= 1'b0;
    end else begin
      fixed_lane_valid <= hyp_due || next_recip_hit;
      fixed_mult_valid <= next_scale_hit;
    end
  end

  always_ff @(posedge clk) begin
    fixed_lane_recip  <= !hyp_due;
    fixed_lane_ctx    <= hyp_due ? cmd_ctx : next_recip_ctx;
    fixed_lane_row    <= hyp_due ? step_hyp : row_hyp[next_recip_ctx];
    fixed_lane_skip   <= warm[cmd_ctx];
    fixed_mult_second <= next_scale_second;
    fixed_mult_ctx    <= next_scale_ctx;
    fixed_mult_row    <= row_scale[next_scale_ctx];
  end

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= reset_n ? 0 : reset_cycles + 1;
  end

  // the three contexts' fixed offsets are distinct modulo the step length
  always @(posedge clk) begin
    if (reset_n && reset_cycles == 4) begin
      assert (!(hyp_due && next_recip_hit));
      assert ((recip_hits & (recip_hits - 1'b1)) == '0);
      assert ((scale_hits & (scale_hits - 1'b1)) == '0);
    end
  end
`endif

endmodule
