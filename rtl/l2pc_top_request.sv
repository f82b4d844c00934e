// Lookup and update request dispatch
module l2pc_top_request (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  ports_enabled,

  // Lookup port
  input  logic                  lookup_req_valid,
  output logic                  lookup_req_ready,
  input  logic [31:0]           lookup_req_lpa,

  // Update port
  input  logic                  update_req_valid,
  output logic                  update_req_ready,
  input  logic [31:0]           update_req_lpa,
  input  logic [31:0]           update_req_ppa,
  input  logic [3:0]            update_req_id,

  // Segments being filled
  input  logic [1:0]            record_valid,
  input  logic [1:0][21:0]      record_segment,

  // Reservations
  input  logic [7:0]            fill_reserve,
  input  logic [7:0]            bank_hold,

  // Lookup dispatch to the banks
  output logic [7:0]            bank_lookup_valid,
  output logic [18:0]           bank_lookup_tag,
  output logic [9:0]            bank_lookup_offset,
  output logic                  bank_lookup_retry,
  output logic [7:0]            bank_hold_grant,

  // Update dispatch to the banks
  output logic [7:0]            bank_update_valid,
  output logic [18:0]           bank_update_tag,
  output logic [9:0]            bank_update_offset,
  output logic [31:0]           bank_update_ppa,
  output logic [3:0]            bank_update_id,

  // Update responses
  input  logic [7:0]            credit_return,
  input  logic                  retry_room,
  output logic                  retry_push,
  output logic [3:0]            retry_id
);

  // A slot holds what both ports accepted at one edge. Slots are dispatched whole and in order, so a lookup and
  // an update reach their banks in the same cycle exactly when they were accepted at the same edge.
  typedef struct packed {
    logic        lookup_valid;
    logic        lookup_retry;
    logic [31:0] lookup_lpa;
    logic        update_valid;
    logic        update_retry;
    logic [31:0] update_lpa;
    logic [31:0] update_ppa;
    logic [3:0]  update_id;
  } slot_t;

  // Port flops, which take the pins at every edge. Only the valid flops gate with the ready, which is itself a flop,
  // because the north-edge budget leaves no time for logic between a pin and its flop.
  logic        port_lookup_valid;
  logic [31:0] port_lookup_lpa;
  logic        port_update_valid;
  logic [31:0] port_update_lpa;
  logic [31:0] port_update_ppa;
  logic [3:0]  port_update_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_lookup_valid <= 1'b0;
      port_update_valid <= 1'b0;
    end else begin
      port_lookup_valid <= lookup_req_valid && lookup_req_ready;
      port_update_valid <= update_req_valid && update_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_lookup_lpa <= lookup_req_lpa;
    port_update_lpa <= update_req_lpa;
    port_update_ppa <= update_req_ppa;
    port_update_id  <= update_req_id;
  end

  // Compare with the segments being filled at the accepting edge
  logic  lookup_filling;
  logic  update_filling;
  slot_t port_slot;
  logic  port_valid;

  always_comb begin
    lookup_filling = 1'b0;
    update_filling = 1'b0;
    for (int r = 0; r < 2; r++) begin
      lookup_filling = lookup_filling || (record_valid[r] && (record_segment[r] == port_lookup_lpa[31:10]));
      update_filling = update_filling || (record_valid[r] && (record_segment[r] == port_update_lpa[31:10]));
    end
  end

  assign port_slot = '{
    lookup_valid: port_lookup_valid,
    lookup_retry: lookup_filling,
    lookup_lpa:   port_lookup_lpa,
    update_valid: port_update_valid,
    update_retry: update_filling,
    update_lpa:   port_update_lpa,
    update_ppa:   port_update_ppa,
    update_id:    port_update_id
  };
  assign port_valid = port_lookup_valid || port_update_valid;

  // Skid queue at the spine
  slot_t      queue [2];
  logic [1:0] queue_count;
  logic       queue_read;
  logic       queue_write;
  slot_t      head;
  logic       head_valid;

  assign head       = (queue_count != 2'd0) ? queue[queue_read] : port_slot;
  assign head_valid = (queue_count != 2'd0) || port_valid;

  // Grant holds and find the stall
  logic [7:0] head_bank;
  logic [7:0] grant;
  logic [7:0] blocked;
  logic       waited;
  logic       stall;
  logic       dispatch;

  always_comb begin
    head_bank = '0;
    head_bank[head.lookup_lpa[12:10]] = head_valid && head.lookup_valid;
  end

  assign grant    = bank_hold & ~fill_reserve & ~(head_bank & {8{waited}});
  assign blocked  = fill_reserve | grant;
  assign stall    = |(head_bank & blocked);
  assign dispatch = head_valid && !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      waited <= 1'b0;
    end else begin
      waited <= stall;
    end
  end

  // Update the queue
  logic       push;
  logic       pop;
  logic [1:0] queue_count_next;
  logic       port_valid_next;

  assign pop              = dispatch && (queue_count != 2'd0);
  assign push             = port_valid && !(dispatch && (queue_count == 2'd0));
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  // Assume that a slot is taken at the next edge whenever a ready is 1
  assign port_valid_next  = lookup_req_ready || update_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_read  <= queue_read ^ pop;
      queue_write <= queue_write ^ push;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic  entry_clk;
    slot_t entry;

    l2pc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (push && (queue_write == 1'(k))),
      .reset_active(reset),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_slot;
    end

    assign queue[k] = entry;
  end

  // Register the ready outputs from registered state, with the stall applied last
  logic [1:0] queue_after_dispatch;
  logic       room_after_dispatch;
  logic       room_after_stall;
  logic       slot_room;

  assign queue_after_dispatch = (queue_count != 2'd0) ? (queue_count - 2'd1 + 2'(port_valid)) : 2'd0;
  assign room_after_dispatch  = (queue_after_dispatch + 2'(port_valid_next)) <= 2'd1;
  assign room_after_stall     = (3'(queue_count) + 3'(port_valid) + 3'(port_valid_next)) <= 3'd1;
  assign slot_room            = stall ? room_after_stall : room_after_dispatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_req_ready <= 1'b0;
      update_req_ready <= 1'b0;
    end else begin
      lookup_req_ready <= ports_enabled && slot_room;
      update_req_ready <= ports_enabled && slot_room && retry_room;
    end
  end

  // Count unanswered updates per bank
  logic [7:0][2:0] credit;
  logic [7:0]      update_bank;
  logic            credit_left;
  logic            update_go;
  logic            update_retry;

  always_comb begin
    update_bank = '0;
    update_bank[head.update_lpa[12:10]] = 1'b1;
  end

  assign credit_left  = credit[head.update_lpa[12:10]] != 3'd0;
  assign update_go    = dispatch && head.update_valid && !head.update_retry && credit_left;
  assign update_retry = dispatch && head.update_valid && (head.update_retry || !credit_left);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (reset) begin
        credit[b] <= 3'd4;
      end else begin
        credit[b] <= credit[b] + 3'(credit_return[b]) - 3'(update_go && update_bank[b]);
      end
    end
  end

  // Dispatch flops at the spine
  logic lookup_bus_clk;
  logic update_bus_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_lookup_valid <= '0;
      bank_hold_grant   <= '0;
      bank_update_valid <= '0;
      retry_push        <= 1'b0;
    end else begin
      bank_lookup_valid <= dispatch ? head_bank : '0;
      bank_hold_grant   <= grant;
      bank_update_valid <= update_go ? update_bank : '0;
      retry_push        <= update_retry;
    end
  end

  l2pc_clock_gate u_lookup_bus_gate (
    .clk         (clk),
    .enable      (head_valid && head.lookup_valid),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (lookup_bus_clk)
  );

  always_ff @(posedge lookup_bus_clk) begin
    bank_lookup_tag    <= head.lookup_lpa[31:13];
    bank_lookup_offset <= head.lookup_lpa[9:0];
    bank_lookup_retry  <= head.lookup_retry;
  end

  l2pc_clock_gate u_update_bus_gate (
    .clk         (clk),
    .enable      (head_valid && head.update_valid),
    .reset_active(reset),
    .scan_en     (scan_en),
    .gated_clk   (update_bus_clk)
  );

  always_ff @(posedge update_bus_clk) begin
    bank_update_tag    <= head.update_lpa[31:13];
    bank_update_offset <= head.update_lpa[9:0];
    bank_update_ppa    <= head.update_ppa;
    bank_update_id     <= head.update_id;
  end

  assign retry_id = bank_update_id;

endmodule
