// Fill port with two-beat skid
module l2pc_top_fill_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ports_enabled,

  // Fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_first,
  input  logic [255:0] fill_data,

  // Record allocation
  input  logic         record_free,
  input  logic         record_pointer,
  output logic         record_allocate,

  // Beats to the encoder
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic [6:0]   beat_index,
  output logic         beat_record,
  input  logic         beat_take
);

  typedef struct packed {
    logic         first;
    logic         last;
    logic [6:0]   index;
    logic         record;
    logic [255:0] data;
  } beat_t;

  // Number the beats of a segment
  logic       accept;
  logic [6:0] index;
  logic [6:0] next_index;
  logic       current_record;
  logic       record_now;

  assign accept          = fill_valid && fill_ready;
  assign index           = fill_first ? 7'd0 : next_index;
  assign record_now      = fill_first ? record_pointer : current_record;
  assign record_allocate = accept && fill_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index     <= 7'd0;
      current_record <= 1'b0;
    end else if (accept) begin
      next_index     <= index + 7'd1;
      current_record <= record_now;
    end
  end

  // Port flops at the west edge
  logic  port_valid;
  beat_t port_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // Take the pins at every edge, since the fill port's input budget leaves no time for a clock-gate enable
  always_ff @(posedge clk) begin
    port_beat <= '{
      first:  fill_first,
      last:   index == 7'd127,
      index:  index,
      record: record_now,
      data:   fill_data
    };
  end

  // Skid of two beats, bypassed while empty
  beat_t      skid [2];
  logic [1:0] skid_count;
  logic       skid_read;
  logic       skid_write;
  logic       push;
  logic       pop;
  logic [1:0] skid_count_next;
  beat_t      head;

  assign head            = (skid_count != 2'd0) ? skid[skid_read] : port_beat;
  assign beat_valid      = (skid_count != 2'd0) || port_valid;
  assign pop             = beat_take && (skid_count != 2'd0);
  assign push            = port_valid && !(beat_take && (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read  <= skid_read ^ pop;
      skid_write <= skid_write ^ push;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic  entry_clk;
    beat_t entry;

    l2pc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push && (skid_write == 1'(k))),
      .reset_active(reset),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_beat;
    end

    assign skid[k] = entry;
  end

  assign beat_data   = head.data;
  assign beat_first  = head.first;
  assign beat_last   = head.last;
  assign beat_index  = head.index;
  assign beat_record = head.record;

  // Register the ready; a first beat also needs a free record
  logic       room;
  logic       next_is_first;
  logic [6:0] next_index_next;

  assign next_index_next = accept ? (index + 7'd1) : next_index;
  assign next_is_first   = next_index_next == 7'd0;
  assign room            = (2'(skid_count_next) + 2'(accept)) <= 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ports_enabled && room && (!next_is_first || (record_free && !record_allocate));
    end
  end

endmodule
