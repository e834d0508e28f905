// Traffic bench of vqm

module traffic_tb;

  localparam int PORTS = 8;
  localparam int MAX_FRAMES = 4096;
  localparam int CELLS = 1024;
  localparam int LONGEST = 2047;
  localparam real RESET_NS = 400.0;
  localparam real BYTE_NS = 8.0;
  localparam int GAP_BYTES = 20;
  localparam int MAC_CREDITS = 4;
  localparam int ACCESS_LIMIT = 400;
  localparam int REPORT_LIMIT = 30;
  localparam int CLASSES = 8;

  // Wire misses shown for each port and kind, so that every port gets a line within the report limit
  localparam int WIRE_SHOWN = 2;

  // No drain time is stated for the free-cell count, so allow this long after the last beat out
  localparam int FREE_WAIT_CYCLES = 2000;

  // Bound after a cut window end: lag of an ended entry and the update bus
  localparam int CUT_BOUND_CYCLES = 325 + 65;

  // Register map
  localparam bit [15:0] FREE_CELLS = 16'h0002;
  localparam bit [15:0] GUARD_MARGIN = 16'h0003;
  localparam bit [15:0] DROP_SIZE = 16'h0004;
  localparam bit [15:0] DROP_NOCELL = 16'h0005;
  localparam bit [15:0] DROP_METER = 16'h0006;
  localparam bit [15:0] DROP_QUEUE = 16'h0007;
  localparam bit [15:0] DROP_LIMIT = 16'h0008;
  localparam bit [15:0] PORT_BASE = 16'h0100;
  localparam bit [15:0] PORT_CTRL = 16'h0;
  localparam bit [15:0] GATE_BASE = 16'h1;
  localparam bit [15:0] GATE_CYCLE = 16'h2;
  localparam bit [15:0] GATE_LAST = 16'h3;
  localparam bit [15:0] CLASS_MAP = 16'h5;
  localparam bit [15:0] GATE_LIST = 16'h2000;

  // Port of the cut window end
  localparam int PORT = 2;

  // Clocks, resets and time of day
  localparam real CLOCK_NS = 11.111;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [31:0] tod_ns = 0;
  real tod_offset = 100000.0;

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
  logic [63:0] bist_rdata;
  logic [8:0] scan_out;

  vqm dut (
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
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .bist_enable(1'b0),
    .bist_select(4'd0),
    .bist_port_b(1'b0),
    .bist_addr(11'd0),
    .bist_wdata(64'd0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_rdata(bist_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Frames of the running case
  int frame_count = 0;
  int frame_length[MAX_FRAMES];
  int frame_port[MAX_FRAMES];
  bit frame_accepted[MAX_FRAMES];
  bit frame_sent[MAX_FRAMES];
  bit frame_bad[MAX_FRAMES];
  real frame_start_ns[MAX_FRAMES];
  int frame_class[MAX_FRAMES];
  int accepted_count = 0;
  int sent_count = 0;

  // Egress state of each port
  int port_frame[PORTS];
  int port_beat[PORTS];
  int queue_last_frame[PORTS][CLASSES];
  int class_queue[PORTS][CLASSES];
  bit priority_check = 0;
  int cell_owner = -1;
  real last_beat_ns = 0.0;
  real last_activity_ns = 0.0;

  // MAC of each port
  int credits[PORTS];
  real wire_free_ns[PORTS];
  int cell_bytes[PORTS];
  real cell_done_ns[PORTS][$];
  int credit_owed[PORTS];
  bit mac_hold = 0;
  bit wire_hold = 0;
  int held_bytes[PORTS][$];

  // Wire of each port from the moment the wires start
  bit wire_check = 0;

  // Holds that pause a bus, watched inside the queue engine
  bit hold_check = 0;
  int hold_cycles = 0;
  real wires_start_ns = 0.0;
  real wire_busy_ns[PORTS];
  int idle_count[PORTS];
  int dry_count[PORTS];
  real idle_longest_ns[PORTS];
  real dry_longest_ns[PORTS];

  // Verdict
  string case_name = "free_cells";
  int errors = 0;
  bit [31:0] random_state = 32'h1d87_2f35;

  // Core clock of 11.111 ns and register clock of 40 ns with its own phase
  initial begin
    forever begin
      #5.555 clk = 1;
      #5.556 clk = 0;
    end
  end

  initial begin
    #7.0;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Count a failure and show the first few
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("traffic: %0.1f ns: FAIL %s", $realtime, message);
    end
  endfunction

  function automatic real now_tod();
    return $realtime + tod_offset;
  endfunction

  // Draw the next random number, the same in every simulator
  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // Name the frame and the byte index in every beat
  function automatic logic [127:0] beat_data(int id, int beat);
    logic [127:0] data;
    data[7:0] = id[7:0];
    data[15:8] = id[15:8];
    data[23:16] = beat[7:0];
    data[31:24] = 8'h5a;
    for (int j = 4; j < 16; j++) begin
      data[8*j +: 8] = 8'(id * 37 + beat * 16 + j);
    end
    return data;
  endfunction

  function automatic int frame_beats(int id);
    return (frame_length[id] + 15) / 16;
  endfunction

  function automatic int last_bytes(int id);
    return frame_length[id] % 16;
  endfunction

  // Frames that every stream drops for size at reset
  function automatic bit size_drop(int id);
    return frame_length[id] < 64 || frame_length[id] > LONGEST;
  endfunction

  function automatic int new_frame(int length, int port);
    int id;
    if (frame_count >= MAX_FRAMES) begin
      $fatal(1, "traffic: more than %0d frames in one run", MAX_FRAMES);
    end
    id = frame_count;
    frame_count++;
    frame_length[id] = length;
    frame_port[id] = port;
    frame_accepted[id] = 0;
    frame_sent[id] = 0;
    frame_bad[id] = 0;
    frame_start_ns[id] = -1.0;
    frame_class[id] = 0;
    return id;
  endfunction

  // Advance the time of day and drive the credits
  // The bench drives every input at the falling edge, so it holds at the rising edge.
  always @(negedge clk) begin
    tod_ns <= 32'(longint'(now_tod() + CLOCK_NS / 2.0));
    mac_step();
  end

  // Watch the egress bus at the rising edge that takes the beat
  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1 && out_ready) begin
      egress_beat();
    end
  end

  // Count the cycles in which the finished-copy hold stops the pick or the ingress hold stops the parser bus
  // Traffic at line rate must raise neither, so a case that sets hold_check fails on the first.
  always @(posedge clk) begin
    if (hold_check && (dut.u_queue.copy_hold !== 1'b0 || dut.u_queue.ingress_hold !== 1'b0)) begin
      hold_cycles++;
      if (hold_cycles == 1) begin
        fail($sformatf("copy_hold %b and ingress_hold %b at %0.1f ns", dut.u_queue.copy_hold, dut.u_queue.ingress_hold, $realtime));
      end
    end
  end

  // MACs: each cell on the wire at 8 ns a byte, one credit once it has left
  function automatic void mac_step();
    for (int p = 0; p < PORTS; p++) begin
      while (cell_done_ns[p].size() > 0 && cell_done_ns[p][0] <= $realtime) begin
        void'(cell_done_ns[p].pop_front());
        credit_owed[p]++;
      end
      if (rst_n && !mac_hold && credit_owed[p] > 0) begin
        credit_return[p] <= 1'b1;
        credit_owed[p]--;
        credits[p]++;
        last_activity_ns = $realtime;
      end else begin
        credit_return[p] <= 1'b0;
      end
    end
  endfunction

  // Keep the cell in the MAC while its wire is stopped
  function automatic void mac_cell(int port, int bytes);
    real start;
    if (wire_hold) begin
      held_bytes[port].push_back(bytes);
      return;
    end
    start = wire_free_ns[port] > $realtime ? wire_free_ns[port] : $realtime;
    wire_free_ns[port] = start + bytes * BYTE_NS;
    cell_done_ns[port].push_back(wire_free_ns[port]);
    wire_busy_ns[port] += bytes * BYTE_NS;
  endfunction

  function automatic int frame_queue(int id);
    return class_queue[frame_port[id]][frame_class[id]];
  endfunction

  // Count a wire miss and show the first few of each port
  function automatic void wire_miss(int shown, string message);
    if (shown <= WIRE_SHOWN) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  // Check that a cell reaches the MAC before its wire runs out
  // Every frame of the case is queued before the wires start, so a wire that waits for a first cell idles with frames in the block.
  function automatic void check_wire(int p, int id, int cell_index);
    real stretch;
    stretch = $realtime - wire_free_ns[p];
    if (stretch <= 0.0) begin
      return;
    end
    if (cell_index == 0) begin
      idle_count[p]++;
      if (stretch > idle_longest_ns[p]) idle_longest_ns[p] = stretch;
      wire_miss(idle_count[p], $sformatf("port %0d frame %0d: wire idle %0.0f ns between frames, from %0.1f ns, with frames queued",
                                         p, id, stretch, wire_free_ns[p]));
    end else begin
      dry_count[p]++;
      if (stretch > dry_longest_ns[p]) dry_longest_ns[p] = stretch;
      wire_miss(dry_count[p], $sformatf("port %0d frame %0d cell %0d of %0d: wire dry %0.0f ns inside the frame, from %0.1f ns",
                                        p, id, cell_index, (frame_length[id] + 63) / 64, stretch, wire_free_ns[p]));
    end
  endfunction

  // Check that a new frame heads its queue and that no head of a higher class, or of a higher queue in the same class, waits
  function automatic void check_pick(int p, int id);
    int head[CLASSES];
    int best;
    int queue;
    for (int q = 0; q < CLASSES; q++) begin
      head[q] = -1;
    end
    for (int other = 0; other < frame_count; other++) begin
      if (frame_port[other] == p && frame_accepted[other] && frame_start_ns[other] < 0.0) begin
        queue = frame_queue(other);
        if (head[queue] < 0) head[queue] = other;
      end
    end
    best = -1;
    for (int q = 0; q < CLASSES; q++) begin
      if (head[q] >= 0 && (best < 0 || frame_class[head[q]] >= frame_class[best])) best = head[q];
    end
    if (best != id) begin
      fail($sformatf("port %0d starts frame %0d (class %0d, queue %0d) while frame %0d (class %0d, queue %0d) heads its queue",
                     p, id, frame_class[id], frame_queue(id), best, best < 0 ? -1 : frame_class[best], best < 0 ? -1 : frame_queue(best)));
    end
  endfunction

  // Check one beat on the egress bus against the frame that it names
  function automatic void egress_beat();
    int p;
    int id;
    int beat;
    int valid;
    logic [127:0] expected;
    p = out_port;
    last_beat_ns = $realtime;
    last_activity_ns = $realtime;

    // Keep each cell of a port whole
    if (cell_owner >= 0 && cell_owner != p) begin
      fail($sformatf("port %0d beat inside a cell of port %0d", p, cell_owner));
    end

    // Start a frame
    if (out_sop) begin
      if (port_frame[p] >= 0) begin
        fail($sformatf("port %0d starts a frame inside frame %0d", p, port_frame[p]));
      end
      id = int'(out_data[15:0]);
      if (out_data[23:16] != 0 || id >= frame_count || !frame_accepted[id]) begin
        fail($sformatf("port %0d starts a frame that was never accepted (beat names frame %0d beat %0d)", p, id, out_data[23:16]));
        id = -2;
      end else if (frame_port[id] != p) begin
        fail($sformatf("port %0d sends frame %0d of port %0d", p, id, frame_port[id]));
      end else if (frame_sent[id]) begin
        fail($sformatf("port %0d sends frame %0d twice", p, id));
      end else if (size_drop(id)) begin
        fail($sformatf("port %0d sends frame %0d of %0d bytes, which is dropped for size", p, id, frame_length[id]));
      end else if (id < queue_last_frame[p][frame_queue(id)]) begin
        fail($sformatf("port %0d queue %0d sends frame %0d after frame %0d", p, frame_queue(id), id, queue_last_frame[p][frame_queue(id)]));
      end else if (priority_check) begin
        check_pick(p, id);
      end
      if (id >= 0) begin
        frame_start_ns[id] = now_tod();
        queue_last_frame[p][frame_queue(id)] = id;
      end
      port_frame[p] = id;
      port_beat[p] = 0;
    end else if (port_frame[p] == -1) begin
      fail($sformatf("port %0d beat outside a frame", p));
      port_frame[p] = -2;
      port_beat[p] = 0;
    end
    id = port_frame[p];
    beat = port_beat[p];

    // Take a credit at the start of each cell
    if (beat % 4 == 0) begin
      if (credits[p] <= 0) begin
        fail($sformatf("port %0d sends a cell without credit", p));
      end
      credits[p]--;
    end

    // Compare the bytes, naming the frame and beat that a foreign beat carries
    if (id >= 0) begin
      valid = 16;
      if (beat == frame_beats(id) - 1 && last_bytes(id) != 0) begin
        valid = last_bytes(id);
      end
      expected = beat_data(id, beat);
      if (beat >= frame_beats(id)) begin
        if (!frame_bad[id]) begin
          fail($sformatf("port %0d frame %0d runs past its %0d beats", p, id, frame_beats(id)));
        end
        frame_bad[id] = 1;
      end else begin
        for (int j = 0; j < valid; j++) begin
          if (out_data[8*j +: 8] !== expected[8*j +: 8]) begin
            if (!frame_bad[id]) begin
              fail($sformatf("port %0d frame %0d (%0d bytes) byte %0d reads %02h, expected %02h; the beat carries frame %0d beat %0d",
                             p, id, frame_length[id], 16 * beat + j, out_data[8*j +: 8], expected[8*j +: 8],
                             out_data[15:0], out_data[23:16]));
            end
            frame_bad[id] = 1;
            break;
          end
        end
      end
      if (out_eop !== (beat == frame_beats(id) - 1)) begin
        if (!frame_bad[id]) begin
          fail($sformatf("port %0d frame %0d: out_eop %b at beat %0d of %0d", p, id, out_eop, beat, frame_beats(id)));
        end
        frame_bad[id] = 1;
      end
      if (out_eop && out_bytes != 4'(last_bytes(id))) begin
        fail($sformatf("port %0d frame %0d: out_bytes %0d, expected %0d", p, id, out_bytes, last_bytes(id)));
      end
    end
    if (!out_eop && out_bytes != 0) begin
      fail($sformatf("port %0d: out_bytes %0d without out_eop", p, out_bytes));
    end

    // Close the cell and the frame, with the preamble, delimiter and gap after a frame's last cell
    cell_bytes[p] += (out_eop && out_bytes != 0) ? int'(out_bytes) : 16;
    if (beat % 4 == 3 || out_eop) begin
      if (wire_check && !wire_hold && id >= 0) begin
        check_wire(p, id, beat / 4);
      end
      mac_cell(p, cell_bytes[p] + (out_eop ? GAP_BYTES : 0));
      cell_bytes[p] = 0;
      cell_owner = -1;
    end else begin
      cell_owner = p;
    end
    port_beat[p] = beat + 1;
    if (out_eop) begin
      if (id >= 0) begin
        frame_sent[id] = 1;
        sent_count++;
      end
      port_frame[p] = -1;
    end
  endfunction

  // Offer one frame on the parser bus, one beat a cycle while in_ready is high
  // The beat is taken at the rising edge that sees in_ready, before the edge updates it.
  task automatic send_frame(int id, int stream = 0, int traffic_class = 0);
    int beats;
    bit taken;
    beats = frame_beats(id);
    frame_class[id] = traffic_class;
    for (int beat = 0; beat < beats; beat++) begin
      in_valid = 1;
      in_data = beat_data(id, beat);
      in_sop = beat == 0;
      in_eop = beat == beats - 1;
      in_bytes = in_eop ? 4'(last_bytes(id)) : 4'd0;
      in_stream = 8'(stream);
      in_dest = 8'(1 << frame_port[id]);
      in_tc = 3'(traffic_class);
      do begin
        @(posedge clk);
        taken = in_ready === 1'b1;
      end while (!taken);
      @(negedge clk);
    end
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    frame_accepted[id] = 1;
    accepted_count++;
  endtask

  // Run one four-phase access on reg_clk
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("access to %04h not acknowledged", address));
    end
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("reg_ack stayed high after the access to %04h", address));
    end

    // Return at a falling edge of clk, where the parser bus is driven
    @(negedge clk);
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] data);
    access(0, address, 32'd0, data);
  endtask

  // Reset the core and the register port and clear the bench
  task automatic reset_block();
    @(negedge clk);
    rst_n = 0;
    reg_rst_n = 0;
    in_valid = 0;
    out_ready = 1;
    mac_hold = 0;
    wire_hold = 0;
    wire_check = 0;
    hold_check = 0;
    priority_check = 0;
    frame_count = 0;
    accepted_count = 0;
    sent_count = 0;
    cell_owner = -1;
    for (int p = 0; p < PORTS; p++) begin
      port_frame[p] = -1;
      port_beat[p] = 0;

      // Order every frame of a port as one queue until a case reads the class maps
      for (int q = 0; q < CLASSES; q++) begin
        queue_last_frame[p][q] = -1;
        class_queue[p][q] = 0;
      end
      credits[p] = MAC_CREDITS;
      wire_free_ns[p] = 0.0;
      cell_bytes[p] = 0;
      cell_done_ns[p].delete();
      credit_owed[p] = 0;
      held_bytes[p].delete();
      wire_busy_ns[p] = 0.0;
      idle_count[p] = 0;
      dry_count[p] = 0;
      idle_longest_ns[p] = 0.0;
      dry_longest_ns[p] = 0.0;
    end
    #(RESET_NS);
    rst_n = 1;
    reg_rst_n = 1;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
    end
    $display("traffic: block out of reset at %0.1f ns", $realtime);
  endtask

  // Wait until every port has sent what it holds and every credit is home
  task automatic wait_idle(int quiet_cycles, real limit_ns);
    real deadline;
    bit idle;
    deadline = $realtime + limit_ns;
    last_activity_ns = $realtime;
    idle = 0;
    while (!idle && $realtime < deadline) begin
      @(negedge clk);
      idle = $realtime - last_activity_ns > quiet_cycles * CLOCK_NS;
      for (int p = 0; p < PORTS; p++) begin
        if (credits[p] != MAC_CREDITS || port_frame[p] != -1) idle = 0;
      end
    end
    if (!idle) begin
      fail($sformatf("ports not idle after %0.0f ns", limit_ns));
    end
    $display("traffic: ports idle at %0.1f ns, %0d of %0d accepted frames sent", $realtime, sent_count, accepted_count);
  endtask

  // Read FREE_CELLS until it reads 1024, within the wait after the last beat out
  task automatic expect_all_free(string step);
    bit [31:0] free;
    real deadline;
    deadline = last_beat_ns + FREE_WAIT_CYCLES * CLOCK_NS;
    do begin
      read_register(FREE_CELLS, free);
    end while (free[10:0] != CELLS && $realtime < deadline);
    $display("traffic: %s: FREE_CELLS reads %0d, %0.0f ns after the last beat out", step, free[10:0], $realtime - last_beat_ns);
    if (free[10:0] != CELLS) begin
      fail($sformatf("%s: FREE_CELLS reads %0d, not 1024, %0d cycles after the last beat out", step, free[10:0], FREE_WAIT_CYCLES));
    end
  endtask

  // Hold every accepted frame to a send or a counted drop
  task automatic check_accounting(bit all_sized_sent);
    bit [31:0] drops[5];
    int dropped;
    int oversize;
    int unsent;
    int shown;
    read_register(DROP_SIZE, drops[0]);
    read_register(DROP_NOCELL, drops[1]);
    read_register(DROP_METER, drops[2]);
    read_register(DROP_QUEUE, drops[3]);
    read_register(DROP_LIMIT, drops[4]);
    dropped = drops[0] + drops[1] + drops[2] + drops[3] + drops[4];
    oversize = 0;
    unsent = 0;
    shown = 0;
    for (int id = 0; id < frame_count; id++) begin
      if (size_drop(id)) begin
        oversize++;
      end
      if (frame_accepted[id] && !frame_sent[id]) begin
        unsent++;
        if (all_sized_sent && !size_drop(id) && shown < 5) begin
          fail($sformatf("frame %0d of %0d bytes to port %0d was never sent", id, frame_length[id], frame_port[id]));
          shown++;
        end
      end
    end
    $display("traffic: %0d accepted, %0d sent, %0d not sent; drops size %0d, no cell %0d, meter %0d, queue %0d, limit %0d",
             accepted_count, sent_count, unsent, drops[0], drops[1], drops[2], drops[3], drops[4]);
    if (unsent != dropped) begin
      fail($sformatf("%0d accepted frames were not sent, but the drop counters add up to %0d", unsent, dropped));
    end
    if (drops[0] != oversize) begin
      fail($sformatf("DROP_SIZE reads %0d for %0d frames of a size to drop", drops[0], oversize));
    end
  endtask

  // Wait until the frames up to one are accepted
  task automatic wait_sent(int first, int last, real limit_ns);
    real deadline;
    bit done;
    deadline = $realtime + limit_ns;
    done = 0;
    while (!done && $realtime < deadline) begin
      @(negedge clk);
      done = 1;
      for (int id = first; id <= last; id++) begin
        if (!frame_sent[id]) done = 0;
      end
    end
    if (!done) begin
      fail($sformatf("frames %0d to %0d not all sent within %0.0f ns", first, last, limit_ns));
    end
  endtask

  // Free-cell accounting around a frame dropped for size
  task automatic run_free_cells();
    int first;
    int id;
    bit [31:0] free;

    // Hand out every cell once
    $display("traffic: step 1, 32 frames of 2,047 bytes");
    first = frame_count;
    for (int i = 0; i < 32; i++) begin
      id = new_frame(2047, i % PORTS);
      send_frame(id);
    end
    wait_sent(first, frame_count - 1, 200000.0);
    wait_idle(200, 20000.0);
    expect_all_free("step 1");

    // Queue short frames with the egress stopped
    $display("traffic: step 2, 16 frames of 64 bytes with out_ready low");
    out_ready = 0;
    for (int i = 0; i < 16; i++) begin
      id = new_frame(64, i % PORTS);
      send_frame(id);
    end

    // Offer a frame dropped for size
    $display("traffic: step 3, one frame of 2,100 bytes to port 3");
    id = new_frame(2100, 3);
    send_frame(id);

    // Open the egress two cycles after its last beat
    @(negedge clk);
    out_ready = 1;
    $display("traffic: step 4, out_ready high at %0.1f ns", $realtime);
    wait_idle(200, 20000.0);
    expect_all_free("step 4");

    // Use up the credits and hold them
    $display("traffic: step 5, four frames of 64 bytes on each port with the credits held");
    mac_hold = 1;
    first = frame_count;
    for (int i = 0; i < 32; i++) begin
      id = new_frame(64, i % PORTS);
      send_frame(id);
    end
    wait_sent(first, frame_count - 1, 20000.0);

    // Fill the buffer behind the held credits
    $display("traffic: step 5, 32 frames of 2,047 bytes behind the held credits");
    for (int i = 0; i < 32; i++) begin
      id = new_frame(2047, i % PORTS);
      send_frame(id);
    end
    repeat (100) @(negedge clk);
    read_register(FREE_CELLS, free);
    $display("traffic: step 5, FREE_CELLS reads %0d with the buffer full", free[10:0]);
    if (free[10:0] != 0) begin
      fail($sformatf("step 5: FREE_CELLS reads %0d with 1,024 cells queued, expected 0", free[10:0]));
    end

    // Return the credits and drain
    $display("traffic: step 5, credits returned");
    mac_hold = 0;
    wait_idle(200, 200000.0);
    expect_all_free("step 5");
    check_accounting(1);
  endtask

  // Random traffic at line rate, then with 30% of the frames over 2,047 bytes
  task automatic run_random(int frames);
    int id;
    int length;
    int pick;
    for (int part = 0; part < 2; part++) begin
      $display("traffic: part %0d, %0d frames%s", part + 1, frames, part == 1 ? ", 30% over 2,047 bytes" : "");
      for (int i = 0; i < frames; i++) begin
        pick = draw(100);
        if (part == 1 && pick < 30) begin
          length = 2048 + draw(200);
        end else if (pick < 20 + 25 * part) begin
          length = 64;
        end else begin
          length = 1400 + draw(648);
        end
        id = new_frame(length, draw(PORTS));
        send_frame(id, draw(256));
        if (frame_count % 50 == 0) begin
          $display("traffic: %0d frames accepted, %0d sent, %0d failures", accepted_count, sent_count, errors);
        end
      end
    end
    wait_idle(200, 400000.0);
    expect_all_free("random traffic");
    check_accounting(0);
  endtask

  // Cut window end on port 2, after an enable inside the last entry or after a forward step
  task automatic run_cut_window(bit forward_step);
    bit [15:0] port_registers;
    real base;
    real cycle_end;
    real bound_ns;
    real write_ns;
    int id;
    bit [31:0] revision;

    port_registers = PORT_BASE + 16 * PORT;
    read_register(16'h0000, revision);
    $display("traffic: revision %08h, %s", revision, forward_step ? "forward step of tod_ns into the last entry" : "GATE_BASE inside the last entry");

    // Program the list of port 2, with class 0 open from 30,000 ns into the cycle to 20,000 ns into the next
    // The step needs the last 20,000 ns in two entries, so that a step shorter than a cycle skips entries.
    write_register(GUARD_MARGIN, 200);
    write_register(port_registers + PORT_CTRL, 0);
    write_register(GATE_LIST + 32 * PORT + 0, {8'h01, 24'd20000});
    write_register(GATE_LIST + 32 * PORT + 1, {8'h00, 24'd10000});
    if (forward_step) begin
      write_register(GATE_LIST + 32 * PORT + 2, {8'h01, 24'd18000});
      write_register(GATE_LIST + 32 * PORT + 3, {8'h01, 24'd2000});
      write_register(port_registers + GATE_LAST, 3);
    end else begin
      write_register(GATE_LIST + 32 * PORT + 2, {8'h01, 24'd20000});
      write_register(port_registers + GATE_LAST, 2);
    end
    write_ns = now_tod();
    write_register(port_registers + GATE_CYCLE, 50000);
    write_ns = now_tod() - write_ns;

    // Place the enable 18,513 ns into the last entry, or 2,000 ns into entry 0, at the end of two more writes
    if (forward_step) begin
      base = real'(longint'(now_tod() + 2.0 * write_ns - 2000.0));
    end else begin
      base = real'(longint'(now_tod() + 2.0 * write_ns - 48513.0));
    end
    write_register(port_registers + GATE_BASE, 32'(longint'(base)));
    write_register(port_registers + PORT_CTRL, 1);
    $display("traffic: gate_on set %0.0f ns after GATE_BASE", now_tod() - base);
    cycle_end = base + 50000.0;

    // Step from the last 500 ns of entry 2 to the last 1,500 ns of entry 2 in the next cycle
    if (forward_step) begin
      while (now_tod() < base + 47500.0) begin
        @(negedge clk);
      end
      $display("traffic: tod_ns steps forward by 49,000 ns from %0.0f ns into the cycle", now_tod() - base);
      tod_offset += 49000.0;
      cycle_end = base + 100000.0;
    end

    // Offer a class 0 frame of 149 bytes 565 ns before the cycle end
    while (now_tod() < cycle_end - 565.0) begin
      @(negedge clk);
    end
    id = new_frame(149, PORT);
    $display("traffic: frame of 149 bytes offered %0.0f ns before the cycle end", cycle_end - now_tod());
    send_frame(id);

    // Wait for it past the next window
    while (frame_start_ns[id] < 0.0 && now_tod() < cycle_end + 35000.0) begin
      @(negedge clk);
    end
    bound_ns = CUT_BOUND_CYCLES * CLOCK_NS;
    if (frame_start_ns[id] < 0.0) begin
      fail($sformatf("the frame did not start within 35,000 ns of the cycle end"));
    end else begin
      $display("traffic: the frame starts %0.0f ns after the cycle end, bound %0.0f ns", frame_start_ns[id] - cycle_end, bound_ns);
      if (frame_start_ns[id] > cycle_end + bound_ns) begin
        fail($sformatf("the frame starts %0.0f ns after the cut window end, over the bound of %0d cycles (%0.0f ns)",
                       frame_start_ns[id] - cycle_end, CUT_BOUND_CYCLES, bound_ns));
      end
      if (frame_start_ns[id] >= cycle_end + 20000.0 && frame_start_ns[id] < cycle_end + 30000.0) begin
        fail("the frame starts while class 0 is closed");
      end
    end
    wait_idle(200, 40000.0);
    expect_all_free("cut window");
  endtask

  // Line rate on every port once a paused link starts, with long frames ahead of short frames of six classes
  task automatic run_line_rate_mix();
    int id;
    int cells;
    real span;
    bit [31:0] value;
    string maps;

    // Read the class map of each port
    maps = "";
    for (int p = 0; p < PORTS; p++) begin
      read_register(PORT_BASE + 16 * p + CLASS_MAP, value);
      for (int c = 0; c < CLASSES; c++) begin
        class_queue[p][c] = int'(value[3 * c +: 3]);
      end
      maps = {maps, $sformatf(" %06h", value[23:0])};
    end
    $display("traffic: class maps of ports 0 to 7:%s", maps);

    // Stop every wire, so that each MAC takes four cells and returns no credit
    wire_hold = 1;
    hold_check = 1;
    hold_cycles = 0;

    // Offer a long frame in class 7 to every port, and a second one to ports 6 and 7
    $display("traffic: step 1, frames of 2,047 bytes in class 7 with every wire stopped");
    cells = 0;
    for (int p = 0; p < PORTS + 2; p++) begin
      id = new_frame(2047, p < PORTS ? p : p - 2);
      send_frame(id, 0, 7);
      cells += (frame_length[id] + 63) / 64;
    end

    // Offer 60 short frames to every port, frame i in class i mod 6
    $display("traffic: step 1, 60 frames of 64 bytes on each port in classes 0 to 5");
    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        id = new_frame(64, p);
        send_frame(id, 0, i % 6);
        cells += (frame_length[id] + 63) / 64;
      end
    end

    // Check that every frame is held and that each MAC has its four cells
    repeat (50) @(negedge clk);
    read_register(FREE_CELLS, value);
    $display("traffic: step 1, %0d frames of %0d cells offered by %0.1f ns, FREE_CELLS reads %0d", frame_count, cells, $realtime, value[10:0]);
    if (value[10:0] != CELLS - cells) begin
      fail($sformatf("step 1: FREE_CELLS reads %0d with %0d cells queued, expected %0d", value[10:0], cells, CELLS - cells));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (held_bytes[p].size() != MAC_CREDITS) begin
        fail($sformatf("step 1: port %0d sent %0d cells to its stopped MAC, expected %0d", p, held_bytes[p].size(), MAC_CREDITS));
      end
    end

    // Start every wire at one moment with the cells that its MAC holds
    wires_start_ns = $realtime;
    wire_hold = 0;
    wire_check = 1;
    priority_check = 1;
    for (int p = 0; p < PORTS; p++) begin
      while (held_bytes[p].size() > 0) begin
        mac_cell(p, held_bytes[p].pop_front());
      end
    end
    $display("traffic: step 2, every wire starts at %0.1f ns", wires_start_ns);
    wait_sent(0, frame_count - 1, 200000.0);
    wait_idle(200, 20000.0);

    // Show each port's wire from the start to its last frame
    for (int p = 0; p < PORTS; p++) begin
      span = wire_free_ns[p] - wires_start_ns;
      $display("traffic: port %0d wire busy %0.1f%% of %0.1f us, idle between frames %0d times (longest %0.0f ns), dry inside a frame %0d times (longest %0.0f ns)",
               p, span > 0.0 ? 100.0 * wire_busy_ns[p] / span : 0.0, span / 1000.0,
               idle_count[p], idle_longest_ns[p], dry_count[p], dry_longest_ns[p]);
    end
    wire_check = 0;
    hold_check = 0;
    $display("traffic: the bus holds were high in %0d cycles", hold_cycles);
    expect_all_free("line rate mix");
    check_accounting(1);
  endtask

  // Stop a run that hangs
  initial begin
    #5ms;
    fail("watchdog: the run did not end");
    $display("TRAFFIC FAIL %s", case_name);
    $fatal(1, "traffic: watchdog");
  end

  initial begin
    int frames;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("case=%s", case_name));
    frames = 150;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", random_state));
    $display("traffic: case %s", case_name);
    reset_block();
    case (case_name)
      "free_cells": run_free_cells();
      "random": run_random(frames);
      "line_rate_mix": run_line_rate_mix();
      "cut_window": begin
        run_cut_window(0);
        reset_block();
        run_cut_window(1);
      end
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    if (errors != 0) begin
      $display("traffic: failures: %0d", errors);
      $display("TRAFFIC FAIL %s", case_name);
      $fatal(1, "traffic: case %s failed", case_name);
    end
    $display("TRAFFIC PASS %s", case_name);
    $finish;
  end

endmodule
