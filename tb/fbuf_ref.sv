// -----------------------------------------------------------------------------
// fbuf_ref.sv
// Transaction-level reference model and scoreboard
// -----------------------------------------------------------------------------

package fbuf_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Sizes and encodings
  // ---------------------------------------------------------------------------

  localparam int LANES       = 8;
  localparam int RING_LINES  = 256;
  localparam int TAGS        = 256;
  localparam int LIST_DEPTH  = 32;

  localparam logic [63:0] NULL_EDGE = 64'hFFFF_FFFE_0000_0000;
  localparam logic [63:0] END_FLAG  = 64'h0000_0001_0000_0000;

  localparam logic [7:0] REG_LANE_ENABLE   = 8'h00;
  localparam logic [7:0] REG_BLOCK_INFO    = 8'h04;
  localparam logic [7:0] REG_TAGS_IN_USE   = 8'h08;
  localparam logic [7:0] REG_ZERO_DEGREE   = 8'h0C;
  localparam logic [7:0] REG_DROPPED_BEATS = 8'h10;
  localparam logic [7:0] REG_CREDIT_BASE   = 8'h20;
  localparam logic [7:0] REG_ERROR_BASE    = 8'h40;
  localparam logic [7:0] REG_MISS_BASE     = 8'h60;

  // Counters are sampled somewhere between the read address handshake and
  // the read data, and count an event a few cycles after the port saw it.
  localparam int COUNT_LAG = 12;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // An own generator keeps the stimulus identical in every simulator.
  class fbuf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) return 0;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Memory contents
  // ---------------------------------------------------------------------------

  function automatic longint unsigned mix64(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Edge record at an edge index of the CSR array. Bit 32 is random, because
  // the block must ignore it. Neighbor 0x7FFFFFFF is reserved for null edges.
  function automatic logic [63:0] memory_edge(longint unsigned seed, longint unsigned index);
    logic [63:0] word;
    word = mix64(index ^ (seed << 1));
    if (word[63:33] == 31'h7FFF_FFFF) word[63:33] = 31'h7FFF_FFFE;
    return word;
  endfunction

  function automatic logic [511:0] memory_line(longint unsigned seed, longint unsigned line);
    logic [511:0] data;
    for (int i = 0; i < 8; i++) data[64*i +: 64] = memory_edge(seed, line * 8 + i);
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [30:0]     vertex;
    longint unsigned offset;
    int              degree;
    longint unsigned first_line;
    int              lines;
    int              first_slot;
    int              last_slot;
    longint          accept_cycle;
    int              lane;
  } descriptor_t;

  typedef struct {
    int     index;
    longint first;
    int     lines;
    int     first_slot;
    int     last_slot;
  } lane_list_t;

  typedef struct {
    logic [63:0] expected;
    bit          known;
    bit          decided;
    bit          in_window;
    longint      cycle;
    int          offset;
    longint      line;
    int          slot;
  } lane_read_t;

  typedef struct {
    int     value;
    longint cycle;
  } event_t;

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  class fbuf_ref;
    longint unsigned seed;
    int              errors;
    longint          cycle;

    // descriptors and memory requests
    descriptor_t     descriptors[$];
    int              by_vertex[int];
    int              ar_expected[longint];
    int              ar_expected_total;
    int              lists_expected;
    int              lists_popped;
    bit              error_line[longint];

    // tags as seen on the read channels
    bit              tag_busy[TAGS];
    longint          tag_line[TAGS];
    longint          tag_issue_cycle[TAGS];
    longint          tag_return_cycle[TAGS];
    bit              tag_used[TAGS];
    int              tags_busy;
    longint          last_r_cycle;
    longint          lines_requested;

    // lanes
    lane_list_t      lists[LANES][$];
    int              last_index[LANES];
    longint          allocated[LANES];
    longint          lines_total[LANES];
    longint          base[LANES];
    longint          base_shown[LANES];
    longint          head_low[LANES];
    bit              shrink_waiting[LANES];
    int              shrink_lines[LANES];
    longint          last_shrink_cycle[LANES];
    lane_read_t      reads[LANES][$];
    longint          reads_returned[LANES];
    int              unchecked_reads;
    int              reads_behind_shrink;
    int              reads_behind_shrink_filled;
    longint          core_live_cycle;

    // counters, as event cycles since the last core reset
    longint          zero_events[$];
    longint          dropped_events[$];
    longint          error_events[LANES][$];
    longint          miss_events[LANES][$];
    longint          core_reset_cycle;

    // lanes whose threshold is 256 for the whole of a run phase
    bit              empty_ring_check[LANES];

    // registers on the register clock
    logic [LANES-1:0] lane_enable;
    int               threshold[LANES];
    longint           enable_from[LANES];
    longint           enable_until[LANES];

    function new(longint unsigned run_seed);
      seed = run_seed;
      errors = 0;
      cycle = 0;
      for (int l = 0; l < LANES; l++) begin
        enable_from[l] = -1;
        enable_until[l] = -1;
      end
      core_reset();
      registers_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void core_reset();
      descriptors.delete();
      by_vertex.delete();
      ar_expected.delete();
      ar_expected_total = 0;
      lists_expected = 0;
      lists_popped = 0;
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        tag_return_cycle[t] = -1000;
      end
      tags_busy = 0;
      last_r_cycle = cycle;
      for (int l = 0; l < LANES; l++) begin
        lists[l].delete();
        reads[l].delete();
        last_index[l] = -1;
        allocated[l] = 0;
        base[l] = 0;
        base_shown[l] = 0;
        head_low[l] = 0;
        shrink_waiting[l] = 0;
        last_shrink_cycle[l] = cycle;
        error_events[l].delete();
        miss_events[l].delete();
      end
      zero_events.delete();
      dropped_events.delete();
      core_reset_cycle = cycle;
    endfunction

    function void registers_reset();
      lane_enable = '0;
      for (int l = 0; l < LANES; l++) begin
        threshold[l] = 1;
        if (enable_from[l] >= 0) enable_until[l] = cycle + COUNT_LAG;
        enable_from[l] = -1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Cycle bookkeeping
    // -------------------------------------------------------------------------

    function void next_cycle(longint now);
      cycle = now;
    endfunction

    // -------------------------------------------------------------------------
    // Frontier
    // -------------------------------------------------------------------------

    function descriptor_t make_descriptor(int vertex, longint unsigned offset, int degree);
      descriptor_t d;
      d.vertex = vertex[30:0];
      d.offset = offset;
      d.degree = degree;
      d.first_line = offset >> 3;
      d.first_slot = int'(offset & 7);
      if (degree > 0) begin
        d.lines = int'(((offset + degree - 1) >> 3) - d.first_line + 1);
        d.last_slot = int'((offset + degree - 1) & 7);
      end else begin
        d.lines = 0;
        d.last_slot = 0;
      end
      d.accept_cycle = -1;
      d.lane = -1;
      return d;
    endfunction

    function void frontier_accept(descriptor_t d);
      d.accept_cycle = cycle;
      if (by_vertex.exists(int'(d.vertex))) fail($sformatf("bench reused vertex %0d", d.vertex));
      by_vertex[int'(d.vertex)] = descriptors.size();
      descriptors.push_back(d);
      if (d.degree == 0) begin
        zero_events.push_back(cycle);
        return;
      end
      lists_expected++;
      for (int j = 0; j < d.lines; j++) begin
        longint line;
        line = longint'(d.first_line) + j;
        if (ar_expected.exists(line)) ar_expected[line] = ar_expected[line] + 1;
        else ar_expected[line] = 1;
      end
      ar_expected_total += d.lines;
    endfunction

    // -------------------------------------------------------------------------
    // Read address and read data channels
    // -------------------------------------------------------------------------

    function void ar_accept(int id, logic [42:0] address, logic [7:0] length, logic [2:0] size,
                            logic [1:0] burst);
      longint line;
      line = longint'(address >> 6);
      if (address[5:0] != 0) fail($sformatf("araddr %h not line aligned", address));
      if (length != 0 || size != 6 || burst != 1)
        fail($sformatf("AR id %0d: arlen %0d arsize %0d arburst %0d", id, length, size, burst));
      if (tag_busy[id]) fail($sformatf("tag %0d reissued while outstanding (line %h)", id, tag_line[id]));
      if (!ar_expected.exists(line) || ar_expected[line] == 0) begin
        fail($sformatf("AR for line %h that no list needs", line));
      end else begin
        ar_expected[line] = ar_expected[line] - 1;
        if (ar_expected[line] == 0) ar_expected.delete(line);
        ar_expected_total--;
      end
      if (!tag_busy[id]) tags_busy++;
      tag_busy[id] = 1;
      tag_used[id] = 1;
      tag_line[id] = line;
      tag_issue_cycle[id] = cycle;
      lines_requested++;
    endfunction

    function bit tag_free_for_stray(int id);
      return !tag_busy[id] && (cycle - tag_return_cycle[id] > 16);
    endfunction

    function void r_accept(int id, bit stray, logic [1:0] response);
      last_r_cycle = cycle;
      if (stray) begin
        dropped_events.push_back(cycle);
        return;
      end
      if (!tag_busy[id]) fail($sformatf("bench returned id %0d that is not outstanding", id));
      tag_busy[id] = 0;
      tags_busy--;
      tag_return_cycle[id] = cycle;
    endfunction

    function bit line_in_error(longint line);
      return error_line.exists(line);
    endfunction

    // -------------------------------------------------------------------------
    // List port
    // -------------------------------------------------------------------------

    function bit lane_was_enabled(int lane, longint since);
      if (enable_from[lane] >= 0) return 1;
      return enable_until[lane] >= since;
    endfunction

    function lane_list_t list_pop(int lane, logic [30:0] vertex, logic [2:0] slot);
      lane_list_t entry;
      int index;
      entry.index = -1;
      if (!by_vertex.exists(int'(vertex))) begin
        fail($sformatf("lane %0d list entry for unknown vertex %0d", lane, vertex));
        return entry;
      end
      index = by_vertex[int'(vertex)];
      if (descriptors[index].degree == 0) fail($sformatf("lane %0d list entry for degree-0 vertex %0d", lane, vertex));
      if (descriptors[index].lane >= 0)
        fail($sformatf("vertex %0d listed on lane %0d after lane %0d", vertex, lane, descriptors[index].lane));
      if (index <= last_index[lane])
        fail($sformatf("lane %0d list out of order: vertex %0d after descriptor %0d", lane, vertex, last_index[lane]));
      if (slot != descriptors[index].first_slot)
        fail($sformatf("lane %0d vertex %0d first slot %0d, expected %0d", lane, vertex, slot,
                       descriptors[index].first_slot));
      if (!lane_was_enabled(lane, descriptors[index].accept_cycle))
        fail($sformatf("vertex %0d went to lane %0d, which was disabled", vertex, lane));
      if (empty_ring_check[lane] && (base[lane] != allocated[lane] || shrink_waiting[lane]))
        fail($sformatf("lane %0d took vertex %0d with %0d lines still in its ring at threshold 256", lane, vertex,
                       allocated[lane] - base[lane]));
      descriptors[index].lane = lane;
      last_index[lane] = index;
      lists_popped++;
      entry.index = index;
      entry.first = allocated[lane];
      entry.lines = descriptors[index].lines;
      entry.first_slot = descriptors[index].first_slot;
      entry.last_slot = descriptors[index].last_slot;
      allocated[lane] += entry.lines;
      lines_total[lane] += entry.lines;
      lists[lane].push_back(entry);
      count_error_lines(lane, entry);
      return entry;
    endfunction

    // -------------------------------------------------------------------------
    // Lane contents
    // -------------------------------------------------------------------------

    // Returns 0 when the line belongs to no list popped so far.
    function bit line_record(int lane, longint line, int slot, output logic [63:0] record);
      for (int i = 0; i < lists[lane].size(); i++) begin
        lane_list_t entry;
        entry = lists[lane][i];
        if (line >= entry.first && line < entry.first + entry.lines) begin
          descriptor_t d;
          int j;
          int low;
          int high;
          bit last;
          longint memory_line_index;
          d = descriptors[entry.index];
          j = int'(line - entry.first);
          low = (j == 0) ? entry.first_slot : 0;
          high = (j == entry.lines - 1) ? entry.last_slot : 7;
          last = (j == entry.lines - 1) && (slot == high);
          memory_line_index = longint'(d.first_line) + j;
          if (slot < low || slot > high) record = NULL_EDGE;
          else if (line_in_error(memory_line_index)) record = NULL_EDGE;
          else record = memory_edge(seed, memory_line_index * 8 + slot) & ~END_FLAG;
          if (last) record = record | END_FLAG;
          return 1;
        end
      end
      record = 'x;
      return 0;
    endfunction

    function void trim_lists(int lane);
      while (lists[lane].size() > 0 && lists[lane][0].first + lists[lane][0].lines <= base[lane])
        void'(lists[lane].pop_front());
    endfunction

    // -------------------------------------------------------------------------
    // Window, reads and shrinks
    // -------------------------------------------------------------------------

    // Called first in every cycle with the lane_visible_lines of that cycle.
    // A read or shrink transferred in the previous cycle was accepted by the
    // lane in this one, against this value.
    function void visible_sample(int lane, int visible);
      longint head;
      if (visible > RING_LINES) fail($sformatf("lane %0d lane_visible_lines %0d above 256", lane, visible));

      // reads of the previous cycle
      for (int i = 0; i < reads[lane].size(); i++) begin
        if (!reads[lane][i].decided) begin
          reads[lane][i].decided = 1;
          reads[lane][i].in_window = reads[lane][i].offset < 8 * visible;
          if (!reads[lane][i].in_window) miss_events[lane].push_back(reads[lane][i].cycle);
        end
      end

      // shrink of the previous cycle
      base_shown[lane] = base[lane];
      if (shrink_waiting[lane]) begin
        int taken;
        taken = (shrink_lines[lane] > visible) ? visible : shrink_lines[lane];
        base[lane] += taken;
        for (int i = 0; i < reads[lane].size(); i++)
          if (reads[lane][i].in_window && reads[lane][i].line < base[lane]) begin
            reads_behind_shrink++;
            if (last_r_cycle >= reads[lane][i].cycle) reads_behind_shrink_filled++;
          end
        shrink_waiting[lane] = 0;
        last_shrink_cycle[lane] = cycle;
        trim_lists(lane);
      end

      // The value shows the read base before the latest shrink.
      head = base_shown[lane] + visible;
      if (cycle > core_live_cycle && head < head_low[lane])
        fail($sformatf("lane %0d head moved back to %0d from %0d (visible %0d)", lane, head,
                       head_low[lane], visible));
      if (head > head_low[lane]) head_low[lane] = head;
      if (head > allocated[lane] && lists_popped == lists_expected)
        fail($sformatf("lane %0d shows %0d visible lines with %0d lines listed", lane, visible,
                       allocated[lane] - base_shown[lane]));
    endfunction

    // Lines that a read transferred now is sure to find in its window
    function int window_lines(int lane);
      return int'(head_low[lane] - base[lane]);
    endfunction

    function void read_accept(int lane, int offset);
      lane_read_t r;
      r.offset = offset;
      r.cycle = cycle;
      r.line = base[lane] + (offset >> 3);
      r.slot = offset & 7;
      r.decided = 0;
      r.in_window = 0;
      r.known = line_record(lane, r.line, r.slot, r.expected);
      reads[lane].push_back(r);
    endfunction

    function void read_return(int lane, logic [63:0] data);
      lane_read_t r;
      logic [63:0] expected;
      if (reads[lane].size() == 0) begin
        fail($sformatf("lane %0d read data with no read outstanding", lane));
        return;
      end
      r = reads[lane].pop_front();
      reads_returned[lane]++;
      if (!r.decided) begin
        fail($sformatf("lane %0d read data in the cycle after its transfer", lane));
        return;
      end
      if (r.in_window && !r.known) begin
        // lines of a list not yet popped, known once it is popped
        if (!line_record(lane, r.line, r.slot, expected)) begin
          unchecked_reads++;
          return;
        end
      end else begin
        expected = r.in_window ? r.expected : NULL_EDGE;
      end
      if (data !== expected)
        fail($sformatf("lane %0d read offset %0d (line %0d slot %0d, cycle %0d, %s window): got %h, expected %h",
                       lane, r.offset, r.line, r.slot, r.cycle, r.in_window ? "in" : "past", data, expected));
    endfunction

    function void shrink_accept(int lane, int lines);
      if (shrink_waiting[lane]) fail("bench shrink bookkeeping");
      shrink_waiting[lane] = 1;
      shrink_lines[lane] = lines;
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    function void write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint made_cycle);
      logic [31:0] old;
      logic [31:0] merged;
      if (address == REG_LANE_ENABLE) begin
        old = 32'(lane_enable);
        for (int b = 0; b < 4; b++) merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
        for (int l = 0; l < LANES; l++) begin
          if (merged[l] && !lane_enable[l]) enable_from[l] = made_cycle;
          if (!merged[l] && lane_enable[l]) begin
            enable_from[l] = -1;
            enable_until[l] = cycle;
          end
        end
        lane_enable = merged[LANES-1:0];
      end
      for (int l = 0; l < LANES; l++) begin
        if (address == REG_CREDIT_BASE + 4 * l) begin
          old = threshold[l];
          for (int b = 0; b < 4; b++) merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
          threshold[l] = (merged > 256) ? 256 : int'(merged);
        end
      end
    endfunction

    function int count_between(ref longint events[$], input longint first, input longint last);
      int count;
      count = 0;
      foreach (events[i]) if (events[i] >= first && events[i] <= last) count++;
      return count;
    endfunction

    // Expected read data as a range, for counters that move during traffic.
    // The address handshake and data cycles bound the sampling point.
    function void expected_register(logic [7:0] address, longint address_cycle, longint data_cycle,
                                    output longint low, output longint high);
      longint sure;
      sure = address_cycle - COUNT_LAG;
      low = 0;
      high = 0;
      case (address)
        REG_LANE_ENABLE: begin
          low = lane_enable;
          high = lane_enable;
        end
        REG_BLOCK_INFO: begin
          low = LANES;
          high = LANES;
        end
        REG_TAGS_IN_USE: begin
          if (settled_tags(address_cycle)) begin
            low = tags_busy;
            high = tags_busy;
          end else begin
            low = 0;
            high = TAGS;
          end
        end
        REG_ZERO_DEGREE: begin
          low = count_between(zero_events, 0, sure);
          high = count_between(zero_events, 0, data_cycle);
        end
        REG_DROPPED_BEATS: begin
          low = count_between(dropped_events, 0, sure);
          high = count_between(dropped_events, 0, data_cycle);
        end
        default: begin
          for (int l = 0; l < LANES; l++) begin
            if (address == REG_CREDIT_BASE + 4 * l) begin
              low = threshold[l];
              high = threshold[l];
            end
            if (address == REG_ERROR_BASE + 4 * l) begin
              if (settled_tags(address_cycle) && all_listed()) begin
                low = error_events[l].size();
                high = low;
              end else begin
                low = 0;
                high = error_events[l].size() + error_lines_unlisted();
              end
            end
            if (address == REG_MISS_BASE + 4 * l) begin
              low = count_between(miss_events[l], 0, sure);
              high = count_between(miss_events[l], 0, data_cycle);
            end
          end
        end
      endcase
    endfunction

    // Tags are counted from allocation, before the address handshake, so the
    // count is exact only while no line request is waiting.
    function bit settled_tags(longint at);
      return ar_expected_total == 0 && (at - last_r_cycle > COUNT_LAG);
    endfunction

    // Error lines are known by lane only once their list has been popped, so
    // the per-lane count is exact only when every list has been popped.
    function void count_error_lines(int lane, lane_list_t entry);
      descriptor_t d;
      d = descriptors[entry.index];
      for (int j = 0; j < entry.lines; j++)
        if (line_in_error(longint'(d.first_line) + j)) error_events[lane].push_back(cycle);
    endfunction

    function int error_lines_unlisted();
      int count;
      count = 0;
      foreach (descriptors[i])
        if (descriptors[i].degree > 0 && descriptors[i].lane < 0)
          for (int j = 0; j < descriptors[i].lines; j++)
            if (line_in_error(longint'(descriptors[i].first_line) + j)) count++;
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Quiet state
    // -------------------------------------------------------------------------

    function bit lane_drained(int lane);
      return reads[lane].size() == 0 && !shrink_waiting[lane] && base[lane] == allocated[lane];
    endfunction

    function bit all_listed();
      return lists_popped == lists_expected;
    endfunction
  endclass

endpackage
