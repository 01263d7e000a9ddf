`timescale 1ns / 1ps

module tb_qrd_mult_unit;

  localparam int TAG_W = 24;
  localparam int MAX_VECTORS = 8192;
  localparam int MAX_ISSUES = 16384;
  localparam int LATENCY = 3;
  localparam int RESET_CYCLES = 2;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic [1:0]         in_op;
  logic signed [35:0] in_a;
  logic signed [35:0] in_b;
  logic [5:0]         in_p;
  logic signed [35:0] in_acc;
  logic [TAG_W-1:0]   in_tag;
  logic               out_valid;
  logic [1:0]         out_op;
  logic signed [63:0] out_data;
  logic [TAG_W-1:0]   out_tag;

  qrd_mult_unit #(.TAG_W(TAG_W)) dut (.*);

  // vectors
  logic [1:0]  vector_op [MAX_VECTORS];
  logic [35:0] vector_a [MAX_VECTORS];
  logic [35:0] vector_b [MAX_VECTORS];
  logic [5:0]  vector_p [MAX_VECTORS];
  logic [35:0] vector_acc [MAX_VECTORS];
  logic [63:0] expect_data [MAX_VECTORS];
  int          vector_count;

  // issues, one serial number (the tag) each
  int          issue_vector [MAX_ISSUES];
  int          issue_cycle [MAX_ISSUES];
  bit          issue_lost [MAX_ISSUES];
  bit          issue_seen [MAX_ISSUES];
  int          issue_count;

  int          pending [$];
  int          cycle;
  int          errors;
  int          checks;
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
    logic [63:0] op, a, b, p, acc, data;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_mult/vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL mult: cannot open %s", path);
      $finish;
    end
    vector_count = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", op, a, b, p, acc, data);
      if (fields != 6) begin
        $display("FAIL mult: unreadable vector line: %s", line);
        $finish;
      end
      if (vector_count == MAX_VECTORS) begin
        $display("FAIL mult: more than %0d vectors", MAX_VECTORS);
        $finish;
      end
      vector_op[vector_count] = op[1:0];
      vector_a[vector_count] = a[35:0];
      vector_b[vector_count] = b[35:0];
      vector_p[vector_count] = p[5:0];
      vector_acc[vector_count] = acc[35:0];
      expect_data[vector_count] = data;
      vector_count++;
    end
    $fclose(file);
    if (vector_count == 0) begin
      $display("FAIL mult: no vectors in %s", path);
      $finish;
    end
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_op = 2'($urandom);
    in_a = {4'($urandom), 32'($urandom)};
    in_b = {4'($urandom), 32'($urandom)};
    in_p = 6'($urandom);
    in_acc = {4'($urandom), 32'($urandom)};
    in_tag = TAG_W'($urandom);
  endtask

  task automatic drive_vector(input int index);
    int serial;
    serial = issue_count++;
    issue_vector[serial] = index;
    issue_cycle[serial] = cycle + 1;
    in_valid = 1'b1;
    in_op = vector_op[index];
    in_a = vector_a[index];
    in_b = vector_b[index];
    in_p = vector_p[index];
    in_acc = vector_acc[index];
    in_tag = TAG_W'(serial);
  endtask

  // reset in mid-stream: every operation still in the pipeline is lost and issued again
  task automatic reset_pipeline();
    int first_edge;
    first_edge = cycle + 1;
    for (int serial = 0; serial < issue_count; serial++) begin
      if (issue_cycle[serial] + LATENCY >= first_edge) begin
        issue_lost[serial] = 1'b1;
        pending.push_back(issue_vector[serial]);
      end
    end
    rst_n = 1'b0;
    drive_idle();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  always @(negedge clk) begin
    if (reset_done && reset_at_edge && out_valid) begin
      fail("valid output right after a reset edge");
    end
    if (reset_done && out_valid) begin
      int serial;
      int index;
      serial = int'(out_tag);
      if (serial >= issue_count) begin
        fail($sformatf("result tag %0d never issued", serial));
      end else begin
        index = issue_vector[serial];
        if (issue_lost[serial]) begin
          fail($sformatf("result of op %0d survived a reset", serial));
        end
        if (issue_seen[serial]) begin
          fail($sformatf("result of op %0d seen twice", serial));
        end
        if (cycle != issue_cycle[serial] + LATENCY) begin
          fail($sformatf("result of op %0d in cycle %0d, issued in %0d", serial, cycle, issue_cycle[serial]));
        end
        if (out_op !== vector_op[index] || out_data !== expect_data[index]) begin
          fail($sformatf("vector %0d op %0d a %h b %h p %0d acc %h: data %h, expected %h", index,
                         vector_op[index], vector_a[index], vector_b[index], vector_p[index], vector_acc[index],
                         out_data, expect_data[index]));
        end
        issue_seen[serial] = 1'b1;
        checks++;
      end
    end
  end

  // watchdog
  initial begin
    #(MAX_ISSUES * 4);
    $display("FAIL mult: watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    int next_vector;
    int reset_point;
    cycle = 0;
    errors = 0;
    checks = 0;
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
    repeat (LATENCY + 4) @(negedge clk);

    for (int serial = 0; serial < issue_count; serial++) begin
      if (!issue_lost[serial] && !issue_seen[serial]) begin
        fail($sformatf("no result for op %0d (vector %0d)", serial, issue_vector[serial]));
      end
    end
    if (checks < vector_count) begin
      fail($sformatf("only %0d results checked for %0d vectors", checks, vector_count));
    end

    if (errors == 0) begin
      $display("PASS mult: %0d vectors, %0d results checked, one reset in flight", vector_count, checks);
    end else begin
      $display("FAIL mult: %0d errors, %0d results checked", errors, checks);
    end
    $finish;
  end

endmodule
