module qrd_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // no asap7 scan flop has an asynchronous reset, so assertion is synchronized too
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // test mode hands the reset to its pin
  assign rst_n_sync = test_mode ? rst_n_pin : stage2;

endmodule
