`timescale 1ns/1ps

module colonia_qrd_tb;

  // netlists have no parameters, so the block's band count is set only in a build at another count
`ifdef BENCH_BANDS
  localparam int BANDS = `BENCH_BANDS;
`else
  localparam int BANDS = 48;
`endif
  localparam int BEATS = (BANDS + 1) / 2;
  localparam int SET_WORDS = BANDS + 2;
  localparam int SLOT_CYCLES = 960;
  localparam int QUEUE_DEPTH = 4;

  localparam int STREAM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 1024;
  localparam int SETS_DEPTH = 8 * SET_WORDS;
  localparam int PLAN_DEPTH = 64;
  localparam int RESULT_DEPTH = 1024;

  localparam logic [31:0] PLAN_MAGIC = 32'h51D0_CA5E;
  localparam logic [31:0] ID_VALUE = 32'h51D0_0000 | BANDS;

  // plan words, as written by tests/gen_cases.py
  localparam int PLAN_BEATS = 1;
  localparam int PLAN_SETS = 2;
  localparam int PLAN_EXPECT_WORDS = 3;
  localparam int PLAN_MIN_COMPARED = 4;
  localparam int PLAN_WATCHDOG_US = 5;
  localparam int PLAN_BANDS = 6;
  localparam int PLAN_TABLES = 8;
  localparam int PLAN_PARAMETERS = 16;
  localparam int PLAN_SPLIT = 32;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TAU = 12'h004;
  localparam logic [11:0] ADDR_D0 = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SIG = 12'h100;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_COMMITTED = 1;
  localparam int STATUS_CORE_READY = 2;
  localparam int STATUS_DEGRADED = 3;
  localparam int STATUS_FRAMING = 4;

  localparam int APB_WAIT_LIMIT = 2000;

  // scoreboard kinds
  localparam int SB_IDLE = 0;
  localparam int SB_SEQUENCE = 1;
  localparam int SB_PAIR = 2;
  localparam int SB_SPLIT = 3;

  // run selection and case files
  string test_name;
  string case_root;
  string case_dir;
  real period_ns;
  int unsigned seed;

  logic [31:0] plan [PLAN_DEPTH];
  logic [33:0] stream [STREAM_DEPTH];
  logic [31:0] sets [SETS_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];

  // clocks
  logic clk;
  logic apb_clk;
  longint unsigned cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.976;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  longint unsigned apb_cycle;

  initial begin
    cycle = 0;
    apb_cycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  // dut
  logic        rst_n;
  logic        apb_rst_n;
  logic [31:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tready;
  logic        pix_tlast;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [18:0] scan_out;

`ifdef BENCH_BANDS
  colonia_qrd #(.BANDS(BANDS)) dut (
