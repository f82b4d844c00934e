// Reset synchronizer and reset pipeline
module l2pc_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n,
  output logic reset_n_early
);

  logic sync_stage1;
  logic sync_stage2;
  logic pipe_stage1;
  logic pipe_stage2;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Retime both edges so that the assertion reaches every synchronous reset input on a clock edge
  always_ff @(posedge clk) begin
    pipe_stage1 <= sync_stage2;
    pipe_stage2 <= pipe_stage1;
  end

  assign reset_n = pipe_stage2;

  // The synchronizer's last stage: low at once when the input falls, high two edges before reset_n
  assign reset_n_early = sync_stage2;

endmodule
