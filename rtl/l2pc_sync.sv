// Two-stage synchronizer
module l2pc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
