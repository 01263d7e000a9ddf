// eight tiles with behavioural banks, broadcast register, operand rotator and reduction sums
module tb_tile;

  parameter int    BANDS  = 48;
  parameter int    PIXELS = 5;
  parameter string CASE   = "case";
  // a core reset of eight cycles at this cycle, in mid-traffic, after which the whole case runs again
  parameter int    RESET_AT = 0;

  localparam int SLOTS  = (BANDS + 7) / 8;
  localparam int STEP   = 45;
  localparam int SLOT   = 960;
  localparam int FIRST   = 400;
  localparam int RESTART = RESET_AT > 0 ? RESET_AT + 60 : FIRST;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  // vectors
  logic [15:0] x_band   [PIXELS*BANDS];
  logic [15:0] y_band   [PIXELS*BANDS];
  logic [15:0] sig_band [BANDS];
  logic [0:0]  warm     [PIXELS];
  logic [63:0] sums     [PIXELS*3];
  logic [0:0]  faults   [PIXELS];
  logic [31:0] hyp_payload [PIXELS*BANDS];
  logic [31:0] d0       [1];
  logic [31:0] bank_expected [8*256];

  initial begin
    $readmemh({CASE, "/x.hex"}, x_band);
    $readmemh({CASE, "/y.hex"}, y_band);
    $readmemh({CASE, "/sig.hex"}, sig_band);
    $readmemh({CASE, "/warm.hex"}, warm);
    $readmemh({CASE, "/sums.hex"}, sums);
    $readmemh({CASE, "/fault.hex"}, faults);
    $readmemh({CASE, "/hyp.hex"}, hyp_payload);
    $readmemh({CASE, "/d0.hex"}, d0);
    $readmemh({CASE, "/bank.hex"}, bank_expected);
  end

  // operations are logged a line each, in the cycle they enter the lane or multiplier operand register
  bit issues = $test$plusargs("issues");
  int issue_log;

  initial begin
    int starts;
    if (issues) begin
      issue_log = $fopen({CASE, "/issues.txt"}, "w");
      starts    = $fopen({CASE, "/starts.txt"}, "w");
      for (int q = 0; q < PIXELS; q++)
        $fdisplay(starts, "%0d", RESTART + 300 + q * SLOT);
      $fclose(starts);
    end
  end

  // tile ports
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [1:0]  cmd_ctx;
  logic [5:0]  cmd_step;
  logic        cmd_warm;
  logic        opi_valid [8];
  logic [1:0]  opi_ctx   [8];
  logic [1:0]  opi_sel   [8];
  logic [2:0]  opi_slot  [8];
  logic [35:0] opi_data  [8];
  logic        bci_valid;
  logic [1:0]  bci_kind;
  logic [1:0]  bci_ctx;
  logic [5:0]  bci_row;
  logic [71:0] bci_data;
  logic        bco_valid [8];
  logic [1:0]  bco_kind  [8];
  logic [1:0]  bco_ctx   [8];
  logic [5:0]  bco_row   [8];
  logic [71:0] bco_data  [8];
  logic        bank_ce   [8];
  logic        bank_we   [8];
  logic [7:0]  bank_addr [8];
  logic [31:0] bank_wdata [8];
  logic [31:0] bank_rdata [8];
  logic        red_valid [8];
  logic [1:0]  red_ctx   [8];
  logic [1:0]  red_sel   [8];
  logic [63:0] red_data  [8];
  logic        red_fault [8];
  logic [1:0]  scan_out  [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    qrd_tile #(.BANDS(BANDS)) u_tile (
      .clk (clk), .rst_n (rst_n), .tile_id (3'(t)),
      .cmd_valid (cmd_valid), .cmd_kind (cmd_kind), .cmd_ctx (cmd_ctx), .cmd_step (cmd_step), .cmd_warm (cmd_warm),
      .opi_valid (opi_valid[t]), .opi_ctx (opi_ctx[t]), .opi_sel (opi_sel[t]), .opi_slot (opi_slot[t]),
      .opi_data (opi_data[t]),
      .bci_valid (bci_valid), .bci_kind (bci_kind), .bci_ctx (bci_ctx), .bci_row (bci_row), .bci_data (bci_data),
      .bco_valid (bco_valid[t]), .bco_kind (bco_kind[t]), .bco_ctx (bco_ctx[t]), .bco_row (bco_row[t]),
      .bco_data (bco_data[t]),
      .bank_ce (bank_ce[t]), .bank_we (bank_we[t]), .bank_addr (bank_addr[t]), .bank_wdata (bank_wdata[t]),
      .bank_rdata (bank_rdata[t]),
      .red_valid (red_valid[t]), .red_ctx (red_ctx[t]), .red_sel (red_sel[t]), .red_data (red_data[t]),
      .fault (red_fault[t]),
      .scan_en (1'b0), .test_mode (1'b0), .scan_in (2'b00), .scan_out (scan_out[t])
    );

    // issue log for the comparison with the schedule replay, from the end of the first reset
    always @(posedge clk) begin
      if (issues && rst_n && u_tile.lane_issue)
        $fdisplay(issue_log, "lane %0d %0d %0d %0d %0d %0d", t, cycle + 1, u_tile.lane_op, u_tile.lane_ctx,
                  u_tile.lane_row, u_tile.lane_slot);
      if (issues && rst_n && u_tile.mult_issue)
        $fdisplay(issue_log, "mult %0d %0d %0d %0d %0d %0d", t, cycle + 1, u_tile.mult_op, u_tile.mult_ctx,
                  u_tile.mult_row, u_tile.mult_slot);
    end

    // factor bank and the top's read register
    logic [31:0] memory [256];
    logic [31:0] sram_q;
    logic [31:0] read_q;

    always_ff @(posedge clk) begin
      if (bank_ce[t]) begin
        if (bank_we[t])
          memory[bank_addr[t]] <= bank_wdata[t];
        else
          sram_q <= memory[bank_addr[t]];
      end
      read_q <= sram_q;
    end

    assign bank_rdata[t] = read_q;
  end

  // broadcast register
  always_ff @(posedge clk) begin
    int count;
    count = 0;
    bci_valid <= 1'b0;
    for (int t = 0; t < 8; t++)
      if (bco_valid[t]) begin
        count++;
        bci_valid <= 1'b1;
        bci_kind  <= bco_kind[t];
        bci_ctx   <= bco_ctx[t];
        bci_row   <= bco_row[t];
        bci_data  <= bco_data[t];
      end
    if (count > 1 && rst_n)
      $fatal(1, "two broadcasts in one cycle");
  end

  // scheduler: drive(n) gives the port values of cycle n
  int cycle = 0;
  bit trace = $test$plusargs("trace");
  int vectors_seen = 0;
  int hyperbolics_seen = 0;
  int forwards_seen = 0;
  int reductions_seen = 0;
  int faults_seen = 0;
  int turned_seen = 0;
  int shifted_turned_seen = 0;

  function automatic int pixel_start(int q);
    return RESTART + 300 + q * SLOT;
  endfunction

  function automatic int first_run_start(int q);
    return FIRST + 300 + q * SLOT;
  endfunction

  task automatic drive(int n);
    cmd_valid <= 1'b0;
    cmd_kind  <= 2'd0;
    cmd_ctx   <= 2'd0;
    cmd_step  <= 6'd0;
    cmd_warm  <= 1'b0;
    for (int t = 0; t < 8; t++) begin
      opi_valid[t] <= 1'b0;
      opi_ctx[t]   <= 2'd0;
      opi_sel[t]   <= 2'd0;
      opi_slot[t]  <= 3'd0;
      opi_data[t]  <= '0;
    end

    // nothing reaches the tile from the reset until the restart
    if (RESET_AT > 0 && n >= RESET_AT && n < RESTART)
      return;

    // initialization
    if (n == FIRST || n == RESTART) begin
      cmd_valid <= 1'b1;
      cmd_kind  <= 2'd0;
      for (int t = 0; t < 8; t++) begin
        opi_valid[t] <= 1'b1;
        opi_sel[t]   <= 2'd3;
        opi_data[t]  <= {{4{d0[0][31]}}, d0[0]};
      end
    end

    for (int q = 0; q < PIXELS; q++) begin
      int start;
      int offset;
      start  = n < RESTART ? first_run_start(q) : pixel_start(q);
      offset = n + 2 - start;
      // a command sits in the register in the cycle before offset 0, so it is on the port two cycles ahead
      if (offset >= 0 && offset % STEP == 0 && offset / STEP <= BANDS + 3) begin
        int step;
        step      = offset / STEP - 1;
        cmd_valid <= 1'b1;
        cmd_ctx   <= 2'(q % 3);
        if (step < 0) begin
          cmd_kind <= 2'd1;
          cmd_warm <= warm[q][0];
        end else if (step <= BANDS + 1) begin
          cmd_kind <= 2'd2;
          cmd_step <= 6'(step);
        end else begin
          cmd_kind <= 2'd3;
        end
      end
      // operands during the load step
      if (n - start >= 0 && n - start < 3 * SLOTS) begin
        int slot;
        int sel;
        slot = (n - start) / 3;
        sel  = (n - start) % 3;
        for (int t = 0; t < 8; t++) begin
          int band;
          logic [15:0] value;
          band = t + 8 * slot;
          if (band < BANDS) begin
            value = sel == 0 ? x_band[q*BANDS + band] : sel == 1 ? y_band[q*BANDS + band] : sig_band[band];
            opi_valid[t] <= 1'b1;
            opi_ctx[t]   <= 2'(q % 3);
            opi_sel[t]   <= 2'(sel);
            opi_slot[t]  <= 3'(slot);
            opi_data[t]  <= {8'd0, value, 12'd0};
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    drive(cycle + 1);
    if (cycle == 10)
      rst_n <= 1'b1;
    if (RESET_AT > 0 && cycle == RESET_AT - 1)
      rst_n <= 1'b0;
    if (RESET_AT > 0 && cycle == RESET_AT + 7)
      rst_n <= 1'b1;
  end

  // broadcast timing: vectoring at offset 0 is in the output register at 15, the downdate one cycle later,
  // and z and w at offset 10 of the step after next
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++)
      if (bco_valid[t] && cycle >= RESTART) begin
        int q;
        int expected;
        q = -1;
        for (int p = 0; p < PIXELS; p++)
          if (p % 3 == int'(bco_ctx[t]) && cycle >= pixel_start(p) && cycle < pixel_start(p) + 3 * SLOT)
            q = p;
        if (q < 0)
          $fatal(1, "broadcast outside any pixel");
        case (bco_kind[t])
          2'd0: begin expected = pixel_start(q) + (int'(bco_row[t]) + 1) * STEP + 15; vectors_seen++; end
          2'd1: begin expected = pixel_start(q) + (int'(bco_row[t]) + 2) * STEP + 16; hyperbolics_seen++; end
          default: begin expected = pixel_start(q) + (int'(bco_row[t]) + 3) * STEP + 10; forwards_seen++; end
        endcase
        if (trace)
          $display("%0d tile %0d broadcast kind %0d ctx %0d row %0d data %h", cycle, t, bco_kind[t], bco_ctx[t],
                   bco_row[t], bco_data[t]);
        if (int'(bco_row[t]) % 8 != t)
          $fatal(1, "broadcast of row %0d from tile %0d", bco_row[t], t);
        if (cycle != expected)
          $fatal(1, "broadcast kind %0d row %0d of pixel %0d in cycle %0d, expected %0d",
                 bco_kind[t], bco_row[t], q, cycle, expected);
        if (bco_kind[t] == 2'd1 && (bco_data[t][29] != (warm[q][0] || bco_data[t][30])
                                    || (warm[q][0] && bco_data[t][30])))
          $fatal(1, "downdate skip %0d fault %0d on pixel %0d", bco_data[t][29], bco_data[t][30], q);
        if (bco_kind[t] == 2'd1 && bco_data[t] != {40'd0, hyp_payload[q*BANDS + int'(bco_row[t])]})
          $fatal(1, "downdate payload of row %0d, pixel %0d is %h, model %h", bco_row[t], q, bco_data[t],
                 hyp_payload[q*BANDS + int'(bco_row[t])]);
        if (bco_kind[t] == 2'd1 && bco_data[t][30])
          faults_seen++;
        if (bco_kind[t] == 2'd1 && bco_data[t][31]) begin
          turned_seen++;
          if (bco_data[t][28:24] != 5'd0)
            shifted_turned_seen++;
        end
      end
  end

  // reduction sums against the model
  logic [63:0] total;
  logic        total_fault;
  int          pixel_done = 0;
  int          sum_errors = 0;

  always @(posedge clk) begin
    if (red_valid[0] && cycle >= RESTART) begin
      int q;
      total       = '0;
      total_fault = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (!red_valid[t] || red_sel[t] != red_sel[0] || red_ctx[t] != red_ctx[0])
          $fatal(1, "reduction beats of the tiles disagree");
        total       = total + red_data[t];
        total_fault = total_fault | red_fault[t];
      end
      q = pixel_done;
      if (int'(red_ctx[0]) != q % 3)
        $fatal(1, "reduction of context %0d, expected %0d", red_ctx[0], q % 3);
      if (total != sums[q*3 + int'(red_sel[0])]) begin
        $display("pixel %0d sum %0d is %h, model %h", q, red_sel[0], total, sums[q*3 + int'(red_sel[0])]);
        sum_errors++;
      end
      if (total_fault != faults[q][0])
        $fatal(1, "pixel %0d fault %0d, model %0d", q, total_fault, faults[q][0]);
      else
        $display("pixel %0d sum %0d %h matches", q, red_sel[0], total);
      reductions_seen++;
      if (red_sel[0] == 2'd2)
        pixel_done <= pixel_done + 1;
    end
  end

  // final factor and reciprocals against the model
  initial begin
    int errors;
    int last;
    errors = 0;
    last = pixel_start(PIXELS - 1) + (BANDS + 5) * STEP + 100;
    wait (cycle == last);
    for (int t = 0; t < 8; t++)
      for (int a = 0; a < 256; a++) begin
        logic [31:0] word;
        case (t)
          0: word = g_tile[0].memory[a];
          1: word = g_tile[1].memory[a];
          2: word = g_tile[2].memory[a];
          3: word = g_tile[3].memory[a];
          4: word = g_tile[4].memory[a];
          5: word = g_tile[5].memory[a];
          6: word = g_tile[6].memory[a];
          default: word = g_tile[7].memory[a];
        endcase
        if (word !== bank_expected[t*256 + a]) begin
          if (errors < 10)
            $display("bank %0d word %0d is %h, model %h", t, a, word, bank_expected[t*256 + a]);
          errors++;
        end
      end
    if (errors != 0 || sum_errors != 0)
      $fatal(1, "%0d bank words and %0d sums differ from the model", errors, sum_errors);
    if (pixel_done != PIXELS || reductions_seen != 3 * PIXELS)
      $fatal(1, "%0d pixels reduced, expected %0d", pixel_done, PIXELS);
    if (vectors_seen != PIXELS * BANDS || hyperbolics_seen != PIXELS * BANDS || forwards_seen != PIXELS * BANDS)
      $fatal(1, "broadcasts %0d %0d %0d, expected %0d each", vectors_seen, hyperbolics_seen, forwards_seen,
             PIXELS * BANDS);
    $display("PASS %0d pixels, %0d broadcasts, %0d faulting rows, %0d turned downdates (%0d with m > 0), ",
             PIXELS, 3 * PIXELS * BANDS, faults_seen, turned_seen, shifted_turned_seen,
             "downdate payloads and bank images match");
    $finish;
  end

endmodule
