module hop_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // test mode hands the reset pin straight through so scan can control it
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
