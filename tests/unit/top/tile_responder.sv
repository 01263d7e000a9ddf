// stands in for qrd_tile in the top's unit test: checks the spine's timing and answers with simple sums
module qrd_tile #(
  parameter int BANDS = 48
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
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int SLOTS = (BANDS + 7) / 8;
  localparam int S = 45;

  assign scan_out = scan_in ^ {2{scan_en & test_mode}};

  logic        reset_n;
  logic        cmd_valid_q, opi_valid_q, bci_valid_q;
  logic [1:0]  cmd_kind_q, cmd_ctx_q, opi_ctx_q, opi_sel_q, bci_kind_q, bci_ctx_q;
  logic [5:0]  cmd_step_q, bci_row_q;
  logic        cmd_warm_q;
  logic [2:0]  opi_slot_q;
  logic [35:0] opi_data_q;
  logic [71:0] bci_data_q;
  logic [31:0] bank_rdata_q;

  always_ff @(posedge clk) begin
    reset_n      <= rst_n;
    cmd_valid_q  <= cmd_valid & rst_n;
    opi_valid_q  <= opi_valid & rst_n;
    bci_valid_q  <= bci_valid & rst_n;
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

  longint      cycle;
  longint      load_cycle [3];
  int          next_step  [3];
  int          operands   [3];
  logic        warm       [3];
  logic [15:0] x [3][SLOTS];
  logic [15:0] y [3][SLOTS];
  logic [15:0] s [3][SLOTS];
  int          owned;
  int          errors;
  int          init_count;
  logic [31:0] init_d0;
  int          reduce_left;
  logic [1:0]  reduce_ctx;
  longint      bank_check_cycle;
  logic [31:0] bank_expect;
  int          bank_checks;
  int          broadcast_checks;

  initial begin
    errors = 0;
    init_count = 0;
    bank_checks = 0;
    broadcast_checks = 0;
    cycle = 0;
    reduce_left = 0;
    bank_check_cycle = -1;
  end

  always_comb begin
    owned = 0;
    for (int i = 0; i < SLOTS; i++)
      if (int'(tile_id) + 8 * i < BANDS)
        owned++;
  end

  function automatic logic signed [63:0] partial(input int ctx, input int sel);
    logic signed [63:0] total;
    total = 0;
    if (x[ctx][0] == 16'hbeef)
      return 64'sh7fff_ffff_ffff_fff0;
    for (int i = 0; i < SLOTS; i++) begin
      if (int'(tile_id) + 8 * i < BANDS) begin
        case (sel)
          0: total += (64'(x[ctx][i]) - 64'(y[ctx][i])) * 64'(s[ctx][i]);
          1: total += 64'(x[ctx][i]) * 64'(x[ctx][i]);
          default: total += 64'(s[ctx][i]) * 64'(s[ctx][i]);
        endcase
      end
    end
    return total;
  endfunction

  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  task automatic fail(input string what);
    if (reset_cycles == 4) begin
      errors++;
      $display("tile %0d cycle %0d: %s", tile_id, cycle, what);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    bco_valid <= 1'b0;
    bank_ce   <= 1'b0;
    bank_we   <= 1'b0;
    red_valid <= 1'b0;
    fault     <= 1'b0;
    if (!reset_n) begin
      reduce_left <= 0;
      for (int c = 0; c < 3; c++)
        next_step[c] <= -2;
    end else begin
      // commands
      if (cmd_valid_q) begin
        case (cmd_kind_q)
          2'd0: begin
            if (!(opi_valid_q && opi_sel_q == 2'd3))
              fail("INIT without d0 in the same cycle");
            init_count <= init_count + 1;
            init_d0    <= opi_data_q[31:0];
            if (opi_data_q[35:32] != {4{opi_data_q[31]}})
              fail("d0 not sign extended");
          end
          2'd1: begin
            load_cycle[cmd_ctx_q] <= cycle;
            next_step[cmd_ctx_q]  <= 0;
            operands[cmd_ctx_q]   <= 0;
            warm[cmd_ctx_q]       <= cmd_warm_q;
            bank_ce    <= 1'b1;
            bank_we    <= 1'b1;
            bank_addr  <= 8'(cmd_ctx_q);
            bank_wdata <= 32'(cycle);
          end
          2'd2: begin
            if (int'(cmd_step_q) != next_step[cmd_ctx_q])
              fail($sformatf("step %0d of context %0d out of order", cmd_step_q, cmd_ctx_q));
            if (cycle != load_cycle[cmd_ctx_q] + S * (longint'(cmd_step_q) + 1))
              fail("step command off its offset");
            if (cmd_step_q == 6'd0 && operands[cmd_ctx_q] != 3 * owned)
              fail($sformatf("%0d operands before step 0", operands[cmd_ctx_q]));
            next_step[cmd_ctx_q] <= next_step[cmd_ctx_q] + 1;
            if (int'(cmd_step_q) % 8 == int'(tile_id)) begin
              bco_valid <= 1'b1;
              bco_kind  <= 2'd0;
              bco_ctx   <= cmd_ctx_q;
              bco_row   <= cmd_step_q;
              bco_data  <= {8'(tile_id), 32'd0, 32'(cycle + 1)};
            end
          end
          default: begin
            if (next_step[cmd_ctx_q] != BANDS + 2)
              fail("REDUCE before the last step");
            if (cycle != load_cycle[cmd_ctx_q] + S * (BANDS + 3))
              fail("REDUCE off its offset");
            if (cmd_warm_q != warm[cmd_ctx_q])
              fail("warm flag changed within a pixel");
            next_step[cmd_ctx_q] <= -2;
            reduce_left <= 3;
            reduce_ctx  <= cmd_ctx_q;
          end
        endcase
      end

      // bank round trip: the word written at LOAD is read back two cycles later
      if (bank_we && bank_ce) begin
        bank_expect <= bank_wdata;
      end
      if (cycle == load_cycle[0] + 3 || cycle == load_cycle[1] + 3 || cycle == load_cycle[2] + 3) begin
        if (!bank_we) begin
          bank_ce   <= 1'b1;
          bank_addr <= bank_addr;
          bank_check_cycle <= cycle + 4;
        end
      end
      if (cycle == bank_check_cycle) begin
        bank_checks <= bank_checks + 1;
        if (bank_rdata_q != bank_expect)
          fail("bank read back wrong");
      end

      // operands
      if (opi_valid_q && opi_sel_q != 2'd3) begin
        if (next_step[opi_ctx_q] != 0 || cycle <= load_cycle[opi_ctx_q] || cycle >= load_cycle[opi_ctx_q] + S)
          fail("operand outside the LOAD step");
        if (opi_data_q[35:28] != '0 || opi_data_q[11:0] != '0)
          fail("operand not a scaled band");
        if (int'(tile_id) + 8 * int'(opi_slot_q) >= BANDS)
          fail("operand for a missing band");
        operands[opi_ctx_q] <= operands[opi_ctx_q] + 1;
        case (opi_sel_q)
          2'd0: x[opi_ctx_q][opi_slot_q] <= opi_data_q[27:12];
          2'd1: y[opi_ctx_q][opi_slot_q] <= opi_data_q[27:12];
          default: s[opi_ctx_q][opi_slot_q] <= opi_data_q[27:12];
        endcase
      end

      // broadcast arrives two cycles after the source's output register
      if (bci_valid_q) begin
        broadcast_checks <= broadcast_checks + 1;
        if (cycle != longint'(bci_data_q[31:0]) + 2 || int'(bci_row_q) % 8 != int'(bci_data_q[71:64]))
          fail("broadcast late or from the wrong tile");
      end

      // reduction beats
      if (reduce_left != 0) begin
        red_valid   <= 1'b1;
        red_ctx     <= reduce_ctx;
        red_sel     <= 2'(3 - reduce_left);
        red_data    <= partial(int'(reduce_ctx), 3 - reduce_left);
        fault       <= tile_id == 3'd0 && x[reduce_ctx][0] == 16'hfa17;
        reduce_left <= reduce_left - 1;
      end
    end
  end

endmodule
