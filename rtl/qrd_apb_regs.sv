module qrd_apb_regs #(
  parameter int BANDS = 48
) (
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  scan_en,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  output logic                  commit_request,
  input  logic                  commit_ack,
  output logic [15:0]           committed_tau,
  output logic [31:0]           committed_d0,
  output logic [BANDS-1:0][15:0] committed_signature,
  output logic                  committed_start,

  input  logic                  core_in_reset,
  input  logic                  core_has_set,
  input  logic                  core_ready,
  input  logic                  core_degraded,
  input  logic                  core_framing
);

  localparam logic [31:0] ID_VALUE = 32'h51d0_0000 | 32'(BANDS);

  // core status into this clock
  logic ack_seen;
  logic reset_seen;
  logic has_set_seen;
  logic ready_seen;
  logic degraded_seen;
  logic framing_seen;

  qrd_sync_bit u_sync_ack      (.clk(apb_clk), .rst_n(apb_rst_n), .d(commit_ack),    .q(ack_seen));
  qrd_sync_bit u_sync_reset    (.clk(apb_clk), .rst_n(apb_rst_n), .d(core_in_reset), .q(reset_seen));
  qrd_sync_bit u_sync_has_set  (.clk(apb_clk), .rst_n(apb_rst_n), .d(core_has_set),  .q(has_set_seen));
  qrd_sync_bit u_sync_ready    (.clk(apb_clk), .rst_n(apb_rst_n), .d(core_ready),    .q(ready_seen));
  qrd_sync_bit u_sync_degraded (.clk(apb_clk), .rst_n(apb_rst_n), .d(core_degraded), .q(degraded_seen));
  qrd_sync_bit u_sync_framing  (.clk(apb_clk), .rst_n(apb_rst_n), .d(core_framing),  .q(framing_seen));

  // address decode
  logic       start;
  logic       stall;
  logic       answer;
  logic       is_id;
  logic       is_tau;
  logic       is_d0;
  logic       is_commit;
  logic       is_status;
  logic       is_signature;
  logic       listed;
  logic [5:0] band;

  // a transfer is answered in its setup phase, or in its access phase if the setup was missed
  assign start        = apb_psel & (!apb_penable | !apb_pready);
  assign band         = apb_paddr[7:2];
  assign is_id        = apb_paddr[11:2] == 10'h000;
  assign is_tau       = apb_paddr[11:2] == 10'h001;
  assign is_d0        = apb_paddr[11:2] == 10'h002;
  assign is_commit    = apb_paddr[11:2] == 10'h003;
  assign is_status    = apb_paddr[11:2] == 10'h004;
  assign is_signature = apb_paddr[11:8] == 4'h1 && 32'(band) < 32'(BANDS);
  assign listed       = is_id | is_tau | is_d0 | is_commit | is_status | is_signature;

  // working set, one gated register each
  logic [15:0]            work_tau;
  logic [31:0]            work_d0;
  logic [BANDS-1:0][15:0] work_signature;
  logic                   write_access;

  assign write_access = answer & apb_pwrite;

  qrd_apb_word #(.WIDTH(16)) u_tau (
    .clk (apb_clk), .rst_n (apb_rst_n), .scan_en (scan_en),
    .write (write_access & is_tau), .data (apb_pwdata[15:0]), .value (work_tau)
  );

  qrd_apb_word #(.WIDTH(32)) u_d0 (
    .clk (apb_clk), .rst_n (apb_rst_n), .scan_en (scan_en),
    .write (write_access & is_d0), .data (apb_pwdata), .value (work_d0)
  );

  for (genvar i = 0; i < BANDS; i++) begin : g_signature
    qrd_apb_word #(.WIDTH(16)) u_band (
      .clk (apb_clk), .rst_n (apb_rst_n), .scan_en (scan_en),
      .write (write_access && is_signature && band == 6'(i)), .data (apb_pwdata[15:0]), .value (work_signature[i])
    );
  end

  // commit handshake
  logic busy;
  logic commit_fire;
  logic committed;
  logic resend;
  logic reset_access;

  // An access that was on the bus while the reset was asserted is answered when the reset is released,
  // but its COMMIT fires nothing, because the working set it would commit holds the reset values.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      reset_access <= apb_psel;
    else if (!apb_psel || apb_pready)
      reset_access <= 1'b0;
  end

  assign busy        = commit_request | ack_seen;
  assign stall       = start & apb_pwrite & is_commit & busy;
  assign answer      = start & !stall & apb_rst_n;
  assign commit_fire = write_access & is_commit & apb_pwdata[0] & !reset_access;
  assign resend      = committed && !busy && !reset_seen && !has_set_seen && !(start && apb_pwrite && is_commit);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      commit_request <= 1'b0;
      committed      <= 1'b0;
    end else begin
      if (reset_seen)
        commit_request <= 1'b0;
      else if (commit_fire || resend)
        commit_request <= 1'b1;
      else if (ack_seen)
        commit_request <= 1'b0;
      if (commit_fire)
        committed <= 1'b1;
    end
  end

  // the committed copy survives a register reset, because the core may be taking it
  logic commit_clk;

  qrd_clock_gate u_commit_gate (
    .clk          (apb_clk),
    .enable       (commit_fire),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gated_clk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed_tau       <= work_tau;
    committed_d0        <= work_d0;
    committed_signature <= work_signature;
    committed_start     <= apb_pwdata[1];
  end

  // framing report, armed once the synchronizer holds a real sample
  logic       framing;
  logic       framing_last;
  logic [1:0] settle;
  logic       framing_rise;

  assign framing_rise = &settle & framing_seen & !framing_last;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      framing      <= 1'b0;
      framing_last <= 1'b0;
      settle       <= '0;
    end else begin
      framing_last <= framing_seen;
      if (!(&settle))
        settle <= settle + 1'b1;
      if (framing_rise)
        framing <= 1'b1;
      else if (write_access && is_status && apb_pwdata[4])
        framing <= 1'b0;
    end
  end

  // read data and response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_tau)
      read_value = 32'(work_tau);
    if (is_d0)
      read_value = work_d0;
    if (is_status)
      read_value = {27'd0, framing, degraded_seen, ready_seen, committed, busy};
    if (is_signature)
      read_value = 32'(work_signature[band]);
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= answer;
      if (answer) begin
        apb_pslverr <= !listed;
        apb_prdata  <= apb_pwrite ? '0 : read_value;
      end
    end
  end

endmodule
