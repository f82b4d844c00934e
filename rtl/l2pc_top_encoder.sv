// Run encoder and group dispatch
module l2pc_top_encoder (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Beats from the fill port
  input  logic                 beat_valid,
  input  logic [255:0]         beat_data,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic [6:0]           beat_index,
  input  logic                 beat_record,
  output logic                 beat_take,

  // Fill records
  input  logic [1:0][2:0]      record_bank,
  input  logic [1:0]           record_acked,
  input  logic [1:0]           record_resident,
  output logic                 final_event,
  output logic                 final_record,
  output logic [6:0]           final_count,
  output logic                 final_dead,
  output logic                 abort_event,
  output logic                 abort_record,

  // Reservations at the dispatch stage
  output logic [7:0]           fill_reserve,

  // Groups to the banks
  output logic [7:0]           bank_group_valid,
  output logic [7:0]           bank_group_abort,
  output logic [2:0]           bank_group_index,
  output logic [511:0]         bank_group_data,
  output logic                 bank_group_last,
  output logic [6:0]           bank_group_count
);

  typedef struct packed {
    logic            first;
    logic            last;
    logic [6:0]      index;
    logic            record;
  } beat_info_t;

  typedef struct packed {
    logic            cancel;
    logic [2:0]      bank;
    logic [2:0]      index;
    logic            last;
    logic [6:0]      count;
    logic [7:0]      slot_valid;
    logic [7:0][9:0] start;
    logic [7:0][31:0] ppa;
    logic [10:0]     next_start;
  } group_t;

  // Check that current is previous plus one, without a carry chain
  function automatic logic follows(input logic [31:0] previous, input logic [31:0] current);
    logic [31:0] flipped;
    logic        result;
    flipped = previous ^ current;
    result  = flipped[0];
    for (int k = 0; k < 31; k++) begin
      result = result && (flipped[k+1] == (flipped[k] && previous[k]));
    end
    return result;
  endfunction

  logic advance;

  assign beat_take = advance && beat_valid;

  // Stage 1: beat from the skid
  logic             s1_valid;
  beat_info_t       s1_info;
  logic [7:0][31:0] s1_data;
  logic             s1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= beat_valid;
    end
  end

  l2pc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (beat_take),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_info <= '{first: beat_first, last: beat_last, index: beat_index, record: beat_record};
    s1_data <= beat_data;
  end

  // Stage 2: run starts, with lane 0 against lane 7 of the previous beat
  logic             s1_move;
  logic [31:0]      carry_ppa;
  logic [7:0]       s1_start;
  logic             s2_valid;
  beat_info_t       s2_info;
  logic [7:0][31:0] s2_data;
  logic [7:0]       s2_start;
  logic             s2_clk;

  assign s1_move = advance && s1_valid;

  always_comb begin
    s1_start[0] = s1_info.first || !follows(carry_ppa, s1_data[0]);
    for (int i = 1; i < 8; i++) begin
      s1_start[i] = !follows(s1_data[i-1], s1_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  l2pc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_move),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    carry_ppa <= s1_data[7];
    s2_info   <= s1_info;
    s2_data   <= s1_data;
    s2_start  <= s1_start;
  end

  // Stage 3: start counts below each lane
  logic             s2_move;
  logic [7:0][2:0]  s2_prefix;
  logic [3:0]       s2_total;
  logic             s3_valid;
  beat_info_t       s3_info;
  logic [7:0][31:0] s3_data;
  logic [7:0]       s3_start;
  logic [7:0][2:0]  s3_prefix;
  logic [3:0]       s3_total;
  logic             s3_clk;

  assign s2_move = advance && s2_valid;

  always_comb begin
    logic [3:0] running;
    running = 4'd0;
    for (int i = 0; i < 8; i++) begin
      s2_prefix[i] = running[2:0];
      running      = running + 4'(s2_start[i]);
    end
    s2_total = running;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  l2pc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_move),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_info   <= s2_info;
    s3_data   <= s2_data;
    s3_start  <= s2_start;
    s3_prefix <= s2_prefix;
    s3_total  <= s2_total;
  end

  // Stage 4: extent index of every start, group close and the 65th extent
  logic             s3_move;
  logic [6:0]       extent_count;
  logic             segment_dead;
  logic [6:0]       base;
  logic             dead_base;
  logic [7:0][2:0]  s3_slot;
  logic [7:0]       s3_next;
  logic [7:0]       s3_over;
  logic             s3_abort;
  logic             open_full;
  logic             s4_valid;
  beat_info_t       s4_info;
  logic [7:0][31:0] s4_data;
  logic [7:0]       s4_start;
  logic [7:0][2:0]  s4_slot;
  logic [7:0]       s4_next;
  logic             s4_closes;
  logic             s4_abort;
  logic             s4_dead;
  logic [2:0]       s4_group;
  logic [6:0]       s4_count;
  logic             s4_clk;

  assign s3_move   = advance && s3_valid;
  assign base      = s3_info.first ? 7'd0 : extent_count;
  assign dead_base = !s3_info.first && segment_dead;

  // A full open group waits for the next start to close it, so every start of the beat then goes to the next group
  assign open_full = (base[2:0] == 3'd0) && (base != 7'd0);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic carry;
      {carry, s3_slot[i]} = {1'b0, base[2:0]} + {1'b0, s3_prefix[i]};
      s3_next[i] = carry || open_full;
      s3_over[i] = s3_start[i] && (base[6] || ((base[5:3] == 3'd7) && carry));
    end
  end

  assign s3_abort = !dead_base && (|s3_over);

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid     <= 1'b0;
      extent_count <= 7'd0;
      segment_dead <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        extent_count <= dead_base ? base : (base + 7'(s3_total));
        segment_dead <= dead_base || s3_abort;
      end
    end
  end

  l2pc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_move),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_info   <= s3_info;
    s4_data   <= s3_data;
    s4_start  <= s3_start;
    s4_slot   <= s3_slot;
    s4_next   <= s3_next;
    s4_closes <= !dead_base && (|(s3_start & s3_next));
    s4_abort  <= s3_abort;
    s4_dead   <= dead_base;
    s4_group  <= base[5:3] - 3'(open_full);
    s4_count  <= base + 7'(s3_total);
  end

  // Stage 5: lane select for every group slot
  logic                s4_move;
  logic [7:0][7:0]     s4_select;
  logic [7:0]          s4_placed_current;
  logic [7:0]          s4_placed_next;
  logic                s5_valid;
  beat_info_t          s5_info;
  logic [7:0][31:0]    s5_data;
  logic [7:0][7:0]     s5_select;
  logic [7:0]          s5_placed_current;
  logic [7:0]          s5_placed_next;
  logic                s5_closes;
  logic                s5_abort;
  logic                s5_group_event;
  logic                s5_abort_event;
  logic                s5_dead;
  logic [2:0]          s5_group;
  logic [6:0]          s5_count;
  logic                s5_clk;

  assign s4_move = advance && s4_valid;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        s4_select[j][i] = s4_start[i] && (s4_slot[i] == 3'(j));
      end
      s4_placed_current[j] = |(s4_select[j] & ~s4_next);
      s4_placed_next[j]    = |(s4_select[j] & s4_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  l2pc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_move),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_info           <= s4_info;
    s5_data           <= s4_data;
    s5_select         <= s4_select;
    s5_placed_current <= s4_placed_current;
    s5_placed_next    <= s4_placed_next;
    s5_closes         <= s4_closes;
    s5_abort          <= s4_abort;
    s5_group_event    <= !s4_dead && s4_closes && !s4_abort;
    s5_abort_event    <= !s4_dead && s4_abort;
    s5_dead           <= s4_dead;
    s5_group          <= s4_group;
    s5_count          <= s4_count;
  end

  // Place the starts of the beat into group slots
  logic [7:0][31:0] placed_ppa;
  logic [7:0][9:0]  placed_start;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] lane;
      placed_ppa[j] = '0;
      lane          = '0;
      for (int i = 0; i < 8; i++) begin
        placed_ppa[j] = placed_ppa[j] | (s5_data[i] & {32{s5_select[j][i]}});
        lane          = lane | (3'(i) & {3{s5_select[j][i]}});
      end
      placed_start[j] = {s5_info.index, lane};
    end
  end

  // Open group and the final group of a segment
  logic [7:0]       open_valid;
  logic [7:0][9:0]  open_start;
  logic [7:0][31:0] open_ppa;
  logic [2:0]       open_group;
  logic             final_pending;
  logic             final_segment_record;
  logic [6:0]       final_segment_count;
  logic             final_segment_dead;
  logic             final_group_pending;

  // Find the event at the reservation point
  logic       event_abort;
  logic       event_group;
  logic       event_final;
  logic       event_record;
  logic       needs_ack;
  logic       send;
  logic [2:0] event_bank;

  assign event_abort  = s5_valid && s5_abort_event;
  assign event_group  = s5_valid && s5_group_event;
  assign event_final  = final_group_pending;
  assign event_record = final_pending ? final_segment_record : s5_info.record;
  assign event_bank   = record_bank[event_record];
  assign needs_ack    = event_abort || event_group || event_final;

  // Hold the front end while the open of the segment is unanswered
  assign advance = !(needs_ack && !record_acked[event_record]);
  assign send    = needs_ack && record_acked[event_record] && !record_resident[event_record];

  always_comb begin
    fill_reserve = '0;
    fill_reserve[event_bank] = send && !event_abort;
  end

  assign final_event  = advance && final_pending;
  assign final_record = final_segment_record;
  assign final_count  = final_segment_count;
  assign final_dead   = final_segment_dead;
  assign abort_event  = advance && event_abort;
  assign abort_record = s5_info.record;

  // Update the open group
  logic [7:0] base_valid;
  logic [7:0] open_write;
  logic       s5_move;
  logic       open_clk;

  assign s5_move    = advance && s5_valid;
  assign base_valid = (final_pending || s5_info.first) ? '0 : open_valid;
  assign open_write = (s5_dead || s5_abort) ? '0 : (s5_closes ? s5_placed_next : s5_placed_current);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid          <= '0;
      final_pending       <= 1'b0;
      final_group_pending <= 1'b0;
    end else if (advance) begin
      if (s5_valid) begin
        if (s5_dead || s5_abort) begin
          open_valid <= '0;
        end else if (s5_closes) begin
          open_valid <= s5_placed_next;
        end else begin
          open_valid <= base_valid | s5_placed_current;
        end
        final_pending       <= s5_info.last;
        final_group_pending <= s5_info.last && !s5_dead && !s5_abort;
      end else begin
        if (final_pending) begin
          open_valid <= '0;
        end
        final_pending       <= 1'b0;
        final_group_pending <= 1'b0;
      end
    end
  end

  l2pc_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (s5_move),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (open_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : g_open_slot
    logic       slot_clk;
    logic [9:0] slot_start;
    logic [31:0] slot_ppa;

    l2pc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (s5_move && open_write[j]),
      .reset_active(reset),
      .scan_en     (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_start <= placed_start[j];
      slot_ppa   <= placed_ppa[j];
    end

    assign open_start[j] = slot_start;
    assign open_ppa[j]   = slot_ppa;
  end

  always_ff @(posedge open_clk) begin
    open_group <= s5_group + 3'(s5_closes);
    if (s5_info.last) begin
      final_segment_record <= s5_info.record;
      final_segment_count  <= s5_count;
      final_segment_dead   <= s5_dead || s5_abort;
    end
  end

  // Close a group
  group_t closed;

  always_comb begin
    closed.cancel     = event_abort;
    closed.bank       = event_bank;
    closed.index      = final_pending ? open_group : s5_group;
    closed.last       = final_pending;
    closed.count      = final_segment_count;
    closed.next_start = final_pending ? 11'd1024 : {1'b0, placed_start[0]};
    for (int j = 0; j < 8; j++) begin
      if (!final_pending && s5_placed_current[j]) begin
        closed.slot_valid[j] = 1'b1;
        closed.start[j]      = placed_start[j];
        closed.ppa[j]        = placed_ppa[j];
      end else begin
        closed.slot_valid[j] = open_valid[j];
        closed.start[j]      = open_start[j];
        closed.ppa[j]        = open_ppa[j];
      end
    end
  end

  // Carry the group for the fixed reservation lead
  logic   g1_valid;
  logic   g2_valid;
  logic   g3_valid;
  group_t g1;
  group_t g2;
  group_t g3;
  logic   g1_clk;
  logic   g2_clk;
  logic   g3_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
    end else begin
      g1_valid <= send;
      g2_valid <= g1_valid;
      g3_valid <= g2_valid;
    end
  end

  l2pc_clock_gate u_g1_gate (
    .clk         (clk),
    .enable      (send),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (g1_clk)
  );

  always_ff @(posedge g1_clk) begin
    g1 <= closed;
  end

  l2pc_clock_gate u_g2_gate (
    .clk         (clk),
    .enable      (g1_valid),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (g2_clk)
  );

  always_ff @(posedge g2_clk) begin
    g2 <= g1;
  end

  l2pc_clock_gate u_g3_gate (
    .clk         (clk),
    .enable      (g2_valid),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (g3_clk)
  );

  always_ff @(posedge g3_clk) begin
    g3 <= g2;
  end

  // Close the lengths and form the extent words
  logic [7:0][63:0] extent;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [10:0] next;
      logic [10:0] length;
      if ((j < 7) && g3.slot_valid[(j + 1) % 8]) begin
        next = {1'b0, g3.start[(j + 1) % 8]};
      end else begin
        next = g3.next_start;
      end
      length = next - {1'b0, g3.start[j]};
      if (g3.slot_valid[j]) begin
        extent[j] = {11'd0, g3.ppa[j], length, g3.start[j]};
      end else begin
        extent[j] = '0;
      end
    end
  end

  // Dispatch flops at the spine
  logic [7:0] g3_bank;
  logic       group_bus_clk;

  always_comb begin
    g3_bank = '0;
    g3_bank[g3.bank] = g3_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_group_valid <= '0;
      bank_group_abort <= '0;
    end else begin
      bank_group_valid <= g3.cancel ? '0 : g3_bank;
      bank_group_abort <= g3.cancel ? g3_bank : '0;
    end
  end

  l2pc_clock_gate u_group_bus_gate (
    .clk         (clk),
    .enable      (g3_valid),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (group_bus_clk)
  );

  always_ff @(posedge group_bus_clk) begin
    bank_group_index <= g3.index;
    bank_group_data  <= extent;
    bank_group_last  <= g3.last;
    bank_group_count <= g3.count;
  end

endmodule
