// Vigevano-QM reference model
package vqm_model_pkg;

  localparam int PORTS = 8;
  localparam int CLASSES = 8;
  localparam int CELLS = 1024;
  localparam int MAX_LENGTH = 2047;

  // Window of uncertainty between a grant and its beat on the bus, in cycles
  localparam longint SURE_BEFORE = 4;
  localparam longint SURE_AFTER = 40;
  localparam longint RESOLVE_DELAY = 48;

  // Gate schedules
  localparam real NEVER = 1.0e18;
  localparam real CLOSED_NOW = -1.0;

  // Gate control bounds, in clk cycles
  // A port leaves an ended entry within LAG_CYCLES, and enters an entry on time when it
  // entered the entry before it at least PROMPT_CYCLES earlier. The last update of a step
  // is on the update bus UPDATE_CYCLES after the step at most, and PICK_CYCLES cover the guard
  // result, the pick and cells of other ports on the egress bus.
  localparam int LAG_CYCLES = 325;
  localparam int PROMPT_CYCLES = 293;
  localparam int UPDATE_CYCLES = 65;
  localparam int PICK_CYCLES = 40;
  localparam real SHORTEST_CYCLE_NS = 3611.0;

  typedef enum int {UNRESOLVED, ADMIT, DROP, MAYBE} outcome_t;
  typedef enum int {UNSEEN, SENT, SKIPPED} observed_t;
  typedef enum int {NO_REASON, SIZE, NOCELL, METER, QUEUE_FULL, PORT_LIMIT, ROOM_OR_LIMIT} reason_t;
  typedef enum int {SURE_NO, SURE_YES, UNSURE} tristate_t;

  typedef class vqm_copy;

  // Frame as sent on the parser bus
  class vqm_frame;
    int id;
    int stream;
    bit [7:0] dest;
    int traffic_class;
    int length;
    byte unsigned data[];
    longint first_cycle;
    longint last_cycle;
    longint verdict_cycle;
    int first_tick;
    int last_tick;
    int cells_taken;
    int accepted_bytes;
    tristate_t refused;
    outcome_t outcome;
    reason_t reason;
    bit resolved;
    bit lost;
    longint free_earliest;
    longint free_latest;
    vqm_copy copies[PORTS];

    function new(int id, int stream, bit [7:0] dest, int traffic_class, int length);
      this.id = id;
      this.stream = stream;
      this.dest = dest;
      this.traffic_class = traffic_class;
      this.length = length;
      data = new[length];
      fill();
      first_cycle = -1;
      last_cycle = -1;
      verdict_cycle = -1;
      refused = SURE_NO;
      outcome = UNRESOLVED;
      reason = NO_REASON;
      free_earliest = 64'h7fff_ffff_ffff_ffff;
      free_latest = 64'h7fff_ffff_ffff_ffff;
    endfunction

    // Fill the payload with the identity and a pseudo-random pattern
    function void fill();
      int unsigned state;
      state = id * 32'h9e37_79b9 + 32'h1234_5677;
      for (int i = 0; i < length; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        data[i] = state[7:0];
      end
      if (length > 0) data[0] = id[7:0];
      if (length > 1) data[1] = id[15:8];
      if (length > 2) data[2] = id[23:16];
      if (length > 3) data[3] = ~id[7:0];
    endfunction

    function int beats();
      return (length + 15) / 16;
    endfunction

    function int cells();
      return (length + 63) / 64;
    endfunction
  endclass

  // One destination copy of a frame
  class vqm_copy;
    vqm_frame frame;
    int port;
    int queue;
    outcome_t outcome;
    reason_t reason;
    observed_t observed;
    longint sop_cycle;
    longint eop_cycle;
    real sop_time;

    function new(vqm_frame frame, int port, int queue);
      this.frame = frame;
      this.port = port;
      this.queue = queue;
      outcome = UNRESOLVED;
      reason = NO_REASON;
      observed = UNSEEN;
      sop_cycle = -1;
      eop_cycle = -1;
      sop_time = -1.0;
    endfunction

    // Admission as far as it is known now
    function bit surely_kept();
      if (observed == SENT) return 1;
      if (observed == SKIPPED) return 0;
      return outcome == ADMIT;
    endfunction

    function bit maybe_kept();
      if (observed == SENT) return 1;
      if (observed == SKIPPED) return 0;
      return outcome != DROP;
    endfunction
  endclass

  // Stream table entry
  class vqm_stream;
    bit [63:0] entry;

    function int max_size();
      return entry[10:0];
    endfunction

    function bit meter_on();
      return entry[11];
    endfunction

    function int rate();
      return entry[21:12];
    endfunction

    function int burst();
      return entry[35:22];
    endfunction

    function int tokens();
      return entry[49:36];
    endfunction

    function int stamp();
      return entry[63:50];
    endfunction

    function int refill(int tick);
      longint total;
      total = longint'(tokens()) + longint'(rate()) * longint'((tick - stamp()) & 16'h3fff);
      if (total > burst()) total = burst();
      return int'(total);
    endfunction
  endclass

  // Gate schedule of one port, in unwrapped ns of the time of day
  class vqm_schedule;
    bit checked;
    real from;
    real checked_until;
    real base;
    real cycle;
    int last;
    int interval[32];
    bit [7:0] gates[32];

    // Gates before a host rewrite, valid in entries that start before mixed_until
    bit [7:0] old_gates[32];
    real mixed_until;

    // Entry held after a backward step of the time of day, seen as at held_time
    real hold_from;
    real hold_until;
    real held_time;

    function new();
      checked = 0;
      from = NEVER;
      checked_until = NEVER;
      base = 0.0;
      cycle = 1.0;
      last = 0;
      mixed_until = -NEVER;
      hold_from = NEVER;
      hold_until = NEVER;
      held_time = 0.0;
      for (int e = 0; e < 32; e++) begin
        interval[e] = 0;
        gates[e] = 0;
        old_gates[e] = 0;
      end
    endfunction

    // Take a list as the host programs it
    function void set_list(real base, real cycle, int last, int intervals[], bit [7:0] gates[]);
      this.base = base;
      this.cycle = cycle;
      this.last = last;
      for (int e = 0; e < 32; e++) begin
        interval[e] = (e <= last) ? intervals[e] : 0;
        this.gates[e] = (e <= last) ? gates[e] : 8'h00;
        old_gates[e] = this.gates[e];
      end
      mixed_until = -NEVER;
    endfunction

    // Rewrite the gates of one entry while the port runs
    // Entries that start before settle may still use the old gates.
    function void rewrite(int entry, bit [7:0] value, real settle);
      if (mixed_until < settle) mixed_until = settle;
      old_gates[entry] = old_gates[entry] | gates[entry];
      gates[entry] = value;
    endfunction

    // Gate of one class in an entry that starts at a time
    function bit open_in(int entry, int traffic_class, real start);
      return gates[entry][traffic_class] || start < mixed_until && old_gates[entry][traffic_class];
    endfunction

    // Entry that holds a time, with its start and the start of its cycle
    function int entry_at(real t, output real start, output real cycle_start);
      int entry;
      cycle_start = base + cycle * $floor((t - base) / cycle);
      start = cycle_start;
      entry = 0;
      while (entry < last && t >= start + interval[entry]) begin
        start = start + interval[entry];
        entry++;
      end
      return entry;
    endfunction

    // Gate of a class at a time: closed, open without end, or the time at which it next closes
    // The last entry runs to the end of the cycle, whatever its interval says.
    function real close_at(int traffic_class, real t);
      real start;
      real cycle_start;
      int entry;
      if (!checked || t < from || t > checked_until) return NEVER;
      if (t >= hold_from && t < hold_until) t = held_time;
      if (t < base) return CLOSED_NOW;
      entry = entry_at(t, start, cycle_start);
      if (!open_in(entry, traffic_class, start)) return CLOSED_NOW;

      // Walk forward to the first entry that closes the class
      for (int step = 0; step <= 2 * (last + 1); step++) begin
        if (entry == last) begin
          cycle_start = cycle_start + cycle;
          start = cycle_start;
          entry = 0;
        end else begin
          start = start + interval[entry];
          entry++;
        end
        if (!open_in(entry, traffic_class, start)) return start;
      end
      return NEVER;
    endfunction

    // Length of an entry that starts at a time in a cycle
    function real entry_length(int entry, real start, real cycle_start);
      return (entry == last) ? cycle_start + cycle - start : real'(interval[entry]);
    endfunction

    function void next_entry(ref int entry, ref real start, ref real cycle_start);
      if (entry == last) begin
        cycle_start = cycle_start + cycle;
        start = cycle_start;
        entry = 0;
      end else begin
        start = start + interval[entry];
        entry++;
      end
    endfunction

    function void previous_entry(ref int entry, ref real start, ref real cycle_start);
      if (entry == 0) begin
        cycle_start = cycle_start - cycle;
        entry = last;
        start = cycle_start;
        for (int e = 0; e < last; e++) start = start + interval[e];
      end else begin
        entry--;
        start = start - interval[entry];
      end
    endfunction

    // Hold the entry of a time after a backward step of the time of day
    // The port stays in that entry until the time of day reaches its end again.
    function void hold_entry(real earlier, real after);
      real start;
      real cycle_start;
      int entry;
      entry = entry_at(earlier, start, cycle_start);
      hold_from = after;
      hold_until = start + entry_length(entry, start, cycle_start);
      held_time = earlier;
    endfunction

    // Latest start of a frame that waits for the window of a class opening at a time
    // The port enters each entry on time, or when late within the lag, and its
    // updates follow. A class counts surely open from then until the window end or
    // the next entry that the port may enter late, where it counts closed until the
    // port steps. The first such stretch in which the frame still fits gives the time.
    // NEVER means that the bound promises the frame nothing in this window.
    function real due_by(int traffic_class, real open, real need, real period);
      real lag_ns;
      real prompt_ns;
      real start;
      real cycle_start;
      real entered;
      real close;
      real sure;
      int entry;
      lag_ns = LAG_CYCLES * period;
      prompt_ns = PROMPT_CYCLES * period;
      close = close_at(traffic_class, open);
      if (close <= open) return NEVER;
      entry = entry_at(open, start, cycle_start);

      // Walk back four entries and assume the worst entry time there
      for (int i = 0; i < 4; i++) previous_entry(entry, start, cycle_start);
      entered = (start < base) ? from : start + lag_ns;

      // Step forward to the window
      for (int i = 0; i < 4; i++) begin
        next_entry(entry, start, cycle_start);
        if (start < base) entered = from;
        else entered = (start - entered >= prompt_ns) ? start : start + lag_ns;
      end

      // Find a stretch of the window that holds the frame
      sure = entered + (UPDATE_CYCLES + PICK_CYCLES) * period;
      if (close >= NEVER) return sure;
      for (int i = 0; i < 2 * (last + 2) && start < close; i++) begin
        real stretch_end;
        real later_start;
        real later_cycle;
        real later_entered;
        int later;
        stretch_end = close;
        later = entry;
        later_start = start;
        later_cycle = cycle_start;
        later_entered = entered;
        for (int k = 0; k < 2 * (last + 2); k++) begin
          next_entry(later, later_start, later_cycle);
          if (later_start >= close) break;
          if (later_start - later_entered < prompt_ns) begin
            stretch_end = later_start;
            break;
          end
          later_entered = later_start;
        end
        if (sure < stretch_end && sure + need <= close) return sure;
        next_entry(entry, start, cycle_start);
        entered = (start - entered >= prompt_ns) ? start : start + lag_ns;
        if (entered > start) sure = entered + (UPDATE_CYCLES + PICK_CYCLES) * period;
      end
      return NEVER;
    endfunction
  endclass

  // Frame queued for one window of its class on one port, judged after the window
  class vqm_probe;
    vqm_frame frame;
    int port;
    real send_at;
    real sent_tod;
    longint sent_cycle;
    real open;
    real close;
    real need;
    real due;
    bit sent;
    bit judged;
    bit held;

    function new(vqm_frame frame, int port, real send_at, real open, real close, real need);
      this.frame = frame;
      this.port = port;
      this.send_at = send_at;
      this.open = open;
      this.close = close;
      this.need = need;
      due = NEVER;
      sent = 0;
      judged = 0;
      held = 0;
    endfunction

    // Fault against the bound, or an empty string
    function string fault(real period);
      vqm_copy c;
      real verdict_tod;
      c = frame.copies[port];
      if (frame.verdict_cycle < 0) return $sformatf("bench: frame %0d of port %0d has no verdict", frame.id, port);
      verdict_tod = sent_tod + (frame.verdict_cycle - sent_cycle) * period;
      if (verdict_tod > open - 100.0) return $sformatf("bench: frame %0d of port %0d was queued %0.0f ns after its window opened", frame.id, port, verdict_tod - open);
      if (close - open < need) begin
        if (c.observed == SENT && c.sop_time >= open && c.sop_time < close)
          return $sformatf("port %0d: frame %0d (%0d bytes, class %0d) started at %0.0f ns in a window from %0.0f to %0.0f ns that is %0.0f ns too short for it",
                           port, frame.id, frame.length, frame.traffic_class, c.sop_time, open, close, need - (close - open));
        return "";
      end
      if (due >= NEVER) return "";
      if (c.observed != SENT || c.sop_time > due)
        return $sformatf("port %0d: frame %0d (%0d bytes, class %0d) was not started by %0.0f ns, %0.0f ns after its window from %0.0f to %0.0f ns opened%s",
                         port, frame.id, frame.length, frame.traffic_class, due, due - open, open, close,
                         (c.observed == SENT) ? $sformatf(" (it started at %0.0f ns)", c.sop_time) : "");
      if (c.sop_time < open) return $sformatf("port %0d: frame %0d started at %0.0f ns, before its window opened at %0.0f ns", port, frame.id, c.sop_time, open);
      return "";
    endfunction
  endclass

  // Transaction-level model of the block
  class vqm_model;
    int queues_per_port;
    int ring;
    int overhead;
    int revision;
    int errors;
    bit verbose;

    bit [31:0] guard_margin;
    bit [31:0] port_ctrl[PORTS];
    bit [31:0] gate_base[PORTS];
    bit [31:0] gate_cycle[PORTS];
    bit [31:0] gate_last[PORTS];
    bit [31:0] cell_limit[PORTS];
    bit [31:0] class_map[PORTS];
    vqm_stream streams[256];
    vqm_schedule schedules[PORTS];
    bit [31:0] gate_list[256];
    bit gate_list_known[256];
    bit meter_unknown[256];

    vqm_frame frames[int];
    vqm_frame pending[$];
    vqm_frame holders[$];
    vqm_copy queue_list[PORTS][$];
    vqm_copy history[PORTS][$];
    longint last_take_cycle;

    int count_size;
    int count_nocell_min;
    int count_nocell_max;
    int count_meter_min;
    int count_meter_max;
    int frames_admitted;
    int copies_sent;
    int copies_dropped[PORTS];
    longint bytes_dropped[PORTS];

    function new();
      errors = 0;
      verbose = 0;
      frames_admitted = 0;
      copies_sent = 0;
      queues_per_port = 8;
      ring = 16;
      overhead = 0;
      revision = 1;
      for (int s = 0; s < 256; s++) streams[s] = new();
      for (int i = 0; i < 256; i++) gate_list_known[i] = 0;
      reset();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR model: %s", text);
    endfunction

    function void set_queues(int queues);
      queues_per_port = queues;
      ring = (queues == 4) ? 32 : 16;
    endfunction

    // Core reset: frames in the block are lost and registers return to reset
    function void reset();
      guard_margin = 200;
      for (int p = 0; p < PORTS; p++) begin
        port_ctrl[p] = 0;
        gate_base[p] = 0;
        gate_cycle[p] = 0;
        gate_last[p] = 0;
        cell_limit[p] = 1024;
        class_map[p] = class_map_reset();
        schedules[p] = new();
        queue_list[p].delete();
        history[p].delete();
      end
      for (int s = 0; s < 256; s++) begin
        streams[s].entry = 64'd2047;
        meter_unknown[s] = 0;
      end
      foreach (frames[id]) begin
        if (!frames[id].resolved || frames[id].outcome != DROP) frames[id].lost = 1;
      end
      frames.delete();
      pending.delete();
      holders.delete();
      last_take_cycle = -100;
      count_size = 0;
      count_nocell_min = 0;
      count_nocell_max = 0;
      count_meter_min = 0;
      count_meter_max = 0;
    endfunction

    function bit [31:0] class_map_reset();
      bit [31:0] value;
      value = 0;
      for (int c = 0; c < CLASSES; c++) value[3 * c +: 3] = 3'(c * queues_per_port / 8);
      return value;
    endfunction

    function int queue_of(int port, int traffic_class);
      int queue;
      queue = class_map[port][3 * traffic_class +: 3];
      if (queue >= queues_per_port) queue = queues_per_port - 1;
      return queue;
    endfunction

    // Registers
    function bit register_known(bit [15:0] address, output bit [31:0] value, output bit [31:0] writable);
      int port;
      int offset;
      writable = 0;
      value = 0;
      if (address >= 16'h1000 && address < 16'h1200) begin
        int s;
        s = (address - 16'h1000) >> 1;
        value = address[0] ? streams[s].entry[63:32] : streams[s].entry[31:0];
        writable = 32'hffff_ffff;
        return !meter_unknown[s];
      end
      if (address >= 16'h2000 && address < 16'h2100) begin
        value = gate_list[address - 16'h2000];
        writable = 32'hffff_ffff;
        return gate_list_known[address - 16'h2000];
      end
      if (address >= 16'h0100 && address < 16'h0180) begin
        port = (address - 16'h0100) >> 4;
        offset = address[3:0];
        case (offset)
          0: begin value = port_ctrl[port]; writable = 32'h7; end
          1: begin value = gate_base[port]; writable = 32'hffff_ffff; end
          2: begin value = gate_cycle[port]; writable = 32'hffff_ffff; end
          3: begin value = gate_last[port]; writable = 32'h1f; end
          4: begin value = cell_limit[port]; writable = 32'h7ff; end
          5: begin value = class_map[port]; writable = 32'hff_ffff; end
          6: return 0;
          default: ;
        endcase
        return 1;
      end
      case (address)
        16'h0000: value = 32'h5651_0000 | revision;
        16'h0001: return 0;
        16'h0002: return 0;
        16'h0003: begin value = guard_margin; writable = 32'hffff; end
        16'h0004: value = count_size;
        16'h0005: begin value = count_nocell_min; return count_nocell_min == count_nocell_max; end
        16'h0006: begin value = count_meter_min; return count_meter_min == count_meter_max; end
        16'h0007: return 0;
        16'h0008: return 0;
        default: ;
      endcase
      return 1;
    endfunction

    function void register_write(bit [15:0] address, bit [31:0] data);
      bit [31:0] value;
      bit [31:0] writable;
      void'(register_known(address, value, writable));
      if (writable == 0) return;
      data = data & writable;
      if (address >= 16'h1000 && address < 16'h1200) begin
        int s;
        s = (address - 16'h1000) >> 1;
        if (address[0]) streams[s].entry[63:32] = data;
        else streams[s].entry[31:0] = data;
        meter_unknown[s] = 0;
        return;
      end
      if (address >= 16'h2000 && address < 16'h2100) begin
        gate_list[address - 16'h2000] = data;
        gate_list_known[address - 16'h2000] = 1;
        return;
      end
      if (address >= 16'h0100 && address < 16'h0180) begin
        int port;
        port = (address - 16'h0100) >> 4;
        case (address[3:0])
          0: port_ctrl[port] = data;
          1: gate_base[port] = data;
          2: gate_cycle[port] = data;
          3: gate_last[port] = data;
          4: cell_limit[port] = data;
          5: class_map[port] = data;
          default: ;
        endcase
        return;
      end
      if (address == 16'h0003) guard_margin = data;
    endfunction

    // Cells held by frames, bounds at a cycle
    function void cells_held(longint cycle, output int held_min, output int held_max);
      held_min = 0;
      held_max = 0;
      foreach (holders[i]) begin
        if (holders[i].free_latest > cycle) held_max += holders[i].cells_taken;
        if (holders[i].free_earliest > cycle) held_min += holders[i].cells_taken;
      end
    endfunction

    function void prune_holders(longint cycle);
      vqm_frame kept[$];
      foreach (holders[i]) if (holders[i].free_latest > cycle || holders[i].cells_taken == 0 && !holders[i].resolved) kept.push_back(holders[i]);
      holders = kept;
    endfunction

    // Parser bus: first beat of a frame accepted
    function void frame_start(vqm_frame frame, longint cycle, int tick);
      frames[frame.id] = frame;
      frame.first_cycle = cycle;
      frame.first_tick = tick;
      frame.cells_taken = 0;
      frame.accepted_bytes = 0;
      frame.refused = SURE_NO;
      holders.push_back(frame);
    endfunction

    // Parser bus: one beat accepted, a cell taken at beats 0, 4, 8 and so on
    function void frame_beat(vqm_frame frame, int beat, int bytes, longint cycle);
      int held_min;
      int held_max;
      if (frame.accepted_bytes + bytes > MAX_LENGTH) return;
      frame.accepted_bytes += bytes;
      if (beat % 4 != 0 || frame.refused != SURE_NO) return;
      cells_held(cycle, held_min, held_max);
      if (CELLS - held_max >= 8 || (CELLS - held_max >= 1 && cycle - last_take_cycle >= 4)) begin
        frame.cells_taken++;
      end else if (CELLS - held_min <= 0) begin
        frame.refused = SURE_YES;
      end else begin
        frame.refused = UNSURE;
        frame.cells_taken++;
      end
      last_take_cycle = cycle;
    endfunction

    // Parser bus: last beat accepted, the verdict follows in the next cycle
    function void frame_end(vqm_frame frame, longint cycle, int tick);
      frame.last_cycle = cycle;
      frame.verdict_cycle = cycle + 1;
      frame.last_tick = tick;
      for (int p = 0; p < PORTS; p++) begin
        if (frame.dest[p]) begin
          frame.copies[p] = new(frame, p, queue_of(p, frame.traffic_class));
          queue_list[p].push_back(frame.copies[p]);
          history[p].push_back(frame.copies[p]);
        end
      end
      pending.push_back(frame);
    endfunction

    // Resolve verdicts once the egress timing around them is known
    function void step(longint cycle);
      while (pending.size() > 0 && pending[0].verdict_cycle + RESOLVE_DELAY <= cycle) begin
        resolve(pending.pop_front());
      end
      if (cycle % 256 == 0) begin
        prune_holders(cycle);
        prune_history(cycle);
      end
    endfunction

    function void prune_history(longint cycle);
      for (int p = 0; p < PORTS; p++) begin
        vqm_copy kept[$];
        for (int i = 0; i < history[p].size(); i++) begin
          vqm_copy c;
          c = history[p][i];
          if (!c.frame.resolved || c.observed == UNSEEN && c.outcome != DROP || c.eop_cycle < 0 && c.observed == SENT || c.eop_cycle > cycle - 400 || c.frame.verdict_cycle > cycle - 400) kept.push_back(c);
        end
        history[p] = kept;
      end
    endfunction

    // Room of one queue at a verdict
    function tristate_t room(int port, int queue, longint verdict);
      int count_max;
      int count_min;
      count_max = 0;
      count_min = 0;
      for (int i = 0; i < history[port].size(); i++) begin
        vqm_copy c;
        c = history[port][i];
        if (c.queue != queue || c.frame.verdict_cycle >= verdict) continue;
        if (c.maybe_kept() && (c.sop_cycle < 0 || c.sop_cycle > verdict - SURE_BEFORE)) count_max++;
        if (c.surely_kept() && (c.sop_cycle < 0 || c.sop_cycle > verdict + SURE_AFTER)) count_min++;
      end
      if (count_max < ring) return SURE_YES;
      if (count_min >= ring) return SURE_NO;
      return UNSURE;
    endfunction

    // Port limit at a verdict
    function tristate_t within_limit(int port, int cells, longint verdict);
      int charged_max;
      int charged_min;
      charged_max = 0;
      charged_min = 0;
      for (int i = 0; i < history[port].size(); i++) begin
        vqm_copy c;
        c = history[port][i];
        if (c.frame.verdict_cycle >= verdict) continue;
        if (c.maybe_kept() && (c.eop_cycle < 0 || c.eop_cycle > verdict - SURE_BEFORE)) charged_max += c.frame.cells();
        if (c.surely_kept() && (c.eop_cycle < 0 || c.eop_cycle > verdict + SURE_AFTER)) charged_min += c.frame.cells();
      end
      if (charged_max + cells <= cell_limit[port][10:0]) return SURE_YES;
      if (charged_min + cells > cell_limit[port][10:0]) return SURE_NO;
      return UNSURE;
    endfunction

    // Verdict of one frame
    function void resolve(vqm_frame frame);
      vqm_stream entry;
      bit any_kept;
      bit any_maybe;
      int low_tick;
      int high_tick;
      frame.resolved = 1;
      entry = streams[frame.stream];
      low_tick = frame.first_tick;
      high_tick = frame.last_tick;

      // Check size, cells and meter in order
      if (frame.length < 64 || frame.length > MAX_LENGTH || frame.length > entry.max_size()) begin
        frame.reason = SIZE;
        count_size++;
      end else if (frame.refused == SURE_YES) begin
        frame.reason = NOCELL;
        count_nocell_min++;
        count_nocell_max++;
      end else if (frame.refused == UNSURE) begin
        frame.reason = NOCELL;
        count_nocell_max++;
        frame.outcome = MAYBE;
      end
      if (frame.reason == NO_REASON && entry.meter_on()) begin
        int refill_low;
        int refill_high;
        if (meter_unknown[frame.stream]) error($sformatf("frame %0d: meter state of stream %0d is not known to the bench", frame.id, frame.stream));
        refill_low = entry.refill(low_tick);
        refill_high = entry.refill(high_tick);
        if (low_tick != high_tick && entry.rate() != 0) error($sformatf("frame %0d: metered frame crosses a tick, the bench cannot predict it", frame.id));
        if (refill_high < frame.length) begin
          frame.reason = METER;
          count_meter_min++;
          count_meter_max++;
        end
      end

      // Keep each destination with room and within its port limit
      any_kept = 0;
      any_maybe = 0;
      for (int p = 0; p < PORTS; p++) begin
        vqm_copy c;
        tristate_t has_room;
        tristate_t fits;
        c = frame.copies[p];
        if (c == null) continue;
        if (frame.reason == SIZE || frame.reason == METER || frame.reason == NOCELL && frame.refused == SURE_YES) begin
          c.outcome = DROP;
          c.reason = frame.reason;
          continue;
        end
        has_room = room(p, c.queue, frame.verdict_cycle);
        fits = within_limit(p, frame.cells(), frame.verdict_cycle);
        if (has_room == SURE_YES && fits == SURE_YES) begin
          c.outcome = (frame.reason == NOCELL) ? MAYBE : ADMIT;
        end else if (has_room == SURE_NO) begin
          c.outcome = DROP;
          c.reason = QUEUE_FULL;
        end else if (has_room == SURE_YES && fits == SURE_NO) begin
          c.outcome = DROP;
          c.reason = PORT_LIMIT;
        end else begin
          c.outcome = (fits == SURE_NO) ? DROP : MAYBE;
          c.reason = ROOM_OR_LIMIT;
        end
        if (c.outcome == ADMIT) any_kept = 1;
        if (c.outcome == MAYBE) any_maybe = 1;
        if (verbose) $display("model: frame %0d port %0d queue %0d room %s limit %s outcome %s", frame.id, p, c.queue, has_room.name(), fits.name(), c.outcome.name());
      end
      if (frame.outcome == UNRESOLVED) frame.outcome = any_kept ? ADMIT : (any_maybe ? MAYBE : DROP);
      if (frame.reason == NOCELL && frame.refused == SURE_YES) frame.outcome = DROP;

      // Charge the meter of an admitted frame
      if (entry.meter_on() && frame.reason == NO_REASON) begin
        if (frame.outcome == ADMIT) begin
          int refill;
          refill = entry.refill(high_tick);
          entry.entry[49:36] = 14'(refill - frame.length);
          entry.entry[63:50] = 14'(high_tick);
        end else if (frame.outcome == MAYBE) begin
          meter_unknown[frame.stream] = 1;
        end
      end

      // Compare with what the egress has shown already
      for (int p = 0; p < PORTS; p++) begin
        vqm_copy c;
        c = frame.copies[p];
        if (c == null) continue;
        check_copy(c);
        if (c.outcome == DROP) remove_from_queue(c);
        if (c.outcome == DROP && c.observed != SENT || c.outcome == MAYBE && c.observed == SKIPPED) begin
          copies_dropped[p]++;
          bytes_dropped[p] += frame.length;
        end
      end
      if (frame.outcome == ADMIT) frames_admitted++;
      update_free_times(frame);
    endfunction

    function void check_copy(vqm_copy c);
      if (!c.frame.resolved) return;
      if (c.outcome == ADMIT && c.observed == SKIPPED) error($sformatf("frame %0d to port %0d was admitted but a later frame of queue %0d left first", c.frame.id, c.port, c.queue));
      if (c.outcome == DROP && c.observed == SENT) error($sformatf("frame %0d to port %0d should have been dropped (%s) but was sent", c.frame.id, c.port, c.reason.name()));
    endfunction

    function void remove_from_queue(vqm_copy c);
      for (int i = 0; i < queue_list[c.port].size(); i++) begin
        if (queue_list[c.port][i] == c) begin
          queue_list[c.port].delete(i);
          return;
        end
      end
    endfunction

    // Times at which a frame's cells may and must be free again
    function void update_free_times(vqm_frame frame);
      longint latest;
      longint earliest;
      bit unknown;
      if (frame.cells_taken == 0) begin
        frame.free_earliest = frame.verdict_cycle;
        frame.free_latest = frame.verdict_cycle;
        return;
      end
      if (frame.outcome == DROP) begin
        frame.free_earliest = frame.verdict_cycle;
        frame.free_latest = frame.verdict_cycle + 40 + 4 * frame.cells_taken;
        return;
      end
      latest = frame.verdict_cycle;
      earliest = 64'h7fff_ffff_ffff_ffff;
      unknown = 0;
      for (int p = 0; p < PORTS; p++) begin
        vqm_copy c;
        c = frame.copies[p];
        if (c == null) continue;
        if (c.observed == SENT && c.eop_cycle >= 0) begin
          if (c.eop_cycle > latest) latest = c.eop_cycle;
        end else if (c.maybe_kept()) begin
          unknown = 1;
        end
      end
      frame.free_latest = unknown ? 64'h7fff_ffff_ffff_ffff : latest + 40 + 4 * frame.cells_taken;
      if (frame.outcome == MAYBE) frame.free_earliest = frame.verdict_cycle;
      else if (!unknown) frame.free_earliest = latest - 12;
    endfunction

    // Egress: first beat of a copy on a port
    function vqm_copy egress_start(int port, int id, longint cycle);
      vqm_copy c;
      if (!frames.exists(id)) begin
        error($sformatf("port %0d sent frame %0d, which is not in the block", port, id));
        return null;
      end
      c = frames[id].copies[port];
      if (c == null) begin
        error($sformatf("port %0d sent frame %0d, which was not addressed to it", port, id));
        return null;
      end
      if (c.observed == SENT) begin
        error($sformatf("port %0d sent frame %0d twice", port, id));
        return null;
      end
      c.sop_cycle = cycle;

      // Older copies of the same queue that did not leave were dropped
      while (queue_list[port].size() > 0) begin
        vqm_copy head;
        int index;
        index = -1;
        for (int i = 0; i < queue_list[port].size(); i++) begin
          if (queue_list[port][i].queue == c.queue) begin
            index = i;
            break;
          end
        end
        if (index < 0) break;
        head = queue_list[port][index];
        queue_list[port].delete(index);
        if (head == c) break;
        head.observed = SKIPPED;
        if (head.frame.resolved && head.outcome == MAYBE) begin
          copies_dropped[port]++;
          bytes_dropped[port] += head.frame.length;
        end
        check_copy(head);
        if (head.frame.resolved) update_free_times(head.frame);
      end
      c.observed = SENT;
      check_copy(c);
      return c;
    endfunction

    // Egress: last beat of a copy on a port
    function void egress_end(vqm_copy c, longint cycle);
      c.eop_cycle = cycle;
      copies_sent++;
      if (c.frame.resolved) update_free_times(c.frame);
    endfunction

    // Head of a queue as far as the model knows it: surely admitted and old enough
    function vqm_copy queue_head(int port, int queue);
      for (int i = 0; i < queue_list[port].size(); i++) begin
        vqm_copy c;
        c = queue_list[port][i];
        if (c.queue != queue) continue;
        if (c.observed == UNSEEN && c.frame.resolved && c.outcome == ADMIT) return c;
        return null;
      end
      return null;
    endfunction

    // Copies still waiting for a port
    function int waiting(int port);
      return queue_list[port].size();
    endfunction

    // Counters at the end of a run, when every frame has been resolved
    function void drop_ranges(output int queue_min, output int queue_max, output int limit_min, output int limit_max,
                              output int nocell_min, output int nocell_max, output int meter_min, output int meter_max);
      queue_min = 0;
      queue_max = 0;
      limit_min = 0;
      limit_max = 0;
      nocell_min = count_nocell_min;
      nocell_max = count_nocell_max;
      meter_min = count_meter_min;
      meter_max = count_meter_max;
      foreach (frames[id]) begin
        vqm_frame f;
        bit seen;
        f = frames[id];
        seen = 0;
        for (int p = 0; p < PORTS; p++) if (f.copies[p] != null && f.copies[p].observed == SENT) seen = 1;
        if (f.reason == NOCELL && f.refused == UNSURE && seen) nocell_max--;
        if (f.reason != NO_REASON && !(f.reason == NOCELL && f.refused == UNSURE)) continue;
        if (f.reason == NOCELL && f.refused == UNSURE && !seen) continue;
        for (int p = 0; p < PORTS; p++) begin
          vqm_copy c;
          c = f.copies[p];
          if (c == null || c.observed == SENT) continue;
          case (c.reason)
            QUEUE_FULL: begin queue_min++; queue_max++; end
            PORT_LIMIT: begin limit_min++; limit_max++; end
            ROOM_OR_LIMIT: begin queue_max++; limit_max++; end
            default: ;
          endcase
        end
      end
    endfunction

    // End of a run: every surely admitted copy has left
    function void final_check();
      int lost;
      lost = 0;
      foreach (frames[id]) begin
        vqm_frame f;
        f = frames[id];
        if (!f.resolved) begin
          error($sformatf("frame %0d has no verdict at the end", id));
          continue;
        end
        for (int p = 0; p < PORTS; p++) begin
          vqm_copy c;
          c = f.copies[p];
          if (c == null) continue;
          if (c.outcome == ADMIT && c.observed != SENT) begin
            lost++;
            if (lost <= 10) error($sformatf("frame %0d was admitted to port %0d queue %0d but never sent", id, p, c.queue));
          end
        end
      end
      if (lost > 10) error($sformatf("%0d admitted copies were never sent", lost));
    endfunction
  endclass

  // Transmit MAC of one port
  class vqm_mac;
    int port;
    real byte_ns;
    bit hold;
    int held;
    real wire_free;
    real cell_end;
    real credit_due[$];
    real window_start;
    real window_end;
    real busy;
    int underruns;
    int frames;
    int errors;
    real close_time;
    int frame_id;
    int waiting_bytes[$];
    bit waiting_first[$];
    bit waiting_last[$];
    real waiting_close[$];
    int waiting_id[$];

    function new(int port);
      this.port = port;
      byte_ns = 8.0;
      hold = 0;
      underruns = 0;
      frames = 0;
      errors = 0;
      flush();
    endfunction

    // Drop everything held, as after a core reset of the switch
    function void flush();
      held = 0;
      wire_free = 0.0;
      cell_end = 0.0;
      credit_due.delete();
      waiting_bytes.delete();
      waiting_first.delete();
      waiting_last.delete();
      waiting_close.delete();
      waiting_id.delete();
      window_start = 0.0;
      window_end = 0.0;
      busy = 0.0;
    endfunction

    function void measure(real start, real stop);
      window_start = start;
      window_end = stop;
      busy = 0.0;
    endfunction

    function real percent();
      if (window_end <= window_start) return 0.0;
      return 100.0 * busy / (window_end - window_start);
    endfunction

    function void add_busy(real start, real stop);
      real low;
      real high;
      low = (start > window_start) ? start : window_start;
      high = (stop < window_end) ? stop : window_end;
      if (high > low) busy += high - low;
    endfunction

    // A cell has arrived completely in the MAC buffer
    function void cell_in(real now, int bytes, bit first, bit last, real close, int id);
      held++;
      if (held > 4) begin
        errors++;
        $display("ERROR mac %0d: cell of frame %0d arrived without credit (%0d cells held)", port, id, held);
      end
      waiting_bytes.push_back(bytes);
      waiting_first.push_back(first);
      waiting_last.push_back(last);
      waiting_close.push_back(close);
      waiting_id.push_back(id);
      if (!hold) schedule(now);
    endfunction

    // Put the waiting cells on the wire
    function void schedule(real now);
      while (waiting_bytes.size() > 0) begin
        int bytes;
        bit first;
        bit last;
        real close;
        int id;
        real start;
        bytes = waiting_bytes.pop_front();
        first = waiting_first.pop_front();
        last = waiting_last.pop_front();
        close = waiting_close.pop_front();
        id = waiting_id.pop_front();
        if (first) begin
          start = (now > wire_free) ? now : wire_free;
          add_busy(start, start + 8.0 * byte_ns);
          start = start + 8.0 * byte_ns;
        end else begin
          start = (now > cell_end) ? now : cell_end;
          if (now > cell_end + 0.001) underruns++;
        end
        cell_end = start + bytes * byte_ns;
        add_busy(start, cell_end);
        credit_due.push_back(cell_end);
        if (last) begin
          frames++;
          wire_free = cell_end + 12.0 * byte_ns;
          add_busy(cell_end, wire_free);
          if (cell_end > close + 0.001) begin
            errors++;
            $display("ERROR mac %0d: last bit of frame %0d leaves the wire at %0.1f ns, after its gate closed at %0.1f ns", port, id, cell_end, close);
          end
        end
      end
    endfunction

    // Move every time by a step of the time of day, so that the wire keeps its pace
    function void shift(real delta);
      wire_free = wire_free + delta;
      cell_end = cell_end + delta;
      window_start = window_start + delta;
      window_end = window_end + delta;
      foreach (credit_due[i]) credit_due[i] = credit_due[i] + delta;
      foreach (waiting_close[i]) if (waiting_close[i] < NEVER) waiting_close[i] = waiting_close[i] + delta;
    endfunction

    function void release_hold(real now);
      hold = 0;
      schedule(now);
    endfunction

    // Credits due by now
    function int credits_due(real now);
      int due;
      due = 0;
      while (credit_due.size() > 0 && credit_due[0] <= now) begin
        void'(credit_due.pop_front());
        due++;
      end
      held -= due;
      return due;
    endfunction

    function bit idle(real now);
      return held == 0 && waiting_bytes.size() == 0 && wire_free <= now;
    endfunction
  endclass

endpackage
