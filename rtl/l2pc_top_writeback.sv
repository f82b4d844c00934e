// Write-back chain and port
module l2pc_top_writeback (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Banks
  input  logic [7:0]           bank_request,
  output logic [7:0]           bank_ready,
  input  logic [7:0]           bank_valid,
  input  logic [7:0]           bank_first,
  input  logic [7:0]           bank_last,
  input  logic [7:0][127:0]    bank_data,
  output logic [7:0]           bank_done,

  // Write-back port
  output logic                 writeback_valid,
  input  logic                 writeback_ready,
  output logic                 writeback_first,
  output logic                 writeback_last,
  output logic [127:0]         writeback_data,

  // Event for the counters
  output logic                 segment_done
);

  // Column c of the spine serves banks c and c + 4; column 0 is at the west end
  localparam int Depth = 8;

  typedef struct packed {
    logic         first;
    logic         last;
    logic [2:0]   bank;
    logic [127:0] data;
  } beat_t;

  // Capture the requests at the spine
  logic [7:0] request;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
    end else begin
      request <= bank_request;
    end
  end

  // Merge each column into the chain, one register per column
  logic [3:0] chain_valid;
  beat_t      chain [4];
  beat_t      column_in [4];
  logic [3:0] column_valid;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_valid[c] = bank_valid[c] || bank_valid[c+4];
      column_in[c]    = '0;
      for (int h = 0; h < 2; h++) begin
        int b;
        b = c + 4 * h;
        if (bank_valid[b]) begin
          column_in[c].first = column_in[c].first | bank_first[b];
          column_in[c].last  = column_in[c].last | bank_last[b];
          column_in[c].bank  = column_in[c].bank | 3'(b);
          column_in[c].data  = column_in[c].data | bank_data[b] | {125'd0, bank_first[b] ? 3'(b) : 3'd0};
        end
      end
      if (c < 3) begin
        if (chain_valid[(c + 1) % 4]) begin
          column_valid[c] = 1'b1;
          column_in[c]    = column_in[c] | chain[(c + 1) % 4];
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chain
    logic  chain_clk;
    beat_t stage;

    always_ff @(posedge clk) begin
      if (reset) begin
        chain_valid[c] <= 1'b0;
      end else begin
        chain_valid[c] <= column_valid[c];
      end
    end

    l2pc_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (column_valid[c]),
      .reset_active(reset),
      .scan_en     (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      stage <= column_in[c];
    end

    assign chain[c] = stage;
  end

  // Grant one bank for a whole segment, round robin
  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] grant;
  logic [7:0] after_grant;
  logic [7:0] upper_request;
  logic [2:0] pick_index;
  logic       last_seen;
  logic [7:0] granted;

  always_comb begin
    after_grant = '0;
    for (int k = 1; k < 8; k++) begin
      after_grant[k] = after_grant[k-1] || (grant == 3'(k - 1));
    end
  end

  assign upper_request = request & after_grant;

  always_comb begin
    pick_index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (request[k]) begin
        pick_index = 3'(k);
      end
    end
    for (int k = 7; k >= 0; k--) begin
      if (upper_request[k]) begin
        pick_index = 3'(k);
      end
    end
  end

  always_comb begin
    granted = '0;
    granted[grant] = 1'b1;
  end

  assign last_seen = |(bank_valid & bank_last & granted);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      grant <= 3'd7;
    end else begin
      case (state)
        IDLE: begin
          if (|request) begin
            state <= ACTIVE;
            grant <= pick_index;
          end
        end
        ACTIVE: begin
          if (last_seen) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if ((chain_valid == 4'd0) && !(|bank_valid)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Give the granted bank a beat while the FIFO has room for every beat in flight
  logic [$clog2(Depth):0] fifo_count;
  logic [$clog2(Depth):0] room_limit;
  logic                   room;

  assign room_limit = ($clog2(Depth) + 1)'(3 - int'(grant[1:0]));
  assign room       = fifo_count <= room_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ready <= '0;
    end else begin
      bank_ready <= granted & {8{(state == ACTIVE) && !last_seen && room}};
    end
  end

  // FIFO at the west end, bypassed while empty
  logic  accept;
  logic  output_free;
  logic  fifo_empty;
  logic  fifo_push;
  logic  fifo_pop;
  beat_t fifo_head;
  beat_t output_beat;
  logic  output_clk;
  logic  output_load;

  assign accept      = writeback_valid && writeback_ready;
  assign output_free = !writeback_valid || accept;
  assign fifo_pop    = output_free && !fifo_empty;
  assign fifo_push   = chain_valid[0] && !(output_free && fifo_empty);
  assign output_load = output_free && (!fifo_empty || chain_valid[0]);

  l2pc_top_fifo #(
    .WIDTH($bits(beat_t)),
    .DEPTH(Depth)
  ) u_fifo (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .write    (chain_valid[0]),
    .push     (fifo_push),
    .push_data(chain[0]),
    .pop      (fifo_pop),
    .head     (fifo_head),
    .empty    (fifo_empty),
    .count    (fifo_count)
  );

  // Port flops at the west edge
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else if (output_free) begin
      writeback_valid <= !fifo_empty || chain_valid[0];
    end
  end

  // The output flops are clocked whenever a beat may be loaded and hold through a multiplexer, because the port's
  // ready input arrives too late for a clock-gate enable
  l2pc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!fifo_empty || chain_valid[0]),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      output_beat.first <= 1'b0;
      output_beat.last  <= 1'b0;
    end else if (output_load) begin
      output_beat.first <= fifo_empty ? chain[0].first : fifo_head.first;
      output_beat.last  <= fifo_empty ? chain[0].last : fifo_head.last;
    end
    if (output_load) begin
      output_beat.bank <= fifo_empty ? chain[0].bank : fifo_head.bank;
      output_beat.data <= fifo_empty ? chain[0].data : fifo_head.data;
    end
  end

  assign writeback_first = output_beat.first;
  assign writeback_last  = output_beat.last;
  assign writeback_data  = output_beat.data;

  // Tell the bank when its last beat is taken
  logic       done_west;
  logic [2:0] done_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_west <= 1'b0;
      bank_done <= '0;
    end else begin
      done_west <= accept && output_beat.last;
      bank_done <= '0;
      bank_done[done_bank] <= done_west;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      done_bank <= output_beat.bank;
    end
  end

  assign segment_done = done_west;

endmodule
