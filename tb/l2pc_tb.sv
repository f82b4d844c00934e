// Seafarer-L2PC top-level testbench
`timescale 1ns/1ps
module l2pc_tb;
  import l2pc_ref_pkg::*;
  import l2pc_support_pkg::*;

  // Run options
  string test_name = "traffic";
  int unsigned seed = 1;
  real core_period = 1.0;
  real fabric_period = 2.5;
  real fabric_phase;
  random_source rng;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Design ports
  logic         lookup_req_valid = 1'b0;
  logic         lookup_req_ready;
  logic [31:0]  lookup_req_lpa = '0;
  logic         lookup_rsp_valid;
  logic [1:0]   lookup_rsp_status;
  logic [31:0]  lookup_rsp_ppa;
  logic         update_req_valid = 1'b0;
  logic         update_req_ready;
  logic [31:0]  update_req_lpa = '0;
  logic [31:0]  update_req_ppa = '0;
  logic [3:0]   update_req_id = '0;
  logic         update_rsp_valid;
  logic [3:0]   update_rsp_id;
  logic [1:0]   update_rsp_status;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic         fill_first = 1'b0;
  logic [21:0]  fill_segment = '0;
  logic [255:0] fill_data = '0;
  logic         fill_done_valid;
  logic [21:0]  fill_done_segment;
  logic [1:0]   fill_done_status;
  logic [6:0]   fill_done_extents;
  logic         writeback_valid;
  logic         writeback_ready = 1'b1;
  logic         writeback_first;
  logic         writeback_last;
  logic [127:0] writeback_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  l2pc_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_lpa    (lookup_req_lpa),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_status (lookup_rsp_status),
    .lookup_rsp_ppa    (lookup_rsp_ppa),
    .update_req_valid  (update_req_valid),
    .update_req_ready  (update_req_ready),
    .update_req_lpa    (update_req_lpa),
    .update_req_ppa    (update_req_ppa),
    .update_req_id     (update_req_id),
    .update_rsp_valid  (update_rsp_valid),
    .update_rsp_id     (update_rsp_id),
    .update_rsp_status (update_rsp_status),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_first        (fill_first),
    .fill_segment      (fill_segment),
    .fill_data         (fill_data),
    .fill_done_valid   (fill_done_valid),
    .fill_done_segment (fill_done_segment),
    .fill_done_status  (fill_done_status),
    .fill_done_extents (fill_done_extents),
    .writeback_valid   (writeback_valid),
    .writeback_ready   (writeback_ready),
    .writeback_first   (writeback_first),
    .writeback_last    (writeback_last),
    .writeback_data    (writeback_data),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    fabric_phase = 0.13 + 0.011 * real'(seed % 97);
    #(fabric_phase);
    forever #(fabric_period / 2.0) hclk = ~hclk;
  end

  // Scoreboard state

  localparam int RESET_DRAIN = 5;
  localparam int RELEASE_LIMIT = 17;
  localparam int WRITEBACK_MATCH_LIMIT = 200;

  dram_map dram = new();
  segment_state state[int unsigned];
  int bank_resident[8] = '{default: 0};
  int bank_evicting[8] = '{default: 0};
  longint bank_evict_done[8] = '{default: -100};
  int next_version_id = 1;

  longint cycle = 0;
  int errors = 0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int stall_limit = 6000;

  lookup_expect_t lookup_expect[$];
  update_record_t update_outstanding[$];
  int bank_update_count[8] = '{default: 0};
  int lpa_done[logic [31:0]];
  logic [1:0] last_update_status[logic [31:0]];
  int update_retry_count[logic [31:0]];

  // Fill records
  typedef struct {
    int unsigned segment;
    raw_segment raw;
    int beats;
    longint first_accept;
    longint last_accept;
    bit needs_victim;
  } fill_record_t;
  fill_record_t fill_records[$];
  longint last_fill_span = 0;
  typedef struct {
    int unsigned segment;
    longint first_accept;
    longint last_accept;
  } fill_span_t;
  fill_span_t fill_spans[$];
  logic [1:0] last_fill_status = '0;

  // Write-back receiver
  bit writeback_active = 0;
  int unsigned writeback_segment = 0;
  int writeback_count = 0;
  int writeback_beats = 0;
  extent_list writeback_list;
  bit writeback_waiting = 0;
  logic [130:0] writeback_held = '0;
  typedef struct {
    int unsigned segment;
    extent_list list;
    longint done;
  } writeback_pending_t;
  writeback_pending_t writeback_pending[$];
  int writebacks_of[int unsigned];

  // Counters as the design should count them
  int unsigned count_lookups = 0;
  int unsigned count_hits = 0;
  int unsigned count_retries = 0;
  int unsigned count_updates = 0;
  int unsigned count_fills = 0;
  int unsigned count_writebacks = 0;

  // Measurements
  longint last_lookup_latency = 0;
  longint longest_lookup_latency = 0;
  int next_serial = 0;
  logic [1:0] update_outcome[int];
  longint update_answer_cycle[int];
  typedef struct {
    lookup_expect_t entry;
    logic [1:0] status;
    logic [31:0] ppa;
    longint answered;
  } lookup_window_t;
  lookup_window_t lookup_window[$];
  int lookup_wait_run = 0;
  longint last_lookup_accept = 0;
  int lookup_accepts = 0;
  longint last_update_accept = 0;
  int update_accepts = 0;
  int update_stall_cycles = 0;

  // Lookup answers of one watched segment, by status
  bit watch_on = 0;
  int unsigned watch_segment = 0;
  int watch_answers[4] = '{default: 0};

  // Lookup answers of one watched page, in order
  typedef struct {
    longint accept;
    longint answer;
    logic [1:0] status;
  } page_answer_t;
  bit page_watch_on = 0;
  logic [31:0] page_watch_lpa = '0;
  page_answer_t page_answers[$];

  // Last acceptance and answer of the update of each page, RETRY included
  longint update_accept_of[logic [31:0]];
  longint update_answer_of[logic [31:0]];
  logic [1:0] update_answer_status_of[logic [31:0]];
  longint update_rsp_busy_cycles = 0;

  // Flush expectations: segment and the version it must have written
  typedef struct {
    int unsigned segment;
    int version_id;
  } flush_expect_t;
  flush_expect_t flush_expect[$];

  // Requester state
  lookup_item_t lookup_queue[$];
  bit resend_lookups = 0;
  update_item_t update_queue[$];
  bit lpa_busy[logic [31:0]];
  bit id_busy[16] = '{default: 0};
  int next_id = 0;
  int lpa_issued[logic [31:0]];
  int update_presented_sequence = 0;
  int retry_gap = 4;
  fill_item_t fill_queue[$];
  bit fill_busy = 0;
  int fill_beat = 0;
  raw_segment fill_raw;
  int unsigned fill_current = 0;

  // Driver handshakes seen by the monitor
  bit lookup_taken = 0;
  bit update_taken = 0;
  bit fill_taken = 0;
  bit fill_abort = 0;

  // Reporting

  bit trace = 0;
  int kind_count[string];

  function automatic void fail(string message);
    if (errors >= 30) return;
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 30) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Report a repeated kind of mismatch three times, then count it once at the end
  function automatic void fail_kind(string kind, string message);
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 3) fail(message);
  endfunction

  function automatic void report_kinds();
    foreach (kind_count[k])
      if (kind_count[k] > 3) $display("BENCH FAIL %s: %0d times in all", k, kind_count[k]);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Model helpers

  function automatic segment_state state_of(int unsigned segment);
    if (!state.exists(segment)) state[segment] = new(segment);
    return state[segment];
  endfunction

  function automatic int possible_in_bank(int bank);
    int total = 0;
    foreach (state[s]) if (bank_of(s) == bank && state[s].possible) total++;
    return total;
  endfunction

  // Mark every segment of the bank certain once no eviction is unaccounted for
  function automatic void settle_bank(int bank);
    if (possible_in_bank(bank) == bank_resident[bank] && bank_evicting[bank] == 0)
      foreach (state[s]) if (bank_of(s) == bank && state[s].possible) state[s].certain = 1;
  endfunction

  function automatic void mark_uncertain(int bank, int unsigned except);
    foreach (state[s]) if (bank_of(s) == bank && s != except && state[s].possible) state[s].certain = 0;
  endfunction

  function automatic void add_version(segment_state st, extent_list list);
    st.version.push_back(list);
    st.version_id.push_back(next_version_id);
    next_version_id++;
  endfunction

  function automatic void drop_core_state();
    foreach (state[s]) begin
      state[s].forget();
      state[s].outstanding = 0;
      state[s].fill_open = 0;
      state[s].generation++;
    end
    foreach (bank_resident[b]) begin
      bank_resident[b] = 0;
      bank_evicting[b] = 0;
      bank_update_count[b] = 0;
    end
    foreach (update_outstanding[k]) begin
      lpa_done[update_outstanding[k].lpa] = update_outstanding[k].sequence_number + 1;
      update_release(update_outstanding[k].lpa, update_outstanding[k].id);
    end
    update_outstanding.delete();
    lookup_expect.delete();
    lookup_window.delete();
    fill_records.delete();
    writeback_active = 0;
    writeback_waiting = 0;
    writeback_pending.delete();
    flush_expect.delete();
    fill_abort = 1;
    count_lookups = 0;
    count_hits = 0;
    count_retries = 0;
    count_updates = 0;
    count_fills = 0;
    count_writebacks = 0;
    note("core reset seen: model cleared");
  endfunction

  // Write-back receiver

  function automatic bit match_writeback(int unsigned segment, extent_list list);
    segment_state st = state_of(segment);
    for (int k = st.version.size() - 1; k >= 1; k--) begin
      if (st.version[k].same(list)) begin
        for (int j = 0; j < k; j++) begin
          void'(st.version.pop_front());
          void'(st.version_id.pop_front());
        end
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void writeback_complete();
    segment_state st = state_of(writeback_segment);
    count_writebacks++;
    if (!writebacks_of.exists(writeback_segment)) writebacks_of[writeback_segment] = 0;
    writebacks_of[writeback_segment]++;
    if (!writeback_list.well_formed())
      fail($sformatf("write-back of segment %0h: extents do not tile the segment", writeback_segment));
    if (!st.possible)
      fail($sformatf("write-back of segment %0h, which is not resident", writeback_segment));
    dram.write_back(writeback_segment, writeback_list);
    if (st.possible && !match_writeback(writeback_segment, writeback_list)) begin
      if (st.outstanding == 0 && st.version.size() > 0 && st.version[0].same(writeback_list))
        fail($sformatf("write-back of segment %0h, which is clean", writeback_segment));
      else
        writeback_pending.push_back('{segment: writeback_segment, list: writeback_list, done: cycle});
    end
  endfunction

  function automatic void retry_pending_writebacks(int unsigned segment);
    for (int k = 0; k < writeback_pending.size(); k++) begin
      if (writeback_pending[k].segment == segment && match_writeback(segment, writeback_pending[k].list)) begin
        writeback_pending.delete(k);
        k--;
      end
    end
  endfunction

  function automatic bit writeback_pending_for(int unsigned segment);
    foreach (writeback_pending[k]) if (writeback_pending[k].segment == segment) return 1;
    return 0;
  endfunction

  function automatic void sample_writeback();
    logic [130:0] now = {writeback_valid, writeback_first, writeback_last, writeback_data};

    // Check that an offered beat stays until it is taken or a core reset withdraws it
    if (writeback_waiting && now != writeback_held && core_reset_edges == 0)
      fail("writeback beat changed or withdrawn before it was accepted");
    writeback_waiting = writeback_valid && !writeback_ready;
    writeback_held = now;

    // Check the header mark on every offered beat, taken or not
    if (writeback_valid && writeback_first != !writeback_active)
      fail_kind("writeback_first", $sformatf("writeback_first is %0d on a beat that is %s", writeback_first,
                                             writeback_active ? "not a header" : "a header"));
    if (!(writeback_valid && writeback_ready)) return;

    if (trace) note($sformatf("write-back beat first %0d last %0d data %032h", writeback_first, writeback_last,
                              writeback_data));
    if (!writeback_active) begin
      if (!writeback_first) begin
        fail("write-back beat without a header");
        return;
      end
      writeback_segment = int'(writeback_data[21:0]);
      writeback_count = int'(writeback_data[28:22]);
      writeback_beats = 0;
      writeback_list = new();
      writeback_active = 1;
      if (writeback_data[127:29] != '0) fail("write-back header has bits set above 28");
      if (writeback_count == 0 || writeback_count > MAX_EXTENTS)
        fail($sformatf("write-back header with %0d extents", writeback_count));
      if (writeback_last) fail("write-back header marked last");
      return;
    end

    if (writeback_first) fail("write-back header inside a segment");
    for (int half = 0; half < 2; half++) begin
      int index = 2 * writeback_beats + half;
      logic [63:0] word = writeback_data[64*half +: 64];
      if (index < writeback_count) begin
        if (word != extent_word(word_extent(word))) fail("write-back extent has bits set above 52");
        writeback_list.item.push_back(word_extent(word));
      end else if (word != '0) begin
        fail("write-back beat carries data beyond the extent count");
      end
    end
    writeback_beats++;
    if (writeback_beats == (writeback_count + 1) / 2) begin
      if (!writeback_last) fail("write-back last beat not marked last");
      writeback_active = 0;
      writeback_complete();
    end else if (writeback_last) begin
      fail("write-back segment ended early");
      writeback_active = 0;
    end
  endfunction

  // Update responses

  function automatic void sample_update_response();
    int index = -1;
    update_record_t record;
    segment_state st;
    int unsigned segment;
    int bank;
    int offset;
    bit retry_ok;
    bit filling;
    extent_list trial;

    if (!update_rsp_valid) return;
    foreach (update_outstanding[k]) if (index < 0 && update_outstanding[k].id == update_rsp_id) index = k;
    if (index < 0) begin
      fail($sformatf("update response with id %0d and no request", update_rsp_id));
      return;
    end
    record = update_outstanding[index];
    if (trace) note($sformatf("update response id %0d lpa %08h status %0d", record.id, record.lpa, update_rsp_status));
    segment = segment_of(record.lpa);
    bank = bank_of(segment);
    offset = int'(record.lpa[9:0]);
    if (record.overtaken && update_rsp_status != UPDATE_RETRY)
      fail($sformatf("update id %0d answered %0d after a younger update of bank %0d had been answered", record.id,
                     update_rsp_status, bank));
    if (update_rsp_status != UPDATE_RETRY)
      for (int k = 0; k < index; k++)
        if (bank_of(segment_of(update_outstanding[k].lpa)) == bank) update_outstanding[k].overtaken = 1;
    update_outstanding.delete(index);
    bank_update_count[bank]--;
    st = state_of(segment);
    st.outstanding--;
    st.last_answer = cycle;
    update_outcome[record.serial] = update_rsp_status;
    update_answer_cycle[record.serial] = cycle;
    update_answer_of[record.lpa] = cycle;
    update_answer_status_of[record.lpa] = update_rsp_status;
    update_release(record.lpa, record.id);
    judge_waiting_lookups();

    filling = st.fill_open > 0 && !st.fill_on_resident;
    retry_ok = record.bank_outstanding >= QUEUE_DEPTH || st.fill_open > 0 || st.fill_done >= record.accept ||
               st.overflow_answer >= record.accept;

    case (update_rsp_status)
      UPDATE_RETRY: begin
        if (!retry_ok)
          fail($sformatf("update %08h answered RETRY with no fill, eviction or full queue", record.lpa));
        if (!update_retry_count.exists(record.lpa)) update_retry_count[record.lpa] = 0;
        update_retry_count[record.lpa]++;
        update_requeue(record);
        return;
      end
      UPDATE_MISS: begin
        if (st.possible && st.certain)
          fail($sformatf("update %08h answered MISS for a resident segment", record.lpa));
        if (filling && record.accept > st.fill_start)
          fail($sformatf("update %08h answered MISS while its segment is filling; RETRY expected", record.lpa));
        if (st.possible && !st.certain) begin
          if (st.dirty()) fail($sformatf("segment %0h evicted while dirty", segment));
          st.forget();
          settle_bank(bank);
        end
        dram.write_page(segment, offset, record.ppa);
      end
      UPDATE_APPLIED: begin
        if (!st.possible) begin
          fail($sformatf("update %08h APPLIED to a segment that is not resident", record.lpa));
        end else if (filling) begin
          fail($sformatf("update %08h APPLIED while its segment is filling", record.lpa));
        end else begin
          trial = st.current().copy();
          if (!trial.update(offset, record.ppa))
            fail($sformatf("update %08h APPLIED but it leaves more than 64 extents", record.lpa));
          else
            add_version(st, trial);

          // A fill of the bank still waiting for a victim can take the slot once it is written back
          st.certain = bank_evicting[bank] == 0;
          count_updates++;
          retry_pending_writebacks(segment);
        end
      end
      UPDATE_OVERFLOW: begin
        if (!st.possible) begin
          fail($sformatf("update %08h OVERFLOW for a segment that is not resident", record.lpa));
        end else begin
          trial = st.current().copy();
          if (trial.update(offset, record.ppa))
            fail($sformatf("update %08h OVERFLOW but the result has %0d extents", record.lpa, trial.count()));
          if (st.dirty() || writeback_pending_for(segment))
            fail($sformatf("update %08h OVERFLOW before its dirty segment was written back", record.lpa));
          st.forget();
          bank_resident[bank]--;
          settle_bank(bank);
        end
        st.overflow_answer = cycle;
        dram.write_page(segment, offset, record.ppa);
      end
    endcase
    last_update_status[record.lpa] = update_rsp_status;
    lpa_done[record.lpa] = record.sequence_number + 1;
  endfunction

  function automatic void sample_update_accept();
    update_record_t record;
    segment_state st;
    int bank;
    if (update_req_valid && !update_req_ready && lookup_req_ready) begin
      update_stall_cycles++;
      if (trace) note($sformatf("update %08h waits with lookup_req_ready 1", update_req_lpa));
    end
    update_taken = update_req_valid && update_req_ready;
    if (!update_taken) return;
    record.lpa = update_req_lpa;
    record.ppa = update_req_ppa;
    record.id = update_req_id;
    record.accept = cycle;
    record.sequence_number = update_presented_sequence;
    record.serial = next_serial;
    next_serial++;
    record.overtaken = 0;
    bank = bank_of(segment_of(update_req_lpa));
    record.bank_outstanding = bank_update_count[bank];
    foreach (update_outstanding[k]) begin
      if (update_outstanding[k].id == update_req_id) fail($sformatf("update id %0d reused while unanswered", update_req_id));
      if (update_outstanding[k].lpa == update_req_lpa) fail($sformatf("second unanswered update to %08h", update_req_lpa));
    end
    if (!lpa_done.exists(update_req_lpa)) lpa_done[update_req_lpa] = 0;
    if (lpa_done[update_req_lpa] != record.sequence_number)
      fail($sformatf("update %08h sent out of order: number %0d before %0d is done", update_req_lpa,
                     record.sequence_number, lpa_done[update_req_lpa]));
    if (trace) note($sformatf("update accepted id %0d lpa %08h ppa %08h", record.id, record.lpa, record.ppa));
    update_outstanding.push_back(record);
    update_accept_of[record.lpa] = cycle;
    bank_update_count[bank]++;
    st = state_of(segment_of(update_req_lpa));
    st.outstanding++;
    last_update_accept = cycle;
    update_accepts++;
  endfunction

  // Fill port

  function automatic void sample_fill_beat();
    segment_state st;
    int bank;
    if (!(fill_valid && fill_ready)) begin
      fill_taken = 0;
      return;
    end
    fill_taken = 1;
    if (fill_first) begin
      fill_record_t record;
      record.segment = int'(fill_segment);
      record.raw = new();
      record.beats = 0;
      record.first_accept = cycle;
      st = state_of(record.segment);
      bank = bank_of(record.segment);
      record.needs_victim = !st.certain && bank_resident[bank] >= SLOTS;
      if (record.needs_victim) begin
        mark_uncertain(bank, record.segment);
        bank_evicting[bank]++;
      end
      if (trace) note($sformatf("fill first beat segment %0h resident %0d victim %0d", record.segment, st.possible,
                                record.needs_victim));
      st.fill_open++;
      st.fill_on_resident = st.possible;
      st.fill_start = cycle;
      st.generation++;
      fill_records.push_back(record);
    end
    if (fill_records.size() == 0) begin
      fail("fill beat without a first beat");
      return;
    end
    begin
      int last = fill_records.size() - 1;
      int beat = fill_records[last].beats;
      if (beat >= BEATS) begin
        fail("fill beat beyond the 128th");
        return;
      end
      for (int lane = 0; lane < 8; lane++) fill_records[last].raw.entry[8*beat + lane] = fill_data[32*lane +: 32];
      fill_records[last].beats = beat + 1;
      fill_records[last].last_accept = cycle;
      if (beat + 1 == BEATS) begin
        last_fill_span = cycle - fill_records[last].first_accept + 1;
        fill_spans.push_back('{segment: fill_records[last].segment, first_accept: fill_records[last].first_accept,
                               last_accept: cycle});
      end
    end
  endfunction

  function automatic void sample_fill_done();
    fill_record_t record;
    segment_state st;
    extent_list list;
    int bank;
    if (!fill_done_valid) return;
    if (fill_records.size() == 0) begin
      fail($sformatf("fill status for segment %0h with no fill", fill_done_segment));
      return;
    end
    record = fill_records.pop_front();
    if (trace) note($sformatf("fill status segment %0h status %0d extents %0d", fill_done_segment, fill_done_status,
                              fill_done_extents));
    if (record.beats != BEATS) fail($sformatf("fill status for segment %0h before its last beat", record.segment));
    if (int'(fill_done_segment) != record.segment)
      fail($sformatf("fill status for segment %0h, expected %0h", fill_done_segment, record.segment));
    st = state_of(record.segment);
    bank = bank_of(record.segment);
    list = new();
    list.encode(record.raw);
    last_fill_status = fill_done_status;
    case (fill_done_status)
      FILL_RESIDENT: begin
        if (!st.fill_on_resident && !st.possible)
          fail($sformatf("fill of segment %0h answered RESIDENT but it is not resident", record.segment));
        if (fill_done_extents != 0) fail("RESIDENT fill status with a nonzero extent count");
        if (record.needs_victim) bank_evicting[bank]--;
        st.certain = bank_evicting[bank] == 0;
      end
      FILL_CACHED: begin
        if (st.fill_on_resident && st.certain)
          fail($sformatf("fill of resident segment %0h answered CACHED", record.segment));
        if (list.incompressible())
          fail($sformatf("fill of segment %0h with %0d extents answered CACHED", record.segment, list.count()));
        else if (int'(fill_done_extents) != list.count())
          fail($sformatf("fill of segment %0h: %0d extents reported, %0d expected", record.segment,
                         fill_done_extents, list.count()));
        if (st.possible && st.dirty()) fail($sformatf("dirty segment %0h was evicted", record.segment));
        st.forget();
        st.possible = 1;
        add_version(st, list);
        if (!record.needs_victim) bank_resident[bank]++;
        else bank_evicting[bank]--;

        // A fill of the bank still choosing its victim can take the new segment's slot
        st.certain = bank_evicting[bank] == 0;
        count_fills++;
      end
      FILL_INCOMPRESSIBLE: begin
        if (st.fill_on_resident && st.certain)
          fail($sformatf("fill of resident segment %0h answered INCOMPRESSIBLE", record.segment));
        if (!list.incompressible())
          fail($sformatf("fill of segment %0h with %0d extents answered INCOMPRESSIBLE", record.segment, list.count()));
        if (fill_done_extents != 0) fail("INCOMPRESSIBLE fill status with a nonzero extent count");
        if (st.possible && st.dirty()) fail($sformatf("dirty segment %0h was evicted", record.segment));
        st.forget();
        if (record.needs_victim) begin
          bank_evicting[bank]--;
          bank_resident[bank]--;
        end
      end
      default: fail($sformatf("fill status %0d is not defined", fill_done_status));
    endcase
    // A later fill of the same segment now finds it resident
    if (trace) note($sformatf("bank %0d: %0d possible, %0d resident, %0d evicting", bank, possible_in_bank(bank),
                              bank_resident[bank], bank_evicting[bank]));
    st.fill_open--;
    if (fill_done_status == FILL_CACHED && st.fill_open > 0) st.fill_on_resident = 1;
    st.fill_done = cycle;
    if (record.needs_victim) bank_evict_done[bank] = cycle;
    settle_bank(bank);
  endfunction

  // Lookup port

  function automatic void sample_lookup_accept();
    lookup_expect_t entry;
    segment_state st;
    int offset;
    lookup_taken = lookup_req_valid && lookup_req_ready;
    if (!lookup_taken) return;
    st = state_of(segment_of(lookup_req_lpa));
    offset = int'(lookup_req_lpa[9:0]);
    entry.lpa = lookup_req_lpa;
    entry.accept = cycle;
    entry.generation = st.generation;
    entry.retry_for_fill = st.fill_open > 0 && !st.fill_on_resident && st.fill_start < cycle;
    entry.retry_for_update = st.outstanding > 0;
    entry.retry_required = entry.retry_for_fill;
    entry.retry_allowed = entry.retry_required || entry.retry_for_update || st.fill_open > 0 || st.fill_done == cycle ||
                          st.last_answer == cycle;
    entry.hit_allowed = st.possible && !(st.fill_open > 0 && !st.fill_on_resident);
    entry.miss_allowed = !st.possible || !st.certain;

    // A segment whose write-back is in the port cannot have been a victim
    if (st.possible && ((writeback_active && writeback_segment == segment_of(lookup_req_lpa)) ||
        (writeback_valid && !writeback_active && writeback_first &&
         int'(writeback_data[21:0]) == segment_of(lookup_req_lpa))))
      entry.miss_allowed = 0;
    entry.ppa = st.possible ? st.current().ppa_at(offset) : 32'd0;

    // Note the unanswered updates of the segment, whose outcomes decide the answer
    entry.window_count = 0;
    entry.own_serial = -1;
    entry.own_ppa = '0;
    foreach (update_outstanding[k])
      if (segment_of(update_outstanding[k].lpa) == segment_of(lookup_req_lpa)) begin
        if (entry.window_count < 8) entry.window_serial[entry.window_count] = update_outstanding[k].serial;
        if (entry.window_count < 8) entry.window_count++;
        if (update_outstanding[k].lpa == lookup_req_lpa) begin
          entry.own_serial = update_outstanding[k].serial;
          entry.own_ppa = update_outstanding[k].ppa;
        end
      end
    if (trace) note($sformatf("lookup accepted %08h retry %0d/%0d hit %0d miss %0d ppa %08h", entry.lpa,
                              entry.retry_required, entry.retry_allowed, entry.hit_allowed, entry.miss_allowed, entry.ppa));
    lookup_expect.push_back(entry);
    last_lookup_accept = cycle;
    lookup_accepts++;
  endfunction

  // Judge a lookup accepted while updates to its segment were unanswered: RETRY, or the outcome of those updates
  function automatic int judge_window(lookup_window_t item, output string why);
    bit all_known = 1;
    bit any_gone = 0;
    for (int i = 0; i < item.entry.window_count; i++) begin
      int serial = item.entry.window_serial[i];
      if (!update_outcome.exists(serial)) all_known = 0;
      else if (update_outcome[serial] == UPDATE_OVERFLOW || update_outcome[serial] == UPDATE_MISS) any_gone = 1;
    end
    why = "";

    // A lookup that did not wait at dispatch and was accepted before the edge that starts driving the answer of an
    // update of its segment gets RETRY, whatever that update's outcome
    if (item.status != LOOKUP_RETRY && item.answered - item.entry.accept == LOOKUP_LATENCY) begin
      for (int i = 0; i < item.entry.window_count; i++) begin
        int serial = item.entry.window_serial[i];
        if (!update_outcome.exists(serial)) return 2;
        if (update_outcome[serial] != UPDATE_RETRY && item.entry.accept < update_answer_cycle[serial] - 1) begin
          why = $sformatf("answered %0s at cycle %0d, but an update of its segment was answered only at cycle %0d",
                          item.status == LOOKUP_HIT ? "HIT" : "MISS", item.answered, update_answer_cycle[serial]);
          return 0;
        end
      end
    end

    // An answer with the outcome of an update to the page never leaves ahead of that update's own answer
    if (item.status != LOOKUP_RETRY && item.entry.own_serial >= 0) begin
      int own = item.entry.own_serial;
      if (!update_outcome.exists(own)) return 2;
      if (update_outcome[own] != UPDATE_RETRY && update_answer_cycle[own] > item.answered) begin
        why = $sformatf("answered %0s at cycle %0d, before the update of its page was answered %0s at cycle %0d",
                        item.status == LOOKUP_HIT ? "HIT" : "MISS", item.answered,
                        update_outcome[own] == UPDATE_APPLIED ? "APPLIED" :
                        update_outcome[own] == UPDATE_MISS ? "MISS" : "OVERFLOW", update_answer_cycle[own]);
        return 0;
      end
    end

    case (item.status)
      LOOKUP_RETRY: return 1;
      LOOKUP_MISS: begin
        if (item.entry.miss_allowed || any_gone) return 1;
        if (!all_known) return 2;
        why = "MISS while its resident segment had updates that were all applied";
        return 0;
      end
      LOOKUP_HIT: begin
        if (!item.entry.hit_allowed) begin
          why = "HIT for a segment that is not resident";
          return 0;
        end
        if (any_gone) begin
          why = "HIT although an update of its segment ended in OVERFLOW or MISS; RETRY or MISS expected";
          return 0;
        end
        if (item.entry.own_serial >= 0) begin
          if (!update_outcome.exists(item.entry.own_serial)) begin
            if (item.ppa == item.entry.own_ppa || item.ppa == item.entry.ppa) return 2;
          end else if (update_outcome[item.entry.own_serial] == UPDATE_APPLIED) begin
            if (item.ppa == item.entry.own_ppa) return all_known ? 1 : 2;
            if (item.ppa == item.entry.ppa) begin
              why = "HIT with the PPA from before an update to the page";
              return 0;
            end
          end else if (item.ppa == item.entry.ppa) begin
            return all_known ? 1 : 2;
          end
          why = $sformatf("HIT %08h, expected %08h or RETRY", item.ppa, item.entry.own_ppa);
          return 0;
        end
        if (item.ppa != item.entry.ppa) begin
          why = $sformatf("HIT %08h, expected %08h or RETRY", item.ppa, item.entry.ppa);
          return 0;
        end
        return all_known ? 1 : 2;
      end
      default: begin
        why = "undefined status";
        return 0;
      end
    endcase
  endfunction

  function automatic void judge_waiting_lookups();
    string why;
    for (int k = 0; k < lookup_window.size(); k++) begin
      int verdict = judge_window(lookup_window[k], why);
      if (verdict == 2) continue;
      if (verdict == 0)
        fail($sformatf("lookup %08h accepted at %0d during an update of its segment: %s", lookup_window[k].entry.lpa,
                       lookup_window[k].entry.accept, why));
      lookup_window.delete(k);
      k--;
    end
  endfunction

  function automatic void sample_lookup_response();
    lookup_expect_t entry;
    string reason;
    segment_state st;
    int bank;
    if (!lookup_rsp_valid) begin
      if (lookup_rsp_ppa != 0) fail_kind("idle PPA", "lookup_rsp_ppa is not 0 in a cycle without a HIT");
      if (core_rst_n && lookup_expect.size() > 0 && cycle > lookup_expect[0].accept + LOOKUP_LATENCY_MAX) begin
        fail($sformatf("no response to lookup %08h", lookup_expect[0].lpa));
        void'(lookup_expect.pop_front());
      end
      return;
    end
    if (lookup_expect.size() == 0) begin
      fail("lookup response with no request");
      return;
    end
    entry = lookup_expect.pop_front();
    if (trace) note($sformatf("lookup response %08h status %0d ppa %08h", entry.lpa, lookup_rsp_status, lookup_rsp_ppa));
    last_lookup_latency = cycle - entry.accept;
    if (last_lookup_latency > longest_lookup_latency) longest_lookup_latency = last_lookup_latency;
    if (last_lookup_latency < LOOKUP_LATENCY || last_lookup_latency > LOOKUP_LATENCY_MAX)
      fail_kind("lookup latency", $sformatf("lookup %08h answered after %0d cycles", entry.lpa, last_lookup_latency));
    count_lookups++;
    if (page_watch_on && entry.lpa == page_watch_lpa)
      page_answers.push_back('{accept: entry.accept, answer: cycle, status: lookup_rsp_status});
    st = state_of(segment_of(entry.lpa));
    bank = bank_of(segment_of(entry.lpa));
    reason = "while its segment is filling";
    if (watch_on && segment_of(entry.lpa) == watch_segment) watch_answers[lookup_rsp_status]++;

    // Take a lookup accepted at the edge that drives the fill status as accepted at either side of it
    if (entry.retry_for_fill && st.fill_done == entry.accept + 1 && st.fill_open == 0) begin
      entry.retry_for_fill = 0;
      entry.retry_required = 0;
      entry.retry_allowed = 1;
      entry.hit_allowed = st.possible;
      entry.miss_allowed = !st.possible;
      if (st.possible) entry.ppa = st.version[0].ppa_at(int'(entry.lpa[9:0]));
    end

    // Judge a lookup during an unanswered update once that update is answered
    if (entry.retry_for_update && !entry.retry_for_fill) begin
      if (lookup_rsp_status == LOOKUP_RETRY) count_retries++;
      if (lookup_rsp_status == LOOKUP_HIT) count_hits++;
      if (lookup_rsp_status != LOOKUP_HIT && lookup_rsp_ppa != 0) fail("lookup response with a nonzero PPA and no HIT");
      lookup_window.push_back('{entry: entry, status: lookup_rsp_status, ppa: lookup_rsp_ppa, answered: cycle});
      judge_waiting_lookups();
      return;
    end
    case (lookup_rsp_status)
      LOOKUP_RETRY: begin
        count_retries++;
        // A lookup still waiting at dispatch when the first fill beat of its segment is accepted may get RETRY
        if (!entry.retry_allowed && !(st.fill_start > entry.accept && st.fill_start <= entry.accept + 10))
          fail($sformatf("lookup %08h answered RETRY", entry.lpa));
        if (lookup_rsp_ppa != 0) fail("RETRY lookup response with a nonzero PPA");
        if (resend_lookups) lookup_queue.push_back('{lpa: entry.lpa, gap: 6});
      end
      LOOKUP_HIT: begin
        count_hits++;
        if (entry.retry_required)
          fail_kind({"lookup HIT ", reason}, $sformatf("lookup %08h answered HIT %08h; RETRY expected (%s)", entry.lpa,
                                                       lookup_rsp_ppa, reason));
        else if (!entry.hit_allowed) fail($sformatf("lookup %08h answered HIT for a segment that is not resident", entry.lpa));
        else if (lookup_rsp_ppa != entry.ppa)
          fail($sformatf("lookup %08h answered PPA %08h, expected %08h", entry.lpa, lookup_rsp_ppa, entry.ppa));
        if (st.possible && !st.certain && bank_evicting[bank] == 0 && entry.accept > bank_evict_done[bank] &&
            st.generation == entry.generation)
          st.certain = 1;
      end
      LOOKUP_MISS: begin
        if (entry.retry_required)
          fail_kind({"lookup MISS ", reason}, $sformatf("lookup %08h answered MISS; RETRY expected (%s)", entry.lpa,
                                                        reason));
        else if (!entry.miss_allowed)
          fail($sformatf("lookup %08h answered MISS, expected HIT %08h", entry.lpa, entry.ppa));
        if (lookup_rsp_ppa != 0) fail("MISS lookup response with a nonzero PPA");
        if (st.possible && !st.certain && st.generation == entry.generation) begin
          if (st.dirty()) fail($sformatf("segment %0h evicted while dirty", segment_of(entry.lpa)));
          st.forget();
          settle_bank(bank);
        end
      end
      default: fail($sformatf("lookup status %0d is not defined", lookup_rsp_status));
    endcase
  endfunction

  // Monitor

  function automatic void check_reset_outputs();
    if (lookup_req_ready || update_req_ready || fill_ready)
      fail("a ready output is 1 while the core is in reset");
    if (lookup_rsp_valid || update_rsp_valid || fill_done_valid || writeback_valid)
      fail("a valid output is 1 while the core is in reset");
  endfunction

  function automatic void check_stalls();
    foreach (update_outstanding[k])
      if (cycle - update_outstanding[k].accept > stall_limit) begin
        fail($sformatf("update %08h unanswered for %0d cycles", update_outstanding[k].lpa, stall_limit));
        update_outstanding[k].accept = cycle;
      end
    if (fill_records.size() > 0 && fill_records[0].beats == BEATS && cycle - fill_records[0].last_accept > stall_limit) begin
      fail($sformatf("no fill status for segment %0h", fill_records[0].segment));
      fill_records[0].last_accept = cycle;
    end
    foreach (writeback_pending[k])
      if (cycle - writeback_pending[k].done > WRITEBACK_MATCH_LIMIT) begin
        fail($sformatf("write-back of segment %0h matches no version of the segment", writeback_pending[k].segment));
        writeback_pending[k].done = cycle + 1000000;
      end
  endfunction

  // Judge no output before the first core reset has acted
  bit core_judged = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges == RESET_DRAIN) begin
        drop_core_state();
        core_judged = 1;
      end
    end else if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      core_release_edges = 1;
    end else if (core_release_edges > 0 && core_release_edges < 1000) begin
      core_release_edges++;
    end

    // Check the longest run of waits at dispatch
    if (core_rst_n && core_reset_edges == 0 && (core_release_edges == 0 || core_release_edges > RELEASE_LIMIT)) begin
      if (!lookup_req_ready) begin
        lookup_wait_run++;
        if (lookup_wait_run == 10) fail("lookup_req_ready low for more than nine cycles in a row");
      end else begin
        lookup_wait_run = 0;
      end
    end

    if (update_rsp_valid) update_rsp_busy_cycles++;
    if (!core_judged) begin
      lookup_taken = 0;
      update_taken = 0;
      fill_taken = 0;
    end else if (core_reset_edges >= RESET_DRAIN) begin
      check_reset_outputs();
      lookup_taken = 0;
      update_taken = 0;
      fill_taken = 0;
    end else begin
      sample_writeback();
      sample_update_response();
      sample_fill_done();
      sample_lookup_response();
      sample_fill_beat();
      sample_update_accept();
      sample_lookup_accept();
      if (core_rst_n) check_stalls();
    end

    if (core_release_edges == RELEASE_LIMIT && !(lookup_req_ready && update_req_ready && fill_ready))
      fail("ready outputs not all 1 sixteen cycles after the core reset");
  end

  // AHB slave around a fabric reset. From the fall of hresetn, ahb_hreadyout is 0 and no address phase is taken until
  // the slave has given its two-cycle ERROR response after the reset, which ends any data phase cut by the reset.
  bit fabric_watch = 0;
  bit fabric_down = 0;
  int fabric_release_edges = 0;
  realtime hresetn_fall_time = 0;
  bit bus_open = 0;
  bit bus_cut = 0;
  bit bus_write = 0;
  logic [11:0] bus_address = '0;
  logic [2:0] bus_size = '0;
  bit bus_error_first = 0;
  logic [31:0] scratch_model = '0;

  always @(negedge hresetn) begin
    hresetn_fall_time = $realtime;
    scratch_model = '0;
    if (fabric_watch) begin
      fabric_down = 1;
      fabric_release_edges = 0;
      bus_cut = bus_open;
      #(fabric_period * 0.02);
      if (ahb_hreadyout) fail_kind("hreadyout at a fabric reset", "ahb_hreadyout still 1 after hresetn fell");
    end
  end

  always @(posedge hclk) begin
    bit error_end;
    bit error_long;
    error_end = ahb_hreadyout && ahb_hresp && bus_error_first;
    error_long = !ahb_hreadyout && ahb_hresp && bus_error_first;
    bus_error_first = ahb_hresp && !ahb_hreadyout;
    if (fabric_watch) begin
      // Check that the first cycle of an ERROR response is a single cycle, with OKAY in every wait state before it
      if (error_long)
        fail_kind("long ERROR", "ahb_hresp high with ahb_hreadyout low at two hclk edges in a row");

      // Check the slave's ready through the reset and its ERROR response after it
      if (!hresetn && ahb_hreadyout) fail_kind("hreadyout in a fabric reset", "ahb_hreadyout is 1 while hresetn is low");
      if (fabric_down && hresetn) begin
        fabric_release_edges++;
        if (error_end) begin
          fabric_down = 0;
        end else if (fabric_release_edges > 8) begin
          fail_kind("ERROR after a fabric reset", "no two-cycle ERROR response within 8 hclk edges after hresetn rose");
          fabric_down = 0;
        end else if (ahb_hreadyout) begin
          fail_kind("hreadyout in a fabric reset", $sformatf("ahb_hreadyout is 1 at the hclk edge %0d after hresetn rose, before the ERROR response",
                                                            fabric_release_edges));
        end
      end

      // Judge the data phase that ends at this edge
      if (bus_open && ahb_hreadyout) begin
        if (bus_cut && !ahb_hresp) begin
          fail_kind("OKAY across a fabric reset", $sformatf("AHB %0s %03h in its data phase when hresetn fell answered OKAY",
                                                           bus_write ? "write" : "read", bus_address));
        end else if (!ahb_hresp && bus_size == 3'd2) begin
          if (bus_write && bus_address == REG_SCRATCH) scratch_model = ahb_hwdata;
          if (!bus_write && bus_address == REG_SCRATCH && ahb_hrdata != scratch_model)
            fail_kind("AHB read data", $sformatf("SCRATCH read answered OKAY with %08h, the register holds %08h", ahb_hrdata,
                                                 scratch_model));
          if (!bus_write && bus_address == REG_ID && ahb_hrdata != ID_VALUE)
            fail_kind("AHB read data", $sformatf("ID read answered OKAY with %08h", ahb_hrdata));
        end
        bus_open = 0;
        bus_cut = 0;
      end

      // Take the address phase
      if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
        if (!hresetn || fabric_down)
          fail_kind("transfer in a fabric reset", $sformatf("AHB address phase to %03h taken %0s", ahb_haddr,
                                                            hresetn ? "before the ERROR response that ends a fabric reset" :
                                                            "while hresetn is low"));
        bus_open = 1;
        bus_address = ahb_haddr;
        bus_write = ahb_hwrite;
        bus_size = ahb_hsize;
      end
    end
  end

  // Lookup requester

  always @(negedge core_clk) begin
    if (lookup_req_valid && lookup_taken) lookup_req_valid = 1'b0;
    lookup_taken = 0;
    if (!lookup_req_valid && lookup_queue.size() > 0) begin
      if (lookup_queue[0].gap > 0) begin
        lookup_queue[0].gap = lookup_queue[0].gap - 1;
      end else begin
        lookup_req_lpa = lookup_queue[0].lpa;
        lookup_req_valid = 1'b1;
        void'(lookup_queue.pop_front());
      end
    end
  end

  // Update requester

  // The requester keeps one unanswered update per page and sends a retried update again before any newer one

  function automatic void update_release(logic [31:0] lpa, logic [3:0] id);
    lpa_busy[lpa] = 0;
    id_busy[id] = 0;
  endfunction

  // Put a retried update ahead of the newer updates to its page only
  function automatic void update_requeue(update_record_t record);
    int position = update_queue.size();
    for (int k = update_queue.size() - 1; k >= 0; k--) if (update_queue[k].lpa == record.lpa) position = k;
    update_queue.insert(position, '{lpa: record.lpa, ppa: record.ppa, gap: retry_gap, sequence_number: record.sequence_number});
  endfunction

  function automatic int pick_update();
    for (int k = 0; k < update_queue.size(); k++) begin
      bit blocked = lpa_busy.exists(update_queue[k].lpa) && lpa_busy[update_queue[k].lpa];

      // Hold updates to a segment from its DRAM read until its first fill beat is taken
      if (fill_busy && fill_beat == 0 && segment_of(update_queue[k].lpa) == fill_current) blocked = 1;
      for (int j = 0; j < k; j++) if (update_queue[j].lpa == update_queue[k].lpa) blocked = 1;
      if (!blocked) return k;
    end
    return -1;
  endfunction

  function automatic int free_id();
    for (int k = 0; k < 16; k++) begin
      int id = (next_id + k) % 16;
      if (!id_busy[id]) return id;
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    int pick;
    int id;
    if (update_req_valid && update_taken) update_req_valid = 1'b0;
    update_taken = 0;
    if (!update_req_valid) begin
      pick = pick_update();
      id = free_id();
      if (pick >= 0 && update_queue[pick].gap > 0) begin
        update_queue[pick].gap = update_queue[pick].gap - 1;
      end else if (pick >= 0 && id >= 0) begin
        update_req_lpa = update_queue[pick].lpa;
        update_req_ppa = update_queue[pick].ppa;
        update_req_id = 4'(id);
        update_presented_sequence = update_queue[pick].sequence_number;
        update_req_valid = 1'b1;
        lpa_busy[update_queue[pick].lpa] = 1;
        id_busy[id] = 1;
        next_id = (id + 1) % 16;
        update_queue.delete(pick);
      end
    end
  end

  // Fill requester

  // Read DRAM only after every update and write-back of the segment has been answered
  function automatic bit fill_may_start(int unsigned segment);
    segment_state st = state_of(segment);
    if (st.outstanding > 0) return 0;
    if (update_req_valid && segment_of(update_req_lpa) == segment) return 0;
    if (writeback_active && writeback_segment == segment) return 0;
    if (writeback_pending_for(segment)) return 0;
    foreach (update_queue[k]) if (segment_of(update_queue[k].lpa) == segment) return 0;
    return 1;
  endfunction

  // Leave a cycle without a beat between two beats of a segment now and then
  int fill_gap_percent = 0;

  always @(negedge core_clk) begin
    bit pause;
    pause = 0;
    if (fill_valid && fill_taken) begin
      fill_beat++;
      pause = fill_gap_percent > 0 && rng.chance(fill_gap_percent);
      if (fill_beat == BEATS) begin
        fill_valid = 1'b0;
        fill_busy = 0;
      end
    end
    fill_taken = 0;
    if (fill_abort) begin
      fill_valid = 1'b0;
      fill_busy = 0;
      fill_abort = 0;
    end
    if (!fill_busy && fill_queue.size() > 0 && core_rst_n) begin
      if (fill_queue[0].gap > 0) begin
        fill_queue[0].gap = fill_queue[0].gap - 1;
      end else if (fill_queue[0].force_start || fill_may_start(fill_queue[0].segment)) begin
        fill_current = fill_queue[0].segment;
        fill_raw = dram.read(fill_current).copy();
        fill_beat = 0;
        fill_busy = 1;
        void'(fill_queue.pop_front());
      end
    end
    if (fill_busy && pause) begin
      fill_valid = 1'b0;
    end else if (fill_busy) begin
      fill_valid = 1'b1;
      fill_first = (fill_beat == 0);
      fill_segment = fill_current[21:0];
      for (int lane = 0; lane < 8; lane++) fill_data[32*lane +: 32] = fill_raw.entry[8*fill_beat + lane];
    end
  end

  // Write-back receiver ready

  typedef enum {READY_ALWAYS, READY_LOW, READY_RANDOM, READY_ALTERNATE, READY_BURSTS} ready_mode_t;
  ready_mode_t writeback_mode = READY_ALWAYS;
  int writeback_percent = 50;
  int ready_phase = 0;

  always @(negedge core_clk) begin
    ready_phase++;
    case (writeback_mode)
      READY_ALWAYS: writeback_ready = 1'b1;
      READY_LOW: writeback_ready = 1'b0;
      READY_RANDOM: writeback_ready = rng.chance(writeback_percent);
      READY_ALTERNATE: writeback_ready = ready_phase[0];
      READY_BURSTS: writeback_ready = (ready_phase % 24) < 6;
    endcase
  end

  // AHB-Lite master

  int last_ahb_wait = 0;
  bit ahb_master_reset = 1;
  realtime ahb_accept_time = 0;
  realtime ahb_done_time = 0;
  event ahb_address_taken;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output bit aborted);
    int waited = 0;
    bit error_first = 0;
    read_data = '0;
    error = 0;
    aborted = 0;

    // Address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'(rng.range(0, 7));
    ahb_hprot = 4'(rng.range(0, 15));
    do begin
      @(posedge hclk);
      if (!hresetn && ahb_master_reset) begin
        aborted = 1;
        @(negedge hclk);
        ahb_idle();
        return;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("AHB address phase to %03h held for 200 cycles", address));
        ahb_idle();
        aborted = 1;
        return;
      end
    end while (!ahb_hready);
    ahb_accept_time = $realtime;
    -> ahb_address_taken;

    // Data phase
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write ? write_data : 32'hDEADBEEF;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn && ahb_master_reset) begin
        aborted = 1;
        return;
      end
      if (ahb_hreadyout) break;
      error_first = ahb_hresp;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AHB transfer to %03h not answered in 200 cycles", address));
        aborted = 1;
        return;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    ahb_done_time = $realtime;
    last_ahb_wait = waited;
    if (trace) note($sformatf("AHB %s %03h data %08h %s at %0t", write ? "write" : "read", address,
                              write ? write_data : read_data, error ? "ERROR" : "OKAY", $time));
    if (error && !error_first) fail($sformatf("AHB ERROR to %03h is not a two-cycle response", address));
  endtask

  // Two word transfers with the second address phase in the first data phase
  task automatic ahb_pair(input bit write1, input logic [11:0] address1, input logic [31:0] data1,
                          input bit write2, input logic [11:0] address2, input logic [31:0] data2,
                          output logic [31:0] read1, output logic [31:0] read2);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address1;
    ahb_hwrite = write1;
    ahb_hsize = 3'd2;
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    ahb_haddr = address2;
    ahb_hwrite = write2;
    ahb_hwdata = write1 ? data1 : 32'hDEADBEEF;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > 200) begin
        fail("AHB pair not answered in 200 cycles");
        ahb_idle();
        return;
      end
    end while (!ahb_hready);
    read1 = ahb_hrdata;
    if (ahb_hresp) fail($sformatf("AHB %03h in a pair answered ERROR", address1));
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write2 ? data2 : 32'hDEADBEEF;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > 200) begin
        fail("AHB pair not answered in 200 cycles");
        return;
      end
    end while (!ahb_hready);
    read2 = ahb_hrdata;
    if (ahb_hresp) fail($sformatf("AHB %03h in a pair answered ERROR", address2));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(0, address, '0, 3'd2, data, error, aborted);
    if (error) fail($sformatf("register read of %03h answered ERROR", address));
    if (aborted) fail($sformatf("register read of %03h cut by reset", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    bit aborted;
    logic [31:0] unused;
    ahb_transfer(1, address, data, 3'd2, unused, error, aborted);
    if (error) fail($sformatf("register write of %03h answered ERROR", address));
    if (aborted) fail($sformatf("register write of %03h cut by reset", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %s reads %08h, expected %08h", name, data & mask, expected & mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string why);
    bit error;
    bit aborted;
    logic [31:0] data;
    ahb_transfer(write, address, 32'h1234_5678, size, data, error, aborted);
    if (!error) fail($sformatf("AHB %s %03h size %0d: OKAY, ERROR expected (%s)", write ? "write" : "read", address, size, why));
  endtask

  task automatic check_counters(input string where);
    note($sformatf("check counters %s: lookups %0d hits %0d retries %0d updates %0d fills %0d writebacks %0d",
                   where, count_lookups, count_hits, count_retries, count_updates, count_fills, count_writebacks));
    reg_expect(REG_LOOKUPS, count_lookups, '1, "LOOKUPS");
    reg_expect(REG_HITS, count_hits, '1, "HITS");
    reg_expect(REG_RETRIES, count_retries, '1, "RETRIES");
    reg_expect(REG_UPDATES, count_updates, '1, "UPDATES");
    reg_expect(REG_FILLS, count_fills, '1, "FILLS");
    reg_expect(REG_WRITEBACKS, count_writebacks, '1, "WRITEBACKS");
  endtask

  task automatic clear_counters();
    reg_write(REG_COUNTER_CLEAR, 32'd1);
    count_lookups = 0;
    count_hits = 0;
    count_retries = 0;
    count_updates = 0;
    count_fills = 0;
    count_writebacks = 0;
  endtask

  // Stimulus helpers

  int unsigned tag_base = 0;

  function automatic int unsigned segment_for(int bank, int index);
    return ((tag_base + 32'(index)) << 3) | 32'(bank);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic lookup(input logic [31:0] lpa, input int gap = 0);
    lookup_queue.push_back('{lpa: lpa, gap: gap});
  endtask

  task automatic update(input logic [31:0] lpa, input logic [31:0] ppa, input int gap = 0);
    if (!lpa_issued.exists(lpa)) lpa_issued[lpa] = 0;
    update_queue.push_back('{lpa: lpa, ppa: ppa, gap: gap, sequence_number: lpa_issued[lpa]});
    lpa_issued[lpa]++;
  endtask

  task automatic fill(input int unsigned segment, input int gap = 0, input bit force_start = 0);
    fill_queue.push_back('{segment: segment, gap: gap, force_start: force_start});
  endtask

  task automatic fill_pattern(input int unsigned segment, input raw_segment raw);
    dram.set(segment, raw);
    fill(segment);
  endtask

  task automatic fill_file(input int unsigned segment, input string file);
    raw_segment raw = new();
    logic [31:0] entries[ENTRIES];
    $readmemh(file, entries);
    raw.entry = entries;
    fill_pattern(segment, raw);
  endtask

  function automatic bit core_quiet(bit with_writeback);
    if (lookup_queue.size() > 0 || lookup_req_valid || lookup_expect.size() > 0) return 0;
    if (update_queue.size() > 0 || update_req_valid || update_outstanding.size() > 0) return 0;
    if (fill_queue.size() > 0 || fill_busy || fill_records.size() > 0) return 0;
    if (with_writeback && (writeback_active || writeback_valid || writeback_pending.size() > 0)) return 0;
    return 1;
  endfunction

  task automatic wait_quiet(input int limit, input bit with_writeback = 1);
    int waited = 0;
    while (!core_quiet(with_writeback)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles (lookups %0d, updates %0d+%0d, fills %0d+%0d)",
                       limit, lookup_expect.size(), update_queue.size(), update_outstanding.size(),
                       fill_queue.size(), fill_records.size()));
        finish_run_failed();
      end
    end
    cycles(2);
  endtask

  task automatic wait_update_queue(input int depth);
    while (update_queue.size() > depth) @(posedge core_clk);
  endtask

  function automatic logic [31:0] page_of(int unsigned segment, int offset);
    segment_state st = state_of(segment);
    return st.current().ppa_at(offset);
  endfunction

  // Choose an update that exercises one rule of the update rule
  function automatic void choose_update(int unsigned segment, int rule, output logic [31:0] lpa, output logic [31:0] ppa);
    segment_state st = state_of(segment);
    extent_list list;
    int k;
    int offset;
    extent_t e;
    if (!st.possible) begin
      offset = rng.range(0, ENTRIES - 1);
      lpa = make_lpa(segment, offset);
      ppa = rng.next();
      return;
    end
    list = st.current();
    k = rng.range(0, list.count() - 1);
    e = list.item[k];
    offset = int'(e.start) + rng.range(0, int'(e.length) - 1);
    ppa = rng.next();
    case (rule)
      1: ppa = e.ppa + 32'(offset - int'(e.start));
      2: if (k > 0) begin
           offset = int'(e.start);
           ppa = list.item[k-1].ppa + 32'(list.item[k-1].length);
         end
      3: if (k < list.count() - 1) begin
           offset = int'(e.start) + int'(e.length) - 1;
           ppa = list.item[k+1].ppa - 32'd1;
         end
      default: ;
    endcase
    lpa = make_lpa(segment, offset);
  endfunction

  // Dirty a segment without changing its extent count
  task automatic make_dirty(input int unsigned segment);
    extent_list list;
    if (!state_of(segment).possible) return;
    list = state_of(segment).current();
    for (int k = 1; k < list.count(); k++) begin
      if (list.item[k].length >= 2) begin
        update(make_lpa(segment, int'(list.item[k].start)), list.item[k-1].ppa + 32'(list.item[k-1].length));
        return;
      end
    end
    fail($sformatf("segment %0h has no extent to extend", segment));
  endtask

  // Segment whose first sixteen entries are runs of one, so that its first groups close on beats 1 and 2
  function automatic raw_segment make_early_groups();
    bit starts[ENTRIES];
    foreach (starts[i]) starts[i] = (i <= 16);
    return pattern_from_starts(rng, starts);
  endfunction

  // Segment whose first 64 entries each start an extent, so that its first seven groups close on beats 1 to 7
  function automatic raw_segment make_leading_groups();
    bit starts[ENTRIES];
    foreach (starts[i]) starts[i] = (i < MAX_EXTENTS);
    return pattern_from_starts(rng, starts);
  endfunction

  // Segment of 65 extents whose last extent starts in the last beat, so that the encoder finds it incompressible only
  // at its end
  function automatic raw_segment make_late_excess();
    bit starts[ENTRIES];
    int placed = 2;
    foreach (starts[i]) starts[i] = 0;
    starts[0] = 1;
    starts[ENTRIES - 4] = 1;
    while (placed < MAX_EXTENTS + 1) begin
      int position = rng.range(1, ENTRIES - 9);
      if (!starts[position]) begin
        starts[position] = 1;
        placed++;
      end
    end
    return pattern_from_starts(rng, starts);
  endfunction

  // Segment of 64 extents whose second extent is one page long, so that an update can delete it and rewrite every group
  function automatic raw_segment make_short_second();
    bit starts[ENTRIES];
    int placed = 3;
    foreach (starts[i]) starts[i] = (i < 3);
    while (placed < MAX_EXTENTS) begin
      int position = rng.range(3, ENTRIES - 1);
      if (!starts[position]) begin
        starts[position] = 1;
        placed++;
      end
    end
    return pattern_from_starts(rng, starts);
  endfunction

  task automatic watch_start(input int unsigned segment);
    watch_segment = segment;
    watch_answers = '{default: 0};
    watch_on = 1;
  endtask

  // Overflow a dirty 63-extent segment with the write-back held, and check its lookups before and after
  task automatic overflow_dirty(input int unsigned segment);
    segment_state st = state_of(segment);
    extent_list list;
    int split = -1;
    int writebacks_before;
    logic [31:0] lpa;

    // Dirty it without changing its extent count
    make_dirty(segment);
    wait_quiet(500);
    list = st.current();
    for (int k = 0; k < list.count() && split < 0; k++) if (list.item[k].length >= 3) split = k;
    if (!st.dirty() || list.count() != MAX_EXTENTS - 1 || split < 0) begin
      fail($sformatf("segment %0h is not a dirty 63-extent segment with an extent to split", segment));
      return;
    end

    // Split one extent into three while writeback_ready is low
    writebacks_before = writebacks_of.exists(segment) ? writebacks_of[segment] : 0;
    writeback_mode = READY_LOW;
    lpa = make_lpa(segment, int'(list.item[split].start) + 1);
    update(lpa, list.item[split].ppa + 32'h0080_0000);
    while (st.outstanding == 0) @(posedge core_clk);
    cycles(2);
    watch_start(segment);
    for (int k = 0; k < 6; k++) lookup(make_lpa(segment, rng.range(0, ENTRIES - 1)), 3);
    while (lookup_queue.size() > 0 || lookup_req_valid || lookup_expect.size() > 0) @(posedge core_clk);
    cycles(40);
    if (st.outstanding == 0) fail($sformatf("update %08h answered while its write-back was held", lpa));
    if (watch_answers[LOOKUP_RETRY] != 6)
      fail($sformatf("segment %0h under eviction: %0d of 6 lookups answered RETRY", segment, watch_answers[LOOKUP_RETRY]));

    // Flush everything during the eviction, and release the write-back
    flush_request(1, 0);
    writeback_mode = READY_ALWAYS;
    flush_wait(2000);
    wait_quiet(1000);
    if (!last_update_status.exists(lpa) || last_update_status[lpa] != UPDATE_OVERFLOW)
      fail($sformatf("update %08h of a 63-extent segment not answered OVERFLOW", lpa));
    if (!writebacks_of.exists(segment) || writebacks_of[segment] != writebacks_before + 1)
      fail($sformatf("dirty segment %0h not written back once on OVERFLOW", segment));

    // Look the evicted segment up
    watch_start(segment);
    for (int k = 0; k < 4; k++) lookup(make_lpa(segment, rng.range(0, ENTRIES - 1)));
    wait_quiet(200);
    if (watch_answers[LOOKUP_MISS] != 4)
      fail($sformatf("segment %0h after its eviction: %0d of 4 lookups answered MISS", segment, watch_answers[LOOKUP_MISS]));
    watch_on = 0;
  endtask

  // Update U of a page that is not resident, sent right behind other updates of its bank, while rule-1 updates of every
  // bank's resident segment keep the update port busy and updates of a segment filling in bank 7 are answered RETRY at
  // once. With a burst, the port first drains and then takes rule-1 updates of the other banks, timed by the gap so
  // that their answers reach the response arbiter together with those of U's bank. A lookup of U's page is sent in
  // every cycle from U on.
  task automatic lookup_behind_update(input int bank, input int round, input int ahead, input bit ahead_absent,
                                     input int filling_pages, input int delay, input int burst, input int gap);
    int unsigned filling = segment_for(7, 70 + round);
    int unsigned absent = segment_for(bank, 80 + round);
    logic [31:0] target = make_lpa(absent, 100 + 37 * round);
    logic [31:0] lpa;
    logic [31:0] ppa;
    longint accept = -1;
    longint answer = -1;
    longint busy_start = 0;
    longint busy = 0;
    longint first_outcome = -1;
    int next_bank = 0;
    int retries = 0;
    int early = 0;
    int burst_at = -1;
    bit placed = 0;

    // Open a fill in bank 7 and send updates of its segment. It is incompressible, so that the bank keeps its slots.
    dram.set(filling, make_pattern(rng, 90));
    fill_gap_percent = 50;
    fill(filling);
    while (!(fill_records.size() > 0 && fill_records[fill_records.size() - 1].segment == filling)) @(posedge core_clk);
    for (int k = 0; k < filling_pages; k++) update(make_lpa(filling, 200 + k), rng.next());
    page_answers.delete();
    page_watch_lpa = target;
    page_watch_on = 1;

    for (int t = 0; t < 800; t++) begin
      @(posedge core_clk);

      // Rule-1 updates at the port's rate, none to U's bank from shortly before U
      if (update_queue.size() < 6 && answer < 0 && (burst == 0 || t < delay || accept >= 0)) begin
        if (next_bank == bank && t >= delay - 20) next_bank = (next_bank + 1) % 8;
        choose_update(segment_for(next_bank, 0), 1, lpa, ppa);
        update(lpa, ppa);
        next_bank = (next_bank + 1) % 8;
      end

      // Burst of the other banks once the port has drained
      if (burst > 0 && burst_at < 0 && t >= delay && update_queue.size() == 0 &&
          update_outstanding.size() <= filling_pages) begin
        for (int k = 0; k < burst; k++) begin
          choose_update(segment_for((bank + 1 + k % 7) % 8, 0), 1, lpa, ppa);
          update(lpa, ppa);
        end
        burst_at = t;
      end

      // U behind the updates of its bank
      if (!placed && (burst == 0 ? t >= delay && bank_update_count[bank] == 0 : burst_at >= 0 && t >= burst_at + gap)) begin
        for (int k = 0; k < ahead; k++) begin
          if (ahead_absent) begin
            update(make_lpa(segment_for(bank, 90 + k), 100 + 37 * round), rng.next());
          end else begin
            choose_update(segment_for(bank, 0), 1, lpa, ppa);
            update(lpa, ppa);
          end
        end
        update(target, rng.next());
        placed = 1;
      end

      // Follow U and look its page up in every cycle
      if (accept < 0 && update_accept_of.exists(target)) begin
        accept = update_accept_of[target];
        busy_start = update_rsp_busy_cycles;
      end
      if (accept >= 0 && answer < 0 && update_answer_of.exists(target)) begin
        answer = update_answer_of[target];
        busy = update_rsp_busy_cycles - busy_start;
      end
      if (placed && (answer < 0 || cycle < answer + 24) && lookup_queue.size() < 2) lookup(target);
      if (answer >= 0 && cycle > answer + 24) break;
    end
    wait_quiet(3000);
    fill_gap_percent = 0;
    page_watch_on = 0;

    // Check every lookup of the page against U's answer
    if (answer < 0) begin
      fail($sformatf("update %08h not answered", target));
      return;
    end
    foreach (page_answers[k]) begin
      if (page_answers[k].accept < accept) continue;
      if (page_answers[k].status == LOOKUP_RETRY) begin
        retries++;
      end else begin
        if (first_outcome < 0) first_outcome = page_answers[k].answer;
        if (page_answers[k].answer < answer) begin
          early++;
          if (early == 1)
            fail($sformatf("lookup of %08h accepted at %0d answered status %0d at %0d, before update %08h (accepted at %0d) was answered status %0d at %0d",
                           target, page_answers[k].accept, page_answers[k].status, page_answers[k].answer, target,
                           accept, update_answer_status_of[target], answer));
        end
      end
    end
    note($sformatf("collisions: bank %0d, U accepted at %0d and answered %0d at %0d, response port busy in %0d of %0d cycles; %0d lookups of its page RETRY, first other answer %0d cycles after U, %0d too early",
                   bank, accept, update_answer_status_of[target], answer, busy, answer - accept, retries, first_outcome - accept,
                   early));
    if (update_retry_count.exists(target)) fail($sformatf("update %08h answered RETRY with its bank queue free", target));
  endtask

  // Queue an update of a segment that is not resident behind the OVERFLOW of a dirty segment of its bank, whose eviction
  // waits for writeback_ready, and accept the first fill beat of the segment. Releasing the write-back while the fill
  // is open brings the update to the head of its queue during the fill, and releasing it after the fill status brings
  // it there once the segment is resident.
  task automatic update_queued_over_fill(input int unsigned blocker, input int unsigned filled, input bit after_fill);
    segment_state blocked = state_of(blocker);
    segment_state target = state_of(filled);
    extent_list list;
    int split = -1;
    logic [31:0] lpa = make_lpa(filled, 77);
    logic [31:0] overflow_lpa;
    longint accept;
    longint fill_status;
    longint answered;
    logic [1:0] status;
    int waited = 0;

    // Dirty a 63-extent segment and overflow it with the write-back held
    fill_pattern(blocker, make_pattern(rng, MAX_EXTENTS - 1));
    wait_quiet(1000);
    make_dirty(blocker);
    wait_quiet(500);
    list = blocked.current();
    for (int k = 0; k < list.count() && split < 0; k++) if (list.item[k].length >= 3) split = k;
    if (split < 0) begin
      fail($sformatf("segment %0h has no extent to split", blocker));
      return;
    end
    writeback_mode = READY_LOW;
    overflow_lpa = make_lpa(blocker, int'(list.item[split].start) + 1);
    update(overflow_lpa, ~list.ppa_at(int'(list.item[split].start) + 1));
    while (blocked.outstanding == 0) @(posedge core_clk);

    // Queue the update behind it, then start the fill
    dram.set(filled, make_pattern(rng, 16));
    update(lpa, 32'h6666_0000 + 32'(after_fill));
    while (!update_accept_of.exists(lpa)) @(posedge core_clk);
    accept = update_accept_of[lpa];
    cycles(4);
    fill(filled, 0, 1);
    while (!(fill_records.size() > 0 && fill_records[fill_records.size() - 1].segment == filled)) @(posedge core_clk);

    // Release the write-back during the fill or after its status
    if (!after_fill) begin
      while (fill_records.size() > 0 && fill_records[fill_records.size() - 1].beats < 16) @(posedge core_clk);
    end else begin
      while (target.fill_done < accept) @(posedge core_clk);
      cycles(8);
    end
    note($sformatf("collisions: write-back released at %0d", cycle));
    writeback_mode = READY_ALWAYS;

    // Take the first answer of the queued update
    while (!(update_answer_of.exists(lpa) && update_answer_of[lpa] > accept)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("update %08h not answered", lpa));
        return;
      end
    end
    answered = update_answer_of[lpa];
    status = update_answer_status_of[lpa];
    wait_quiet(3000);
    fill_status = target.fill_done;
    note($sformatf("collisions: update %08h accepted at %0d, first answer %0d at %0d, fill status at %0d", lpa, accept,
                   status, answered, fill_status));
    if (!last_update_status.exists(overflow_lpa) || last_update_status[overflow_lpa] != UPDATE_OVERFLOW)
      fail($sformatf("update %08h of a 63-extent segment not answered OVERFLOW", overflow_lpa));

    // Check the outcome of each timing
    if (!after_fill) begin
      if (answered > fill_status)
        fail($sformatf("update %08h not answered before the fill status, although its queue head was free at beat 16", lpa));
      else if (status != UPDATE_RETRY)
        fail($sformatf("update %08h reached its queue head while the fill of its segment was open: answered %0d, RETRY expected",
                       lpa, status));
    end else if (status != UPDATE_APPLIED) begin
      fail($sformatf("update %08h reached its queue head after the fill of its segment was CACHED: answered %0d, APPLIED expected",
                     lpa, status));
    end
    lookup(lpa);
    lookup_pages(filled, 16);
    wait_quiet(500);
  endtask

  // Fill two segments of one bank with the second's first beat right after the first's last beat. The second segment's
  // first group of eight extents closes within its first beats, while the first segment's fill is still ending.
  task automatic back_to_back_fills(input int unsigned first, input int first_extents, input int unsigned second,
                                    input int second_extents, input int early_entries);
    bit starts[ENTRIES];
    int placed = 1;
    foreach (starts[i]) starts[i] = 0;
    starts[0] = 1;
    while (placed < 8) begin
      int position = rng.range(1, early_entries - 1);
      if (!starts[position]) begin
        starts[position] = 1;
        placed++;
      end
    end
    while (placed < second_extents) begin
      int position = rng.range(early_entries, ENTRIES - 1);
      if (!starts[position]) begin
        starts[position] = 1;
        placed++;
      end
    end
    dram.set(first, make_pattern(rng, first_extents));
    dram.set(second, pattern_from_starts(rng, starts));
    fill_spans.delete();
    fill(first);
    fill(second);
    wait_quiet(2000);
    if (fill_spans.size() != 2) begin
      fail($sformatf("back-to-back fills of segments %0h and %0h: %0d complete", first, second, fill_spans.size()));
      return;
    end
    note($sformatf("fill_limits: segment %0h (%0d extents) beats %0d to %0d, segment %0h (%0d extents) beats %0d to %0d",
                   first, first_extents, fill_spans[0].first_accept, fill_spans[0].last_accept, second, second_extents,
                   fill_spans[1].first_accept, fill_spans[1].last_accept));
    if (fill_spans[1].first_accept != fill_spans[0].last_accept + 1)
      fail($sformatf("segment %0h: first beat not taken in the cycle after the last beat of segment %0h", second, first));
    foreach (fill_spans[k])
      if (fill_spans[k].last_accept - fill_spans[k].first_accept + 1 != BEATS)
        fail($sformatf("segment %0h of a bank with victims ready accepted in %0d cycles, 128 expected", fill_spans[k].segment,
                       fill_spans[k].last_accept - fill_spans[k].first_accept + 1));
    lookup_pages(first, 8);
    lookup_pages(second, 8);
    wait_quiet(500);
  endtask

  function automatic int unsigned random_resident(int bank);
    int unsigned choice[$];
    foreach (state[s]) if (state[s].possible && (bank < 0 || bank_of(s) == bank)) choice.push_back(s);
    if (choice.size() == 0) return 32'hFFFFFFFF;
    return choice[rng.range(0, choice.size() - 1)];
  endfunction

  // Resolve which segments of a bank were evicted by looking one page of each up
  task automatic probe_bank(input int bank);
    foreach (state[s]) if (bank_of(s) == bank && state[s].possible && !state[s].certain) lookup(make_lpa(s, rng.range(0, 1023)));
    wait_quiet(2000, 0);
  endtask

  // Look up a spread of pages of one segment
  task automatic lookup_pages(input int unsigned segment, input int count);
    segment_state st = state_of(segment);
    if (st.possible) begin
      extent_list list = st.current();
      for (int k = 0; k < list.count() && k < count; k++) begin
        lookup(make_lpa(segment, int'(list.item[k].start)));
        lookup(make_lpa(segment, int'(list.item[k].start) + int'(list.item[k].length) - 1));
      end
    end
    for (int k = 0; k < 4; k++) lookup(make_lpa(segment, rng.range(0, 1023)));
  endtask

  // Flush through FLUSH and check what it must write back
  task automatic flush_request(input bit all, input int unsigned segment);
    foreach (state[s])
      if (state[s].possible && state[s].dirty() && (all || s == segment))
        flush_expect.push_back('{segment: s, version_id: state[s].version_id[state[s].version_id.size() - 1]});
    reg_write(REG_FLUSH, {1'b1, all, 8'd0, segment[21:0]});
  endtask

  task automatic flush_wait(input int limit);
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
      if (polls * 8 > limit) begin
        fail("FLUSH BUSY does not fall");
        break;
      end
    end while (data[31]);
    cycles(4);
    foreach (flush_expect[k]) begin
      segment_state st = state_of(flush_expect[k].segment);
      if (st.possible && st.version_id[0] < flush_expect[k].version_id)
        fail($sformatf("flush ended but segment %0h was not written back", flush_expect[k].segment));
    end
    flush_expect.delete();
  endtask

  // Flush everything, check state and counters, and end the run
  task automatic finish_run();
    writeback_mode = READY_ALWAYS;
    wait_quiet(20000);
    flush_request(1, 0);
    flush_wait(20000);
    wait_quiet(20000);

    // Look every resident segment up once more after the flush
    foreach (state[s]) if (state[s].possible) lookup(make_lpa(s, rng.range(0, 1023)));
    wait_quiet(4000);
    foreach (state[s])
      if (state[s].possible && state[s].dirty()) fail($sformatf("segment %0h still dirty after flushing all", s));
    if (lookup_window.size() > 0) fail("lookups answered during updates were never decided");
    check_counters("at the end");
    note($sformatf("run %s: %0d cycles, %0d lookups, %0d updates, %0d fills, %0d write-backs", test_name, cycle,
                   lookup_accepts, update_accepts, count_fills, count_writebacks));
    report_kinds();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic finish_run_failed();
    report_kinds();
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Place of the last transfer of a master that is not reset against the last fall of hresetn
  typedef enum {ENDED_BEFORE, CUT_BY_RESET, SERVED_AFTER} reset_side_t;

  function automatic reset_side_t reset_side(realtime accept, realtime done);
    if (done < hresetn_fall_time) return ENDED_BEFORE;
    if (accept < hresetn_fall_time) return CUT_BY_RESET;
    return SERVED_AFTER;
  endfunction

  // Read LOOKUPS and assert core_rst_n a given time after its address phase is taken. The core answers about six
  // nanoseconds after that edge, and the fabric takes the read data two to three hclk edges after the answer, so the
  // steps put the reset one to three core cycles after the answer among others. The read must return the count held
  // when the core answered, or ERROR.
  task automatic read_across_core_reset(input real delay_ns);
    logic [31:0] held;
    logic [31:0] data;
    bit error;
    bit aborted;
    wait_core_ready();
    for (int k = 0; k < 5; k++) lookup(make_lpa(segment_for(k, 3), 17 * k));
    wait_quiet(200);
    held = count_lookups;
    fork
      ahb_transfer(0, REG_LOOKUPS, '0, 3'd2, data, error, aborted);
      begin
        @(ahb_address_taken);
        #(delay_ns);
        core_rst_n = 1'b0;
        #(minimum_reset_ns());
        core_rst_n = 1'b1;
      end
    join
    if (trace) note($sformatf("reset_core: reset %0.2f ns after the address phase, LOOKUPS read %s %08h", delay_ns,
                              error ? "ERROR" : "OKAY", data));
    if (aborted) fail("LOOKUPS read cut by a core reset did not end");
    else if (!error && data != held)
      fail_kind("read data in a core reset",
                $sformatf("LOOKUPS read with a core reset %0.2f ns after its address phase answered OKAY with %08h, the counter held %08h",
                          delay_ns, data, held));
    wait_core_ready();
  endtask

  // Single transfers of a master that is not reset: a SCRATCH read, a SCRATCH write and read, an ID read, a LOOKUPS read
  // and a SCRATCH read, with hresetn falling a fraction of a cycle after the given hclk edge
  task automatic transfers_across_fabric_reset(input int fall_edge, input real fraction);
    logic [11:0] address[6] = '{REG_SCRATCH, REG_SCRATCH, REG_SCRATCH, REG_ID, REG_LOOKUPS, REG_SCRATCH};
    bit write[6] = '{0, 1, 0, 0, 0, 0};
    logic [31:0] data[6];
    bit error[6];
    realtime accept[6];
    realtime done[6];
    reset_side_t side;
    logic [31:0] written = 32'h5A5A_0000 + 32'(fall_edge);
    logic [31:0] held;
    logic [31:0] expected;
    bit reset_taken = 0;
    bit aborted;
    string outcome = "";

    reg_write(REG_SCRATCH, 32'hC83D_2AAC);
    held = 32'hC83D_2AAC;
    ahb_master_reset = 0;
    fork
      for (int k = 0; k < 6; k++) begin
        ahb_transfer(write[k], address[k], written, 3'd2, data[k], error[k], aborted);
        accept[k] = ahb_accept_time;
        done[k] = ahb_done_time;
      end
      begin
        repeat (fall_edge) @(posedge hclk);
        #(fabric_period * fraction);
        hresetn = 1'b0;
        #(minimum_reset_ns());
        hresetn = 1'b1;
      end
    join
    ahb_master_reset = 1;

    // Judge each transfer by where hresetn fell
    for (int k = 0; k < 6; k++) begin
      string name = $sformatf("%0s %0s", address[k] == REG_ID ? "ID" : address[k] == REG_LOOKUPS ? "LOOKUPS" : "SCRATCH",
                              write[k] ? "write" : "read");
      side = reset_side(accept[k], done[k]);
      outcome = {outcome, $sformatf(" %0s %0s", name, error[k] ? "ERROR" : write[k] ? "OKAY" : $sformatf("%08h", data[k]))};
      if (side != ENDED_BEFORE && !reset_taken) begin
        held = '0;
        reset_taken = 1;
      end
      if (side == CUT_BY_RESET) begin
        if (!error[k])
          fail_kind("single transfer", $sformatf("%0s in its data phase when hresetn fell (edge %0d) answered OKAY, ERROR expected",
                                                name, fall_edge));
        continue;
      end
      if (error[k]) begin
        fail_kind("single transfer", $sformatf("%0s %0s hresetn fell (edge %0d) answered ERROR", name,
                                               side == ENDED_BEFORE ? "ended before" : "presented after", fall_edge));
        continue;
      end
      if (write[k]) begin
        held = written;
        continue;
      end
      expected = address[k] == REG_ID ? ID_VALUE : address[k] == REG_LOOKUPS ? count_lookups : held;
      if (data[k] != expected)
        fail_kind("single transfer", $sformatf("%0s %0s hresetn fell (edge %0d) answered OKAY with %08h, %08h expected",
                                               name, side == ENDED_BEFORE ? "ended before" : "presented after", fall_edge,
                                               data[k], expected));
    end
    note($sformatf("reset_fabric: hresetn fell %0.2f cycles after edge %0d:%s", fraction, fall_edge, outcome));
  endtask

  // Resets

  function automatic real minimum_reset_ns();
    real core_time = 32.0 * core_period;
    real fabric_time = 8.0 * fabric_period;
    return core_time > fabric_time ? core_time : fabric_time;
  endfunction

  // Assert a reset away from both clock edges unless an offset is given
  task automatic core_reset(input real extra_ns = 0.0);
    @(posedge core_clk);
    #(core_period * 0.37);
    note("core reset asserted");
    core_rst_n = 1'b0;
    #(minimum_reset_ns() + extra_ns);
    core_rst_n = 1'b1;
    note("core reset released");
  endtask

  task automatic fabric_reset(input real extra_ns = 0.0);
    @(posedge hclk);
    #(fabric_period * 0.41);
    note("fabric reset asserted");
    hresetn = 1'b0;
    #(minimum_reset_ns() + extra_ns);
    hresetn = 1'b1;
    note("fabric reset released");
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (!(lookup_req_ready && update_req_ready && fill_ready)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail("ready outputs do not rise after reset");
        finish_run_failed();
      end
    end
  endtask

  // Watchdog

  longint watchdog_cycles = 60000;

  initial begin
    #1;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
    end
  end

  // Shared traffic generator

  task automatic random_traffic(input int duration, input int lookup_percent, input int update_percent,
                                input int unsigned pool[$], input int fill_percent);
    for (int t = 0; t < duration; t++) begin
      @(posedge core_clk);
      if (lookup_queue.size() < 2 && rng.chance(lookup_percent)) begin
        int unsigned s = pool[rng.range(0, pool.size() - 1)];
        lookup(make_lpa(s, rng.range(0, 1023)));
      end
      if (update_queue.size() < 3 && rng.chance(update_percent)) begin
        int unsigned s = random_resident(-1);
        logic [31:0] lpa;
        logic [31:0] ppa;
        if (s == 32'hFFFFFFFF || rng.chance(10)) s = pool[rng.range(0, pool.size() - 1)];
        choose_update(s, rng.range(0, 5), lpa, ppa);
        update(lpa, ppa);
      end
      if (fill_queue.size() == 0 && !fill_busy && rng.chance(fill_percent))
        fill(pool[rng.range(0, pool.size() - 1)], rng.range(0, 20));
    end
  endtask

  function automatic void make_pool(ref int unsigned pool[$], input int per_bank, input int first_index,
                                    input int low, input int high);
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < per_bank; i++) begin
        int unsigned s = segment_for(b, first_index + i);
        dram.set(s, make_pattern(rng, rng.range(low, high)));
        pool.push_back(s);
      end
  endfunction

  // Runs

  task automatic run_traffic();
    int unsigned pool[$];
    watchdog_cycles = 40000;
    make_pool(pool, 5, 0, 2, 70);
    note("traffic: fill two segments per bank");
    for (int k = 0; k < 16; k++) fill(pool[(k % 8) * 5 + k / 8]);
    writeback_mode = READY_RANDOM;
    writeback_percent = 70;
    resend_lookups = 1;
    random_traffic(2400, 60, 0, pool, 0);
    note("traffic: mixed lookups, updates, fills with gaps between beats, and write-backs");
    fill_gap_percent = 10;
    random_traffic(6000, 70, 25, pool, 60);
    fill_gap_percent = 0;
    resend_lookups = 0;
    wait_quiet(10000, 0);
    note("traffic: flush one segment");
    begin
      int unsigned s = random_resident(-1);
      if (s != 32'hFFFFFFFF) begin
        flush_request(0, s);
        flush_wait(4000);
      end
    end
    random_traffic(1500, 80, 30, pool, 40);
    finish_run();
  endtask

  task automatic run_latency();
    int unsigned segment[8];
    longint measured[8];
    watchdog_cycles = 8000;
    note("latency: fill one segment per bank");
    for (int b = 0; b < 8; b++) begin
      segment[b] = segment_for(b, 1);
      fill_pattern(segment[b], make_pattern(rng, 17));
    end
    wait_quiet(4000);
    for (int b = 0; b < 8; b++) begin
      lookup(make_lpa(segment[b], rng.range(0, 1023)));
      wait_quiet(100);
      measured[b] = last_lookup_latency;
      lookup(make_lpa(segment_for(b, 2), rng.range(0, 1023)));
      wait_quiet(100);
      if (last_lookup_latency != measured[b]) fail($sformatf("bank %0d: MISS latency differs from HIT latency", b));
    end
    for (int b = 0; b < 8; b++) begin
      $display("FIGURE lookup_latency_bank%0d %0d", b, measured[b]);
      if (measured[b] != LOOKUP_LATENCY) fail($sformatf("uncontended lookup to bank %0d answered in %0d cycles", b, measured[b]));
    end
    finish_run();
  endtask

  task automatic run_workload();
    int unsigned segment[$];
    int stream_first;
    longint first_cycle;
    longint span;
    longint fill_span;
    watchdog_cycles = 20000;
    note("workload: fill two segments per bank");
    for (int k = 0; k < 16; k++) segment.push_back(segment_for(k % 8, k / 8));
    fill_pattern(segment[0], make_pattern(rng, 64));
    wait_quiet(1000);
    fill_span = last_fill_span;
    for (int k = 1; k < 16; k++) begin
      fill_pattern(segment[k], make_pattern(rng, rng.range(24, 64)));
      while (fill_queue.size() > 0) begin
        @(posedge core_clk);
        if (rng.chance(50) && lookup_queue.size() < 2) lookup(make_lpa(segment[rng.range(0, k - 1)], rng.range(0, 1023)));
      end
    end
    wait_quiet(4000);
    $display("FIGURE fill_cycles %0d", fill_span);

    note("workload: uncontended lookup stream");
    stream_first = lookup_accepts + 1;
    longest_lookup_latency = 0;
    for (int k = 0; k < 2000; k++) lookup(make_lpa(segment[rng.range(0, 15)], rng.range(0, 1023)));
    while (lookup_accepts < stream_first) @(posedge core_clk);
    first_cycle = last_lookup_accept;
    wait_quiet(4000);
    span = last_lookup_accept - first_cycle + 1;
    $display("FIGURE lookup_per_cycle %0.3f", 2000.0 / real'(span));
    if (longest_lookup_latency != LOOKUP_LATENCY)
      fail($sformatf("uncontended lookup stream answered in up to %0d cycles", longest_lookup_latency));

    note("workload: lookups with updates and write-backs");
    writeback_mode = READY_RANDOM;
    writeback_percent = 60;
    random_traffic(1500, 90, 30, segment, 0);
    finish_run();
  endtask

  task automatic run_fill_limits();
    int unsigned s63 = segment_for(1, 0);
    int unsigned s64 = segment_for(1, 1);
    int unsigned s65 = segment_for(1, 2);
    int unsigned late = segment_for(1, 3);
    int unsigned runs = segment_for(1, 4);
    int unsigned wrap = segment_for(1, 5);
    int unsigned dirty = segment_for(2, 0);
    int unsigned extra;
    logic [31:0] lpa;
    logic [31:0] ppa;
    watchdog_cycles = 40000;

    // The second fill's open reaches the bank while the first still writes the segment's slot
    note("fill_limits: one segment filled twice back to back, CACHED then RESIDENT");
    dram.set(segment_for(6, 0), make_pattern(rng, 40));
    fill(segment_for(6, 0));
    fill(segment_for(6, 0));
    wait_quiet(1000);
    if (last_fill_status != FILL_RESIDENT)
      fail($sformatf("second of two back-to-back fills of segment %0h answered %0d after CACHED, RESIDENT expected",
                     segment_for(6, 0), last_fill_status));

    note("fill_limits: in every bank, one incompressible segment filled twice back to back");
    for (int b = 0; b < 8; b++) begin
      int unsigned twice = segment_for(b, 30);
      dram.set(twice, make_late_excess());
      fill(twice);
      fill(twice);
      wait_quiet(1000);
      if (last_fill_status != FILL_INCOMPRESSIBLE)
        fail($sformatf("second of two back-to-back fills of incompressible segment %0h answered %0d", twice,
                       last_fill_status));
    end

    note("fill_limits: 63, 64 and 65 extents, 1024 runs, one wrapping run");
    fill_pattern(s63, make_pattern(rng, 63));
    fill_pattern(s64, make_pattern(rng, 64));
    fill_pattern(s65, make_pattern(rng, 65));
    fill_file(late, "tests/cases/late_groups_64.hex");
    fill_file(runs, "tests/cases/runs_1024.hex");
    fill_file(wrap, "tests/cases/wrap_1.hex");
    wait_quiet(3000);
    lookup_pages(s63, 64);
    lookup_pages(s64, 64);
    lookup_pages(s65, 8);
    lookup_pages(late, 64);
    lookup_pages(runs, 8);
    lookup_pages(wrap, 4);
    lookup(make_lpa(wrap, 511));
    lookup(make_lpa(wrap, 512));
    lookup(make_lpa(wrap, 1023));
    wait_quiet(2000);

    note("fill_limits: runs one bit away from continuing, and runs that carry across every bit");
    for (int variant = 0; variant < 8; variant++) fill_pattern(segment_for(3, 7 + variant), make_near_misses(rng, variant));
    fill_pattern(segment_for(3, 15), make_carries());
    wait_quiet(2500);
    for (int k = 7; k < 16; k++) begin
      if (state_of(segment_for(3, k)).current().count() != 64) fail("pattern: near-miss and carry segments should have 64 extents");
      lookup_pages(segment_for(3, k), 64);
    end
    wait_quiet(1500);

    note("fill_limits: RESIDENT for a clean and for a dirty segment");
    fill(s64);
    fill_pattern(dirty, make_pattern(rng, 12));
    wait_quiet(2000);
    choose_update(dirty, 0, lpa, ppa);
    update(lpa, ppa);
    wait_quiet(500);
    fill(dirty);
    wait_quiet(2000);
    lookup(lpa);
    lookup_pages(dirty, 16);
    wait_quiet(500);

    note("fill_limits: two segments of bank 2 back to back, with victims ready");
    back_to_back_fills(22'h17199a, 59, 22'h3f1b0a, 32, 64);
    for (int k = 0; k < 3; k++)
      back_to_back_fills(segment_for(2, 40 + 2 * k), rng.range(2, 64), segment_for(2, 41 + 2 * k), rng.range(8, 64),
                         rng.range(8, 96));

    note("fill_limits: fill a bank whose every slot is dirty while writeback_ready is low");
    writeback_mode = READY_LOW;
    for (int i = 0; i < SLOTS; i++) fill_pattern(segment_for(4, i), make_pattern(rng, 4));
    wait_quiet(SLOTS * 140 + 500, 0);
    for (int i = 0; i < SLOTS; i++) begin
      choose_update(segment_for(4, i), 4, lpa, ppa);
      update(lpa, ppa);
    end
    wait_quiet(4000, 0);
    extra = segment_for(4, SLOTS);
    fill_gap_percent = 20;
    fill_pattern(extra, make_pattern(rng, 30));
    while (fill_records.size() == 0) @(posedge core_clk);
    cycles(4);
    update(make_lpa(extra, 500), 32'h4E4E_0000);
    cycles(300);
    if (!update_retry_count.exists(make_lpa(extra, 500)))
      fail("update to a segment waiting for a victim was not answered RETRY");
    if (fill_ready) fail("fill_ready is 1 while the bank has no victim slot");
    if (!fill_busy) fail("fill of a bank with no victim did not wait");
    note($sformatf("fill_limits: %0d beats taken while waiting for a victim", fill_records.size() ? fill_records[0].beats : 0));
    lookup(make_lpa(segment_for(4, 3), 100));
    lookup(make_lpa(segment_for(0, 9), 100));
    writeback_mode = READY_ALWAYS;
    wait_quiet(4000);
    fill_gap_percent = 0;
    lookup_pages(extra, 30);
    probe_bank(4);
    wait_quiet(2000);

    // The encoder stops at the first group until the victim is found, and the beats behind it wait in the fill port.
    // One or two fills of other banks go first, so that the waiting fill uses each fill record once and the other
    // record names another bank.
    note("fill_limits: two fills that close a group on each of their first beats wait for a victim in bank 4");
    for (int round = 0; round < 2; round++) begin
      writeback_mode = READY_LOW;
      foreach (state[x]) if (bank_of(x) == 4 && state[x].possible && !state[x].dirty()) make_dirty(x);
      wait_quiet(3000, 0);
      for (int k = 0; k <= round; k++) fill_pattern(segment_for(5 + k, 20 + round), make_pattern(rng, 8));
      extra = segment_for(4, SLOTS + 1 + round);
      fill_pattern(extra, make_leading_groups());
      while (!(fill_records.size() > 0 && fill_records[fill_records.size() - 1].segment == extra)) @(posedge core_clk);
      cycles(200);
      if (fill_ready) fail("fill_ready is 1 while the bank has no victim slot");
      writeback_mode = READY_ALWAYS;
      wait_quiet(4000);
      if (last_fill_status != FILL_CACHED)
        fail($sformatf("fill of segment %0h after a wait for a victim not CACHED", extra));
      lookup_pages(extra, 64);
      probe_bank(4);
      wait_quiet(2000);
    end

    note("fill_limits: OVERFLOW of a dirty segment in every slot of bank 0");
    for (int i = 0; i < SLOTS; i++) fill_pattern(segment_for(0, 40 + i), make_pattern(rng, MAX_EXTENTS - 1));
    wait_quiet(SLOTS * 140 + 500);
    for (int i = 0; i < SLOTS; i++) overflow_dirty(segment_for(0, 40 + i));

    // Each slot of bank 0 is now invalid and still holds the tag of its evicted segment. Updates to that segment are
    // answered MISS one a cycle, and each searches its tag, which must not hold a fill that takes the slot.
    note("fill_limits: fills of bank 0 while updates search the tag left in its invalid victim slot");
    for (int round = 0; round < 6; round++) begin
      int unsigned evicted = segment_for(0, 40 + round);
      int unsigned fresh = segment_for(0, 80 + round);
      for (int k = 0; k < 48; k++) update(make_lpa(evicted, 16 * k + round), rng.next());
      cycles(6 + round);
      fill_pattern(fresh, make_early_groups());
      wait_quiet(3000);
      if (last_fill_span != BEATS)
        fail($sformatf("fill of segment %0h took %0d cycles with invalid slots in its bank", fresh, last_fill_span));
    end

    // Fill bank 0 up, dirty its seven lowest slots, and search a tag one bit away from the next victim's
    note("fill_limits: fills of a full bank 0 while updates search a tag near its victim's");
    for (int i = 0; i < 10; i++) fill_pattern(segment_for(0, 90 + i), make_pattern(rng, 10));
    wait_quiet(2000);
    for (int round = 0; round < 6; round++) make_dirty(segment_for(0, 80 + round));
    make_dirty(segment_for(0, 90));
    wait_quiet(1000);
    begin
      int unsigned victim_segment = segment_for(0, 91);
      int unsigned near = victim_segment ^ (32'h20 << 3);
      for (int round = 0; round < 4 && !state_of(near).possible; round++) begin
        int unsigned fresh = segment_for(0, 120 + round);
        for (int k = 0; k < 48; k++) update(make_lpa(near, 16 * k + round), rng.next());
        cycles(6 + round);
        fill_pattern(fresh, make_early_groups());
        wait_quiet(3000);
        if (last_fill_span != BEATS)
          fail($sformatf("fill of segment %0h took %0d cycles with clean slots in its bank", fresh, last_fill_span));
        fill(victim_segment);
        wait_quiet(1000);
      end
    end

    // Every segment filled into bank 0 must still be resident
    probe_bank(0);
    for (int round = 0; round < 6; round++) lookup_pages(segment_for(0, 80 + round), 8);
    wait_quiet(1000);
    finish_run();
  endtask

  task automatic run_update();
    int unsigned u = segment_for(2, 0);
    int unsigned v = segment_for(2, 1);
    int unsigned w = segment_for(3, 0);
    int unsigned m = segment_for(5, 0);
    int unsigned r = segment_for(6, 0);
    segment_state st;
    extent_list list;
    int count_start;
    int k;
    logic [31:0] lpa;
    logic [31:0] ppa;
    bit starts[ENTRIES];
    watchdog_cycles = 70000;

    note("update: fill every slot of every bank");
    for (int i = 0; i < SLOTS; i++)
      for (int b = 0; b < 8; b++) fill_pattern(segment_for(b, 60 + i), make_short_second());
    wait_quiet(SLOTS * 8 * 140 + 1000);

    // Slot i of each bank is dirtied by an update that changes nothing, then an update deletes its second extent and
    // rewrites all eight groups. FLUSH ALL arrives during the rewrite, so the write-back must wait for its end.
    note("update: FLUSH ALL while an update rewrites every group of a dirty slot, in every slot of every bank");
    for (int i = 0; i < SLOTS; i++) begin
      for (int b = 0; b < 8; b++) begin
        choose_update(segment_for(b, 60 + i), 1, lpa, ppa);
        update(lpa, ppa);
      end
      wait_quiet(500);
      for (int b = 0; b < 8; b++) begin
        list = state_of(segment_for(b, 60 + i)).current();
        update(make_lpa(segment_for(b, 60 + i), 1), list.item[0].ppa + 32'(list.item[0].length));
      end
      while (update_queue.size() > 0 || update_req_valid) @(posedge core_clk);
      flush_request(1, 0);
      flush_wait(3000);
      wait_quiet(1000);
      for (int b = 0; b < 8; b++) begin
        st = state_of(segment_for(b, 60 + i));
        if (st.current().count() != MAX_EXTENTS - 1 || st.dirty())
          fail($sformatf("segment %0h: %0d extents and %0s after its rewrite and flush, 63 and clean expected",
                         segment_for(b, 60 + i), st.current().count(), st.dirty() ? "dirty" : "clean"));
      end
    end

    // The eviction must wait for the reader, and its OVERFLOW for the eviction's own last beat
    note("update: OVERFLOW of a dirty segment while the flush write-back of another of its bank waits in the port");
    for (int b = 0; b < 8; b++) begin
      int unsigned flushed = segment_for(b, 60);
      int unsigned full = segment_for(b, 61);
      int writebacks_before = writebacks_of.exists(full) ? writebacks_of[full] : 0;
      choose_update(flushed, 1, lpa, ppa);
      update(lpa, ppa);
      choose_update(full, 1, lpa, ppa);
      update(lpa, ppa);
      wait_quiet(500);
      writeback_mode = READY_LOW;
      flush_request(0, flushed);
      cycles(40);
      list = state_of(full).current();
      k = 0;
      while (list.item[k].length < 3) k++;
      lpa = make_lpa(full, int'(list.item[k].start) + 1);
      update(lpa, ~list.ppa_at(int'(list.item[k].start) + 1));
      while (state_of(full).outstanding == 0) @(posedge core_clk);
      cycles(100);
      if (state_of(full).outstanding == 0)
        fail($sformatf("update %08h answered while the write-back of segment %0h held its bank's reader", lpa, flushed));
      writeback_mode = READY_ALWAYS;
      flush_wait(2000);
      wait_quiet(1000);
      if (last_update_status[lpa] != UPDATE_OVERFLOW)
        fail($sformatf("update %08h of a 63-extent segment not answered OVERFLOW", lpa));
      if (!writebacks_of.exists(full) || writebacks_of[full] != writebacks_before + 1)
        fail($sformatf("dirty segment %0h not written back once on OVERFLOW", full));
    end

    note("update: OVERFLOW of a clean segment in every other slot of every bank");
    for (int i = 0; i < SLOTS; i++) begin
      if (i == 1) continue;
      for (int b = 0; b < 8; b++) begin
        list = state_of(segment_for(b, 60 + i)).current();
        k = 0;
        while (list.item[k].length < 3) k++;
        lpa = make_lpa(segment_for(b, 60 + i), int'(list.item[k].start) + 1);
        update(lpa, ~list.ppa_at(int'(list.item[k].start) + 1));
      end
      wait_quiet(500);
    end
    for (int i = 0; i < SLOTS; i++)
      for (int b = 0; b < 8; b++) begin
        if (state_of(segment_for(b, 60 + i)).possible)
          fail($sformatf("segment %0h still resident after an update that leaves 65 extents", segment_for(b, 60 + i)));
        lookup(make_lpa(segment_for(b, 60 + i), 5 + i));
      end
    wait_quiet(1000);

    note("update: OVERFLOW in every bank beside a segment that stays, dirty and clean in turn");
    writeback_mode = READY_BURSTS;
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 8; b++) begin
        if (round == 0) fill_pattern(segment_for(b, 41), make_pattern(rng, 20));
        fill_pattern(segment_for(b, 40 + 2 * round), make_pattern(rng, 63));
      end
      wait_quiet(3000);
      for (int b = round; b < 8; b += 2) make_dirty(segment_for(b, 40 + 2 * round));
      wait_quiet(800);
      for (int b = 0; b < 8; b++) begin
        int unsigned victim = segment_for(b, 40 + 2 * round);
        list = state_of(victim).current();
        k = 0;
        while (list.item[k].length < 3) k++;
        update(make_lpa(victim, int'(list.item[k].start) + 1), ~list.ppa_at(int'(list.item[k].start) + 1));
      end
      for (int i = 0; i < 40; i++) lookup(make_lpa(segment_for(i % 8, 40 + 2 * round), 17 * i), 2);
      wait_quiet(3000);
      for (int b = 0; b < 8; b++) begin
        if (state_of(segment_for(b, 40 + 2 * round)).possible)
          fail($sformatf("update that makes 65 extents in bank %0d did not evict", b));
        lookup(make_lpa(segment_for(b, 40 + 2 * round), 9));
        lookup_pages(segment_for(b, 41), 4);
      end
      wait_quiet(800);
    end
    writeback_mode = READY_ALWAYS;

    // Segment U: extents of at least eight pages with one four-page extent at 508
    foreach (starts[i]) starts[i] = (i % 64 == 0) || i == 508 || i == 512;
    fill_pattern(u, pattern_from_starts(rng, starts));
    fill_pattern(v, make_pattern(rng, 63));
    fill_pattern(w, make_pattern(rng, 64));
    fill_pattern(r, make_pattern(rng, 40));
    wait_quiet(2000);
    st = state_of(u);

    note("update: split in the middle");
    list = st.current();
    count_start = list.count();
    update(make_lpa(u, 70), ~list.ppa_at(70));
    wait_quiet(500);
    if (st.current().count() != count_start + 2) fail("model: middle split did not add two extents");

    note("update: split at the left and the right edge");
    update(make_lpa(u, 128), ~st.current().ppa_at(128));
    update(make_lpa(u, 255), ~st.current().ppa_at(255));
    wait_quiet(500);
    if (st.current().count() != count_start + 4) fail("model: edge splits did not add one extent each");

    note("update: extend left and extend right");
    list = st.current();
    k = list.index_of(320);
    update(make_lpa(u, 320), list.item[k-1].ppa + 32'(list.item[k-1].length));
    k = list.index_of(447);
    update(make_lpa(u, 447), list.item[k+1].ppa - 32'd1);
    wait_quiet(500);
    if (st.current().count() != count_start + 4) fail("model: extends changed the extent count");

    note("update: delete an emptied extent from both sides");
    list = st.current();
    k = list.index_of(128);
    update(make_lpa(u, 128), list.item[k-1].ppa + 32'(list.item[k-1].length));
    wait_quiet(500);
    list = st.current();
    k = list.index_of(255);
    update(make_lpa(u, 255), list.item[k+1].ppa - 32'd1);
    wait_quiet(500);
    if (st.current().count() != count_start + 2) fail("model: emptied extents were not deleted");

    note("update: sequential overwrite of offsets 508 to 511");
    count_start = st.current().count();
    for (int i = 508; i < 512; i++) begin
      list = st.current();
      k = list.index_of(i);
      update(make_lpa(u, i), list.item[k-1].ppa + 32'(list.item[k-1].length));
      wait_quiet(500);
    end
    if (st.current().count() != count_start - 1) fail("model: sequential overwrite did not remove the extent");

    note("update: sequential overwrite of a run across extents");
    count_start = st.current().count();
    ppa = rng.next();
    for (int i = 600; i < 660; i++) begin
      update(make_lpa(u, i), ppa + 32'(i - 600));
      wait_quiet(300);
    end
    note($sformatf("update: extent count %0d before, %0d after", count_start, st.current().count()));
    if (st.current().count() > count_start + 1) fail("extent count grew during a sequential overwrite");
    lookup_pages(u, 64);
    wait_quiet(500);
    flush_request(0, u);
    flush_wait(2000);

    note("update: extend onto extents of 3, 5, 9 ... 257 pages from both sides, in every bank");
    begin
      int lengths[10] = '{253, 3, 5, 9, 17, 33, 65, 129, 257, 253};
      int next = 0;
      foreach (starts[i]) starts[i] = 0;
      foreach (lengths[k]) begin
        starts[next] = 1;
        next += lengths[k];
      end
      for (int b = 0; b < 8; b++) fill_pattern(segment_for(b, 9), pattern_from_starts(rng, starts));
      wait_quiet(1500);
      for (int k = 1; k < 9; k++) begin
        for (int b = 0; b < 8; b++) begin
          list = state_of(segment_for(b, 9)).current();
          update(make_lpa(segment_for(b, 9), int'(list.item[k].start)), list.item[k-1].ppa + 32'(list.item[k-1].length));
        end
        wait_quiet(400);
        for (int b = 0; b < 8; b++) begin
          list = state_of(segment_for(b, 9)).current();
          update(make_lpa(segment_for(b, 9), int'(list.item[k].start) + int'(list.item[k].length) - 1),
                 list.item[k+1].ppa - 32'd1);
        end
        wait_quiet(400);
      end
      for (int b = 0; b < 8; b++) begin
        if (state_of(segment_for(b, 9)).current().count() != 10) fail("model: extends removed an extent");
        lookup_pages(segment_for(b, 9), 10);
      end
      wait_quiet(500);
      flush_request(1, 0);
      flush_wait(3000);
    end

    note("update: OVERFLOW of a dirty segment");
    make_dirty(v);
    wait_quiet(500);
    list = state_of(v).current();
    k = 0;
    while (list.item[k].length < 3) k++;
    lpa = make_lpa(v, int'(list.item[k].start) + 1);
    ppa = ~list.ppa_at(int'(list.item[k].start) + 1);
    update(lpa, ppa);
    wait_quiet(1000);
    if (last_update_status[lpa] != UPDATE_OVERFLOW) fail("update that makes 65 extents was not answered OVERFLOW");
    lookup(lpa);
    lookup_pages(v, 4);
    wait_quiet(500);
    fill(v);
    wait_quiet(1000);
    if (last_fill_status != FILL_INCOMPRESSIBLE) fail("refill after OVERFLOW should be INCOMPRESSIBLE");

    note("update: OVERFLOW of a clean segment");
    list = state_of(w).current();
    k = 0;
    while (list.item[k].length < 3) k++;
    lpa = make_lpa(w, int'(list.item[k].start) + 1);
    update(lpa, ~list.ppa_at(int'(list.item[k].start) + 1));
    wait_quiet(1000);
    if (last_update_status[lpa] != UPDATE_OVERFLOW) fail("update of a clean 64-extent segment was not answered OVERFLOW");
    lookup(lpa);
    wait_quiet(200);

    note("update: MISS, then the page is read back through a fill");
    lpa = make_lpa(m, 333);
    update(lpa, 32'h0BAD_F00D);
    wait_quiet(500);
    if (last_update_status[lpa] != UPDATE_MISS) fail("update of a segment that is not resident was not answered MISS");
    fill(m);
    wait_quiet(1000);
    lookup(lpa);
    lookup(make_lpa(m, 332));
    lookup(make_lpa(m, 334));
    wait_quiet(200);

    note("update: random updates near the 64-extent limit");
    for (int i = 0; i < 120; i++) begin
      choose_update(r, rng.range(0, 5), lpa, ppa);
      update(lpa, ppa, rng.range(0, 3));
      if (i % 10 == 0) lookup_pages(r, 8);
      wait_update_queue(2);
      if (!state_of(r).possible) begin
        wait_quiet(2000);
        fill(r);
        wait_quiet(2000);
        if (!state_of(r).possible) break;
      end
    end
    finish_run();
  endtask

  task automatic run_collisions();
    int unsigned a = segment_for(0, 0);
    int unsigned b = segment_for(1, 0);
    int unsigned c = segment_for(2, 0);
    int unsigned d = segment_for(3, 0);
    int unsigned e = segment_for(3, 1);
    int unsigned f = segment_for(4, 0);
    int unsigned g = segment_for(6, 0);
    int unsigned t;
    int unsigned s1;
    int unsigned s2;
    logic [31:0] lpa;
    logic [31:0] ppa;
    longint accept_update;
    longint accept_lookup;
    int bank5[$];
    watchdog_cycles = 40000;

    for (int i = 0; i < 8; i++) fill_pattern(segment_for(i, 0), make_pattern(rng, 40));
    wait_quiet(3000);

    note("collisions: lookups of a page behind its update's answer, with the update response port busy");
    for (int round = 0; round < 12; round++) lookup_behind_update(round % 7, round, 3, 1, 1, 40, 11, round % 9 + 5);
    for (int round = 12; round < 16; round++) lookup_behind_update(2 * (round % 4), round, 2, 0, 2, 60, 0, 0);

    note("collisions: lookup and update of one segment in the same cycle, lookups one to five cycles later");
    lpa = make_lpa(a, 200);
    update(lpa, 32'h1111_0000);
    for (int i = 0; i < 40; i++) lookup(lpa);
    accept_update = 0;
    @(posedge core_clk);
    while (update_accepts == 0 || lookup_accepts == 0) @(posedge core_clk);
    note($sformatf("collisions: update accepted at %0d, first lookup at %0d", last_update_accept, last_lookup_accept));
    wait_quiet(500);

    note("collisions: lookup accepted one cycle before an update");
    lpa = make_lpa(a, 201);
    lookup(lpa);
    update(lpa, 32'h2222_0000, 1);
    lookup(lpa, 0);
    wait_quiet(500);

    note("collisions: updates to one segment in port order");
    update(make_lpa(b, 10), 32'h3333_0000);
    update(make_lpa(b, 11), 32'h3333_0001);
    update(make_lpa(b, 10), 32'h3333_0010);
    update(make_lpa(b, 12), 32'h3333_0002);
    wait_quiet(1000);
    lookup(make_lpa(b, 10));
    lookup(make_lpa(b, 11));
    lookup(make_lpa(b, 12));
    wait_quiet(200);

    note("collisions: fill of S with lookups and updates of S, then updates to other banks without a stall");
    t = segment_for(0, 1);
    dram.set(t, make_pattern(rng, 20));
    fill(t);
    while (!(fill_records.size() > 0 && fill_records[0].segment == t)) @(posedge core_clk);
    update_stall_cycles = 0;
    for (int i = 0; i < 6; i++) update(make_lpa(t, 100 + i), 32'h4444_0000 + 32'(i));
    for (int i = 1; i < 8; i++) update(make_lpa(segment_for(i, 0), 500 + i), 32'h5555_0000 + 32'(i));
    update(make_lpa(segment_for(1, 0), 600), 32'h5555_0100);
    for (int i = 0; i < 20; i++) lookup(make_lpa(t, 100 + i));
    wait_update_queue(0);
    cycles(20);
    if (update_stall_cycles != 0) fail($sformatf("update port stalled %0d cycles", update_stall_cycles));
    wait_quiet(2000);
    for (int i = 0; i < 6; i++) lookup(make_lpa(t, 100 + i));
    wait_quiet(200);

    note("collisions: S resident, fill of S");
    fill(c);
    wait_quiet(1000);
    if (last_fill_status != FILL_RESIDENT) fail("fill of a resident segment not answered RESIDENT");

    note("collisions: full bank queue");
    for (int i = 0; i < 6; i++) update(make_lpa(g, 64 * i + 3), rng.next());
    wait_quiet(2000);

    note("collisions: update retried on a full queue, then a newer update to the same page");
    for (int i = 0; i < 4; i++) update(make_lpa(g, 8 * i), ~page_of(g, 8 * i));
    lpa = make_lpa(g, 700);
    update(lpa, 32'h7070_0001);
    update(lpa, 32'h7070_0002);
    wait_quiet(3000);
    note($sformatf("collisions: first update to the page retried %0d times", update_retry_count.exists(lpa) ?
                   update_retry_count[lpa] : 0));
    if (page_of(g, 700) != 32'h7070_0002) fail("model: the newer update to the page was not applied last");
    lookup(lpa);
    wait_quiet(200);

    note("collisions: update queued when the first fill beat of its segment is accepted, at its queue head during the fill");
    update_queued_over_fill(segment_for(3, 20), segment_for(3, 21), 0);
    note("collisions: update queued when the first fill beat of its segment is accepted, at its queue head after the fill");
    update_queued_over_fill(segment_for(3, 22), segment_for(3, 23), 1);

    note("collisions: OVERFLOW of a segment whose flush write-back waits in the port");
    t = segment_for(2, 3);
    fill_pattern(t, make_pattern(rng, 63));
    wait_quiet(1000);
    make_dirty(t);
    wait_quiet(500);
    writeback_mode = READY_LOW;
    flush_request(0, t);
    cycles(40);
    begin
      extent_list list = state_of(t).current();
      int k = 0;
      while (list.item[k].length < 3) k++;
      lpa = make_lpa(t, int'(list.item[k].start) + 1);
      update(lpa, ~list.ppa_at(int'(list.item[k].start) + 1));
    end
    for (int i = 0; i < 10; i++) lookup(make_lpa(t, 3 * i), 5);
    cycles(120);
    writeback_mode = READY_ALWAYS;
    flush_wait(2000);
    wait_quiet(1000);
    if (last_update_status[lpa] != UPDATE_OVERFLOW) fail("update that makes 65 extents was not answered OVERFLOW");
    lookup(lpa);
    wait_quiet(200);

    note("collisions: eviction after OVERFLOW with a lookup and an update of the segment");
    t = segment_for(7, 1);
    fill_pattern(t, make_pattern(rng, 63));
    wait_quiet(1000);
    make_dirty(t);
    wait_quiet(500);
    writeback_mode = READY_LOW;
    begin
      extent_list list = state_of(t).current();
      int k = 0;
      while (list.item[k].length < 3) k++;
      update(make_lpa(t, int'(list.item[k].start) + 1), ~list.ppa_at(int'(list.item[k].start) + 1));
    end
    cycles(3);
    update(make_lpa(t, 900), 32'h7777_0000);
    for (int i = 0; i < 10; i++) lookup(make_lpa(t, 900), 3);
    cycles(100);
    writeback_mode = READY_ALWAYS;
    wait_quiet(2000);
    lookup(make_lpa(t, 900));
    wait_quiet(200);

    note("collisions: update during a flush write-back stalled by writeback_ready");
    choose_update(f, 0, lpa, ppa);
    update(lpa, ppa);
    wait_quiet(500);
    writeback_mode = READY_LOW;
    flush_request(0, f);
    choose_update(f, 0, lpa, ppa);
    update(lpa, ppa);
    lookup(make_lpa(f, 5));
    for (int i = 0; i < 8; i++) lookup(lpa, 4);
    cycles(150);
    writeback_mode = READY_ALWAYS;
    flush_wait(2000);
    wait_quiet(1000);
    if (!state_of(f).dirty()) fail("segment not dirty after an update held behind its flush");
    flush_request(0, f);
    flush_wait(2000);

    note("collisions: lookup of S waiting at dispatch behind a hold when the first fill beat of S is accepted");
    for (int k = 0; k < 6; k++) begin
      int unsigned waiting = segment_for(6, 20 + k);
      dram.set(waiting, make_pattern(rng, 4));
      update(make_lpa(g, 1), ~page_of(g, 1));
      accept_update = update_accepts;
      while (update_accepts == accept_update) @(posedge core_clk);
      repeat (2 + k) @(posedge core_clk);
      lookup(make_lpa(waiting, 10));
      fill(waiting, 0, 1);
      for (int i = 0; i < 4; i++) lookup(make_lpa(g, 100 * i));
      wait_quiet(1000);
    end

    note("collisions: every slot of bank 7 clean; update of T and a fill of R in the same cycle");
    for (int i = 1; i < SLOTS; i++) fill_pattern(segment_for(7, 30 + i), make_pattern(rng, 3));
    wait_quiet(SLOTS * 140 + 500);
    flush_request(1, 0);
    flush_wait(4000);
    for (int i = 1; i < SLOTS; i++) lookup(make_lpa(segment_for(7, 30 + i), 5));
    wait_quiet(500);
    t = segment_for(7, 0);
    if (!state_of(t).possible) begin
      fill(t);
      wait_quiet(1000);
    end
    s1 = segment_for(7, 60);
    dram.set(s1, make_pattern(rng, 6));
    lpa = make_lpa(t, 600);
    update(lpa, ~page_of(t, 600));
    fill(s1);
    wait_quiet(2000);
    if (last_update_status[lpa] != UPDATE_APPLIED) fail("update of a clean slot in the cycle of a fill's first beat not APPLIED");
    lookup(lpa);
    lookup_pages(s1, 6);
    probe_bank(7);

    note("collisions: bank 5 with one clean slot; lookup of T, then a fill that takes its slot");
    flush_request(1, 0);
    flush_wait(4000);
    for (int i = 0; i < SLOTS; i++) begin
      int unsigned s = segment_for(5, 10 + i);
      if (i > 0) fill_pattern(s, make_pattern(rng, 3));
    end
    t = segment_for(5, 0);
    wait_quiet(SLOTS * 140 + 500);
    writeback_mode = READY_LOW;
    for (int i = 1; i < SLOTS; i++) begin
      choose_update(segment_for(5, 10 + i), 4, lpa, ppa);
      update(lpa, ppa);
    end
    wait_quiet(4000, 0);
    s1 = segment_for(5, 60);
    dram.set(s1, make_pattern(rng, 60));
    lookup(make_lpa(t, 300));
    fill(s1);
    for (int i = 0; i < 20; i++) lookup(make_lpa(t, 300 + i));
    wait_quiet(1000, 0);
    if (state_of(t).possible) fail("the only clean segment of a full bank was not evicted");
    lookup(make_lpa(t, 301));
    lookup(make_lpa(s1, 301));
    wait_quiet(200, 0);

    note("collisions: update of the only clean slot while a fill needs a victim, the fill 0 to 3 edges later");
    for (int offset = 0; offset < 4; offset++) begin
      int unsigned clean = s1;
      int unsigned incoming = segment_for(5, 63 + offset);

      // Leave one clean slot and hold writeback_ready low
      writeback_mode = READY_LOW;
      foreach (state[x]) if (bank_of(x) == 5 && state[x].possible && !state[x].dirty() && x != clean) make_dirty(x);
      wait_quiet(3000, 0);
      dram.set(incoming, make_pattern(rng, 9));
      lpa = make_lpa(clean, 1 + offset);
      update(lpa, ~page_of(clean, 1 + offset));
      if (offset == 0) begin
        fill(incoming);
      end else begin
        accept_update = update_accepts;
        while (update_accepts == accept_update) @(posedge core_clk);
        repeat (offset - 1) @(posedge core_clk);
        fill(incoming);
      end
      cycles(200);
      if (!last_update_status.exists(lpa) || last_update_status[lpa] != UPDATE_APPLIED)
        fail($sformatf("update of the only clean slot, fill %0d edges later: not APPLIED", offset));
      if (!fill_busy && fill_queue.size() == 0 && fill_records.size() == 0)
        fail($sformatf("fill %0d edges after an update of the only clean slot did not wait for a cleaned slot", offset));
      writeback_mode = READY_ALWAYS;
      wait_quiet(4000);
      if (last_fill_status != FILL_CACHED) fail("fill after a cleaned slot was not CACHED");
      lookup(lpa);
      lookup_pages(incoming, 9);
      wait_quiet(500);
      probe_bank(5);
      s1 = incoming;
    end

    note("collisions: fill that needs a victim while a flushed segment's write-back waits in the port");
    writeback_mode = READY_LOW;
    for (int i = 1; i < SLOTS; i++) begin
      int unsigned s = segment_for(5, 10 + i);
      if (state_of(s).possible && !state_of(s).dirty()) make_dirty(s);
    end
    wait_quiet(3000, 0);
    t = random_resident(5);
    if (!state_of(t).dirty()) make_dirty(t);
    wait_quiet(500, 0);
    flush_request(0, t);
    cycles(20);
    s2 = segment_for(5, 62);
    dram.set(s2, make_pattern(rng, 5));
    fill(s2);
    for (int i = 0; i < 30; i++) lookup(make_lpa(t, 30 * i), 3);
    lpa = make_lpa(t, 999);
    update(lpa, ~page_of(t, 999));
    cycles(150);
    if (!last_update_status.exists(lpa) || last_update_status[lpa] != UPDATE_APPLIED)
      fail("update of a segment whose write-back waits in the port was not APPLIED");
    writeback_mode = READY_ALWAYS;
    flush_wait(2000);
    wait_quiet(3000);
    lookup_pages(s2, 5);
    probe_bank(5);
    finish_run();
  endtask

  task automatic run_reservations();
    int unsigned resident[$];
    int unsigned late = segment_for(2, 5);
    logic [31:0] lpa;
    logic [31:0] ppa;
    watchdog_cycles = 30000;

    note("reservations: fills with lookups over all banks and updates");
    for (int b = 0; b < 8; b++) begin
      resident.push_back(segment_for(b, 0));
      fill_pattern(segment_for(b, 0), make_pattern(rng, rng.range(30, 60)));
    end
    wait_quiet(2000);
    for (int b = 0; b < 8; b++) begin
      dram.set(segment_for(b, 1), make_pattern(rng, rng.range(40, 64)));
      fill(segment_for(b, 1));
    end
    while (fill_queue.size() > 0 || fill_busy) begin
      @(posedge core_clk);
      if (lookup_queue.size() < 2) lookup(make_lpa(resident[rng.range(0, 7)], rng.range(0, 1023)));
      if (update_queue.size() < 1 && rng.chance(20)) begin
        choose_update(resident[rng.range(0, 7)], rng.range(0, 5), lpa, ppa);
        update(lpa, ppa);
      end
    end
    wait_quiet(3000);

    note("reservations: 64-extent segment with groups on consecutive beats, one lookup per cycle to its bank");
    for (int i = 0; i < 400; i++) lookup(make_lpa(resident[2], rng.range(0, 1023)));
    for (int i = 0; i < 8; i++) begin
      choose_update(segment_for(2, 1), 0, lpa, ppa);
      update(lpa, ppa, 6);
    end
    cycles(20);
    fill_file(late, "tests/cases/late_groups_64.hex");
    wait_quiet(3000);
    begin
      int start[8];
      state_of(late).current().group_starts(start);
      for (int g = 1; g < 8; g++)
        if (start[g] / 8 != 120 + g) fail($sformatf("pattern: group %0d starts at offset %0d, not on beat %0d", g, start[g], 120 + g));
    end
    note($sformatf("reservations: fill accepted over %0d cycles", last_fill_span));
    if (last_fill_span != BEATS) fail($sformatf("fill under lookup load took %0d cycles, 128 expected", last_fill_span));
    lookup_pages(late, 64);
    wait_quiet(500);

    note("reservations: fill groups and update rewrites in one bank at once");
    for (int i = 0; i < 40; i++) begin
      choose_update(resident[3], i % 2 ? 0 : 5, lpa, ppa);
      update(lpa, ppa, 2);
    end
    fill_file(segment_for(3, 6), "tests/cases/late_groups_64.hex");
    while (fill_queue.size() > 0 || fill_busy) begin
      @(posedge core_clk);
      if (lookup_queue.size() < 2) lookup(make_lpa(rng.chance(50) ? resident[3] : resident[rng.range(0, 7)], rng.range(0, 1023)));
    end
    wait_quiet(4000);
    if (last_fill_span != BEATS) fail($sformatf("fill beside update rewrites took %0d cycles, 128 expected", last_fill_span));
    lookup_pages(segment_for(3, 6), 64);
    lookup_pages(resident[3], 64);
    wait_quiet(500);

    note("reservations: lookups interleaved over all banks with write-backs");
    writeback_mode = READY_RANDOM;
    writeback_percent = 50;
    flush_request(1, 0);
    for (int i = 0; i < 600; i++) lookup(make_lpa(resident[i % 8], rng.range(0, 1023)));
    flush_wait(4000);
    finish_run();
  endtask

  task automatic run_writeback();
    int unsigned a = segment_for(0, 0);
    int unsigned b = segment_for(1, 0);
    int unsigned pool[$];
    logic [31:0] lpa;
    logic [31:0] ppa;
    int writebacks_start;
    watchdog_cycles = 80000;

    for (int i = 0; i < 8; i++) begin
      pool.push_back(segment_for(i, 0));
      fill_pattern(segment_for(i, 0), make_pattern(rng, rng.range(10, 60)));
    end
    wait_quiet(2000);

    note("writeback: flush of one dirty segment");
    choose_update(a, 0, lpa, ppa);
    update(lpa, ppa);
    wait_quiet(500);
    writebacks_start = count_writebacks;
    flush_request(0, a);
    flush_wait(2000);
    if (count_writebacks != writebacks_start + 1) fail("flush of one dirty segment did not write it back once");

    note("writeback: flush of a clean segment writes nothing");
    writebacks_start = count_writebacks;
    flush_request(0, b);
    flush_wait(2000);
    cycles(50);
    if (count_writebacks != writebacks_start) fail("flush of a clean segment wrote it back");

    note("writeback: flush of all with each writeback_ready pattern");
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int i = 0; i < 16; i++) begin
        choose_update(pool[i % 8], rng.range(0, 5), lpa, ppa);
        update(lpa, ppa);
      end
      wait_quiet(2000);
      writeback_mode = pattern == 0 ? READY_RANDOM : pattern == 1 ? READY_ALTERNATE : pattern == 2 ? READY_BURSTS : READY_ALWAYS;
      writeback_percent = 30;
      flush_request(1, 0);
      for (int i = 0; i < 100; i++) lookup(make_lpa(pool[i % 8], rng.range(0, 1023)));
      flush_wait(6000);
    end

    note("writeback: every bank runs out of clean slots");
    writeback_mode = READY_RANDOM;
    writeback_percent = 60;
    for (int i = 1; i < SLOTS; i++)
      for (int b = 0; b < 8; b++) fill_pattern(segment_for(b, i), make_pattern(rng, rng.range(2, 12)));
    while (fill_queue.size() > 0 || fill_busy) begin
      @(posedge core_clk);
      if (lookup_queue.size() < 2) lookup(make_lpa(random_resident(-1), rng.range(0, 1023)));
      if (update_queue.size() < 2 && rng.chance(20)) begin
        choose_update(random_resident(-1), rng.range(0, 5), lpa, ppa);
        update(lpa, ppa);
      end
    end
    wait_quiet(4000);
    foreach (state[x])
      if (state[x].possible && !state[x].dirty()) begin
        choose_update(x, 4, lpa, ppa);
        update(lpa, ppa);
      end
    wait_quiet(6000);
    writebacks_start = count_writebacks;
    writeback_mode = READY_BURSTS;
    fill_gap_percent = 10;
    for (int i = SLOTS; i < SLOTS + 3; i++)
      for (int b = 0; b < 8; b++) begin
        fill_pattern(segment_for(b, i), make_pattern(rng, rng.range(2, 12)));
        for (int k = 0; k < 3; k++) begin
          choose_update(random_resident(b), 4, lpa, ppa);
          update(lpa, ppa, 20);
        end
      end
    while (fill_queue.size() > 0 || fill_busy) begin
      @(posedge core_clk);
      if (lookup_queue.size() < 2) lookup(make_lpa(random_resident(-1), rng.range(0, 1023)));
    end
    wait_quiet(8000);
    fill_gap_percent = 0;
    writeback_mode = READY_RANDOM;
    note($sformatf("writeback: %0d write-backs ahead of need", count_writebacks - writebacks_start));
    if (count_writebacks == writebacks_start) fail("no write-back ahead of need in banks with no clean slot");
    for (int b = 0; b < 8; b++) probe_bank(b);

    note("writeback: long low writeback_ready during updates");
    writeback_mode = READY_LOW;
    flush_request(1, 0);
    random_traffic(300, 50, 20, pool, 0);
    writeback_mode = READY_ALWAYS;
    flush_wait(6000);
    finish_run();
  endtask

  task automatic run_registers();
    logic [31:0] scratch_values[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1234_5678};
    logic [11:0] unmapped[5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] data;
    int unsigned pool[$];
    int unsigned s;
    logic [31:0] lpa;
    logic [31:0] ppa;
    watchdog_cycles = 30000;

    note("registers: values after reset");
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    if (last_ahb_wait != 0) fail("ID read with wait states");
    reg_expect(REG_SCRATCH, 0, '1, "SCRATCH");
    if (last_ahb_wait != 0) fail("SCRATCH read with wait states");
    reg_expect(REG_FLUSH, 0, 32'h8000_0000, "FLUSH");
    reg_expect(REG_STATUS, 1, 32'h7, "STATUS");
    if (last_ahb_wait != 0) fail("STATUS read with wait states");
    check_counters("after reset");

    note("registers: SCRATCH and read-only registers");
    foreach (scratch_values[k]) begin
      reg_write(REG_SCRATCH, scratch_values[k]);
      reg_expect(REG_SCRATCH, scratch_values[k], '1, "SCRATCH");
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write(REG_LOOKUPS, 32'h55);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 1, 32'h7, "STATUS after a write");
    check_counters("after writes to read-only registers");

    note("registers: sizes other than a word and unmapped addresses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(0, REG_SCRATCH, 3'(size), "size");
      expect_error(1, REG_SCRATCH, 3'(size), "size");
      expect_error(0, REG_LOOKUPS, 3'(size), "size");
    end
    foreach (unmapped[k]) begin
      expect_error(0, unmapped[k], 3'd2, "unmapped");
      expect_error(1, unmapped[k], 3'd2, "unmapped");
    end
    reg_expect(REG_SCRATCH, 32'h1234_5678, '1, "SCRATCH after errors");

    note("registers: counters after traffic");
    make_pool(pool, 2, 0, 5, 60);
    for (int i = 0; i < 8; i++) fill(pool[2 * i]);
    wait_quiet(2000);
    writeback_mode = READY_RANDOM;
    random_traffic(1500, 70, 25, pool, 30);
    wait_quiet(4000);
    check_counters("after traffic");

    note("registers: STATUS during a fill");
    s = segment_for(7, 9);
    dram.set(s, make_pattern(rng, 20));
    fill(s);
    while (fill_records.size() == 0) @(posedge core_clk);
    repeat (4) @(posedge hclk);
    reg_expect(REG_STATUS, 32'h5, 32'h5, "STATUS during a fill");
    wait_quiet(1000);
    repeat (4) @(posedge hclk);
    reg_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after a fill");

    note("registers: FLUSH and BUSY with writeback_ready low, and a second FLUSH while busy");
    s = random_resident(-1);
    choose_update(s, 0, lpa, ppa);
    update(lpa, ppa);
    choose_update(pool[1], 0, lpa, ppa);
    if (state_of(pool[1]).possible) update(lpa, ppa);
    wait_quiet(500);
    writeback_mode = READY_LOW;
    flush_request(0, s);
    cycles(30);
    reg_expect(REG_FLUSH, 32'h8000_0000, 32'h8000_0000, "FLUSH BUSY");
    reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS flush busy");
    reg_write(REG_FLUSH, {2'b11, 8'd0, 22'd0});
    cycles(30);
    writeback_mode = READY_ALWAYS;
    flush_wait(2000);
    cycles(50);
    reg_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after the flush");
    if (state_of(pool[1]).possible && !state_of(pool[1]).dirty() && pool[1] != s)
      fail("FLUSH written while BUSY was not ignored");

    note("registers: back-to-back transfers");
    begin
      logic [31:0] first;
      logic [31:0] second;
      ahb_pair(1, REG_SCRATCH, 32'h0F0F_1234, 0, REG_SCRATCH, '0, first, second);
      if (second != 32'h0F0F_1234) fail($sformatf("SCRATCH read right after its write gives %08h", second));
      ahb_pair(0, REG_ID, '0, 0, REG_SCRATCH, '0, first, second);
      if (first != ID_VALUE || second != 32'h0F0F_1234) fail("back-to-back reads of ID and SCRATCH give wrong data");
      ahb_pair(0, REG_LOOKUPS, '0, 0, REG_HITS, '0, first, second);
      if (first != count_lookups || second != count_hits) fail("back-to-back reads of LOOKUPS and HITS give wrong data");
      ahb_pair(0, REG_SCRATCH, '0, 0, REG_FILLS, '0, first, second);
      if (first != 32'h0F0F_1234 || second != count_fills) fail("back-to-back reads of SCRATCH and FILLS give wrong data");
      ahb_pair(0, REG_RETRIES, '0, 0, REG_ID, '0, first, second);
      if (first != count_retries || second != ID_VALUE) fail("back-to-back reads of RETRIES and ID give wrong data");
      ahb_pair(0, REG_WRITEBACKS, '0, 0, REG_SCRATCH, '0, first, second);
      if (first != count_writebacks || second != 32'h0F0F_1234) fail("back-to-back reads of WRITEBACKS and SCRATCH give wrong data");
      ahb_pair(0, REG_UPDATES, '0, 1, REG_SCRATCH, 32'h0F0F_5678, first, second);
      if (first != count_updates) fail("UPDATES read before a SCRATCH write gives wrong data");
      reg_expect(REG_SCRATCH, 32'h0F0F_5678, '1, "SCRATCH written right after a core register read");
      ahb_pair(1, REG_SCRATCH, 32'h5555_AAAA, 0, REG_UPDATES, '0, first, second);
      if (second != count_updates) fail("UPDATES read right after a SCRATCH write gives wrong data");
      reg_expect(REG_SCRATCH, 32'h5555_AAAA, '1, "SCRATCH after back-to-back transfers");
    end

    note("registers: COUNTER_CLEAR");
    reg_write(REG_COUNTER_CLEAR, 32'd0);
    check_counters("after writing 0 to COUNTER_CLEAR");
    clear_counters();
    check_counters("after COUNTER_CLEAR");
    random_traffic(600, 70, 20, pool, 30);
    wait_quiet(4000);
    check_counters("after traffic following COUNTER_CLEAR");
    finish_run();
  endtask

  task automatic run_reset_core();
    int unsigned pool[$];
    logic [31:0] data;
    bit error;
    bit aborted;
    watchdog_cycles = 30000;

    make_pool(pool, 1, 0, 4, 50);
    for (int i = 0; i < 8; i++) fill(pool[i]);
    reg_write(REG_SCRATCH, 32'hC0DE_0001);
    writeback_mode = READY_RANDOM;
    random_traffic(1600, 60, 20, pool, 0);

    note("reset_core: core reset in mid-traffic at its minimum length");
    fork
      core_reset();
      begin
        #(fabric_period * 5.0);
        ahb_transfer(0, REG_LOOKUPS, '0, 3'd2, data, error, aborted);
        if (!error) fail("core register read during a core reset not answered ERROR");
        ahb_transfer(0, REG_STATUS, '0, 3'd2, data, error, aborted);
        if (error) fail("STATUS read during a core reset answered ERROR");
        else if (data[0]) fail("STATUS reads core out of reset during a core reset");
        reg_expect(REG_SCRATCH, 32'hC0DE_0001, '1, "SCRATCH during a core reset");
        reg_expect(REG_ID, ID_VALUE, '1, "ID during a core reset");
      end
      begin
        for (int i = 0; i < 60; i++) begin
          @(posedge core_clk);
          if (lookup_queue.size() < 2) lookup(make_lpa(pool[rng.range(0, pool.size() - 1)], rng.range(0, 1023)));
          if (update_queue.size() < 1) update(make_lpa(pool[rng.range(0, pool.size() - 1)], rng.range(0, 1023)), rng.next());
        end
      end
    join
    wait_core_ready();
    note($sformatf("reset_core: first lookup after the reset accepted at cycle %0d", last_lookup_accept));
    wait_quiet(4000, 0);
    writeback_mode = READY_ALWAYS;
    wait_quiet(4000);

    note("reset_core: every segment resident before the reset misses");
    foreach (pool[k]) lookup(make_lpa(pool[k], rng.range(0, 1023)));
    wait_quiet(500);
    reg_expect(REG_SCRATCH, 32'hC0DE_0001, '1, "SCRATCH after a core reset");
    reg_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after a core reset");
    check_counters("after a core reset");

    note("reset_core: core reset with an AHB transfer in flight, and asserted near a clock edge");
    for (int i = 0; i < 8; i++) fill(pool[i]);
    random_traffic(1200, 60, 20, pool, 0);
    fork
      begin
        @(posedge core_clk);
        #(core_period - 0.02);
        core_rst_n = 1'b0;
        note("core reset asserted 20 ps before an edge");
        #(minimum_reset_ns());
        core_rst_n = 1'b1;
      end
      begin
        ahb_transfer(0, REG_HITS, '0, 3'd2, data, error, aborted);
        note($sformatf("reset_core: transfer in flight ended with %s", error ? "ERROR" : "OKAY"));
      end
    join
    wait_core_ready();
    lookup(make_lpa(pool[0], 1));
    update(make_lpa(pool[0], 2), 32'h1);
    fill(pool[0]);
    wait_quiet(2000);

    note("reset_core: core reset from four hclk cycles before to five after the start of a core register transfer");
    for (int k = -8; k < 10; k++) begin
      bit write = (k + 8) % 2;
      int lead = k < 0 ? -k / 2 : 0;
      int lag = k < 0 ? 0 : k / 2;
      logic [31:0] held;
      fill(pool[(k + 8) % 8]);
      wait_quiet(1000);
      if (write) make_dirty(pool[(k + 8) % 8]);
      wait_quiet(500);
      held = count_lookups;
      fork
        begin
          repeat (lead) @(posedge hclk);
          ahb_transfer(write, write ? REG_FLUSH : REG_LOOKUPS, {2'b11, 30'd0}, 3'd2, data, error, aborted);
        end
        begin
          @(negedge hclk);
          repeat (lag) @(posedge hclk);
          #(fabric_period * (write ? 0.3 : 0.7));
          core_rst_n = 1'b0;
          #(minimum_reset_ns());
          core_rst_n = 1'b1;
        end
      join
      if (aborted) fail("core register transfer did not end during a core reset");
      if (!write && !error && data != held)
        fail($sformatf("LOOKUPS read with a core reset %0d hclk cycles from its start answered OKAY with %08h, the counter held %08h",
                       lag - lead, data, held));
      wait_core_ready();
      cycles(40);
      check_counters($sformatf("after a core reset %0d hclk cycles from the start of a register transfer", lag - lead));
    end

    note("reset_core: core reset from 4 to 12 ns after a LOOKUPS read is taken, in steps of 0.25 ns");
    for (int step = 0; step < 33; step++) read_across_core_reset(4.0 + 0.25 * real'(step));

    random_traffic(1000, 60, 20, pool, 30);
    finish_run();
  endtask

  task automatic run_reset_fabric();
    int unsigned pool[$];
    logic [31:0] data;
    logic [31:0] lookups_read;
    logic [31:0] before_clear;
    bit error;
    bit aborted;
    int unsigned s;
    logic [31:0] lpa;
    logic [31:0] ppa;
    watchdog_cycles = 40000;

    make_pool(pool, 2, 0, 4, 50);
    for (int i = 0; i < 16; i++) fill(pool[i]);
    reg_write(REG_SCRATCH, 32'hFAB0_0001);
    random_traffic(1500, 60, 20, pool, 0);

    note("reset_fabric: fabric reset in mid-traffic at its minimum length");
    fork
      fabric_reset();
      random_traffic(200, 70, 20, pool, 30);
    join
    @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after a fabric reset");
    reg_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after a fabric reset");
    repeat (4) @(posedge hclk);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS after a fabric reset");
    wait_quiet(4000);
    check_counters("after a fabric reset");

    note("reset_fabric: single transfers of a master that is not reset, hresetn falling between two of their edges");
    wait_quiet(200);
    for (int k = 0; k < 16; k++) transfers_across_fabric_reset(k / 2 + 1, k % 2 ? 0.75 : 0.3);

    note("reset_fabric: fabric reset in each cycle of a core register read, the master not reset");
    ahb_master_reset = 0;
    for (int k = 0; k < 12; k++) begin
      reset_side_t side;
      fork
        ahb_transfer(0, REG_LOOKUPS, '0, 3'd2, data, error, aborted);
        begin
          @(negedge hclk);
          repeat (k) @(posedge hclk);
          #(fabric_period * 0.3);
          hresetn = 1'b0;
          #(minimum_reset_ns());
          hresetn = 1'b1;
          if (trace) note($sformatf("hresetn released at %0t", $time));
        end
      join
      side = reset_side(ahb_accept_time, ahb_done_time);
      if (side == CUT_BY_RESET && !error)
        fail_kind("OKAY across a fabric reset",
                  $sformatf("LOOKUPS read in its data phase when hresetn fell (cycle %0d) answered OKAY with %08h, ERROR expected",
                       k, data));
      if (side != CUT_BY_RESET && error)
        fail_kind("ERROR beside a fabric reset",
                  $sformatf("LOOKUPS read %0s hresetn fell (cycle %0d) answered ERROR", side == ENDED_BEFORE ? "ended before" :
                       "presented after", k));
      if (side != CUT_BY_RESET && !error && data != count_lookups)
        fail_kind("AHB read data", $sformatf("LOOKUPS read %0s hresetn fell (cycle %0d) answered OKAY with %08h, the counter holds %08h",
                       side == ENDED_BEFORE ? "ended before" : "presented after", k, data, count_lookups));
      @(posedge hclk);
      reg_read(REG_LOOKUPS, data);
      if (data != count_lookups) begin
        lookup(make_lpa(pool[0], k));
        wait_quiet(100);
        reg_read(REG_LOOKUPS, before_clear);
        fail_kind("AHB read in the first cycle after hresetn",
                  $sformatf("LOOKUPS reads %0d after a read cut at cycle %0d, expected %0d; %0d after one more lookup",
                            data, k, count_lookups - 1, before_clear));
        if (before_clear == 1) begin
          count_lookups = 1;
          count_hits = 0;
          count_retries = 0;
          count_updates = 0;
          count_fills = 0;
          count_writebacks = 0;
        end
      end
      check_counters($sformatf("after a read cut at cycle %0d", k));
    end

    note("reset_fabric: fabric reset in each cycle of a COUNTER_CLEAR write, the master not reset");
    for (int k = 0; k < 12; k++) begin
      reset_side_t side;
      lookup(make_lpa(pool[0], k));
      wait_quiet(100);
      fork
        ahb_transfer(1, REG_COUNTER_CLEAR, 32'd1, 3'd2, data, error, aborted);
        begin
          @(negedge hclk);
          repeat (k) @(posedge hclk);
          #(fabric_period * 0.6);
          hresetn = 1'b0;
          #(minimum_reset_ns());
          hresetn = 1'b1;
        end
      join
      side = reset_side(ahb_accept_time, ahb_done_time);
      if (side == CUT_BY_RESET && !error)
        fail_kind("OKAY across a fabric reset",
                  $sformatf("COUNTER_CLEAR write in its data phase when hresetn fell (cycle %0d) answered OKAY, ERROR expected", k));
      if (side != CUT_BY_RESET && error)
        fail_kind("ERROR beside a fabric reset",
                  $sformatf("COUNTER_CLEAR write %0s hresetn fell (cycle %0d) answered ERROR", side == ENDED_BEFORE ? "ended before" :
                       "presented after", k));
      repeat (6) @(posedge hclk);
      reg_read(REG_LOOKUPS, lookups_read);
      if (!error && lookups_read != 0)
        fail_kind("write lost", $sformatf("COUNTER_CLEAR write answered OKAY (cycle %0d) but LOOKUPS still reads %0d", k, lookups_read));
      if (lookups_read == 0) begin
        count_lookups = 0;
        count_hits = 0;
        count_retries = 0;
        count_updates = 0;
        count_fills = 0;
        count_writebacks = 0;
      end
      note($sformatf("reset_fabric: clear cut at cycle %0d %s", k, lookups_read == 0 ? "took effect" : "was dropped"));
      check_counters($sformatf("after a clear cut at cycle %0d", k));
      lookup(make_lpa(pool[1], k));
      wait_quiet(100);
      cycles(40);
      check_counters("with no false clear");
    end

    note("reset_fabric: fabric reset in each cycle of a FLUSH write, the master not reset");
    for (int k = 0; k < 10; k++) begin
      int wb_before;
      reset_side_t side;
      s = pool[k % pool.size()];
      if (!state_of(s).possible) continue;
      choose_update(s, 0, lpa, ppa);
      update(lpa, ppa);
      wait_quiet(500);
      wb_before = writebacks_of.exists(s) ? writebacks_of[s] : 0;
      fork
        ahb_transfer(1, REG_FLUSH, {1'b1, 9'd0, s[21:0]}, 3'd2, data, error, aborted);
        begin
          @(negedge hclk);
          repeat (k) @(posedge hclk);
          #(fabric_period * 0.45);
          hresetn = 1'b0;
          #(minimum_reset_ns());
          hresetn = 1'b1;
        end
      join
      side = reset_side(ahb_accept_time, ahb_done_time);
      if (side == CUT_BY_RESET && !error)
        fail_kind("OKAY across a fabric reset",
                  $sformatf("FLUSH write in its data phase when hresetn fell (cycle %0d) answered OKAY, ERROR expected", k));
      if (side != CUT_BY_RESET && error)
        fail_kind("ERROR beside a fabric reset",
                  $sformatf("FLUSH write %0s hresetn fell (cycle %0d) answered ERROR", side == ENDED_BEFORE ? "ended before" :
                       "presented after", k));
      repeat (6) @(posedge hclk);
      cycles(300);
      if (writebacks_of.exists(s) && writebacks_of[s] > wb_before + 1) fail("one FLUSH write cut by reset wrote back twice");
      if (!error && !(writebacks_of.exists(s) && writebacks_of[s] == wb_before + 1))
        fail_kind("write lost", $sformatf("FLUSH write answered OKAY (cycle %0d) but dirty segment %0h was not written back", k, s));
      flush_request(0, s);
      flush_wait(2000);
    end
    ahb_master_reset = 1;

    note("reset_fabric: fabric reset near a clock edge during traffic");
    fork
      begin
        @(posedge hclk);
        #(fabric_period - 0.01);
        hresetn = 1'b0;
        #(minimum_reset_ns());
        hresetn = 1'b1;
      end
      random_traffic(300, 60, 20, pool, 30);
    join
    @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a fabric reset near an edge");
    finish_run();
  endtask

  task automatic run_reset_both();
    int unsigned pool[$];
    int order;
    real offset;
    watchdog_cycles = 40000;

    make_pool(pool, 2, 0, 4, 64);
    for (int i = 0; i < 16; i++) fill(pool[i]);
    writeback_mode = READY_RANDOM;
    note("reset_both: random start state");
    random_traffic(rng.range(400, 2400), 60, 25, pool, 40);
    order = rng.range(0, 2);
    offset = real'(rng.range(0, 1000)) / 1000.0 * 20.0;
    note($sformatf("reset_both: order %0d, offset %0.3f ns", order, offset));
    fork
      begin
        if (order == 2) #(offset);
        core_rst_n = 1'b0;
        #(minimum_reset_ns());
        core_rst_n = 1'b1;
      end
      begin
        if (order == 1) #(offset);
        hresetn = 1'b0;
        #(minimum_reset_ns());
        hresetn = 1'b1;
      end
    join
    wait_core_ready();
    @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after both resets");
    reg_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH after both resets");
    wait_quiet(4000, 0);
    writeback_mode = READY_ALWAYS;
    wait_quiet(4000);
    check_counters("after both resets");
    foreach (pool[k]) lookup(make_lpa(pool[k], rng.range(0, 1023)));
    wait_quiet(500);

    note("reset_both: both resets together, asserted near the edges");
    for (int i = 0; i < 8; i++) fill(pool[i]);
    random_traffic(600, 60, 20, pool, 0);
    @(posedge core_clk);
    #(core_period - 0.01);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(minimum_reset_ns());
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_core_ready();
    writeback_mode = READY_RANDOM;
    random_traffic(1500, 60, 25, pool, 40);
    finish_run();
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = new(seed);
    tag_base = 32'(rng.range(1, 200000));
    $display("l2pc_tb: run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    // Assert both resets with a falling edge before the first clock edge, so that the synchronizers clear at once
    #0.2;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(minimum_reset_ns() + 3.3);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();
    fabric_watch = 1;
    note("out of reset");

    case (test_name)
      "traffic": run_traffic();
      "latency": run_latency();
      "workload": run_workload();
      "fill_limits": run_fill_limits();
      "update": run_update();
      "collisions": run_collisions();
      "reservations": run_reservations();
      "writeback": run_writeback();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run_failed();
      end
    endcase
  end

endmodule
