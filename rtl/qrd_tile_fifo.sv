module qrd_tile_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int PW = $clog2(DEPTH);

  wire  [DEPTH*WIDTH-1:0]      storage;
  logic [PW-1:0]               read_ptr;
  logic [PW-1:0]               write_ptr;
  logic [PW:0]                 count;

  assign head  = storage[read_ptr*WIDTH +: WIDTH];
  assign empty = count == '0;

  // one clock gate an entry
  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_write = push && int'(write_ptr) == n;

    qrd_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_write),
      .reset_active (!reset_n),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) stored <= push_data;

    assign storage[n*WIDTH +: WIDTH] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr == PW'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr == PW'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      count <= count + (PW+1)'(push) - (PW+1)'(pop);
    end
  end

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= reset_n ? 0 : reset_cycles + 1;
  end

  // overrun and underrun
  always @(posedge clk) begin
    if (reset_n && reset_cycles == 4) begin
      assert (!(push && !pop && int'(count) == DEPTH));
      assert (!(pop && empty));
    end
  end
`endif

endmodule
