// Seafarer-L2PC testbench records and stimulus
package l2pc_support_pkg;
  import l2pc_ref_pkg::*;

  localparam int SLOTS = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int LOOKUP_LATENCY = 11;
  localparam int LOOKUP_LATENCY_MAX = 20;
  localparam int BEATS = 128;

  localparam logic [1:0] LOOKUP_HIT = 2'd0;
  localparam logic [1:0] LOOKUP_MISS = 2'd1;
  localparam logic [1:0] LOOKUP_RETRY = 2'd2;

  localparam logic [1:0] UPDATE_APPLIED = 2'd0;
  localparam logic [1:0] UPDATE_MISS = 2'd1;
  localparam logic [1:0] UPDATE_OVERFLOW = 2'd2;
  localparam logic [1:0] UPDATE_RETRY = 2'd3;

  localparam logic [1:0] FILL_CACHED = 2'd0;
  localparam logic [1:0] FILL_INCOMPRESSIBLE = 2'd1;
  localparam logic [1:0] FILL_RESIDENT = 2'd2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_FLUSH = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LOOKUPS = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_RETRIES = 12'h018;
  localparam logic [11:0] REG_UPDATES = 12'h01C;
  localparam logic [11:0] REG_FILLS = 12'h020;
  localparam logic [11:0] REG_WRITEBACKS = 12'h024;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4C325043;

  // Pseudo-random numbers independent of the simulator's generator
  class random_source;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'd0, seed};
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Tracked state of one segment
  class segment_state;
    int unsigned segment;
    bit possible = 0;
    bit certain = 0;
    extent_list version[$];
    int version_id[$];
    int outstanding = 0;
    longint last_answer = -100;
    int fill_open = 0;
    bit fill_on_resident = 0;
    longint fill_start = -100;
    longint fill_done = -100;
    longint overflow_answer = -100;
    int generation = 0;

    function new(int unsigned segment);
      this.segment = segment;
    endfunction

    function bit dirty();
      return version.size() > 1;
    endfunction

    function extent_list current();
      return version[version.size() - 1];
    endfunction

    function void forget();
      possible = 0;
      certain = 0;
      version.delete();
      version_id.delete();
    endfunction
  endclass

  // Expected outcome of one accepted lookup
  typedef struct {
    logic [31:0] lpa;
    longint accept;
    int generation;
    bit retry_required;
    bit retry_for_fill;
    bit retry_for_update;
    bit retry_allowed;
    bit hit_allowed;
    bit miss_allowed;
    logic [31:0] ppa;
    int window_count;
    int window_serial[8];
    int own_serial;
    logic [31:0] own_ppa;
  } lookup_expect_t;

  // One accepted update
  typedef struct {
    logic [31:0] lpa;
    logic [31:0] ppa;
    logic [3:0] id;
    longint accept;
    int bank_outstanding;
    int sequence_number;
    int serial;
    bit overtaken;
  } update_record_t;

  // One update waiting in the requester
  typedef struct {
    logic [31:0] lpa;
    logic [31:0] ppa;
    int gap;
    int sequence_number;
  } update_item_t;

  typedef struct {
    logic [31:0] lpa;
    int gap;
  } lookup_item_t;

  typedef struct {
    int unsigned segment;
    int gap;
    bit force_start;
  } fill_item_t;

  function automatic logic [31:0] make_lpa(int unsigned segment, int offset);
    return {segment[21:0], offset[9:0]};
  endfunction

  function automatic int unsigned segment_of(logic [31:0] lpa);
    return int'(lpa[31:10]);
  endfunction

  function automatic int bank_of(int unsigned segment);
    return int'(segment[2:0]);
  endfunction

  // Build a raw segment from extent starts and random pages
  function automatic raw_segment pattern_from_starts(random_source rng, bit starts[ENTRIES]);
    raw_segment raw = new();
    logic [31:0] base = rng.next();
    int run = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i > 0 && starts[i]) begin
        logic [31:0] next_base = rng.next();
        if (next_base == raw.entry[i-1] + 32'd1) next_base = next_base + 32'd7;
        base = next_base;
        run = 0;
      end
      raw.entry[i] = base + 32'(run);
      run++;
    end
    return raw;
  endfunction

  // Random segment with an exact extent count
  function automatic raw_segment make_pattern(random_source rng, int extents);
    bit starts[ENTRIES];
    int placed = 1;
    foreach (starts[i]) starts[i] = 0;
    starts[0] = 1;
    while (placed < extents) begin
      int position = rng.range(1, ENTRIES - 1);
      if (!starts[position]) begin
        starts[position] = 1;
        placed++;
      end
    end
    return pattern_from_starts(rng, starts);
  endfunction

  // Segment of 32 pairs of runs: the first run of pair m ends on a page with bits 0 and m clear, and the second
  // starts one bit (m) away from continuing it. The eight variants put that boundary in each of the eight lanes.
  function automatic raw_segment make_near_misses(random_source rng, int variant);
    raw_segment raw = new();
    for (int m = 0; m < 32; m++) begin
      int first = 32 * m;
      int second = 32 * m + 16 + (3 * m + variant) % 8;
      logic [31:0] last = rng.next() & ~32'd1 & ~(32'd1 << m);
      logic [31:0] base = last - 32'(second - first - 1);
      if (m > 0 && base == raw.entry[first - 1] + 32'd1) begin
        last = last ^ 32'h4000_0000;
        base = last - 32'(second - first - 1);
      end
      for (int i = first; i < second; i++) raw.entry[i] = base + 32'(i - first);
      raw.entry[second] = (last + 32'd1) ^ (32'd1 << m);
      for (int i = second + 1; i < 32 * m + 32; i++) raw.entry[i] = raw.entry[i - 1] + 32'd1;
    end
    return raw;
  endfunction

  // Segment of 64 runs of 16 entries that each carry across bit j of the page address
  function automatic raw_segment make_carries();
    raw_segment raw = new();
    for (int j = 0; j < 64; j++) begin
      logic [31:0] base = (32'd1 << (j % 32)) - 32'd8 + 32'(j / 32);
      if (j > 0 && base == raw.entry[16*j - 1] + 32'd1) base = base ^ 32'h8000_0000;
      for (int i = 0; i < 16; i++) raw.entry[16*j + i] = base + 32'(i);
    end
    return raw;
  endfunction

endpackage
