// Clock gate wrapper
module l2pc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_or_reset;

  // Open the clock during reset so that gated flops see it
  assign enable_or_reset = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable_or_reset),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
