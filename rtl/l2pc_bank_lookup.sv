// Bank lookup pipeline
module l2pc_bank_lookup #(
  parameter int SLOTS = 32
) (
  input  logic             clk,
  input  logic             reset,

  // Request from the input flops
  input  logic             request_valid,
  input  logic [9:0]       request_offset,
  input  logic             request_retry,

  // Directory match and slot state
  input  logic [SLOTS-1:0] match,
  input  logic [SLOTS-1:0] slot_filling,
  input  logic [SLOTS-1:0] slot_evicting,
  input  logic             update_conflict,

  // Search of the update unit in a granted cycle
  input  logic             search_valid,
  input  logic [4:0]       search_slot,
  input  logic [9:0]       search_offset,

  // Pivot and extent SRAM reads
  output logic             pivot_request,
  output logic [4:0]       pivot_slot,
  input  logic [87:0]      pivot_data,
  output logic             extent_request,
  output logic [7:0]       extent_address,
  input  logic [511:0]     extent_data,

  // Reference bit
  output logic             reference_set_valid,
  output logic [4:0]       reference_set_slot,

  // Search results
  output logic             search_pivot_ready,
  output logic             search_extent_ready,
  output logic             search_done,
  output logic [2:0]       search_group,
  output logic [2:0]       search_index,

  // Response
  output logic             response_valid,
  output logic [1:0]       response_status,
  output logic [31:0]      response_ppa
);

  localparam logic [1:0] HIT   = 2'd0;
  localparam logic [1:0] MISS  = 2'd1;
  localparam logic [1:0] RETRY = 2'd2;

  // Encode the directory match
  logic       found;
  logic       busy_slot;
  logic [4:0] match_slot;

  always_comb begin
    found      = 1'b0;
    busy_slot  = 1'b0;
    match_slot = 5'd0;
    for (int k = 0; k < SLOTS; k++) begin
      found      = found || match[k];
      busy_slot  = busy_slot || (match[k] && (slot_filling[k] || slot_evicting[k]));
      match_slot = match_slot | (match[k] ? 5'(k) : 5'd0);
    end
  end

  assign pivot_request = request_valid && found;
  assign pivot_slot    = match_slot;

  // Stage 1: slot and status
  logic       stage1_valid;
  logic       stage1_search;
  logic [1:0] stage1_status;
  logic [4:0] stage1_slot;
  logic [9:0] stage1_offset;
  logic [1:0] request_status;

  always_comb begin
    if (request_retry || update_conflict || busy_slot) begin
      request_status = RETRY;
    end else if (found) begin
      request_status = HIT;
    end else begin
      request_status = MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid  <= 1'b0;
      stage1_search <= 1'b0;
    end else begin
      stage1_valid  <= request_valid;
      stage1_search <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_status <= request_status;
    stage1_slot   <= search_valid ? search_slot : match_slot;
    stage1_offset <= search_valid ? search_offset : request_offset;
  end

  assign reference_set_valid = stage1_valid && (stage1_status == HIT);
  assign reference_set_slot  = stage1_slot;

  // Stage 2: pivot SRAM read
  logic       stage2_valid;
  logic       stage2_search;
  logic [1:0] stage2_status;
  logic [4:0] stage2_slot;
  logic [9:0] stage2_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid  <= 1'b0;
      stage2_search <= 1'b0;
    end else begin
      stage2_valid  <= stage1_valid;
      stage2_search <= stage1_search;
    end
  end

  always_ff @(posedge clk) begin
    stage2_status <= stage1_status;
    stage2_slot   <= stage1_slot;
    stage2_offset <= stage1_offset;
  end

  assign search_pivot_ready = stage2_search;

  // Pick the last group whose start is not above the offset
  logic [2:0] group;

  always_comb begin
    group = 3'd0;
    for (int g = 1; g < 8; g++) begin
      if (pivot_data[11*g +: 11] <= {1'b0, stage2_offset}) begin
        group = 3'(g);
      end
    end
  end

  assign extent_request = stage2_search || (stage2_valid && (stage2_status == HIT));
  assign extent_address = {stage2_slot, group};

  // Stage 3: group index
  logic       stage3_valid;
  logic       stage3_search;
  logic [1:0] stage3_status;
  logic [9:0] stage3_offset;
  logic [2:0] stage3_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid  <= 1'b0;
      stage3_search <= 1'b0;
    end else begin
      stage3_valid  <= stage2_valid;
      stage3_search <= stage2_search;
    end
  end

  always_ff @(posedge clk) begin
    stage3_status <= stage2_status;
    stage3_offset <= stage2_offset;
    stage3_group  <= group;
  end

  // Stage 4: extent SRAM read
  logic       stage4_valid;
  logic       stage4_search;
  logic [1:0] stage4_status;
  logic [9:0] stage4_offset;
  logic [2:0] stage4_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid  <= 1'b0;
      stage4_search <= 1'b0;
    end else begin
      stage4_valid  <= stage3_valid;
      stage4_search <= stage3_search;
    end
  end

  always_ff @(posedge clk) begin
    stage4_status <= stage3_status;
    stage4_offset <= stage3_offset;
    stage4_group  <= stage3_group;
  end

  assign search_extent_ready = stage4_search;

  // Compare the eight extents of the group
  logic [7:0]       take;
  logic [7:0][9:0]  distance;
  logic [7:0]       last_take;
  logic [9:0]       selected_distance;
  logic [31:0]      selected_ppa;
  logic [2:0]       selected_index;

  for (genvar j = 0; j < 8; j++) begin : g_extent
    logic [10:0] difference;

    // Subtract the start so that the borrow gives the compare
    assign difference  = {1'b0, stage4_offset} - {1'b0, extent_data[64*j +: 10]};
    assign distance[j] = difference[9:0];
    assign take[j]     = !difference[10] && (extent_data[64*j+10 +: 11] != 11'd0);
  end

  // Keep only the last extent taken, since taken extents form a prefix
  for (genvar j = 0; j < 8; j++) begin : g_last
    if (j < 7) begin : g_inner
      assign last_take[j] = take[j] && !take[j+1];
    end else begin : g_end
      assign last_take[j] = take[j];
    end
  end

  always_comb begin
    selected_distance = 10'd0;
    selected_ppa      = 32'd0;
    selected_index    = 3'd0;
    for (int j = 0; j < 8; j++) begin
      selected_distance = selected_distance | (last_take[j] ? distance[j] : 10'd0);
      selected_ppa      = selected_ppa | (last_take[j] ? extent_data[64*j+21 +: 32] : 32'd0);
      selected_index    = selected_index | (last_take[j] ? 3'(j) : 3'd0);
    end
  end

  // Stage 5: selected extent
  logic        stage5_valid;
  logic        stage5_search;
  logic [1:0]  stage5_status;
  logic [9:0]  stage5_distance;
  logic [31:0] stage5_ppa;
  logic [2:0]  stage5_index;
  logic [2:0]  stage5_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid  <= 1'b0;
      stage5_search <= 1'b0;
    end else begin
      stage5_valid  <= stage4_valid;
      stage5_search <= stage4_search;
    end
  end

  always_ff @(posedge clk) begin
    stage5_status   <= stage4_status;
    stage5_distance <= selected_distance;
    stage5_ppa      <= selected_ppa;
    stage5_index    <= selected_index;
    stage5_group    <= stage4_group;
  end

  assign search_done  = stage5_search;
  assign search_group = stage5_group;
  assign search_index = stage5_index;

  // Stage 6: page add and response
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid  <= 1'b0;
      response_status <= HIT;
      response_ppa    <= 32'd0;
    end else begin
      response_valid  <= stage5_valid;
      response_status <= stage5_valid ? stage5_status : HIT;
      if (stage5_valid && (stage5_status == HIT)) begin
        response_ppa <= stage5_ppa + {22'd0, stage5_distance};
      end else begin
        response_ppa <= 32'd0;
      end
    end
  end

endmodule
