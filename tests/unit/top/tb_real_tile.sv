`timescale 1ps/1ps
module tb_real_tile;

  localparam int N = 48;
  localparam int BEATS = N / 2;
  localparam int PIXELS = 6;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [31:0] s_axis_pix_tdata = 0;
  logic        s_axis_pix_tvalid = 0;
  logic        s_axis_pix_tready;
  logic        s_axis_pix_tlast = 0;
  logic [63:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tready = 1;
  logic        apb_clk = 0;
  logic        apb_rst_n = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [18:0] scan_out;

  always #488 clk = !clk;
  always #5000 apb_clk = !apb_clk;

  colonia_qrd #(.BANDS(N)) dut (
    .clk, .rst_n,
    .s_axis_pix_tdata, .s_axis_pix_tvalid, .s_axis_pix_tready, .s_axis_pix_tlast,
    .m_axis_res_tdata, .m_axis_res_tvalid, .m_axis_res_tready,
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (19'd0), .scan_out
  );

  int errors = 0;
  int results = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1 apb_penable = 1;
    @(posedge apb_clk);
    while (!apb_pready)
      @(posedge apb_clk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  always @(posedge clk) begin
    if (m_axis_res_tvalid && m_axis_res_tready) begin
      $display("result %0d: 0x%016x", results, m_axis_res_tdata);
      if (m_axis_res_tdata[47:32] == 16'd0 || m_axis_res_tdata[31:16] == 16'd0 || m_axis_res_tdata[15:0] == 16'd0) begin
        errors++;
        $display("empty sums");
      end
      if (m_axis_res_tdata[59:48] != 12'(results) || !m_axis_res_tdata[60]) begin
        errors++;
        $display("wrong index or warm flag");
      end
      results++;
    end
  end

  initial begin
    repeat (3) @(posedge apb_clk);
    #1 apb_rst_n = 1;
    repeat (12) @(posedge clk);
    #1 rst_n = 1;
    apb_write(12'h004, 32'h0000_8000);
    apb_write(12'h008, 32'h0100_0000);
    for (int i = 0; i < N; i++)
      apb_write(12'h100 + 12'(4 * i), 32'(10 + 3 * i));
    apb_write(12'h00c, 32'h1);
    // the first pixel after a core reset is dropped through its tlast
    for (int number = 0; number <= PIXELS; number++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        #1;
        s_axis_pix_tvalid = 1;
        s_axis_pix_tdata = {16'(100 + number * 7 + 2 * beat + 1), 16'(120 + number * 5 + 2 * beat)};
        s_axis_pix_tlast = beat == BEATS - 1;
        @(posedge clk);
        while (!s_axis_pix_tready)
          @(posedge clk);
      end
      #1 s_axis_pix_tvalid = 0;
    end
    wait (results == PIXELS);
    if (dut.bank_read_checks == 0 || dut.broadcast_checks == 0) begin
      errors++;
      $display("latency assertions of the top not exercised");
    end
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #100_000_000;
    $display("time-out with %0d results", results);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
