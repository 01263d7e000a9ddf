module qrd_tile #(
  parameter int BANDS    = 48,
  parameter int CONTEXTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [1:0]  cmd_ctx,
  input  logic [5:0]  cmd_step,
  input  logic        cmd_warm,

  input  logic        opi_valid,
  input  logic [1:0]  opi_ctx,
  input  logic [1:0]  opi_sel,
  input  logic [2:0]  opi_slot,
  input  logic [35:0] opi_data,

  input  logic        bci_valid,
  input  logic [1:0]  bci_kind,
  input  logic [1:0]  bci_ctx,
  input  logic [5:0]  bci_row,
  input  logic [71:0] bci_data,

  output logic        bco_valid,
  output logic [1:0]  bco_kind,
  output logic [1:0]  bco_ctx,
  output logic [5:0]  bco_row,
  output logic [71:0] bco_data,

  output logic        bank_ce,
  output logic        bank_we,
  output logic [7:0]  bank_addr,
  output logic [31:0] bank_wdata,
  input  logic [31:0] bank_rdata,

  output logic        red_valid,
  output logic [1:0]  red_ctx,
  output logic [1:0]  red_sel,
  output logic [63:0] red_data,
  output logic        fault,

  input  logic        scan_en,
  // scan chains are stitched after synthesis, so test_mode and scan_in have no load in the rtl
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int SLOTS = (BANDS + 7) / 8;
  localparam int TAG_W = 14;

  localparam logic [2:0] LANE_CVEC  = 3'd0;
  localparam logic [2:0] LANE_HVEC  = 3'd1;
  localparam logic [2:0] LANE_CROT  = 3'd2;
  localparam logic [2:0] LANE_HROT  = 3'd3;
  localparam logic [2:0] LANE_RECIP = 3'd4;

  localparam logic [2:0] MULT_FWD_B   = 3'd0;
  localparam logic [2:0] MULT_FWD_C   = 3'd1;
  localparam logic [2:0] MULT_SCALE_Z = 3'd2;
  localparam logic [2:0] MULT_SCALE_W = 3'd3;

  assign scan_out = 2'b00;

  // input registers
  logic        reset_n;
  logic [2:0]  tile_id_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_kind_q;
  logic [1:0]  cmd_ctx_q;
  logic [5:0]  cmd_step_q;
  logic        cmd_warm_q;
  logic        opi_valid_q;
  logic [1:0]  opi_ctx_q;
  logic [1:0]  opi_sel_q;
  logic [2:0]  opi_slot_q;
  logic [35:0] opi_data_q;
  logic        bci_valid_q;
  logic [1:0]  bci_kind_q;
  logic [1:0]  bci_ctx_q;
  logic [5:0]  bci_row_q;
  logic [71:0] bci_data_q;
  logic [31:0] bank_rdata_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid_q <= 1'b0;
      opi_valid_q <= 1'b0;
      bci_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      opi_valid_q <= opi_valid;
      bci_valid_q <= bci_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_id_q    <= tile_id;
    cmd_kind_q   <= cmd_kind;
    cmd_ctx_q    <= cmd_ctx;
    cmd_step_q   <= cmd_step;
    cmd_warm_q   <= cmd_warm;
    opi_ctx_q    <= opi_ctx;
    opi_sel_q    <= opi_sel;
    opi_slot_q   <= opi_slot;
    opi_data_q   <= opi_data;
    bci_kind_q   <= bci_kind;
    bci_ctx_q    <= bci_ctx;
    bci_row_q    <= bci_row;
    bci_data_q   <= bci_data;
    bank_rdata_q <= bank_rdata;
  end

  logic reset_active;

  assign reset_active = !reset_n;

  // command decode and fixed-offset operations
  logic [SLOTS*6-1:0] column;
  logic [SLOTS-1:0]   column_own;
  logic [SLOTS*8-1:0] base;
  logic [2:0]         last_slot;
  logic               vector_valid;
  logic [1:0]         vector_ctx;
  logic [5:0]         vector_row;
  logic               fixed_lane_valid;
  logic               fixed_lane_recip;
  logic [1:0]         fixed_lane_ctx;
  logic [5:0]         fixed_lane_row;
  logic               fixed_lane_skip;
  logic               fixed_mult_valid;
  logic               fixed_mult_second;
  logic [1:0]         fixed_mult_ctx;
  logic [5:0]         fixed_mult_row;
  logic               load_valid;
  logic [1:0]         load_ctx;
  logic               init_valid;
  logic               reduce_valid;
  logic [1:0]         reduce_ctx;
  logic               row_read_valid;
  logic [1:0]         row_read_ctx;
  logic [5:0]         row_read_row;

  qrd_tile_ctrl #(
    .BANDS    (BANDS),
    .CONTEXTS (CONTEXTS),
    .SLOTS    (SLOTS)
  ) u_ctrl (
    .clk               (clk),
    .reset_n           (reset_n),
    .tile_id           (tile_id_q),
    .cmd_valid         (cmd_valid_q),
    .cmd_kind          (cmd_kind_q),
    .cmd_ctx           (cmd_ctx_q),
    .cmd_step          (cmd_step_q),
    .cmd_warm          (cmd_warm_q),
    .column            (column),
    .column_own        (column_own),
    .base              (base),
    .last_slot         (last_slot),
    .vector_valid      (vector_valid),
    .vector_ctx        (vector_ctx),
    .vector_row        (vector_row),
    .fixed_lane_valid  (fixed_lane_valid),
    .fixed_lane_recip  (fixed_lane_recip),
    .fixed_lane_ctx    (fixed_lane_ctx),
    .fixed_lane_row    (fixed_lane_row),
    .fixed_lane_skip   (fixed_lane_skip),
    .fixed_mult_valid  (fixed_mult_valid),
    .fixed_mult_second (fixed_mult_second),
    .fixed_mult_ctx    (fixed_mult_ctx),
    .fixed_mult_row    (fixed_mult_row),
    .load_valid        (load_valid),
    .load_ctx          (load_ctx),
    .init_valid        (init_valid),
    .reduce_valid      (reduce_valid),
    .reduce_ctx        (reduce_ctx),
    .row_read_valid    (row_read_valid),
    .row_read_ctx      (row_read_ctx),
    .row_read_row      (row_read_row)
  );

  // broadcast work queue
  logic        lane_busy;
  logic        queue_lane_valid;
  logic        queue_lane_hyp;
  logic [1:0]  queue_lane_ctx;
  logic [2:0]  queue_lane_slot;
  logic [5:0]  queue_lane_row;
  logic [23:0] queue_lane_dirs;
  logic [4:0]  queue_lane_shift;
  logic        queue_lane_turn;
  logic        queue_lane_skip;
  logic        queue_mult_valid;
  logic [2:0]  queue_mult_op;
  logic [1:0]  queue_mult_ctx;
  logic [2:0]  queue_mult_slot;
  logic [5:0]  queue_mult_row;
  logic [35:0] queue_mult_z;
  logic [35:0] queue_mult_w;
  logic        fault_valid;
  logic [1:0]  fault_ctx;

  assign lane_busy = vector_valid || fixed_lane_valid;

  qrd_tile_queue u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .tile_id    (tile_id_q),
    .last_slot  (last_slot),
    .bci_valid  (bci_valid_q),
    .bci_kind   (bci_kind_q),
    .bci_ctx    (bci_ctx_q),
    .bci_row    (bci_row_q),
    .bci_data   (bci_data_q),
    .lane_busy  (lane_busy),
    .mult_busy  (fixed_mult_valid),
    .lane_valid (queue_lane_valid),
    .lane_hyp   (queue_lane_hyp),
    .lane_ctx   (queue_lane_ctx),
    .lane_slot  (queue_lane_slot),
    .lane_row   (queue_lane_row),
    .lane_dirs  (queue_lane_dirs),
    .lane_shift (queue_lane_shift),
    .lane_turn  (queue_lane_turn),
    .lane_skip  (queue_lane_skip),
    .mult_valid (queue_mult_valid),
    .mult_op    (queue_mult_op),
    .mult_ctx   (queue_mult_ctx),
    .mult_slot  (queue_mult_slot),
    .mult_row   (queue_mult_row),
    .mult_z     (queue_mult_z),
    .mult_w     (queue_mult_w),
    .fault_valid (fault_valid),
    .fault_ctx  (fault_ctx)
  );

  // lane issue: fixed offsets first, then the queue
  logic        lane_issue;
  logic [2:0]  lane_op;
  logic [1:0]  lane_ctx;
  logic [2:0]  lane_slot;
  logic [5:0]  lane_row;
  logic [23:0] lane_dirs;
  logic [4:0]  lane_shift;
  logic        lane_turn;
  logic        lane_skip;

  always_comb begin
    lane_dirs  = '0;
    lane_shift = '0;
    lane_turn  = 1'b0;
    lane_skip  = 1'b0;
    if (vector_valid) begin
      lane_op  = LANE_CVEC;
      lane_ctx = vector_ctx;
      lane_row = vector_row;
    end else if (fixed_lane_valid) begin
      lane_op   = fixed_lane_recip ? LANE_RECIP : LANE_HVEC;
      lane_ctx  = fixed_lane_ctx;
      lane_row  = fixed_lane_row;
      lane_skip = !fixed_lane_recip && fixed_lane_skip;
    end else begin
      lane_op    = queue_lane_hyp ? LANE_HROT : LANE_CROT;
      lane_ctx   = queue_lane_ctx;
      lane_row   = queue_lane_row;
      lane_dirs  = queue_lane_dirs;
      lane_shift = queue_lane_shift;
      lane_turn  = queue_lane_turn;
      lane_skip  = queue_lane_skip;
    end
  end

  assign lane_issue = vector_valid || fixed_lane_valid || queue_lane_valid;
  assign lane_slot  = (vector_valid || fixed_lane_valid) ? lane_row[5:3] : queue_lane_slot;

  // multiplier issue: z and w first, then the queue
  logic        mult_issue;
  logic [2:0]  mult_op;
  logic [1:0]  mult_ctx;
  logic [2:0]  mult_slot;
  logic [5:0]  mult_row;

  assign mult_issue = fixed_mult_valid || queue_mult_valid;
  assign mult_op    = fixed_mult_valid ? (fixed_mult_second ? MULT_SCALE_W : MULT_SCALE_Z) : queue_mult_op;
  assign mult_ctx   = fixed_mult_valid ? fixed_mult_ctx : queue_mult_ctx;
  assign mult_slot  = fixed_mult_valid ? fixed_mult_row[5:3] : queue_mult_slot;
  assign mult_row   = fixed_mult_valid ? fixed_mult_row : queue_mult_row;

  // lane and multiplier results
  logic              lane_out_valid;
  logic [TAG_W-1:0]  lane_out_tag;
  logic [35:0]       lane_out_x;
  logic [35:0]       lane_out_y;
  logic [31:0]       lane_out_recip;
  logic              result_valid;
  logic [2:0]        result_op;
  logic [1:0]        result_ctx;
  logic [2:0]        result_slot;
  logic [5:0]        result_row;
  logic [35:0]       result_x;
  logic [35:0]       result_y;
  logic [31:0]       result_recip;
  logic [31:0]       result_entry;
  logic              mult_out_valid;
  logic [TAG_W-1:0]  mult_out_tag;
  logic [63:0]       mult_out_data;
  logic [2:0]        mult_out_op;
  logic [1:0]        mult_out_ctx;
  logic [2:0]        mult_out_slot;
  logic [1:0]        mult_out_unit_op;

  assign mult_out_op   = mult_out_tag[13:11];
  assign mult_out_ctx  = mult_out_tag[10:9];
  assign mult_out_slot = mult_out_tag[8:6];

  // register files
  wire  [CONTEXTS-1:0][SLOTS-1:0][35:0] read_lane_x;
  wire  [CONTEXTS-1:0][SLOTS-1:0][35:0] read_lane_y;
  wire  [CONTEXTS-1:0][35:0]            read_lane_diagonal;
  wire  [CONTEXTS-1:0][SLOTS-1:0][35:0] read_mult_a;
  wire  [CONTEXTS-1:0][SLOTS-1:0][35:0] read_mult_acc;
  wire  [CONTEXTS-1:0][31:0]            read_mult_recip;

  logic        row_return_valid;
  logic [1:0]  row_return_ctx;
  logic [2:0]  row_return_slot;
  logic        row_return_parity;
  logic [31:0] row_return_data;
  logic        recip_return_valid;
  logic [1:0]  recip_return_ctx;
  logic [31:0] recip_return_data;

  logic        lane_diagonal;
  logic [1:0]  lane_out_ctx;
  logic        result_store;
  logic        mult_store;

  assign lane_out_ctx  = lane_out_tag[10:9];
  assign lane_diagonal = lane_out_valid && lane_out_tag[13:11] == LANE_HVEC;
  assign result_store  = result_valid && (result_op == LANE_CVEC || result_op == LANE_CROT
                                          || result_op == LANE_HROT);
  assign mult_store    = mult_out_valid && (mult_out_op == MULT_FWD_B || mult_out_op == MULT_FWD_C);

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [SLOTS-1:0][35:0] lane_x;
    logic [SLOTS-1:0][35:0] lane_y;
    logic [35:0]            diagonal_word;
    logic [SLOTS-1:0][35:0] mult_a;
    logic [SLOTS-1:0][35:0] mult_acc;
    logic [31:0]            mult_recip;

    assign read_lane_x[c]        = lane_x;
    assign read_lane_y[c]        = lane_y;
    assign read_lane_diagonal[c] = diagonal_word;
    assign read_mult_a[c]        = mult_a;
    assign read_mult_acc[c]      = mult_acc;
    assign read_mult_recip[c]    = mult_recip;

    qrd_tile_regfile #(
      .SLOTS (SLOTS)
    ) u_regfile (
      .clk               (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .operand_write     (opi_valid_q && opi_sel_q != 2'd3 && opi_ctx_q == 2'(c)),
      .operand_sel       (opi_sel_q),
      .operand_slot      (opi_slot_q),
      .operand_data      (opi_data_q),
      .row_write         (row_return_valid && row_return_ctx == 2'(c)),
      .row_slot          (row_return_slot),
      .row_parity        (row_return_parity),
      .row_data          (row_return_data),
      .lane_write        (result_store && result_ctx == 2'(c)),
      .lane_write_op     (result_op),
      .lane_write_slot   (result_slot),
      .lane_write_parity (result_row[0]),
      .lane_write_x      (result_x),
      .lane_write_entry  (result_entry),
      .lane_write_y      (result_y),
      .diagonal_write    (lane_diagonal && lane_out_ctx == 2'(c)),
      .diagonal_data     (lane_out_x),
      .mult_write        (mult_store && mult_out_ctx == 2'(c)),
      .mult_write_second (mult_out_op == MULT_FWD_C),
      .mult_write_slot   (mult_out_slot),
      .mult_write_data   (mult_out_data[35:0]),
      .recip_write       (recip_return_valid && recip_return_ctx == 2'(c)),
      .recip_data        (recip_return_data),
      .lane_read         (lane_issue && lane_ctx == 2'(c)),
      .lane_read_op      (lane_op),
      .lane_read_slot    (lane_slot),
      .lane_read_parity  (lane_row[0]),
      .lane_x            (lane_x),
      .lane_y            (lane_y),
      .lane_diagonal     (diagonal_word),
      .mult_read         (mult_issue && mult_ctx == 2'(c)),
      .mult_read_op      (mult_op),
      .mult_read_slot    (mult_slot),
      .mult_read_parity  (mult_row[0]),
      .mult_a            (mult_a),
      .mult_acc          (mult_acc),
      .mult_recip        (mult_recip)
    );
  end

  // operand selection, context first and slot last
  logic [SLOTS-1:0][35:0] lane_x_by_slot;
  logic [SLOTS-1:0][35:0] lane_y_by_slot;
  logic [SLOTS-1:0][35:0] mult_a_by_slot;
  logic [SLOTS-1:0][35:0] mult_acc_by_slot;
  logic [35:0]            lane_in_x;
  logic [35:0]            lane_in_y;
  logic [35:0]            mult_read_a;
  logic [35:0]            mult_read_acc;

  always_comb begin
    lane_x_by_slot   = read_lane_x[0];
    lane_y_by_slot   = read_lane_y[0];
    mult_a_by_slot   = read_mult_a[0];
    mult_acc_by_slot = read_mult_acc[0];
    for (int c = 1; c < CONTEXTS; c++) begin
      if (int'(lane_ctx) == c) begin
        lane_x_by_slot = read_lane_x[c];
        lane_y_by_slot = read_lane_y[c];
      end
      if (int'(mult_ctx) == c) begin
        mult_a_by_slot   = read_mult_a[c];
        mult_acc_by_slot = read_mult_acc[c];
      end
    end
  end

  assign lane_in_x     = lane_op == LANE_RECIP ? read_lane_diagonal[lane_ctx] : lane_x_by_slot[lane_slot];
  assign lane_in_y     = lane_op == LANE_RECIP ? '0 : lane_y_by_slot[lane_slot];
  assign mult_read_a   = mult_a_by_slot[mult_slot];
  assign mult_read_acc = mult_acc_by_slot[mult_slot];

  // lane
  logic [1:0]        lane_mode;
  logic              lane_vectoring;
  logic [TAG_W-1:0]  lane_tag;
  logic              lane_clk;
  logic              lane_enable;
  logic [16:0]       lane_shadow;
  logic              lane_dir_valid;
  logic [23:0]       lane_dir_bits;
  logic [4:0]        lane_dir_m;
  logic              lane_dir_turn;
  logic              lane_dir_skip;
  logic              lane_dir_fault;
  logic [TAG_W-1:0]  lane_dir_tag;

  assign lane_mode      = lane_op == LANE_RECIP ? 2'd2 : (lane_op == LANE_HVEC || lane_op == LANE_HROT) ? 2'd1 : 2'd0;
  assign lane_vectoring = lane_op == LANE_CVEC || lane_op == LANE_HVEC || lane_op == LANE_RECIP;
  assign lane_tag       = {lane_op, lane_ctx, lane_slot, lane_row};

  // the gate stays open until the last result has left the lane's output register
  always_ff @(posedge clk) begin
    if (!reset_n)
      lane_shadow <= '0;
    else
      lane_shadow <= {lane_shadow[15:0], lane_issue};
  end

  assign lane_enable = lane_issue || (|lane_shadow);

  qrd_clock_gate u_lane_gate (
    .clk          (clk),
    .enable       (lane_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (lane_clk)
  );

  qrd_cordic_lane #(
    .TAG_W (TAG_W)
  ) u_lane (
    .clk          (lane_clk),
    .rst_n        (reset_n),
    .in_valid     (lane_issue),
    .in_mode      (lane_mode),
    .in_vectoring (lane_vectoring),
    .in_skip      (lane_skip),
    .in_x         (lane_in_x),
    .in_y         (lane_in_y),
    .in_dirs      (lane_dirs),
    .in_m         (lane_shift),
    .in_m_neg     (lane_turn),
    .in_tag       (lane_tag),
    .dir_valid    (lane_dir_valid),
    .dir_bits     (lane_dir_bits),
    .dir_m        (lane_dir_m),
    .dir_m_neg    (lane_dir_turn),
    .dir_skip     (lane_dir_skip),
    .dir_fault    (lane_dir_fault),
    .dir_tag      (lane_dir_tag),
    .out_valid    (lane_out_valid),
    .out_x        (lane_out_x),
    .out_y        (lane_out_y),
    .out_recip    (lane_out_recip),
    .out_tag      (lane_out_tag)
  );

  // lane result register
  always_ff @(posedge clk) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= lane_out_valid;
  end

  logic result_clk;

  qrd_clock_gate u_result_gate (
    .clk          (clk),
    .enable       (lane_out_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (result_clk)
  );

  // write-back rounding, half away from zero: the word shifted right by two gains one where bit 1 is set
  // and, for a negative word, bit 0 as well. The increment is a carry select at bit 17, so the rounded
  // entry is ready in the result register and the register-file write carries no adder.
  logic [33:0] round_upper;
  logic        round_up;
  logic [17:0] round_low;
  logic [17:0] round_keep;
  logic [17:0] round_next;
  logic [34:0] rounded;
  logic [31:0] lane_entry;
  logic        lane_out_downdate;

  assign round_upper = lane_out_x[35:2];
  assign round_up    = lane_out_x[1] && (lane_out_x[0] || !lane_out_x[35]);
  assign round_low   = {1'b0, round_upper[16:0]} + {17'd0, round_up};
  assign round_keep  = {round_upper[33], round_upper[33:17]};
  assign round_next  = round_keep + 18'd1;
  assign rounded     = {round_low[17] ? round_next : round_keep, round_low[16:0]};
  assign lane_entry  = (rounded[34:31] == 4'b0000 || rounded[34:31] == 4'b1111) ? rounded[31:0]
                     : {rounded[34], {31{!rounded[34]}}};

  assign lane_out_downdate = lane_out_tag[13:11] == LANE_HVEC || lane_out_tag[13:11] == LANE_HROT;

  // a downdate keeps its bank entry in place of the lane word, a reciprocal its word in place of y
  always_ff @(posedge result_clk) begin
    result_op   <= lane_out_tag[13:11];
    result_ctx  <= lane_out_tag[10:9];
    result_slot <= lane_out_tag[8:6];
    result_row  <= lane_out_tag[5:0];
    result_x    <= lane_out_downdate ? {{4{lane_entry[31]}}, lane_entry} : lane_out_x;
    result_y    <= lane_out_tag[13:11] == LANE_RECIP ? {4'd0, lane_out_recip} : lane_out_y;
  end

  assign result_entry = result_x[31:0];
  assign result_recip = result_y[31:0];

  // multiplier
  logic [1:0]        mult_unit_op;
  logic [35:0]       mult_a;
  logic [35:0]       mult_b;
  logic [5:0]        mult_p;
  logic [35:0]       mult_acc;
  logic [35:0]       mult_z;
  logic [35:0]       mult_w;
  logic [31:0]       mult_recip_word;
  logic [29:0]       mult_recip;
  logic              mult_clk;
  logic              mult_enable;
  logic [3:0]        mult_shadow;

  assign mult_z     = queue_mult_z;
  assign mult_w     = queue_mult_w;
  assign mult_recip_word = read_mult_recip[mult_ctx];
  assign mult_recip      = mult_recip_word[29:0];

  always_comb begin
    mult_acc = '0;
    mult_p   = '0;
    case (mult_op)
      MULT_SCALE_Z, MULT_SCALE_W: begin
        mult_unit_op = 2'd0;
        mult_a       = mult_read_a;
        mult_b       = {12'd0, mult_recip[23:0]};
        mult_p       = mult_recip[29:24];
      end
      MULT_FWD_B, MULT_FWD_C: begin
        mult_unit_op = 2'd1;
        mult_a       = mult_read_a;
        mult_b       = mult_op == MULT_FWD_B ? mult_z : mult_w;
        mult_acc     = mult_read_acc;
      end
      3'd4: begin
        mult_unit_op = 2'd2;
        mult_a       = mult_w;
        mult_b       = mult_z;
      end
      3'd5: begin
        mult_unit_op = 2'd2;
        mult_a       = mult_z;
        mult_b       = mult_z;
      end
      default: begin
        mult_unit_op = 2'd2;
        mult_a       = mult_w;
        mult_b       = mult_w;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      mult_shadow <= '0;
    else
      mult_shadow <= {mult_shadow[2:0], mult_issue};
  end

  assign mult_enable = mult_issue || (|mult_shadow);

  qrd_clock_gate u_mult_gate (
    .clk          (clk),
    .enable       (mult_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (mult_clk)
  );

  qrd_mult_unit #(
    .TAG_W (TAG_W)
  ) u_mult (
    .clk       (mult_clk),
    .rst_n     (reset_n),
    .in_valid  (mult_issue),
    .in_op     (mult_unit_op),
    .in_a      (mult_a),
    .in_b      (mult_b),
    .in_p      (mult_p),
    .in_acc    (mult_acc),
    .in_tag    ({mult_op, mult_ctx, mult_slot, mult_row}),
    .out_valid (mult_out_valid),
    .out_op    (mult_out_unit_op),
    .out_data  (mult_out_data),
    .out_tag   (mult_out_tag)
  );

  // z and w wait in a result register, z one cycle longer, and leave together the cycle after w
  logic [35:0] z_hold;
  logic [35:0] w_hold;
  logic        z_clk;
  logic        w_clk;
  logic        w_done;
  logic [1:0]  w_ctx;
  logic [5:0]  w_row;
  logic        w_result;

  assign w_result = mult_out_valid && mult_out_op == MULT_SCALE_W;

  qrd_clock_gate u_z_gate (
    .clk          (clk),
    .enable       (mult_out_valid && mult_out_op == MULT_SCALE_Z),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (z_clk)
  );

  qrd_clock_gate u_w_gate (
    .clk          (clk),
    .enable       (w_result),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (w_clk)
  );

  always_ff @(posedge z_clk) z_hold <= mult_out_data[35:0];

  always_ff @(posedge w_clk) begin
    w_hold <= mult_out_data[35:0];
    w_ctx  <= mult_out_ctx;
    w_row  <= mult_out_tag[5:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      w_done <= 1'b0;
    else
      w_done <= w_result;
  end

  // broadcast output register
  logic bco_vector;
  logic bco_forward;

  assign bco_vector  = lane_dir_valid && (lane_dir_tag[13:11] == LANE_CVEC || lane_dir_tag[13:11] == LANE_HVEC);
  assign bco_forward = w_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bco_valid <= 1'b0;
      bco_kind  <= '0;
      bco_ctx   <= '0;
      bco_row   <= '0;
    end else begin
      bco_valid <= bco_vector || bco_forward;
      if (bco_vector) begin
        bco_kind <= {1'b0, lane_dir_tag[13:11] == LANE_HVEC};
        bco_ctx  <= lane_dir_tag[10:9];
        bco_row  <= lane_dir_tag[5:0];
      end else if (bco_forward) begin
        bco_kind <= 2'd2;
        bco_ctx  <= w_ctx;
        bco_row  <= w_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bco_vector)
      bco_data <= {40'd0, lane_dir_turn, lane_dir_fault, lane_dir_skip, lane_dir_m, lane_dir_bits};
    else if (bco_forward)
      bco_data <= {w_hold, z_hold};
  end

  // bank port
  logic bank_clk;
  logic bank_enable;

  qrd_clock_gate u_bank_gate (
    .clk          (clk),
    .enable       (bank_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (bank_clk)
  );

  qrd_tile_bank_port #(
    .SLOTS (SLOTS)
  ) u_bank_port (
    .clk                (clk),
    .bank_clk           (bank_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .column             (column),
    .column_own         (column_own),
    .base               (base),
    .last_slot          (last_slot),
    .init_valid         (init_valid),
    .init_d0            (opi_data_q[31:0]),
    .recip_valid        (result_valid && result_op == LANE_RECIP),
    .recip_ctx          (result_ctx),
    .recip_slot         (result_slot),
    .recip_data         (result_recip),
    .writeback_valid    (result_valid && (result_op == LANE_HVEC || result_op == LANE_HROT)),
    .writeback_slot     (result_slot),
    .writeback_row      (result_row),
    .writeback_data     (result_entry),
    .row_request_valid  (row_read_valid),
    .row_request_ctx    (row_read_ctx),
    .row_request_row    (row_read_row),
    .read_data          (bank_rdata_q),
    .clock_enable       (bank_enable),
    .row_return_valid   (row_return_valid),
    .row_return_ctx     (row_return_ctx),
    .row_return_slot    (row_return_slot),
    .row_return_parity  (row_return_parity),
    .row_return_data    (row_return_data),
    .recip_return_valid (recip_return_valid),
    .recip_return_ctx   (recip_return_ctx),
    .recip_return_data  (recip_return_data),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata)
  );

  // accumulators and reduction
  logic accum_clk;
  logic accum_enable;
  logic accum_add;

  assign accum_add = mult_out_valid && mult_out_op[2];

  qrd_clock_gate u_accum_gate (
    .clk          (clk),
    .enable       (accum_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (accum_clk)
  );

  qrd_tile_accum #(
    .CONTEXTS (CONTEXTS)
  ) u_accum (
    .clk          (clk),
    .accum_clk    (accum_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .clear_valid  (load_valid),
    .clear_ctx    (load_ctx),
    .fault_valid  (fault_valid),
    .fault_ctx    (fault_ctx),
    .add_valid    (accum_add),
    .add_ctx      (mult_out_ctx),
    .add_sel      (mult_out_op[1:0]),
    .add_data     (mult_out_data),
    .reduce_valid (reduce_valid),
    .reduce_ctx   (reduce_ctx),
    .clock_enable (accum_enable),
    .red_valid    (red_valid),
    .red_ctx      (red_ctx),
    .red_sel      (red_sel),
    .red_data     (red_data),
    .red_fault    (fault)
  );

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= reset_n ? 0 : reset_cycles + 1;
  end

  // pipeline and broadcast checks
  always @(posedge clk) begin
    if (reset_n && reset_cycles == 4) begin
      assert (lane_out_valid == lane_shadow[16]);
      assert (mult_out_valid == mult_shadow[3]);
      assert (!mult_out_valid || mult_out_unit_op == (mult_out_op[2] ? 2'd2 : mult_out_op[1] ? 2'd0 : 2'd1));
      assert (!(bco_vector && bco_forward));
      assert (!bco_vector || lane_dir_tag[8:6] == lane_dir_tag[5:3]);
      assert (!(init_valid && !(opi_valid_q && opi_sel_q == 2'd3)));
      assert (!(fixed_mult_valid && mult_recip_word[31:30] != 2'b00));
    end
  end
`endif

endmodule
