module qrd_feeder #(
  parameter int BANDS = 48
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [31:0]                s_axis_pix_tdata,
  input  logic                       s_axis_pix_tvalid,
  input  logic                       s_axis_pix_tlast,
  output logic                       s_axis_pix_tready,

  input  logic                       accept_enable,
  input  logic                       pixel_start,
  input  logic [1:0]                 start_ctx,
  input  logic                       restart,
  output logic                       pixel_staged,
  output logic                       pixel_warm,
  output logic [11:0]                load_index,
  output logic                       load_warm,
  output logic                       framing_pulse,

  output logic [(BANDS+7)/8-1:0]     window_request,
  output logic                       window_write,
  output logic [7:0]                 window_address,
  output logic [127:0]               window_data,

  output logic                       read_capture,
  output logic [2:0]                 read_slot,
  output logic                       read_zero,
  output logic                       signature_capture,
  output logic [2:0]                 signature_slot,
  output logic                       rotate_valid,
  output logic [1:0]                 rotate_sel,
  output logic [2:0]                 rotate_slot,
  output logic [1:0]                 rotate_ctx
);

  localparam int BEATS = (BANDS + 1) / 2;
  localparam int SLOTS = (BANDS + 7) / 8;
  localparam int BEAT_BITS = $clog2(BEATS);

  localparam logic [1:0] SEL_X = 2'd0;
  localparam logic [1:0] SEL_Y = 2'd1;
  localparam logic [1:0] SEL_S = 2'd2;

  // framing on the beat at the pins
  // tvalid and tlast pass a few gates before their flops here, because tready must be low in the cycle after the
  // last beat of a pixel and the interface manual forbids taking a beat of the next one while it waits.
  logic                 accept;
  logic [BEAT_BITS-1:0] beat_count;
  logic                 dropping;
  logic                 final_beat;
  logic                 store_beat;
  logic                 pixel_complete;
  logic                 framing_event;

  assign accept         = s_axis_pix_tvalid & s_axis_pix_tready;
  assign final_beat     = beat_count == BEAT_BITS'(BEATS - 1);
  assign store_beat     = accept & !dropping;
  assign pixel_complete = store_beat & final_beat & s_axis_pix_tlast;
  assign framing_event  = store_beat & (final_beat ^ s_axis_pix_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      dropping   <= 1'b1;
    end else if (accept) begin
      if (dropping) begin
        if (s_axis_pix_tlast)
          dropping <= 1'b0;
      end else if (final_beat || s_axis_pix_tlast) begin
        beat_count <= '0;
        dropping   <= final_beat & !s_axis_pix_tlast;
      end else begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // staging occupied from the last beat until the pixel starts
  // Beats of the next pixel may follow the start at once, because the load reads each slice at least a cycle
  // before those beats reach it.
  logic held;
  logic held_next;

  assign held_next = pixel_complete | (held & !pixel_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held              <= 1'b0;
      s_axis_pix_tready <= 1'b0;
    end else begin
      held              <= held_next;
      s_axis_pix_tready <= accept_enable & !held_next;
    end
  end

  // beat register
  logic [31:0]          beat_data_q;
  logic [BEAT_BITS-1:0] beat_position_q;
  logic                 store_q;
  logic                 complete_q;
  logic                 framing_q;

  always_ff @(posedge clk) begin
    beat_data_q     <= s_axis_pix_tdata;
    beat_position_q <= beat_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_q    <= 1'b0;
      complete_q <= 1'b0;
      framing_q  <= 1'b0;
    end else begin
      store_q    <= store_beat;
      complete_q <= pixel_complete;
      framing_q  <= framing_event;
    end
  end

  // staged once the last beat is written
  assign pixel_staged = held & !complete_q;

  // staging register, one gated group a beat
  logic [BANDS-1:0][15:0] staging;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_staging
    logic        gated_clk;
    logic [15:0] lower;

    qrd_clock_gate u_gate (
      .clk          (clk),
      .enable       (store_q && beat_position_q == BEAT_BITS'(beat)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lower <= beat_data_q[15:0];
    end

    assign staging[2*beat] = lower;

    // for odd N the upper half of the last beat is ignored
    if (2 * beat + 1 < BANDS) begin : g_upper
      logic [15:0] upper;

      always_ff @(posedge gated_clk) begin
        upper <= beat_data_q[31:16];
      end

      assign staging[2*beat+1] = upper;
    end
  end

  // framing report, stretched so that the register clock sees every rise
  logic       pulse_q;
  logic       gap_q;
  logic       pending_q;
  logic [4:0] pulse_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q     <= 1'b0;
      gap_q       <= 1'b0;
      pending_q   <= 1'b0;
      pulse_count <= '0;
    end else if (!pulse_q && !gap_q) begin
      if (framing_q || pending_q) begin
        pulse_q     <= 1'b1;
        pending_q   <= 1'b0;
        pulse_count <= '0;
      end
    end else begin
      pending_q   <= pending_q | framing_q;
      pulse_count <= pulse_count + 1'b1;
      if (&pulse_count) begin
        pulse_q <= 1'b0;
        gap_q   <= pulse_q;
      end
    end
  end

  assign framing_pulse = pulse_q;

  // pixel index and fill
  logic [11:0] pixel_index;
  logic        window_full;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pixel_index <= '0;
      window_full <= 1'b0;
    end else if (pixel_start) begin
      pixel_index <= pixel_index + 1'b1;
      if (&pixel_index[7:0])
        window_full <= 1'b1;
    end
  end

  assign pixel_warm = !window_full;

  // load sequence, three cycles a column slot
  logic       load_active;
  logic [2:0] load_slot;
  logic [1:0] load_phase;
  logic [1:0] load_ctx;
  logic       in_slot;
  logic       phase_read;
  logic       phase_write;
  logic       phase_capture;
  logic       phase_leaving;
  logic       load_done;

  always_ff @(posedge clk) begin
    if (pixel_start) begin
      load_index <= pixel_index;
      load_warm  <= !window_full;
      load_ctx   <= start_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_slot   <= '0;
      load_phase  <= '0;
    end else if (pixel_start) begin
      load_active <= 1'b1;
      load_slot   <= '0;
      load_phase  <= '0;
    end else if (load_active) begin
      if (load_done)
        load_active <= 1'b0;
      if (load_phase == 2'd2) begin
        load_phase <= '0;
        load_slot  <= load_slot + 1'b1;
      end else begin
        load_phase <= load_phase + 1'b1;
      end
    end
  end

  assign in_slot       = load_active && load_slot < 3'(SLOTS);
  assign phase_read    = in_slot && load_phase == 2'd0;
  assign phase_write   = in_slot && load_phase == 2'd1;
  assign phase_capture = in_slot && load_phase == 2'd2;
  assign phase_leaving = load_active && load_phase == 2'd0 && load_slot != '0;
  assign load_done     = load_active && load_slot == 3'(SLOTS) && load_phase == 2'd0;

  // pixel slice for the window and the rotator, held three cycles
  logic [128*SLOTS-1:0] padded;

  assign padded = (128*SLOTS)'(staging);

  always_ff @(posedge clk) begin
    if (phase_read)
      window_data <= padded[128*load_slot +: 128];
  end

  // the leaving pixel is read in the first cycle, the new one written in the next
  always_comb begin
    window_request = '0;
    if (phase_read)
      window_request[load_slot] = !load_warm;
    if (phase_write)
      window_request[load_slot] = 1'b1;
  end

  assign window_write   = phase_write;
  assign window_address = load_index[7:0];

  assign signature_capture = phase_read;
  assign signature_slot    = load_slot;
  assign read_capture      = phase_capture;
  assign read_slot         = load_slot;
  assign read_zero         = load_warm;

  always_comb begin
    rotate_valid = phase_write | phase_capture | phase_leaving;
    rotate_sel   = SEL_X;
    rotate_slot  = load_slot;
    if (phase_capture)
      rotate_sel = SEL_S;
    if (phase_leaving) begin
      rotate_sel  = SEL_Y;
      rotate_slot = load_slot - 1'b1;
    end
  end

  assign rotate_ctx = load_ctx;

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
      assert (!pixel_start || (pixel_staged && !load_active));
      assert (!(accept && held));
      // a beat of the next pixel is written only behind the load's read of its slot
      assert (!(store_q && load_active && 3'(beat_position_q / 4) > load_slot));
    end
  end
`endif

endmodule
