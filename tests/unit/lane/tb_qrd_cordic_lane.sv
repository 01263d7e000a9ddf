`timescale 1ns / 1ps

module tb_qrd_cordic_lane;

  localparam int TAG_W = 24;
  localparam int MAX_VECTORS = 8192;
  localparam int MAX_ISSUES = 16384;
  localparam int DIR_LATENCY = 14;
  localparam int OUT_LATENCY = 16;
  localparam int RESET_CYCLES = 3;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic [1:0]         in_mode;
  logic               in_vectoring;
  logic               in_skip;
  logic signed [35:0] in_x;
  logic signed [35:0] in_y;
  logic [23:0]        in_dirs;
  logic [4:0]         in_m;
  logic               in_m_neg;
  logic [TAG_W-1:0]   in_tag;
  logic               dir_valid;
  logic [23:0]        dir_bits;
  logic [4:0]         dir_m;
  logic               dir_m_neg;
  logic               dir_skip;
  logic               dir_fault;
  logic [TAG_W-1:0]   dir_tag;
  logic               out_valid;
  logic signed [35:0] out_x;
  logic signed [35:0] out_y;
  logic [31:0]        out_recip;
  logic [TAG_W-1:0]   out_tag;

  qrd_cordic_lane #(.TAG_W(TAG_W)) dut (.*);

  // vectors
  logic [1:0]  vector_mode [MAX_VECTORS];
  logic        vector_vectoring [MAX_VECTORS];
  logic        vector_skip [MAX_VECTORS];
  logic [35:0] vector_x [MAX_VECTORS];
  logic [35:0] vector_y [MAX_VECTORS];
  logic [23:0] vector_dirs [MAX_VECTORS];
  logic [4:0]  vector_m [MAX_VECTORS];
  logic        vector_m_neg [MAX_VECTORS];
  logic [23:0] expect_dir_bits [MAX_VECTORS];
  logic [4:0]  expect_dir_m [MAX_VECTORS];
  logic        expect_dir_m_neg [MAX_VECTORS];
  logic        expect_dir_skip [MAX_VECTORS];
  logic        expect_dir_fault [MAX_VECTORS];
  logic [35:0] expect_x [MAX_VECTORS];
  logic [35:0] expect_y [MAX_VECTORS];
  logic [31:0] expect_recip [MAX_VECTORS];
  int          vector_count;

  // issues, one serial number (the tag) each
  int          issue_vector [MAX_ISSUES];
  int          issue_cycle [MAX_ISSUES];
  bit          issue_dir_lost [MAX_ISSUES];
  bit          issue_out_lost [MAX_ISSUES];
  bit          issue_dir_seen [MAX_ISSUES];
  bit          issue_out_seen [MAX_ISSUES];
  int          issue_count;

  int          pending [$];
  int          cycle;
  int          errors;
  int          dir_checks;
  int          out_checks;
  bit          reset_done;
  bit          reset_at_edge;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_at_edge <= !rst_n;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic load_vectors();
    string path;
    int    file;
    int    fields;
    string line;
    logic [35:0] mode, vectoring, skip, x, y, dirs, m, n, bits, dm, dn, ds, df, ox, oy, recip;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_lane/vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL lane: cannot open %s", path);
      $finish;
    end
    vector_count = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", mode, vectoring, skip, x, y, dirs, m, n,
                       bits, dm, dn, ds, df, ox, oy, recip);
      if (fields != 16) begin
        $display("FAIL lane: unreadable vector line: %s", line);
        $finish;
      end
      if (vector_count == MAX_VECTORS) begin
        $display("FAIL lane: more than %0d vectors", MAX_VECTORS);
        $finish;
      end
      vector_mode[vector_count] = mode[1:0];
      vector_vectoring[vector_count] = vectoring[0];
      vector_skip[vector_count] = skip[0];
      vector_x[vector_count] = x;
      vector_y[vector_count] = y;
      vector_dirs[vector_count] = dirs[23:0];
      vector_m[vector_count] = m[4:0];
      vector_m_neg[vector_count] = n[0];
      expect_dir_bits[vector_count] = bits[23:0];
      expect_dir_m[vector_count] = dm[4:0];
      expect_dir_m_neg[vector_count] = dn[0];
      expect_dir_skip[vector_count] = ds[0];
      expect_dir_fault[vector_count] = df[0];
      expect_x[vector_count] = ox;
      expect_y[vector_count] = oy;
      expect_recip[vector_count] = recip[31:0];
      vector_count++;
    end
    $fclose(file);
    if (vector_count == 0) begin
      $display("FAIL lane: no vectors in %s", path);
      $finish;
    end
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_mode = 2'($urandom);
    in_vectoring = 1'($urandom);
    in_skip = 1'($urandom);
    in_x = {4'($urandom), 32'($urandom)};
    in_y = {4'($urandom), 32'($urandom)};
    in_dirs = 24'($urandom);
    in_m = 5'($urandom);
    in_m_neg = 1'($urandom);
    in_tag = TAG_W'($urandom);
  endtask

  task automatic drive_vector(input int index);
    int serial;
    serial = issue_count++;
    issue_vector[serial] = index;
    issue_cycle[serial] = cycle + 1;
    in_valid = 1'b1;
    in_mode = vector_mode[index];
    in_vectoring = vector_vectoring[index];
    in_skip = vector_skip[index];
    in_x = vector_x[index];
    in_y = vector_y[index];
    in_dirs = vector_dirs[index];
    in_m = vector_m[index];
    in_m_neg = vector_m_neg[index];
    in_tag = TAG_W'(serial);
  endtask

  // reset in mid-stream: every operation still in the pipeline is lost and issued again
  task automatic reset_pipeline();
    int first_edge;
    first_edge = cycle + 1;
    for (int serial = 0; serial < issue_count; serial++) begin
      if (issue_cycle[serial] + DIR_LATENCY >= first_edge) begin
        issue_dir_lost[serial] = 1'b1;
      end
      if (issue_cycle[serial] + OUT_LATENCY >= first_edge) begin
        issue_out_lost[serial] = 1'b1;
        pending.push_back(issue_vector[serial]);
      end
    end
    rst_n = 1'b0;
    drive_idle();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // direction and result checks, sampled between edges
  always @(negedge clk) begin
    if (reset_done && reset_at_edge && (dir_valid || out_valid)) begin
      fail("valid output right after a reset edge");
    end
    if (reset_done && dir_valid) begin
      int serial;
      int index;
      serial = int'(dir_tag);
      if (serial >= issue_count) begin
        fail($sformatf("direction tag %0d never issued", serial));
      end else begin
        index = issue_vector[serial];
        if (issue_dir_lost[serial]) begin
          fail($sformatf("direction of op %0d survived a reset", serial));
        end
        if (issue_dir_seen[serial]) begin
          fail($sformatf("direction of op %0d seen twice", serial));
        end
        if (!vector_vectoring[index]) begin
          fail($sformatf("direction from rotation op %0d", serial));
        end
        if (cycle != issue_cycle[serial] + DIR_LATENCY) begin
          fail($sformatf("direction of op %0d in cycle %0d, issued in %0d", serial, cycle, issue_cycle[serial]));
        end
        if (dir_bits !== expect_dir_bits[index] || dir_m !== expect_dir_m[index] ||
            dir_m_neg !== expect_dir_m_neg[index] || dir_skip !== expect_dir_skip[index] ||
            dir_fault !== expect_dir_fault[index]) begin
          fail($sformatf("vector %0d mode %0d direction %h m %0d n %b skip %b fault %b, expected %h %0d %b %b %b",
                         index, vector_mode[index], dir_bits, dir_m, dir_m_neg, dir_skip, dir_fault,
                         expect_dir_bits[index], expect_dir_m[index], expect_dir_m_neg[index],
                         expect_dir_skip[index], expect_dir_fault[index]));
        end
        issue_dir_seen[serial] = 1'b1;
        dir_checks++;
      end
    end
    if (reset_done && out_valid) begin
      int serial;
      int index;
      serial = int'(out_tag);
      if (serial >= issue_count) begin
        fail($sformatf("result tag %0d never issued", serial));
      end else begin
        index = issue_vector[serial];
        if (issue_out_lost[serial]) begin
          fail($sformatf("result of op %0d survived a reset", serial));
        end
        if (issue_out_seen[serial]) begin
          fail($sformatf("result of op %0d seen twice", serial));
        end
        if (cycle != issue_cycle[serial] + OUT_LATENCY) begin
          fail($sformatf("result of op %0d in cycle %0d, issued in %0d", serial, cycle, issue_cycle[serial]));
        end
        if (out_x !== expect_x[index] || out_y !== expect_y[index] || out_recip !== expect_recip[index]) begin
          fail($sformatf("vector %0d mode %0d vectoring %b: x %h y %h recip %h, expected %h %h %h",
                         index, vector_mode[index], vector_vectoring[index], out_x, out_y, out_recip,
                         expect_x[index], expect_y[index], expect_recip[index]));
        end
        issue_out_seen[serial] = 1'b1;
        out_checks++;
      end
    end
  end

  // watchdog
  initial begin
    #(MAX_ISSUES * 4);
    $display("FAIL lane: watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    int next_vector;
    int reset_point;
    cycle = 0;
    errors = 0;
    dir_checks = 0;
    out_checks = 0;
    issue_count = 0;
    reset_done = 1'b0;
    load_vectors();
    rst_n = 1'b0;
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;

    next_vector = 0;
    reset_point = vector_count / 2;
    while (next_vector < vector_count || pending.size() > 0) begin
      if (next_vector == reset_point) begin
        reset_pipeline();
        reset_point = -1;
      end
      if ($urandom_range(99) < 85) begin
        if (pending.size() > 0 && $urandom_range(1) == 0) begin
          drive_vector(pending.pop_front());
        end else if (next_vector < vector_count) begin
          drive_vector(next_vector);
          next_vector++;
        end else begin
          drive_vector(pending.pop_front());
        end
      end else begin
        drive_idle();
      end
      @(negedge clk);
    end
    drive_idle();
    repeat (OUT_LATENCY + 4) @(negedge clk);

    for (int serial = 0; serial < issue_count; serial++) begin
      if (!issue_out_lost[serial] && !issue_out_seen[serial]) begin
        fail($sformatf("no result for op %0d (vector %0d)", serial, issue_vector[serial]));
      end
      if (vector_vectoring[issue_vector[serial]] && !issue_dir_lost[serial] && !issue_dir_seen[serial]) begin
        fail($sformatf("no direction for op %0d (vector %0d)", serial, issue_vector[serial]));
      end
    end
    if (out_checks < vector_count) begin
      fail($sformatf("only %0d results checked for %0d vectors", out_checks, vector_count));
    end

    if (errors == 0) begin
      $display("PASS lane: %0d vectors, %0d results and %0d direction broadcasts checked, one reset in flight",
               vector_count, out_checks, dir_checks);
    end else begin
      $display("FAIL lane: %0d errors, %0d results and %0d direction broadcasts checked", errors, out_checks, dir_checks);
    end
    $finish;
  end

endmodule
