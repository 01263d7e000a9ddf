module colonia_qrd #(
  parameter int BANDS = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,
  input  logic        s_axis_pix_tlast,

  output logic [63:0] m_axis_res_tdata,
  output logic        m_axis_res_tvalid,
  input  logic        m_axis_res_tready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // chains 16 to 18 are the top's own, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out
);

  localparam int TILES     = 8;
  localparam int SLOTS     = (BANDS + 7) / 8;
  localparam int SUM_WIDTH = 67;

  // resets
  logic core_rst_n;
  logic register_rst_n;

  qrd_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  qrd_reset_sync u_register_reset (
    .clk        (apb_clk),
    .rst_n_pin  (apb_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (register_rst_n)
  );

  // register set
  logic                   commit_request;
  logic                   commit_ack;
  logic [15:0]            committed_tau;
  logic [31:0]            committed_d0;
  logic [BANDS-1:0][15:0] committed_signature;
  logic                   committed_start;
  logic                   has_set;
  logic                   start_request;
  logic [15:0]            tau;
  logic [31:0]            d0;
  logic [BANDS-1:0][15:0] signature;
  logic                   factor_ready;
  logic                   degraded;
  logic                   framing_pulse;

  qrd_apb_regs #(.BANDS(BANDS)) u_registers (
    .apb_clk             (apb_clk),
    .apb_rst_n           (register_rst_n),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .commit_request      (commit_request),
    .commit_ack          (commit_ack),
    .committed_tau       (committed_tau),
    .committed_d0        (committed_d0),
    .committed_signature (committed_signature),
    .committed_start     (committed_start),
    .core_in_reset       (!core_rst_n),
    .core_has_set        (has_set),
    .core_ready          (factor_ready),
    .core_degraded       (degraded),
    .core_framing        (framing_pulse)
  );

  logic slot_boundary;

  qrd_set_transfer #(.BANDS(BANDS)) u_set_transfer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .commit_request      (commit_request),
    .commit_ack          (commit_ack),
    .committed_tau       (committed_tau),
    .committed_d0        (committed_d0),
    .committed_signature (committed_signature),
    .committed_start     (committed_start),
    .slot_boundary       (slot_boundary),
    .has_set             (has_set),
    .start_request       (start_request),
    .tau                 (tau),
    .d0                  (d0),
    .signature           (signature)
  );

  // scheduler
  logic       pixel_staged;
  logic       pixel_warm;
  logic [2:0] queue_occupancy;
  logic       result_push;
  logic       pixel_start;
  logic [1:0] start_ctx;
  logic       context_load;
  logic [1:0] context_id;
  logic       restart;
  logic       init_operand;
  logic       cmd_valid;
  logic [1:0] cmd_kind;
  logic [1:0] cmd_ctx;
  logic [5:0] cmd_step;
  logic       cmd_warm;

  qrd_scheduler #(.BANDS(BANDS)) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slot_boundary   (slot_boundary),
    .start_request   (start_request),
    .pixel_staged    (pixel_staged),
    .pixel_warm      (pixel_warm),
    .queue_occupancy (queue_occupancy),
    .result_push     (result_push),
    .pixel_start     (pixel_start),
    .start_ctx       (start_ctx),
    .context_load    (context_load),
    .context_id      (context_id),
    .restart         (restart),
    .factor_ready    (factor_ready),
    .init_operand    (init_operand),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_ctx         (cmd_ctx),
    .cmd_step        (cmd_step),
    .cmd_warm        (cmd_warm)
  );

  // pixel feeder and window store
  logic [11:0]              load_index;
  logic                     load_warm;
  logic [SLOTS-1:0]         window_request;
  logic                     window_write;
  logic [7:0]               window_address;
  logic [127:0]             window_data;
  logic [SLOTS-1:0][127:0]  window_read_data;
  logic                     read_capture;
  logic [2:0]               read_slot;
  logic                     read_zero;
  logic                     signature_capture;
  logic [2:0]               signature_slot;
  logic                     rotate_valid;
  logic [1:0]               rotate_sel;
  logic [2:0]               rotate_slot;
  logic [1:0]               rotate_ctx;

  qrd_feeder #(.BANDS(BANDS)) u_feeder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tready (s_axis_pix_tready),
    .accept_enable     (factor_ready),
    .pixel_start       (pixel_start),
    .start_ctx         (start_ctx),
    .restart           (restart),
    .pixel_staged      (pixel_staged),
    .pixel_warm        (pixel_warm),
    .load_index        (load_index),
    .load_warm         (load_warm),
    .framing_pulse     (framing_pulse),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_address    (window_address),
    .window_data       (window_data),
    .read_capture      (read_capture),
    .read_slot         (read_slot),
    .read_zero         (read_zero),
    .signature_capture (signature_capture),
    .signature_slot    (signature_slot),
    .rotate_valid      (rotate_valid),
    .rotate_sel        (rotate_sel),
    .rotate_slot       (rotate_slot),
    .rotate_ctx        (rotate_ctx)
  );

  // macro m holds bands 8m to 8m + 7, the seventh only bands 48 to 51
  for (genvar m = 0; m < SLOTS; m++) begin : g_window
    localparam int WIDTH = m < 6 ? 128 : 64;

    logic [WIDTH-1:0] read_data;

    qrd_window_ram #(.WIDTH(WIDTH)) u_window (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .request    (window_request[m]),
      .write      (window_write),
      .address    (window_address),
      .write_data (window_data[WIDTH-1:0]),
      .read_data  (read_data)
    );

    assign window_read_data[m] = 128'(read_data);
  end

  // tile channels
  logic [TILES-1:0]        opi_valid;
  logic [TILES-1:0][1:0]   opi_ctx;
  logic [TILES-1:0][1:0]   opi_sel;
  logic [TILES-1:0][2:0]   opi_slot;
  logic [TILES-1:0][35:0]  opi_data;

  qrd_operand_rotator #(.BANDS(BANDS), .TILES(TILES)) u_rotator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .signature         (signature),
    .initial_diagonal  (d0),
    .init_operand      (init_operand),
    .window_read_data  (window_read_data),
    .read_capture      (read_capture),
    .read_slot         (read_slot),
    .read_zero         (read_zero),
    .signature_capture (signature_capture),
    .signature_slot    (signature_slot),
    .pixel_slice       (window_data),
    .rotate_valid      (rotate_valid),
    .rotate_sel        (rotate_sel),
    .rotate_slot       (rotate_slot),
    .rotate_ctx        (rotate_ctx),
    .opi_valid         (opi_valid),
    .opi_ctx           (opi_ctx),
    .opi_sel           (opi_sel),
    .opi_slot          (opi_slot),
    .opi_data          (opi_data)
  );

  logic [TILES-1:0]        bco_valid;
  logic [TILES-1:0][1:0]   bco_kind;
  logic [TILES-1:0][1:0]   bco_ctx;
  logic [TILES-1:0][5:0]   bco_row;
  logic [TILES-1:0][71:0]  bco_data;
  logic                    bci_valid;
  logic [1:0]              bci_kind;
  logic [1:0]              bci_ctx;
  logic [5:0]              bci_row;
  logic [71:0]             bci_data;

  qrd_broadcast #(.TILES(TILES)) u_broadcast (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bco_valid (bco_valid),
    .bco_kind  (bco_kind),
    .bco_ctx   (bco_ctx),
    .bco_row   (bco_row),
    .bco_data  (bco_data),
    .bci_valid (bci_valid),
    .bci_kind  (bci_kind),
    .bci_ctx   (bci_ctx),
    .bci_row   (bci_row),
    .bci_data  (bci_data)
  );

  logic [TILES-1:0]        red_valid;
  logic [TILES-1:0][1:0]   red_ctx;
  logic [TILES-1:0][1:0]   red_sel;
  logic [TILES-1:0][63:0]  red_data;
  logic [TILES-1:0]        red_fault;
  logic                    sum_valid;
  logic [1:0]              sum_ctx;
  logic [1:0]              sum_sel;
  logic [SUM_WIDTH-1:0]    sum_data;
  logic                    sum_fault;

  qrd_reduction_tree #(.TILES(TILES), .SUM_WIDTH(SUM_WIDTH)) u_reduction (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .red_valid (red_valid),
    .red_ctx   (red_ctx),
    .red_sel   (red_sel),
    .red_data  (red_data),
    .red_fault (red_fault),
    .sum_valid (sum_valid),
    .sum_ctx   (sum_ctx),
    .sum_sel   (sum_sel),
    .sum_data  (sum_data),
    .sum_fault (sum_fault)
  );

  // tiles and their factor banks
  logic [TILES-1:0]        bank_ce;
  logic [TILES-1:0]        bank_we;
  logic [TILES-1:0][7:0]   bank_addr;
  logic [TILES-1:0][31:0]  bank_wdata;
  logic [TILES-1:0][31:0]  bank_rdata;
  // The hardened tile is built at its own default band count and takes no parameter here. A
  // simulation build at another count gives the tiles theirs with QRD_TILE_BANDS, and the check
  // below holds it to the block's.
