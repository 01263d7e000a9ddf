module qrd_tile_queue #(
  parameter int LANE_DEPTH  = 2,
  parameter int MULT_DEPTH  = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [2:0]           tile_id,
  input  logic [2:0]           last_slot,

  input  logic                 bci_valid,
  input  logic [1:0]           bci_kind,
  input  logic [1:0]           bci_ctx,
  input  logic [5:0]           bci_row,
  input  logic [71:0]          bci_data,

  input  logic                 lane_busy,
  input  logic                 mult_busy,

  output logic                 lane_valid,
  output logic                 lane_hyp,
  output logic [1:0]           lane_ctx,
  output logic [2:0]           lane_slot,
  output logic [5:0]           lane_row,
  output logic [23:0]          lane_dirs,
  output logic [4:0]           lane_shift,
  output logic                 lane_skip,

  output logic                 mult_valid,
  output logic [2:0]           mult_op,
  output logic [1:0]           mult_ctx,
  output logic [2:0]           mult_slot,
  output logic [5:0]           mult_row,
  output logic [35:0]          mult_z,
  output logic [35:0]          mult_w,

  output logic                 fault_valid,
  output logic [1:0]           fault_ctx
);

  localparam logic [2:0] MULT_FWD_B  = 3'd0;
  localparam logic [2:0] MULT_FWD_C  = 3'd1;
  localparam logic [2:0] MULT_ACC_WZ = 3'd4;

  // first own column after the broadcast row: column t + 8i follows row 8a + b from slot a, or a + 1 if b >= t
  logic [3:0] first_wide;
  logic [2:0] first_slot;
  logic       has_columns;

  assign first_wide  = {1'b0, bci_row[5:3]} + {3'd0, bci_row[2:0] >= tile_id};
  assign first_slot  = first_wide[2:0];
  assign has_columns = first_wide <= {1'b0, last_slot};

  // broadcast decode
  logic lane_event;
  logic mult_event;
  logic mult_diagonal;

  assign lane_event    = bci_valid && !bci_kind[1] && has_columns;
  assign mult_diagonal = bci_row[2:0] == tile_id;
  assign mult_event    = bci_valid && bci_kind == 2'd2 && (has_columns || mult_diagonal);

  assign fault_valid = bci_valid && bci_kind == 2'd1 && bci_data[30];
  assign fault_ctx   = bci_ctx;

  // lane work

  typedef struct packed {
    logic        hyp;
    logic [1:0]  ctx;
    logic [5:0]  row;
    logic [23:0] dirs;
    logic [4:0]  shift;
    logic        skip;
    logic [2:0]  slot;
  } lane_work_t;

  lane_work_t lane_arrival;
  lane_work_t lane_head;
  lane_work_t lane_fifo_head;
  lane_work_t lane_offer;
  logic       lane_head_valid;
  logic       lane_fifo_empty;
  logic       lane_push;
  logic       lane_pop;
  logic       lane_offered;
  logic       lane_fire;
  logic       lane_last;

  assign lane_arrival.hyp   = bci_kind[0];
  assign lane_arrival.ctx   = bci_ctx;
  assign lane_arrival.row   = bci_row;
  assign lane_arrival.dirs  = bci_data[23:0];
  assign lane_arrival.shift = bci_data[28:24];
  assign lane_arrival.skip  = bci_kind[0] && bci_data[29];
  assign lane_arrival.slot  = first_slot;

  // an empty queue hands a new broadcast straight to the lane, so its first column meets the recurrence
  assign lane_offer   = lane_head_valid ? lane_head : lane_arrival;
  assign lane_offered = lane_head_valid || lane_event;
  assign lane_fire    = lane_offered && !lane_busy;
  assign lane_last    = lane_offer.slot == last_slot;

  assign lane_push = lane_event && lane_head_valid && !(lane_fire && lane_last && lane_fifo_empty);
  assign lane_pop  = lane_head_valid && lane_fire && lane_last && !lane_fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_head_valid <= 1'b0;
    end else if (lane_fire && lane_last) begin
      if (lane_head_valid)
        lane_head_valid <= !lane_fifo_empty || lane_event;
      else
        lane_head_valid <= 1'b0;
    end else begin
      lane_head_valid <= lane_offered;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_fire && lane_last) begin
      lane_head <= lane_fifo_empty ? lane_arrival : lane_fifo_head;
    end else begin
      lane_head <= lane_offer;
      if (lane_fire)
        lane_head.slot <= lane_offer.slot + 3'd1;
    end
  end

  qrd_tile_fifo #(
    .WIDTH ($bits(lane_work_t)),
    .DEPTH (LANE_DEPTH)
  ) u_lane_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (lane_push),
    .push_data (lane_arrival),
    .pop       (lane_pop),
    .head      (lane_fifo_head),
    .empty     (lane_fifo_empty)
  );

  assign lane_valid = lane_fire;
  assign lane_hyp   = lane_offer.hyp;
  assign lane_ctx   = lane_offer.ctx;
  assign lane_slot  = lane_offer.slot;
  assign lane_row   = lane_offer.row;
  assign lane_dirs  = lane_offer.dirs;
  assign lane_shift = lane_offer.shift;
  assign lane_skip  = lane_offer.skip;

  // multiplier work: the three accumulations of the diagonal, then b and c of each column

  typedef struct packed {
    logic [1:0]  ctx;
    logic [5:0]  row;
    logic [35:0] z;
    logic [35:0] w;
    logic [1:0]  acc;
    logic        columns;
    logic [2:0]  slot;
    logic        second;
  } mult_work_t;

  mult_work_t mult_arrival;
  mult_work_t mult_head;
  mult_work_t mult_fifo_head;
  mult_work_t mult_offer;
  mult_work_t mult_advance;
  logic       mult_head_valid;
  logic       mult_fifo_empty;
  logic       mult_push;
  logic       mult_pop;
  logic       mult_offered;
  logic       mult_fire;
  logic       mult_last;

  assign mult_arrival.ctx     = bci_ctx;
  assign mult_arrival.row     = bci_row;
  assign mult_arrival.z       = bci_data[35:0];
  assign mult_arrival.w       = bci_data[71:36];
  assign mult_arrival.acc     = mult_diagonal ? 2'd0 : 2'd3;
  assign mult_arrival.columns = has_columns;
  assign mult_arrival.slot    = first_slot;
  assign mult_arrival.second  = 1'b0;

  assign mult_offer   = mult_head_valid ? mult_head : mult_arrival;
  assign mult_offered = mult_head_valid || mult_event;
  assign mult_fire    = mult_offered && !mult_busy;

  always_comb begin
    mult_advance = mult_offer;
    if (mult_offer.acc != 2'd3) begin
      mult_advance.acc = mult_offer.acc + 2'd1;
      mult_last        = mult_offer.acc == 2'd2 && !mult_offer.columns;
    end else begin
      mult_advance.second = !mult_offer.second;
      if (mult_offer.second)
        mult_advance.slot = mult_offer.slot + 3'd1;
      mult_last = mult_offer.second && mult_offer.slot == last_slot;
    end
  end

  assign mult_push = mult_event && mult_head_valid && !(mult_fire && mult_last && mult_fifo_empty);
  assign mult_pop  = mult_head_valid && mult_fire && mult_last && !mult_fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mult_head_valid <= 1'b0;
    end else if (mult_fire && mult_last) begin
      if (mult_head_valid)
        mult_head_valid <= !mult_fifo_empty || mult_event;
      else
        mult_head_valid <= 1'b0;
    end else begin
      mult_head_valid <= mult_offered;
    end
  end

  always_ff @(posedge clk) begin
    if (mult_fire && mult_last)
      mult_head <= mult_fifo_empty ? mult_arrival : mult_fifo_head;
    else if (mult_fire)
      mult_head <= mult_advance;
    else
      mult_head <= mult_offer;
  end

  qrd_tile_fifo #(
    .WIDTH ($bits(mult_work_t)),
    .DEPTH (MULT_DEPTH)
  ) u_mult_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (mult_push),
    .push_data (mult_arrival),
    .pop       (mult_pop),
    .head      (mult_fifo_head),
    .empty     (mult_fifo_empty)
  );

  assign mult_valid = mult_fire;
  assign mult_op    = mult_offer.acc != 2'd3 ? MULT_ACC_WZ + 3'(mult_offer.acc)
                    : mult_offer.second ? MULT_FWD_C : MULT_FWD_B;
  assign mult_ctx   = mult_offer.ctx;
  assign mult_slot  = mult_offer.slot;
  assign mult_row   = mult_offer.row;
  assign mult_z     = mult_offer.z;
  assign mult_w     = mult_offer.w;

  // an idle head implies an empty fifo
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (lane_head_valid || lane_fifo_empty);
      assert (mult_head_valid || mult_fifo_empty);
    end
  end

endmodule
