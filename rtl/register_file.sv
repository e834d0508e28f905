// Register file, core clock side

module register_file #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             access_request,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  output logic [7:0]       gate_enable,
  output logic [8*32-1:0]  gate_base,
  output logic [8*32-1:0]  gate_cycle,
  output logic [8*5-1:0]   gate_last,
  output logic [8*2-1:0]   port_speed,
  output logic [8*11-1:0]  cell_limit,
  output logic [8*24-1:0]  class_map,
  output logic [15:0]      guard_margin,

  input  logic [10:0]      free_count,
  input  logic [8*11-1:0]  port_cells,
  input  logic             sweep_busy,
  input  logic             count_size,
  input  logic             count_meter,
  input  logic             cell_refused,
  input  logic [3:0]       count_queue_full,
  input  logic [3:0]       count_port_limit,

  output logic             stbl_req,
  input  logic             stbl_ack,
  output logic             stbl_write,
  output logic [8:0]       stbl_addr,
  output logic [31:0]      stbl_wdata,
  input  logic [31:0]      stbl_rdata,

  output logic             gtbl_req,
  input  logic             gtbl_ack,
  output logic             gtbl_write,
  output logic [7:0]       gtbl_addr,
  output logic [31:0]      gtbl_wdata,
  input  logic [31:0]      gtbl_rdata
);

  localparam int PORTS = 8;
  localparam int COUNTERS = 5;
  localparam int GLOBALS = 9;
  localparam int PORT_WORDS = 7;
  localparam int GATE_WORDS = 4;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_SERVE = 3'd1;
  localparam logic [2:0] STATE_READ = 3'd2;
  localparam logic [2:0] STATE_TABLE = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;
  localparam logic [2:0] STATE_MERGE = 3'd5;

  logic              request;
  logic [2:0]        state;
  logic              dropped;
  logic              finishing;
  logic              capture_clk;
  logic              write;
  logic [15:0]       addr;
  logic [31:0]       wdata;

  logic              stream_access;
  logic              gate_access;
  logic              global_access;
  logic              port_access;
  logic [2:0]        port;
  logic [3:0]        offset;
  logic              register_write;
  logic [31:0]       global_value;
  logic [31:0]       gate_value;
  logic [23:0]       queue_value;
  logic              part_clk;
  logic [31:0]       global_part;
  logic [31:0]       gate_part;
  logic [23:0]       queue_part;
  logic [31:0]       read_value;
  logic              select_clk;
  logic [GLOBALS-1:0]    global_select;
  logic [PORTS-1:0]      port_select;
  logic [PORT_WORDS-1:0] word_select;
  logic [GLOBALS-1:0][31:0]                global_word;
  logic [PORTS-1:0][PORT_WORDS-1:0][31:0]  port_word;
  logic              rdata_clk;
  logic              load_rdata;
  logic [31:0]       rdata_next;

  logic [7:0]        revision;
  logic [0:0]        cell_refused_flag;

  // Keep the status write strobe as a named net for the respin's sticky flag
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic   status_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              margin_write;

  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [COUNTERS-1:0][3:0]   count_step;

  // Receive the request level
  // Reset it with the core. A register-side reset drops the request at its source, and the fall
  // arrives through both stages, so no register here samples a level that reg_rst_n clears at once.
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request)
  );

  // Copy the held access into the core domain once
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (state == STATE_IDLE),
    .scan_mode (scan_mode),
    .gclk      (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= access_write;
    addr <= access_addr;
    wdata <= access_wdata;
  end

  // Decode the address
  assign stream_access = addr[15:9] == 7'b0001_000;
  assign gate_access = addr[15:8] == 8'h20;
  assign global_access = addr[15:4] == 12'h000;
  assign port_access = addr[15:7] == 9'b0000_0001_0;
  assign port = addr[6:4];
  assign offset = addr[3:0];
  assign register_write = (state == STATE_SERVE) & write;
  assign status_write = register_write & global_access & (offset == 4'h1);
  assign margin_write = register_write & global_access & (offset == 4'h3);

  // Serve one access per request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      dropped <= 1'b0;
      access_done <= 1'b0;
      stbl_req <= 1'b0;
      gtbl_req <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          dropped <= 1'b0;
          if (request) begin
            state <= STATE_SERVE;
          end
        end
        STATE_SERVE: begin
          if (stream_access || gate_access) begin
            state <= STATE_TABLE;
            stbl_req <= stream_access;
            gtbl_req <= gate_access;
          end else begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          state <= STATE_MERGE;
        end
        STATE_MERGE: begin
          state <= STATE_DONE;
        end
        STATE_TABLE: begin
          if ((stbl_req && stbl_ack) || (gtbl_req && gtbl_ack)) begin
            state <= STATE_DONE;
            stbl_req <= 1'b0;
            gtbl_req <= 1'b0;
          end
        end
        default: begin
          if (!request) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      // Drop the result of an access whose request fell meanwhile
      if (!request && state != STATE_IDLE) begin
        dropped <= 1'b1;
      end
      if (state == STATE_DONE && dropped) begin
        state <= STATE_IDLE;
      end

      // Drive the done level straight from a flop, since it crosses clocks
      if (finishing) begin
        access_done <= request & ~dropped;
      end else if (state == STATE_DONE) begin
        access_done <= access_done & request;
      end else begin
        access_done <= 1'b0;
      end
    end
  end

  assign finishing = (state == STATE_MERGE)
                   | ((state == STATE_TABLE) & ((stbl_req & stbl_ack) | (gtbl_req & gtbl_ack)));

  // Drive the table requests from the captured access
  assign stbl_write = write;
  assign stbl_addr = addr[8:0];
  assign stbl_wdata = wdata;
  assign gtbl_write = write;
  assign gtbl_addr = addr[7:0];
  assign gtbl_wdata = wdata;

  // Register the read selects
  // The multiplexer over the register map spans the die, so the address is decoded in STATE_SERVE,
  // the registered selects pick one word of each register group in STATE_READ, and the groups
  // are merged into the read data in STATE_MERGE.
  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (state == STATE_SERVE),
    .scan_mode (scan_mode),
    .gclk      (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int g = 0; g < GLOBALS; g++) begin
      global_select[g] <= global_access & (offset == 4'(g));
    end
    for (int p = 0; p < PORTS; p++) begin
      port_select[p] <= port_access & (port == 3'(p));
    end
    for (int w = 0; w < PORT_WORDS; w++) begin
      word_select[w] <= offset == 4'(w);
    end
  end

  // Register the read data for the register side
  always_comb begin
    load_rdata = 1'b0;
    rdata_next = read_value;
    if (state == STATE_MERGE) begin
      load_rdata = 1'b1;
    end
    if (state == STATE_TABLE && stbl_req && stbl_ack) begin
      load_rdata = 1'b1;
      rdata_next = stbl_rdata;
    end
    if (state == STATE_TABLE && gtbl_req && gtbl_ack) begin
      load_rdata = 1'b1;
      rdata_next = gtbl_rdata;
    end

    // Return 0 for a write, since a table write leaves no defined data
    if (write) begin
      rdata_next = '0;
    end
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (load_rdata),
    .scan_mode (scan_mode),
    .gclk      (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= rdata_next;
  end

  // Build the revision from an ECO constant
  eco_const #(
    .WIDTH (8),
    .VALUE (8'h01)
  ) u_revision (
    .value (revision)
  );

  // Read the reserved refusal flag from an ECO constant
  eco_const #(
    .WIDTH (1),
    .VALUE (1'b0)
  ) u_refused_flag (
    .value (cell_refused_flag)
  );

  // Keep the guard margin
  logic margin_clk;

  // Clock every reset register during reset, so it takes its reset value in simulation too
  clock_gate u_margin_gate (
    .clk       (clk),
    .enable    (margin_write | ~rst_n),
    .scan_mode (scan_mode),
    .gclk      (margin_clk)
  );

  always_ff @(posedge margin_clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_margin <= 16'd200;
    end else begin
      guard_margin <= wdata[15:0];
    end
  end

  // Count the drops
  assign count_event[0] = count_size;
  assign count_event[1] = cell_refused;
  assign count_event[2] = count_meter;
  assign count_event[3] = count_queue_full != 4'd0;
  assign count_event[4] = count_port_limit != 4'd0;
  assign count_step[0] = 4'd1;
  assign count_step[1] = 4'd1;
  assign count_step[2] = 4'd1;
  assign count_step[3] = count_queue_full;
  assign count_step[4] = count_port_limit;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic count_clk;
    logic [31:0] value;

    clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_event[i] | ~rst_n),
      .scan_mode (scan_mode),
      .gclk      (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + {28'd0, count_step[i]};
      end
    end

    assign counter[i] = value;
  end

  // List the global registers by offset
  assign global_word[0] = {16'h5651, 8'h00, revision};
  assign global_word[1] = {23'd0, cell_refused_flag, 7'd0, sweep_busy};
  assign global_word[2] = {21'd0, free_count};
  assign global_word[3] = {16'd0, guard_margin};
  assign global_word[4] = counter[0];
  assign global_word[5] = counter[1];
  assign global_word[6] = counter[2];
  assign global_word[7] = counter[3];
  assign global_word[8] = counter[4];

  // Keep the port registers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [5:0] write_select;
    logic [5:0] word_clk;

    for (genvar w = 0; w < 6; w++) begin : g_word
      assign write_select[w] = register_write & port_access & (port == p) & (offset == 4'(w));

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (write_select[w] | ~rst_n),
        .scan_mode (scan_mode),
        .gclk      (word_clk[w])
      );
    end

    logic       enable_q;
    logic [1:0] speed_q;
    logic [31:0] base_q;
    logic [31:0] cycle_q;
    logic [4:0] last_q;
    logic [10:0] limit_q;
    logic [23:0] map_q;

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        speed_q <= 2'd0;
      end else begin
        enable_q <= wdata[0];
        speed_q <= wdata[2:1];
      end
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= wdata;
      end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        cycle_q <= '0;
      end else begin
        cycle_q <= wdata;
      end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        last_q <= '0;
      end else begin
        last_q <= wdata[4:0];
      end
    end

    always_ff @(posedge word_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        limit_q <= 11'd1024;
      end else begin
        limit_q <= wdata[10:0];
      end
    end

    always_ff @(posedge word_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < 8; c++) begin
          map_q[3*c +: 3] <= 3'(c * QUEUES_PER_PORT / 8);
        end
      end else begin
        map_q <= wdata[23:0];
      end
    end

    assign gate_enable[p] = enable_q;
    assign port_speed[2*p +: 2] = speed_q;
    assign gate_base[32*p +: 32] = base_q;
    assign gate_cycle[32*p +: 32] = cycle_q;
    assign gate_last[5*p +: 5] = last_q;
    assign cell_limit[11*p +: 11] = limit_q;
    assign class_map[24*p +: 24] = map_q;

    // List the port registers by offset
    assign port_word[p][0] = {29'd0, speed_q, enable_q};
    assign port_word[p][1] = base_q;
    assign port_word[p][2] = cycle_q;
    assign port_word[p][3] = {27'd0, last_q};
    assign port_word[p][4] = {21'd0, limit_q};
    assign port_word[p][5] = {8'd0, map_q};
    assign port_word[p][6] = {21'd0, port_cells[11*p +: 11]};
  end

  // Pick the selected word of each group
  // The groups follow the units that use the registers: the core's own words, the gate-control
  // settings, and the port limits, class maps and charged cells.
  always_comb begin
    global_value = '0;
    for (int g = 0; g < GLOBALS; g++) begin
      global_value = global_value | ({32{global_select[g]}} & global_word[g]);
    end

    gate_value = '0;
    queue_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < GATE_WORDS; w++) begin
        gate_value = gate_value | ({32{port_select[p] & word_select[w]}} & port_word[p][w]);
      end
      for (int w = GATE_WORDS; w < PORT_WORDS; w++) begin
        queue_value = queue_value | ({24{port_select[p] & word_select[w]}} & port_word[p][w][23:0]);
      end
    end
  end

  // Register the group words
  clock_gate u_part_gate (
    .clk       (clk),
    .enable    (state == STATE_READ),
    .scan_mode (scan_mode),
    .gclk      (part_clk)
  );

  always_ff @(posedge part_clk) begin
    global_part <= global_value;
    gate_part <= gate_value;
    queue_part <= queue_value;
  end

  // Merge the groups
  assign read_value = global_part | gate_part | {8'd0, queue_part};

endmodule
