module qrd_result_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic [2:0]  occupancy,

  output logic [63:0] m_axis_res_tdata,
  output logic        m_axis_res_tvalid,
  input  logic        m_axis_res_tready
);

  // the output register is the head entry, three more wait behind it
  localparam int DEPTH = 3;

  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [1:0]             count;
  logic                   pop;
  logic                   advance;
  logic                   bypass;
  logic                   store;
  logic                   popped;

  assign pop     = m_axis_res_tvalid & m_axis_res_tready;
  assign advance = !m_axis_res_tvalid | pop;
  assign bypass  = push & advance & count == '0;
  assign store   = push & !bypass;

  always_ff @(posedge clk) begin
    if (store)
      entry[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_res_tvalid <= 1'b0;
      m_axis_res_tdata  <= '0;
      read_pointer      <= '0;
      write_pointer     <= '0;
      count             <= '0;
      occupancy         <= '0;
      popped            <= 1'b0;
    end else begin
      if (advance) begin
        if (count != '0) begin
          m_axis_res_tdata  <= entry[read_pointer];
          m_axis_res_tvalid <= 1'b1;
        end else begin
          m_axis_res_tdata  <= push_data;
          m_axis_res_tvalid <= push;
        end
      end
      if (advance && count != '0)
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      if (store)
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      count     <= count + 2'(store) - 2'(advance && count != '0);
      // The count frees a popped entry one cycle late, from a register beside the port's own
      // logic: the counter sits at the scheduler, across the block from the result port, and
      // m_axis_res_tready straight into it was 47.9 ps short at SS after routing. A count high by
      // one for a cycle only delays an admission; it never lets the queue overflow.
      popped    <= pop;
      occupancy <= occupancy + 3'(push) - 3'(popped);
    end
  end

  // checks
`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 4)
      reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 4) begin
      assert (!(store && count == 2'(DEPTH) && !advance));
      // the count is the entries held plus a pop not yet counted
      assert (occupancy == 3'(count) + 3'(m_axis_res_tvalid) + 3'(popped));
    end
  end
`endif

endmodule
