module qrd_operand_rotator #(
  parameter int BANDS = 48,
  parameter int TILES = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [BANDS-1:0][15:0]            signature,
  input  logic [31:0]                       initial_diagonal,
  input  logic                              init_operand,

  input  logic [(BANDS+7)/8-1:0][127:0]     window_read_data,
  input  logic                              read_capture,
  input  logic [2:0]                        read_slot,
  input  logic                              read_zero,
  input  logic                              signature_capture,
  input  logic [2:0]                        signature_slot,
  input  logic [127:0]                      pixel_slice,
  input  logic                              rotate_valid,
  input  logic [1:0]                        rotate_sel,
  input  logic [2:0]                        rotate_slot,
  input  logic [1:0]                        rotate_ctx,

  output logic [TILES-1:0]                  opi_valid,
  output logic [TILES-1:0][1:0]             opi_ctx,
  output logic [TILES-1:0][1:0]             opi_sel,
  output logic [TILES-1:0][2:0]             opi_slot,
  output logic [TILES-1:0][35:0]            opi_data
);

  localparam int SLOTS = (BANDS + 7) / 8;

  localparam logic [1:0] SEL_X  = 2'd0;
  localparam logic [1:0] SEL_Y  = 2'd1;
  localparam logic [1:0] SEL_D0 = 2'd3;

  // leaving pixel and signature slices
  logic [7:0][15:0]         leaving;
  logic [7:0][15:0]         signature_part;
  logic [128*SLOTS-1:0]     signature_padded;

  assign signature_padded = (128*SLOTS)'(signature);

  always_ff @(posedge clk) begin
    if (read_capture)
      leaving <= read_zero ? '0 : window_read_data[read_slot];
    if (signature_capture)
      signature_part <= signature_padded[128*signature_slot +: 128];
  end

  // operand selection
  logic [7:0][15:0]        selected;
  logic [TILES-1:0]        stage_valid;
  logic [1:0]              stage_ctx;
  logic [1:0]              stage_sel;
  logic [2:0]              stage_slot;
  logic [TILES-1:0][35:0]  stage_data;

  always_comb begin
    case (rotate_sel)
      SEL_X:   selected = pixel_slice;
      SEL_Y:   selected = leaving;
      default: selected = signature_part;
    endcase
  end

  // band counts enter the lane as p << 12
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (init_operand)
        stage_data[tile] <= {{4{initial_diagonal[31]}}, initial_diagonal};
      else
        stage_data[tile] <= {8'd0, selected[tile], 12'd0};
    end
    if (init_operand) begin
      stage_ctx  <= '0;
      stage_sel  <= SEL_D0;
      stage_slot <= '0;
    end else begin
      stage_ctx  <= rotate_ctx;
      stage_sel  <= rotate_sel;
      stage_slot <= rotate_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!rst_n)
        stage_valid[tile] <= 1'b0;
      else
        stage_valid[tile] <= init_operand | (rotate_valid && 8 * int'(rotate_slot) + tile < BANDS);
    end
  end

  // tile port registers
  always_ff @(posedge clk) begin
    opi_data <= stage_data;
    for (int tile = 0; tile < TILES; tile++) begin
      opi_ctx[tile]  <= stage_ctx;
      opi_sel[tile]  <= stage_sel;
      opi_slot[tile] <= stage_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      opi_valid <= '0;
    else
      opi_valid <= stage_valid;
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
      assert (!(init_operand && rotate_valid));
  end
`endif

endmodule
