// Vigevano-QM top-level testbench
module vqm_tb;
  import vqm_model_pkg::*;

  localparam real REG_PERIOD = 40.0;

  // Cycles a gate must have been open before a lower class may not pass it
  // A late port can count a class closed for the lag, and its updates follow.
  localparam int PRIORITY_SETTLE = LAG_CYCLES + UPDATE_CYCLES;

  // Clocks, resets and time of day
  real period_ns = 11.111;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [31:0] tod_ns = 0;
  longint cycle = 0;
  real edge_time = 0.0;
  real tod_offset = 1000.0;

  // Parser bus
  logic in_valid = 0;
  logic in_ready;
  logic [127:0] in_data = 0;
  logic in_sop = 0;
  logic in_eop = 0;
  logic [3:0] in_bytes = 0;
  logic [7:0] in_stream = 0;
  logic [7:0] in_dest = 0;
  logic [2:0] in_tc = 0;

  // Egress bus and credits
  logic out_valid;
  logic out_ready = 1;
  logic [127:0] out_data;
  logic [2:0] out_port;
  logic out_sop;
  logic out_eop;
  logic [3:0] out_bytes;
  logic [7:0] credit_return = 0;

  // Register port
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // BIST and scan
  logic bist_enable = 0;
  logic [3:0] bist_select = 0;
  logic bist_port_b = 0;
  logic [10:0] bist_addr = 0;
  logic [63:0] bist_wdata = 0;
  logic bist_write = 0;
  logic bist_read = 0;
  logic [63:0] bist_rdata;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

  vqm dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_bytes(in_bytes),
    .in_stream(in_stream),
    .in_dest(in_dest),
    .in_tc(in_tc),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_port(out_port),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_bytes(out_bytes),
    .credit_return(credit_return),
    .tod_ns(tod_ns),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_rdata(bist_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  vqm_model model;
  vqm_mac macs[PORTS];
  string test_name;
  int errors = 0;
  int unsigned random_state = 32'h2545_f491;
  int next_id = 1;
  bit running = 0;
  bit in_core_reset = 1;
  longint reset_release_cycle = 0;
  bit sweep_checked = 1;
  real reset_fall_time = 0.0;

  // Parser driver
  vqm_frame send_queue[$];
  vqm_frame drive_frame;
  int drive_beat;
  bit shown = 0;
  bit ready_seen = 0;
  int beat_gap_percent = 0;
  bit align_meter = 0;

  // Traffic generator
  bit generate_on = 0;
  bit [7:0] generate_ports = 8'hff;
  int generate_size = 64;
  int generate_limit = 8;
  int generate_next = 0;
  bit generate_multicast = 0;
  int generate_class = -1;
  int generate_bytes = 6000;
  int generated[PORTS];
  int completed[PORTS];
  longint generated_bytes[PORTS];
  longint completed_bytes[PORTS];

  // Egress monitor
  bit out_ready_random = 0;
  bit port_busy[PORTS];
  byte unsigned port_bytes[PORTS][$];
  int port_beat[PORTS];
  vqm_copy port_copy[PORTS];
  real port_close[PORTS];
  int bus_cell_port = -1;
  bit hold_seen = 0;
  logic [127:0] hold_data;
  logic [2:0] hold_port;
  logic hold_sop;
  logic hold_eop;
  logic [3:0] hold_bytes;
  bit check_priority = 1;
  bit out_ready_stop = 0;
  int gated_choices = 0;

  // Cells on the bus and credit pulses, logged for the round-robin case
  bit cell_log_on = 0;
  int cell_log_port[$];
  longint cell_log_cycle[$];
  longint credit_pulse_cycle[PORTS][$];

  // Latency measurement
  bit offer_logged[PORTS];
  int latency_max = 0;
  int latency_count[2];
  bit latency_on = 0;

  // MAC credits
  int credit_owed[PORTS];

  // Frames queued for gate windows, and frames that no window of theirs fits
  vqm_probe probes[$];
  vqm_probe cut_probe;
  vqm_frame held_frames[$];
  int held_ports[$];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_time <= $realtime;
  end

  // Helpers
  function int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function void fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function real now_tod();
    return $realtime + tod_offset;
  endfunction

  function real upcoming_tod();
    return edge_time + period_ns + tod_offset;
  endfunction

  function int tick_of(real tod);
    longint whole;
    whole = longint'($floor(tod));
    return int'(whole[23:10]);
  endfunction

  function bit [31:0] tod_bits(real tod);
    longint whole;
    whole = longint'($floor(tod));
    return whole[31:0];
  endfunction

  function vqm_frame make_frame(int stream, bit [7:0] dest, int traffic_class, int length);
    vqm_frame frame;
    frame = new(next_id, stream, dest, traffic_class, length);
    next_id++;
    for (int p = 0; p < PORTS; p++) begin
      if (dest[p]) begin
        generated[p]++;
        generated_bytes[p] += length;
      end
    end
    return frame;
  endfunction

  function void send(vqm_frame frame);
    send_queue.push_back(frame);
  endfunction

  function int outstanding(int port);
    return generated[port] - completed[port] - model.copies_dropped[port];
  endfunction

  function longint backlog(int port);
    return generated_bytes[port] - completed_bytes[port] - model.bytes_dropped[port];
  endfunction

  // Step the time of day, with the MACs' wire times moved along
  function void step_tod(real delta);
    tod_offset = tod_offset + delta;
    for (int p = 0; p < PORTS; p++) begin
      macs[p].shift(delta);
      if (port_close[p] < NEVER) port_close[p] = port_close[p] + delta;
      if (model.schedules[p].checked && model.schedules[p].from > now_tod()) model.schedules[p].from = now_tod();
    end
    $display("time of day stepped by %0.0f ns at %0.1f ns", delta, $realtime);
  endfunction

  // Gate state of a class at a time, and the time at which it next closes
  function real gate_close(int port, int traffic_class, real t);
    return model.schedules[port].close_at(traffic_class, t);
  endfunction

  // Every negative edge: time of day, egress, MACs, parser bus, model
  always @(negedge clk) begin
    if (running) begin
      tod_ns <= tod_bits(upcoming_tod());
      if (!rst_n) begin
        check_reset_outputs();
      end else begin
        parser_step();
        egress_step();
      end
      mac_step();
      model.step(cycle);
    end
  end

  // in_ready stays low for the stream-table sweep after the core reset
  always @(negedge clk) begin
    if (running && rst_n && !sweep_checked && in_ready === 1'b1) begin
      sweep_checked = 1;
      if (cycle - reset_release_cycle < 256) fail($sformatf("in_ready rose %0d cycles after the core reset, before the sweep could finish", cycle - reset_release_cycle));
    end
  end

  function void check_reset_outputs();
    if (in_core_reset && $realtime > 30.0 && $realtime - reset_fall_time > period_ns) begin
      if (in_ready !== 1'b0) fail("in_ready is not low during the core reset");
      if (out_valid !== 1'b0) fail("out_valid is not low during the core reset");
    end
  endfunction

  // Parser bus driver
  function void parser_step();
    int bytes;
    if (shown && ready_seen) begin
      bytes = (drive_beat == drive_frame.beats() - 1) ? drive_frame.length - 16 * drive_beat : 16;
      if (drive_beat == 0) model.frame_start(drive_frame, cycle, tick_of(edge_time + tod_offset));
      model.frame_beat(drive_frame, drive_beat, bytes, cycle);
      if (drive_beat == drive_frame.beats() - 1) begin
        model.frame_end(drive_frame, cycle, tick_of(edge_time + tod_offset + 2.0 * period_ns));
        drive_frame = null;
      end else begin
        drive_beat++;
      end
    end
    if (cycle < reset_release_cycle + 2) ready_seen = 0;
    if (drive_frame == null) begin
      if (send_queue.size() == 0) generate_frame();
      if (send_queue.size() > 0 && meter_aligned(send_queue[0])) begin
        drive_frame = send_queue.pop_front();
        drive_beat = 0;
      end
    end
    shown = drive_frame != null && (beat_gap_percent == 0 || random_range(0, 99) >= beat_gap_percent);
    if (shown) show_beat();
    else in_valid = 0;
    ready_seen = in_ready === 1'b1;
  endfunction

  // Metered frames start and end in one tick when the test asks for it
  function bit meter_aligned(vqm_frame frame);
    real start;
    real stop;
    if (!align_meter) return 1;
    start = upcoming_tod();
    stop = start + (frame.beats() + 12) * period_ns;
    return tick_of(start) == tick_of(stop) && longint'($floor(start)) % 1024 > 40;
  endfunction

  function void show_beat();
    logic [127:0] data;
    int last;
    last = drive_frame.beats() - 1;
    data = '0;
    for (int i = 0; i < 16; i++) begin
      int index;
      index = 16 * drive_beat + i;
      data[8 * i +: 8] = (index < drive_frame.length) ? drive_frame.data[index] : 8'(random_next());
    end
    in_valid = 1;
    in_data = data;
    in_sop = drive_beat == 0;
    in_eop = drive_beat == last;
    in_bytes = (drive_beat == last) ? 4'(drive_frame.length - 16 * last) : 4'(random_next());
    in_stream = (drive_beat == 0) ? 8'(drive_frame.stream) : 8'(random_next());
    in_dest = (drive_beat == 0) ? drive_frame.dest : 8'(random_next());
    in_tc = (drive_beat == 0) ? 3'(drive_frame.traffic_class) : 3'(random_next());
  endfunction

  // Traffic generator: feeds the port with the least outstanding bytes
  function void generate_frame();
    int port;
    bit [7:0] dest;
    int length;
    int traffic_class;
    longint least;
    if (!generate_on) return;
    port = -1;
    least = 0;
    for (int k = 0; k < PORTS; k++) begin
      int candidate;
      candidate = (generate_next + k) % PORTS;
      if (!generate_ports[candidate] || outstanding(candidate) >= generate_limit || backlog(candidate) >= generate_bytes) continue;
      if (port < 0 || backlog(candidate) < least) begin
        port = candidate;
        least = backlog(candidate);
      end
    end
    if (port < 0) return;
    dest = 8'(1 << port);
    if (generate_multicast) begin
      case (random_range(0, 5))
        0: dest = 8'h06;
        1: dest = 8'hff;
        2: dest = 8'h81;
        3: dest = 8'h3c;
        4: dest = 8'(random_next()) | dest;
        default: ;
      endcase
      dest = (dest & generate_ports) | 8'(1 << port);
      for (int p = 0; p < PORTS; p++) if (dest[p] && outstanding(p) >= generate_limit) dest[p] = 0;
      dest = dest | 8'(1 << port);
    end
    length = generate_size;
    if (generate_size == 0) begin
      case (random_range(0, 7))
        0: length = 64;
        1: length = 65;
        2: length = 128;
        3: length = 1518;
        4: length = 576;
        5: length = 127;
        default: length = random_range(64, 1518);
      endcase
    end
    traffic_class = (generate_class >= 0) ? generate_class : random_range(0, 7);
    send(make_frame(random_range(64, 127), dest, traffic_class, length));
    generate_next = port + 1;
  endfunction

  // Egress monitor and scoreboard
  function void egress_step();
    bit take;
    if (out_valid !== 1'b1) begin
      if (hold_seen) fail("out_valid fell while out_ready was low");
      hold_seen = 0;
      out_ready = out_ready_random ? (random_range(0, 3) != 0) : !out_ready_stop;
      return;
    end
    if (hold_seen && (out_data !== hold_data || out_port !== hold_port || out_sop !== hold_sop || out_eop !== hold_eop || out_bytes !== hold_bytes))
      fail("egress outputs changed while out_ready was low");
    if (latency_on) log_latency();
    take = out_ready_random ? (random_range(0, 3) != 0) : !out_ready_stop;
    out_ready = take;
    hold_seen = !take;
    hold_data = out_data;
    hold_port = out_port;
    hold_sop = out_sop;
    hold_eop = out_eop;
    hold_bytes = out_bytes;
    if (take) egress_beat(cycle + 1, edge_time + period_ns + tod_offset);
  endfunction

  function void log_latency();
    int port;
    int id;
    int latency;
    port = out_port;
    if (!out_sop || port_busy[port] || offer_logged[port]) return;
    offer_logged[port] = 1;
    id = {out_data[23:16], out_data[15:8], out_data[7:0]};
    if (!model.frames.exists(id)) return;
    latency = int'(cycle - model.frames[id].last_cycle);
    latency_count[model.frames[id].last_cycle % 2]++;
    if (latency > latency_max) latency_max = latency;
    if (latency > 8) fail($sformatf("frame %0d: latency %0d cycles from its last beat in to its first beat out", id, latency));
  endfunction

  function void egress_beat(longint beat_cycle, real beat_time);
    int port;
    int bytes;
    port = out_port;
    offer_logged[port] = 0;
    if (bus_cell_port >= 0 && port != bus_cell_port) fail($sformatf("port %0d beat inside a cell of port %0d", port, bus_cell_port));
    if (!out_eop && out_bytes != 0) fail("out_bytes is not 0 on a beat without out_eop");
    if (out_sop && port_busy[port]) fail($sformatf("port %0d: new frame before the last one ended", port));
    if (!out_sop && !port_busy[port]) begin
      fail($sformatf("port %0d: beat outside a frame", port));
      return;
    end
    bytes = out_eop ? ((out_bytes == 0) ? 16 : int'(out_bytes)) : 16;
    if (out_sop) begin
      port_busy[port] = 1;
      port_bytes[port].delete();
      port_beat[port] = 0;
      port_copy[port] = null;
    end
    for (int i = 0; i < bytes; i++) port_bytes[port].push_back(out_data[8 * i +: 8]);
    if (out_sop) egress_frame_start(port, beat_cycle, beat_time);
    if (cell_log_on && port_beat[port] % 4 == 0) log_cell(port, beat_cycle);

    // Hand each finished cell to the MAC
    if (port_beat[port] % 4 == 3 || out_eop) begin
      int cell_bytes;
      cell_bytes = 16 * (port_beat[port] % 4) + bytes;
      completed_bytes[port] += cell_bytes;
      bus_cell_port = -1;
      macs[port].cell_in(beat_time, cell_bytes, port_beat[port] < 4, out_eop, port_close[port],
                         (port_copy[port] != null) ? port_copy[port].frame.id : -1);
    end else begin
      bus_cell_port = port;
    end
    port_beat[port]++;
    if (out_eop) egress_frame_end(port, beat_cycle);
  endfunction

  function void log_cell(int port, longint beat_cycle);
    cell_log_port.push_back(port);
    cell_log_cycle.push_back(beat_cycle);
  endfunction

  function void egress_frame_start(int port, longint beat_cycle, real beat_time);
    int id;
    vqm_copy c;
    id = {port_bytes[port][2], port_bytes[port][1], port_bytes[port][0]};
    port_close[port] = NEVER;
    if (port_bytes[port][3] != 8'(~id[7:0])) begin
      fail($sformatf("port %0d: frame starts with a damaged identity", port));
      return;
    end
    c = model.egress_start(port, id, beat_cycle);
    port_copy[port] = c;
    if (c == null) return;
    c.sop_time = beat_time;

    // Check the gate and the priority rule at the start
    port_close[port] = gate_close(port, c.frame.traffic_class, beat_time);
    if (port_close[port] < 0.0) fail($sformatf("port %0d: frame %0d of class %0d started while its gate was closed", port, id, c.frame.traffic_class));
    if (check_priority && !out_ready_random) begin
      bit choice;
      choice = 0;
      for (int q = 0; q < model.queues_per_port; q++) begin
        vqm_copy head;
        if (q == c.queue) continue;
        head = model.queue_head(port, q);
        if (head == null || head.frame.verdict_cycle > beat_cycle - 16) continue;
        if (model.schedules[port].checked && !surely_passing(port, head.frame, beat_time)) continue;
        choice = model.schedules[port].checked;
        if (head.frame.traffic_class > c.frame.traffic_class || head.frame.traffic_class == c.frame.traffic_class && q > c.queue)
          fail($sformatf("port %0d: frame %0d (class %0d, queue %0d) went before frame %0d (class %0d, queue %0d)",
                         port, id, c.frame.traffic_class, c.queue, head.frame.id, head.frame.traffic_class, q));
      end
      if (choice) gated_choices++;
    end
  endfunction

  // A gated head surely passes when its gate has been open for a while and even
  // the largest MAC backlog leaves its frame inside the window
  function bit surely_passing(int port, vqm_frame frame, real beat_time);
    real opened;
    real close;
    real finish;
    int held_cells;
    opened = beat_time - PRIORITY_SETTLE * period_ns;
    if (opened < model.schedules[port].from || beat_time > model.schedules[port].checked_until) return 0;
    close = gate_close(port, frame.traffic_class, opened);
    if (close < 0.0 || close <= beat_time) return 0;
    if (close >= NEVER) return 1;
    held_cells = macs[port].held + credit_owed[port] + 2;
    if (held_cells > 4) held_cells = 4;
    finish = beat_time + model.guard_margin + (84.0 * held_cells + frame.length + model.overhead) * macs[port].byte_ns;
    return finish + 200.0 <= close;
  endfunction

  function void egress_frame_end(int port, longint beat_cycle);
    vqm_copy c;
    c = port_copy[port];
    port_busy[port] = 0;
    completed[port]++;
    if (c == null) return;
    if (port_bytes[port].size() != c.frame.length) begin
      fail($sformatf("port %0d: frame %0d left with %0d bytes, sent with %0d", port, c.frame.id, port_bytes[port].size(), c.frame.length));
    end else begin
      for (int i = 0; i < c.frame.length; i++) begin
        if (port_bytes[port][i] != c.frame.data[i]) begin
          fail($sformatf("port %0d: frame %0d byte %0d is %02x, sent as %02x", port, c.frame.id, i, port_bytes[port][i], c.frame.data[i]));
          break;
        end
      end
    end
    model.egress_end(c, beat_cycle);
  endfunction

  // MACs: drain at the port speed and return credits
  function void mac_step();
    real now;
    now = edge_time + period_ns + tod_offset;
    for (int p = 0; p < PORTS; p++) begin
      credit_owed[p] += macs[p].credits_due(now);
      if (credit_owed[p] > 0 && rst_n) begin
        credit_return[p] = 1;
        credit_owed[p]--;
        if (cell_log_on) credit_pulse_cycle[p].push_back(cycle + 1);
      end else begin
        credit_return[p] = 0;
      end
    end
  endfunction

  // Register host, four-phase in reg_clk
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 3000);
    if (waited >= 3000) fail($sformatf("register access to %04x was never acknowledged", address));
    read_data = reg_rdata;
    if (write) model.register_write(address, data);
    reg_req <= 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 3000);
    if (waited >= 3000) fail("reg_ack never fell");
  endtask

  task automatic wait_ack(bit level);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== level && waited < 3000);
    if (waited >= 3000) fail($sformatf("reg_ack did not become %0d", level));
  endtask

  task automatic reg_write_task(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  // Read a register and compare it with the model where the model knows it
  task automatic reg_check(input bit [15:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] writable;
    reg_read(address, data);
    if (model.register_known(address, expected, writable) && data !== expected)
      fail($sformatf("register %04x reads %08x, expected %08x", address, data, expected));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %04x reads %08x, expected %08x", address, data, expected));
  endtask

  // BIST port accesses
  task automatic bist_write_word(input int select, input bit port_b, input int address, input bit [63:0] data);
    @(negedge clk);
    bist_enable <= 1;
    bist_select <= 4'(select);
    bist_port_b <= port_b;
    bist_addr <= 11'(address);
    bist_wdata <= data;
    bist_write <= 1;
    bist_read <= 0;
    @(negedge clk);
    bist_write <= 0;
  endtask

  task automatic bist_read_word(input int select, input bit port_b, input int address, output bit [63:0] data);
    @(negedge clk);
    bist_enable <= 1;
    bist_select <= 4'(select);
    bist_port_b <= port_b;
    bist_addr <= 11'(address);
    bist_write <= 0;
    bist_read <= 1;
    @(negedge clk);
    bist_read <= 0;
    repeat (4) @(negedge clk);
    data = bist_rdata;
  endtask

  // Resets
  task automatic core_reset_begin();
    rst_n = 0;
    reset_fall_time = $realtime;
    in_core_reset = 1;
    flush_traffic();
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    reset_release_cycle = cycle;
    in_core_reset = 0;
    sweep_checked = 0;
  endtask

  // Everything in the block is lost at a core reset
  function void flush_traffic();
    if (drive_frame != null) drive_frame = null;
    send_queue.delete();
    shown = 0;
    ready_seen = 0;
    in_valid = 0;
    bus_cell_port = -1;
    hold_seen = 0;
    model.reset();
    for (int p = 0; p < PORTS; p++) begin
      port_busy[p] = 0;
      port_copy[p] = null;
      offer_logged[p] = 0;
      credit_owed[p] = 0;
      macs[p].flush();
      generated[p] = 0;
      completed[p] = 0;
      generated_bytes[p] = 0;
      completed_bytes[p] = 0;
      model.copies_dropped[p] = 0;
      model.bytes_dropped[p] = 0;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_tod(real t);
    while (upcoming_tod() < t) @(negedge clk);
  endtask

  // Wait for the stream table sweep after a core reset
  task automatic wait_in_ready();
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) fail("in_ready did not rise after the core reset");
  endtask

  // Wait until everything sent has a verdict and every waiting copy has left
  task automatic wait_drained(int limit_cycles, bit [7:0] ports = 8'hff);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = send_queue.size() > 0 || drive_frame != null || model.pending.size() > 0;
      for (int p = 0; p < PORTS; p++) if (ports[p] && (model.waiting(p) > 0 || port_busy[p])) busy = 1;
    end while (busy && waited < limit_cycles);
    if (busy) begin
      fail($sformatf("traffic did not drain within %0d cycles", limit_cycles));
      for (int p = 0; p < PORTS; p++) if (model.waiting(p) > 0) $display("  port %0d: %0d copies waiting, credits owed %0d, mac held %0d", p, model.waiting(p), credit_owed[p], macs[p].held);
    end
  endtask

  task automatic wait_macs_idle();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (!macs[p].idle(upcoming_tod()) || credit_owed[p] > 0) busy = 1;
    end while (busy);
  endtask

  function void set_speed(int port, int speed);
    macs[port].byte_ns = (speed == 0) ? 8.0 : ((speed == 1) ? 80.0 : 800.0);
  endfunction

  function void hold_mac(int port);
    macs[port].hold = 1;
  endfunction

  function void release_mac(int port);
    macs[port].release_hold(upcoming_tod());
  endfunction

  // Program a gate list and enable it
  task automatic program_gates(int port, real base, int cycle_ns, int last, int intervals[], bit [7:0] gates[], int speed);
    write_gate_list(port, last, intervals, gates);
    start_gates(port, base, cycle_ns, last, intervals, gates, speed);
  endtask

  task automatic write_gate_list(int port, int last, int intervals[], bit [7:0] gates[]);
    for (int e = 0; e <= last; e++) reg_write_task(16'h2000 + 16'(32 * port + e), {gates[e], 24'(intervals[e])});
  endtask

  task automatic start_gates(int port, real base, int cycle_ns, int last, int intervals[], bit [7:0] gates[], int speed);
    reg_write_task(16'h0101 + 16'(16 * port), tod_bits(base));
    reg_write_task(16'h0102 + 16'(16 * port), cycle_ns);
    reg_write_task(16'h0103 + 16'(16 * port), last);
    model.schedules[port].set_list(base, cycle_ns, last, intervals, gates);
    model.schedules[port].checked_until = NEVER;
    model.schedules[port].from = NEVER;
    model.schedules[port].checked = 1;
    reg_write_task(16'h0100 + 16'(16 * port), 32'(1 | speed << 1));
    model.schedules[port].from = now_tod();
  endtask

  task automatic gates_off(int port, int speed);
    model.schedules[port].checked_until = now_tod();
    reg_write_task(16'h0100 + 16'(16 * port), 32'(speed << 1));
    model.schedules[port].checked = 0;
  endtask

  // End of every run: all admitted frames sent, every cell free, counters right
  task automatic final_checks();
    int queue_min;
    int queue_max;
    int limit_min;
    int limit_max;
    int nocell_min;
    int nocell_max;
    int meter_min;
    int meter_max;
    bit [31:0] value;
    generate_on = 0;
    for (int p = 0; p < PORTS; p++) release_mac(p);
    wait_drained(40000);
    wait_cycles(200);
    model.final_check();
    reg_expect(16'h0002, 32'd1024);
    for (int p = 0; p < PORTS; p++) reg_expect(16'h0106 + 16'(16 * p), 0);
    model.drop_ranges(queue_min, queue_max, limit_min, limit_max, nocell_min, nocell_max, meter_min, meter_max);
    reg_expect(16'h0004, model.count_size);
    reg_read(16'h0005, value);
    if (value < nocell_min || value > nocell_max) fail($sformatf("DROP_NOCELL is %0d, expected %0d to %0d", value, nocell_min, nocell_max));
    reg_read(16'h0006, value);
    if (value < meter_min || value > meter_max) fail($sformatf("DROP_METER is %0d, expected %0d to %0d", value, meter_min, meter_max));
    reg_read(16'h0007, value);
    if (value < queue_min || value > queue_max) fail($sformatf("DROP_QUEUE is %0d, expected %0d to %0d", value, queue_min, queue_max));
    reg_read(16'h0008, value);
    if (value < limit_min || value > limit_max) fail($sformatf("DROP_LIMIT is %0d, expected %0d to %0d", value, limit_min, limit_max));
    wait_macs_idle();
    $display("%s: %0d frames admitted, %0d copies sent, FREE_CELLS checked", test_name, model.frames_admitted, model.copies_sent);
    $display("%s: class priority judged at %0d frame starts on gated ports with another passing head waiting", test_name, gated_choices);
  endtask

  task automatic finish();
    int total;
    total = errors + model.errors;
    for (int p = 0; p < PORTS; p++) total += macs[p].errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 5000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run %s did not finish in %0.0f us", test_name, limit_us);
    errors++;
    finish();
  end

  // Stop early once a run has clearly failed
  always @(negedge clk) begin
    if (running && errors + model.errors > 30) begin
      $display("ERROR too many errors, stopping");
      finish();
    end
  end

  // Send a frame and wait until the driver has taken it
  task automatic send_now(vqm_frame frame);
    send(frame);
    while (send_queue.size() > 0) @(negedge clk);
  endtask

  // Send a frame once every destination has fewer than limit copies outstanding
  task automatic send_paced(vqm_frame frame, int limit);
    bit room;
    do begin
      room = 1;
      for (int p = 0; p < PORTS; p++) if (frame.dest[p] && outstanding(p) > limit) room = 0;
      if (!room) @(negedge clk);
    end while (!room);
    send_now(frame);
  endtask

  task automatic wait_completed(int port, int count, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (completed[port] < count && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit_cycles) fail($sformatf("port %0d did not send %0d frames", port, count));
  endtask

  function void case_name(string name);
    $display("CASE %s (%0.0f ns)", name, $realtime);
  endfunction

  // Line rate on every port for one frame size; returns the lowest busy percentage
  task automatic line_rate_phase(input string label, input int size, input int limit, input real warm_ns, input real window_ns,
                                 input bit [7:0] ports, output real lowest);
    real start;
    start = upcoming_tod();
    for (int p = 0; p < PORTS; p++) macs[p].measure(start + warm_ns, start + warm_ns + window_ns);
    generate_size = size;
    generate_limit = limit;
    generate_bytes = (size == 0) ? 4500 : 6000;
    generate_ports = ports;
    generate_multicast = 0;
    generate_class = -1;
    generate_on = 1;
    wait_until_tod(start + warm_ns + window_ns);
    generate_on = 0;
    lowest = 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && macs[p].percent() < lowest) lowest = macs[p].percent();
      if (ports[p]) $display("%s: port %0d busy %0.2f%%, %0d underruns", label, p, macs[p].percent(), macs[p].underruns);
    end
    $display("%s: lowest MAC busy time %0.2f%% over %0.0f ns", label, lowest, window_ns);
    wait_drained(20000, ports);
  endtask

  function real floor_tenth(real value);
    return $floor(value * 10.0 + 0.0001) / 10.0;
  endfunction

  task automatic test_workload();
    real lowest;
    real rate;
    lowest = 1000.0;
    case_name("workload: 64-byte frames at line rate");
    line_rate_phase("workload 64 bytes", 64, 8, 3000.0, 4000.0, 8'hff, rate);
    if (rate < lowest) lowest = rate;
    case_name("workload: 65-byte frames at line rate");
    line_rate_phase("workload 65 bytes", 65, 8, 3000.0, 4000.0, 8'hff, rate);
    if (rate < lowest) lowest = rate;
    case_name("workload: 128-byte frames at line rate");
    line_rate_phase("workload 128 bytes", 128, 6, 3000.0, 4000.0, 8'hff, rate);
    if (rate < lowest) lowest = rate;
    case_name("workload: mixed frames at line rate");
    line_rate_phase("workload mix", 0, 12, 20000.0, 6000.0, 8'hff, rate);
    if (rate < lowest) lowest = rate;
    case_name("workload: 1518-byte frames at line rate");
    line_rate_phase("workload 1518 bytes", 1518, 3, 11000.0, 5000.0, 8'hff, rate);
    if (rate < lowest) lowest = rate;
    $display("FIGURE line_rate_pct %0.1f", floor_tenth(lowest));
    if (floor_tenth(lowest) < 100.0) fail($sformatf("line rate not reached: %0.2f%% of the MAC's time busy", lowest));
  endtask

  task automatic test_latency();
    int lengths[8] = '{64, 65, 80, 96, 100, 128, 144, 200};
    case_name("latency: both slot phases");
    latency_on = 1;
    for (int i = 0; i < 48; i++) begin
      int port;
      int previous;
      port = i % PORTS;
      previous = completed[port];
      send_now(make_frame(random_range(64, 127), 8'(1 << port), random_range(0, 7), lengths[(i / 8 + i) % 8]));
      wait_completed(port, previous + 1);
      wait_cycles(random_range(6, 9));
    end
    latency_on = 0;
    $display("latency: %0d frames ended in even cycles, %0d in odd cycles", latency_count[0], latency_count[1]);
    if (latency_count[0] == 0 || latency_count[1] == 0) fail("latency was not measured in both slot phases");
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_multicast();
    vqm_frame broadcast;
    vqm_frame unicast;
    case_name("multicast: 65-byte frames to ports 1 and 2");
    out_ready_random = 1;
    for (int i = 0; i < 80; i++) send_paced(make_frame(random_range(64, 127), 8'h06, random_range(0, 7), 65), 8);
    wait_drained(20000);

    case_name("multicast: frames sharing count words");
    for (int i = 0; i < 60; i++) send_paced(make_frame(random_range(64, 127), 8'h06, 3, 64), 8);
    generate_size = 64;
    generate_limit = 6;
    generate_ports = 8'hff;
    generate_multicast = 1;
    generate_class = -1;
    generate_on = 1;
    wait_cycles(3000);
    generate_on = 0;
    generate_multicast = 0;
    generate_size = 65;
    wait_drained(20000);

    // A queue at 15 of 16, a broadcast admitted, then a unicast to that queue
    out_ready_random = 0;
    case_name("multicast: broadcast into a queue at 15 of 16");
    hold_mac(7);
    for (int i = 0; i < 4; i++) send_now(make_frame(5, 8'h80, 3, 64));
    wait_completed(7, completed[7] + 4);
    for (int i = 0; i < model.ring - 1; i++) send_now(make_frame(5, 8'h80, 3, 64));
    wait_cycles(100);
    broadcast = make_frame(6, 8'hff, 3, 64);
    unicast = make_frame(7, 8'h80, 3, 64);
    send(broadcast);
    send(unicast);
    wait_cycles(200);
    if (broadcast.copies[7].outcome != ADMIT) fail($sformatf("bench: broadcast copy to port 7 predicted %s", broadcast.copies[7].outcome.name()));
    if (unicast.copies[7].outcome != DROP || unicast.copies[7].reason != QUEUE_FULL) fail("bench: unicast into the full queue not predicted as queue full");
    release_mac(7);
    wait_drained(20000);
    if (broadcast.copies[7].observed != SENT) fail("broadcast copy to port 7 was not sent");
  endtask

  task automatic test_drops();
    bit [31:0] value;
    real lowest;
    vqm_frame frame;
    int metered[24] = '{1, 2, 4, 8, 16, 32, 64, 128, 255, 254, 253, 251, 247, 239, 223, 191, 127, 33, 96, 160, 200, 37, 170, 85};

    // Size
    case_name("drops: size");
    reg_write_task(16'h1000 + 2 * 20, 200);
    send_now(make_frame(20, 8'h01, 0, 200));
    send_now(make_frame(20, 8'h02, 0, 201));
    send_now(make_frame(21, 8'h04, 1, 63));
    wait_cycles(20);
    send_now(make_frame(21, 8'h08, 1, 10));
    wait_cycles(20);
    send_now(make_frame(21, 8'h10, 2, 2047));
    send_now(make_frame(21, 8'h20, 2, 2048));
    send_now(make_frame(21, 8'h40, 2, 2100));
    send_now(make_frame(21, 8'h80, 2, 64));
    wait_drained(20000);
    reg_expect(16'h0004, 5);

    // Meter: two back-to-back frames against 64 tokens
    case_name("drops: back-to-back frames of one metered stream");
    align_meter = 1;
    reg_write_task(16'h1000 + 2 * 10, {10'd0, 1'b1, 11'd2047} | (32'd1000 << 22));
    reg_write_task(16'h1000 + 2 * 10 + 1, {14'd0, 14'd64, 4'(1000 >> 10)});
    frame = make_frame(10, 8'h01, 4, 64);
    send(frame);
    send(make_frame(10, 8'h01, 4, 64));
    wait_drained(20000);
    reg_check(16'h1000 + 2 * 10 + 1);
    reg_expect(16'h0006, 1);

    // Meter: refill over ticks
    case_name("drops: meter refill");
    value = tod_bits(upcoming_tod());
    reg_write_task(16'h1000 + 2 * 11, {10'd10, 1'b1, 11'd2047} | (32'd3000 << 22));
    reg_write_task(16'h1000 + 2 * 11 + 1, {14'(value[23:10] - 20), 14'd0, 4'(3000 >> 10)});
    send(make_frame(11, 8'h02, 4, 128));
    send(make_frame(11, 8'h02, 4, 128));
    wait_drained(20000);
    wait_cycles(600);
    send(make_frame(11, 8'h02, 4, 128));
    send(make_frame(11, 8'h02, 4, 128));
    wait_drained(20000);
    reg_write_task(16'h1000 + 2 * 11, {10'd10, 1'b1, 11'd1000} | (32'd3000 << 22));
    send(make_frame(11, 8'h02, 4, 1001));
    wait_drained(20000);
    reg_check(16'h1000 + 2 * 11 + 1);
    reg_check(16'h1000 + 2 * 11);
    reg_check(16'h0006);

    // A register write of the upper word between two frames of a metered stream
    // The first frame leaves 100 tokens, which the block keeps for the next frame of the
    // stream. The written 1,500 tokens must replace them, or the second frame is dropped.
    case_name("drops: register write of the meter state between two frames of a stream");
    reg_write_task(16'h1000 + 2 * 12, {10'd0, 1'b1, 11'd2047} | (32'd2000 << 22));
    reg_write_task(16'h1000 + 2 * 12 + 1, {14'd0, 14'd1100, 4'(2000 >> 10)});
    send(make_frame(12, 8'h01, 4, 1000));
    wait_drained(20000);
    reg_write_task(16'h1000 + 2 * 12 + 1, {14'd0, 14'd1500, 4'(2000 >> 10)});
    frame = make_frame(12, 8'h01, 4, 1000);
    send(frame);
    wait_drained(20000);
    if (frame.copies[0].observed != SENT) fail($sformatf("frame %0d of stream 12 was dropped after 1500 tokens were written", frame.id));
    reg_check(16'h1000 + 2 * 12 + 1);
    reg_check(16'h0006);
    align_meter = 0;

    // Queue full on a port without credit
    case_name("drops: queue full");
    hold_mac(5);
    for (int i = 0; i < 4; i++) send_now(make_frame(30, 8'h20, 2, 64));
    wait_completed(5, completed[5] + 4);
    for (int i = 0; i < model.ring + 3; i++) send_now(make_frame(30, 8'h20, 2, 64));
    wait_cycles(200);
    reg_expect(16'h0007, 3);
    reg_expect(16'h0106 + 16 * 5, 32'(model.ring));
    release_mac(5);
    wait_drained(20000);

    // No cell: fill the buffer with credits starved
    case_name("drops: no cell");
    for (int p = 0; p < PORTS; p++) hold_mac(p);
    for (int i = 0; i < 42; i++) send_now(make_frame(40, 8'(1 << (i % 8)), 0, 1518));
    wait_cycles(400);
    reg_expect(16'h0002, 16);
    frame = make_frame(40, 8'h01, 0, 1518);
    send_now(frame);

    // Follow it with a one-beat frame, which finds no cell either and counts for size alone
    send_now(make_frame(40, 8'h08, 0, 10));
    wait_cycles(400);
    if (frame.refused != SURE_YES) fail("bench: the frame into the full buffer was not predicted as refused");
    reg_expect(16'h0005, 1);
    reg_check(16'h0004);
    reg_expect(16'h0002, 16);
    send_now(make_frame(40, 8'h02, 0, 2100));
    wait_cycles(400);
    reg_check(16'h0004);
    if (model.count_size != 8) fail($sformatf("bench: %0d frames counted for size by the model, 8 sent", model.count_size));
    reg_expect(16'h0005, 1);
    send_now(make_frame(40, 8'h04, 1, 64));
    wait_cycles(200);
    reg_expect(16'h0002, 15);

    // Take the last 15 cells, then refuse the next frame at its first beat
    // The refused frame's beats must not reach the last cell of the frame before it.
    frame = make_frame(40, 8'h01, 0, 960);
    send(frame);
    send(make_frame(40, 8'h01, 0, 200));
    wait_drained(20000, 8'h00);
    wait_cycles(200);
    if (frame.refused != SURE_NO) fail("bench: the frame that takes the last cells was not predicted as admitted");
    reg_expect(16'h0002, 0);
    reg_expect(16'h0005, 2);
    reg_read(16'h0001, value);
    if (model.revision >= 2) begin
      if (!value[8]) fail("STATUS bit 8 is not set after a cell was refused");
      reg_write_task(16'h0001, 32'h100);
      reg_read(16'h0001, value);
      if (value[8]) fail("STATUS bit 8 did not clear");
    end else if (value[8]) begin
      fail("STATUS bit 8 is set in the base revision");
    end
    for (int p = 0; p < PORTS; p++) release_mac(p);
    wait_drained(40000);

    // Port limit: one port starved while the others keep line rate
    case_name("drops: starved port with the others at line rate");
    hold_mac(7);
    reg_write_task(16'h0104 + 16 * 7, 60);
    fork
      line_rate_phase("drops: ports 0 to 6", 64, 8, 3000.0, 5000.0, 8'h7f, lowest);
      begin
        wait_cycles(100);
        for (int i = 0; i < 10; i++) begin
          send_now(make_frame(50, 8'h80, i % 3, 512));
          wait_cycles(120);
        end
      end
    join
    wait_cycles(200);
    reg_expect(16'h0106 + 16 * 7, 56);
    reg_expect(16'h0008, 3);
    reg_expect(16'h0005, 2);
    if (floor_tenth(lowest) < 100.0) fail($sformatf("ports 0 to 6 lost line rate while port 7 was starved: %0.2f%%", lowest));
    release_mac(7);
    // Meter state of streams spread over every bit of the stream number
    case_name("drops: metered streams across all stream numbers");
    wait_drained(40000);
    reg_write_task(16'h0104 + 16 * 7, 1024);
    align_meter = 1;
    foreach (metered[i]) begin
      int rate;
      int burst;
      int tokens;
      value = tod_bits(upcoming_tod());
      rate = random_range(1, 40);
      burst = random_range(400, 3000);
      tokens = random_range(0, burst);
      reg_write_task(16'h1000 + 16'(2 * metered[i]), {10'(rate), 1'b1, 11'd2047} | (32'(burst) << 22));
      reg_write_task(16'h1000 + 16'(2 * metered[i] + 1), {14'(value[23:10] - 14'(random_range(0, 30))), 14'(tokens), 4'(burst >> 10)});
    end
    for (int round = 0; round < 4; round++) begin
      foreach (metered[i]) begin
        int stream;
        stream = metered[(i * 7 + round * 5) % 24];
        send(make_frame(stream, 8'(1 << random_range(0, 7)), random_range(0, 7), random_range(64, 600)));
        if (round == 2) send(make_frame(stream, 8'(1 << random_range(0, 7)), random_range(0, 7), random_range(64, 300)));
      end
      wait_drained(40000);
    end
    align_meter = 0;
    foreach (metered[i]) reg_check(16'h1000 + 16'(2 * metered[i]));
    for (int s = 0; s < 256; s++) reg_check(16'h1000 + 16'(2 * s + 1));
    reg_check(16'h0006);
    $display("drops: %0d frames dropped by the meter so far", model.count_meter_min);
  endtask

  // A frame that cannot fit its first window must wait for a later one
  function void check_held(vqm_frame frame, int port, real earliest);
    real start;
    start = upcoming_tod() - (cycle + 1 - frame.copies[port].sop_cycle) * period_ns;
    $display("gates: frame %0d started %0.0f ns after its first window could have started it", frame.id, start - earliest);
    if (frame.copies[port].observed != SENT) fail($sformatf("frame %0d was never sent on port %0d", frame.id, port));
    else if (start < earliest - 100.0) fail($sformatf("frame %0d started %0.0f ns before the window in which it fits", frame.id, earliest - start));
  endfunction

  task automatic test_gates();
    real lowest;
    real base;
    vqm_frame long_frame;
    vqm_frame first;
    vqm_frame second;
    int previous;
    int intervals[];
    bit [7:0] gates[];

    case_name("gates: disabled after reset at line rate");
    line_rate_phase("gates disabled", 64, 8, 3000.0, 4000.0, 8'hff, lowest);
    if (floor_tenth(lowest) < 100.0) fail($sformatf("line rate not reached with the gates disabled: %0.2f%%", lowest));

    case_name("gates: all-open list at line rate");
    base = now_tod() + 50000.0;
    intervals = new[1];
    gates = new[1];
    intervals[0] = 10000;
    gates[0] = 8'hff;
    for (int p = 0; p < PORTS; p++) program_gates(p, base, 10000, 0, intervals, gates, 0);
    wait_until_tod(base);
    line_rate_phase("gates all open", 64, 8, 3000.0, 4000.0, 8'hff, lowest);
    if (floor_tenth(lowest) < 100.0) fail($sformatf("line rate not reached with an all-open list: %0.2f%%", lowest));
    for (int p = 0; p < PORTS; p++) gates_off(p, 0);

    // Four short frames held by the MAC when a long frame's window opens
    case_name("gates: guard band at 1 Gb/s");
    case_name("gates: four short frames held by the MAC");
    reg_write_task(16'h0003, 400);
    intervals = new[3];
    gates = new[3];
    intervals[0] = 4000;
    intervals[1] = 14000;
    intervals[2] = 6000;
    gates[0] = 8'h80;
    gates[1] = 8'h82;
    gates[2] = 8'h80;
    base = now_tod() + 10000.0;
    program_gates(0, base, 24000, 2, intervals, gates, 0);
    long_frame = make_frame(60, 8'h01, 1, 1518);
    send_now(long_frame);
    wait_until_tod(base + 4000.0 - 350.0);
    for (int i = 0; i < 4; i++) send_now(make_frame(61, 8'h01, 7, 64));
    wait_completed(0, completed[0] + 5);
    check_held(long_frame, 0, base + 24000.0 + 4000.0);
    gates_off(0, 0);

    case_name("gates: guard band at 100 Mb/s");
    reg_write_task(16'h0003, 2000);
    set_speed(1, 1);
    intervals[0] = 8000;
    intervals[1] = 40000;
    intervals[2] = 10000;
    base = now_tod() + 10000.0;
    program_gates(1, base, 58000, 2, intervals, gates, 1);
    long_frame = make_frame(62, 8'h02, 1, 256);
    send_now(long_frame);
    wait_until_tod(base + 8000.0 - 350.0);
    for (int i = 0; i < 4; i++) send_now(make_frame(63, 8'h02, 7, 64));
    wait_completed(1, completed[1] + 5);
    check_held(long_frame, 1, base + 58000.0 + 8000.0);
    gates_off(1, 0);
    wait_macs_idle();
    set_speed(1, 0);

    // Speed codes 2 and 3 both give 10 Mb/s, on two ports side by side
    case_name("gates: guard band at 10 Mb/s");
    reg_write_task(16'h0003, 20000);
    set_speed(5, 2);
    set_speed(6, 3);
    intervals[0] = 80000;
    intervals[1] = 400000;
    intervals[2] = 100000;
    base = now_tod() + 20000.0;
    program_gates(5, base, 580000, 2, intervals, gates, 2);
    program_gates(6, base, 580000, 2, intervals, gates, 3);
    first = make_frame(68, 8'h20, 1, 256);
    second = make_frame(68, 8'h40, 1, 256);
    send_now(first);
    send_now(second);
    wait_until_tod(base + 80000.0 - 3500.0);
    for (int i = 0; i < 4; i++) send_now(make_frame(69, 8'h60, 7, 64));
    previous = completed[6] + 5;
    wait_completed(5, completed[5] + 5, 120000);
    wait_completed(6, previous, 20000);
    check_held(first, 5, base + 580000.0 + 80000.0);
    check_held(second, 6, base + 580000.0 + 80000.0);
    gates_off(5, 0);
    gates_off(6, 0);
    wait_macs_idle();
    set_speed(5, 0);
    set_speed(6, 0);
    reg_write_task(16'h0003, 400);

    // A passing short frame followed by a long one that does not fit
    case_name("gates: short frame then long frame at a window end");
    intervals[0] = 4000;
    intervals[1] = 16000;
    gates[0] = 8'h04;
    gates[1] = 8'h00;
    base = now_tod() + 10000.0;
    program_gates(2, base, 20000, 1, intervals, gates, 0);
    send_now(make_frame(64, 8'h04, 2, 64));
    long_frame = make_frame(64, 8'h04, 2, 1518);
    send_now(long_frame);
    wait_until_tod(base + 24500.0);
    if (long_frame.copies[2].observed == SENT) fail("long frame left in a window too short for it");
    gates_off(2, 0);
    wait_completed(2, completed[2]);

    // Two classes in one queue with different gates
    case_name("gates: two classes in one queue");
    reg_write_task(16'h0105 + 16 * 3, (model.class_map[3] & ~(32'h7 << 9) & ~(32'h7 << 15)) | (32'(model.queues_per_port / 2) << 9) | (32'(model.queues_per_port / 2) << 15));
    intervals[0] = 8000;
    intervals[1] = 8000;
    gates[0] = 8'h08;
    gates[1] = 8'h20;
    base = now_tod() + 10000.0;
    program_gates(3, base, 16000, 1, intervals, gates, 0);
    first = make_frame(65, 8'h08, 5, 256);
    second = make_frame(65, 8'h08, 3, 256);
    send_now(first);
    send_now(second);
    wait_until_tod(base + 36000.0);
    if (first.copies[3].observed != SENT || second.copies[3].observed != SENT) fail("two classes in one queue: frames were not sent in their windows");
    gates_off(3, 0);
    reg_write_task(16'h0105 + 16 * 3, model.class_map_reset());

    // Second queue judged right after the first queue's grant, as credit returns
    case_name("gates: second queue after a grant");
    intervals[0] = 4000;
    intervals[1] = 12360;
    intervals[2] = 11640;
    gates[0] = 8'h80;
    gates[1] = 8'hd0;
    gates[2] = 8'h80;
    base = now_tod() + 10000.0;
    program_gates(4, base, 28000, 2, intervals, gates, 0);
    first = make_frame(66, 8'h10, 6, 64);
    second = make_frame(66, 8'h10, 4, 1000);
    send_now(first);
    send_now(second);
    hold_mac(4);
    for (int i = 0; i < 4; i++) send_now(make_frame(67, 8'h10, 7, 64));
    wait_until_tod(base + 5000.0);
    release_mac(4);
    wait_completed(4, completed[4] + 2);
    if (first.copies[4].observed != SENT || second.copies[4].observed != SENT) fail("second queue: frames were not sent");
    check_held(second, 4, base + 28000.0 + 4000.0);
    gates_off(4, 0);
    reg_write_task(16'h0003, 200);
    test_classes_together();
    test_staggered_ends();
    test_long_after_short(8'h08);
  endtask

  // Every port steps into one entry that opens all classes at once, so that the
  // gate updates of the eight ports queue behind each other on the update bus
  task automatic test_classes_together();
    int intervals[];
    bit [7:0] gates[];
    real base;
    vqm_frame low[PORTS];
    vqm_frame high[PORTS];
    int target[PORTS];
    int highest[PORTS] = '{7, 2, 3, 4, 5, 6, 7, 2};

    case_name("gates: classes of a port opening together on ports stepping together");
    intervals = new[3];
    gates = new[3];
    intervals[0] = 6000;
    intervals[1] = 40000;
    intervals[2] = 6000;
    gates[0] = 8'h00;
    gates[1] = 8'hff;
    gates[2] = 8'h00;
    for (int p = 0; p < PORTS; p++) write_gate_list(p, 2, intervals, gates);
    base = now_tod() + 30000.0;
    for (int p = 0; p < PORTS; p++) start_gates(p, base, 52000, 2, intervals, gates, 0);

    // Queue a lower class first, then a higher class of another queue, on every port
    make_class_pairs(low, high, 0);
    foreach (low[p]) send_now(low[p]);
    foreach (high[p]) send_now(high[p]);
    if (upcoming_tod() > base + 5000.0) fail("bench: the frames were not queued before their gates opened");
    wait_until_tod(base + 6000.0 + 8000.0);
    check_class_pairs(low, high, "whose gate opened at the same instant");
    $display("gates: classes opening together, high class first on every port, port 7 %0.0f ns after the step",
             high[7].copies[7].sop_time - (base + 6000.0));

    // Queue both classes again behind a port without credit, long after their gates opened
    case_name("gates: class priority on gated ports as credit returns");
    for (int p = 0; p < PORTS; p++) begin
      hold_mac(p);
      target[p] = completed[p] + 1;
      send_now(make_frame(77, 8'(1 << p), 0, 256));
    end
    for (int p = 0; p < PORTS; p++) wait_completed(p, target[p]);
    make_class_pairs(low, high, 1);
    foreach (low[p]) send_now(low[p]);
    foreach (high[p]) send_now(high[p]);
    wait_cycles(PRIORITY_SETTLE + 20);
    for (int p = 0; p < PORTS; p++) begin
      target[p] = completed[p] + 2;
      release_mac(p);
    end
    for (int p = 0; p < PORTS; p++) wait_completed(p, target[p]);
    if (upcoming_tod() > base + 46000.0) fail("bench: the window closed before the frames behind the credit left");
    check_class_pairs(low, high, "both open for a long time");
    for (int p = 0; p < PORTS; p++) gates_off(p, 0);

    // Open classes 0 up to a highest class that differs between ports, so that the
    // last gate update of a step is another class on each port
    case_name("gates: classes opening together up to a different highest class on each port");
    for (int p = 0; p < PORTS; p++) begin
      gates[1] = 8'((1 << (highest[p] + 1)) - 1);
      write_gate_list(p, 2, intervals, gates);
    end
    base = now_tod() + 30000.0;
    for (int p = 0; p < PORTS; p++) begin
      gates[1] = 8'((1 << (highest[p] + 1)) - 1);
      start_gates(p, base, 52000, 2, intervals, gates, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      low[p] = make_frame(75, 8'(1 << p), 0, 64 + 40 * p);
      high[p] = make_frame(76, 8'(1 << p), highest[p], 64 + 20 * p);
      if (model.queue_of(p, 0) == model.queue_of(p, highest[p])) fail($sformatf("bench: classes 0 and %0d share a queue on port %0d", highest[p], p));
    end
    foreach (low[p]) send_now(low[p]);
    foreach (high[p]) send_now(high[p]);
    if (upcoming_tod() > base + 5000.0) fail("bench: the frames were not queued before their gates opened");
    wait_until_tod(base + 6000.0 + 8000.0);
    check_class_pairs(low, high, "whose gates opened at the same instant with fewer classes");
    for (int p = 0; p < PORTS; p++) gates_off(p, 0);
  endtask

  // Class 4 windows of two lengths on ports that step one after the other
  // Even ports open class 4 for 3,000 ns and odd ports for 16,000 ns, each port 400 ns after
  // the one before, so that a port's scan finds its window end while its neighbours scan
  // theirs. A class 4 frame of 1,000 bytes fits only the long windows.
  task automatic test_staggered_ends();
    int intervals[];
    bit [7:0] gates[];
    int window[PORTS];
    real base;
    vqm_probe probe;

    case_name("gates: class 4 windows of two lengths on ports stepping one after the other");
    gates = '{8'h00, 8'h10, 8'h00};
    for (int p = 0; p < PORTS; p++) begin
      window[p] = (p % 2 == 0) ? 3000 : 16000;
      intervals = '{6000, window[p], 10000};
      write_gate_list(p, 2, intervals, gates);
    end
    base = now_tod() + 8 * 3000.0;
    for (int p = 0; p < PORTS; p++) begin
      real open;
      intervals = '{6000, window[p], 10000};
      start_gates(p, base + 400.0 * p, 40000, 2, intervals, gates, 0);
      open = base + 400.0 * p + 6000.0;
      probe = add_probe(p, 4, 1000, open - 5000.0, open, open + window[p]);
      probe.held = window[p] < probe.need;
    end
    if (upcoming_tod() > base) fail("bench: the ports were enabled after their base time");
    run_probes(base + 40000.0 + 3000.0);
    end_gate_case();
  endtask

  // A lower class and a higher class in another queue, for every port
  function void make_class_pairs(output vqm_frame low[PORTS], output vqm_frame high[PORTS], input int round);
    for (int p = 0; p < PORTS; p++) begin
      int low_class;
      int high_class;
      low_class = (p + round) % 4;
      high_class = 7 - ((p + 2 * round) % 3);
      while (model.queue_of(p, high_class) == model.queue_of(p, low_class)) high_class--;
      low[p] = make_frame(75, 8'(1 << p), low_class, 64 + 40 * p);
      high[p] = make_frame(76, 8'(1 << p), high_class, 64 + 20 * p);
    end
  endfunction

  function void check_class_pairs(vqm_frame low[PORTS], vqm_frame high[PORTS], string when);
    for (int p = 0; p < PORTS; p++) begin
      if (!copy_sent(low[p], p) || !copy_sent(high[p], p)) begin
        fail($sformatf("port %0d: frames of classes %0d and %0d were not both sent in their window", p, low[p].traffic_class, high[p].traffic_class));
      end else if (low[p].copies[p].sop_cycle < high[p].copies[p].sop_cycle) begin
        fail($sformatf("port %0d: frame %0d of class %0d left %0d cycles before frame %0d of class %0d, %s",
                       p, low[p].id, low[p].traffic_class, high[p].copies[p].sop_cycle - low[p].copies[p].sop_cycle, high[p].id, high[p].traffic_class, when));
      end
    end
  endfunction

  function bit copy_sent(vqm_frame frame, int port);
    return frame.copies[port] != null && frame.copies[port].observed == SENT;
  endfunction

  // A long entry after a run of entries shorter than the read-ahead
  // Entries 0 to 14 last 40 to 80 ns and 400 to 600 ns in turn and open classes 0 to 5 over
  // nine entries each, so that a port steps late into the shortest ones. Entry 15 lasts
  // 6,000 ns and opens class 7 alone, and a class 7 frame queued before it fits with at
  // least 700 ns to spare behind any MAC backlog.
  task automatic test_long_after_short(bit [7:0] ports);
    int intervals[];
    bit [7:0] gates[];
    int cycle_ns[PORTS];
    real base[PORTS];
    real open_long[PORTS][3];
    vqm_frame long_class[PORTS][3];
    bit judged[PORTS][3];
    int queued[PORTS];
    int done_count;
    int port_count;
    int late_count;

    case_name($sformatf("gates: a long entry after entries shorter than the read-ahead on ports %b", ports));
    intervals = new[16];
    gates = new[16];
    port_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      port_count++;
      cycle_ns[p] = 0;
      for (int e = 0; e < 15; e++) begin
        intervals[e] = (e % 2 == 0) ? random_range(40, 80) : random_range(400, 600);
        gates[e] = 0;
        for (int c = 0; c < 6; c++) if ((e + 30 - 2 * c - p) % 15 < 9) gates[e][c] = 1;
        cycle_ns[p] += intervals[e];
      end
      intervals[15] = 6000;
      gates[15] = 8'h80;
      cycle_ns[p] += 6000 + random_range(0, 300);
      write_gate_list(p, 15, intervals, gates);
      for (int e = 0; e < 16; e++) begin
        model.schedules[p].interval[e] = intervals[e];
        model.schedules[p].gates[e] = gates[e];
      end
    end

    // Start the ports a little apart
    base[0] = $floor(now_tod()) + port_count * 2500.0 + 5000.0;
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      for (int e = 0; e < 16; e++) begin
        intervals[e] = model.schedules[p].interval[e];
        gates[e] = model.schedules[p].gates[e];
      end
      base[p] = base[0] + 97.0 * p;
      start_gates(p, base[p], cycle_ns[p], 15, intervals, gates, 0);
      for (int n = 0; n < 3; n++) begin
        open_long[p][n] = base[p] + n * cycle_ns[p] + sum_short(p);
        long_class[p][n] = make_frame(125, 8'(1 << p), 7, random_range(250, 300));
        judged[p][n] = 0;
      end
      queued[p] = 0;
    end

    // Queue each class 7 frame early in its cycle, with short frames of classes 0 to 5 around it
    done_count = 0;
    late_count = 0;
    while (done_count < 3 * port_count) begin
      wait_cycles(8);
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (queued[p] < 3 && upcoming_tod() >= open_long[p][queued[p]] - sum_short(p) + 300.0) begin
          send(long_class[p][queued[p]]);
          queued[p]++;
        end
        if (upcoming_tod() < open_long[p][2] - 1000.0 && outstanding(p) < 2) send(make_frame(126, 8'(1 << p), random_range(0, 5), random_range(64, 100)));
        for (int n = 0; n < 3; n++) begin
          vqm_copy c;
          if (judged[p][n] || upcoming_tod() < open_long[p][n] + 7000.0) continue;
          judged[p][n] = 1;
          done_count++;
          c = long_class[p][n].copies[p];
          if (long_class[p][n].verdict_cycle < 0 || long_class[p][n].verdict_cycle * period_ns + tod_offset > open_long[p][n] - 1000.0) begin
            fail($sformatf("bench: frame %0d of port %0d was not queued before its window", long_class[p][n].id, p));
          end else if (!copy_sent(long_class[p][n], p) || c.sop_time > open_long[p][n] + 6000.0) begin
            late_count++;
            fail($sformatf("port %0d: frame %0d (%0d bytes, class 7) was held through its 6000 ns entry from %0.0f ns, which it fits with 700 ns to spare",
                           p, long_class[p][n].id, long_class[p][n].length, open_long[p][n]));
          end else if (c.sop_time < open_long[p][n]) begin
            fail($sformatf("port %0d: frame %0d started at %0.0f ns, before its window opened at %0.0f ns", p, long_class[p][n].id, c.sop_time, open_long[p][n]));
          end else begin
            $display("gates: port %0d frame %0d started %0.0f ns after its 6000 ns entry opened", p, long_class[p][n].id, c.sop_time - open_long[p][n]);
          end
        end
      end
    end
    $display("gates: %0d of %0d class 7 frames held through the long entry that they fit", late_count, 3 * port_count);
    for (int p = 0; p < PORTS; p++) if (ports[p]) gates_off(p, 0);
    wait_drained(20000);
  endtask

  // Sum of the short entries of a port's list
  function int sum_short(int port);
    int total;
    total = 0;
    for (int e = 0; e < 15; e++) total += model.schedules[port].interval[e];
    return total;
  endfunction

  // Gate lists of 32 entries on every port, each window sized around one waiting frame
  // Window A is too short for its frame by a few ns, window B leaves it a few hundred ns,
  // so a window end or a transmit time that is off by more shows as a frame in the wrong window.
  task automatic test_schedules();
    int margin;
    int speed[PORTS];
    real byte_ns[PORTS];
    int cycle_ns[PORTS];
    real base[PORTS];
    int intervals[];
    bit [7:0] gates[];
    int pair_class[PORTS][8];
    int lengths[PORTS][16];
    real open_a[PORTS][16];
    real close_a[PORTS][16];
    real open_b[PORTS][16];
    real close_b[PORTS][16];
    vqm_frame frames[PORTS][16];
    bit checked[PORTS][16];
    int next_send[PORTS];
    int shortfall[8] = '{-2, -5, -9, -14, -20, -28, -40, -64};
    real delay_min;
    real delay_max;
    int done_count;
    real first_base;

    case_name("schedules: 32-entry lists on every port through two cycles");

    // Cover the block's delay and the preamble at 100 Mb/s, which the base revision leaves to the margin
    margin = 1000;
    reg_write_task(16'h0003, margin);
    intervals = new[32];
    gates = new[32];
    for (int p = 0; p < PORTS; p++) begin
      int offset;
      speed[p] = (p == 1 || p == 5) ? 1 : 0;
      byte_ns[p] = (speed[p] == 1) ? 80.0 : 8.0;
      set_speed(p, speed[p]);

      // Size each pair of windows around its frame
      // Window B spans two entries, and every entry opens a class whose frames are not queued
      // yet, so that the scan reads ahead over several entries and a window end is a sum.
      offset = 0;
      for (int k = 0; k < 8; k++) begin
        int length;
        int width_a;
        int width_b;
        int split;
        bit [7:0] idle_first;
        bit [7:0] idle_second;
        pair_class[p][k] = (3 * k + p) % 8;
        idle_first = 8'(1 << ((3 * ((k + 5) % 8) + p) % 8));
        idle_second = 8'(1 << ((3 * ((k + 6) % 8) + p) % 8));
        length = (speed[p] == 1) ? random_range(90, 180) : random_range(900, 1518);
        width_a = margin + length * int'(byte_ns[p]) + shortfall[random_range(0, 7)];
        width_b = margin + length * int'(byte_ns[p]) + random_range(700, 1000);
        split = random_range(4000, width_b - 4000);
        lengths[p][k] = length;
        lengths[p][k + 8] = length + random_range(0, 2);
        intervals[4 * k] = width_a;
        intervals[4 * k + 1] = 4000 + random_range(0, 400);
        intervals[4 * k + 2] = split;
        intervals[4 * k + 3] = width_b - split;
        gates[4 * k] = 8'(1 << pair_class[p][k]);
        gates[4 * k + 1] = idle_first;
        gates[4 * k + 2] = 8'(1 << pair_class[p][k]) | ((k % 2 == 1) ? idle_second : 8'h00);
        gates[4 * k + 3] = 8'(1 << pair_class[p][k]) | ((k % 2 == 0) ? idle_second : 8'h00);
        for (int round = 0; round < 2; round++) begin
          open_a[p][8 * round + k] = offset;
          close_a[p][8 * round + k] = offset + width_a;
          open_b[p][8 * round + k] = offset + width_a + intervals[4 * k + 1];
          close_b[p][8 * round + k] = offset + width_a + intervals[4 * k + 1] + width_b;
        end
        offset += width_a + intervals[4 * k + 1] + intervals[4 * k + 2] + intervals[4 * k + 3];
      end
      cycle_ns[p] = offset + random_range(1000, 6000);
      write_gate_list(p, 31, intervals, gates);
      for (int e = 0; e < 32; e++) begin
        model.schedules[p].interval[e] = intervals[e];
        model.schedules[p].gates[e] = gates[e];
      end
    end

    // Start the ports a little apart so that their steps rarely meet
    first_base = $floor(now_tod()) + 8 * 2500.0 + 10000.0;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 32; e++) begin
        intervals[e] = model.schedules[p].interval[e];
        gates[e] = model.schedules[p].gates[e];
      end
      base[p] = first_base + 2311.0 * p;
      start_gates(p, base[p], cycle_ns[p], 31, intervals, gates, speed[p]);
      for (int n = 0; n < 16; n++) begin
        real shift;
        shift = base[p] + ((n >= 8) ? cycle_ns[p] : 0.0);
        open_a[p][n] += shift;
        close_a[p][n] += shift;
        open_b[p][n] += shift;
        close_b[p][n] += shift;
        frames[p][n] = make_frame(90 + p, 8'(1 << p), pair_class[p][n % 8], lengths[p][n]);
        checked[p][n] = 0;
      end
      next_send[p] = 0;
    end
    $display("schedules: cycles of %0d ns on port 0 to %0d ns on port 7, first base at %0.0f ns", cycle_ns[0], cycle_ns[7], first_base);

    // Feed each port three frames ahead and judge each frame after its window B
    delay_min = NEVER;
    delay_max = 0.0;
    done_count = 0;
    while (done_count < 16 * PORTS) begin
      wait_cycles(16);
      for (int p = 0; p < PORTS; p++) begin
        while (next_send[p] < 16 && (next_send[p] < 3 || copy_sent(frames[p][next_send[p] - 3], p))) begin
          send(frames[p][next_send[p]]);
          next_send[p]++;
        end
        for (int n = 0; n < 16; n++) begin
          vqm_copy c;
          if (checked[p][n] || upcoming_tod() < close_b[p][n] + 1000.0) continue;
          checked[p][n] = 1;
          done_count++;
          c = frames[p][n].copies[p];
          if (frames[p][n].verdict_cycle < 0 || frames[p][n].verdict_cycle * period_ns + tod_offset > open_a[p][n] - 500.0) begin
            fail($sformatf("bench: frame %0d of port %0d was not queued before its window", frames[p][n].id, p));
          end else if (!copy_sent(frames[p][n], p)) begin
            fail($sformatf("port %0d: frame %0d (%0d bytes, class %0d) fits its window from %0.0f to %0.0f ns with %0.0f ns to spare but was held",
                           p, frames[p][n].id, frames[p][n].length, frames[p][n].traffic_class, open_b[p][n], close_b[p][n],
                           close_b[p][n] - open_b[p][n] - margin - frames[p][n].length * byte_ns[p]));
          end else if (c.sop_time >= open_a[p][n] && c.sop_time < close_a[p][n] + 100.0) begin
            fail($sformatf("port %0d: frame %0d (%0d bytes, class %0d) started at %0.0f ns in a window that ends at %0.0f ns, %0.0f ns too short for it",
                           p, frames[p][n].id, frames[p][n].length, frames[p][n].traffic_class, c.sop_time, close_a[p][n],
                           margin + frames[p][n].length * byte_ns[p] - (close_a[p][n] - open_a[p][n])));
          end else if (c.sop_time < open_b[p][n] || c.sop_time > close_b[p][n]) begin
            fail($sformatf("port %0d: frame %0d started at %0.0f ns, outside its window from %0.0f to %0.0f ns",
                           p, frames[p][n].id, c.sop_time, open_b[p][n], close_b[p][n]));
          end else begin
            if (c.sop_time - open_b[p][n] < delay_min) delay_min = c.sop_time - open_b[p][n];
            if (c.sop_time - open_b[p][n] > delay_max) delay_max = c.sop_time - open_b[p][n];
          end
        end
      end
    end
    $display("schedules: %0d frames judged, each started %0.0f to %0.0f ns after its window opened", done_count, delay_min, delay_max);
    for (int p = 0; p < PORTS; p++) gates_off(p, 0);
    for (int p = 0; p < PORTS; p++) set_speed(p, 0);
    reg_write_task(16'h0003, 200);
  endtask

  // Every queue of every port filled past its ring while the MACs hold their credit
  task automatic test_queues();
    for (int round = 0; round < 2; round++) begin
      int offered[$];
      int waiting[PORTS][8];
      int offered_copies[PORTS][8];
      int cells_expected[PORTS];
      int previous[PORTS];
      bit held_cell[int];
      int held_cells;
      int queue_min;
      int queue_max;
      int limit_min;
      int limit_max;
      int nocell_min;
      int nocell_max;
      int meter_min;
      int meter_max;
      bit [31:0] value;
      bit sure;

      // Map the classes backwards in the second round, with values past the last queue
      if (round == 0) begin
        case_name("queues: every queue filled past its ring with the credit held");
      end else begin
        case_name("queues: every queue filled past its ring under a reversed class map");
        for (int p = 0; p < PORTS; p++) begin
          bit [31:0] map;
          map = 0;
          for (int c = 0; c < CLASSES; c++) map[3 * c +: 3] = (c == 7 && p % 2 == 1) ? 3'd7 : 3'(model.queues_per_port - 1 - c * model.queues_per_port / 8);
          reg_write_task(16'h0105 + 16'(16 * p), map);
        end
      end
      out_ready_random = round == 1;

      // Spend the credit of every port
      for (int p = 0; p < PORTS; p++) begin
        hold_mac(p);
        previous[p] = completed[p];
        for (int q = 0; q < 8; q++) offered_copies[p][q] = 0;
      end
      for (int i = 0; i < 4; i++) send_now(make_frame(100, 8'hff, 0, 64));
      for (int p = 0; p < PORTS; p++) wait_completed(p, previous[p] + 4);

      // Offer every queue six copies more than its ring holds, in random order
      for (int q = 0; q < model.queues_per_port; q++) begin
        for (int i = 0; i < model.ring + 6; i++) offered.push_back(q);
      end
      for (int i = offered.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_range(0, i);
        swap = offered[i];
        offered[i] = offered[j];
        offered[j] = swap;
      end
      foreach (offered[i]) begin
        int classes[$];
        int traffic_class;
        bit [7:0] dest;
        for (int c = 0; c < CLASSES; c++) if (model.queue_of(0, c) == offered[i]) classes.push_back(c);
        dest = (i % 7 == 3) ? 8'(random_next()) | 8'h01 : 8'hff;
        traffic_class = classes[random_range(0, classes.size() - 1)];
        for (int p = 0; p < PORTS; p++) if (dest[p]) offered_copies[p][model.queue_of(p, traffic_class)]++;
        send_now(make_frame(101 + i % 50, dest, traffic_class, random_range(64, 250)));
      end
      wait_cycles(300);

      // Every queue holds its ring, and the port charges and free cells agree
      sure = 1;
      for (int p = 0; p < PORTS; p++) begin
        cells_expected[p] = 0;
        for (int q = 0; q < 8; q++) waiting[p][q] = 0;
        for (int i = 0; i < model.queue_list[p].size(); i++) begin
          vqm_copy c;
          c = model.queue_list[p][i];
          if (c.outcome != ADMIT) sure = 0;
          waiting[p][c.queue]++;
          cells_expected[p] += c.frame.cells();
          held_cell[c.frame.id] = 1;
        end
        for (int q = 0; q < model.queues_per_port; q++) begin
          int expected;
          expected = (offered_copies[p][q] < model.ring) ? offered_copies[p][q] : model.ring;
          if (waiting[p][q] != expected) fail($sformatf("bench: port %0d queue %0d expected to hold %0d copies, the model has %0d", p, q, expected, waiting[p][q]));
        end
      end
      if (!sure) fail("bench: some copies of the fill have no sure verdict");
      held_cells = 0;
      foreach (held_cell[id]) held_cells += model.frames[id].cells();
      for (int p = 0; p < PORTS; p++) reg_expect(16'h0106 + 16'(16 * p), cells_expected[p]);
      reg_expect(16'h0002, 1024 - held_cells);
      model.drop_ranges(queue_min, queue_max, limit_min, limit_max, nocell_min, nocell_max, meter_min, meter_max);
      reg_read(16'h0007, value);
      $display("queues: DROP_QUEUE %0d, model %0d to %0d, %0d cells held", value, queue_min, queue_max, held_cells);
      if (value < queue_min || value > queue_max) fail($sformatf("DROP_QUEUE is %0d, expected %0d to %0d", value, queue_min, queue_max));

      // Release the MACs one at a time and check the order of every queue
      for (int p = 0; p < PORTS; p++) begin
        release_mac((3 * p + round) % PORTS);
        wait_cycles(random_range(50, 400));
      end
      wait_drained(80000);
      for (int p = 0; p < PORTS; p++) reg_write_task(16'h0105 + 16'(16 * p), model.class_map_reset());
    end
    out_ready_random = 0;
    test_round_robin();
  endtask

  // Credit pulses of a port up to a cycle
  function int pulses_until(int port, longint last_cycle);
    int count;
    count = 0;
    foreach (credit_pulse_cycle[port][i]) if (credit_pulse_cycle[port][i] <= last_cycle) count++;
    return count;
  endfunction

  // Multi-cell frames wait on four ports behind a stopped bus, then leave one cell per grant
  task automatic test_round_robin();
    int order[4] = '{4, 6, 1, 3};
    int cells_sent[PORTS];
    int cells_due[PORTS];
    int last_cell[PORTS];
    longint release_cycle;
    int waited;
    int total;
    int lead;
    string text;

    case_name("queues: round robin by cell across ports");
    wait_macs_idle();
    out_ready_stop = 1;
    cell_log_port.delete();
    cell_log_cycle.delete();
    for (int p = 0; p < PORTS; p++) begin
      credit_pulse_cycle[p].delete();
      cells_due[p] = 0;
    end
    cell_log_on = 1;

    // Queue a long frame on each port, with a short one first on ports 6 and 3
    foreach (order[i]) begin
      vqm_frame frame;
      if (order[i] == 6 || order[i] == 3) begin
        frame = make_frame(110, 8'(1 << order[i]), 2, (order[i] == 6) ? 200 : 65);
        cells_due[order[i]] += frame.cells();
        send_now(frame);
      end
      frame = make_frame(111, 8'(1 << order[i]), 2, 1518);
      cells_due[order[i]] += frame.cells();
      send_now(frame);
    end
    wait_drained(2000, 8'h00);
    wait_cycles(60);
    release_cycle = cycle;
    out_ready_stop = 0;
    total = 0;
    foreach (order[i]) total += cells_due[order[i]];
    waited = 0;
    while (cell_log_port.size() < total && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    cell_log_on = 0;
    if (cell_log_port.size() < total) fail($sformatf("round robin: %0d cells of %0d left the block", cell_log_port.size(), total));

    // Check every four cells rotate over all four ports while each port still has credit
    // The first port can take more cells while the bus is stopped and it is alone.
    lead = 0;
    while (lead < cell_log_port.size() && cell_log_port[lead] == cell_log_port[0]) lead++;
    for (int p = 0; p < PORTS; p++) cells_sent[p] = 0;
    for (int i = 0; i + 3 < cell_log_port.size(); i++) begin
      bit [7:0] seen;
      bit credit_left;
      credit_left = 1;
      foreach (order[n]) if (cells_sent[order[n]] >= 4) credit_left = 0;
      cells_sent[cell_log_port[i]]++;
      if (!credit_left || i < lead - 1) continue;
      seen = 0;
      for (int j = i; j < i + 4; j++) seen[cell_log_port[j]] = 1;
      if (seen != 8'h5a) fail($sformatf("round robin: cells %0d to %0d came from ports %b, not one from each of ports 1, 3, 4 and 6", i, i + 3, seen));
    end

    // Check no port got two cells in a row while another port surely had credit and a cell to send
    for (int p = 0; p < PORTS; p++) begin
      cells_sent[p] = 0;
      last_cell[p] = -1;
    end
    foreach (cell_log_port[k]) begin
      int port;
      port = cell_log_port[k];
      if (k > 0 && cell_log_port[k - 1] == port && cell_log_cycle[k - 1] >= release_cycle + 12) begin
        longint previous;
        previous = cell_log_cycle[k - 1];
        foreach (order[i]) begin
          int other;
          bit has_credit;
          bit has_cell;
          other = order[i];
          if (other == port) continue;
          has_credit = 4 + pulses_until(other, previous - 12) - cells_sent[other] > 0;
          has_cell = cells_sent[other] < cells_due[other] && (last_cell[other] < 0 || cell_log_cycle[last_cell[other]] <= previous - 24);
          if (has_credit && has_cell)
            fail($sformatf("round robin: port %0d sent cells %0d and %0d in a row while port %0d had credit and %0d cells waiting",
                           port, k - 1, k, other, cells_due[other] - cells_sent[other]));
        end
      end
      cells_sent[port]++;
      last_cell[port] = k;
    end
    text = "";
    for (int i = 0; i < 20 && i < cell_log_port.size(); i++) text = $sformatf("%s %0d", text, cell_log_port[i]);
    $display("round robin: %0d cells checked, the first twenty from ports%s", cell_log_port.size(), text);
    wait_drained(20000);
  endtask

  // Every register: reset value, writable bits, unlisted addresses
  task automatic test_registers();
    bit [15:0] addresses[$];
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] writable;
    bit [15:0] unlisted[$] = '{16'h0009, 16'h000f, 16'h00ff, 16'h0107, 16'h010f, 16'h0180, 16'h0fff, 16'h1200, 16'h1fff, 16'h2100, 16'h3000, 16'hffff};

    case_name("registers: reset values");
    reg_read(16'h0000, value);
    if (value[31:16] != 16'h5651 || value[15:8] != 0 || (value[7:0] < 1 || value[7:0] > 3)) fail($sformatf("REVISION reads %08x", value));
    reg_expect(16'h0001, 0);
    reg_expect(16'h0002, 1024);
    for (int a = 3; a <= 8; a++) reg_check(16'(a));
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o <= 6; o++) begin
        addresses.push_back(16'h0100 + 16'(16 * p + o));
        reg_check(16'h0100 + 16'(16 * p + o));
      end
    end
    reg_check(16'h1000);
    reg_check(16'h1001);
    reg_check(16'h11fe);
    reg_check(16'h11ff);

    case_name("registers: read and write");
    addresses.push_back(16'h0003);
    foreach (addresses[i]) begin
      bit [31:0] keep;
      void'(model.register_known(addresses[i], keep, writable));
      reg_write_task(addresses[i], (addresses[i][3:0] == 0 && addresses[i][8]) ? 32'hffff_fffe : 32'hffff_ffff);
      reg_check(addresses[i]);
      reg_write_task(addresses[i], 32'ha5a5_5a5a);
      reg_check(addresses[i]);
      if (writable != 0) reg_write_task(addresses[i], keep);
      reg_check(addresses[i]);
    end
    for (int a = 0; a <= 8; a++) begin
      if (a == 3) continue;
      void'(model.register_known(16'(a), expected, writable));
      reg_write_task(16'(a), 32'hffff_ffff);
    end
    reg_read(16'h0000, value);
    if (value[31:16] != 16'h5651) fail("REVISION changed after a write");
    reg_expect(16'h0001, 0);
    reg_expect(16'h0002, 1024);
    for (int a = 4; a <= 8; a++) reg_expect(16'(a), 0);
    foreach (unlisted[i]) begin
      reg_write_task(unlisted[i], 32'hffff_ffff);
      reg_expect(unlisted[i], 0);
    end

    // Tables, with traffic on other streams
    case_name("registers: table access while traffic runs");
    out_ready_random = 1;
    generate_size = 0;
    generate_limit = 4;
    generate_ports = 8'hff;
    generate_class = -1;
    generate_on = 1;
    for (int s = 128; s < 256; s += 9) begin
      reg_write_task(16'h1000 + 16'(2 * s), random_next());
      reg_write_task(16'h1000 + 16'(2 * s + 1), random_next());
    end
    for (int s = 128; s < 256; s += 9) begin
      reg_check(16'h1000 + 16'(2 * s));
      reg_check(16'h1000 + 16'(2 * s + 1));
    end
    for (int e = 0; e < 256; e += 13) reg_write_task(16'h2000 + 16'(e), random_next());
    for (int e = 0; e < 256; e += 13) reg_check(16'h2000 + 16'(e));
    generate_on = 0;
    wait_drained(30000);
    out_ready_random = 0;

    // Class map with one port starved, then released
    case_name("registers: class map");
    hold_mac(3);
    reg_write_task(16'h0105 + 16 * 3, {3'd2, 3'd2, 3'd1, 3'd0, 3'd5, 3'd6, 3'd6, 3'd7});
    reg_check(16'h0105 + 16 * 3);
    for (int i = 0; i < 4; i++) send_now(make_frame(70, 8'h08, 7, 64));
    send_now(make_frame(70, 8'h08, 0, 64));
    for (int i = 0; i < 28; i++) send_now(make_frame(70, (i % 5 == 0) ? 8'h18 : 8'h08, random_range(0, 7), random_range(64, 200)));
    wait_cycles(100);
    reg_write_task(16'h0105 + 16 * 3, model.class_map_reset());
    send_now(make_frame(70, 8'h08, 1, 64));
    for (int i = 0; i < 10; i++) send_now(make_frame(70, 8'h08, random_range(0, 7), 64));
    wait_cycles(100);
    release_mac(3);
    wait_drained(30000);

    // Two credits come back within a cycle while a high class has two frames queued
    case_name("registers: class priority with two credits at hand");
    for (int round = 0; round < 4; round++) begin
      hold_mac(6);
      send_now(make_frame(71, 8'h40, 0, 65));
      send_now(make_frame(71, 8'h40, 0, 65));
      wait_completed(6, completed[6] + 2);
      send_now(make_frame(72, 8'h40, 5, 64));
      send_now(make_frame(72, 8'h40, 5, 64));
      send_now(make_frame(72, 8'h40, 5, 64));
      send_now(make_frame(73, 8'h40, 2, 64));
      wait_cycles(40 + round);
      release_mac(6);
      wait_drained(30000);
    end
  endtask

  // Register access around a core reset that starts at a given cycle of the transfer
  task automatic transfer_with_reset(bit write, int offset, int value);
    bit ack_before;
    bit acked;
    bit [31:0] data;
    int waited;
    if (!write) reg_write_task(16'h0003, value);
    @(negedge reg_clk);
    reg_write <= write;
    reg_addr <= 16'h0003;
    reg_wdata <= write ? value : 0;
    reg_req <= 1;
    ack_before = 0;
    acked = 0;
    fork
      begin
        repeat (offset) @(negedge clk);
        #1.3;
        ack_before = acked || reg_ack === 1'b1;
        core_reset_begin();
        #160.0;
        core_reset_end();
      end
      begin
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (reg_ack === 1'b1 && !acked && !rst_n && !ack_before) fail($sformatf("reg_ack rose while the core was in reset (cycle %0d of the transfer)", offset));
        end while (reg_ack !== 1'b1 && waited < 3000);
        acked = 1;
        data = reg_rdata;
        reg_req <= 0;
        wait_ack(0);
      end
    join
    if (write) begin
      reg_read(16'h0003, data);
      if (ack_before && data != 200) fail($sformatf("write acknowledged before the core reset at cycle %0d: GUARD_MARGIN %0d, expected the reset value", offset, data));
      if (!ack_before && data != value) fail($sformatf("write cut off by the core reset at cycle %0d: GUARD_MARGIN %0d, expected %0d", offset, data, value));
    end else begin
      if (ack_before && data != value) fail($sformatf("read acknowledged before the core reset at cycle %0d returned %08x, expected %0d", offset, data, value));
      if (!ack_before && data != 200) fail($sformatf("read cut off by the core reset at cycle %0d returned %08x, expected the reset value 200", offset, data));
    end
  endtask

  task automatic test_resets();
    bit [31:0] value;
    int transfer_cycles;
    longint start;

    case_name("resets: rst_n alone in mid-traffic");
    reg_write_task(16'h0003, 32'h1234);
    generate_size = 0;
    generate_limit = 4;
    generate_ports = 8'hff;
    generate_on = 1;
    wait_cycles(600);
    generate_on = 0;
    core_reset_begin();
    #200.0;
    core_reset_end();
    case_name("resets: access in the first cycle after each reset");
    reg_expect(16'h0003, 200);
    reg_read(16'h0001, value);
    if (!value[0]) fail("STATUS does not show the stream table sweep after the core reset");
    reg_expect(16'h1000 + 2 * 9, 2047);
    wait_in_ready();
    reg_expect(16'h0002, 1024);
    for (int a = 4; a <= 8; a++) reg_expect(16'(a), 0);
    reg_check(16'h0105);
    generate_on = 1;
    wait_cycles(600);
    generate_on = 0;
    wait_drained(20000);

    case_name("resets: reg_rst_n alone in mid-traffic");
    reg_write_task(16'h0003, 32'h0321);
    generate_on = 1;
    wait_cycles(200);
    @(negedge reg_clk);
    reg_rst_n = 0;
    @(negedge reg_clk);
    reg_write <= 1;
    reg_addr <= 16'h0003;
    reg_wdata <= 32'h0999;
    reg_req <= 1;
    repeat (3) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack is not low during reg_rst_n");
    end
    reg_req <= 0;
    @(negedge reg_clk);
    #5.0;
    reg_rst_n = 1;
    reg_expect(16'h0003, 32'h0321);
    wait_cycles(300);
    generate_on = 0;
    wait_drained(20000);

    case_name("resets: both resets at the minimum length");
    reg_write_task(16'h0003, 32'h0055);
    #3.1;
    rst_n = 0;
    reset_fall_time = $realtime;
    reg_rst_n = 0;
    in_core_reset = 1;
    flush_traffic();
    #160.0;
    reg_rst_n = 1;
    core_reset_end();
    reg_expect(16'h0003, 200);
    wait_in_ready();
    case_name("resets: rst_n alone at the minimum length");
    reg_write_task(16'h0003, 32'h0056);
    #2.2;
    core_reset_begin();
    #160.0;
    core_reset_end();
    reg_expect(16'h0003, 200);
    wait_in_ready();
    case_name("resets: reg_rst_n alone at the minimum length");
    reg_write_task(16'h0003, 32'h0057);
    #1.7;
    reg_rst_n = 0;
    #160.0;
    reg_rst_n = 1;
    reg_expect(16'h0003, 32'h0057);
    case_name("resets: overlapping resets at the minimum length");
    #4.4;
    rst_n = 0;
    reset_fall_time = $realtime;
    in_core_reset = 1;
    flush_traffic();
    #50.0;
    reg_rst_n = 0;
    #110.0;
    core_reset_end();
    #50.0;
    reg_rst_n = 1;
    reg_expect(16'h0003, 200);
    wait_in_ready();
    send_now(make_frame(3, 8'h01, 0, 100));
    wait_drained(2000);

    // Length of one transfer in core cycles
    start = cycle;
    reg_expect(16'h0003, 200);
    transfer_cycles = int'(cycle - start) + 6;
    $display("resets: one register transfer takes %0d core cycles", transfer_cycles - 6);

    case_name("resets: rst_n in each cycle of a transfer");
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      transfer_with_reset(1, offset, 1000 + offset);
      transfer_with_reset(0, offset, 2000 + offset);
    end
    wait_in_ready();

    case_name("resets: core reset while reg_req stays high after reg_ack");
    @(negedge reg_clk);
    reg_write <= 1;
    reg_addr <= 16'h0003;
    reg_wdata <= 32'h0abc;
    reg_req <= 1;
    wait_ack(1);
    #3.3;
    core_reset_begin();
    #160.0;
    core_reset_end();
    repeat (80) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1) fail("reg_ack fell during a core reset while reg_req stayed high");
    end
    reg_req <= 0;
    wait_ack(0);
    reg_expect(16'h0003, 200);
    wait_in_ready();

    case_name("resets: reg_rst_n in mid-transfer");
    for (int offset = 0; offset < transfer_cycles; offset += 3) begin
      @(negedge reg_clk);
      reg_write <= 1;
      reg_addr <= 16'h0104 + 16 * 2;
      reg_wdata <= 32'(100 + offset);
      reg_req <= 1;
      repeat (offset) @(negedge clk);
      #2.9;
      reg_rst_n = 0;
      reg_req <= 0;
      repeat (2) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack is not low during reg_rst_n");
      end
      #160.0;
      reg_rst_n = 1;
      reg_write_task(16'h0104 + 16 * 2, 100 + offset);
      reg_check(16'h0104 + 16 * 2);
      reg_check(16'h0003);
      reg_check(16'h0104 + 16 * 1);
      reg_check(16'h0104 + 16 * 3);
    end
    reg_write_task(16'h0104 + 16 * 2, 1024);
    generate_on = 1;
    wait_cycles(400);
    generate_on = 0;
    wait_drained(20000);

    // Cut frames on the egress bus and check the framing of those that follow
    case_name("resets: rst_n in mid-egress");
    generate_size = 0;
    generate_limit = 4;
    generate_ports = 8'hff;
    for (int i = 0; i < 8; i++) begin
      int waited;
      out_ready_random = i % 2;
      generate_on = 1;
      wait_cycles(random_range(150, 400));
      waited = 0;
      while (!(out_valid === 1'b1 && out_sop === ((i % 4 == 0) ? 1'b1 : 1'b0)) && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      generate_on = 0;
      #(0.7 * random_range(0, 12));
      core_reset_begin();
      #160.0;
      core_reset_end();
      wait_in_ready();
    end
    out_ready_random = 0;
    generate_on = 1;
    wait_cycles(600);
    generate_on = 0;
    wait_drained(20000);
  endtask

  task automatic test_bist();
    int widths[10] = '{64, 64, 64, 64, 64, 32, 32, 32, 32, 16};
    int depths[10] = '{2048, 2048, 2048, 2048, 256, 256, 1024, 1024, 1024, 256};
    bit two_port[10] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
    bit [63:0] data;
    bit [63:0] pattern;
    bit [63:0] mask;
    int addresses[4];

    case_name("bist: write and read each macro");
    for (int select = 0; select < 10; select++) begin
      mask = (widths[select] == 64) ? 64'hffff_ffff_ffff_ffff : ((64'd1 << widths[select]) - 1);
      addresses[0] = 0;
      addresses[1] = 1;
      addresses[2] = depths[select] - 1;
      addresses[3] = random_range(2, depths[select] - 2);
      for (int port_b = 0; port_b <= int'(two_port[select]); port_b++) begin
        foreach (addresses[i]) begin
          pattern = {random_next(), random_next()} ^ (64'(addresses[i]) << 3);
          bist_write_word(select, port_b, addresses[i], pattern);
          bist_read_word(select, port_b, addresses[i], data);
          if (data !== (pattern & mask)) fail($sformatf("BIST macro %0d port %0d word %0d reads %016x, written %016x", select, port_b, addresses[i], data, pattern & mask));
          if (two_port[select]) begin
            bist_read_word(select, !port_b, addresses[i], data);
            if (data !== (pattern & mask)) fail($sformatf("BIST macro %0d other port word %0d reads %016x, written %016x", select, addresses[i], data, pattern & mask));
          end
        end
      end
    end
    for (int select = 10; select < 16; select++) begin
      bist_read_word(select, 0, 5, data);
      if (data !== 0) fail($sformatf("BIST select %0d reads %016x, expected 0", select, data));
    end

    // Write each macro once normally and once in scan mode, which holds every macro disabled
    case_name("bist: macros disabled in scan mode");
    for (int select = 0; select < 10; select++) begin
      int address;
      mask = (widths[select] == 64) ? 64'hffff_ffff_ffff_ffff : ((64'd1 << widths[select]) - 1);
      address = random_range(0, depths[select] - 1);
      pattern = {random_next(), random_next()};
      bist_write_word(select, 0, address, pattern);
      @(negedge clk);
      scan_mode = 1;
      bist_write_word(select, 0, address, ~pattern);
      wait_cycles(4);
      scan_mode = 0;
      bist_read_word(select, 0, address, data);
      if (data !== (pattern & mask)) fail($sformatf("BIST macro %0d word %0d reads %016x after a write in scan mode, written %016x before it", select, address, data, pattern & mask));
    end
    @(negedge clk);
    bist_enable <= 0;

    case_name("bist: core reset afterwards");
    wait_cycles(4);
    core_reset_begin();
    #200.0;
    core_reset_end();
    wait_in_ready();
    reg_check(16'h1000 + 2 * 77);
    reg_check(16'h1000 + 2 * 77 + 1);
    generate_size = 0;
    generate_limit = 4;
    generate_ports = 8'hff;
    generate_on = 1;
    wait_cycles(800);
    generate_on = 0;
  endtask

  // Guard-band overhead: a frame that fits its window only without the 20 bytes
  // At 100 Mb/s the overhead is 1,600 ns, so a window with 800 ns to spare tells the revisions apart.
  task automatic test_guard_overhead();
    int intervals[];
    bit [7:0] gates[];
    int cycle_ns;
    real base;
    real close;
    vqm_frame shorter;
    vqm_frame longer;

    case_name("guard_overhead: window that fits 256 bytes without the overhead, at 100 Mb/s");
    reg_write_task(16'h0003, 2000);
    set_speed(1, 1);
    intervals = new[2];
    gates = new[2];
    intervals[0] = 2000 + 256 * 80 + 800;
    intervals[1] = 20000;
    gates[0] = 8'h02;
    gates[1] = 8'h00;
    cycle_ns = intervals[0] + intervals[1];
    base = now_tod() + 10000.0;

    // Queue each frame before its window opens
    shorter = make_frame(70, 8'h02, 1, 236);
    longer = make_frame(70, 8'h02, 1, 256);
    program_gates(1, base, cycle_ns, 1, intervals, gates, 1);
    send_now(shorter);

    // Send 236 bytes in the first window, in either revision
    close = base + intervals[0];
    wait_until_tod(close + 500.0);
    if (shorter.copies[1] == null || shorter.copies[1].sop_time < 0.0) fail("236-byte frame was not sent in a window that fits it with the overhead");
    else if (shorter.copies[1].sop_time < base || shorter.copies[1].sop_time > close) fail($sformatf("236-byte frame started at %0.0f ns, outside its window", shorter.copies[1].sop_time - base));
    wait_macs_idle();

    // Hold 256 bytes in the respin, send them in the base
    case_name($sformatf("guard_overhead: 256-byte frame with an overhead of %0d bytes", model.overhead));
    send_now(longer);
    base = base + cycle_ns;
    close = base + intervals[0];
    wait_until_tod(close + 500.0);
    if (model.overhead == 0) begin
      if (longer.copies[1] == null || longer.copies[1].sop_time < 0.0) fail("256-byte frame was held, although it fits its window without the overhead");
      else if (longer.copies[1].sop_time < base || longer.copies[1].sop_time > close) fail($sformatf("256-byte frame started at %0.0f ns, outside its window", longer.copies[1].sop_time - base));
    end else if (longer.copies[1] != null && longer.copies[1].sop_time >= 0.0) begin
      fail($sformatf("256-byte frame started %0.0f ns into a window that is too short with the overhead", longer.copies[1].sop_time - base));
    end
    $display("guard_overhead: overhead %0d bytes, 256-byte frame %s in its window", model.overhead,
             (longer.copies[1] != null && longer.copies[1].sop_time >= 0.0) ? "sent" : "held");

    // Release the held frame
    gates_off(1, 1);
    wait_drained(20000);
    wait_macs_idle();
    set_speed(1, 0);
    reg_write_task(16'h0100 + 16'(16 * 1), 0);
  endtask

  // Sticky refusal flag in STATUS bit 8
  task automatic refusal_attempt(int delay, output bit flag);
    bit [31:0] value;
    reg_write_task(16'h0001, 32'h100);
    fork
      begin
        repeat (delay) @(negedge clk);
        send(make_frame(71, 8'h01, 0, 64));
      end
      begin
        @(negedge reg_clk);
        reg_write_task(16'h0001, 32'h100);
      end
    join
    wait_cycles(100);
    reg_read(16'h0001, value);
    flag = value[8];
  endtask

  task automatic test_refusal_flag();
    bit [31:0] value;
    bit sticky;
    bit flag;
    int first_set;
    int last_clear;
    int outcomes[2];

    // Flag of the respin, bit 8 at 0 in the base
    sticky = model.revision >= 2;
    case_name("refusal_flag: clear after reset");
    reg_expect(16'h0001, 0);

    // Fill the buffer with every credit held, then take the last cells
    case_name("refusal_flag: set by a refused cell");
    for (int p = 0; p < PORTS; p++) hold_mac(p);
    for (int i = 0; i < 42; i++) send_now(make_frame(72, 8'(1 << (i % 8)), 0, 1518));
    send_now(make_frame(72, 8'h01, 0, 64));
    send_now(make_frame(72, 8'h02, 0, 960));
    wait_cycles(400);
    reg_expect(16'h0002, 0);
    reg_expect(16'h0001, 0);
    reg_expect(16'h0005, 0);
    send_now(make_frame(72, 8'h04, 0, 64));
    wait_cycles(100);
    reg_expect(16'h0005, 1);
    reg_expect(16'h0001, sticky ? 32'h100 : 0);

    // Keep the flag through reads, time and writes without bit 8
    case_name("refusal_flag: kept through reads and writes of zero");
    wait_cycles(1000);
    reg_expect(16'h0001, sticky ? 32'h100 : 0);
    reg_write_task(16'h0001, 32'h0);
    reg_expect(16'h0001, sticky ? 32'h100 : 0);
    reg_write_task(16'h0001, 32'hffff_feff);
    reg_expect(16'h0001, sticky ? 32'h100 : 0);

    // Clear with a one in bit 8, then set again
    case_name("refusal_flag: cleared by a write of one");
    reg_write_task(16'h0001, 32'h100);
    reg_expect(16'h0001, 0);
    wait_cycles(500);
    reg_expect(16'h0001, 0);
    send_now(make_frame(72, 8'h08, 0, 64));
    wait_cycles(100);
    reg_expect(16'h0001, sticky ? 32'h100 : 0);
    reg_write_task(16'h0001, 32'hffff_ffff);
    reg_expect(16'h0001, 0);

    // Move a refusal across a clearing write, one clock at a time
    // Refusals well before the write are cleared and later ones stay. The flag must never fall
    // again for a later refusal, so that no refusal near the write is lost.
    case_name("refusal_flag: refusal moved across a clearing write");
    first_set = -1;
    last_clear = -1;
    outcomes[0] = 0;
    outcomes[1] = 0;
    for (int delay = 0; delay < 48; delay++) begin
      refusal_attempt(delay, flag);
      outcomes[flag]++;
      if (flag && first_set < 0) first_set = delay;
      if (!flag) last_clear = delay;
    end
    $display("refusal_flag: flag cleared for delays up to %0d, set from %0d, %0d attempts set and %0d cleared",
             last_clear, first_set, outcomes[1], outcomes[0]);
    if (sticky) begin
      if (outcomes[0] == 0 || outcomes[1] == 0) fail("the refusals did not fall on both sides of the clearing write");
      else if (last_clear > first_set) fail($sformatf("a refusal %0d clocks later than one that set the flag was lost", last_clear - first_set));
    end else if (outcomes[1] != 0) begin
      fail("STATUS bit 8 is set in the base revision");
    end
    reg_expect(16'h0005, 50);

    // Free the buffer
    for (int p = 0; p < PORTS; p++) release_mac(p);
    wait_drained(40000);
    reg_write_task(16'h0001, 32'h100);
    reg_expect(16'h0001, 0);
  endtask

  // Queue a frame for the window of its class that opens at a time
  // The model gives the latest start that the bound promises, if any.
  function vqm_probe add_probe(int port, int traffic_class, int length, real send_at, real open, real close);
    vqm_frame frame;
    vqm_probe probe;
    real need;
    frame = make_frame(110 + port, 8'(1 << port), traffic_class, length);
    need = model.guard_margin + length * macs[port].byte_ns;
    probe = new(frame, port, send_at, open, close, need);
    probe.due = model.schedules[port].due_by(traffic_class, open, need + 100.0, period_ns);
    probes.push_back(probe);
    return probe;
  endfunction

  // A frame that none of its windows fits, held while the port's gates run
  function void add_held(int port, int traffic_class, int length);
    vqm_frame frame;
    frame = make_frame(120 + port, 8'(1 << port), traffic_class, length);
    send(frame);
    held_frames.push_back(frame);
    held_ports.push_back(port);
  endfunction

  // Send each probe at its time and judge it once its window has passed
  task automatic run_probes(real end_tod);
    bit busy;
    do begin
      wait_cycles(4);
      busy = upcoming_tod() < end_tod;
      foreach (probes[i]) begin
        vqm_probe probe;
        probe = probes[i];
        if (probe.judged) continue;
        busy = 1;
        if (!probe.sent && upcoming_tod() >= probe.send_at) begin
          probe.sent = 1;
          probe.sent_tod = upcoming_tod();
          probe.sent_cycle = cycle;
          send(probe.frame);
          if (probe.held) begin
            held_frames.push_back(probe.frame);
            held_ports.push_back(probe.port);
          end
        end
        if (probe.sent && (probe.close >= NEVER || upcoming_tod() >= probe.close + 1000.0) && (probe.due >= NEVER || upcoming_tod() >= probe.due + 1000.0)) begin
          string text;
          probe.judged = 1;
          text = probe.fault(period_ns);
          if (text != "") fail(text);
          else if (probe.due < NEVER) $display("%s: port %0d frame %0d (class %0d) started %0.0f ns after its window opened, bound %0.0f ns",
                                              test_name, probe.port, probe.frame.id, probe.frame.traffic_class,
                                              probe.frame.copies[probe.port].sop_time - probe.open, probe.due - probe.open);
        end
      end
    end while (busy);
    probes.delete();
  endtask

  // No held frame left while its port's gates ran
  function void check_held_frames();
    foreach (held_frames[i]) begin
      vqm_copy c;
      c = held_frames[i].copies[held_ports[i]];
      if (c != null && c.observed == SENT)
        fail($sformatf("port %0d: frame %0d (%0d bytes, class %0d) left although no window of its class fits it",
                       held_ports[i], held_frames[i].id, held_frames[i].length, held_frames[i].traffic_class));
    end
    $display("%s: %0d frames that fit no window were held", test_name, held_frames.size());
    held_frames.delete();
    held_ports.delete();
  endfunction

  // Classes 7, 6 and 5 in queues of their own, the others in queue 0
  task automatic separate_classes(int port);
    bit [31:0] value;
    value = 0;
    value[21 +: 3] = 3'(model.queues_per_port - 1);
    value[18 +: 3] = 3'(model.queues_per_port - 2);
    value[15 +: 3] = 3'(model.queues_per_port - 3);
    reg_write_task(16'h0105 + 16'(16 * port), value);
  endtask

  // Turn every port's gates off and drain the held frames
  task automatic end_gate_case();
    check_held_frames();
    for (int p = 0; p < PORTS; p++) gates_off(p, 0);
    wait_drained(40000);
    for (int p = 0; p < PORTS; p++) reg_write_task(16'h0105 + 16'(16 * p), model.class_map_reset());

    // Let the free walker return the cells of the long held frames, one cell a cycle
    wait_cycles(400);
  endtask

  // Register access time in ns
  task automatic timed_read(input bit [15:0] address, output real took);
    real begin_time;
    begin_time = $realtime;
    reg_check(address);
    took = $realtime - begin_time;
  endtask

  // Gate-list reads while every port scans, against a plain register read
  task automatic check_table_wait(string when);
    real plain;
    real took;
    real longest;
    timed_read(16'h0003, plain);
    longest = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      timed_read(16'h2000 + 16'(32 * p + 7 * p % 32), took);
      if (took > longest) longest = took;
    end
    $display("%s: gate-list reads took at most %0.0f ns, a plain register read %0.0f ns, %s", test_name, longest, plain, when);
    if (longest - plain > (8 * 36 + 5 + 20) * period_ns + 2 * REG_PERIOD)
      fail($sformatf("a gate-list read waited %0.0f ns longer than a plain register read, more than 8 scans of 36 cycles", longest - plain));
  endtask

  // Lists of 32 entries whose first 31 last 0 or 1 ns, on every port
  // Each scan skips the short entries, so a port reaches the last entry within the lag
  // whatever the lists of the other ports. The last entry's interval reads 1 ns, while
  // the entry lasts to the end of the cycle. Class 7 is open in the last entry alone,
  // class 5 in the last and the first two, class 6 in the 31 short ones.
  task automatic test_short_entries();
    int intervals[PORTS][32];
    bit [7:0] gates[PORTS][32];
    int list_intervals[];
    bit [7:0] list_gates[];
    int cycle_ns[PORTS];
    real base[PORTS];
    real first_base;
    real short_sum;
    real end_tod;

    case_name("short entries: 31 entries of 0 or 1 ns before a long last entry, on every port");
    list_intervals = new[32];
    list_gates = new[32];
    for (int p = 0; p < PORTS; p++) begin
      separate_classes(p);
      for (int e = 0; e < 31; e++) begin
        intervals[p][e] = (p % 4 == 3) ? 0 : 1;
        gates[p][e] = 8'h40;
        for (int c = 0; c < 5; c++) if ((e + c + p) % 3 == 0) gates[p][e][c] = 1;
        if (e < 2) gates[p][e][5] = 1;
      end
      intervals[p][31] = 1;
      gates[p][31] = 8'ha0;
      cycle_ns[p] = 12000 + 173 * p;
      for (int e = 0; e < 32; e++) begin
        list_intervals[e] = intervals[p][e];
        list_gates[e] = gates[p][e];
      end
      write_gate_list(p, 31, list_intervals, list_gates);
    end

    // Start the ports a little apart, with the frames that fit no window queued first
    first_base = $floor(now_tod()) + 8 * 2000.0 + 6000.0;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 32; e++) begin
        list_intervals[e] = intervals[p][e];
        list_gates[e] = gates[p][e];
      end
      base[p] = first_base + 1111.0 * p;
      start_gates(p, base[p], cycle_ns[p], 31, list_intervals, list_gates, 0);
      add_held(p, 6, 64);
      add_held(p, p % 5, 64);
      add_held(p, 5, 2000);
    end

    // Class 7 frames of 300 bytes, each after the first queued 2,500 ns before the window before it ends
    end_tod = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      short_sum = (p % 4 == 3) ? 0.0 : 31.0;
      for (int n = 0; n < 3; n++) begin
        real open;
        real close;
        open = base[p] + n * cycle_ns[p] + short_sum;
        close = base[p] + (n + 1) * cycle_ns[p];
        void'(add_probe(p, 7, 300, (n == 0) ? 0.0 : open - short_sum - 2500.0, open, close));
        if (close > end_tod) end_tod = close;
      end
    end
    run_probes(end_tod - 6000.0);
    check_table_wait("all ports on 32-entry lists");
    run_probes(end_tod);
    end_gate_case();
  endtask

  // Windows across the cycle restart
  // Port 0 and 6: the last entry's interval reads 0 and it lasts 8,000 ns to the cycle end.
  // Port 1: the cycle is the sum of the intervals. Port 2 and 7: a 10 ns last entry inside
  // a class 7 window. Port 3: one entry and a 1,000 ns cycle, so class 7 is open without end.
  // Port 4: 2,000 ns entries before a 14,000 ns last entry. Port 5 runs port 1's list, or
  // alone in run past_base, is enabled with GATE_BASE 17,500 ns in the past, inside its
  // last entry, so that the scan skips to that entry and cuts the class 7 window short
  // at the cycle end.
  task automatic test_gate_wrap(bit [7:0] ports, bit past_base);
    int intervals[];
    bit [7:0] gates[];
    int cycle_ns[PORTS];
    real base[PORTS];
    real first_base;
    real end_tod;
    real write_ns;
    real begin_time;
    int wrap_order[PORTS] = '{0, 1, 2, 3, 4, 6, 7, 5};

    cut_probe = null;
    if (past_base) case_name("past base: port 5 enabled with GATE_BASE inside its last entry");
    else case_name("gate wrap: windows across the cycle restart");
    intervals = new[4];
    gates = new[4];
    first_base = $floor(now_tod()) + 8 * 2000.0 + 8000.0;
    end_tod = 0.0;
    // Enable port 5 last, so that no other register access comes between its enable and its frame
    foreach (wrap_order[i]) begin
      int p;
      int last;
      int kind;
      p = wrap_order[i];
      if (!ports[p]) continue;
      kind = (p == 6) ? 0 : ((p == 7) ? 2 : p);
      if (p == 5 && !past_base) kind = 1;
      separate_classes(p);
      base[p] = first_base + 1700.0 * p;
      case (kind)
        0: begin
          last = 2;
          intervals = '{8000, 8000, 0, 0};
          gates = '{8'h80, 8'h40, 8'h80, 8'h00};
          cycle_ns[p] = 24000;
        end
        1: begin
          last = 2;
          intervals = '{8000, 8000, 7000, 0};
          gates = '{8'h80, 8'h40, 8'h80, 8'h00};
          cycle_ns[p] = 23000;
        end
        2: begin
          last = 2;
          intervals = '{8000, 8000, 10, 0};
          gates = '{8'h80, 8'h00, 8'hc0, 8'h00};
          cycle_ns[p] = 16010;
        end
        3: begin
          last = 0;
          intervals = '{500, 0, 0, 0};
          gates = '{8'h80, 8'h00, 8'h00, 8'h00};
          cycle_ns[p] = 1000;
        end
        4: begin
          last = 3;
          intervals = '{2000, 2000, 2000, 2000};
          gates = '{8'h80, 8'h80, 8'h00, 8'h80};
          cycle_ns[p] = 20000;
        end
        default: begin
          last = 2;
          intervals = '{12000, 4000, 4000, 0};
          gates = '{8'h80, 8'h00, 8'h80, 8'h00};
          cycle_ns[p] = 20000;
        end
      endcase
      write_gate_list(p, last, intervals, gates);

      // Aim the enable of port 5 at 17,500 ns into its cycle
      if (kind == 5) begin
        begin_time = $realtime;
        reg_write_task(16'h0003, model.guard_margin);
        write_ns = $realtime - begin_time;
        base[p] = $floor(now_tod() + 3.5 * write_ns) - 17500.0;
      end
      start_gates(p, base[p], cycle_ns[p], last, intervals, gates, 0);

      // Queue each port's frames
      case (kind)
        0, 1: begin
          for (int n = 0; n < 2; n++) begin
            real open;
            open = base[p] + n * cycle_ns[p] + 16000.0;
            void'(add_probe(p, 7, (kind == 0) ? 1200 : 1100, open - 6000.0, open, base[p] + (n + 1) * cycle_ns[p] + 8000.0));
            void'(add_probe(p, 6, 800, open - 12000.0, open - 8000.0, open));
            end_tod = (open + cycle_ns[p] > end_tod) ? open + cycle_ns[p] : end_tod;
          end
        end
        2: begin
          add_held(p, 6, 64);
          for (int n = 0; n < 2; n++) begin
            real open;
            open = base[p] + n * cycle_ns[p] + 16000.0;
            void'(add_probe(p, 7, 300, open - 6000.0, open, open + 8010.0));
            end_tod = (open + cycle_ns[p] > end_tod) ? open + cycle_ns[p] : end_tod;
          end
        end
        3: begin
          add_held(p, 6, 64);
          void'(add_probe(p, 7, 1518, base[p] - 3000.0, base[p], NEVER));
        end
        4: begin
          for (int n = 0; n < 2; n++) begin
            real open;
            open = base[p] + n * cycle_ns[p] + 6000.0;
            void'(add_probe(p, 7, 1518, open - 4000.0, open, open + 18000.0));
            end_tod = (open + cycle_ns[p] > end_tod) ? open + cycle_ns[p] : end_tod;
          end
        end
        default: begin
          vqm_probe probe;
          real cut;
          cut = base[p] + 20000.0;
          $display("gate wrap: port 5 enabled %0.0f ns into its cycle", model.schedules[p].from - base[p]);
          probe = add_probe(p, 7, 600, 0.0, cut, cut + 12000.0);
          probe.due = cut + (LAG_CYCLES + UPDATE_CYCLES + PICK_CYCLES) * period_ns;
          cut_probe = probe;
          probe.sent = 1;
          probe.sent_tod = upcoming_tod();
          probe.sent_cycle = cycle;
          send(probe.frame);
          end_tod = (cut + 12000.0 > end_tod) ? cut + 12000.0 : end_tod;
        end
      endcase
    end

    // Frames that no window of theirs fits go last in their queues
    for (int p = 0; p < PORTS; p += 6) begin
      vqm_probe probe;
      real open;
      if (!ports[p]) continue;
      open = base[p] + 2 * cycle_ns[p] + 16000.0;
      probe = add_probe(p, 7, 2000, open - 23000.0, open, open + 16000.0);
      probe.held = 1;
      end_tod = (open + 16000.0 > end_tod) ? open + 16000.0 : end_tod;
    end
    run_probes(end_tod);
    end_gate_case();
    if (cut_probe != null)
      $display("past base: the class 7 frame started %0.0f ns after the window end that the scan cut short",
               cut_probe.frame.copies[5].sop_time - cut_probe.open);
  endtask

  // Class 7 and class 6 frames for two cycles of every port from a time on
  function real queue_step_probes(real from_tod, real base[PORTS], int cycle_ns);
    real end_tod;
    end_tod = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      real cycle_start;
      cycle_start = base[p] + cycle_ns * $ceil((from_tod - base[p]) / cycle_ns);
      for (int n = 0; n < 2; n++) begin
        real open;
        open = cycle_start + n * cycle_ns + 16000.0;
        void'(add_probe(p, 7, 1000, open - 7000.0, open, open + 16000.0));
        void'(add_probe(p, 6, 600, open - 15000.0, open - 8000.0, open));
        if (open + 16000.0 > end_tod) end_tod = open + 16000.0;
      end
    end
    return end_tod;
  endfunction

  // Steps of the time of day under running lists
  // Every port runs 8,000 ns entries (class 7, class 6, class 7). A forward step of many
  // cycles makes each port move one cycle per scan with its timed classes closed. A forward
  // step inside a cycle makes the next scan skip entries. A backward step holds each port in
  // its entry until the time of day reaches the entry's end again.
  task automatic test_tod_step();
    int intervals[];
    bit [7:0] gates[];
    real base[PORTS];
    real first_base;
    real end_tod;
    real step_at;
    int cycle_ns;

    case_name("tod step: lists of 8,000 ns entries before any step");
    intervals = '{8000, 8000, 8000};
    gates = '{8'h80, 8'h40, 8'h80};
    cycle_ns = 24000;
    first_base = $floor(now_tod()) + 8 * 2000.0 + 8000.0;
    for (int p = 0; p < PORTS; p++) begin
      separate_classes(p);
      write_gate_list(p, 2, intervals, gates);
      base[p] = first_base + 1000.0 * p;
      start_gates(p, base[p], cycle_ns, 2, intervals, gates, 0);
    end
    end_tod = queue_step_probes(first_base, base, cycle_ns);
    run_probes(end_tod);

    // Step forward by about 42 cycles in the middle of port 0's entry 1
    case_name("tod step: forward by 1,003,123 ns");
    step_at = base[0] + cycle_ns * $ceil((upcoming_tod() - base[0]) / cycle_ns) + 8000.0 + 4500.0;
    wait_until_tod(step_at);
    step_tod(1003123.0);
    for (int p = 0; p < PORTS; p++) send(make_frame(122, 8'(1 << p), (p % 2 == 0) ? 7 : 6, 64));
    wait_until_tod(now_tod() + (1003123.0 / cycle_ns + 2.0) * PROMPT_CYCLES * period_ns + cycle_ns);
    end_tod = queue_step_probes(upcoming_tod() + cycle_ns, base, cycle_ns);
    run_probes(end_tod);

    // Step forward by less than a cycle, into entry 2 of port 0
    case_name("tod step: forward by 9,000 ns");
    step_at = base[0] + cycle_ns * $ceil((upcoming_tod() - base[0]) / cycle_ns) + 8000.0 + 4500.0;
    wait_until_tod(step_at);
    step_tod(9000.0);
    for (int p = 0; p < PORTS; p++) send(make_frame(122, 8'(1 << p), (p % 2 == 0) ? 7 : 6, 64));
    end_tod = queue_step_probes(upcoming_tod() + 2 * cycle_ns, base, cycle_ns);
    run_probes(end_tod);

    // Step backward in the middle of port 0's entry 1
    case_name("tod step: backward by 54,567 ns");
    step_at = base[0] + cycle_ns * $ceil((upcoming_tod() - base[0]) / cycle_ns) + 8000.0 + 4500.0;
    wait_until_tod(step_at);
    begin
      real earlier;
      real hold_end;
      earlier = upcoming_tod();
      step_tod(-54567.0);
      hold_end = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        model.schedules[p].hold_entry(earlier, upcoming_tod());
        if (model.schedules[p].hold_until > hold_end) hold_end = model.schedules[p].hold_until;
      end
      $display("tod step: ports hold their entries until %0.0f ns, %0.0f ns after the step", hold_end, hold_end - upcoming_tod());

      // Frames of both classes while the ports hold their entries
      for (int p = 0; p < PORTS; p++) begin
        send(make_frame(123, 8'(1 << p), 7, 200));
        send(make_frame(123, 8'(1 << p), 6, 200));
      end
      end_tod = queue_step_probes(hold_end + cycle_ns, base, cycle_ns);
    end
    run_probes(end_tod);
    end_gate_case();
  endtask

  // Forward step of the time of day inside a cycle, into the last part of an entry
  // Port 2 runs five entries in a 20,000 ns cycle, with class 7 open in every entry but
  // entry 1, so its window runs from entry 2 through entry 0 of the next cycle. The step
  // of 18,300 ns takes the time of day from entry 3 to 500 ns before the end of entry 2 of
  // the next cycle. The port steps into entry 4, and its scan from entry 0 skips entries 0
  // and 1, confirms entry 2 and runs out of reads at entry 4, so class 7 is given the cycle
  // end while its window runs on for 12,000 ns.
  task automatic test_tod_step_inside();
    int intervals[];
    bit [7:0] gates[];
    real base;
    real cut;
    real step_at;
    real stepped;
    vqm_probe probe;
    int cycle_ns;
    int port;

    case_name("tod step inside: port 2 on five entries before the step");
    port = 2;
    intervals = '{12000, 2000, 3000, 2000, 1000};
    gates = '{8'h80, 8'h00, 8'h80, 8'h80, 8'h80};
    cycle_ns = 20000;
    separate_classes(port);
    write_gate_list(port, 4, intervals, gates);
    base = $floor(now_tod()) + 8000.0;
    start_gates(port, base, cycle_ns, 4, intervals, gates, 0);

    // Check one window of class 7 before the step
    void'(add_probe(port, 7, 600, base + 10000.0, base + 14000.0, base + 32000.0));
    run_probes(base + 33000.0);

    // Step from entry 3 of the second cycle to late in entry 2 of the third
    case_name("tod step inside: forward by 18,300 ns into the last 500 ns of entry 2");
    step_at = base + cycle_ns + 18200.0;
    wait_until_tod(step_at);
    step_tod(18300.0);
    stepped = upcoming_tod();

    // A class 7 frame that fits the rest of the window after the cycle end, but not the 3,500 ns
    // before it, judged against the bound after a window end that a scan cut short
    cut = base + 3 * cycle_ns;
    probe = add_probe(port, 7, 600, 0.0, cut, cut + 12000.0);
    probe.due = cut + (LAG_CYCLES + UPDATE_CYCLES + PICK_CYCLES) * period_ns;
    cut_probe = probe;
    probe.sent = 1;
    probe.sent_tod = upcoming_tod();
    probe.sent_cycle = cycle;
    send(probe.frame);
    run_probes(cut + 12000.0);
    end_gate_case();
    $display("tod step inside: the class 7 frame started %0.0f ns after the step, the window end that the scan cut short came %0.0f ns after it",
             cut_probe.frame.copies[port].sop_time - stepped, cut - stepped);
  endtask

  // Gate lists rewritten by the host while the ports run
  // The host first changes the gates of entries 2 and 3 (class 7 then opens for 18,000 ns
  // instead of 12,000, class 6 moves to entry 3), then the intervals and gates of every entry.
  // Until each port has passed the old entries, a class may follow the old or the new gates,
  // and the bench allows either. After that only the new list counts.
  task automatic test_gate_rewrite();
    int intervals[];
    bit [7:0] gates[];
    real base[PORTS];
    real first_base;
    real end_tod;
    real settle;
    int cycle_ns;

    case_name("gate rewrite: four 6,000 ns entries on every port");
    intervals = '{6000, 6000, 6000, 6000};
    gates = '{8'h80, 8'h80, 8'h40, 8'h00};
    cycle_ns = 24000;
    for (int p = 0; p < PORTS; p++) begin
      separate_classes(p);
      write_gate_list(p, 3, intervals, gates);
    end
    first_base = $floor(now_tod()) + 8 * 2000.0 + 8000.0;
    for (int p = 0; p < PORTS; p++) begin
      base[p] = first_base + 1300.0 * p;
      start_gates(p, base[p], cycle_ns, 3, intervals, gates, 0);
    end
    end_tod = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      void'(add_probe(p, 7, 1200, base[p] - 4000.0, base[p], base[p] + 12000.0));
      void'(add_probe(p, 6, 500, base[p] + 6000.0, base[p] + 12000.0, base[p] + 18000.0));
      if (base[p] + cycle_ns > end_tod) end_tod = base[p] + cycle_ns;
    end
    run_probes(end_tod);

    // Rewrite the gates of entries 2 and 3 while the ports run, with frames queued meanwhile
    case_name("gate rewrite: gates of entries 2 and 3 changed while the ports run");
    for (int p = 0; p < PORTS; p++) begin
      send(make_frame(124, 8'(1 << p), 7, 64));
      send(make_frame(124, 8'(1 << p), 6, 64));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_write_task(16'h2000 + 16'(32 * p + 2), {8'h80, 24'd6000});
      reg_write_task(16'h2000 + 16'(32 * p + 3), {8'h40, 24'd6000});
    end
    settle = now_tod() + 2 * cycle_ns + LAG_CYCLES * period_ns;
    for (int p = 0; p < PORTS; p++) begin
      model.schedules[p].rewrite(2, 8'h80, settle);
      model.schedules[p].rewrite(3, 8'h40, settle);
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_check(16'h2000 + 16'(32 * p + 2));
      reg_check(16'h2000 + 16'(32 * p + 3));
    end
    end_tod = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      real open;
      open = base[p] + cycle_ns * $ceil((settle - base[p]) / cycle_ns);
      void'(add_probe(p, 7, 1700, open - 5000.0, open, open + 18000.0));
      void'(add_probe(p, 6, 500, open + 12000.0, open + 18000.0, open + 24000.0));
      if (open + cycle_ns > end_tod) end_tod = open + cycle_ns;
    end
    run_probes(end_tod);

    // Rewrite every entry, intervals too, and check the new list once the ports have passed the old one
    case_name("gate rewrite: intervals and gates of every entry changed while the ports run");
    intervals = '{4000, 4000, 10000, 6000};
    gates = '{8'h40, 8'h80, 8'h80, 8'h80};
    for (int p = 0; p < PORTS; p++) write_gate_list(p, 3, intervals, gates);
    settle = now_tod() + 2 * cycle_ns + LAG_CYCLES * period_ns;
    for (int p = 0; p < PORTS; p++) begin
      model.schedules[p].set_list(base[p], cycle_ns, 3, intervals, gates);
      model.schedules[p].from = settle;
      for (int e = 0; e < 4; e++) reg_check(16'h2000 + 16'(32 * p + e));
    end
    end_tod = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      real open;
      open = base[p] + cycle_ns * $ceil((settle - base[p]) / cycle_ns);
      void'(add_probe(p, 6, 300, open - 4000.0, open, open + 4000.0));
      void'(add_probe(p, 7, 2047, open + 1000.0, open + 4000.0, open + 24000.0));
      if (open + cycle_ns > end_tod) end_tod = open + cycle_ns;
    end
    run_probes(end_tod);
    check_table_wait("after the rewrites");
    end_gate_case();
  endtask

  // Time of one register write, to aim an enable at a time of day
  task automatic measure_write(output real write_ns);
    real begin_time;
    begin_time = $realtime;
    reg_write_task(16'h0003, model.guard_margin);
    write_ns = $realtime - begin_time;
  endtask

  // Set gate_on at about a time of day, after the three writes of start_gates before it
  task automatic enable_at(int port, real at, real base, int cycle_ns, int last, int intervals[], bit [7:0] gates[], real write_ns);
    wait_until_tod(at - 3.5 * write_ns);
    start_gates(port, base, cycle_ns, last, intervals, gates, 0);
    $display("%s: port %0d enabled at %0.0f ns, %0.0f ns after GATE_BASE", test_name, port, model.schedules[port].from,
             model.schedules[port].from - base);
  endtask

  // Start of a probe's frame after a time, and whether it started inside its window
  function real start_after(vqm_probe probe, real from_tod);
    vqm_copy c;
    c = probe.frame.copies[probe.port];
    if (c == null || c.observed != SENT) return NEVER;
    return c.sop_time - from_tod;
  endfunction

  function string window_note(vqm_probe probe);
    vqm_copy c;
    c = probe.frame.copies[probe.port];
    if (c == null || c.observed != SENT) return " (it never started)";
    if (c.sop_time >= probe.close) return " (after its window, once the gates were switched off)";
    return "";
  endfunction

  // Window end extended twice within one cycle of the list
  // Port 0 runs a 100,000 ns cycle. Class 7 is open in the last entry (12,000 ns) and in
  // entries 0 and 1 (10,000 ns each). The port is enabled 8,000 ns before the cycle end T,
  // so its scan skips to the last entry and cuts class 7 at T. Two forward steps of tod_ns
  // come before its next step: 1,500 ns inside the last entry, then 99,000 ns to 4,000 ns
  // before the next cycle end. The port steps into entry 0, and its scan from entry 1
  // confirms the last entry with entry 0 as its last read, so class 7 is cut again, at
  // T + 110,000 ns, while the window runs to T + 120,000 ns.
  task automatic test_resend_twice();
    int intervals[];
    bit [7:0] gates[];
    real base;
    real cycle_end;
    real next_end;
    real write_ns;
    vqm_probe probe;
    int port;

    case_name("resend twice: port 0 enabled 8,000 ns before its cycle end");
    port = 0;
    intervals = '{10000, 10000, 30000, 38000, 12000};
    gates = '{8'h80, 8'h80, 8'h40, 8'h40, 8'h80};
    separate_classes(port);
    write_gate_list(port, 4, intervals, gates);
    measure_write(write_ns);
    cycle_end = $floor(now_tod()) + 20000.0;
    base = cycle_end - 100000.0;
    enable_at(port, cycle_end - 8000.0, base, 100000, 4, intervals, gates, write_ns);
    add_held(port, 5, 64);

    // Step twice before the port reaches the cut end
    case_name("resend twice: forward by 1,500 ns, then by 99,000 ns, before the cut end");
    wait_until_tod(cycle_end - 6000.0);
    step_tod(1500.0);
    wait_until_tod(cycle_end - 3000.0);
    step_tod(99000.0);

    // Queue a frame that fits the window from the next cycle end, but not the end cut at T + 110,000 ns
    next_end = cycle_end + 100000.0;
    probe = add_probe(port, 7, 1800, 0.0, next_end, next_end + 20000.0);
    probe.due = next_end + (LAG_CYCLES + UPDATE_CYCLES + PICK_CYCLES) * period_ns;
    probe.sent = 1;
    probe.sent_tod = upcoming_tod();
    probe.sent_cycle = cycle;
    send(probe.frame);
    run_probes(next_end + 20000.0);
    end_gate_case();
    $display("resend twice: the class 7 frame started %0.0f ns after the cycle end%s, the second scan cut its window at %0.0f ns after it",
             start_after(probe, next_end), window_note(probe), 10000.0);
    $display("FIGURE resend_twice_start_ns %0.0f", start_after(probe, next_end));
  endtask

  // Backward step of tod_ns between a late step and the resend
  // Port 0 runs the list of run resend_twice and is enabled 3,000 ns before its cycle end T,
  // so class 7 is cut at T and the next scan finds the end at T + 20,000 ns. 2,400 ns after
  // the enable, tod_ns steps back by 12,000 ns into entry 3, which closes class 7, and the
  // port holds its last entry until tod_ns reaches T again. A 600-byte frame then fits the
  // cut end and passes against it. A 1,600-byte frame behind it fits only the window after
  // T and waits for the resend.
  task automatic test_resend_step_back();
    int intervals[];
    bit [7:0] gates[];
    real base;
    real cycle_end;
    real write_ns;
    real earlier;
    real stepped;
    vqm_frame short_frame;
    vqm_copy c;
    vqm_probe probe;
    int port;

    case_name("resend step back: port 0 enabled 3,000 ns before its cycle end");
    port = 0;
    intervals = '{10000, 10000, 30000, 38000, 12000};
    gates = '{8'h80, 8'h80, 8'h40, 8'h40, 8'h80};
    separate_classes(port);
    write_gate_list(port, 4, intervals, gates);
    measure_write(write_ns);
    cycle_end = $floor(now_tod()) + 20000.0;
    base = cycle_end - 100000.0;
    enable_at(port, cycle_end - 3000.0, base, 100000, 4, intervals, gates, write_ns);

    // Queue a frame that fits the cut end only after the step, and one that fits only the later end
    short_frame = make_frame(110 + port, 8'(1 << port), 7, 600);
    send(short_frame);
    probe = add_probe(port, 7, 1600, 0.0, cycle_end, cycle_end + 20000.0);
    probe.due = cycle_end + (LAG_CYCLES + UPDATE_CYCLES + PICK_CYCLES) * period_ns;
    probe.sent = 1;
    probe.sent_tod = upcoming_tod();
    probe.sent_cycle = cycle;
    send(probe.frame);
    add_held(port, 5, 64);

    // Step back into entry 3 while the resend waits
    case_name("resend step back: backward by 12,000 ns, 600 ns before the cut end");
    wait_until_tod(cycle_end - 600.0);
    earlier = upcoming_tod();
    step_tod(-12000.0);
    stepped = upcoming_tod();
    model.schedules[port].hold_entry(earlier, stepped);
    $display("resend step back: port %0d holds its last entry until %0.0f ns, %0.0f ns after the step",
             port, model.schedules[port].hold_until, model.schedules[port].hold_until - stepped);
    run_probes(cycle_end + 20000.0);

    // The short frame passed against the cut end during the hold
    c = short_frame.copies[port];
    if (c == null || c.observed != SENT || c.sop_time > cycle_end) begin
      fail($sformatf("port %0d: frame %0d (600 bytes, class 7) did not start while the port held its last entry after the step", port, short_frame.id));
    end else begin
      if (c.sop_time < stepped)
        fail($sformatf("port %0d: frame %0d started at %0.0f ns, before the step, although it does not fit the %0.0f ns left before the cut end",
                       port, short_frame.id, c.sop_time, cycle_end - model.schedules[port].from));
      if (c.sop_time + short_frame.length * macs[port].byte_ns > cycle_end)
        fail($sformatf("port %0d: frame %0d started at %0.0f ns and runs past the cut end %0.0f ns that the queue engine holds",
                       port, short_frame.id, c.sop_time, cycle_end));
      $display("resend step back: the 600-byte frame started %0.0f ns after the step and ended on the bus %0.0f ns before the cut end",
               c.sop_time - stepped, cycle_end - c.sop_time - short_frame.length * macs[port].byte_ns);
    end
    end_gate_case();
    $display("resend step back: the 1,600-byte frame started %0.0f ns after the cut end%s", start_after(probe, cycle_end), window_note(probe));
    $display("FIGURE resend_step_back_start_ns %0.0f", start_after(probe, cycle_end));
  endtask

  // Port switched off while its resend is pending, then on again
  // Port 0 runs the list of run resend_twice. It is enabled 10,000 ns before its cycle end T,
  // so class 7 is cut at T, switched off 1,000 ns later and switched on again with the same
  // GATE_BASE, which cuts class 7 at T once more. A cycle later the port is again enabled
  // inside its last entry, switched off, and switched on with the next cycle end as
  // GATE_BASE, so its first step is on time and finds no class open until an end.
  task automatic test_resend_port_off();
    int intervals[];
    bit [7:0] gates[];
    real base;
    real cycle_end;
    real next_end;
    real write_ns;
    vqm_probe again_probe;
    vqm_probe probe;
    int port;

    case_name("resend port off: off and on again with GATE_BASE inside the last entry");
    port = 0;
    intervals = '{10000, 10000, 30000, 38000, 12000};
    gates = '{8'h80, 8'h80, 8'h40, 8'h40, 8'h80};
    separate_classes(port);
    write_gate_list(port, 4, intervals, gates);
    measure_write(write_ns);
    cycle_end = $floor(now_tod()) + 20000.0;
    base = cycle_end - 100000.0;
    enable_at(port, cycle_end - 10000.0, base, 100000, 4, intervals, gates, write_ns);
    wait_until_tod(cycle_end - 9000.0);
    gates_off(port, 0);
    start_gates(port, base, 100000, 4, intervals, gates, 0);
    $display("resend port off: port %0d on again %0.0f ns before its cycle end", port, cycle_end - model.schedules[port].from);

    // Queue a frame that fits the window after T but not the time left before it
    probe = add_probe(port, 7, 1000, 0.0, cycle_end, cycle_end + 20000.0);
    probe.due = cycle_end + (LAG_CYCLES + UPDATE_CYCLES + PICK_CYCLES) * period_ns;
    probe.sent = 1;
    probe.sent_tod = upcoming_tod();
    probe.sent_cycle = cycle;
    send(probe.frame);
    add_held(port, 5, 64);
    run_probes(cycle_end + 20000.0);
    again_probe = probe;

    // The held frame leaves while the port is off below
    check_held_frames();

    // Switch the port off while a resend waits, and on with a GATE_BASE still to come
    case_name("resend port off: off and on again with the next cycle end as GATE_BASE");
    next_end = cycle_end + 100000.0;
    wait_until_tod(next_end - 12000.0);
    gates_off(port, 0);
    enable_at(port, next_end - 10000.0, cycle_end, 100000, 4, intervals, gates, write_ns);
    wait_until_tod(next_end - 9000.0);
    gates_off(port, 0);
    start_gates(port, next_end, 100000, 4, intervals, gates, 0);
    $display("resend port off: port %0d on again %0.0f ns before GATE_BASE", port, next_end - model.schedules[port].from);
    probe = add_probe(port, 7, 1000, 0.0, next_end, next_end + 20000.0);
    probe.sent = 1;
    probe.sent_tod = upcoming_tod();
    probe.sent_cycle = cycle;
    send(probe.frame);
    add_held(port, 5, 64);
    run_probes(next_end + 20000.0);
    end_gate_case();
    $display("resend port off: after the first switch the class 7 frame started %0.0f ns after the cut end%s",
             start_after(again_probe, cycle_end), window_note(again_probe));
    $display("resend port off: after the second switch the class 7 frame started %0.0f ns after GATE_BASE%s",
             start_after(probe, next_end), window_note(probe));
    $display("FIGURE resend_port_off_start_ns %0.0f", start_after(again_probe, cycle_end));
  endtask

  // All eight ports cut at once
  // Every port runs one list from one base: 20,000 ns cycles of entries of 10,000, 2,000,
  // 5,000, 2,000 and 1,000 ns, every class open in all but entry 1. Once every port holds
  // its next scan, a forward step of 15,500 ns from entry 3 to 3,000 ns before the end of
  // entry 2 of the next cycle makes every port step into entry 4 and scan from entry 0.
  // Each scan confirms entry 2 and runs out of reads at entry 4, so every class of every
  // port is cut at the cycle end, 10,000 ns short of its window end. The ports then step
  // together at the end of entry 2 and send 64 window ends again, one per cycle on the
  // update bus.
  task automatic test_resend_all_ports();
    int intervals[];
    bit [7:0] gates[];
    real base;
    real resend_at;
    real latest;
    vqm_frame frame;
    vqm_probe port_probe[PORTS];

    case_name("resend all ports: eight ports on one list from one base");
    intervals = '{10000, 2000, 5000, 2000, 1000};
    gates = '{8'hff, 8'h00, 8'hff, 8'hff, 8'hff};
    for (int p = 0; p < PORTS; p++) begin
      separate_classes(p);
      write_gate_list(p, 4, intervals, gates);
    end
    base = $floor(now_tod()) + 8 * 2000.0 + 8000.0;
    for (int p = 0; p < PORTS; p++) start_gates(p, base, 20000, 4, intervals, gates, 0);

    // Step every port from entry 3 to late in entry 2 of the next cycle
    case_name("resend all ports: forward by 15,500 ns into the last 3,000 ns of entry 2");
    wait_until_tod(base + 18500.0);
    step_tod(15500.0);
    resend_at = base + 37000.0;

    // Queue one class 7 frame to every port, which fits the window after the resend but not the cut end
    frame = make_frame(110, 8'hff, 7, 1000);
    for (int p = 0; p < PORTS; p++) begin
      vqm_probe probe;
      probe = new(frame, p, 0.0, resend_at, base + 50000.0, model.guard_margin + frame.length * macs[p].byte_ns);
      probe.due = resend_at + (UPDATE_CYCLES + PICK_CYCLES) * period_ns;
      probe.sent = 1;
      probe.sent_tod = upcoming_tod();
      probe.sent_cycle = cycle;
      probes.push_back(probe);
      port_probe[p] = probe;
    end
    send(frame);
    run_probes(base + 50000.0);
    end_gate_case();

    // Report each port's start after the common step
    latest = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      real after;
      after = start_after(port_probe[p], resend_at);
      $display("resend all ports: port %0d started its class 7 frame %0.0f ns (%0.0f cycles) after the resend step%s",
               p, after, after / period_ns, window_note(port_probe[p]));
      if (after > latest) latest = after;
    end
    $display("resend all ports: the last port started %0.0f cycles after the resend step, bound %0d cycles",
             latest / period_ns, UPDATE_CYCLES + PICK_CYCLES);
    $display("FIGURE resend_all_ports_cycles %0.0f", $ceil(latest / period_ns));
  endtask

  // Run one named test
  task automatic run_named(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "multicast": test_multicast();
      "drops": test_drops();
      "gates": test_gates();
      "schedules": test_schedules();
      "queues": test_queues();
      "registers": test_registers();
      "resets": test_resets();
      "bist": test_bist();
      "guard_overhead": test_guard_overhead();
      "refusal_flag": test_refusal_flag();
      "read_ahead": test_long_after_short(8'hff);
      "short_entries": test_short_entries();
      "gate_wrap": test_gate_wrap(8'hff, 0);
      "past_base": test_gate_wrap(8'h20, 1);
      "tod_step": test_tod_step();
      "tod_step_inside": test_tod_step_inside();
      "gate_rewrite": test_gate_rewrite();
      "resend_twice": test_resend_twice();
      "resend_step_back": test_resend_step_back();
      "resend_port_off": test_resend_port_off();
      "resend_all_ports": test_resend_all_ports();
      "gate_cases": begin
        test_short_entries();
        test_gate_wrap(8'hff, 0);
        test_tod_step();
        test_gate_rewrite();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Start every bench variable from a known value
  function void init_bench();
    drive_frame = null;
    drive_beat = 0;
    shown = 0;
    ready_seen = 0;
    generate_next = 0;
    bus_cell_port = -1;
    hold_seen = 0;
    latency_count[0] = 0;
    latency_count[1] = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_beat[p] = 0;
      port_close[p] = NEVER;
    end
    flush_traffic();
  endfunction

  // Run
  initial begin
    bit [31:0] value;
    int seed;
    string first_name;
    string names[$];
    model = new();
    for (int p = 0; p < PORTS; p++) macs[p] = new(p);
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    first_name = test_name;
    for (int k = 0; k < test_name.len(); k++) begin
      if (test_name[k] == ",") begin
        first_name = test_name.substr(0, k - 1);
        break;
      end
    end
    if (first_name == "gates") tod_offset = 4294967296.0 - 20000.0;
    if (first_name == "schedules") tod_offset = 4294967296.0 - 300000.0;
    if (first_name == "gate_wrap") tod_offset = 4294967296.0 - 120000.0;
    if (first_name == "gate_cases") tod_offset = 4294967296.0 - 200000.0;
    if (first_name == "tod_step_inside") tod_offset = 4294967296.0 - 60000.0;
    if (first_name.substr(0, 6) == "resend_") tod_offset = 200000.0;
    $display("run %s: clock period %0.3f ns", test_name, period_ns);
    running = 1;
    #200.0;
    reg_rst_n = 1;
    core_reset_end();
    wait_in_ready();

    // Queues per port from the reset value of CLASS_MAP, and the model's revision in REVISION
    reg_read(16'h0105, value);
    model.set_queues(int'(value[23:21]) + 1);
    for (int p = 0; p < PORTS; p++) model.class_map[p] = model.class_map_reset();
    reg_read(16'h0000, value);
    if (value[7:0] != 8'(model.revision)) fail($sformatf("REVISION reads revision %0d, the model is of revision %0d", value[7:0], model.revision));
    $display("run %s: %0d queues per port, ring of %0d, revision %0d", test_name, model.queues_per_port, model.ring, model.revision);

    // Run each test of a comma-separated list in turn
    names.delete();
    begin
      int from_char;
      from_char = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          names.push_back(test_name.substr(from_char, k - 1));
          from_char = k + 1;
        end
      end
    end
    foreach (names[k]) run_named(names[k]);
    case_name("end: all frames sent and every cell free");
    final_checks();
    finish();
  end

endmodule
