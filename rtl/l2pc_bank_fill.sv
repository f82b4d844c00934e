// Bank fill writer
module l2pc_bank_fill #(
  parameter int SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   reset,

  // Fill open and groups from the input flops
  input  logic                   open_valid,
  input  logic [18:0]            open_tag,
  input  logic                   group_valid,
  input  logic [2:0]             group_index,
  input  logic [9:0]             group_start,
  input  logic                   group_last,
  input  logic [6:0]             group_count,
  input  logic                   group_abort,

  // Directory
  output logic [18:0]            tag,
  input  logic [SLOTS-1:0]       match,
  input  logic [SLOTS-1:0]       victim_candidate,
  input  logic [SLOTS-1:0]       slot_invalid,
  input  logic [SLOTS-1:0]       slot_reference,
  input  logic [SLOTS-1:0][18:0] slot_tag,
  input  logic [SLOTS-1:0]       deciding_mask,
  output logic                   retag_valid,
  output logic [4:0]             retag_slot,
  output logic                   finish_valid,
  output logic [6:0]             finish_count,
  output logic                   free_valid,
  output logic                   reference_clear,
  output logic [4:0]             slot,

  // Directory search of the update unit
  input  logic                   search_active,
  input  logic [18:0]            search_tag,

  // Pivot write
  output logic                   want,
  output logic [87:0]            pivot_write_data,
  input  logic                   granted,
  input  logic                   pivot_ready,

  // Fill state for the other units
  output logic                   busy,
  output logic                   writing,

  // Answers at the bank edge
  output logic                   open_ack,
  output logic                   open_resident,
  output logic                   done,
  output logic                   victim_ready
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    ACKNOWLEDGE,
    OPEN,
    PIVOT_WRITE,
    PIVOT_WAIT
  } state_t;

  state_t state;

  // Keep the lowest set bit of a slot vector
  function automatic logic [SLOTS-1:0] lowest_one_hot(logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int d = 1; d < SLOTS; d = d * 2) begin
      below = below | (below << d);
    end
    return vector & ~below;
  endfunction

  // Pick a victim: an invalid slot, else an unreferenced clean slot, else any clean slot
  logic [SLOTS-1:0] available;
  logic [SLOTS-1:0] available_invalid;
  logic [SLOTS-1:0] available_fresh;
  logic [SLOTS-1:0] victim_next;
  logic             victim_next_stale;
  logic             resident;

  assign available         = victim_candidate & ~deciding_mask;
  assign available_invalid = available & slot_invalid;
  assign available_fresh   = available & ~slot_reference;

  // Compare the open tag while the fill is idle to keep the compare off the retag path. No tag changes until this
  // fill retags, so only the slot state is read live.
  logic [SLOTS-1:0] open_match;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      open_match <= match;
    end
  end

  assign resident = |(open_match & ~slot_invalid);

  always_comb begin
    victim_next_stale = 1'b0;
    if (available_invalid != '0) begin
      victim_next = lowest_one_hot(available_invalid);
    end else if (available_fresh != '0) begin
      victim_next = lowest_one_hot(available_fresh);
    end else begin
      victim_next       = lowest_one_hot(available);
      victim_next_stale = 1'b1;
    end
  end

  // Register the pick and its tag one cycle ahead to keep the retag path short, and check them against the live state
  // when used
  logic [SLOTS-1:0] victim_pick;
  logic             victim_pick_stale;
  logic             victim_pick_invalid;
  logic [18:0]      victim_tag_next;
  logic [18:0]      victim_tag;
  logic             victim_searched;
  logic             any_available;
  logic [4:0]       victim;

  always_comb begin
    victim_tag_next = 19'd0;
    for (int k = 0; k < SLOTS; k++) begin
      victim_tag_next = victim_tag_next | (victim_next[k] ? slot_tag[k] : 19'd0);
    end
  end

  always_ff @(posedge clk) begin
    victim_pick         <= victim_next;
    victim_pick_stale   <= victim_next_stale;
    victim_pick_invalid <= (available_invalid != '0);
    victim_tag          <= victim_tag_next;
  end

  // Skip the victim while the update unit searches its tag. The update locks the slot only at the next edge, and
  // would otherwise find it retagged and answer MISS.
  assign victim_searched = search_active && !victim_pick_invalid && (search_tag == victim_tag);
  assign any_available   = |(victim_pick & available) && !victim_searched;

  always_comb begin
    victim = 5'd0;
    for (int k = 0; k < SLOTS; k++) begin
      victim = victim | (victim_pick[k] ? 5'(k) : 5'd0);
    end
  end

  // Sequence the fill
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (open_valid) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (resident) begin
            state <= IDLE;
          end else if (any_available) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          state <= OPEN;
        end
        OPEN: begin
          if (group_abort) begin
            state <= IDLE;
          end else if (group_valid && group_last) begin
            state <= PIVOT_WRITE;
          end
        end
        PIVOT_WRITE: begin
          if (granted) begin
            state <= PIVOT_WAIT;
          end
        end
        PIVOT_WAIT: begin
          if (pivot_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && open_valid) begin
      tag <= open_tag;
    end
    if ((state == PENDING) && !resident && any_available) begin
      slot <= victim;
    end
    if ((state == OPEN) && group_valid && group_last) begin
      finish_count <= group_count;
    end
  end

  // Record the start of each group as its pivot
  logic [7:0][10:0] pivots;

  always_ff @(posedge clk) begin
    if (state == ACKNOWLEDGE) begin
      pivots <= {8{11'd1024}};
    end else if ((state == OPEN) && group_valid) begin
      pivots[group_index] <= {1'b0, group_start};
    end
  end

  assign pivot_write_data = pivots;

  // Retag the victim at edge R and drive the answer from edge R + 1. A lookup that matched the old tag did so
  // by edge R and reads its extents by edge R + 3, while the first group reserved after the answer is written
  // at edge R + 6 or later, so no group reaches the slot before those lookups have read it.
  assign retag_valid     = (state == PENDING) && !resident && any_available;
  assign retag_slot      = victim;
  assign reference_clear = retag_valid && victim_pick_stale;
  assign finish_valid    = (state == PIVOT_WAIT) && pivot_ready;
  assign free_valid      = (state == OPEN) && group_abort;
  assign want            = (state == PIVOT_WRITE);
  assign busy            = (state != IDLE);
  assign writing         = (state == OPEN);

  // Drive the answers from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      open_ack      <= 1'b0;
      open_resident <= 1'b0;
      done          <= 1'b0;
      victim_ready  <= 1'b0;
    end else begin
      open_ack      <= (state == ACKNOWLEDGE) || ((state == PENDING) && resident);
      open_resident <= (state == PENDING) && resident;
      done          <= finish_valid || free_valid;
      victim_ready  <= |victim_candidate;
    end
  end

endmodule
