`timescale 1ns/1ps

module xcheck_tb;

  localparam int BANDS = 48;
  localparam int BEATS = (BANDS + 1) / 2;

  // An output is checked from the third rising edge of its own clock at which the reset pin is seen low: the
  // synchronizer takes two edges, and the output flops take the synchronous reset at the third.
  localparam int RESET_EDGES = 3;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_WAIT_LIMIT = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TAU = 12'h004;
  localparam logic [11:0] ADDR_D0 = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SIG = 12'h100;
  localparam logic [11:0] ADDR_UNLISTED = 12'h0F0;

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.488 clk = ~clk;

  initial begin
    #1.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // dut, every input at its idle value
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [18:0] scan_out;

  colonia_qrd #(.BANDS(BANDS)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_pix_tdata  (pix_tdata),
    .s_axis_pix_tvalid (pix_tvalid),
    .s_axis_pix_tready (pix_tready),
    .s_axis_pix_tlast  (pix_tlast),
    .m_axis_res_tdata  (res_tdata),
    .m_axis_res_tvalid (res_tvalid),
    .m_axis_res_tready (res_tready),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (19'd0),
    .scan_out          (scan_out)
  );

  // verdict
  task automatic report_unknown(input string name);
    $display("XCHECK FAIL: %s unknown at %0t ps", name, $time);
    $fatal(1, "XCHECK FAIL");
  endtask

  // reset edges seen per domain, held once reached so the checks stay armed through later resets
  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge clk)
    if (!rst_n && core_reset_edges < RESET_EDGES)
      core_reset_edges <= core_reset_edges + 1;

  always @(posedge apb_clk)
    if (!apb_rst_n && apb_reset_edges < RESET_EDGES)
      apb_reset_edges <= apb_reset_edges + 1;

  // outputs sampled half a cycle after each edge
  int core_samples = 0;
  int apb_samples = 0;
  int result_beats = 0;
  int results_taken = 0;
  int read_samples = 0;

  always @(negedge clk) begin
    if (core_reset_edges == RESET_EDGES) begin
      core_samples++;
      if ($isunknown(pix_tready))
        report_unknown("s_axis_pix_tready");
      if ($isunknown(res_tvalid))
        report_unknown("m_axis_res_tvalid");
      if (res_tvalid) begin
        result_beats++;
        if ($isunknown(res_tdata))
          report_unknown("m_axis_res_tdata");
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_reset_edges == RESET_EDGES) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr");
      if (apb_pready && apb_psel && apb_penable && !apb_pwrite) begin
        read_samples++;
        if ($isunknown(apb_prdata))
          report_unknown("apb_prdata");
      end
    end
  end

  // pseudo-random numbers, own generator so that runs repeat
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // result sink, ready three cycles in four
  always @(posedge clk) begin
    res_tready <= (next_random(4) != 0);
    if (res_tvalid === 1'b1 && res_tready)
      results_taken++;
  end

  // pixel stream, whole pixels with gaps, one misframed pixel every eight
  // Each pixel in flight slows the simulation, so a run sends only a few.
  bit streaming = 1'b0;
  int pixel_limit = 2;

  initial begin
    int unsigned pixel;
    int          cut;

    pixel = 0;
    forever begin
      wait (streaming && pixel < pixel_limit);
      cut = (pixel % 8 == 5) ? 7 : BEATS - 1;
      for (int beat = 0; beat <= cut; beat++) begin
        @(posedge clk);
        pix_tvalid <= 1'b1;
        pix_tdata  <= {16'(500 + next_random(3000)), 16'(500 + next_random(3000))};
        pix_tlast  <= (beat == cut);
        do @(posedge clk); while (pix_tready !== 1'b1);
        pix_tvalid <= 1'b0;
        pix_tlast  <= 1'b0;
        pix_tdata  <= '0;
        repeat (next_random(3)) @(posedge clk);
      end
      pixel++;
    end
  end

  // apb transfers; none ends while the apb side is in reset, so a wait is cut short then
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT && apb_rst_n);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= '0;
    apb_pwdata  <= '0;
  endtask

  task automatic write_set(input logic [15:0] tau, input logic [31:0] d0, input logic [31:0] commit);
    apb_access(1'b1, ADDR_TAU, 32'(tau));
    apb_access(1'b1, ADDR_D0, d0);
    apb_access(1'b1, ADDR_SIG, 32'd1200);
    apb_access(1'b1, ADDR_SIG + 12'(4 * (BANDS - 1)), 32'd900);
    apb_access(1'b1, ADDR_COMMIT, commit);
  endtask

  task automatic poll_registers(input int count);
    for (int i = 0; i < count; i++) begin
      apb_access(1'b0, ADDR_STATUS, '0);
      apb_access(1'b0, ADDR_ID, '0);
      apb_access(1'b0, ADDR_UNLISTED, '0);
      apb_access(1'b1, ADDR_UNLISTED, 32'hFFFF_FFFF);
    end
  endtask

  // scenarios, run as separate simulations so that they can run side by side
  string scenario;
  bit    need_results;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "results";
    need_results = scenario == "results";

    // both resets from time zero, each held twice its minimum
    fork
      begin
        repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (2 * APB_RESET_CYCLES) @(posedge apb_clk);
        apb_rst_n <= 1'b1;
      end
    join

    // a set with a start, then pixels
    write_set(16'h0800, 32'(40 << 16), 32'h3);
    streaming = 1'b1;

    if (scenario == "results") begin
      // pixels until a result has left
      fork
        poll_registers(4);
        wait (results_taken >= 1);
      join
    end else if (scenario == "core_reset") begin
      // core reset held while the apb side keeps working and commits again
      repeat (300) @(posedge clk);
      rst_n <= 1'b0;
      fork
        begin
          repeat (3 * CORE_RESET_CYCLES) @(posedge clk);
          rst_n <= 1'b1;
        end
        begin
          poll_registers(1);
          write_set(16'h0900, 32'(40 << 16), 32'h1);
        end
      join
      poll_registers(4);
    end else if (scenario == "apb_reset") begin
      // apb reset held while pixels stream
      repeat (300) @(posedge clk);
      @(posedge apb_clk);
      apb_rst_n <= 1'b0;
      repeat (3 * APB_RESET_CYCLES) @(posedge apb_clk);
      apb_rst_n <= 1'b1;
      write_set(16'h0A00, 32'(48 << 16), 32'h3);
      poll_registers(4);
    end else begin
      $display("XCHECK FAIL: unknown scenario %s", scenario);
      $fatal(1, "XCHECK FAIL");
    end

    // a check that saw nothing proves nothing
    $display("xcheck %s: %0d core samples, %0d apb samples, %0d result beats checked, %0d taken, %0d reads checked",
             scenario, core_samples, apb_samples, result_beats, results_taken, read_samples);
    if (core_samples < 500 || apb_samples < 50 || read_samples == 0 || (need_results && results_taken == 0)) begin
      $display("XCHECK FAIL: too few samples");
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // watchdog
  initial begin
    #6us;
    $display("XCHECK FAIL: watchdog at %0t ps", $time);
    $fatal(1, "XCHECK FAIL");
  end

endmodule
