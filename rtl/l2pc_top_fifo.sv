// Small register FIFO
module l2pc_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int PointerBits = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PointerBits-1:0]      read_pointer;
  logic [PointerBits-1:0]      write_pointer;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      read_pointer  <= read_pointer + PointerBits'(pop);
      write_pointer <= write_pointer + PointerBits'(push);
      count         <= count + (PointerBits + 1)'(push) - (PointerBits + 1)'(pop);
    end
  end

  // Write the entries, one clock gate each. A write without a push only fills the free entry at the write pointer,
  // which lets the gate enable come from registered signals when the push itself depends on a late input.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    l2pc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == PointerBits'(k))),
      .reset_active(reset),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[k] = value;
  end

  assign head  = entry[read_pointer];
  assign empty = (count == '0);

endmodule
