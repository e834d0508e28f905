// Gate-list stepping

module gate_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic [31:0]      tod_ns,
  output logic [31:0]      tod_now,

  input  logic [7:0]       gate_enable,
  input  logic [8*32-1:0]  gate_base,
  input  logic [8*32-1:0]  gate_cycle,
  input  logic [8*5-1:0]   gate_last,

  input  logic             gtbl_req,
  input  logic             gtbl_write,
  input  logic [7:0]       gtbl_addr,
  input  logic [31:0]      gtbl_wdata,
  output logic             gtbl_ack,
  output logic [31:0]      gtbl_rdata,

  output logic             gate_upd_valid,
  output logic [2:0]       gate_upd_port,
  output logic [2:0]       gate_upd_class,
  output logic [1:0]       gate_upd_state,
  output logic [31:0]      gate_upd_end,
  output logic [7:0]       gate_pending,

  input  logic             bist_gate,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_wdata,
  output logic [31:0]      gate_capture
);

  localparam int PORTS = 8;
  localparam int CLASSES = 8;
  localparam int SLOTS = PORTS + 1;

  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_WAIT = 2'd1;
  localparam logic [1:0] MODE_RUN = 2'd2;
  localparam logic [1:0] MODE_RESEND = 2'd3;

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] OPEN_UNTIL = 2'd1;
  localparam logic [1:0] OPEN_ALWAYS = 2'd2;

  // Port schedule state
  logic [PORTS-1:0][1:0]                mode;
  logic [PORTS-1:0][4:0]                target;
  logic [PORTS-1:0][31:0]               entry_end;
  logic [PORTS-1:0][31:0]               cycle_start;
  logic [PORTS-1:0][31:0]               next_end;
  logic [PORTS-1:0][CLASSES-1:0][31:0]  window_end;
  logic [PORTS-1:0][CLASSES-1:0][1:0]   next_state;
  logic [PORTS-1:0][CLASSES-1:0][1:0]   announced;
  logic [PORTS-1:0][CLASSES-1:0]        pending;
  logic [PORTS-1:0][CLASSES-1:0]        pending_next;
  logic [PORTS-1:0]                     ready;
  logic [PORTS-1:0]                     late;
  logic [PORTS-1:0]                     fresh;
  logic [PORTS-1:0]                     due;

  logic [PORTS-1:0]                     active;
  logic [PORTS-1:0]                     start;
  logic [PORTS-1:0]                     stop;
  logic [PORTS-1:0]                     step;
  logic [PORTS-1:0]                     go_late;
  logic [PORTS-1:0]                     resend;
  logic [PORTS-1:0]                     at_last;
  logic [PORTS-1:0]                     need_scan;
  logic [PORTS-1:0][31:0]               step_time;

  // List engine state
  logic                                 busy;
  logic                                 issuing;
  logic                                 issue_first;
  logic                                 serve_register;
  logic [2:0]                           scan_port;
  logic [4:0]                           issue_entry;
  logic [4:0]                           remaining;
  logic [31:0]                          scan_time;
  logic [31:0]                          scan_cycle_start;
  logic [31:0]                          scan_cycle;
  logic [CLASSES-1:0]                   scan_pending;
  logic [CLASSES-1:0]                   scan_gates;
  logic [CLASSES-1:0]                   scan_all;
  logic                                 seeking;
  logic [4:0]                           read_entry;
  logic                                 cut_load;
  logic [CLASSES-1:0]                   cut_classes;
  logic [3:0]                           slot_pointer;

  logic [SLOTS-1:0]                     request;
  logic                                 grant_found;
  logic [3:0]                           grant_slot;
  logic [2:0]                           grant_port;
  logic [4:0]                           scan_last;
  logic                                 abort;

  // Read tags, aligned with the pins register, the macro and the capture
  logic                                 tag1_valid;
  logic                                 tag1_first;
  logic                                 tag1_last_entry;
  logic                                 tag1_final;
  logic                                 tag1_register;
  logic                                 tag2_valid;
  logic                                 tag2_first;
  logic                                 tag2_last_entry;
  logic                                 tag2_final;
  logic                                 tag2_register;
  logic                                 tag3_valid;
  logic                                 tag3_first;
  logic                                 tag3_last_entry;
  logic                                 tag3_final;
  logic                                 tag3_register;

  // Read processing
  logic                                 use_read;
  logic [CLASSES-1:0]                   read_gates;
  logic [23:0]                          read_interval;
  logic [31:0]                          interval_wide;
  logic [4:0]                           entry_carry;
  logic [4:0]                           cycle_carry;
  logic [31:0]                          entry_after;
  logic [31:0]                          cycle_after;
  logic [31:0]                          time_after;
  logic [31:0]                          tod_low;
  logic [31:0]                          start_low;
  logic [7:0]                           less_4;
  logic [7:0]                           equal_4;
  logic [3:0]                           less_8;
  logic [3:0]                           equal_8;
  logic [1:0]                           less_16;
  logic [1:0]                           equal_16;
  logic                                 borrow;
  logic                                 started;
  logic                                 candidate;
  logic                                 moving;
  logic [CLASSES-1:0]                   closing;
  logic [CLASSES-1:0]                   all_after;
  logic [CLASSES-1:0]                   cut;
  logic [CLASSES-1:0]                   pending_after;
  logic [CLASSES-1:0]                   open_gates;
  logic                                 finish;
  logic [CLASSES-1:0][1:0]              found_state;

  // Gate-list macro pins
  logic                                 list_en;
  logic                                 list_write;
  logic [7:0]                           list_addr;
  logic [31:0]                          list_wdata;
  logic [31:0]                          list_rdata;

  // Update bus selection
  logic [PORTS-1:0]                     port_pending;
  logic [PORTS-1:0][2:0]                first_class;
  logic [PORTS-1:0][1:0]                first_state;
  logic [PORTS-1:0][31:0]               first_end;
  logic [2:0]                           update_pointer;
  logic                                 update_found;
  logic [2:0]                           update_port;
  logic [PORTS-1:0][CLASSES-1:0]        update_taken;

  // Register the time of day at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_now <= '0;
    end else begin
      tod_now <= tod_ns;
    end
  end

  // Decode the port events
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      active[p] = (mode[p] != MODE_OFF) & gate_enable[p];
      start[p] = (mode[p] == MODE_OFF) & gate_enable[p];
      stop[p] = (mode[p] != MODE_OFF) & ~gate_enable[p];
      step[p] = active[p] & due[p] & ~fresh[p] & ready[p];
      go_late[p] = active[p] & due[p] & ~fresh[p] & ~ready[p] & ~late[p];
      resend[p] = step[p] & mode[p][0];
      at_last[p] = target[p] == gate_last[5*p +: 5];
      need_scan[p] = active[p] & ~ready[p];
      step_time[p] = start[p] ? gate_base[32*p +: 32] : next_end[p];
    end
  end

  // Step the port schedules
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic step_clk;
    logic cycle_clk;
    logic next_clk;
    logic load_step;
    logic load_cycle;
    logic load_next;
    logic move;
    logic [31:0] cycle_time;
    logic [31:0] elapsed;
    logic [CLASSES-1:0] changed;

    assign move = moving & (scan_port == p);
    assign load_step = start[p] | step[p];
    assign load_cycle = start[p] | (step[p] & at_last[p]) | move;
    assign load_next = use_read & candidate & (scan_port == p);
    assign cycle_time = move ? scan_cycle_start : step_time[p];

    clock_gate u_step_gate (
      .clk       (clk),
      .enable    (load_step),
      .scan_mode (scan_mode),
      .gclk      (step_clk)
    );

    clock_gate u_cycle_gate (
      .clk       (clk),
      .enable    (load_cycle),
      .scan_mode (scan_mode),
      .gclk      (cycle_clk)
    );

    clock_gate u_next_gate (
      .clk       (clk),
      .enable    (load_next),
      .scan_mode (scan_mode),
      .gclk      (next_clk)
    );

    logic [31:0] entry_end_q;
    logic [31:0] cycle_start_q;
    logic [31:0] next_end_q;

    always_ff @(posedge step_clk) begin
      entry_end_q <= step_time[p];
    end

    always_ff @(posedge cycle_clk) begin
      cycle_start_q <= cycle_time;
    end

    always_ff @(posedge next_clk) begin
      next_end_q <= time_after;
    end

    assign entry_end[p] = entry_end_q;
    assign cycle_start[p] = cycle_start_q;
    assign next_end[p] = next_end_q;

    // Keep one window end per class, loaded when the scan finds it
    // A scan can rewrite an end whose update still waits. The new end still holds for that update:
    // without a skip the class is open in both entries and closes at the same entry, and after a
    // skip the time of day has reached the candidate, which is open up to the new end.
    // A class cut short by the read count takes the end of the last entry read one cycle later,
    // from scan_time, which keeps the adder out of the path into these registers.
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      logic end_clk;
      logic load_end;

      assign load_end = (use_read & closing[c] & (scan_port == p))
                      | (cut_load & cut_classes[c] & (scan_port == p));

      clock_gate u_end_gate (
        .clk       (clk),
        .enable    (load_end),
        .scan_mode (scan_mode),
        .gclk      (end_clk)
      );

      logic [31:0] window_end_q;

      always_ff @(posedge end_clk) begin
        window_end_q <= scan_time;
      end

      assign window_end[p][c] = window_end_q;
    end

    // Register whether the current entry has ended
    // The flag lags the entry end by a cycle, so a step or start masks it once.
    assign elapsed = tod_now - entry_end[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due[p] <= 1'b0;
        fresh[p] <= 1'b0;
      end else begin
        due[p] <= $signed(elapsed) >= 0;
        fresh[p] <= load_step;
      end
    end

    // Queue an update for every class whose announced state changes
    // The step after a late step also queues every class that was open until a window end. The late
    // step's scan may have skipped entries and cut that end short, and the scan after it finds the
    // later end, which a class that stays open until a window end would not carry otherwise.
    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        changed[c] = stop[p]
                   | start[p]
                   | (step[p] & (next_state[p][c] != announced[p][c]))
                   | ((go_late[p] | resend[p]) & (announced[p][c] == OPEN_UNTIL));
      end
    end

    assign pending_next[p] = (pending[p] & ~update_taken[p]) | changed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode[p] <= MODE_OFF;
        target[p] <= '0;
        ready[p] <= 1'b0;
        late[p] <= 1'b0;
        next_state[p] <= '0;
        announced[p] <= {CLASSES{OPEN_ALWAYS}};
        pending[p] <= '0;
      end else begin
        // Open every class of a port that is switched off
        if (stop[p]) begin
          mode[p] <= MODE_OFF;
          ready[p] <= 1'b0;
          late[p] <= 1'b0;
          announced[p] <= {CLASSES{OPEN_ALWAYS}};
        // Close every class until the base time
        end else if (start[p]) begin
          mode[p] <= MODE_WAIT;
          target[p] <= '0;
          ready[p] <= 1'b0;
          late[p] <= 1'b0;
          announced[p] <= {CLASSES{CLOSED}};
        // Enter the next entry with the states that the scan found
        // Bit 0 of the mode marks a late step for the next step. It is also set while the port
        // waits, when no class is open until a window end, so the first step sends nothing more.
        end else if (step[p]) begin
          mode[p] <= late[p] ? MODE_RESEND : MODE_RUN;
          target[p] <= at_last[p] ? 5'd0 : target[p] + 5'd1;
          ready[p] <= 1'b0;
          late[p] <= 1'b0;
          announced[p] <= next_state[p];
        // Close the timed classes while the scan is behind
        end else if (go_late[p]) begin
          late[p] <= 1'b1;
          for (int c = 0; c < CLASSES; c++) begin
            if (announced[p][c] == OPEN_UNTIL) begin
              announced[p][c] <= CLOSED;
            end
          end
        end
        pending[p] <= pending_next[p];

        // Move the next entry past each entry that has ended
        if (move) begin
          target[p] <= read_entry;
        end

        // Hold the scan result until the port steps
        if (use_read & finish & (scan_port == p)) begin
          ready[p] <= 1'b1;
          next_state[p] <= found_state;
        end
      end
    end
  end

  // Pick the next port scan or register access in turn
  always_comb begin
    request = {gtbl_req, need_scan};
    grant_found = 1'b0;
    grant_slot = '0;
    for (int i = 1; i <= SLOTS; i++) begin
      logic [4:0] slot;
      slot = {1'b0, slot_pointer} + 5'(i);
      if (slot >= 5'(SLOTS)) begin
        slot = slot - 5'(SLOTS);
      end
      if (!grant_found && request[slot[3:0]]) begin
        grant_found = 1'b1;
        grant_slot = slot[3:0];
      end
    end
    grant_port = grant_slot[2:0];
  end

  assign scan_last = gate_last[5*scan_port +: 5];
  assign abort = busy & ~serve_register & ~active[scan_port];

  // Test whether the entry read has started
  // A 32-bit borrow chain ahead of the candidate select does not fit the cycle, so the low 31 bits
  // are compared in 4-bit blocks joined by a short tree, and the top bits give the sign.
  assign tod_low = {1'b0, tod_now[30:0]};
  assign start_low = {1'b0, scan_time[30:0]};

  for (genvar b = 0; b < 8; b++) begin : g_compare_4
    assign less_4[b] = tod_low[4*b +: 4] < start_low[4*b +: 4];
    assign equal_4[b] = tod_low[4*b +: 4] == start_low[4*b +: 4];
  end

  for (genvar b = 0; b < 4; b++) begin : g_compare_8
    assign less_8[b] = less_4[2*b+1] | (equal_4[2*b+1] & less_4[2*b]);
    assign equal_8[b] = equal_4[2*b+1] & equal_4[2*b];
  end

  for (genvar b = 0; b < 2; b++) begin : g_compare_16
    assign less_16[b] = less_8[2*b+1] | (equal_8[2*b+1] & less_8[2*b]);
    assign equal_16[b] = equal_8[2*b+1] & equal_8[2*b];
  end

  assign borrow = less_16[1] | (equal_16[1] & less_16[0]);
  assign started = ~(tod_now[31] ^ scan_time[31] ^ borrow);

  // Process the captured entry
  // While seeking, an entry that has started replaces the candidate, which has then ended.
  // The first entry that has not started confirms the candidate and begins the read-ahead.
  always_comb begin
    read_gates = gate_capture[31:24];
    read_interval = gate_capture[23:0];
    use_read = tag3_valid & ~tag3_register & busy & ~abort;
    time_after = tag3_last_entry ? cycle_after : entry_after;
    candidate = tag3_first | (seeking & started);
    moving = use_read & ~tag3_first & seeking & started;
    closing = candidate ? '0 : (scan_pending & ~read_gates);
    pending_after = candidate ? read_gates : (scan_pending & read_gates);
    open_gates = candidate ? read_gates : scan_gates;
    all_after = tag3_first ? read_gates : (scan_all & read_gates);
    finish = (~candidate & (pending_after == '0)) | tag3_final;
    cut = tag3_final ? (pending_after & ~all_after) : '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (!open_gates[c]) begin
        found_state[c] = CLOSED;
      end else if (pending_after[c] & all_after[c]) begin
        found_state[c] = OPEN_ALWAYS;
      end else begin
        found_state[c] = OPEN_UNTIL;
      end
    end
  end

  // Add both next times in carry-select blocks, then pick one
  // A 32-bit carry chain behind the entry select does not fit the cycle, so each 8-bit block
  // is summed for both carries in parallel and chosen by the carry out of the block below.
  assign entry_carry[0] = 1'b0;
  assign cycle_carry[0] = 1'b0;
  assign interval_wide = {8'd0, read_interval};

  for (genvar b = 0; b < 4; b++) begin : g_block
    logic [8:0] entry_low;
    logic [8:0] entry_high;
    logic [8:0] cycle_low;
    logic [8:0] cycle_high;

    assign entry_low = {1'b0, scan_time[8*b +: 8]} + {1'b0, interval_wide[8*b +: 8]};
    assign entry_high = {1'b0, scan_time[8*b +: 8]} + {1'b0, interval_wide[8*b +: 8]} + 9'd1;
    assign cycle_low = {1'b0, scan_cycle_start[8*b +: 8]} + {1'b0, scan_cycle[8*b +: 8]};
    assign cycle_high = {1'b0, scan_cycle_start[8*b +: 8]} + {1'b0, scan_cycle[8*b +: 8]} + 9'd1;

    assign entry_carry[b+1] = entry_carry[b] ? entry_high[8] : entry_low[8];
    assign cycle_carry[b+1] = cycle_carry[b] ? cycle_high[8] : cycle_low[8];
    assign entry_after[8*b +: 8] = entry_carry[b] ? entry_high[7:0] : entry_low[7:0];
    assign cycle_after[8*b +: 8] = cycle_carry[b] ? cycle_high[7:0] : cycle_low[7:0];
  end

  // Run the list engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      issue_first <= 1'b0;
      serve_register <= 1'b0;
      scan_port <= '0;
      issue_entry <= '0;
      remaining <= '0;
      slot_pointer <= 4'(SLOTS - 1);
      scan_pending <= '0;
      scan_gates <= '0;
      scan_all <= '0;
      seeking <= 1'b0;
      read_entry <= '0;
      cut_load <= 1'b0;
      cut_classes <= '0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      tag1_first <= 1'b0;
      tag2_first <= 1'b0;
      tag3_first <= 1'b0;
      tag1_last_entry <= 1'b0;
      tag2_last_entry <= 1'b0;
      tag3_last_entry <= 1'b0;
      tag1_final <= 1'b0;
      tag2_final <= 1'b0;
      tag3_final <= 1'b0;
      tag1_register <= 1'b0;
      tag2_register <= 1'b0;
      tag3_register <= 1'b0;
      list_en <= 1'b0;
      list_write <= 1'b0;
      gtbl_ack <= 1'b0;
    end else begin
      // Advance the read tags
      tag2_valid <= tag1_valid;
      tag2_first <= tag1_first;
      tag2_last_entry <= tag1_last_entry;
      tag2_final <= tag1_final;
      tag2_register <= tag1_register;
      tag3_valid <= tag2_valid;
      tag3_first <= tag2_first;
      tag3_last_entry <= tag2_last_entry;
      tag3_final <= tag2_final;
      tag3_register <= tag2_register;
      gtbl_ack <= tag2_valid & tag2_register;
      tag1_valid <= 1'b0;
      list_en <= 1'b0;
      list_write <= 1'b0;

      // Start a scan or a register access
      if (!busy && grant_found) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        issue_first <= 1'b1;
        slot_pointer <= grant_slot;
        serve_register <= grant_slot == 4'(PORTS);
        scan_port <= grant_port;
        issue_entry <= target[grant_port];
        read_entry <= target[grant_port];
        seeking <= 1'b0;
        remaining <= (grant_slot == 4'(PORTS)) ? 5'd0 : gate_last[5*grant_port +: 5];
      end

      // Issue one read or the register access
      if (busy && issuing && !abort) begin
        list_en <= 1'b1;
        list_write <= serve_register & gtbl_write;
        tag1_valid <= 1'b1;
        tag1_first <= issue_first;
        tag1_last_entry <= issue_entry == scan_last;
        tag1_final <= remaining == 5'd0;
        tag1_register <= serve_register;
        issue_first <= 1'b0;
        issue_entry <= (issue_entry == scan_last) ? 5'd0 : issue_entry + 5'd1;
        remaining <= remaining - 5'd1;
        issuing <= remaining != 5'd0;
      end

      // Record the classes that this entry closes
      if (use_read) begin
        scan_pending <= pending_after;
        scan_all <= all_after;
        seeking <= candidate;
        read_entry <= tag3_last_entry ? 5'd0 : read_entry + 5'd1;
        if (candidate) begin
          scan_gates <= read_gates;
        end
      end

      // Load the ends cut short in the cycle after the last read
      cut_load <= use_read & tag3_final;
      cut_classes <= cut;

      // End the scan and drop the reads in flight
      if ((use_read && finish) || (tag3_valid && tag3_register) || abort) begin
        busy <= 1'b0;
        issuing <= 1'b0;
        tag1_valid <= 1'b0;
        tag2_valid <= 1'b0;
        tag3_valid <= 1'b0;
      end
    end
  end

  // Load the scan times in the first issue cycle
  // The registered scan port replaces the grant, whose round robin is too deep to select 64 bits.
  // Neither time of the scanned port moves in the start cycle, since a port that needs a scan
  // neither starts nor steps, and the first read result comes three cycles later.
  always_ff @(posedge clk) begin
    if (busy && issue_first) begin
      scan_time <= entry_end[scan_port];
      scan_cycle_start <= cycle_start[scan_port];
    end else if (use_read) begin
      scan_time <= time_after;
      if (tag3_last_entry) begin
        scan_cycle_start <= time_after;
      end
    end
  end

  // Hold the cycle time of the scanned port
  // The port multiplexer and the 32-bit carry chain behind it do not fit one cycle. The first read
  // result arrives four cycles after scan_port is loaded, so this register has settled by then.
  always_ff @(posedge clk) begin
    scan_cycle <= gate_cycle[32*scan_port +: 32];
  end

  // Drive the gate-list address and data
  always_ff @(posedge clk) begin
    if (busy && issuing) begin
      list_addr <= serve_register ? gtbl_addr : {scan_port, issue_entry};
      list_wdata <= gtbl_wdata;
    end
  end

  gate_ram u_list (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (list_en),
    .write      (list_write),
    .addr       (list_addr),
    .wdata      (list_wdata),
    .rdata      (list_rdata),
    .bist_sel   (bist_gate),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Capture the list output
  always_ff @(posedge clk) begin
    gate_capture <= list_rdata;
  end

  assign gtbl_rdata = gate_capture;

  // Find each port's lowest class with an update
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_pending[p] = |pending[p];
      first_class[p] = '0;
      for (int c = CLASSES - 1; c >= 0; c--) begin
        if (pending[p][c]) begin
          first_class[p] = 3'(c);
        end
      end
      first_state[p] = announced[p][first_class[p]];
      first_end[p] = window_end[p][first_class[p]];
    end
  end

  // Pick the port in turn
  always_comb begin
    update_found = 1'b0;
    update_port = '0;
    for (int i = 1; i <= PORTS; i++) begin
      logic [2:0] port;
      port = update_pointer + 3'(i);
      if (!update_found && port_pending[port]) begin
        update_found = 1'b1;
        update_port = port;
      end
    end
    update_taken = '0;
    if (update_found) begin
      update_taken[update_port][first_class[update_port]] = 1'b1;
    end
  end

  // Send one state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pointer <= 3'(PORTS - 1);
      gate_upd_valid <= 1'b0;
      gate_upd_port <= '0;
      gate_upd_class <= '0;
      gate_upd_state <= '0;
      gate_upd_end <= '0;
    end else begin
      gate_upd_valid <= update_found;
      if (update_found) begin
        update_pointer <= update_port;
        gate_upd_port <= update_port;
        gate_upd_class <= first_class[update_port];
        gate_upd_state <= first_state[update_port];
        gate_upd_end <= first_end[update_port];
      end
    end
  end

  // Flag each port whose updates wait or are on the bus
  // The pick starts no frame on a flagged port, so that a lower class whose update went first
  // cannot start ahead of a higher class that opened with it. From the cycle after the port's
  // last update, the queue engine's settling flag holds the port until the results are judged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_pending <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        gate_pending[p] <= (|pending_next[p]) | (|update_taken[p]);
      end
    end
  end

endmodule
