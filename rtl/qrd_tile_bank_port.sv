module qrd_tile_bank_port #(
  parameter int SLOTS      = 6,
  parameter int WB_DEPTH   = 2,
  parameter int ROW_DEPTH  = 2
) (
  input  logic               clk,
  input  logic               bank_clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic [SLOTS*6-1:0] column,
  input  logic [SLOTS-1:0]   column_own,
  input  logic [SLOTS*8-1:0] base,
  input  logic [2:0]         last_slot,

  input  logic               init_valid,
  input  logic [31:0]        init_d0,

  input  logic               recip_valid,
  input  logic [1:0]         recip_ctx,
  input  logic [2:0]         recip_slot,
  input  logic [31:0]        recip_data,

  input  logic               writeback_valid,
  input  logic [2:0]         writeback_slot,
  input  logic [5:0]         writeback_row,
  input  logic [31:0]        writeback_data,

  input  logic               row_request_valid,
  input  logic [1:0]         row_request_ctx,
  input  logic [5:0]         row_request_row,

  input  logic [31:0]        read_data,

  output logic               clock_enable,

  output logic               row_return_valid,
  output logic [1:0]         row_return_ctx,
  output logic [2:0]         row_return_slot,
  output logic               row_return_parity,
  output logic [31:0]        row_return_data,
  output logic               recip_return_valid,
  output logic [1:0]         recip_return_ctx,
  output logic [31:0]        recip_return_data,

  output logic               bank_ce,
  output logic               bank_we,
  output logic [7:0]         bank_addr,
  output logic [31:0]        bank_wdata
);

  // initialization sweep
  logic        init_active;
  logic [7:0]  init_addr;
  logic [31:0] init_value;
  logic        init_diagonal;

  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      init_active <= 1'b0;
      init_addr   <= '0;
    end else if (init_valid) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_active <= init_addr != 8'd255;
      init_addr   <= init_addr + 8'd1;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (init_valid)
      init_value <= init_d0;
  end

  always_comb begin
    init_diagonal = 1'b0;
    for (int i = 0; i < SLOTS; i++)
      if (column_own[i] && init_addr == base[i*8 +: 8] + 8'(column[i*6 +: 6]))
        init_diagonal = 1'b1;
  end

  // reciprocal read-back follows its write
  logic       recip_read_pending;
  logic [1:0] recip_read_ctx;
  logic [7:0] recip_read_addr;

  always_ff @(posedge bank_clk) begin
    if (!reset_n)
      recip_read_pending <= 1'b0;
    else
      recip_read_pending <= recip_valid;
  end

  always_ff @(posedge bank_clk) begin
    if (recip_valid) begin
      recip_read_ctx  <= recip_ctx;
      recip_read_addr <= 8'd255 - 8'(recip_slot);
    end
  end

  // write-backs
  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
  } writeback_t;

  writeback_t writeback_in;
  writeback_t writeback_head;
  logic       writeback_empty;
  logic       writeback_pop;

  assign writeback_in.addr = base[writeback_slot*8 +: 8] + 8'(writeback_row);
  assign writeback_in.data = writeback_data;

  qrd_tile_fifo #(
    .WIDTH ($bits(writeback_t)),
    .DEPTH (WB_DEPTH)
  ) u_writeback_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (writeback_valid),
    .push_data (writeback_in),
    .pop       (writeback_pop),
    .head      (writeback_head),
    .empty     (writeback_empty)
  );

  // row prefetch
  logic [7:0] row_request_in;
  logic [7:0] row_request_head;
  logic       row_request_empty;
  logic       row_request_pop;
  logic       row_active;
  logic [1:0] row_ctx;
  logic [5:0] row_index;
  logic [2:0] row_slot;
  logic [2:0] row_first;
  logic       row_any;
  logic       row_issue;

  assign row_request_in = {row_request_ctx, row_request_row};

  qrd_tile_fifo #(
    .WIDTH (8),
    .DEPTH (ROW_DEPTH)
  ) u_row_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (row_request_valid),
    .push_data (row_request_in),
    .pop       (row_request_pop),
    .head      (row_request_head),
    .empty     (row_request_empty)
  );

  always_comb begin
    row_first = '0;
    row_any   = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (column_own[i] && column[i*6 +: 6] >= row_request_head[5:0]) begin
        row_first = 3'(i);
        row_any   = 1'b1;
      end
  end

  assign row_request_pop = !row_active && !row_request_empty;

  always_ff @(posedge bank_clk) begin
    if (!reset_n)
      row_active <= 1'b0;
    else if (row_request_pop)
      row_active <= row_any;
    else if (row_issue && row_slot == last_slot)
      row_active <= 1'b0;
  end

  always_ff @(posedge bank_clk) begin
    if (row_request_pop) begin
      row_ctx   <= row_request_head[7:6];
      row_index <= row_request_head[5:0];
      row_slot  <= row_first;
    end else if (row_issue) begin
      row_slot <= row_slot + 3'd1;
    end
  end

  // port arbitration: initialization, reciprocal write, reciprocal read, write-backs, row reads
  logic       grant_valid;
  logic       grant_write;
  logic [7:0] grant_addr;
  logic [31:0] grant_data;
  logic       grant_recip_read;
  logic       grant_row_read;

  always_comb begin
    grant_valid      = 1'b1;
    grant_write      = 1'b1;
    grant_addr       = '0;
    grant_data       = '0;
    grant_recip_read = 1'b0;
    grant_row_read   = 1'b0;
    writeback_pop    = 1'b0;
    row_issue        = 1'b0;
    if (init_active) begin
      grant_addr = init_addr;
      grant_data = init_diagonal ? init_value : '0;
    end else if (recip_valid) begin
      grant_addr = 8'd255 - 8'(recip_slot);
      grant_data = recip_data;
    end else if (recip_read_pending) begin
      grant_write      = 1'b0;
      grant_addr       = recip_read_addr;
      grant_recip_read = 1'b1;
    end else if (!writeback_empty) begin
      grant_addr    = writeback_head.addr;
      grant_data    = writeback_head.data;
      writeback_pop = 1'b1;
    end else if (row_active) begin
      grant_write    = 1'b0;
      grant_addr     = base[row_slot*8 +: 8] + 8'(row_index);
      grant_row_read = 1'b1;
      row_issue      = 1'b1;
    end else begin
      grant_valid = 1'b0;
      grant_write = 1'b0;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ce   <= 1'b0;
      bank_we   <= 1'b0;
      bank_addr <= '0;
    end else begin
      bank_ce   <= grant_valid;
      bank_we   <= grant_write;
      bank_addr <= grant_addr;
    end
  end

  always_ff @(posedge clk) begin
    bank_wdata <= grant_data;
  end

  // read tags, aligned with the read data in the input register
  typedef struct packed {
    logic       row;
    logic       recip;
    logic [1:0] ctx;
    logic [2:0] slot;
    logic       parity;
  } read_tag_t;

  read_tag_t read_tag [4];
  read_tag_t read_tag_in;

  assign read_tag_in.row    = grant_row_read;
  assign read_tag_in.recip  = grant_recip_read;
  assign read_tag_in.ctx    = grant_recip_read ? recip_read_ctx : row_ctx;
  assign read_tag_in.slot   = row_slot;
  assign read_tag_in.parity = row_index[0];

  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      for (int n = 0; n < 4; n++)
        read_tag[n] <= '0;
    end else begin
      read_tag[0] <= read_tag_in;
      for (int n = 1; n < 4; n++)
        read_tag[n] <= read_tag[n-1];
    end
  end

  read_tag_t read_tag_out;

  assign read_tag_out       = read_tag[3];
  assign row_return_valid   = read_tag_out.row;
  assign row_return_ctx     = read_tag_out.ctx;
  assign row_return_slot    = read_tag_out.slot;
  assign row_return_parity  = read_tag_out.parity;
  assign row_return_data    = read_data;
  assign recip_return_valid = read_tag_out.recip;
  assign recip_return_ctx   = read_tag_out.ctx;
  assign recip_return_data  = read_data;

  // gate open while any request waits or any read is in flight
  logic reads_in_flight;

  logic [3:0] read_busy;

  always_ff @(posedge bank_clk) begin
    if (!reset_n)
      read_busy <= '0;
    else
      read_busy <= {read_busy[2:0], grant_row_read || grant_recip_read};
  end

  assign reads_in_flight = |read_busy;

  assign clock_enable = init_valid || init_active || recip_valid || recip_read_pending || writeback_valid
                     || !writeback_empty || row_request_valid || !row_request_empty || row_active
                     || reads_in_flight;

`ifndef SYNTHESIS
  // flops start at any value, so checking waits for a reset of four cycles
  int reset_cycles = 0;

  always @(posedge bank_clk) begin
    if (reset_cycles < 4)
      reset_cycles <= reset_n ? 0 : reset_cycles + 1;
  end

  always @(posedge bank_clk) begin
    if (reset_n && reset_cycles == 4) begin
      assert (!(init_active && (recip_valid || writeback_valid || row_request_valid)));
      assert (!(recip_valid && recip_read_pending));
    end
  end
`endif

endmodule
