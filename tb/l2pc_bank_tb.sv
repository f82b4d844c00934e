// Seafarer-L2PC bank partition testbench
`timescale 1ns/1ps
module l2pc_bank_tb;
  import l2pc_ref_pkg::*;
  import l2pc_support_pkg::*;

  // Run options
  string test_name = "traffic";
  int unsigned seed = 1;
  real core_period = 1.0;
  random_source rng;

  // Clock and reset
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  // Bank ports
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic         lookup_req_valid = 1'b0;
  logic [18:0]  lookup_req_tag = '0;
  logic [9:0]   lookup_req_offset = '0;
  logic         lookup_req_retry = 1'b0;
  logic         lookup_rsp_valid;
  logic [1:0]   lookup_rsp_status;
  logic [31:0]  lookup_rsp_ppa;
  logic         lookup_hold;
  logic         lookup_hold_grant = 1'b0;
  logic         update_req_valid = 1'b0;
  logic [18:0]  update_req_tag = '0;
  logic [9:0]   update_req_offset = '0;
  logic [31:0]  update_req_ppa = '0;
  logic [3:0]   update_req_id = '0;
  logic         update_rsp_valid;
  logic [3:0]   update_rsp_id;
  logic [1:0]   update_rsp_status;
  logic         update_rsp_taken = 1'b0;
  logic         group_open_valid = 1'b0;
  logic [18:0]  group_open_tag = '0;
  logic         group_open_ack;
  logic         group_open_resident;
  logic         group_valid = 1'b0;
  logic [2:0]   group_index = '0;
  logic [511:0] group_data = '0;
  logic         group_last = 1'b0;
  logic [6:0]   group_count = '0;
  logic         group_abort = 1'b0;
  logic         group_done;
  logic         writeback_request;
  logic         writeback_ready = 1'b0;
  logic         writeback_valid;
  logic         writeback_first;
  logic         writeback_last;
  logic [127:0] writeback_data;
  logic         writeback_done = 1'b0;
  logic         control_flush_valid = 1'b0;
  logic         control_flush_all = 1'b0;
  logic [18:0]  control_flush_tag = '0;
  logic         status_flush_busy;
  logic         status_victim_ready;

  l2pc_bank dut (.*);

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Failures
  int errors = 0;
  longint stop_edge = -1;
  string phase_name = "power-up";

  bit trace;

  function automatic void note(string message);
    if (trace) $display("%0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d (%s): %s", cycle, phase_name, message);
    if (stop_edge < 0) stop_edge = cycle + 40;
  endfunction

  // Slot model
  class slot_record;
    bit valid;
    bit filling;
    int tag;
    bit dirty;
    bit referenced;
    extent_list version[$];
    longint writeback_done_edge = -1;
    longint valid_edge = -1;
  endclass

  slot_record slot[SLOTS];

  // Fill records, in open order
  class fill_record;
    int tag;
    bit abort;
    extent_list list;
    int groups;
    int abort_after;
    longint open_edge;
    bit acked;
    longint ack_edge;
    bit resident;
    bit expect_resident;
    bit wait_previous;
    bit victim_at_open;
    int slot_index = -1;
    int next_group;
    bit ended;
    longint end_edge;
  endclass

  fill_record fills[$];

  function automatic bit absent(fill_record fill);
    if (fill == null) return 1;
    return 0;
  endfunction
  fill_record open_wait;

  typedef struct {
    longint at;
    bit abort;
    int index;
    bit last;
    int count;
    logic [511:0] data;
  } group_plan_t;

  group_plan_t group_plan[$];

  // Lookups in flight
  typedef struct {
    longint at;
    int tag;
    int offset;
    bit allow_hit;
    bit allow_miss;
    bit allow_retry;
    logic [31:0] ppa;
  } lookup_check_t;

  lookup_check_t lookup_wait[$];

  typedef struct {
    int tag;
    int offset;
  } lookup_item_t;

  lookup_item_t lookup_pending[$];
  bit lookup_waited;

  // Updates in the bank queue, and answered ones not yet taken
  typedef struct {
    longint at;
    int tag;
    int offset;
    logic [31:0] ppa;
    logic [3:0] id;
    bit race;
    longint answer_edge;
  } update_entry_t;

  update_entry_t update_wait[$];
  update_entry_t update_answered[$];
  update_entry_t update_forced[$];

  // Write-back stream
  bit stream_active;
  int stream_tag;
  int stream_slot;
  int stream_count;
  int stream_beat;
  int stream_base;
  logic [63:0] stream_word[$];
  bit request_seen;
  longint ready_pause_until;
  bit extra_ready;

  typedef struct {
    longint at;
    int slot_index;
    int tag;
    int version;
  } done_plan_t;

  done_plan_t done_plan[$];

  // Flush
  bit flush_active;
  longint flush_edge;
  bit flush_busy_seen;
  int flush_tag_set[$];
  logic flush_busy_last;

  // History of the hold output and the ready input, by edge
  bit hold_at[16];
  bit ready_at[16];

  // Reset state
  longint fall_edge = -1;
  longint rise_edge = -1;
  longint traffic_from = 1 << 30;
  longint traffic_until = -1;
  bit live;
  bit fall_request;
  int fall_continue;
  longint fall_at_edge = -1;
  bit rise_request;
  longint zero_from = 1 << 30;
  longint zero_until = -1;

  // Traffic settings, in percent per cycle
  int lookup_rate = 40;
  int update_rate = 20;
  int open_rate = 4;
  int group_rate = 70;
  int grant_rate = 85;
  int ready_rate = 70;
  int flush_rate = 1;
  int taken_rate = 60;
  int abort_rate = 10;
  int large_rate = 25;
  int done_delay_min = 3;
  int done_delay_max = 12;
  bit traffic_on;
  int tag_pool[$];
  int resident_limit = 12;
  logic [3:0] next_id;

  // Counters for the progress lines
  int count_lookup;
  int count_hit;
  int count_update;
  int count_applied;
  int count_overflow;
  int count_fill;
  int count_abort;
  int count_writeback;
  int count_flush;
  int count_reset;

  // Edges for the reset sweeps
  longint last_update_answer_edge;
  longint last_update_capture;
  longint last_done_capture;
  int fall_after_done = -100;
  int fall_after_update = -100;

  // Slot that holds a tag, or -1
  function automatic int resident_slot(int tag);
    for (int s = 0; s < SLOTS; s++)
      if (slot[s].valid && slot[s].tag == tag) return s;
    return -1;
  endfunction

  function automatic fill_record newest_fill(int tag);
    fill_record found = null;
    foreach (fills[k]) if (fills[k].tag == tag && !fills[k].resident) found = fills[k];
    if (!absent(open_wait) && open_wait.tag == tag && absent(found)) found = open_wait;
    return found;
  endfunction

  function automatic int resident_count();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) if (slot[s].valid || slot[s].filling) count++;
    return count;
  endfunction

  function automatic bit update_live(int tag, longint at);
    foreach (update_wait[k]) if (update_wait[k].tag == tag && update_wait[k].at <= at) return 1;
    foreach (update_answered[k]) if (update_answered[k].tag == tag && update_answered[k].at <= at) return 1;
    return 0;
  endfunction

  function automatic bit update_unanswered(int tag);
    foreach (update_wait[k]) if (update_wait[k].tag == tag) return 1;
    foreach (update_answered[k]) if (update_answered[k].tag == tag) return 1;
    return 0;
  endfunction

  function automatic bit writeback_owed(int tag);
    foreach (done_plan[k]) if (done_plan[k].tag == tag) return 1;
    return 0;
  endfunction

  // Drop a tag from the segments that the flush still owes
  function automatic void flush_settled(int tag);
    foreach (flush_tag_set[k]) if (flush_tag_set[k] == tag) begin
      flush_tag_set.delete(k);
      return;
    end
  endfunction

  // Clear the model when the reset reaches the logic
  function automatic void clear_model();
    for (int s = 0; s < SLOTS; s++) slot[s] = new();
    fills.delete();
    open_wait = null;
    group_plan.delete();
    lookup_wait.delete();
    lookup_pending.delete();
    lookup_waited = 0;
    update_wait.delete();
    update_answered.delete();
    update_forced.delete();
    stream_active = 0;
    stream_word.delete();
    request_seen = 0;
    extra_ready = 0;
    done_plan.delete();
    flush_active = 0;
    flush_busy_seen = 0;
    flush_tag_set.delete();
    victim_wait = 0;
    foreach (hold_at[k]) hold_at[k] = 0;
  endfunction

  // Victim for a retag: the invalid slot of lowest index, else the clean one by reference bit
  function automatic int choose_victim(bit commit);
    for (int s = 0; s < SLOTS; s++) if (!slot[s].valid && !slot[s].filling) return s;
    for (int s = 0; s < SLOTS; s++)
      if (slot[s].valid && !slot[s].dirty && !slot[s].referenced && !update_unanswered(slot[s].tag)) return s;
    for (int s = 0; s < SLOTS; s++)
      if (slot[s].valid && !slot[s].dirty && !update_unanswered(slot[s].tag)) begin
        if (commit) for (int k = 0; k < SLOTS; k++) slot[k].referenced = 0;
        return s;
      end
    return -1;
  endfunction

  // A victim that the bank can retag at once: an invalid slot, or a clean slot that no update, write-back or fill
  // has changed in the last few cycles
  function automatic bit victim_settled(longint c);
    for (int s = 0; s < SLOTS; s++) if (!slot[s].valid && !slot[s].filling) return 1;
    for (int s = 0; s < SLOTS; s++)
      if (slot[s].valid && !slot[s].dirty && !update_unanswered(slot[s].tag) && !writeback_owed(slot[s].tag)
          && !(stream_active && stream_tag == slot[s].tag) && slot[s].writeback_done_edge < c - 4
          && slot[s].valid_edge < c - 4)
        return 1;
    return 0;
  endfunction

  // Group words of an extent list
  function automatic logic [511:0] group_words(extent_list list, int index);
    logic [511:0] data = '0;
    for (int j = 0; j < 8; j++)
      if (8 * index + j < list.count()) data[64*j +: 64] = extent_word(list.item[8*index + j]);
    return data;
  endfunction

  // Check the outputs held at 0 in reset
  function automatic void check_all_zero();
    if (lookup_rsp_valid || lookup_rsp_status != 0 || lookup_rsp_ppa != 0) fail("lookup response not 0 in reset");
    if (lookup_hold) fail("lookup_hold not 0 in reset");
    if (update_rsp_valid || update_rsp_id != 0 || update_rsp_status != 0)
      fail($sformatf("update response not 0 in reset (valid %0d id %0d status %0d)", update_rsp_valid,
                     update_rsp_id, update_rsp_status));
    if (group_open_ack || group_open_resident) fail("group_open_ack or group_open_resident not 0 in reset");
    if (group_done) fail("group_done not 0 in reset");
    if (writeback_request) fail("writeback_request not 0 in reset");
    if (writeback_valid || writeback_first || writeback_last || writeback_data != 0)
      fail("write-back beat not 0 in reset");
    if (status_flush_busy) fail("status_flush_busy not 0 in reset");
    if (status_victim_ready) fail("status_victim_ready not 0 in reset");
  endfunction

  // Check the fields of responses and beats that are not driven
  function automatic void check_idle_fields();
    if (!lookup_rsp_valid && (lookup_rsp_status != 0 || lookup_rsp_ppa != 0))
      fail($sformatf("lookup_rsp_status %0d ppa %h without lookup_rsp_valid", lookup_rsp_status, lookup_rsp_ppa));
    if (!update_rsp_valid && (update_rsp_id != 0 || update_rsp_status != 0))
      fail($sformatf("update_rsp_id %0d status %0d without update_rsp_valid", update_rsp_id, update_rsp_status));
    if (!group_open_ack && group_open_resident) fail("group_open_resident without group_open_ack");
    if (!writeback_valid && (writeback_first || writeback_last || writeback_data != 0))
      fail($sformatf("writeback first %0d last %0d data %h without writeback_valid", writeback_first,
                     writeback_last, writeback_data));
  endfunction

  // Lookup answers at t + 6
  function automatic void check_lookup(longint n);
    if (lookup_wait.size() > 0 && lookup_wait[0].at + 6 < n) begin
      fail($sformatf("no lookup response for the lookup captured at %0d", lookup_wait[0].at));
      void'(lookup_wait.pop_front());
    end
    if (!lookup_rsp_valid) begin
      if (lookup_wait.size() > 0 && lookup_wait[0].at + 6 == n) begin
        fail($sformatf("lookup captured at %0d not answered at t + 6", lookup_wait[0].at));
        void'(lookup_wait.pop_front());
      end
      return;
    end
    if (lookup_wait.size() == 0 || lookup_wait[0].at + 6 != n) begin
      fail("lookup response without a lookup captured six edges before");
      return;
    end
    begin
      lookup_check_t item = lookup_wait.pop_front();
      string what = $sformatf("lookup of tag %h offset %0d captured at %0d", item.tag, item.offset, item.at);
      case (lookup_rsp_status)
        LOOKUP_HIT: begin
          count_hit++;
          if (!item.allow_hit) fail({what, ": HIT where it must not hit"});
          else if (lookup_rsp_ppa != item.ppa)
            fail($sformatf("%s: HIT with PPA %h, expected %h", what, lookup_rsp_ppa, item.ppa));
          else begin
            int s = resident_slot(item.tag);
            if (s >= 0) slot[s].referenced = 1;
          end
        end
        LOOKUP_MISS: if (!item.allow_miss) fail({what, ": MISS"});
        LOOKUP_RETRY: if (!item.allow_retry) fail({what, ": RETRY"});
        default: fail($sformatf("%s: status %0d", what, lookup_rsp_status));
      endcase
    end
  endfunction

  // Update answers, in order
  function automatic void check_update(longint n);
    update_entry_t item;
    string what;
    int s;
    if (!update_rsp_valid) return;
    if (update_wait.size() == 0) begin
      fail("update response without an update in the queue");
      return;
    end
    item = update_wait.pop_front();
    item.answer_edge = n;
    last_update_answer_edge = n;
    update_answered.push_back(item);
    what = $sformatf("update id %0d tag %h offset %0d captured at %0d", item.id, item.tag, item.offset, item.at);
    note($sformatf("%s: status %0d", what, update_rsp_status));
    if (update_rsp_id != item.id) fail($sformatf("%s: answered with id %0d", what, update_rsp_id));
    s = resident_slot(item.tag);
    if (item.race && update_rsp_status == UPDATE_RETRY) return;
    if (s < 0) begin
      if (update_rsp_status != UPDATE_MISS) fail($sformatf("%s: status %0d, expected MISS", what, update_rsp_status));
      return;
    end
    begin
      extent_list list = slot[s].version[$].copy();
      if (!list.update(item.offset, item.ppa)) begin
        if (update_rsp_status != UPDATE_OVERFLOW)
          fail($sformatf("%s: status %0d, expected OVERFLOW", what, update_rsp_status));
        if (slot[s].dirty && slot[s].writeback_done_edge < item.at)
          fail({what, ": OVERFLOW of a dirty segment before its write-back was done"});
        if ((stream_active && stream_tag == item.tag) || writeback_owed(item.tag))
          fail({what, ": OVERFLOW answered before the write-back of the segment was done"});
        count_overflow++;
        flush_settled(item.tag);
        slot[s] = new();
      end else begin
        if (update_rsp_status != UPDATE_APPLIED)
          fail($sformatf("%s: status %0d, expected APPLIED", what, update_rsp_status));
        count_applied++;
        slot[s].version.push_back(list);
        slot[s].dirty = 1;
      end
    end
  endfunction

  // Answers to opens
  function automatic void check_open(longint n);
    fill_record fill = open_wait;
    if (!group_open_ack) return;
    note($sformatf("ack resident %0d", group_open_resident));
    if (absent(fill)) begin
      fail("group_open_ack without an open");
      return;
    end
    open_wait = null;
    fill.acked = 1;
    fill.ack_edge = n;
    if (fill.wait_previous) begin
      fill_record earlier = null;
      foreach (fills[k]) if (fills[k] != fill && fills[k].tag == fill.tag && !fills[k].resident) earlier = fills[k];
      if (!absent(earlier)) fail($sformatf("open of tag %h answered before the fill of that tag ended", fill.tag));
      fill.expect_resident = resident_slot(fill.tag) >= 0;
    end
    if (group_open_resident != fill.expect_resident)
      fail($sformatf("open of tag %h captured at %0d answered resident %0d", fill.tag, fill.open_edge,
                     group_open_resident));
    fill.resident = group_open_resident;
    if (group_open_resident) begin
      if (!fill.wait_previous && n != fill.open_edge + 2)
        fail($sformatf("resident open captured at %0d answered at %0d, not t + 2", fill.open_edge, n));
      foreach (fills[k]) if (fills[k] == fill) begin
        fills.delete(k);
        break;
      end
      return;
    end
    if (n < fill.open_edge + 3) fail($sformatf("open captured at %0d retagged by %0d", fill.open_edge, n));
    // The bank holds an open only while it has no victim, so with one ready the answer comes at its earliest edge
    if (fill.victim_at_open && n != fill.open_edge + 3)
      fail($sformatf("open of tag %h captured at %0d with a victim ready answered at %0d, not t + 3", fill.tag,
                     fill.open_edge, n));
    begin
      int s = choose_victim(1);
      if (s < 0) begin
        fail($sformatf("open of tag %h answered with no victim in the model", fill.tag));
        return;
      end
      if (slot[s].valid) begin
        foreach (lookup_wait[k]) if (lookup_wait[k].tag == slot[s].tag) lookup_wait[k].allow_miss = 1;
        flush_settled(slot[s].tag);
      end
      slot[s] = new();
      slot[s].filling = 1;
      slot[s].tag = fill.tag;
      fill.slot_index = s;
    end
  endfunction

  // Fill completion, in fill order
  function automatic void check_done(longint n);
    fill_record fill = null;
    if (!group_done) return;
    note("group_done");
    foreach (fills[k]) if (!fills[k].resident && fills[k].acked) begin
      fill = fills[k];
      break;
    end
    if (absent(fill) || !fill.ended || fill.end_edge >= n) begin
      fail("group_done without an ended fill");
      return;
    end
    foreach (fills[k]) if (fills[k] == fill) begin
      fills.delete(k);
      break;
    end
    if (fill.abort) begin
      slot[fill.slot_index] = new();
      count_abort++;
    end else begin
      slot_record record = slot[fill.slot_index];
      record.filling = 0;
      record.valid = 1;
      record.valid_edge = n;
      record.version.delete();
      record.version.push_back(fill.list);
      count_fill++;
    end
  endfunction

  // Write-back beats
  function automatic void check_writeback(longint n);
    if (writeback_request) request_seen = 1;
    if (!writeback_valid) return;
    if (!ready_at[(n - 1) % 16]) fail("write-back beat without writeback_ready at the edge before");
    if (!stream_active) begin
      if (!writeback_first) begin
        fail("write-back beat without a header");
        return;
      end
      if (writeback_last) fail("header beat with writeback_last");
      if (!request_seen) fail("header beat without writeback_request");
      if (writeback_data[127:29] != 0 || writeback_data[2:0] != 0)
        fail($sformatf("header beat %h has bits outside segment[21:3] and count", writeback_data));
      stream_tag = int'(writeback_data[21:3]);
      stream_count = int'(writeback_data[28:22]);
      stream_slot = resident_slot(stream_tag);
      note($sformatf("write-back header tag %h count %0d slot %0d", stream_tag, stream_count, stream_slot));
      stream_beat = 0;
      stream_word.delete();
      stream_active = 1;
      request_seen = 0;
      if (stream_slot < 0) begin
        fail($sformatf("write-back of tag %h, which is not resident", stream_tag));
        stream_base = 0;
      end else begin
        if (!slot[stream_slot].dirty && !update_unanswered(stream_tag))
          fail($sformatf("write-back of tag %h, which is clean", stream_tag));
        stream_base = slot[stream_slot].version.size() - 1;
      end
      return;
    end
    if (writeback_first) fail("writeback_first on a beat after the header");
    stream_beat++;
    stream_word.push_back(writeback_data[63:0]);
    stream_word.push_back(writeback_data[127:64]);
    if (writeback_last != (stream_beat == (stream_count + 1) / 2))
      fail($sformatf("writeback_last %0d on beat %0d of a segment of %0d extents", writeback_last, stream_beat,
                     stream_count));
    if (!writeback_last) return;
    stream_active = 0;
    ready_pause_until = n + rng.range(1, 4);
    extra_ready = rng.chance(50);
    count_writeback++;
    begin
      int matched = -1;
      if (stream_slot >= 0) begin
        for (int v = stream_base; v < slot[stream_slot].version.size(); v++) begin
          extent_list list = slot[stream_slot].version[v];
          bit same = list.count() == stream_count;
          for (int k = 0; k < stream_word.size() && same; k++)
            if (stream_word[k] != (k < list.count() ? extent_word(list.item[k]) : 64'd0)) same = 0;
          if (same) matched = v;
        end
        if (matched < 0) fail($sformatf("write-back of tag %h matches no version of the segment", stream_tag));
      end
      note($sformatf("write-back last beat, version %0d", matched));
      done_plan.push_back('{at: n + 1 + rng.range(done_delay_min, done_delay_max), slot_index: stream_slot,
                            tag: stream_tag, version: matched});
    end
  endfunction

  // A bank with an invalid slot and no fill has a victim ready
  int victim_wait;

  function automatic void check_victim();
    bit invalid = 0;
    for (int s = 0; s < SLOTS; s++) if (!slot[s].valid && !slot[s].filling) invalid = 1;
    if (invalid && absent(open_wait) && fills.size() == 0 && !status_victim_ready) victim_wait++;
    else victim_wait = 0;
    if (victim_wait == 8) fail("status_victim_ready 0 for 8 cycles with an invalid slot and no fill");
  endfunction

  // Flush busy
  function automatic void check_flush(longint n);
    if (status_flush_busy && !flush_active) fail("status_flush_busy without a flush");
    if (status_flush_busy != flush_busy_last) note($sformatf("status_flush_busy %0d", status_flush_busy));
    flush_busy_last = status_flush_busy;
    if (flush_active) begin
      if (status_flush_busy) flush_busy_seen = 1;
      if (n == flush_edge + 2 && !flush_busy_seen) fail("status_flush_busy not raised after the flush request");
      if (flush_busy_seen && !status_flush_busy) begin
        foreach (flush_tag_set[k])
          if (resident_slot(flush_tag_set[k]) >= 0)
            fail($sformatf("status_flush_busy fell before tag %h was written back", flush_tag_set[k]));
        flush_active = 0;
      end
    end
  endfunction

  // Choose an offset near an extent boundary or anywhere
  function automatic int pick_offset(int tag);
    int s = resident_slot(tag);
    if (s >= 0 && rng.chance(50)) begin
      extent_list list = slot[s].version[$];
      extent_t item = list.item[rng.range(0, list.count() - 1)];
      case (rng.range(0, 2))
        0: return int'(item.start);
        1: return int'(item.start) + int'(item.length) - 1;
        default: return int'(item.start) + rng.range(0, int'(item.length) - 1);
      endcase
    end
    return rng.range(0, ENTRIES - 1);
  endfunction

  // Choose a new PPA that keeps, extends or splits an extent
  function automatic logic [31:0] pick_ppa(int tag, int offset);
    int s = resident_slot(tag);
    if (s >= 0) begin
      extent_list list = slot[s].version[$];
      int k = list.index_of(offset);
      int choice = rng.range(0, 9);
      if (choice == 0) return list.ppa_at(offset);
      if (choice <= 2 && k > 0) return list.item[k-1].ppa + 32'(list.item[k-1].length);
      if (choice <= 4 && k < list.count() - 1) return list.item[k+1].ppa - 32'd1;
    end
    return rng.next();
  endfunction

  // Drive the inputs for the next edge
  function automatic void drive(longint n);
    longint c = n + 1;
    bit allowed = core_rst_n ? (c >= traffic_from) : (c <= traffic_until);
    bit group_owner = 0;
    bit grant_owner = 0;

    lookup_req_valid = 0;
    lookup_hold_grant = 0;
    update_req_valid = 0;
    update_rsp_taken = 0;
    group_open_valid = 0;
    group_valid = 0;
    group_abort = 0;
    writeback_ready = 0;
    writeback_done = 0;
    control_flush_valid = 0;
    ready_at[c % 16] = 0;
    if (!allowed) return;

    // Send planned groups and aborts
    if (group_plan.size() > 0 && group_plan[0].at == c) begin
      group_plan_t plan = group_plan.pop_front();
      if (plan.abort) begin
        group_abort = 1;
      end else begin
        group_valid = 1;
        group_index = 3'(plan.index);
        group_data = plan.data;
        group_last = plan.last;
        group_count = 7'(plan.count);
      end
    end

    // Reserve a cycle for the next group of the oldest answered fill
    begin
      fill_record fill = null;
      bit older_open = 0;
      foreach (fills[k]) begin
        if (!fills[k].resident && fills[k].acked && !fills[k].ended) begin
          fill = fills[k];
          break;
        end
        if (!fills[k].resident) older_open = 1;
      end
      if (!absent(fill) && fill.ack_edge < c && rng.chance(group_rate)) begin
        bit closing = fill.abort ? (fill.next_group == fill.abort_after) : (fill.next_group == fill.groups - 1);
        if (!closing || !older_open) begin
          group_plan_t plan;
          plan.at = c + 3;
          plan.abort = fill.abort && closing;
          plan.index = fill.next_group;
          plan.last = !fill.abort && closing;
          plan.count = fill.abort ? 64 : fill.list.count();
          plan.data = group_words(fill.list, fill.next_group);
          group_plan.push_back(plan);
          note($sformatf("reserve group %0d of tag %h abort %0d last %0d", plan.index, fill.tag, plan.abort,
                         plan.last));
          fill.next_group++;
          group_owner = !plan.abort;
          if (closing) begin
            fill.ended = 1;
            fill.end_edge = c + 3;
          end
        end
      end
    end

    // Grant the hold, or let a lookup through
    if (!group_owner && hold_at[(c - 2) % 16] && !(lookup_waited && lookup_pending.size() > 0)
        && rng.chance(grant_rate)) begin
      lookup_hold_grant = 1;
      grant_owner = 1;
      lookup_waited = lookup_pending.size() > 0;
    end

    // Send an update while the bank owes fewer than four answers
    if (update_wait.size() + update_answered.size() < QUEUE_DEPTH) begin
      if (update_forced.size() > 0) begin
        update_entry_t item = update_forced.pop_front();
        item.at = c;
        update_wait.push_back(item);
        update_req_valid = 1;
        update_req_tag = 19'(item.tag);
        update_req_offset = 10'(item.offset);
        update_req_ppa = item.ppa;
        update_req_id = item.id;
        last_update_capture = c;
        if (fall_after_update > -100) begin
          fall_at_edge = c + fall_after_update < n ? n : c + fall_after_update;
          fall_after_update = -100;
        end
        count_update++;
      end else if (traffic_on && rng.chance(update_rate) && tag_pool.size() > 0) begin
        int tag = tag_pool[rng.range(0, tag_pool.size() - 1)];
        if (newest_fill(tag) == null) begin
          update_entry_t item;
          item.at = c;
          item.tag = tag;
          item.offset = pick_offset(tag);
          item.ppa = pick_ppa(tag, item.offset);
          item.id = next_id;
          item.race = 0;
          next_id = next_id + 4'd3;
          update_wait.push_back(item);
          update_req_valid = 1;
          update_req_tag = 19'(item.tag);
          update_req_offset = 10'(item.offset);
          update_req_ppa = item.ppa;
          update_req_id = item.id;
          count_update++;
        end
      end
    end

    // Queue new lookups and send the oldest when the cycle is free
    if (traffic_on && lookup_pending.size() < 2 && rng.chance(lookup_rate) && tag_pool.size() > 0) begin
      lookup_item_t item;
      item.tag = tag_pool[rng.range(0, tag_pool.size() - 1)];
      item.offset = pick_offset(item.tag);
      lookup_pending.push_back(item);
    end
    if (!group_owner && !grant_owner && lookup_pending.size() > 0) begin
      lookup_item_t item = lookup_pending.pop_front();
      lookup_check_t check;
      fill_record fill = newest_fill(item.tag);
      int s = resident_slot(item.tag);
      bit retry_flag = !absent(fill) && rng.chance(75);
      check.at = c;
      check.tag = item.tag;
      check.offset = item.offset;
      check.allow_hit = 0;
      check.allow_miss = 0;
      check.allow_retry = 0;
      check.ppa = 0;
      if (retry_flag || update_live(item.tag, c)) begin
        check.allow_retry = 1;
      end else if (s >= 0) begin
        check.allow_hit = 1;
        check.ppa = slot[s].version[$].ppa_at(item.offset);
        if (!absent(open_wait) && choose_victim(0) == s) check.allow_miss = 1;
      end else if (!absent(fill)) begin
        check.allow_retry = 1;
        if (!fill.acked) check.allow_miss = 1;
        if (fill.ended && fill.abort) check.allow_miss = 1;
        if (fill.ended && !fill.abort) begin
          check.allow_hit = 1;
          check.ppa = fill.list.ppa_at(item.offset);
        end

        // An open that waits for an earlier fill of its tag leaves that fill's slot to answer
        foreach (fills[k]) begin
          fill_record earlier = fills[k];
          if (earlier != fill && earlier.tag == item.tag && !earlier.resident && earlier.ended && !earlier.abort) begin
            check.allow_hit = 1;
            check.ppa = earlier.list.ppa_at(item.offset);
          end
        end
      end else begin
        check.allow_miss = 1;
      end
      lookup_wait.push_back(check);
      lookup_req_valid = 1;
      lookup_req_tag = 19'(item.tag);
      lookup_req_offset = 10'(item.offset);
      lookup_req_retry = retry_flag;
      lookup_waited = 0;
      count_lookup++;
    end

    // Take answered updates in order
    if (update_answered.size() > 0 && update_answered[0].answer_edge + 4 <= c && rng.chance(taken_rate)) begin
      void'(update_answered.pop_front());
      update_rsp_taken = 1;
    end

    // Open a fill once the previous open is answered
    if (traffic_on && absent(open_wait) && fills.size() < 2 && rng.chance(open_rate) && tag_pool.size() > 0) begin
      int tag = tag_pool[rng.range(0, tag_pool.size() - 1)];
      fill_record earlier = newest_fill(tag);
      bit fresh = resident_slot(tag) < 0 && absent(earlier);
      if (!update_unanswered(tag) && !(fresh && resident_count() >= resident_limit)) begin
        fill_record fill = new();
        fill.tag = tag;
        fill.open_edge = c;
        fill.wait_previous = !absent(earlier);
        fill.expect_resident = resident_slot(tag) >= 0 || !absent(earlier);
        fill.victim_at_open = !fill.expect_resident && victim_settled(c);
        fill.abort = rng.chance(abort_rate);
        fill.list = new();
        begin
          int count = rng.chance(large_rate) ? rng.range(60, 64) : rng.range(1, 40);
          fill.list.encode(make_pattern(rng, fill.abort ? 64 : count));
        end
        fill.groups = (fill.list.count() - 1) / 8 + 1;
        fill.abort_after = rng.range(0, 8);
        fills.push_back(fill);
        open_wait = fill;
        group_open_valid = 1;
        group_open_tag = 19'(tag);
        note($sformatf("open tag %h abort %0d count %0d wait %0d resident %0d", tag, fill.abort, fill.list.count(),
                       fill.wait_previous, fill.expect_resident));
      end
    end

    // Write-back ready and done
    if (extra_ready) begin
      writeback_ready = 1;
      extra_ready = 0;
    end else if ((stream_active || (writeback_request && c > ready_pause_until)) && rng.chance(ready_rate)) begin
      writeback_ready = 1;
    end
    ready_at[c % 16] = writeback_ready;
    if (done_plan.size() > 0 && done_plan[0].at <= c) begin
      done_plan_t plan = done_plan.pop_front();
      writeback_done = 1;
      last_done_capture = c;
      note($sformatf("writeback_done for tag %h captured at %0d", plan.tag, c));
      if (fall_after_done > -100) begin
        fall_at_edge = c + fall_after_done < n ? n : c + fall_after_done;
        fall_after_done = -100;
      end
      if (flush_active && c > flush_edge) flush_settled(plan.tag);
      if (plan.slot_index >= 0 && slot[plan.slot_index].valid && slot[plan.slot_index].tag == plan.tag) begin
        slot[plan.slot_index].writeback_done_edge = c;
        if (plan.version == slot[plan.slot_index].version.size() - 1) slot[plan.slot_index].dirty = 0;
      end
    end

    // Flush one tag or every dirty slot
    if (traffic_on && !flush_active && !status_flush_busy && rng.chance(flush_rate) && tag_pool.size() > 0) begin
      bit all = rng.chance(40);
      int tag = tag_pool[rng.range(0, tag_pool.size() - 1)];
      flush_active = 1;
      flush_edge = c;
      flush_busy_seen = 0;
      flush_tag_set.delete();
      for (int s = 0; s < SLOTS; s++)
        if (slot[s].valid && slot[s].dirty && (all || slot[s].tag == tag)) flush_tag_set.push_back(slot[s].tag);
      control_flush_valid = 1;
      control_flush_all = all;
      control_flush_tag = 19'(tag);
      count_flush++;
      note($sformatf("flush all %0d tag %h, %0d dirty", all, tag, flush_tag_set.size()));
    end
  endfunction

  // One cycle: judge the outputs of the last edge, then drive the next
  function automatic void step();
    longint n = cycle;

    hold_at[n % 16] = lookup_hold;
    if (n == zero_from) begin
      clear_model();
      live = 0;
    end
    if (n >= zero_from && n <= zero_until) check_all_zero();
    if (n == zero_until + 1) live = 1;
    if (live) begin
      check_idle_fields();
      check_lookup(n);
      check_update(n);
      check_done(n);
      check_open(n);
      check_writeback(n);
      check_flush(n);
      check_victim();
    end

    drive(n);

    // Assert or release the core reset between edges, after the inputs of the next edge are set
    if (fall_request || n == fall_at_edge) begin
      fall_request = 0;
      fall_at_edge = -1;
      core_rst_n = 0;
      fall_edge = n;
      traffic_until = n + fall_continue;
      zero_from = n + 3;
      zero_until = 1 << 30;
      count_reset++;
      note("core reset asserted");
    end else if (rise_request) begin
      rise_request = 0;
      core_rst_n = 1;
      rise_edge = n;
      zero_until = n + 4;
      traffic_from = n + 6 + rng.range(0, 2);
      note("core reset released");
    end
  endfunction

  // Judge and drive at every falling edge; the test flow waits on stepped and may then override the inputs
  event stepped;

  always @(negedge core_clk) begin
    step();
    if (stop_edge >= 0 && cycle >= stop_edge) finish_run();
    ->stepped;
  end

  task automatic run(int cycles);
    repeat (cycles) @(stepped);
  endtask

  function automatic void finish_run();
    $display("summary: %0d lookups (%0d hit), %0d updates (%0d applied, %0d overflow)", count_lookup, count_hit,
             count_update, count_applied, count_overflow);
    $display("summary: %0d fills, %0d aborts, %0d write-backs, %0d flushes, %0d resets", count_fill, count_abort,
             count_writeback, count_flush, count_reset);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // Reset the core with the reset held for some cycles
  task automatic core_reset(int hold, int continue_cycles);
    fall_continue = continue_cycles;
    fall_request = 1;
    run(1 + hold);
    rise_request = 1;
    run(1);
    while (cycle + 1 < traffic_from) run(1);
  endtask

  // Wait until every request is answered and the bank is idle
  task automatic drain(int limit);
    bit saved = traffic_on;
    int waited = 0;
    traffic_on = 0;
    while (waited < limit) begin
      run(1);
      waited++;
      if (lookup_wait.size() == 0 && lookup_pending.size() == 0 && update_wait.size() == 0
          && update_answered.size() == 0 && fills.size() == 0 && absent(open_wait) && group_plan.size() == 0
          && !stream_active && done_plan.size() == 0 && !flush_active && !status_flush_busy && !writeback_request)
        break;
    end
    if (waited >= limit)
      fail($sformatf("bank not idle after %0d cycles: %0d lookups, %0d updates, %0d fills, write-back %0d, flush %0d",
                     limit, lookup_wait.size(), update_wait.size() + update_answered.size(), fills.size(),
                     stream_active,
                     flush_active));
    traffic_on = saved;
  endtask

  task automatic phase(string name);
    phase_name = name;
    $display("phase %s at edge %0d", name, cycle);
  endtask

  // Fill one tag directly and wait for its end
  task automatic fill_tag(int tag, int count, bit abort);
    fill_record fill = new();
    fill.tag = tag;
    fill.abort = abort;
    fill.list = new();
    fill.list.encode(make_pattern(rng, abort ? 64 : count));
    fill.groups = (fill.list.count() - 1) / 8 + 1;
    fill.abort_after = rng.range(0, 8);
    fill.wait_previous = 0;
    while (!absent(open_wait) || fills.size() >= 2) run(1);
    run(1);
    fill.expect_resident = resident_slot(tag) >= 0;
    fill.open_edge = cycle + 1;
    fill.victim_at_open = !fill.expect_resident && victim_settled(cycle + 1);
    fills.push_back(fill);
    open_wait = fill;
    group_open_valid = 1;
    group_open_tag = 19'(tag);
  endtask

  // Send one update through the forced queue
  task automatic force_update(int tag, int offset, logic [31:0] ppa, bit race = 0);
    update_entry_t item;
    item.tag = tag;
    item.offset = offset;
    item.ppa = ppa;
    item.id = next_id;
    item.race = race;
    next_id = next_id + 4'd5;
    update_forced.push_back(item);
  endtask

  task automatic force_lookup(int tag, int offset);
    lookup_item_t item;
    item.tag = tag;
    item.offset = offset;
    lookup_pending.push_back(item);
  endtask

  // Wait for the answer to every update sent so far
  task automatic wait_updates(int limit);
    int waited = 0;
    while ((update_forced.size() > 0 || update_wait.size() > 0) && waited < limit) begin
      run(1);
      waited++;
    end
    if (waited >= limit) fail("updates not answered in time");
  endtask

  task automatic wait_fills(int limit);
    int waited = 0;
    while ((fills.size() > 0 || !absent(open_wait)) && waited < limit) begin
      run(1);
      waited++;
    end
    if (waited >= limit) fail("fills not done in time");
  endtask

  // Hold a reset that is scheduled by an edge or an event, then release it
  task automatic scheduled_reset(int hold, int limit);
    int resets_before = count_reset;
    int waited = 0;
    while (count_reset == resets_before && waited < limit) begin
      run(1);
      waited++;
    end
    if (count_reset == resets_before) begin
      fail("scheduled reset did not happen");
      fall_at_edge = -1;
      fall_after_done = -100;
      return;
    end
    run(hold);
    rise_request = 1;
    run(1);
    while (cycle + 1 < traffic_from) run(1);
  endtask

  // Flush one tag or every dirty slot from the test flow
  task automatic flush_now(int tag, bit all);
    run(1);
    flush_active = 1;
    flush_edge = cycle + 1;
    flush_busy_seen = 0;
    flush_tag_set.delete();
    for (int s = 0; s < SLOTS; s++)
      if (slot[s].valid && slot[s].dirty && (all || slot[s].tag == tag)) flush_tag_set.push_back(slot[s].tag);
    control_flush_valid = 1;
    control_flush_all = all;
    control_flush_tag = 19'(tag);
    count_flush++;
  endtask

  // Offset in the middle of the longest extent, and a PPA that splits it there
  function automatic int split_offset(int tag);
    int s = resident_slot(tag);
    extent_list list;
    int best = 0;
    if (s < 0) return 0;
    list = slot[s].version[$];
    foreach (list.item[k]) if (list.item[k].length > list.item[best].length) best = k;
    return int'(list.item[best].start) + int'(list.item[best].length) / 2;
  endfunction

  function automatic logic [31:0] split_ppa(int tag, int offset);
    int s = resident_slot(tag);
    if (s < 0) return rng.next();
    return slot[s].version[$].ppa_at(offset) ^ 32'h0055_0000;
  endfunction

  function automatic logic [31:0] same_ppa(int tag, int offset);
    int s = resident_slot(tag);
    if (s < 0) return rng.next();
    return slot[s].version[$].ppa_at(offset);
  endfunction

  // Random traffic with resets at random points
  task automatic test_traffic();
    for (int k = 0; k < 12; k++) tag_pool.push_back(int'(rng.next() & 32'h7FFFF));
    for (int round = 0; round < 5; round++) begin
      phase($sformatf("traffic round %0d", round));
      lookup_rate = rng.range(20, 70);
      update_rate = rng.range(10, 40);
      ready_rate = rng.range(30, 90);
      grant_rate = rng.range(50, 100);
      done_delay_max = rng.chance(50) ? 8 : 40;
      traffic_on = 1;
      run(rng.range(1200, 2000));
      if (round % 2 == 0) drain(3000);
      phase($sformatf("reset in round %0d", round));
      core_reset(rng.range(5, 30), rng.range(0, 2));
    end
    traffic_on = 0;
    run(20);
  endtask

  // Resets timed against update answers, write-back beats and fills
  task automatic test_reset();
    int latency_miss;
    int latency_overflow;
    int latency_clean;
    int tag;
    for (int k = 0; k < 10; k++) tag_pool.push_back(int'(rng.next() & 32'h7FFFF));

    phase("reset timing");
    tag = int'(rng.next() & 32'h7FFFF);
    force_update(tag, 5, 32'h1234);
    wait_updates(100);
    latency_miss = int'(last_update_answer_edge - last_update_capture);
    fill_tag(tag_pool[0], 64, 0);
    wait_fills(300);
    force_update(tag_pool[0], split_offset(tag_pool[0]), split_ppa(tag_pool[0], split_offset(tag_pool[0])));
    wait_updates(400);
    latency_clean = int'(last_update_answer_edge - last_update_capture);
    fill_tag(tag_pool[1], 64, 0);
    wait_fills(300);
    force_update(tag_pool[1], 100, same_ppa(tag_pool[1], 100));
    wait_updates(400);
    force_update(tag_pool[1], split_offset(tag_pool[1]), split_ppa(tag_pool[1], split_offset(tag_pool[1])));
    wait_updates(800);
    latency_overflow = int'(last_update_answer_edge - last_done_capture);
    $display("update answers: MISS after %0d, clean OVERFLOW after %0d, dirty OVERFLOW %0d after writeback_done",
             latency_miss, latency_clean, latency_overflow);
    drain(1000);

    // Reset as a MISS answer forms
    phase("reset on MISS answers");
    for (int delta = 0; delta <= 3; delta++) begin
      fall_continue = rng.range(1, 2);
      fall_after_update = latency_miss - 3 + delta;
      force_update(int'(rng.next() & 32'h7FFFF), rng.range(0, 1023), rng.next());
      scheduled_reset(rng.range(4, 12), 50);
    end

    // Reset as an OVERFLOW answer forms, clean and after a write-back
    phase("reset on OVERFLOW answers");
    for (int delta = -1; delta <= 1; delta++) begin
      tag = tag_pool[2 + delta];
      fill_tag(tag, 64, 0);
      wait_fills(300);
      fall_continue = rng.range(1, 2);
      fall_after_update = latency_clean - 3 + delta;
      force_update(tag, split_offset(tag), split_ppa(tag, split_offset(tag)));
      scheduled_reset(rng.range(4, 12), 400);
      fill_tag(tag, 64, 0);
      wait_fills(300);
      force_update(tag, 7, same_ppa(tag, 7));
      wait_updates(400);
      fall_continue = rng.range(1, 2);
      fall_after_done = latency_overflow - 2 + delta;
      force_update(tag, split_offset(tag), split_ppa(tag, split_offset(tag)));
      scheduled_reset(rng.range(4, 12), 800);
    end

    // Reset with write-back beats waiting for ready and in flight
    phase("reset during write-back");
    for (int round = 0; round < 6; round++) begin
      tag = tag_pool[round];
      fill_tag(tag, rng.range(20, 64), 0);
      wait_fills(300);
      force_update(tag, 3, rng.next());
      wait_updates(400);
      ready_rate = round < 3 ? 0 : 30;
      done_delay_max = 30;
      flush_now(tag, round % 2);
      run(rng.range(4, 30));
      core_reset(rng.range(4, 20), rng.range(0, 2));
      ready_rate = 70;
    end

    // Reset at random points of busy traffic
    phase("reset in traffic");
    traffic_on = 1;
    lookup_rate = 60;
    update_rate = 40;
    open_rate = 8;
    flush_rate = 2;
    for (int round = 0; round < 16; round++) begin
      int waited = 0;
      run(rng.range(100, 300));
      while (waited < 200) begin
        bit busy = round % 4 == 0 ? stream_active : round % 4 == 1 ? update_wait.size() > 0 :
                   round % 4 == 2 ? fills.size() > 0 : update_answered.size() > 0;
        if (busy) break;
        run(1);
        waited++;
      end
      core_reset(rng.range(4, 24), rng.range(0, 2));
    end
    traffic_on = 0;
  endtask

  // Slot states: overflow of slot 3, a full bank, flushes and victims
  task automatic test_slots();
    int tag[20];
    for (int k = 0; k < 20; k++) begin
      tag[k] = int'(rng.next() & 32'h7FFFF);
      tag_pool.push_back(tag[k]);
    end
    lookup_rate = 0;
    update_rate = 0;
    open_rate = 0;
    flush_rate = 0;

    // Fill slots 0 to 3
    phase("fill slots 0 to 3");
    for (int k = 0; k < 4; k++) fill_tag(tag[k], k == 3 ? 64 : rng.range(1, 64), 0);
    wait_fills(600);
    for (int k = 0; k < 40; k++) force_lookup(tag[rng.range(0, 3)], rng.range(0, 1023));
    run(60);

    // Overflow slot 3 while the write-back waits for ready
    phase("overflow of a dirty slot 3");
    force_update(tag[3], 11, same_ppa(tag[3], 11));
    wait_updates(400);
    ready_rate = 0;
    for (int k = 0; k < 4; k++) force_lookup(tag[3], rng.range(0, 1023));
    force_update(tag[3], split_offset(tag[3]), split_ppa(tag[3], split_offset(tag[3])));
    force_update(tag[3], 1, rng.next());
    force_update(tag[3], 2, rng.next());
    for (int k = 0; k < 30; k++) begin
      force_lookup(tag[rng.range(2, 3)], rng.range(0, 1023));
      run(2);
    end
    ready_rate = 70;
    wait_updates(600);
    run(20);
    for (int k = 0; k < 10; k++) force_lookup(tag[3], rng.range(0, 1023));
    run(40);

    // Overflow a clean segment in slot 3
    phase("overflow of a clean slot 3");
    fill_tag(tag[4], 64, 0);
    wait_fills(300);
    force_update(tag[4], split_offset(tag[4]), split_ppa(tag[4], split_offset(tag[4])));
    for (int k = 0; k < 10; k++) begin
      force_lookup(tag[4], rng.range(0, 1023));
      run(3);
    end
    wait_updates(400);
    run(20);

    // Hold updates in the queue while their segment is opened
    // Overflow slot 3 while a flush of it waits for its last beat or for writeback_done
    phase("overflow of slot 3 behind a flush");
    for (int round = 0; round < 3; round++) begin
      int victim = int'(rng.next() & 32'h7FFFF);
      fill_tag(victim, 64, 0);
      wait_fills(300);
      force_update(victim, 40, same_ppa(victim, 40));
      wait_updates(400);
      ready_rate = round == 0 ? 20 : 100;
      done_delay_min = 30;
      done_delay_max = 40;
      flush_now(victim, round == 2);
      run(round == 0 ? 8 : 1);
      while (round > 0 && !writeback_owed(victim) && cycle < flush_edge + 400) run(1);
      force_update(victim, split_offset(victim), split_ppa(victim, split_offset(victim)));
      for (int k = 0; k < 6; k++) begin
        force_lookup(victim, rng.range(0, 1023));
        run(4);
      end
      wait_updates(600);
      ready_rate = 70;
      done_delay_min = 3;
      done_delay_max = 12;
      drain(400);
    end

    phase("update queued across an open");
    fill_tag(tag[3], 30, 0);
    wait_fills(300);
    grant_rate = 0;
    for (int k = 0; k < 3; k++) force_update(tag[3], rng.range(0, 1023), rng.next());
    force_update(tag[5], 9, rng.next(), 1);
    run(4);
    fill_tag(tag[5], 20, 0);
    run(20);
    grant_rate = 90;
    wait_updates(600);
    wait_fills(600);
    drain(1000);

    // Fill every slot, dirty them all, and open one more with the write-back held
    phase("full bank");
    for (int k = 6; k < 19; k++) if (resident_slot(tag[k]) < 0) fill_tag(tag[k], rng.range(1, 64), k % 5 == 0);
    wait_fills(2000);
    for (int s = 0; s < SLOTS; s++) if (slot[s].valid) force_update(slot[s].tag, 17, rng.next());
    wait_updates(2000);
    ready_rate = 0;
    while (resident_count() < SLOTS) begin
      int extra = int'(rng.next() & 32'h7FFFF);
      fill_tag(extra, 12, 0);
      wait_fills(300);
      force_update(extra, 17, rng.next());
      wait_updates(400);
    end
    run(20);
    fill_tag(tag[19], 40, 0);
    run(100);
    ready_rate = 60;
    done_delay_max = 40;
    wait_fills(2000);
    drain(3000);

    // Flush every dirty slot with slow write-back answers
    phase("flush all");
    for (int s = 0; s < SLOTS; s++) if (slot[s].valid) force_update(slot[s].tag, rng.range(0, 1023), rng.next());
    wait_updates(3000);
    for (int round = 0; round < 3; round++) begin
      ready_rate = round == 0 ? 100 : 40;
      done_delay_max = round == 2 ? 6 : 60;
      flush_now(0, 1);
      drain(4000);
      for (int s = 0; s < SLOTS; s++)
        if (slot[s].valid && rng.chance(70)) force_update(slot[s].tag, rng.range(0, 1023), rng.next());
      wait_updates(3000);
    end

    // Mixed traffic over a full bank
    phase("traffic on a full bank");
    resident_limit = 15;
    traffic_on = 1;
    lookup_rate = 50;
    update_rate = 30;
    open_rate = 3;
    flush_rate = 1;
    run(3000);
    traffic_on = 0;
  endtask

  // Wait until every update is answered and its answer taken
  task automatic settle_updates(int limit);
    int waited = 0;
    while ((update_forced.size() > 0 || update_wait.size() > 0 || update_answered.size() > 0) && waited < limit) begin
      run(1);
      waited++;
    end
    if (waited >= limit) fail("updates not answered and taken in time");
  endtask

  // Random tag that is neither resident nor in the pool
  function automatic int fresh_tag();
    int tag;
    do tag = int'(rng.next() & 32'h7FFFF);
    while (resident_slot(tag) >= 0 || tag inside {tag_pool});
    tag_pool.push_back(tag);
    return tag;
  endfunction

  // Update one page and look up the pages around it
  task automatic update_and_check(int tag, int offset, logic [31:0] ppa);
    force_update(tag, offset, ppa);
    settle_updates(800);
    for (int o = offset - 2; o <= offset + 2; o++) if (o >= 0 && o < ENTRIES) force_lookup(tag, o);
    run(16);
  endtask

  // Rules 2 and 3 and edge splits on the extents at index 8g - 1 and 8g, which sit in different groups
  task automatic rewrite_boundary(int tag, int g);
    int s;
    extent_list list;
    extent_t left;
    extent_t right;

    // Grow the last extent of group g - 1 by the first page of group g
    s = resident_slot(tag);
    list = slot[s].version[$];
    if (8 * g >= list.count()) return;
    left = list.item[8*g - 1];
    right = list.item[8*g];
    update_and_check(tag, int'(right.start), left.ppa + 32'(left.length));

    // Grow the first extent of group g by the last page of group g - 1
    list = slot[s].version[$];
    if (8 * g >= list.count()) return;
    left = list.item[8*g - 1];
    right = list.item[8*g];
    update_and_check(tag, int'(left.start) + int'(left.length) - 1, right.ppa - 32'd1);

    // Split both extents at their edges
    list = slot[s].version[$];
    if (8 * g >= list.count() || list.count() > 62) return;
    left = list.item[8*g - 1];
    right = list.item[8*g];
    update_and_check(tag, int'(right.start), rng.next());
    list = slot[s].version[$];
    if (list.count() > 63) return;
    update_and_check(tag, int'(left.start) + int'(left.length) - 1, rng.next());
  endtask

  // Extent rewrites across the group boundaries of long segments
  task automatic test_groups();
    lookup_rate = 0;
    update_rate = 0;
    open_rate = 0;
    flush_rate = 0;
    taken_rate = 100;

    // Walk every boundary, then flush the segment and check its write-back
    for (int round = 0; round < 6; round++) begin
      int tag = fresh_tag();
      phase($sformatf("group boundaries, round %0d", round));
      fill_tag(tag, rng.range(56, 62), 0);
      wait_fills(400);
      for (int g = 1; g < 8; g++) rewrite_boundary(tag, g);
      for (int g = 7; g > 0; g--) rewrite_boundary(tag, g);
      flush_now(tag, 0);
      drain(1000);
    end

    // Random rewrites of long segments, flushed from time to time
    phase("random rewrites of long segments");
    begin
      int tag = fresh_tag();
      int segments = 0;
      for (int k = 0; k < 160; k++) begin
        int offset;
        if (resident_slot(tag) < 0) begin
          tag = fresh_tag();
          fill_tag(tag, rng.range(40, 60), 0);
          wait_fills(400);
          segments++;
        end
        offset = pick_offset(tag);
        update_and_check(tag, offset, pick_ppa(tag, offset));
        if (k % 10 == 9) begin
          flush_now(tag, 0);
          drain(1000);
        end
        if (k % 40 == 39) $display("%0d random rewrites on %0d segments, %0d overflows", k + 1, segments, count_overflow);
      end
    end
  endtask

  // Every slot flushed, overflowed and taken as a victim
  task automatic test_victims();
    lookup_rate = 0;
    update_rate = 0;
    open_rate = 0;
    flush_rate = 0;
    taken_rate = 100;

    // Fill every slot with a segment one split away from an overflow
    phase("fill every slot");
    for (int s = 0; s < SLOTS; s++) fill_tag(fresh_tag(), 63, 0);
    wait_fills(4000);

    // Dirty every slot and flush it, one tag at a time and then all together
    phase("flush every slot");
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int offset = rng.range(0, 1023);
        force_update(slot[s].tag, offset, same_ppa(slot[s].tag, offset));
      end
      settle_updates(4000);
      if (round == 0) begin
        for (int s = 0; s < SLOTS; s++) begin
          flush_now(slot[s].tag, 0);
          drain(1000);
        end
      end else begin
        flush_now(0, 1);
        drain(4000);
      end
    end

    // Overflow each slot clean and dirty, and refill it while updates of the evicted segment are answered MISS
    phase("overflow every slot");
    for (int s = 0; s < SLOTS; s++) begin
      for (int dirty = 0; dirty < 2; dirty++) begin
        int tag = slot[s].tag;
        if (dirty) update_and_check(tag, 11, same_ppa(tag, 11));
        force_update(tag, split_offset(tag), split_ppa(tag, split_offset(tag)));
        settle_updates(800);
        if (resident_slot(tag) >= 0) fail($sformatf("tag %h in slot %0d not evicted by an overflow", tag, s));
        for (int k = 0; k < 12; k++) force_update(tag, rng.range(0, 1023), rng.next());
        run(rng.range(0, 6));
        fill_tag(fresh_tag(), 63, 0);
        wait_fills(800);
        settle_updates(800);
      end
      $display("slot %0d overflowed clean and dirty and refilled", s);
    end

    // Take each slot as the victim while updates search tags one bit away from its own
    phase("near tags of every victim");
    for (int k = 0; k < SLOTS; k++) begin
      int tag;
      int taken = 0;

      // Clear the reference bits with a fill that finds every slot referenced, then reference all but slot k
      for (int s = 0; s < SLOTS; s++) force_lookup(slot[s].tag, rng.range(0, 1023));
      run(30);
      fill_tag(fresh_tag(), 1, 0);
      wait_fills(300);
      for (int s = 0; s < SLOTS; s++) if (s != k) force_lookup(slot[s].tag, rng.range(0, 1023));
      run(30);
      for (int b = 0; b < 19; b++) begin
        int near = slot[k].tag ^ (1 << b);
        if (resident_slot(near) < 0)
          for (int j = 0; j < 8; j++) force_update(near, rng.range(0, 1023), rng.next());
        run(rng.range(0, 4));
        tag = fresh_tag();
        fill_tag(tag, rng.range(1, 8), 0);
        wait_fills(300);
        settle_updates(300);
        if (resident_slot(tag) == k) taken++;
      end
      $display("slot %0d taken as the victim by %0d of 19 fills", k, taken);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = new(seed);
    next_id = 4'(seed);
    for (int s = 0; s < SLOTS; s++) slot[s] = new();
    $display("run %s seed %0d period %0.3f ns", test_name, seed, core_period);

    // Hold the power-up reset until the bank has taken it
    #(core_period * 0.1);
    core_rst_n = 0;
    fall_edge = 0;
    zero_from = 4;
    zero_until = 1 << 30;
    run(20);
    rise_request = 1;
    run(1);
    run(10);

    case (test_name)
      "traffic": test_traffic();
      "reset": test_reset();
      "slots": test_slots();
      "groups": test_groups();
      "victims": test_victims();
      default: fail({"unknown test ", test_name});
    endcase
    drain(3000);
    finish_run();
  end

  // Watchdog
  initial begin
    #(core_period * 200000.0);
    $display("BENCH FAIL watchdog: run %s still going at edge %0d", test_name, cycle);
    $finish;
  end

endmodule
