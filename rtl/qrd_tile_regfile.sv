module qrd_tile_regfile #(
  parameter int SLOTS = 6
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // pixel operands
  input  logic               operand_write,
  input  logic [1:0]         operand_sel,
  input  logic [2:0]         operand_slot,
  input  logic [35:0]        operand_data,

  // factor row from the bank
  input  logic               row_write,
  input  logic [2:0]         row_slot,
  input  logic               row_parity,
  input  logic [31:0]        row_data,

  // lane results
  input  logic               lane_write,
  input  logic [2:0]         lane_write_op,
  input  logic [2:0]         lane_write_slot,
  input  logic               lane_write_parity,
  input  logic [35:0]        lane_write_x,
  input  logic [31:0]        lane_write_entry,
  input  logic [35:0]        lane_write_y,
  input  logic               diagonal_write,
  input  logic [35:0]        diagonal_data,

  // multiplier results
  input  logic               mult_write,
  input  logic               mult_write_second,
  input  logic [2:0]         mult_write_slot,
  input  logic [35:0]        mult_write_data,

  input  logic               recip_write,
  input  logic [31:0]        recip_data,

  // lane operands
  input  logic               lane_read,
  input  logic [2:0]         lane_read_op,
  input  logic [2:0]         lane_read_slot,
  input  logic               lane_read_parity,
  output wire  [SLOTS-1:0][35:0] lane_x,
  output wire  [SLOTS-1:0][35:0] lane_y,
  output logic [35:0]        lane_diagonal,

  // multiplier operands
  input  logic               mult_read,
  input  logic [2:0]         mult_read_op,
  input  logic [2:0]         mult_read_slot,
  input  logic               mult_read_parity,
  output wire  [SLOTS-1:0][35:0] mult_a,
  output wire  [SLOTS-1:0][35:0] mult_acc,
  output logic [31:0]        mult_recip
);

  localparam logic [2:0] LANE_CVEC  = 3'd0;
  localparam logic [2:0] LANE_HVEC  = 3'd1;
  localparam logic [2:0] LANE_CROT  = 3'd2;
  localparam logic [2:0] LANE_HROT  = 3'd3;
  localparam logic [2:0] LANE_RECIP = 3'd4;

  localparam logic [2:0] MULT_FWD_B   = 3'd0;
  localparam logic [2:0] MULT_FWD_C   = 3'd1;
  localparam logic [2:0] MULT_SCALE_Z = 3'd2;
  localparam logic [2:0] MULT_SCALE_W = 3'd3;

  logic reset_active;
  logic valid_clk;
  logic valid_enable;

  assign reset_active = !reset_n;
  assign valid_enable = operand_write || row_write || lane_write || diagonal_write || mult_write
                     || recip_write || lane_read || mult_read;

  qrd_clock_gate u_valid_gate (
    .clk          (clk),
    .enable       (valid_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (valid_clk)
  );

  // storage
  wire  [SLOTS-1:0][35:0]      x_word;
  wire  [SLOTS-1:0][35:0]      y_word;
  wire  [SLOTS-1:0][35:0]      b_word;
  wire  [SLOTS-1:0][35:0]      c_word;
  wire  [SLOTS-1:0][1:0][31:0] row_entry;
  wire  [SLOTS-1:0][1:0][35:0] updated;
  wire  [SLOTS-1:0][1:0][31:0] downdated;
  logic [35:0]                 diagonal;
  logic [31:0]                 recip;

  logic [SLOTS-1:0] x_valid;
  logic [SLOTS-1:0] y_valid;
  logic [SLOTS-1:0] b_valid;
  logic [SLOTS-1:0] c_valid;
  logic [1:0]       row_valid       [SLOTS];
  logic [1:0]       updated_valid   [SLOTS];
  logic [1:0]       downdated_valid [SLOTS];
  logic             diagonal_valid;
  logic             recip_valid;

  // write decode
  logic lane_circular;
  logic lane_hyperbolic;
  logic lane_rotation;
  logic read_circular;
  logic read_hyperbolic;
  logic read_recip;
  logic read_fwd;
  logic read_b;
  logic read_c;

  assign lane_circular   = lane_write_op == LANE_CVEC || lane_write_op == LANE_CROT;
  assign lane_hyperbolic = lane_write_op == LANE_HROT;
  assign lane_rotation   = lane_write_op == LANE_CROT;

  assign read_circular   = lane_read_op == LANE_CVEC || lane_read_op == LANE_CROT;
  assign read_hyperbolic = lane_read_op == LANE_HVEC || lane_read_op == LANE_HROT;
  assign read_recip      = lane_read_op == LANE_RECIP;
  assign read_fwd        = mult_read_op == MULT_FWD_B || mult_read_op == MULT_FWD_C;
  assign read_b          = mult_read_op == MULT_FWD_B || mult_read_op == MULT_SCALE_Z;
  assign read_c          = mult_read_op == MULT_FWD_C || mult_read_op == MULT_SCALE_W;

  // per-entry set and clear strobes
  logic [SLOTS-1:0] x_load;
  logic [SLOTS-1:0] y_load;
  logic [SLOTS-1:0] c_load;
  logic [SLOTS-1:0] x_set;
  logic [SLOTS-1:0] x_clear;
  logic [SLOTS-1:0] y_set;
  logic [SLOTS-1:0] y_clear;
  logic [SLOTS-1:0] b_set;
  logic [SLOTS-1:0] b_clear;
  logic [SLOTS-1:0] c_set;
  logic [SLOTS-1:0] c_clear;
  logic [1:0]       row_set         [SLOTS];
  logic [1:0]       row_clear       [SLOTS];
  logic [1:0]       updated_set     [SLOTS];
  logic [1:0]       updated_clear   [SLOTS];
  logic [1:0]       downdated_set   [SLOTS];
  logic [1:0]       downdated_clear [SLOTS];
  logic             diagonal_clear;
  logic             recip_clear;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      x_load[i] = operand_write && operand_sel == 2'd0 && int'(operand_slot) == i;
      y_load[i] = operand_write && operand_sel == 2'd1 && int'(operand_slot) == i;
      c_load[i] = operand_write && operand_sel == 2'd2 && int'(operand_slot) == i;
      x_set[i]  = x_load[i] || (lane_write && lane_rotation && int'(lane_write_slot) == i);
      y_set[i]  = y_load[i] || (lane_write && lane_hyperbolic && int'(lane_write_slot) == i);
      b_set[i]  = x_load[i] || (mult_write && !mult_write_second && int'(mult_write_slot) == i);
      c_set[i]  = c_load[i] || (mult_write && mult_write_second && int'(mult_write_slot) == i);

      x_clear[i] = lane_read && read_circular && int'(lane_read_slot) == i;
      y_clear[i] = lane_read && read_hyperbolic && int'(lane_read_slot) == i;
      b_clear[i] = mult_read && read_b && int'(mult_read_slot) == i;
      c_clear[i] = mult_read && read_c && int'(mult_read_slot) == i;

      for (int p = 0; p < 2; p++) begin
        row_set[i][p]         = row_write && int'(row_slot) == i && int'(row_parity) == p;
        updated_set[i][p]     = lane_write && lane_circular && int'(lane_write_slot) == i
                             && int'(lane_write_parity) == p;
        downdated_set[i][p]   = lane_write && lane_hyperbolic && int'(lane_write_slot) == i
                             && int'(lane_write_parity) == p;
        row_clear[i][p]       = x_clear[i] && int'(lane_read_parity) == p;
        updated_clear[i][p]   = y_clear[i] && int'(lane_read_parity) == p;
        downdated_clear[i][p] = mult_read && mult_read_op == MULT_FWD_C && int'(mult_read_slot) == i
                             && int'(mult_read_parity) == p;
      end
    end
  end

  assign diagonal_clear = lane_read && read_recip;
  assign recip_clear    = mult_read && mult_read_op == MULT_SCALE_W;

  // write data; operands and results of one context never arrive in the same cycle
  logic [35:0] x_data;
  logic [35:0] y_data;
  logic [35:0] b_data;
  logic [35:0] c_data;

  assign x_data = operand_write ? operand_data : lane_write_y;
  assign y_data = operand_write ? operand_data : lane_write_y;
  assign b_data = operand_write ? operand_data : mult_write_data;
  assign c_data = operand_write ? operand_data : mult_write_data;

  // one clock gate a word, so that the words need no hold multiplexers
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        x_clk;
    logic        y_clk;
    logic        b_clk;
    logic        c_clk;
    logic [35:0] x_stored;
    logic [35:0] y_stored;
    logic [35:0] b_stored;
    logic [35:0] c_stored;

    qrd_clock_gate u_x_gate (
      .clk (clk), .enable (x_set[i]), .reset_active (reset_active), .scan_en (scan_en), .gated_clk (x_clk)
    );
    qrd_clock_gate u_y_gate (
      .clk (clk), .enable (y_set[i]), .reset_active (reset_active), .scan_en (scan_en), .gated_clk (y_clk)
    );
    qrd_clock_gate u_b_gate (
      .clk (clk), .enable (b_set[i]), .reset_active (reset_active), .scan_en (scan_en), .gated_clk (b_clk)
    );
    qrd_clock_gate u_c_gate (
      .clk (clk), .enable (c_set[i]), .reset_active (reset_active), .scan_en (scan_en), .gated_clk (c_clk)
    );


    always_ff @(posedge x_clk) x_stored <= x_data;
    always_ff @(posedge y_clk) y_stored <= y_data;
    always_ff @(posedge b_clk) b_stored <= b_data;
    always_ff @(posedge c_clk) c_stored <= c_data;

    assign x_word[i] = x_stored;
    assign y_word[i] = y_stored;
    assign b_word[i] = b_stored;
    assign c_word[i] = c_stored;

    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic        row_clk;
      logic        updated_clk;
      logic        downdated_clk;
      logic [31:0] row_stored;
      logic [35:0] updated_stored;
      logic [31:0] downdated_stored;

      qrd_clock_gate u_row_gate (
        .clk (clk), .enable (row_set[i][p]), .reset_active (reset_active), .scan_en (scan_en),
        .gated_clk (row_clk)
      );
      qrd_clock_gate u_updated_gate (
        .clk (clk), .enable (updated_set[i][p]), .reset_active (reset_active), .scan_en (scan_en),
        .gated_clk (updated_clk)
      );
      qrd_clock_gate u_downdated_gate (
        .clk (clk), .enable (downdated_set[i][p]), .reset_active (reset_active), .scan_en (scan_en),
        .gated_clk (downdated_clk)
      );

      always_ff @(posedge row_clk) row_stored <= row_data;
      always_ff @(posedge updated_clk) updated_stored <= lane_write_x;
      always_ff @(posedge downdated_clk) downdated_stored <= lane_write_entry;

      assign row_entry[i][p] = row_stored;
      assign updated[i][p]   = updated_stored;
      assign downdated[i][p] = downdated_stored;
    end
  end

  logic diagonal_clk;
  logic recip_clk;

  qrd_clock_gate u_diagonal_gate (
    .clk (clk), .enable (diagonal_write), .reset_active (reset_active), .scan_en (scan_en),
    .gated_clk (diagonal_clk)
  );
  qrd_clock_gate u_recip_gate (
    .clk (clk), .enable (recip_write), .reset_active (reset_active), .scan_en (scan_en), .gated_clk (recip_clk)
  );

  always_ff @(posedge diagonal_clk) diagonal <= diagonal_data;
  always_ff @(posedge recip_clk) recip <= recip_data;

  // valid bits: a write sets, the consuming read clears
  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      x_valid        <= '0;
      y_valid        <= '0;
      b_valid        <= '0;
      c_valid        <= '0;
      diagonal_valid <= 1'b0;
      recip_valid    <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        row_valid[i]       <= '0;
        updated_valid[i]   <= '0;
        downdated_valid[i] <= '0;
      end
    end else begin
      x_valid        <= (x_valid & ~x_clear) | x_set;
      y_valid        <= (y_valid & ~y_clear) | y_set;
      b_valid        <= (b_valid & ~b_clear) | b_set;
      c_valid        <= (c_valid & ~c_clear) | c_set;
      diagonal_valid <= (diagonal_valid && !diagonal_clear) || diagonal_write;
      recip_valid    <= (recip_valid && !recip_clear) || recip_write;
      for (int i = 0; i < SLOTS; i++) begin
        row_valid[i]       <= (row_valid[i] & ~row_clear[i]) | row_set[i];
        updated_valid[i]   <= (updated_valid[i] & ~updated_clear[i]) | updated_set[i];
        downdated_valid[i] <= (downdated_valid[i] & ~downdated_clear[i]) | downdated_set[i];
      end
    end
  end

  // operands of every slot, chosen by parity and operation; the tile selects the slot last because the slot
  // of a broadcast's first column is the latest select to settle
  for (genvar i = 0; i < SLOTS; i++) begin : g_read
    logic [31:0] row_word;
    logic [35:0] updated_word;
    logic [31:0] downdated_word;

    assign row_word       = lane_read_parity ? row_entry[i][1] : row_entry[i][0];
    assign updated_word   = lane_read_parity ? updated[i][1] : updated[i][0];
    assign downdated_word = mult_read_parity ? downdated[i][1] : downdated[i][0];

    assign lane_x[i]   = read_circular ? {{2{row_word[31]}}, row_word, 2'b00} : updated_word;
    assign lane_y[i]   = read_circular ? x_word[i] : y_word[i];
    assign mult_acc[i] = read_b ? b_word[i] : c_word[i];
    assign mult_a[i]   = read_fwd ? {{4{downdated_word[31]}}, downdated_word} : mult_acc[i];
  end

  assign lane_diagonal = diagonal;
  assign mult_recip    = recip;

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= reset_n ? 0 : reset_cycles + 1;
  end

  // register-file use: no read of an empty entry, no overwrite of an unread one
  always @(posedge clk) begin
    if (reset_n && reset_cycles == 4) begin
      assert (!(operand_write && (lane_write || mult_write)));
      for (int i = 0; i < SLOTS; i++) begin
        assert (!(x_clear[i] && !x_valid[i]));
        assert (!(y_clear[i] && !y_valid[i]));
        assert (!(b_clear[i] && !b_valid[i]));
        assert (!(c_clear[i] && !c_valid[i]));
        assert (!(x_set[i] && x_valid[i] && !x_clear[i]));
        assert (!(y_set[i] && y_valid[i] && !y_clear[i]));
        assert (!(b_set[i] && b_valid[i] && !b_clear[i]));
        assert (!(c_set[i] && c_valid[i] && !c_clear[i]));
        for (int p = 0; p < 2; p++) begin
          assert (!(row_clear[i][p] && !row_valid[i][p]));
          assert (!(updated_clear[i][p] && !updated_valid[i][p]));
          assert (!(row_set[i][p] && row_valid[i][p] && !row_clear[i][p]));
          assert (!(updated_set[i][p] && updated_valid[i][p] && !updated_clear[i][p]));
          assert (!(downdated_set[i][p] && downdated_valid[i][p] && !downdated_clear[i][p]));
        end
        assert (!(mult_read && read_fwd && int'(mult_read_slot) == i
                  && !downdated_valid[i][mult_read_parity]));
      end
      assert (!(diagonal_clear && !diagonal_valid));
      assert (!(recip_clear && !recip_valid));
      assert (!(diagonal_write && diagonal_valid && !diagonal_clear));
      assert (!(recip_write && recip_valid && !recip_clear));
      assert (!(mult_read && mult_read_op == MULT_SCALE_Z && !recip_valid));
    end
  end
`endif

endmodule