`ifdef QRD_TILE_BANDS
  localparam int TILE_BANDS = `QRD_TILE_BANDS;
`else
  localparam int TILE_BANDS = 48;
`endif
  for (genvar t = 0; t < TILES; t++) begin : g_tile
`ifdef QRD_TILE_BANDS
    qrd_tile #(.BANDS(TILE_BANDS)) u_tile (
`else
    qrd_tile u_tile (
`endif
      .clk        (clk),
      .rst_n      (core_rst_n),
      .tile_id    (3'(t)),
      .cmd_valid  (cmd_valid),
      .cmd_kind   (cmd_kind),
      .cmd_ctx    (cmd_ctx),
      .cmd_step   (cmd_step),
      .cmd_warm   (cmd_warm),
      .opi_valid  (opi_valid[t]),
      .opi_ctx    (opi_ctx[t]),
      .opi_sel    (opi_sel[t]),
      .opi_slot   (opi_slot[t]),
      .opi_data   (opi_data[t]),
      .bci_valid  (bci_valid),
      .bci_kind   (bci_kind),
      .bci_ctx    (bci_ctx),
      .bci_row    (bci_row),
      .bci_data   (bci_data),
      .bco_valid  (bco_valid[t]),
      .bco_kind   (bco_kind[t]),
      .bco_ctx    (bco_ctx[t]),
      .bco_row    (bco_row[t]),
      .bco_data   (bco_data[t]),
      .bank_ce    (bank_ce[t]),
      .bank_we    (bank_we[t]),
      .bank_addr  (bank_addr[t]),
      .bank_wdata (bank_wdata[t]),
      .bank_rdata (bank_rdata[t]),
      .red_valid  (red_valid[t]),
      .red_ctx    (red_ctx[t]),
      .red_sel    (red_sel[t]),
      .red_data   (red_data[t]),
      .fault      (red_fault[t]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[2*t+1:2*t]),
      .scan_out   (scan_out[2*t+1:2*t])
    );

    qrd_factor_ram u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .bank_ce    (bank_ce[t]),
      .bank_we    (bank_we[t]),
      .bank_addr  (bank_addr[t]),
      .bank_wdata (bank_wdata[t]),
      .bank_rdata (bank_rdata[t])
    );
  end

  // the flow stitches the top's own chains
  assign scan_out[18:16] = '0;

  // score and results
  logic [63:0] result_data;

  qrd_score_unit #(.SUM_WIDTH(SUM_WIDTH)) u_score (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .context_load  (context_load),
    .context_id    (context_id),
    .context_tau   (tau),
    .context_index (load_index),
    .context_warm  (load_warm),
    .restart       (restart),
    .sum_valid     (sum_valid),
    .sum_ctx       (sum_ctx),
    .sum_sel       (sum_sel),
    .sum_data      (sum_data),
    .sum_fault     (sum_fault),
    .result_valid  (result_push),
    .result_data   (result_data),
    .degraded      (degraded)
  );

  qrd_result_queue u_results (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .push              (result_push),
    .push_data         (result_data),
    .occupancy         (queue_occupancy),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready)
  );

  // checks
`ifndef SYNTHESIS
  initial
    assert (TILE_BANDS == BANDS)
      else $fatal(1, "the block has %0d bands and its tiles %0d", BANDS, TILE_BANDS);

  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= core_rst_n ? 0 : reset_cycles + 1;
  end

  // a broadcast is on the tiles' bci_ pins one cycle after the sending tile's output register, so it is in
  // their input registers in the second cycle and in an operand register in the third
  logic [TILES-1:0]       sent_valid;
  logic [TILES-1:0][81:0] sent_word;
  int unsigned            broadcast_checks = 0;

  always @(posedge clk) begin
    sent_valid <= bco_valid;
    for (int t = 0; t < TILES; t++)
      sent_word[t] <= {bco_kind[t], bco_ctx[t], bco_row[t], bco_data[t]};
  end

  always @(posedge clk) begin
    if (core_rst_n && reset_cycles == 4) begin
      assert (bci_valid == |sent_valid)
        else $error("bci_valid %b one cycle after bco_valid %b", bci_valid, sent_valid);
      for (int t = 0; t < TILES; t++)
        if (sent_valid[t]) begin
          assert ({bci_kind, bci_ctx, bci_row, bci_data} == sent_word[t])
            else $error("broadcast of tile %0d not on the tiles' pins one cycle later", t);
          broadcast_checks <= broadcast_checks + 1;
        end
    end
  end

  // a bank read from the tile's address register in cycle t is in the top's read register in t + 2, so in the
  // tile's input register in t + 3 and in an operand register in t + 4
  logic [31:0]                bank_copy [TILES][256];
  bit   [256*TILES-1:0]       bank_copy_known = '0;
  logic [TILES-1:0]           read_issued [2];
  logic [TILES-1:0]           read_known [2];
  logic [TILES-1:0][31:0]     read_expected [2];
  int unsigned                bank_read_checks = 0;

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      read_issued[0][t]   <= bank_ce[t] & !bank_we[t];
      read_known[0][t]    <= bank_copy_known[256*t + int'(bank_addr[t])];
      read_expected[0][t] <= bank_copy[t][bank_addr[t]];
      if (bank_ce[t] && bank_we[t]) begin
        bank_copy[t][bank_addr[t]]                  <= bank_wdata[t];
        bank_copy_known[256*t + int'(bank_addr[t])] <= 1'b1;
      end
    end
    read_issued[1]   <= read_issued[0];
    read_known[1]    <= read_known[0];
    read_expected[1] <= read_expected[0];
  end

  always @(posedge clk) begin
    if (core_rst_n && reset_cycles == 4) begin
      for (int t = 0; t < TILES; t++)
        if (read_issued[1][t] && read_known[1][t]) begin
          assert (bank_rdata[t] == read_expected[1][t])
            else $error("bank %0d read register holds 0x%08x two cycles after the read, 0x%08x expected", t,
                        bank_rdata[t], read_expected[1][t]);
          bank_read_checks <= bank_read_checks + 1;
        end
    end
  end
`endif

endmodule
