module qrd_set_transfer #(
  parameter int BANDS = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   commit_request,
  output logic                   commit_ack,
  input  logic [15:0]            committed_tau,
  input  logic [31:0]            committed_d0,
  input  logic [BANDS-1:0][15:0] committed_signature,
  input  logic                   committed_start,

  input  logic                   slot_boundary,
  output logic                   has_set,
  output logic                   start_request,
  output logic [15:0]            tau,
  output logic [31:0]            d0,
  output logic [BANDS-1:0][15:0] signature
);

  logic request_seen;
  logic capture;
  logic gated_clk;

  qrd_sync_bit u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (request_seen)
  );

  // a set is taken only at a slot boundary, so every pixel sees one whole set
  assign capture       = slot_boundary & request_seen & !commit_ack;
  assign start_request = capture & (committed_start | !has_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      has_set    <= 1'b0;
    end else if (capture) begin
      commit_ack <= 1'b1;
      has_set    <= 1'b1;
    end else if (!request_seen) begin
      commit_ack <= 1'b0;
    end
  end

  // the committed set is held still by the register side until the acknowledge
  qrd_clock_gate u_gate (
    .clk          (clk),
    .enable       (capture),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    tau       <= committed_tau;
    d0        <= committed_d0;
    signature <= committed_signature;
  end

endmodule