`else
  colonia_qrd dut (
`endif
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
  int errors;
  int compared;
  bit scenario_done;

  initial begin
    errors = 0;
    compared = 0;
    scenario_done = 1'b0;
  end

  task automatic finish_run();
    if (errors == 0 && scenario_done && compared >= int'(plan[PLAN_MIN_COMPARED]) && compared > 0) begin
      $display("run %s: %0d result beats compared, %0d needed", test_name, compared, plan[PLAN_MIN_COMPARED]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d failed checks, %0d result beats compared, %0d needed, scenario %s",
               test_name, errors, compared, plan[PLAN_MIN_COMPARED], scenario_done ? "complete" : "incomplete");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t ps, clk cycle %0d)", message, $time, cycle);
    if (errors >= 20)
      finish_run();
  endtask

  function automatic string describe(input logic [63:0] beat);
    return $sformatf("target %0d fault %0d degraded %0d warm %0d index %0d wz %0d zz %0d ww %0d",
                     beat[63], beat[62], beat[61], beat[60], beat[59:48],
                     $signed(beat[47:32]), $signed(beat[31:16]), $signed(beat[15:0]));
  endfunction

  function automatic int parameter_word(input int i);
    return int'(plan[PLAN_PARAMETERS + i]);
  endfunction

  function automatic int table_base(input int t);
    return int'(plan[PLAN_TABLES + 2 * t]);
  endfunction

  function automatic int table_length(input int t);
    return int'(plan[PLAN_TABLES + 2 * t + 1]);
  endfunction

  // pseudo-random numbers, own generators so that runs repeat whatever seeds the simulator
  int unsigned feed_random_state;
  int unsigned ready_random_state;

  function automatic int unsigned feed_random(input int unsigned range);
    feed_random_state = feed_random_state ^ (feed_random_state << 13);
    feed_random_state = feed_random_state ^ (feed_random_state >> 17);
    feed_random_state = feed_random_state ^ (feed_random_state << 5);
    return feed_random_state % range;
  endfunction

  function automatic int unsigned ready_random(input int unsigned range);
    ready_random_state = ready_random_state ^ (ready_random_state << 13);
    ready_random_state = ready_random_state ^ (ready_random_state >> 17);
    ready_random_state = ready_random_state ^ (ready_random_state << 5);
    return ready_random_state % range;
  endfunction

  // stream feeder
  int feed_position;
  int feed_limit;
  bit feed_hold;
  int feed_gap_permille;
  int feed_gap_max;
  int feed_long_gap_permille;
  int feed_long_gap_max;
  int feed_gap_left;
  bit accept_forbidden;
  bit drop_to_tlast;
  int in_core;
  int max_in_core;
  bit core_in_reset;

  initial begin
    feed_position = 0;
    feed_limit = 0;
    feed_hold = 1'b0;
    feed_gap_permille = 0;
    feed_gap_max = 0;
    feed_long_gap_permille = 0;
    feed_long_gap_max = 0;
    feed_gap_left = 0;
    accept_forbidden = 1'b0;
    drop_to_tlast = 1'b1;
    in_core = 0;
    max_in_core = 0;
    core_in_reset = 1'b1;
    pix_tvalid = 1'b0;
    pix_tdata = '0;
    pix_tlast = 1'b0;
  end

  bit accepted;
  logic [33:0] word;
  longint unsigned first_beat_cycle [RESULT_DEPTH];
  longint unsigned last_beat_cycle [RESULT_DEPTH];

  always @(posedge clk) begin
    accepted = pix_tvalid && pix_tready;

    // acceptance of the presented beat
    if (accepted) begin
      word = stream[feed_position];
      if (accept_forbidden)
        fail($sformatf("beat %0d accepted while the core holds no committed set", feed_position));
      if (drop_to_tlast) begin
        if (word[32])
          drop_to_tlast = 1'b0;
      end else if (word[33]) begin
        in_core++;
        if (in_core > max_in_core)
          max_in_core = in_core;
        if (in_core > QUEUE_DEPTH + 1)
          fail($sformatf("%0d pixels accepted and not answered, more than the queue and the staging register hold",
                         in_core));
      end
      if (feed_position / BEATS < RESULT_DEPTH) begin
        if (feed_position % BEATS == 0)
          first_beat_cycle[feed_position / BEATS] = cycle;
        if (word[32])
          last_beat_cycle[feed_position / BEATS] = cycle;
      end
      feed_position++;
      if (feed_gap_permille > 0 && int'(feed_random(1000)) < feed_gap_permille)
        feed_gap_left = 1 + int'(feed_random(feed_gap_max));
      if (feed_long_gap_permille > 0 && int'(feed_random(1000)) < feed_long_gap_permille)
        feed_gap_left = feed_long_gap_max / 2 + int'(feed_random(feed_long_gap_max / 2));
    end

    // next presentation; a presented beat stays until it is taken
    if (pix_tvalid && !accepted && !feed_hold) begin
      pix_tvalid <= 1'b1;
    end else if (feed_gap_left > 0) begin
      feed_gap_left--;
      pix_tvalid <= 1'b0;
    end else if (!feed_hold && feed_position < feed_limit) begin
      word = stream[feed_position];
      pix_tvalid <= 1'b1;
      pix_tdata <= word[31:0];
      pix_tlast <= word[32];
    end else begin
      pix_tvalid <= 1'b0;
    end
  end

  // at full rate tready rises at every slot boundary, in the cycle after the pixel start
  int pixel_starts;
  logic tready_before;

  initial begin
    pixel_starts = 0;
    tready_before = 1'b0;
  end

  always @(posedge clk) begin
    if (pix_tready === 1'b1 && tready_before !== 1'b1)
      pixel_starts++;
    tready_before = pix_tready;
  end

  // result monitor and scoreboard
  int sb_kind;
  int sb_base;
  int sb_length;
  int sb_position;
  int sb_other_base;
  int sb_switch;
  int split_low;
  int split_high;
  int split_position;
  int result_count;
  longint unsigned result_cycle [RESULT_DEPTH];
  bit previous_stalled;
  logic [63:0] previous_data;
  bit fault_run;
  int fault_position;
  int fault_count;
  int ready_mode;
  int ready_left;
  int unsigned draw;
  bit powered;

  initial begin
    sb_kind = SB_IDLE;
    sb_base = 0;
    sb_length = 0;
    sb_position = 0;
    sb_other_base = 0;
    sb_switch = -1;
    split_low = 0;
    split_high = -1;
    split_position = -1;
    result_count = 0;
    previous_stalled = 1'b0;
    previous_data = '0;
    fault_run = 1'b0;
    fault_position = -1;
    fault_count = 0;
    ready_mode = 0;
    ready_left = 0;
    res_tready = 1'b1;
    powered = 1'b0;
  end

  task automatic check_flags(input logic [63:0] beat);
    if (!fault_run || sb_kind != SB_SEQUENCE)
      return;
    if (fault_count == 0) begin
      if (beat[62] || beat[61])
        fail($sformatf("result %0d: fault %0d degraded %0d, no fault expected", sb_position, beat[62], beat[61]));
    end else if (beat[62] != (sb_position >= fault_position && sb_position < fault_position + fault_count) ||
                 beat[61] != (sb_position >= fault_position)) begin
      fail($sformatf("result %0d: fault %0d degraded %0d, the fault belongs to results %0d to %0d only and degraded to every later one",
                     sb_position, beat[62], beat[61], fault_position, fault_position + fault_count - 1));
    end
  endtask

  task automatic score(input logic [63:0] beat);
    automatic logic [63:0] first;
    automatic logic [63:0] second;
    compared++;
    case (sb_kind)
      SB_SEQUENCE: begin
        if (sb_position >= sb_length) begin
          fail($sformatf("result beat beyond the %0d expected: %s", sb_length, describe(beat)));
        end else begin
          first = expected[sb_base + sb_position];
          check_flags(beat);
          if (beat !== first)
            fail($sformatf("result %0d mismatch\n  got      %016h %s\n  expected %016h %s",
                           sb_position, beat, describe(beat), first, describe(first)));
        end
        sb_position++;
      end
      SB_PAIR: begin
        if (sb_position >= sb_length) begin
          fail($sformatf("result beat beyond the %0d expected: %s", sb_length, describe(beat)));
        end else begin
          first = expected[sb_base + sb_position];
          second = expected[sb_other_base + sb_position];
          if (sb_switch < 0 && beat === first) begin
          end else if (beat === second) begin
            if (sb_switch < 0) begin
              sb_switch = sb_position;
              $display("result %0d is the first under the new set", sb_position);
            end
          end else begin
            fail($sformatf("result %0d matches neither set%s\n  got      %016h %s\n  old set  %016h %s\n  new set  %016h %s",
                           sb_position, sb_switch >= 0 ? " after the switch to the new one" : "",
                           beat, describe(beat), first, describe(first), second, describe(second)));
          end
        end
        sb_position++;
      end
      SB_SPLIT: begin
        if (sb_position >= sb_length) begin
          fail($sformatf("result beat beyond the %0d expected: %s", sb_length, describe(beat)));
        end else if (split_position < 0 && beat === expected[sb_base + sb_position]) begin
        end else if (split_position < 0 && sb_position >= split_low && sb_position <= split_high &&
                     beat === expected[int'(plan[PLAN_SPLIT + 2 * (sb_position - split_low)])]) begin
          split_position = sb_position;
          $display("result %0d is the first after the restart", sb_position);
        end else if (split_position >= 0) begin
          first = expected[int'(plan[PLAN_SPLIT + 2 * (split_position - split_low)]) + sb_position - split_position];
          if (beat !== first)
            fail($sformatf("result %0d (%0d after the restart) mismatch\n  got      %016h %s\n  expected %016h %s",
                           sb_position, sb_position - split_position, beat, describe(beat), first, describe(first)));
        end else begin
          first = expected[sb_base + sb_position];
          fail($sformatf("result %0d matches neither the running stream nor a restart there\n  got      %016h %s\n  running  %016h %s",
                         sb_position, beat, describe(beat), first, describe(first)));
        end
        sb_position++;
      end
      default: fail($sformatf("result beat while none is expected: %s", describe(beat)));
    endcase
  endtask

  always @(posedge clk) begin
    // a result offered and not taken stays, unchanged, until it is taken
    if (previous_stalled && !core_in_reset) begin
      if (!res_tvalid)
        fail("m_axis_res_tvalid fell before the beat was taken");
      else if (res_tdata !== previous_data)
        fail("m_axis_res_tdata changed while the beat waited for m_axis_res_tready");
    end
    previous_stalled = res_tvalid && !res_tready;
    previous_data = res_tdata;

    if (res_tvalid && res_tready && powered) begin
      if (result_count < RESULT_DEPTH)
        result_cycle[result_count] = cycle;
      result_count++;
      if (!core_in_reset) begin
        in_core--;
        if (in_core < 0) begin
          fail("result beat without an accepted pixel");
          in_core = 0;
        end
      end
      score(res_tdata);
    end

    // back-pressure
    if (ready_mode == 0) begin
      res_tready <= 1'b1;
    end else if (ready_left > 0) begin
      ready_left--;
    end else begin
      draw = ready_random(1000);
      if (draw < 3) begin
        res_tready <= 1'b0;
        ready_left = 3000 + int'(ready_random(4000));
      end else if (draw < 350) begin
        res_tready <= 1'b0;
        ready_left = int'(ready_random(24));
      end else begin
        res_tready <= 1'b1;
        ready_left = int'(ready_random(40));
      end
    end
  end

  task automatic expect_sequence(input int t);
    sb_kind = SB_SEQUENCE;
    sb_base = table_base(t);
    sb_length = table_length(t);
    sb_position = 0;
  endtask

  task automatic expect_pair(input int old_table, input int new_table);
    sb_kind = SB_PAIR;
    sb_base = table_base(old_table);
    sb_other_base = table_base(new_table);
    sb_length = table_length(old_table);
    sb_position = 0;
    sb_switch = -1;
  endtask

  task automatic expect_split(input int t, input int low, input int high);
    sb_kind = SB_SPLIT;
    sb_base = table_base(t);
    sb_length = table_length(t);
    sb_position = 0;
    split_low = low;
    split_high = high;
    split_position = -1;
  endtask

  // results in a run that no reset has cut are all there
  task automatic close_table(input string what, input int minimum);
    if (sb_position < minimum)
      fail($sformatf("%s: %0d results received, at least %0d expected", what, sb_position, minimum));
    else
      $display("%s: %0d results checked", what, sb_position);
  endtask

  task automatic wait_results(input int count, input real limit_us, input string what);
    automatic realtime deadline = $realtime + limit_us * 1000.0;
    while (sb_position < count && $realtime < deadline)
      @(posedge clk);
    if (sb_position < count)
      fail($sformatf("%s: %0d of %0d results after %0.1f us", what, sb_position, count, limit_us));
  endtask

  task automatic wait_feed(input int position, input real limit_us, input string what);
    automatic realtime deadline = $realtime + limit_us * 1000.0;
    while (feed_position < position && $realtime < deadline)
      @(posedge clk);
    if (feed_position < position)
      fail($sformatf("%s: input stalled at beat %0d of %0d", what, feed_position, position));
  endtask

  // no result beyond the expected ones within a slot
  task automatic check_quiet(input string what);
    automatic int earlier = result_count;
    repeat (SLOT_CYCLES + 200) @(posedge clk);
    if (result_count != earlier)
      fail($sformatf("%s: %0d result beats after the last expected one", what, result_count - earlier));
    if (in_core != 0)
      fail($sformatf("%s: %0d accepted pixels have no result", what, in_core));
  endtask

  // apb master
  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // the caller is at a rising apb_clk edge; the transfer ends at the edge where pready is high
  task automatic apb_transfer_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output bit error, output int waits);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", write ? "write" : "read", address, waits));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    @(posedge apb_clk);
    apb_transfer_now(write, address, data, read_data, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    automatic logic [31:0] read_data;
    automatic bit error;
    automatic int waits;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error)
      fail($sformatf("APB write of 0x%03h ended with apb_pslverr", address));
    if (waits != 0)
      fail($sformatf("APB write of 0x%03h took %0d wait states, none expected", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    automatic bit error;
    automatic int waits;
    apb_transfer(1'b0, address, 32'd0, data, error, waits);
    if (error)
      fail($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
    if (waits != 0)
      fail($sformatf("APB read of 0x%03h took %0d wait states, none expected", address, waits));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    automatic logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // polls a STATUS bit until it has the value, in at most limit reads
  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what,
                             output int reads);
    automatic logic [31:0] status;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[bit_index] !== value && reads < limit);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d still %0d after %0d reads", what, bit_index, status[bit_index], reads));
  endtask

  function automatic logic [31:0] set_word(input int set_index, input int word);
    return sets[set_index * SET_WORDS + word];
  endfunction

  task automatic write_set(input int set_index, input bit tau, input bit d0, input int sig_words);
    if (tau)
      apb_write(ADDR_TAU, set_word(set_index, 0));
    if (d0)
      apb_write(ADDR_D0, set_word(set_index, 1));
    for (int i = 0; i < sig_words; i++)
      apb_write(ADDR_SIG + 12'(4 * i), set_word(set_index, 2 + i));
  endtask

  // commit bookkeeping for the bounds on where a new set or a start may apply
  int beats_at_commit;
  int beats_at_transfer_end;
  int transfer_cycles;
  longint unsigned commit_apb_cycle;

  task automatic commit(input bit start);
    apb_write(ADDR_COMMIT, start ? 32'h3 : 32'h1);
    beats_at_commit = feed_position;
    commit_apb_cycle = apb_cycle;
  endtask

  // every pixel that started before the commit ended uses the old set; the successor of a pixel has been
  // accepted only once that pixel has started
  function automatic int results_before(input int beats);
    return beats <= BEATS ? 0 : (beats - 1) / BEATS - 1;
  endfunction

  // a pixel whose first beat is accepted after the transfer has ended uses the new set
  function automatic int results_by(input int beats);
    return (beats + BEATS - 1) / BEATS - 1;
  endfunction

  task automatic wait_transfer(input string what);
    automatic int reads;
    wait_status(STATUS_BUSY, 1'b0, 400, what, reads);
    transfer_cycles = int'(apb_cycle - commit_apb_cycle);
    beats_at_transfer_end = feed_position;
  endtask

  // resets
  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

  // outputs behind the core reset must be low from the fifth cycle of a reset. The RTL takes them
  // low after the third rising edge (synchronizer and output register), so the check has a cycle
  // in hand.
  task automatic core_reset_pin(input int cycles);
    core_in_reset = 1'b1;
    drop_to_tlast = 1'b1;
    rst_n <= 1'b0;
    for (int i = 1; i <= cycles; i++) begin
      @(posedge clk);
      if (i >= 5) begin
        if (pix_tready !== 1'b0)
          fail($sformatf("s_axis_pix_tready is %b in cycle %0d of a core reset", pix_tready, i));
        if (res_tvalid !== 1'b0)
          fail($sformatf("m_axis_res_tvalid is %b in cycle %0d of a core reset", res_tvalid, i));
      end
    end
    rst_n <= 1'b1;
    drop_to_tlast = 1'b1;
    in_core = 0;
    previous_stalled = 1'b0;
    core_in_reset = 1'b0;
  endtask

  // an access started during an APB reset does not end while the reset is seen inside
  task automatic apb_reset_pin(input int cycles, input bit access);
    apb_rst_n <= 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    for (int i = 1; i <= cycles; i++) begin
      @(posedge apb_clk);
      if (access && i >= 4 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b in cycle %0d of an APB reset, with an access in its access phase",
                       apb_pready, i));
      if (access && i == 2) begin
        apb_psel <= 1'b1;
        apb_pwrite <= 1'b0;
        apb_paddr <= ADDR_TAU;
      end
      if (access && i == 3)
        apb_penable <= 1'b1;
    end
    apb_rst_n <= 1'b1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic both_resets_pin(input int core_cycles, input int apb_cycles);
    feed_hold = 1'b1;
    core_in_reset = 1'b1;
    drop_to_tlast = 1'b1;
    rst_n <= 1'b0;
    apb_rst_n <= 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    fork
      begin
        for (int i = 1; i <= core_cycles; i++) begin
          @(posedge clk);
          if (i >= 5 && (pix_tready !== 1'b0 || res_tvalid !== 1'b0))
            fail($sformatf("tready %b, tvalid %b in cycle %0d of a core reset", pix_tready, res_tvalid, i));
        end
        rst_n <= 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge apb_clk);
        apb_rst_n <= 1'b1;
      end
    join
    drop_to_tlast = 1'b1;
    in_core = 0;
    previous_stalled = 1'b0;
    core_in_reset = 1'b0;
    repeat (4) @(posedge apb_clk);
  endtask

  // the first reset of every run; the minimum lengths and Verilator's random start state in both_resets
  task automatic power_up(input bit minimum);
    fork
      begin
        repeat (minimum ? 8 : 32) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (minimum ? 4 : 6) @(posedge apb_clk);
        apb_rst_n <= 1'b1;
      end
    join
    core_in_reset = 1'b0;
    powered = 1'b1;
    in_core = 0;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic start_stream(input int limit);
    feed_limit = limit;
    feed_hold = 1'b0;
  endtask

  task automatic bring_up(input int table_index);
    accept_forbidden = 1'b1;
    power_up(1'b0);
    start_stream(int'(plan[PLAN_BEATS]));
    write_set(0, 1'b1, 1'b1, BANDS);
    expect_sequence(table_index);
    accept_forbidden = 1'b0;
    commit(1'b0);
  endtask

  // runs

  task automatic run_workload();
    automatic int measured = parameter_word(0);
    automatic int total = table_length(0);
    automatic longint unsigned span;

    // the core reset pin starts high for a few cycles, as when the clock runs before the reset is applied
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b0;
    bring_up(0);
    wait_results(total, 2.0 * total, "workload");
    close_table("workload", total);
    if (result_count >= measured + 1 && result_count <= RESULT_DEPTH) begin
      span = result_cycle[result_count - 1] - result_cycle[result_count - 1 - measured];
      $display("FIGURE cycles_per_pixel %0d", (span + measured / 2) / measured);
      if (span != longint'(measured) * SLOT_CYCLES)
        fail($sformatf("%0d cycles for the last %0d results, one pixel every %0d cycles expected",
                       span, measured, SLOT_CYCLES));
    end else begin
      fail("too few results to measure the pixel rate");
    end
    check_start_rule(total);
    check_quiet("workload");
  endtask

  // With a fixed latency L from a pixel's start to its result, pixel n starts at r(n) - L, after its own last
  // beat and, because tready stays low while a complete pixel waits, before the first beat of pixel n + 1.
  task automatic check_start_rule(input int total);
    automatic longint latency_low = 0;
    automatic longint latency_high = 64'sh7FFF_FFFF_FFFF;
    automatic int worst = 0;
    for (int r = 0; r + 2 < total + 1 && r < RESULT_DEPTH - 2; r++) begin
      if (longint'(result_cycle[r] - first_beat_cycle[r + 2]) > latency_low) begin
        latency_low = longint'(result_cycle[r] - first_beat_cycle[r + 2]);
        worst = r;
      end
      if (longint'(result_cycle[r] - last_beat_cycle[r + 1]) < latency_high)
        latency_high = longint'(result_cycle[r] - last_beat_cycle[r + 1]);
    end
    $display("pixel start to result: at least %0d and at most %0d cycles", latency_low, latency_high);
    if (latency_low > latency_high)
      fail($sformatf("stream pixel %0d (result %0d) was complete and not started when the first beat of pixel %0d was accepted",
                     worst + 1, worst, worst + 2));
  endtask

  task automatic run_backpressure();
    automatic int total = table_length(0);
    ready_mode = 1;
    bring_up(0);
    wait_results(total, 20.0 * total, "backpressure");
    ready_mode = 0;
    close_table("backpressure", total);
    $display("at most %0d pixels held in the core", max_in_core);
    if (max_in_core != QUEUE_DEPTH + 1)
      fail($sformatf("back-pressure held at most %0d pixels in the core, %0d expected with the queue full",
                     max_in_core, QUEUE_DEPTH + 1));
    check_quiet("backpressure");
  endtask

  task automatic run_stalls();
    automatic int total = table_length(0);
    feed_gap_permille = 120;
    feed_gap_max = 6;
    feed_long_gap_permille = 2;
    feed_long_gap_max = 3000;
    bring_up(0);
    wait_results(total, 10.0 * total, "stalls");
    close_table("stalls", total);
    check_quiet("stalls");
  endtask

  task automatic run_core_reset();
    automatic int cut_beat = parameter_word(0);
    automatic int idle_beat = parameter_word(1);
    automatic int short_cycles = parameter_word(2);
    automatic int long_cycles = parameter_word(3);
    automatic logic [31:0] status;
    automatic bit commit_inside;
    bring_up(0);
    feed_limit = idle_beat;

    // minimum reset in mid-pixel, with the cut pixel's next beat offered throughout and after it
    wait_feed(cut_beat, 30.0, "core_reset");
    @(negedge clk);
    if (feed_position < cut_beat || feed_position > cut_beat + 2 || !pix_tvalid)
      fail($sformatf("reset expected with beat %0d offered, beat %0d is", cut_beat, feed_position));
    @(posedge clk);
    $display("core reset of %0d cycles with beat %0d offered", short_cycles, feed_position);
    core_reset_pin(short_cycles);
    if (!pix_tvalid)
      fail("no beat offered in the first cycle after the core reset");
    close_table("before the first core reset", 1);
    expect_sequence(1);
    wait_results(table_length(1), 30.0, "after the first core reset");
    close_table("after the first core reset", table_length(1));

    // idle reset, with register reads and a new set committed while the core is in reset
    @(posedge clk);
    commit_inside = 1'b0;
    fork
      core_reset_pin(long_cycles);
      begin
        apb_expect(ADDR_TAU, set_word(0, 0), "TAU during a core reset");
        write_set(1, 1'b1, 1'b1, 0);
        commit(1'b0);
        commit_inside = core_in_reset;
      end
    join
    if (!commit_inside)
      fail("the commit did not end inside the core reset");
    expect_sequence(2);
    feed_limit = int'(plan[PLAN_BEATS]);
    wait_results(table_length(2), 30.0, "after the second core reset");
    close_table("after the second core reset", table_length(2));
    read_status(status);
    if (status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_COMMITTED] !== 1'b1 || status[STATUS_FRAMING] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after the core resets", status));
    check_quiet("core_reset");
  endtask

  task automatic run_apb_reset();
    automatic int first_at = parameter_word(0);
    automatic int second_at = parameter_word(1);
    automatic int first_cycles = parameter_word(2);
    automatic int second_cycles = parameter_word(3);
    automatic logic [31:0] written = plan[PLAN_PARAMETERS + 4];
    automatic logic [31:0] data;
    automatic bit error;
    automatic int waits;
    automatic int reads;
    bring_up(0);

    // minimum reset, a write in the first cycle after it
    wait_results(first_at, 30.0, "apb_reset");
    @(posedge apb_clk);
    $display("APB reset of %0d cycles after %0d results", first_cycles, sb_position);
    apb_reset_pin(first_cycles, 1'b1);
    apb_transfer_now(1'b1, ADDR_TAU, written, data, error, waits);
    if (error)
      fail("write of TAU in the first cycle after an APB reset ended with apb_pslverr");
    $display("write in the first cycle after the APB reset ended after %0d wait states", waits);
    apb_expect(ADDR_TAU, written & 32'hFFFF, "TAU written in the first cycle after an APB reset");
    apb_expect(ADDR_D0, 32'd0, "D0 after an APB reset");
    apb_expect(ADDR_SIG, 32'd0, "SIG[0] after an APB reset");
    apb_expect(ADDR_SIG + 12'(4 * (BANDS - 1)), 32'd0, "SIG[N-1] after an APB reset");
    read_status(data);
    if (data[STATUS_BUSY] !== 1'b0 || data[STATUS_COMMITTED] !== 1'b0 || data[STATUS_FRAMING] !== 1'b0 ||
        data[31:5] !== '0)
      fail($sformatf("STATUS 0x%08h after an APB reset, busy, committed and framing must be 0", data));
    wait_status(STATUS_CORE_READY, 1'b1, 20, "the core keeps its set through an APB reset", reads);

    // longer reset, a read in the first cycle after it
    wait_results(second_at, 30.0, "apb_reset");
    @(posedge apb_clk);
    $display("APB reset of %0d cycles after %0d results", second_cycles, sb_position);
    apb_reset_pin(second_cycles, 1'b1);
    apb_transfer_now(1'b0, ADDR_TAU, 32'd0, data, error, waits);
    if (error || data !== 32'd0)
      fail($sformatf("TAU read in the first cycle after an APB reset gives 0x%08h, error %0d", data, error));
    apb_expect(ADDR_ID, ID_VALUE, "ID after an APB reset");

    wait_results(table_length(0), 40.0, "apb_reset");
    close_table("apb_reset", table_length(0));
    check_quiet("apb_reset");
  endtask

  // every apb_clk cycle of a short transfer; of a long one, which waits for a slot boundary, the first cycles
  // (the request crossing), three points of the wait and the last cycles (the acknowledge crossing)
  function automatic int sweep_delay(input int i, input int positions, input int transfer);
    automatic int head = positions * 3 / 8;
    automatic int tail = positions - head - 3;
    if (transfer < positions)
      return i;
    if (i < head)
      return i;
    if (i < head + 3)
      return transfer * (i - head + 1) / 4;
    return transfer - tail + 1 + (i - head - 3);
  endfunction

  task automatic run_both_resets();
    automatic int checked = parameter_word(0);
    automatic int running_words = parameter_word(1);
    automatic int changed_words = parameter_word(2);
    automatic int core_cycles = parameter_word(3);
    automatic int apb_cycles = parameter_word(4);
    automatic int positions = parameter_word(5);
    automatic int delay;
    automatic int offset;
    automatic logic [31:0] status;
    automatic realtime released;
    automatic int lower;

    // minimum resets from the random start state
    accept_forbidden = 1'b1;
    power_up(1'b1);

    for (int epoch = 0; epoch <= positions + 1; epoch++) begin
      // the core waits for a first commit
      released = $realtime;
      accept_forbidden = 1'b1;
      feed_position = 0;
      start_stream(int'(plan[PLAN_BEATS]));
      read_status(status);
      if (status !== 32'd0)
        fail($sformatf("STATUS 0x%08h after both resets, 0 expected", status));
      write_set(0, 1'b1, 1'b1, running_words);
      while ($realtime < released + 600.0)
        @(posedge apb_clk);
      accept_forbidden = 1'b0;
      expect_pair(0, 1);
      commit(1'b0);
      wait_results(checked, 10.0, $sformatf("epoch %0d", epoch));
      if (sb_switch >= 0)
        fail($sformatf("epoch %0d: the new set applied before its commit", epoch));

      if (epoch == positions + 1) begin
        wait_results(table_length(0), 10.0, "last epoch");
        close_table("last epoch", table_length(0));
        break;
      end

      // commit in flight, cut by both resets at one point of its transfer
      write_set(1, 1'b1, 1'b0, changed_words);
      commit(1'b0);
      lower = results_before(beats_at_commit);
      if (epoch == 0) begin
        wait_transfer("epoch 0");
        $display("commit transfer takes at most %0d apb_clk cycles", transfer_cycles);
        delay = transfer_cycles;
        offset = 0;
      end else begin
        delay = sweep_delay(epoch - 1, positions, transfer_cycles);
        offset = (3 * epoch) % 10;
        repeat (delay) @(posedge apb_clk);
        repeat (offset) @(posedge clk);
      end
      @(posedge clk);
      $display("epoch %0d: both resets %0d apb_clk and %0d clk cycles after COMMIT, %0d results", epoch, delay,
               offset, sb_position);
      both_resets_pin(core_cycles, apb_cycles);
      if (sb_switch >= 0 && sb_switch < lower)
        fail($sformatf("epoch %0d: result %0d used the new set, its pixel started before the commit",
                       epoch, sb_switch));
    end
  endtask

  task automatic run_commit();
    automatic int trigger = parameter_word(0);
    automatic int lower;
    automatic int upper;
    ready_mode = 0;
    accept_forbidden = 1'b1;
    power_up(1'b0);
    start_stream(int'(plan[PLAN_BEATS]));
    write_set(0, 1'b1, 1'b1, BANDS);
    accept_forbidden = 1'b0;
    expect_pair(0, 1);
    commit(1'b0);

    // rewrite tau, d0 and the whole signature while pixels stream, then commit
    wait_feed(trigger, 30.0, "commit");
    write_set(1, 1'b1, 1'b1, BANDS);
    if (sb_switch >= 0)
      fail("a result used the new set before its commit");
    commit(1'b0);
    wait_transfer("commit");
    lower = results_before(beats_at_commit);
    upper = results_by(beats_at_transfer_end);
    $display("commit after %0d beats, transfer ended after %0d beats: the switch must fall in results %0d to %0d",
             beats_at_commit, beats_at_transfer_end, lower, upper);
    wait_results(table_length(0), 40.0, "commit");
    close_table("commit", table_length(0));
    if (sb_switch < 0)
      fail("no result used the new set");
    else if (sb_switch < lower || sb_switch > upper)
      fail($sformatf("the new set applied from result %0d, outside %0d to %0d", sb_switch, lower, upper));
    check_quiet("commit");
  endtask

  // A new working set is committed just after a slot boundary, and a second COMMIT waits behind its transfer. The
  // master holds that access through a minimum APB reset, so the transfer is dropped long before the next boundary
  // and the core keeps the set it had. The waiting COMMIT must then end without committing the cleared working set.
  task automatic commit_through_reset(input logic [31:0] data, input int held, input int reset_cycles,
                                      input int rewrite_words);
    automatic string what = $sformatf("COMMIT 0x%0h through an APB reset", data);
    automatic realtime deadline;
    automatic int starts;
    automatic longint unsigned aligned;
    automatic int waits;
    automatic int edges;
    automatic logic [31:0] status;
    automatic int reads;

    write_set(1, 1'b1, 1'b1, rewrite_words);
    starts = pixel_starts;
    deadline = $realtime + 2.0 * SLOT_CYCLES * period_ns;
    while (pixel_starts == starts && $realtime < deadline)
      @(posedge clk);
    if (pixel_starts == starts)
      fail($sformatf("%s: no pixel start within two slots", what));
    starts = pixel_starts;
    aligned = cycle;
    commit(1'b0);

    // second commit, held on the bus
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= ADDR_COMMIT;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (waits = 0; waits < held; waits++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        fail($sformatf("%s: answered after %0d wait states, before the reset, with a transfer in progress",
                       what, waits));
        break;
      end
    end

    // minimum reset, access kept in its access phase
    $display("%s: reset of %0d apb_clk cycles after %0d wait states, %0d beats and %0d results", what,
             reset_cycles, waits, feed_position, sb_position);
    apb_rst_n <= 1'b0;
    for (int i = 1; i <= reset_cycles; i++) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0)
        fail($sformatf("%s: apb_pready is %b in cycle %0d of the reset", what, apb_pready, i));
    end
    apb_rst_n <= 1'b1;

    // answered once the synchronized reset has risen, with a cycle in hand
    edges = 0;
    do begin
      @(posedge apb_clk);
      edges++;
    end while (apb_pready !== 1'b1 && edges < 4);
    if (apb_pready !== 1'b1)
      fail($sformatf("%s: no apb_pready within %0d cycles of the reset's end", what, edges));
    if (apb_pslverr !== 1'b0)
      fail($sformatf("%s: answered with apb_pslverr %b", what, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (pixel_starts != starts || cycle - aligned >= SLOT_CYCLES - 8)
      fail($sformatf("%s: answered %0d cycles after a pixel start, past the next slot boundary", what,
                     cycle - aligned));

    // nothing committed, nothing in transfer, the core keeps its set
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_COMMITTED] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08h after the answer, busy and committed must be 0", what, status));
    wait_status(STATUS_CORE_READY, 1'b1, 20, what, reads);
  endtask

  task automatic run_commit_reset();
    automatic int reset_cycles = parameter_word(2);
    automatic int rewrite_words = parameter_word(3);
    automatic int after = parameter_word(4);
    automatic int lower;
    automatic int upper;
    automatic int last;
    automatic logic [31:0] status;
    accept_forbidden = 1'b1;
    power_up(1'b0);
    start_stream(int'(plan[PLAN_BEATS]));

    // first set, then COMMIT = 0x1 through the reset
    write_set(0, 1'b1, 1'b1, BANDS);
    accept_forbidden = 1'b0;
    expect_pair(0, 1);
    commit(1'b0);
    wait_transfer("first set");
    commit_through_reset(32'h1, parameter_word(0), reset_cycles, rewrite_words);

    // second set after the reset, then COMMIT = 0x3 through another
    write_set(2, 1'b1, 1'b1, BANDS);
    commit(1'b0);
    wait_transfer("second set");
    lower = results_before(beats_at_commit);
    upper = results_by(beats_at_transfer_end);
    $display("second set committed after %0d beats, transfer ended after %0d beats: the switch must fall in results %0d to %0d",
             beats_at_commit, beats_at_transfer_end, lower, upper);
    commit_through_reset(32'h3, parameter_word(1), reset_cycles, rewrite_words);
    last = results_by(feed_position);
    $display("%0d results from pixels accepted after the second reset", table_length(1) - last);
    if (table_length(1) - last < after)
      fail($sformatf("only %0d results from pixels after the second reset, %0d needed", table_length(1) - last, after));

    wait_results(table_length(0), 40.0, "commit_reset");
    close_table("commit_reset", table_length(0));
    if (sb_switch < 0)
      fail("no result used the second set");
    else if (sb_switch < lower || sb_switch > upper)
      fail($sformatf("the second set applied from result %0d, outside %0d to %0d", sb_switch, lower, upper));
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_COMMITTED] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b1)
      fail($sformatf("STATUS 0x%08h at the end, only core_ready expected", status));
    check_quiet("commit_reset");
  endtask

  task automatic run_restart();
    automatic int trigger = parameter_word(0);
    automatic int lower;
    automatic int upper;
    accept_forbidden = 1'b1;
    power_up(1'b0);
    start_stream(int'(plan[PLAN_BEATS]));
    write_set(0, 1'b1, 1'b1, BANDS);
    accept_forbidden = 1'b0;
    expect_split(0, parameter_word(1), parameter_word(2));
    commit(1'b0);

    // new d0 and a start while pixels stream
    wait_feed(trigger, 30.0, "restart");
    write_set(1, 1'b0, 1'b1, 0);
    commit(1'b1);
    wait_transfer("restart");
    lower = results_before(beats_at_commit);
    upper = results_by(beats_at_transfer_end);
    $display("start after %0d beats, transfer ended after %0d beats: the restart must fall in results %0d to %0d",
             beats_at_commit, beats_at_transfer_end, lower, upper);
    wait_results(table_length(0), 40.0, "restart");
    close_table("restart", table_length(0));
    if (split_position < 0)
      fail("no restart seen in the results");
    else if (split_position < lower || split_position > upper)
      fail($sformatf("the restart applied from result %0d, outside %0d to %0d", split_position, lower, upper));
    check_quiet("restart");
  endtask

  task automatic run_framing();
    automatic int early_end = parameter_word(0);
    automatic int missing_start = parameter_word(1);
    automatic int missing_end = parameter_word(2);
    automatic logic [31:0] status;
    automatic int reads;
    bring_up(0);
    feed_limit = early_end - 11;

    // the drop after the first core reset is no framing error
    wait_feed(feed_limit, 30.0, "framing");
    read_status(status);
    if (status[STATUS_FRAMING] !== 1'b0)
      fail("STATUS.framing set before any misplaced tlast");

    // tlast at beat 10
    feed_limit = early_end;
    wait_feed(feed_limit, 30.0, "framing");
    wait_status(STATUS_FRAMING, 1'b1, 20, "tlast at beat 10", reads);
    apb_write(ADDR_STATUS, 32'h0000_000F);
    apb_expect(ADDR_STATUS, 32'h0000_0016, "STATUS after writing 0 to framing");
    apb_write(ADDR_STATUS, 32'h0000_0010);
    read_status(status);
    if (status[STATUS_FRAMING] !== 1'b0)
      fail("STATUS.framing not cleared by writing 1");

    // last beat without tlast, then the pixel whose tlast ends the drop
    feed_limit = missing_start;
    wait_feed(feed_limit, 30.0, "framing");
    read_status(status);
    if (status[STATUS_FRAMING] !== 1'b0)
      fail("STATUS.framing set by well-formed pixels");
    feed_limit = missing_end;
    wait_feed(feed_limit, 30.0, "framing");
    wait_status(STATUS_FRAMING, 1'b1, 20, "missing tlast", reads);
    apb_write(ADDR_STATUS, 32'h0000_0010);
    read_status(status);
    if (status[STATUS_FRAMING] !== 1'b0)
      fail("STATUS.framing not cleared by writing 1");

    feed_limit = int'(plan[PLAN_BEATS]);
    wait_results(table_length(0), 40.0, "framing");
    close_table("framing", table_length(0));
    read_status(status);
    if (status[STATUS_FRAMING] !== 1'b0)
      fail("STATUS.framing set after the last error was cleared");
    check_quiet("framing");
  endtask

  task automatic run_fault();
    automatic int resume = parameter_word(1);
    automatic int reads;
    automatic logic [31:0] status;
    fault_run = 1'b1;
    fault_position = parameter_word(0);
    fault_count = parameter_word(2);
    bring_up(0);
    feed_limit = resume;
    wait_results(fault_position - 8, 400.0, "fault");
    read_status(status);
    if (status[STATUS_DEGRADED] !== 1'b0)
      fail("STATUS.degraded set before the fault");
    wait_results(table_length(0), 20.0, "fault");
    close_table("up to the restart", table_length(0));
    wait_status(STATUS_DEGRADED, 1'b1, 20, "STATUS.degraded after the fault", reads);
    read_status(status);
    if (status[STATUS_FRAMING] !== 1'b1)
      fail("STATUS.framing not set by the pixels dropped with the window full");
    apb_write(ADDR_STATUS, 32'h0000_0010);

    // a start clears both flags
    commit(1'b1);
    wait_transfer("restart after the fault");
    wait_status(STATUS_DEGRADED, 1'b0, 100, "STATUS.degraded after the restart", reads);
    fault_count = 0;
    expect_sequence(1);
    feed_limit = int'(plan[PLAN_BEATS]);
    wait_results(table_length(1), 20.0, "after the restart");
    close_table("after the restart", table_length(1));
    check_quiet("fault");
  endtask

  task automatic run_registers();
    automatic logic [31:0] data;
    automatic logic [31:0] pattern;
    automatic bit error;
    automatic int waits;
    automatic int reads;
    automatic logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h1C0, 12'h1FC, 12'h800, 12'hFFC};
    accept_forbidden = 1'b1;
    power_up(1'b0);
    start_stream(int'(plan[PLAN_BEATS]));

    // reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_TAU, 32'd0, "TAU reset value");
    apb_expect(ADDR_D0, 32'd0, "D0 reset value");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS reset value");
    apb_expect(ADDR_COMMIT, 32'd0, "COMMIT read");
    for (int i = 0; i < BANDS; i++)
      apb_expect(ADDR_SIG + 12'(4 * i), 32'd0, $sformatf("SIG[%0d] reset value", i));

    // access types
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_TAU, 32'hFFFF_FFFF);
    apb_expect(ADDR_TAU, 32'h0000_FFFF, "TAU after writing all ones");
    apb_write(ADDR_TAU, 32'h1234_5678);
    apb_expect(ADDR_TAU, 32'h0000_5678, "TAU");
    apb_write(ADDR_D0, 32'hFFFF_FFFF);
    apb_expect(ADDR_D0, 32'hFFFF_FFFF, "D0 after writing all ones");
    apb_write(ADDR_D0, 32'hA5A5_5A5A);
    apb_expect(ADDR_D0, 32'hA5A5_5A5A, "D0");
    for (int i = 0; i < BANDS; i++)
      apb_write(ADDR_SIG + 12'(4 * i), 32'hFFFF_0000 | (32'h0101 * (i + 1)) ^ (i[0] ? 32'h0000_8000 : 32'h0));
    for (int i = 0; i < BANDS; i++) begin
      pattern = (32'h0101 * (i + 1)) ^ (i[0] ? 32'h0000_8000 : 32'h0);
      apb_expect(ADDR_SIG + 12'(4 * i), pattern & 32'hFFFF, $sformatf("SIG[%0d]", i));
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after writing all ones");
    apb_expect(12'h003, ID_VALUE, "ID at byte address 0x003");
    apb_write(12'h006, 32'h0000_0042);
    apb_expect(ADDR_TAU, 32'h0000_0042, "TAU written at byte address 0x006");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], 32'd0, data, error, waits);
      if (!error || data !== 32'd0)
        fail($sformatf("read of unmapped 0x%03h: apb_pslverr %0d, data 0x%08h", unmapped[i], error, data));
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, waits);
      if (!error)
        fail($sformatf("write of unmapped 0x%03h ended without apb_pslverr", unmapped[i]));
    end
    apb_expect(ADDR_TAU, 32'h0000_0042, "TAU after writes to unmapped addresses");
    apb_expect(ADDR_D0, 32'hA5A5_5A5A, "D0 after writes to unmapped addresses");
    apb_expect(ADDR_SIG, 32'h0000_0101, "SIG[0] after writes to unmapped addresses");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after writes to unmapped addresses");

    // the working set, two commits back to back
    write_set(0, 1'b1, 1'b1, BANDS);
    apb_expect(ADDR_TAU, set_word(0, 0), "TAU");
    apb_expect(ADDR_D0, set_word(0, 1), "D0");
    for (int i = 0; i < BANDS; i++)
      apb_expect(ADDR_SIG + 12'(4 * i), set_word(0, 2 + i), $sformatf("SIG[%0d]", i));
    expect_sequence(0);
    accept_forbidden = 1'b0;
    commit(1'b0);
    apb_transfer_now(1'b1, ADDR_COMMIT, 32'h1, data, error, waits);
    if (error || waits == 0)
      fail($sformatf("COMMIT during a transfer took %0d wait states, error %0d; it must wait", waits, error));
    else
      $display("COMMIT during a transfer waited %0d cycles", waits);
    read_status(data);
    if (data[STATUS_BUSY] !== 1'b1 || data[STATUS_COMMITTED] !== 1'b1)
      fail($sformatf("STATUS 0x%08h right after a commit, busy and committed expected", data));
    wait_transfer("registers");
    wait_status(STATUS_CORE_READY, 1'b1, 100, "core ready after the commit", reads);
    wait_results(table_length(0), 30.0, "registers");
    close_table("registers", table_length(0));
    check_quiet("registers");
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'h1234_5678;
    feed_random_state = seed ^ 32'h9E37_79B9;
    ready_random_state = seed ^ 32'h85EB_CA6B;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/";
    case_dir = {case_root, test_name, "/"};
    foreach (plan[i])
      plan[i] = '0;
    $readmemh({case_dir, "plan.hex"}, plan);
    $readmemh({case_dir, "stream.hex"}, stream);
    $readmemh({case_dir, "sets.hex"}, sets);
    $readmemh({case_dir, "expect.hex"}, expected);
    if (plan[0] !== PLAN_MAGIC || plan[PLAN_BANDS] !== BANDS || plan[PLAN_BEATS] > STREAM_DEPTH ||
        plan[PLAN_EXPECT_WORDS] > EXPECT_DEPTH || plan[PLAN_SETS] * SET_WORDS > SETS_DEPTH) begin
      fail($sformatf("case %s missing or not for %0d bands", case_dir, BANDS));
      finish_run();
    end
    $display("run %s: %0d beats, %0d register sets, %0d expected results, clk %0.3f ns", test_name,
             plan[PLAN_BEATS], plan[PLAN_SETS], plan[PLAN_EXPECT_WORDS], period_ns);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "commit": run_commit();
      "commit_reset": run_commit_reset();
      "restart": run_restart();
      "framing": run_framing();
      "fault": run_fault();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    scenario_done = 1'b1;
    finish_run();
  end

  // watchdog
  initial begin
    #0.1;
    #(real'(plan[PLAN_WATCHDOG_US]) * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", plan[PLAN_WATCHDOG_US]));
    finish_run();
  end

endmodule
