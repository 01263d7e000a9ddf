module qrd_scheduler #(
  parameter int BANDS       = 48,
  parameter int CONTEXTS    = 3,
  parameter int SLOT_CYCLES = 960,
  parameter int STEP_CYCLES = 45,
  parameter int INIT_CYCLES = 272
) (
  input  logic       clk,
  input  logic       rst_n,

  output logic       slot_boundary,
  input  logic       start_request,
  input  logic       pixel_staged,
  input  logic       pixel_warm,
  input  logic [2:0] queue_occupancy,
  input  logic       result_push,

  output logic       pixel_start,
  output logic [1:0] start_ctx,
  output logic       context_load,
  output logic [1:0] context_id,
  output logic       restart,
  output logic       factor_ready,
  output logic       init_operand,

  output logic       cmd_valid,
  output logic [1:0] cmd_kind,
  output logic [1:0] cmd_ctx,
  output logic [5:0] cmd_step,
  output logic       cmd_warm
);

  localparam logic [1:0] KIND_INIT   = 2'd0;
  localparam logic [1:0] KIND_LOAD   = 2'd1;
  localparam logic [1:0] KIND_STEP   = 2'd2;
  localparam logic [1:0] KIND_REDUCE = 2'd3;

  // step codes: 0 LOAD, 1 to N+2 steps 0 to N+1, N+3 REDUCE, N+4 drain
  localparam int CODE_REDUCE = BANDS + 3;
  localparam int CODE_LAST   = BANDS + 4;
  localparam int QUEUE_DEPTH = 4;

  // slot counter
  logic [$clog2(SLOT_CYCLES)-1:0] slot_count;
  logic [1:0]                     slot_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_ctx   <= '0;
    end else if (slot_count == $bits(slot_count)'(SLOT_CYCLES - 1)) begin
      slot_count <= '0;
      slot_ctx   <= slot_ctx == 2'(CONTEXTS - 1) ? '0 : slot_ctx + 1'b1;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  assign slot_boundary = slot_count == '0;

  // start and factor initialization
  logic                           start_pending;
  logic                           init_busy;
  logic [$clog2(INIT_CYCLES)-1:0] init_count;
  logic                           init_issue;
  logic [2:0]                     in_flight;
  logic [CONTEXTS-1:0]            active;

  assign init_issue = start_pending && !init_busy && active == '0 && in_flight == '0 && !slot_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      init_busy     <= 1'b0;
      init_count    <= '0;
      factor_ready  <= 1'b0;
      restart       <= 1'b0;
    end else begin
      restart <= 1'b0;
      if (start_request)
        start_pending <= 1'b1;
      else if (init_issue)
        start_pending <= 1'b0;
      if (init_issue) begin
        init_busy    <= 1'b1;
        init_count   <= '0;
        factor_ready <= 1'b0;
      end else if (init_busy) begin
        init_count <= init_count + 1'b1;
        if (init_count == $bits(init_count)'(INIT_CYCLES - 1)) begin
          init_busy    <= 1'b0;
          factor_ready <= 1'b1;
          restart      <= 1'b1;
        end
      end
    end
  end

  // pixel admission
  logic room;

  assign room        = 4'(in_flight) + 4'(queue_occupancy) < 4'(QUEUE_DEPTH);
  assign pixel_start = slot_boundary && pixel_staged && factor_ready && !start_pending && !start_request
                       && room && !active[slot_ctx];
  assign start_ctx   = slot_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + 3'(pixel_start) - 3'(result_push);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      context_load <= 1'b0;
    else
      context_load <= pixel_start;
    context_id <= slot_ctx;
  end

  // context steps
  logic [CONTEXTS-1:0][5:0] step_code;
  logic [CONTEXTS-1:0][5:0] offset;
  logic [CONTEXTS-1:0]      warm;
  logic [CONTEXTS-1:0]      issue;

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (!rst_n) begin
        active[ctx] <= 1'b0;
      end else if (pixel_start && slot_ctx == 2'(ctx)) begin
        active[ctx]    <= 1'b1;
        step_code[ctx] <= '0;
        offset[ctx]    <= 6'd1;
        warm[ctx]      <= pixel_warm;
      end else if (active[ctx]) begin
        if (offset[ctx] == 6'(STEP_CYCLES - 1)) begin
          offset[ctx]    <= '0;
          step_code[ctx] <= step_code[ctx] + 1'b1;
          if (step_code[ctx] == 6'(CODE_LAST))
            active[ctx] <= 1'b0;
        end else begin
          offset[ctx] <= offset[ctx] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      issue[ctx] = active[ctx] && offset[ctx] == '0 && step_code[ctx] <= 6'(CODE_REDUCE);
  end

  // commands, two register stages to the tiles
  logic       next_valid;
  logic [1:0] next_kind;
  logic [1:0] next_ctx;
  logic [5:0] next_step;
  logic       next_warm;

  always_comb begin
    next_valid = 1'b0;
    next_kind  = KIND_INIT;
    next_ctx   = '0;
    next_step  = '0;
    next_warm  = 1'b0;
    if (init_issue) begin
      next_valid = 1'b1;
    end else if (pixel_start) begin
      next_valid = 1'b1;
      next_kind  = KIND_LOAD;
      next_ctx   = slot_ctx;
      next_warm  = pixel_warm;
    end else begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (issue[ctx]) begin
          next_valid = 1'b1;
          next_kind  = step_code[ctx] == 6'(CODE_REDUCE) ? KIND_REDUCE : KIND_STEP;
          next_ctx   = 2'(ctx);
          next_step  = step_code[ctx] - 1'b1;
          next_warm  = warm[ctx];
        end
      end
    end
  end

  assign init_operand = init_issue;

  logic       stage_valid;
  logic [1:0] stage_kind;
  logic [1:0] stage_ctx;
  logic [5:0] stage_step;
  logic       stage_warm;

  always_ff @(posedge clk) begin
    stage_kind <= next_kind;
    stage_ctx  <= next_ctx;
    stage_step <= next_step;
    stage_warm <= next_warm;
    cmd_kind   <= stage_kind;
    cmd_ctx    <= stage_ctx;
    cmd_step   <= stage_step;
    cmd_warm   <= stage_warm;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      cmd_valid   <= 1'b0;
    end else begin
      stage_valid <= next_valid;
      cmd_valid   <= stage_valid;
    end
  end

  // contexts start 15 cycles apart modulo a step, so their commands never meet
  logic [CONTEXTS+1:0] sources;

  assign sources = {init_issue, pixel_start, issue};

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 4) begin
      assert ((sources & (sources - 1'b1)) == '0);
      assert (!(slot_boundary && pixel_staged && factor_ready && !start_pending && room && active[slot_ctx]));
      assert (4'(in_flight) + 4'(queue_occupancy) <= 4'(QUEUE_DEPTH));
    end
  end
`endif

endmodule
