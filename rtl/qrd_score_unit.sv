module qrd_score_unit #(
  parameter int CONTEXTS  = 3,
  parameter int SUM_WIDTH = 67
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 context_load,
  input  logic [1:0]           context_id,
  input  logic [15:0]          context_tau,
  input  logic [11:0]          context_index,
  input  logic                 context_warm,
  input  logic                 restart,

  input  logic                 sum_valid,
  input  logic [1:0]           sum_ctx,
  input  logic [1:0]           sum_sel,
  input  logic [SUM_WIDTH-1:0] sum_data,
  input  logic                 sum_fault,

  output logic                 result_valid,
  output logic [63:0]          result_data,
  output logic                 degraded
);

  localparam int W = SUM_WIDTH;

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SQUARE  = 3'd1;
  localparam logic [2:0] NORMS   = 3'd2;
  localparam logic [2:0] SCALE   = 3'd3;
  localparam logic [2:0] DECIDE  = 3'd4;

  // per-context pixel data, taken at the pixel's load
  logic [CONTEXTS-1:0][15:0] tau;
  logic [CONTEXTS-1:0][11:0] index;
  logic [CONTEXTS-1:0]       warm;

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (context_load && context_id == 2'(ctx)) begin
        tau[ctx]   <= context_tau;
        index[ctx] <= context_index;
        warm[ctx]  <= context_warm;
      end
    end
  end

  // everything below runs on the gated clock
  logic [2:0] state;
  logic [2:0] received;
  logic       gated_clk;

  qrd_clock_gate u_gate (
    .clk          (clk),
    .enable       (sum_valid || &received || state != IDLE),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  // sums of the pixel
  logic [W-1:0] sum_wz;
  logic [W-1:0] sum_zz;
  logic [W-1:0] sum_ww;
  logic         fault;
  logic [1:0]   ctx;

  // sequential multiplier, one multiplier bit a cycle
  logic [2*W+15:0] product;
  logic [2*W-1:0]  multiplicand;
  logic [2*W-1:0]  square;
  logic [6:0]      count;
  logic [W:0]      short_sum;
  logic [2*W:0]    long_sum;
  logic            negative;

  function automatic logic [W-1:0] magnitude(input logic [W-1:0] value);
    return value[W-1] ? W'(-value) : value;
  endfunction

  function automatic logic [15:0] saturate(input logic [W-1:0] value);
    logic [W-1:0] shifted;
    shifted = W'($signed(value) >>> 8);
    if (!shifted[W-1] && shifted[W-2:15] != '0)
      return 16'h7fff;
    if (shifted[W-1] && shifted[W-2:15] != '1)
      return 16'h8000;
    return shifted[15:0];
  endfunction

  assign short_sum = {1'b0, product[2*W-1:W]} + (product[0] ? {1'b0, multiplicand[W-1:0]} : '0);
  assign long_sum  = {1'b0, product[2*W+15:16]} + (product[0] ? {1'b0, multiplicand} : '0);
  assign negative  = sum_ww[W-1] ^ sum_zz[W-1];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      received <= '0;
    end else begin
      if (sum_valid) begin
        received[sum_sel] <= 1'b1;
        ctx               <= sum_ctx;
        case (sum_sel)
          2'd0:    sum_wz <= sum_data;
          2'd1:    sum_zz <= sum_data;
          default: sum_ww <= sum_data;
        endcase
        if (received == '0)
          fault <= sum_fault;
        else
          fault <= fault | sum_fault;
      end
      case (state)
        IDLE: begin
          if (&received) begin
            received     <= '0;
            state        <= SQUARE;
            count        <= '0;
            product      <= (2*W+16)'(magnitude(sum_wz));
            multiplicand <= (2*W)'(magnitude(sum_wz));
          end
        end
        SQUARE, NORMS: begin
          product[2*W-1:0] <= {short_sum, product[W-1:1]};
          count            <= count + 1'b1;
          if (count == 7'(W - 1)) begin
            count <= '0;
            if (state == SQUARE) begin
              square       <= {short_sum, product[W-1:1]};
              product      <= (2*W+16)'(magnitude(sum_zz));
              multiplicand <= (2*W)'(magnitude(sum_ww));
              state        <= NORMS;
            end else begin
              product      <= (2*W+16)'(tau[ctx]);
              multiplicand <= {short_sum, product[W-1:1]};
              state        <= SCALE;
            end
          end
        end
        SCALE: begin
          product <= {long_sum, product[15:1]};
          count   <= count + 1'b1;
          if (count == 7'd15)
            state <= DECIDE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // result beat
  logic target;

  assign target = negative || {square, 16'd0} >= product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data  <= '0;
      degraded     <= 1'b0;
    end else begin
      result_valid <= state == DECIDE;
      if (state == DECIDE) begin
        result_data <= {target, fault, degraded | fault, warm[ctx], index[ctx],
                        saturate(sum_wz), saturate(sum_zz), saturate(sum_ww)};
        degraded    <= degraded | fault;
      end else if (restart) begin
        degraded <= 1'b0;
      end
    end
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
      assert (!sum_valid || (!received[sum_sel] && (received == '0 || sum_ctx == ctx)));
  end
`endif

endmodule
