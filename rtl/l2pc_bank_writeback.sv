// Bank write-back reader
module l2pc_bank_writeback #(
  parameter int SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Flush request from the input flops
  input  logic                   flush_valid,
  input  logic                   flush_all,
  input  logic [SLOTS-1:0]       flush_match,

  // Directory
  input  logic [SLOTS-1:0]       slot_valid,
  input  logic [SLOTS-1:0]       slot_evicting,
  input  logic [SLOTS-1:0]       slot_dirty,
  input  logic [SLOTS-1:0]       slot_lock,
  input  logic [SLOTS-1:0]       slot_writeback_pending,
  input  logic [SLOTS-1:0]       victim_candidate,
  input  logic [SLOTS-1:0]       deciding_mask,
  input  logic [SLOTS-1:0][18:0] slot_tag,
  input  logic [SLOTS-1:0][6:0]  slot_count,
  output logic                   start_valid,
  output logic [4:0]             start_slot,
  output logic                   read_end_valid,
  output logic                   finish_valid,
  output logic [4:0]             slot,

  // Eviction after an update overflow
  input  logic                   evict_request,
  input  logic [4:0]             evict_slot,
  output logic                   evict_accept,
  output logic                   evict_finished,

  // Group reads
  output logic                   want,
  output logic [2:0]             read_group,
  input  logic                   granted,
  input  logic                   extent_ready,
  input  logic [511:0]           extent_data,
  output logic                   reading,

  // Write-back port at the bank edge
  input  logic                   ready,
  input  logic                   done,
  output logic                   request,
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic [127:0]           beat_data,
  output logic                   flush_busy
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    STREAM,
    WAIT_DONE
  } state_t;

  state_t state;

  // Mark the dirty slots that a flush names
  logic [SLOTS-1:0] flag;
  logic [SLOTS-1:0] flag_set;
  logic [SLOTS-1:0] resident;
  logic [SLOTS-1:0] start_here;

  assign resident = slot_valid | slot_evicting;
  assign flag_set = (flush_valid ? (flush_all ? resident : (flush_match & resident)) : '0)
                  & (slot_dirty | slot_writeback_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      flag <= '0;
    end else begin
      flag <= (flag | flag_set) & ~start_here & resident & (slot_dirty | slot_writeback_pending);
    end
  end

  // Keep the lowest set bit of a slot vector
  function automatic logic [SLOTS-1:0] lowest_one_hot(logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int d = 1; d < SLOTS; d = d * 2) begin
      below = below | (below << d);
    end
    return vector & ~below;
  endfunction

  // Choose the next slot: an eviction, then a flushed slot, then a slot to clean when no victim is left
  logic [SLOTS-1:0] ready_to_read;
  logic [SLOTS-1:0] flush_choice;
  logic [SLOTS-1:0] clean_choice;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] evict_vector;
  logic [SLOTS-1:0] start_vector;
  logic             choose;
  logic             evict_mode;
  logic             flush_mode;

  assign ready_to_read = slot_valid & slot_dirty & ~slot_lock & ~slot_writeback_pending & ~deciding_mask;
  assign flush_choice  = ready_to_read & flag;
  assign clean_choice  = (|victim_candidate) ? '0 : ready_to_read;

  // Register the pick one cycle ahead to keep the start path short, and check it against the live state when used
  always_ff @(posedge clk) begin
    if (flush_choice != '0) begin
      pick <= lowest_one_hot(flush_choice);
    end else begin
      pick <= lowest_one_hot(clean_choice);
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_evict
    assign evict_vector[k] = (evict_slot == 5'(k));
  end

  assign start_vector = evict_request ? evict_vector : (pick & ready_to_read);
  assign choose       = (state == IDLE) && (start_vector != '0);
  assign start_here   = choose ? start_vector : '0;

  always_comb begin
    start_slot = 5'd0;
    for (int k = 0; k < SLOTS; k++) begin
      start_slot = start_slot | (start_vector[k] ? 5'(k) : 5'd0);
    end
  end

  assign start_valid  = choose;
  assign evict_accept = (state == IDLE) && evict_request;

  // Track the segment being written back
  logic [18:0] tag;
  logic [6:0]  count;
  logic [5:0]  beat;
  logic [5:0]  last_beat;
  logic [2:0]  last_group;
  logic        read_pending;
  logic        buffer_valid;
  logic        send;
  logic        send_last;

  assign last_beat  = 6'((count + 7'd1) >> 1);
  assign last_group = 3'((count - 7'd1) >> 3);
  assign send       = (state == STREAM) && ready && ((beat == 6'd0) || buffer_valid);
  assign send_last  = send && (beat == last_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      reading        <= 1'b0;
      read_pending   <= 1'b0;
      buffer_valid   <= 1'b0;
      evict_mode     <= 1'b0;
      flush_mode     <= 1'b0;
      request        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (choose) begin
            state        <= LOAD;
            slot         <= start_slot;
            reading      <= 1'b1;
            read_pending <= 1'b0;
            buffer_valid <= 1'b0;
            evict_mode   <= evict_request;
            flush_mode   <= |((flag | flag_set) & start_here);
          end
        end
        LOAD: begin
          state   <= STREAM;
          request <= 1'b1;
        end
        STREAM: begin
          if (granted) begin
            read_pending <= 1'b1;
          end
          if (extent_ready) begin
            read_pending <= 1'b0;
            buffer_valid <= 1'b1;
            if (read_group == last_group) begin
              reading <= 1'b0;
            end
          end else if (send && (beat != 6'd0) && ((beat[1:0] == 2'd0) || send_last)) begin
            buffer_valid <= 1'b0;
          end
          if (send_last) begin
            state   <= WAIT_DONE;
            request <= 1'b0;
          end
        end
        WAIT_DONE: begin
          if (done) begin
            state      <= IDLE;
            flush_mode <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      tag   <= slot_tag[slot];
      count <= slot_count[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      beat       <= 6'd0;
      read_group <= 3'd0;
    end else begin
      if (send) begin
        beat <= beat + 6'd1;
      end
      if (extent_ready) begin
        read_group <= read_group + 3'd1;
      end
    end
  end

  // Read one group at a time into the beat buffer
  logic [511:0] buffer;
  logic         buffer_clk;

  assign want = (state == STREAM) && reading && !buffer_valid && !read_pending;

  l2pc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (extent_ready),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= extent_data;
  end

  // Clear the dirty mark when the last group has been read, and release the slot when its last beat is accepted
  assign read_end_valid = (state == STREAM) && extent_ready && (read_group == last_group);
  assign finish_valid   = (state == WAIT_DONE) && done;
  assign evict_finished = finish_valid && evict_mode;

  // Form the beat: header, then two extents per beat with the extent beyond the count zeroed
  logic [127:0] word;
  logic [1:0]   word_index;
  logic         upper_used;

  assign word_index = beat[1:0] - 2'd1;
  assign upper_used = ({beat, 1'b0} <= count);

  always_comb begin
    word = buffer[128*word_index +: 128];
    if (beat == 6'd0) begin
      word = {99'd0, count, tag, 3'd0};
    end else if (!upper_used) begin
      word[127:64] = 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      beat_data  <= 128'd0;
      flush_busy <= 1'b0;
    end else begin
      beat_valid <= send;
      beat_first <= send && (beat == 6'd0);
      beat_last  <= send_last;
      beat_data  <= send ? word : 128'd0;
      flush_busy <= flush_valid || (|flag) || flush_mode;
    end
  end

endmodule
