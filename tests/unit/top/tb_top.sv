`timescale 1ps/1ps
module tb_top;

  localparam int N      = 48;
  localparam int BEATS  = N / 2;
  localparam int PIXELS = 300;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [31:0] s_axis_pix_tdata;
  logic        s_axis_pix_tvalid;
  logic        s_axis_pix_tready;
  logic        s_axis_pix_tlast;
  logic [63:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tready;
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
  logic [18:0] scan_in = 0;
  logic [18:0] scan_out;

  always #488 clk = !clk;
  always #5000 apb_clk = !apb_clk;

  colonia_qrd #(.BANDS(N)) dut (
    .clk, .rst_n,
    .s_axis_pix_tdata, .s_axis_pix_tvalid, .s_axis_pix_tready, .s_axis_pix_tlast,
    .m_axis_res_tdata, .m_axis_res_tvalid, .m_axis_res_tready,
    .apb_clk, .apb_rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in, .scan_out
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("%0t: %s", $time, what);
  endtask

  // apb master
  int last_wait;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    last_wait = 0;
    @(posedge apb_clk);
    while (!apb_pready) begin
      last_wait++;
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write to 0x%03x answered with an error", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read of 0x%03x answered with an error", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("0x%03x reads 0x%08x, expected 0x%08x", address, data, value));
  endtask

  // register sets known to the checker
  typedef struct {
    logic [15:0] tau;
    logic [15:0] sig [N];
  } set_t;

  set_t sets [2];

  task automatic write_set(input int which);
    apb_write(12'h004, 32'(sets[which].tau));
    for (int i = 0; i < N; i++)
      apb_write(12'h100 + 12'(4 * i), 32'(sets[which].sig[i]));
  endtask

  // pixel stream
  typedef logic [15:0] pixel_t [N];

  logic [16*N-1:0] sent [$];
  pixel_t window [256];
  int     stream_done = 0;
  int     stall_percent = 20;

  function automatic logic [16*N-1:0] pack(input pixel_t p);
    for (int b = 0; b < N; b++)
      pack[16*b +: 16] = p[b];
  endfunction

  function automatic pixel_t unpack(input logic [16*N-1:0] bits);
    for (int b = 0; b < N; b++)
      unpack[b] = bits[16*b +: 16];
  endfunction

  function automatic pixel_t make_pixel(input int number);
    pixel_t p;
    for (int b = 0; b < N; b++)
      p[b] = (number % 3 == 0) ? 16'($urandom) : 16'($urandom_range(0, 63));
    if (number == 40 || number == 41)
      p[0] = 16'hfa17;
    if (number == 60)
      p[0] = 16'hbeef;
    return p;
  endfunction

  task automatic send_beat(input logic [31:0] data, input logic last);
    while ($urandom_range(0, 99) < stall_percent) begin
      s_axis_pix_tvalid = 1'b0;
      @(posedge clk);
      #1;
    end
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tdata  = data;
    s_axis_pix_tlast  = last;
    @(posedge clk);
    while (!s_axis_pix_tready)
      @(posedge clk);
    #1;
    s_axis_pix_tvalid = 1'b0;
  endtask

  task automatic send_pixel(input pixel_t p, input int last_at);
    for (int beat = 0; beat < BEATS; beat++) begin
      send_beat({p[2*beat+1], p[2*beat]}, beat == last_at);
      if (beat == last_at)
        break;
    end
  endtask

  // result checker
  int   results = 0;
  int   expected_index = 0;
  int   degraded_seen = 0;
  int   set_switch = -1;
  int   ready_percent = 100;
  int   epoch_base = 0;

  function automatic logic [15:0] saturate(input logic signed [127:0] value);
    logic signed [127:0] shifted;
    shifted = value >>> 8;
    if (shifted > 32767)
      return 16'h7fff;
    if (shifted < -32768)
      return 16'h8000;
    return shifted[15:0];
  endfunction

  function automatic logic [63:0] expected_beat(input pixel_t p, input pixel_t leaving, input int index,
                                                input logic warm, input int which, input logic degraded_before);
    logic signed [127:0] wz, zz, ww;
    logic [255:0]        left, right;
    logic                target, fault;
    wz = 0;
    zz = 0;
    ww = 0;
    if (p[0] == 16'hbeef) begin
      wz = 128'sh7fff_ffff_ffff_fff0 * 8;
      zz = wz;
      ww = wz;
    end else begin
      for (int b = 0; b < N; b++) begin
        wz += (128'(p[b]) - (warm ? 128'd0 : 128'(leaving[b]))) * 128'(sets[which].sig[b]);
        zz += 128'(p[b]) * 128'(p[b]);
        ww += 128'(sets[which].sig[b]) * 128'(sets[which].sig[b]);
      end
    end
    left   = 256'(wz * wz) << 16;
    right  = 256'(sets[which].tau) * 256'(ww) * 256'(zz);
    target = left >= right;
    fault  = p[0] == 16'hfa17;
    return {target, fault, degraded_before | fault, warm, 12'(index), saturate(wz), saturate(zz), saturate(ww)};
  endfunction

  logic degraded_model = 0;

  always @(posedge clk) begin
    #1;
    m_axis_res_tready = $urandom_range(0, 99) < ready_percent;
  end

  // the pins mean nothing until a reset has acted, because flops start at any value
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= dut.core_rst_n ? 0 : reset_cycles + 1;
  end

  always @(posedge clk) begin
    if (m_axis_res_tvalid && m_axis_res_tready && reset_cycles == 4) begin
      pixel_t p;
      logic   warm;
      logic [63:0] want0, want1;
      int     index;
      if (sent.size() == 0) begin
        fail("result without an accepted pixel");
      end else begin
        p = unpack(sent.pop_front());
        index = expected_index;
        warm = index < 256;
        want0 = expected_beat(p, window[index % 256], index, warm, 0, degraded_model);
        want1 = expected_beat(p, window[index % 256], index, warm, 1, degraded_model);
        if (m_axis_res_tdata == want1 && m_axis_res_tdata != want0) begin
          if (set_switch < 0)
            set_switch = results;
        end else if (m_axis_res_tdata == want0) begin
          if (set_switch >= 0 && want0 != want1)
            fail($sformatf("result %0d went back to the old set", results));
        end else begin
          fail($sformatf("result %0d: 0x%016x, expected 0x%016x or 0x%016x (sums %0d %0d %0d)", results, m_axis_res_tdata,
                         want0, want1, $signed(dut.u_score.sum_wz), $signed(dut.u_score.sum_zz), $signed(dut.u_score.sum_ww)));
        end
        degraded_model = degraded_model | (p[0] == 16'hfa17);
        if (m_axis_res_tdata[61])
          degraded_seen++;
        window[index % 256] = p;
        expected_index++;
        results++;
      end
    end
  end

  // properties of the pins
  logic core_reset_last = 1'b0;

  always @(posedge clk) begin
    if (core_reset_last && !dut.core_rst_n && (s_axis_pix_tready || m_axis_res_tvalid))
      fail("stream handshake active in reset");
    core_reset_last <= !dut.core_rst_n;
  end

  // tready from the pins alone: low from the beat that completes a pixel until the pixel starts, and otherwise
  // high one cycle after the core accepts pixels; sampled between edges
  int   framing_position = 0;
  bit   framing_drop = 1;
  bit   pixel_waits = 0;
  bit   tready_expected = 0;
  int   waits_seen = 0;

  always @(negedge clk) begin
    if (!dut.core_rst_n) begin
      framing_position = 0;
      framing_drop = 1;
      pixel_waits = 0;
      tready_expected = 0;
    end else begin
      if (s_axis_pix_tready !== tready_expected)
        fail($sformatf("s_axis_pix_tready %b, %b expected (pixel waiting %b)", s_axis_pix_tready, tready_expected,
                       pixel_waits));
      if (dut.pixel_start)
        pixel_waits = 0;
      if (s_axis_pix_tvalid && s_axis_pix_tready) begin
        if (framing_drop) begin
          framing_drop = !s_axis_pix_tlast;
        end else if (framing_position == BEATS - 1 || s_axis_pix_tlast) begin
          if (framing_position == BEATS - 1 && s_axis_pix_tlast) begin
            pixel_waits = 1;
            waits_seen++;
          end
          framing_drop = framing_position == BEATS - 1 && !s_axis_pix_tlast;
          framing_position = 0;
        end else begin
          framing_position++;
        end
      end
      tready_expected = dut.factor_ready && !pixel_waits;
    end
  end

  logic        held_valid = 0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (held_valid && reset_cycles == 4 && (!m_axis_res_tvalid || m_axis_res_tdata != held_data))
      fail("result withdrawn before it was taken");
    held_valid <= m_axis_res_tvalid && !m_axis_res_tready;
    held_data  <= m_axis_res_tdata;
  end

  // stimulus
  initial begin
    logic [31:0] data;
    logic        error;
    int          number;

    s_axis_pix_tvalid = 0;
    s_axis_pix_tlast = 0;
    s_axis_pix_tdata = 0;
    m_axis_res_tready = 0;
    for (int which = 0; which < 2; which++) begin
      sets[which].tau = which == 0 ? 16'h8000 : 16'h0400;
      for (int i = 0; i < N; i++)
        sets[which].sig[i] = 16'($urandom_range(0, 200));
    end

    repeat (3) @(posedge apb_clk);
    #1 apb_rst_n = 1;
    repeat (12) @(posedge clk);
    #1 rst_n = 1;

    $display("%0t: out of reset", $time);
    // registers after reset
    expect_read(12'h000, 32'h51d0_0030, '1);
    expect_read(12'h010, 32'h0, '1);
    apb_access(1'b0, 12'h020, 32'd0, data, error);
    if (!error || data != 0)
      fail("unlisted address did not answer with an error");
    apb_access(1'b0, 12'h100 + 12'(4 * N), 32'd0, data, error);
    if (!error)
      fail("signature beyond N did not answer with an error");
    if (s_axis_pix_tready)
      fail("pixels accepted before a committed set");

    $display("%0t: registers checked", $time);
    // first commit starts the core
    write_set(0);
    apb_write(12'h008, 32'h0100_0000);
    expect_read(12'h004, 32'(sets[0].tau), '1);
    expect_read(12'h100 + 12'd4 * 12'd7, 32'(sets[0].sig[7]), '1);
    apb_write(12'h00c, 32'h1);
    expect_read(12'h010, 32'h3, 32'h3);
    data = 0;
    for (int i = 0; i < 400 && !data[2]; i++)
      apb_read(12'h010, data);
    if (!data[2])
      fail("core never became ready");
    if (data[0])
      fail("commit still busy after the core took it");
    if (dut.g_tile[3].u_tile.init_count != 1 || dut.g_tile[3].u_tile.init_d0 != 32'h0100_0000)
      fail("INIT missing or with the wrong d0");

    // misplaced tlast, then a missing one; neither takes an index
    fork
      begin
        pixel_t p;
        p = make_pixel(1000);
        send_pixel(p, 10);
        p = make_pixel(1001);
        send_pixel(p, -1);
        send_beat(32'h0, 1'b0);
        send_beat(32'h0, 1'b1);
        for (number = 0; number < PIXELS; number++) begin
          p = make_pixel(number);
          sent.push_back(pack(p));
          send_pixel(p, BEATS - 1);
        end
        stream_done = 1;
      end
      begin
        // back-pressure that fills the queue, then a slow consumer
        ready_percent = 0;
        wait (results == 0 && dut.u_results.occupancy == 3'd4);
        repeat (5000) @(posedge clk);
        if (s_axis_pix_tready && dut.u_scheduler.in_flight != 0)
          fail("pixels admitted with a full queue");
        ready_percent = 30;
        wait (results >= 20);
        ready_percent = 100;
      end
      begin
        wait (sent.size() > 2 || results > 0);
        expect_read(12'h010, 32'h10, 32'h10);
        apb_write(12'h010, 32'h10);
        expect_read(12'h010, 32'h00, 32'h10);
        // new set mid-stream, then a second commit that has to wait for the first
        wait (results >= 100);
        sets[1].tau = sets[1].tau;
        write_set(1);
        apb_write(12'h00c, 32'h1);
        apb_write(12'h00c, 32'h1);
        if (last_wait == 0)
          fail("second commit did not wait for the first");
      end
    join

    wait (results == PIXELS);
    if (set_switch < 0)
      fail("the second set never applied");
    if (degraded_seen == 0)
      fail("no degraded result");

    // a restart clears the index and the degraded state
    expect_read(12'h010, 32'h8, 32'h8);
    apb_write(12'h00c, 32'h3);
    data = 32'h1;
    for (int i = 0; i < 400 && data[0]; i++)
      apb_read(12'h010, data);
    if (data[2])
      fail("core ready while its factor is initialized");
    for (int i = 0; i < 400 && !data[2]; i++)
      apb_read(12'h010, data);
    if (data[3])
      fail("degraded survived a start");
    if (dut.g_tile[0].u_tile.init_count != 2)
      fail("no second INIT");
    expected_index = 0;
    degraded_model = 0;
    for (number = 0; number < 4; number++) begin
      pixel_t p;
      p = make_pixel(number + 1);
      sent.push_back(pack(p));
      send_pixel(p, BEATS - 1);
    end
    wait (results == PIXELS + 4);

    // core reset alone in the middle of a pixel: the set is sent again and the core starts over
    fork
      begin
        for (number = 0; number < 8; number++) begin
          pixel_t p;
          p = make_pixel(number + 7);
          sent.push_back(pack(p));
          send_pixel(p, BEATS - 1);
        end
      end
      begin
        wait (results == PIXELS + 6);
        wait (dut.u_feeder.beat_count == 5'd10);
        @(posedge clk);
        #1 rst_n = 0;
        repeat (8) @(posedge clk);
        sent.delete();
        expected_index = 0;
        degraded_model = 0;
        #1 rst_n = 1;
      end
    join
    wait (sent.size() == 0);
    repeat (5000) @(posedge clk);
    if (dut.g_tile[1].u_tile.init_count != 3)
      fail("no INIT after the core reset");
    expect_read(12'h010, 32'h6, 32'h7);

    $display("%0t: core reset done, results %0d", $time, results);
    // register reset alone: the core keeps its set and goes on
    @(posedge apb_clk);
    #1 apb_rst_n = 0;
    repeat (4) @(posedge apb_clk);
    #1 apb_rst_n = 1;
    repeat (3) @(posedge apb_clk);
    expect_read(12'h010, 32'h4, 32'h7);
    expect_read(12'h004, 32'h0, '1);
    number = results;
    for (int i = 0; i < 3; i++) begin
      pixel_t p;
      p = make_pixel(i + 20);
      sent.push_back(pack(p));
      send_pixel(p, BEATS - 1);
    end
    wait (results == number + 3);
    if (dut.g_tile[1].u_tile.init_count != 3)
      fail("register reset restarted the core");

    $display("%0t: register reset done, results %0d", $time, results);
    // both resets: the core waits for a first commit
    #1;
    rst_n = 0;
    apb_rst_n = 0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1;
    repeat (4) @(posedge apb_clk);
    #1 apb_rst_n = 1;
    repeat (3000) @(posedge clk);
    if (s_axis_pix_tready || dut.has_set)
      fail("core running before a first commit");
    expect_read(12'h010, 32'h0, '1);
    write_set(1);
    apb_write(12'h008, 32'h0100_0000);
    apb_write(12'h00c, 32'h1);
    data = 0;
    for (int i = 0; i < 400 && !data[2]; i++)
      apb_read(12'h010, data);
    if (!data[2] || dut.g_tile[1].u_tile.init_count != 4)
      fail("core did not start on the first commit after both resets");
    expected_index = 0;
    degraded_model = 0;
    number = results;
    // the reset fell between pixels, so the feeder drops the next whole pixel
    send_pixel(make_pixel(29), BEATS - 1);
    for (int i = 0; i < 2; i++) begin
      pixel_t p;
      p = make_pixel(i + 30);
      sent.push_back(pack(p));
      send_pixel(p, BEATS - 1);
    end
    wait (results == number + 2);

    errors += dut.g_tile[0].u_tile.errors + dut.g_tile[1].u_tile.errors + dut.g_tile[2].u_tile.errors
            + dut.g_tile[3].u_tile.errors + dut.g_tile[4].u_tile.errors + dut.g_tile[5].u_tile.errors
            + dut.g_tile[6].u_tile.errors + dut.g_tile[7].u_tile.errors;
    if (dut.g_tile[5].u_tile.bank_checks < PIXELS || dut.g_tile[2].u_tile.broadcast_checks < PIXELS)
      fail("bank or broadcast path not exercised");
    if (dut.bank_read_checks < PIXELS || dut.broadcast_checks < PIXELS)
      fail("latency assertions of the top not exercised");
    if (waits_seen < PIXELS)
      fail("no complete pixel waited for its slot");
    $display("results %0d, set switch at %0d, degraded results %0d, bank checks %0d, broadcasts %0d",
             results, set_switch, degraded_seen, dut.g_tile[5].u_tile.bank_checks,
             dut.g_tile[2].u_tile.broadcast_checks);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2_000_000_000;
    fail($sformatf("time-out: results %0d, sent %0d, occupancy %0d, in flight %0d, ready %0b, staged %0b, factor %0b",
                   results, sent.size(), dut.u_results.occupancy, dut.u_scheduler.in_flight, s_axis_pix_tready,
                   dut.pixel_staged, dut.factor_ready));
    $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
