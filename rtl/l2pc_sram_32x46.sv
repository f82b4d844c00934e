// Pivot SRAM wrapper
module l2pc_sram_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
