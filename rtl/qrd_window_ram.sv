module qrd_window_ram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic       gated_clk;
  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;

  // request register
  qrd_clock_gate u_gate (
    .clk          (clk),
    .enable       (request),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else
      enable_q <= request;
  end

  always_ff @(posedge gated_clk) begin
    write_q   <= write;
    address_q <= address;
  end

  // write data comes straight from the feeder, which holds it for the cycle after the request
  generate
    if (WIDTH == 128) begin : g_wide
      fakeram_256x128 u_macro (
        .rd_out  (read_data),
        .addr_in (address_q),
        .we_in   (write_q),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable_q)
      );
    end else begin : g_narrow
      fakeram_256x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address_q),
        .we_in   (write_q),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable_q)
      );
    end
  endgenerate

endmodule
