// Bank segment directory
module l2pc_bank_directory #(
  parameter int SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Match ports
  input  logic [18:0]            lookup_tag,
  output logic [SLOTS-1:0]       lookup_match,
  input  logic [18:0]            update_tag,
  output logic [SLOTS-1:0]       update_match,
  input  logic [18:0]            fill_tag,
  output logic [SLOTS-1:0]       fill_match,
  input  logic [18:0]            flush_tag,
  output logic [SLOTS-1:0]       flush_match,

  // Slot state
  output logic [SLOTS-1:0]       slot_invalid,
  output logic [SLOTS-1:0]       slot_filling,
  output logic [SLOTS-1:0]       slot_valid,
  output logic [SLOTS-1:0]       slot_evicting,
  output logic [SLOTS-1:0]       slot_dirty,
  output logic [SLOTS-1:0]       slot_lock,
  output logic [SLOTS-1:0]       slot_writeback_pending,
  output logic [SLOTS-1:0]       slot_reference,
  output logic [SLOTS-1:0][18:0] slot_tag,
  output logic [SLOTS-1:0][6:0]  slot_count,
  output logic [SLOTS-1:0]       victim_candidate,

  // Fill writer
  input  logic                   retag_valid,
  input  logic [4:0]             retag_slot,
  input  logic [18:0]            retag_tag,
  input  logic                   fill_finish_valid,
  input  logic [4:0]             fill_finish_slot,
  input  logic [6:0]             fill_finish_count,
  input  logic                   fill_free_valid,
  input  logic [4:0]             fill_free_slot,
  input  logic                   reference_clear,

  // Lookup pipeline
  input  logic                   reference_set_valid,
  input  logic [4:0]             reference_set_slot,

  // Update unit
  input  logic                   lock_valid,
  input  logic [4:0]             lock_slot,
  input  logic                   commit_valid,
  input  logic [4:0]             commit_slot,
  input  logic [6:0]             commit_count,
  input  logic                   evict_valid,
  input  logic [4:0]             evict_slot,
  input  logic                   drop_valid,
  input  logic [4:0]             drop_slot,

  // Write-back reader
  input  logic                   writeback_start_valid,
  input  logic [4:0]             writeback_start_slot,
  input  logic                   read_end_valid,
  input  logic [4:0]             read_end_slot,
  input  logic                   writeback_finish_valid,
  input  logic [4:0]             writeback_finish_slot
);

  localparam logic [1:0] INVALID  = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] VALID    = 2'd2;
  localparam logic [1:0] EVICTING = 2'd3;

  logic [SLOTS-1:0][1:0] state;
  logic [SLOTS-1:0]      dirty;
  logic [SLOTS-1:0]      lock;
  logic [SLOTS-1:0]      writeback_pending;
  logic [SLOTS-1:0]      reference;
  logic [SLOTS-1:0]      tag_enable;
  logic [SLOTS-1:0]      count_enable;
  logic [SLOTS-1:0]      tag_clk;
  logic [SLOTS-1:0]      count_clk;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic retag_here;
    logic finish_here;
    logic free_here;
    logic reference_here;
    logic lock_here;
    logic commit_here;
    logic evict_here;
    logic drop_here;
    logic start_here;
    logic read_end_here;
    logic writeback_finish_here;
    logic [18:0] tag_q;
    logic [6:0]  count_q;

    // Decode commands for this slot
    assign retag_here            = retag_valid && (retag_slot == 5'(k));
    assign finish_here           = fill_finish_valid && (fill_finish_slot == 5'(k));
    assign free_here             = fill_free_valid && (fill_free_slot == 5'(k));
    assign reference_here        = reference_set_valid && (reference_set_slot == 5'(k));
    assign lock_here             = lock_valid && (lock_slot == 5'(k));
    assign commit_here           = commit_valid && (commit_slot == 5'(k));
    assign evict_here            = evict_valid && (evict_slot == 5'(k));
    assign drop_here             = drop_valid && (drop_slot == 5'(k));
    assign start_here            = writeback_start_valid && (writeback_start_slot == 5'(k));
    assign read_end_here         = read_end_valid && (read_end_slot == 5'(k));
    assign writeback_finish_here = writeback_finish_valid && (writeback_finish_slot == 5'(k));

    // Update slot state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[k]             <= INVALID;
        dirty[k]             <= 1'b0;
        lock[k]              <= 1'b0;
        writeback_pending[k] <= 1'b0;
        reference[k]         <= 1'b0;
      end else begin
        if (retag_here) begin
          state[k] <= FILLING;
        end else if (finish_here) begin
          state[k] <= VALID;
        end else if (free_here || drop_here) begin
          state[k] <= INVALID;
        end else if (evict_here) begin
          state[k] <= EVICTING;
        end

        if (retag_here || read_end_here) begin
          dirty[k] <= 1'b0;
        end else if (commit_here) begin
          dirty[k] <= 1'b1;
        end

        if (lock_here) begin
          lock[k] <= 1'b1;
        end else if (commit_here || drop_here) begin
          lock[k] <= 1'b0;
        end

        if (start_here) begin
          writeback_pending[k] <= 1'b1;
        end else if (writeback_finish_here) begin
          writeback_pending[k] <= 1'b0;
        end

        if (reference_here) begin
          reference[k] <= 1'b1;
        end else if (retag_here || reference_clear) begin
          reference[k] <= 1'b0;
        end
      end
    end

    // Gate the tag and count registers
    assign tag_enable[k]   = retag_here;
    assign count_enable[k] = finish_here || commit_here;

    l2pc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_enable[k]),
      .reset_active(reset),
      .scan_en     (scan_en),
      .gated_clk   (tag_clk[k])
    );

    l2pc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable[k]),
      .reset_active(reset),
      .scan_en     (scan_en),
      .gated_clk   (count_clk[k])
    );

    always_ff @(posedge tag_clk[k]) begin
      tag_q <= retag_tag;
    end

    always_ff @(posedge count_clk[k]) begin
      count_q <= finish_here ? fill_finish_count : commit_count;
    end

    assign slot_tag[k]   = tag_q;
    assign slot_count[k] = count_q;

    // Decode state
    assign slot_invalid[k]  = (state[k] == INVALID);
    assign slot_filling[k]  = (state[k] == FILLING);
    assign slot_valid[k]    = (state[k] == VALID);
    assign slot_evicting[k] = (state[k] == EVICTING);

    // Compare tags of resident slots
    assign lookup_match[k] = !slot_invalid[k] && (slot_tag[k] == lookup_tag);
    assign update_match[k] = !slot_invalid[k] && (slot_tag[k] == update_tag);
    assign fill_match[k]   = !slot_invalid[k] && (slot_tag[k] == fill_tag);
    assign flush_match[k]  = !slot_invalid[k] && (slot_tag[k] == flush_tag);

    // Offer invalid slots and idle clean slots as victims
    assign victim_candidate[k] = slot_invalid[k]
                              || (slot_valid[k] && !dirty[k] && !lock[k] && !writeback_pending[k]);
  end

  assign slot_dirty             = dirty;
  assign slot_lock              = lock;
  assign slot_writeback_pending = writeback_pending;
  assign slot_reference         = reference;

endmodule
