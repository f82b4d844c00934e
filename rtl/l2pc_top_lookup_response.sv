// Lookup response merge
module l2pc_top_lookup_response (
  input  logic                 clk,
  input  logic                 reset,

  // Bank responses
  input  logic [7:0]           bank_rsp_valid,
  input  logic [7:0][1:0]      bank_rsp_status,
  input  logic [7:0][31:0]     bank_rsp_ppa,

  // Lookup response port
  output logic                 lookup_rsp_valid,
  output logic [1:0]           lookup_rsp_status,
  output logic [31:0]          lookup_rsp_ppa
);

  // Merge the banks at the spine
  logic        merge_valid;
  logic [1:0]  merge_status;
  logic [31:0] merge_ppa;
  logic [1:0]  status_or;
  logic [31:0] ppa_or;

  always_comb begin
    status_or = '0;
    ppa_or    = '0;
    for (int b = 0; b < 8; b++) begin
      status_or = status_or | (bank_rsp_status[b] & {2{bank_rsp_valid[b]}});
      ppa_or    = ppa_or | (bank_rsp_ppa[b] & {32{bank_rsp_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid  <= 1'b0;
      merge_status <= '0;
      merge_ppa    <= '0;
    end else begin
      merge_valid  <= |bank_rsp_valid;
      merge_status <= status_or;
      merge_ppa    <= ppa_or;
    end
  end

  // Output flops at the north edge
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_rsp_valid  <= 1'b0;
      lookup_rsp_status <= '0;
      lookup_rsp_ppa    <= '0;
    end else begin
      lookup_rsp_valid  <= merge_valid;
      lookup_rsp_status <= merge_status;
      lookup_rsp_ppa    <= merge_ppa;
    end
  end

endmodule
