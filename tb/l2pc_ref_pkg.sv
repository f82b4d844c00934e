// Seafarer-L2PC reference model
package l2pc_ref_pkg;

  localparam int ENTRIES = 1024;
  localparam int MAX_EXTENTS = 64;

  typedef struct packed {
    logic [9:0]  start;
    logic [10:0] length;
    logic [31:0] ppa;
  } extent_t;

  // Pack and unpack the 64-bit extent word
  function automatic logic [63:0] extent_word(extent_t extent);
    return {11'd0, extent.ppa, extent.length, extent.start};
  endfunction

  function automatic extent_t word_extent(logic [63:0] word);
    extent_t extent;
    extent.start = word[9:0];
    extent.length = word[20:10];
    extent.ppa = word[52:21];
    return extent;
  endfunction

  // One raw segment as it stands in DRAM
  class raw_segment;
    logic [31:0] entry[ENTRIES];

    function raw_segment copy();
      raw_segment other = new();
      other.entry = entry;
      return other;
    endfunction
  endclass

  // Extent list of one segment
  class extent_list;
    extent_t item[$];

    function int count();
      return item.size();
    endfunction

    function bit incompressible();
      return item.size() > MAX_EXTENTS;
    endfunction

    function extent_list copy();
      extent_list other = new();
      other.item = item;
      return other;
    endfunction

    function bit same(extent_list other);
      if (other.item.size() != item.size()) return 0;
      foreach (item[k]) if (item[k] != other.item[k]) return 0;
      return 1;
    endfunction

    // Encode a raw segment into runs
    function void encode(raw_segment raw);
      int start = 0;
      item.delete();
      for (int i = 1; i <= ENTRIES; i++) begin
        if (i == ENTRIES || raw.entry[i] != raw.entry[i-1] + 32'd1) begin
          item.push_back('{start: 10'(start), length: 11'(i - start), ppa: raw.entry[start]});
          start = i;
        end
      end
    endfunction

    // Expand back into raw entries
    function void expand(raw_segment raw);
      foreach (item[k])
        for (int i = 0; i < int'(item[k].length); i++)
          raw.entry[int'(item[k].start) + i] = item[k].ppa + 32'(i);
    endfunction

    function int index_of(int offset);
      foreach (item[k])
        if (offset >= int'(item[k].start) && offset < int'(item[k].start) + int'(item[k].length)) return k;
      return -1;
    endfunction

    function logic [31:0] ppa_at(int offset);
      int k = index_of(offset);
      return item[k].ppa + 32'(offset - int'(item[k].start));
    endfunction

    // Check that the extents tile offsets 0 to 1023
    function bit well_formed();
      int next = 0;
      foreach (item[k]) begin
        if (int'(item[k].start) != next || item[k].length == 0) return 0;
        next = next + int'(item[k].length);
      end
      return next == ENTRIES;
    endfunction

    // Start offsets of the eight groups, 1024 for an unused group
    function void group_starts(output int start[8]);
      for (int g = 0; g < 8; g++)
        start[g] = (8 * g < item.size()) ? int'(item[8*g].start) : ENTRIES;
    endfunction

    // Apply one page update; returns 0 for OVERFLOW, when nothing is changed
    function bit update(int offset, logic [31:0] ppa);
      int k = index_of(offset);
      extent_t current = item[k];
      int s = int'(current.start);
      int length = int'(current.length);
      extent_t piece[$];

      // Rule 1: same page
      if (ppa == current.ppa + 32'(offset - s)) return 1;

      // Rule 2: extend the left neighbour
      if (offset == s && k > 0 && ppa == item[k-1].ppa + 32'(item[k-1].length)) begin
        item[k-1].length = item[k-1].length + 11'd1;
        item[k].start = item[k].start + 10'd1;
        item[k].ppa = item[k].ppa + 32'd1;
        item[k].length = item[k].length - 11'd1;
        if (item[k].length == 0) item.delete(k);
        return 1;
      end

      // Rule 3: extend the right neighbour
      if (offset == s + length - 1 && k < item.size() - 1 && ppa + 32'd1 == item[k+1].ppa) begin
        item[k+1].start = item[k+1].start - 10'd1;
        item[k+1].ppa = item[k+1].ppa - 32'd1;
        item[k+1].length = item[k+1].length + 11'd1;
        item[k].length = item[k].length - 11'd1;
        if (item[k].length == 0) item.delete(k);
        return 1;
      end

      // Rule 4: split into up to three extents
      if (offset > s) piece.push_back('{start: 10'(s), length: 11'(offset - s), ppa: current.ppa});
      piece.push_back('{start: 10'(offset), length: 11'd1, ppa: ppa});
      if (offset < s + length - 1)
        piece.push_back('{start: 10'(offset + 1), length: 11'(s + length - 1 - offset),
                          ppa: current.ppa + 32'(offset + 1 - s)});
      if (item.size() - 1 + piece.size() > MAX_EXTENTS) return 0;
      item.delete(k);
      foreach (piece[j]) item.insert(k + j, piece[j]);
      return 1;
    endfunction
  endclass

  // DRAM copy of the map
  class dram_map;
    raw_segment content[int unsigned];

    // Give a segment never written a plain sequential map
    function raw_segment read(int unsigned segment);
      if (!content.exists(segment)) begin
        raw_segment raw = new();
        foreach (raw.entry[i]) raw.entry[i] = (segment << 10) + 32'(i);
        content[segment] = raw;
      end
      return content[segment];
    endfunction

    function void set(int unsigned segment, raw_segment raw);
      content[segment] = raw.copy();
    endfunction

    // Replace the segment with the extents of a write-back
    function void write_back(int unsigned segment, extent_list list);
      raw_segment raw = read(segment);
      list.expand(raw);
    endfunction

    // Write one page after a MISS or OVERFLOW update
    function void write_page(int unsigned segment, int offset, logic [31:0] ppa);
      raw_segment raw = read(segment);
      raw.entry[offset] = ppa;
    endfunction
  endclass

endpackage
