// Queue engine

module queue_engine #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,

  output logic                             alloc_valid,
  output logic [9:0]                       alloc_cell,
  input  logic                             alloc_take,
  input  logic                             link_wr_en,
  input  logic [9:0]                       link_wr_cell,
  input  logic [9:0]                       link_wr_next,
  input  logic                             adm_valid,
  input  logic [7:0]                       adm_mask,
  input  logic [2:0]                       adm_class,
  input  logic [23:0]                      adm_queue,
  input  logic [9:0]                       adm_cell,
  input  logic [10:0]                      adm_length,
  input  logic [5:0]                       adm_ncells,
  input  logic                             drop_valid,
  input  logic [9:0]                       drop_cell,
  input  logic [9:0]                       drop_last,
  output logic [8*QUEUES_PER_PORT-1:0]     queue_room,
  output logic [87:0]                      port_cells,
  output logic                             ingress_hold,

  output logic [8*QUEUES_PER_PORT-1:0]     queue_ready,
  output logic [24*QUEUES_PER_PORT-1:0]    queue_class,
  output logic [7:0]                       port_settling,
  output logic                             copy_hold,
  input  logic                             deq_valid,
  input  logic [5:0]                       deq_queue,
  output logic [9:0]                       deq_cell,
  output logic [10:0]                      deq_length,
  output logic [2:0]                       deq_class,
  input  logic                             link_rd_valid,
  input  logic [9:0]                       link_rd_cell,
  output logic [9:0]                       link_rd_next,
  input  logic [255:0]                     guard_start,
  input  logic [15:0]                      port_speed,

  input  logic                             copy_done_valid,
  input  logic [2:0]                       copy_done_port,
  input  logic [9:0]                       copy_done_cell,
  input  logic [5:0]                       copy_done_ncells,
  input  logic [9:0]                       copy_done_last,

  input  logic                             gate_upd_valid,
  input  logic [2:0]                       gate_upd_port,
  input  logic [2:0]                       gate_upd_class,
  input  logic [1:0]                       gate_upd_state,
  input  logic [31:0]                      gate_upd_end,

  output logic [10:0]                      free_count,

  input  logic [1:0]                       bist_link,
  input  logic [1:0]                       bist_free,
  input  logic [1:0]                       bist_desc,
  input  logic [1:0]                       bist_count,
  input  logic                             bist_write,
  input  logic                             bist_read,
  input  logic [10:0]                      bist_addr,
  input  logic [63:0]                      bist_wdata,
  output logic [63:0]                      link_capture,
  output logic [63:0]                      free_capture,
  output logic [63:0]                      desc_capture,
  output logic [31:0]                      count_capture
);

  localparam int Q = QUEUES_PER_PORT;
  localparam int NQ = 8 * Q;
  localparam int RING = (Q <= 4) ? 32 : 16;
  localparam int RING_BITS = $clog2(RING);
  localparam int COUNT_BITS = RING_BITS + 1;
  localparam int QUEUE_BITS = 10 - RING_BITS;

  localparam logic [1:0] GATE_OPEN_UNTIL = 2'd1;
  localparam logic [1:0] GATE_OPEN = 2'd2;

  // Frame time in ns for a byte count at a port speed
  function automatic logic [20:0] frame_time(input logic [11:0] bytes, input logic [1:0] speed);
    case (speed)
      2'd0:    frame_time = {6'd0, bytes, 3'd0};
      2'd1:    frame_time = {3'd0, bytes, 6'd0} + {5'd0, bytes, 4'd0};
      default: frame_time = {bytes, 9'd0} + {1'b0, bytes, 8'd0} + {4'd0, bytes, 5'd0};
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Guard-band overhead
  // ---------------------------------------------------------------------

  logic [4:0] overhead_value;
  logic [4:0] overhead_q;

  eco_const #(
    .WIDTH (5),
    .VALUE (5'd0)
  ) u_overhead (
    .value (overhead_value)
  );

  // Load the constant every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overhead_q <= '0;
    end else begin
      overhead_q <= overhead_value;
    end
  end

  // ---------------------------------------------------------------------
  // Admission: queue in port for each destination
  // ---------------------------------------------------------------------

  logic [NQ-1:0] adm_hit;

  // Decode the admitted copies per queue
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < Q; k++) begin
        adm_hit[p*Q + k] = adm_valid & adm_mask[p] & (adm_queue[3*p +: 3] == 3'(k));
      end
    end
  end

  // ---------------------------------------------------------------------
  // Enqueue FIFO and current frame
  // ---------------------------------------------------------------------

  logic        cur_valid;
  logic [7:0]  cur_mask;
  logic [2:0]  cur_class;
  logic [9:0]  cur_cell;
  logic [10:0] cur_length;
  logic [23:0] cur_queue;

  logic [7:0]  fifo_mask [8];
  logic [2:0]  fifo_class [8];
  logic [9:0]  fifo_cell [8];
  logic [10:0] fifo_length [8];
  logic [23:0] fifo_queue [8];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_fill;

  logic        src_valid;
  logic [7:0]  src_mask;
  logic [2:0]  src_class;
  logic [9:0]  src_cell;
  logic [10:0] src_length;
  logic [23:0] src_queue;
  logic [7:0]  src_lowest;
  logic [7:0]  src_rest;
  logic        src_done;
  logic        adm_waiting;
  logic        fifo_push;
  logic        fifo_pop;
  logic [3:0]  fifo_fill_next;
  logic [NQ-1:0] enq_hit;

  // Pick the source of this cycle's copy
  assign src_valid = cur_valid | adm_valid;
  assign src_mask = cur_valid ? cur_mask : adm_mask;
  assign src_class = cur_valid ? cur_class : adm_class;
  assign src_cell = cur_valid ? cur_cell : adm_cell;
  assign src_length = cur_valid ? cur_length : adm_length;
  assign src_queue = cur_valid ? cur_queue : adm_queue;

  // Take the lowest destination port
  assign src_lowest = src_mask & (~src_mask + 8'd1);
  assign src_rest = src_mask & ~src_lowest;
  assign src_done = src_rest == 8'd0;

  // Decode the target queue
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < Q; k++) begin
        enq_hit[p*Q + k] = src_valid & src_lowest[p] & (src_queue[3*p +: 3] == 3'(k));
      end
    end
  end

  // Queue the admitted frame behind the current one
  assign adm_waiting = adm_valid & cur_valid;
  assign fifo_pop = cur_valid & src_done & (fifo_fill != 4'd0);
  assign fifo_push = adm_waiting & ~(src_done & (fifo_fill == 4'd0));
  assign fifo_fill_next = fifo_fill + 4'(fifo_push) - 4'(fifo_pop);

  // Advance the current frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_mask <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_fill <= '0;
    end else begin
      if (src_valid && !src_done) begin
        cur_valid <= 1'b1;
        cur_mask <= src_rest;
      end else if (fifo_pop) begin
        cur_valid <= 1'b1;
        cur_mask <= fifo_mask[fifo_read];
      end else if (adm_waiting) begin
        cur_valid <= 1'b1;
        cur_mask <= adm_mask;
      end else begin
        cur_valid <= 1'b0;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_fill <= fifo_fill_next;
    end
  end

  // Push only into a free entry
  always_ff @(posedge clk) begin
    if (fifo_push) begin
      assert (fifo_fill_next <= 4'd8);
    end
  end

  // Load the current frame's fields
  always_ff @(posedge clk) begin
    if (!cur_valid && adm_valid) begin
      cur_class <= adm_class;
      cur_cell <= adm_cell;
      cur_length <= adm_length;
      cur_queue <= adm_queue;
    end else if (fifo_pop) begin
      cur_class <= fifo_class[fifo_read];
      cur_cell <= fifo_cell[fifo_read];
      cur_length <= fifo_length[fifo_read];
      cur_queue <= fifo_queue[fifo_read];
    end else if (adm_waiting && src_done) begin
      cur_class <= adm_class;
      cur_cell <= adm_cell;
      cur_length <= adm_length;
      cur_queue <= adm_queue;
    end
  end

  // Store waiting frames, one gated bank per entry
  for (genvar e = 0; e < 8; e++) begin : g_enqueue_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_push && fifo_write == 3'(e)),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    logic [7:0]  mask_q;
    logic [2:0]  class_q;
    logic [9:0]  cell_q;
    logic [10:0] length_q;
    logic [23:0] queue_q;

    always_ff @(posedge entry_clk) begin
      mask_q <= adm_mask;
      class_q <= adm_class;
      cell_q <= adm_cell;
      length_q <= adm_length;
      queue_q <= adm_queue;
    end

    assign fifo_mask[e] = mask_q;
    assign fifo_class[e] = class_q;
    assign fifo_cell[e] = cell_q;
    assign fifo_length[e] = length_q;
    assign fifo_queue[e] = queue_q;
  end

  // ---------------------------------------------------------------------
  // Dequeue request, registered
  // ---------------------------------------------------------------------

  logic                  deq_pending;
  logic [QUEUE_BITS-1:0] deq_pending_queue;
  logic [NQ-1:0]         deq_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_pending <= 1'b0;
      deq_pending_queue <= '0;
    end else begin
      deq_pending <= deq_valid;
      deq_pending_queue <= deq_queue[QUEUE_BITS-1:0];
    end
  end

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      deq_hit[q] = deq_pending & (deq_pending_queue == QUEUE_BITS'(q));
    end
  end

  // ---------------------------------------------------------------------
  // Per-queue state and head copies
  // ---------------------------------------------------------------------

  logic [COUNT_BITS-1:0] count [NQ];
  logic [COUNT_BITS-1:0] occupancy [NQ];
  logic [RING_BITS-1:0]  ring_read [NQ];
  logic [RING_BITS-1:0]  ring_write [NQ];
  logic [NQ-1:0]         head_valid;
  logic [9:0]            head_cell [NQ];
  logic [10:0]           head_length [NQ];
  logic [2:0]            head_class [NQ];
  logic [NQ-1:0]         to_head;
  logic [NQ-1:0]         to_ring;
  logic [NQ-1:0]         refill;
  logic [NQ-1:0]         refill_hit;
  logic [NQ-1:0]         head_change;
  logic [NQ-1:0]         guard_pass;
  logic [NQ-1:0]         ready;
  logic [NQ-1:0]         holds_next;
  logic [NQ-1:0]         stale_next;
  logic [NQ-1:0]         unsettled;

  logic                  refill_stage [3];
  logic [QUEUE_BITS-1:0] refill_queue [3];
  logic [31:0]           desc_read_data;

  // Find the refill that lands this cycle
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      refill_hit[q] = refill_stage[2] & (refill_queue[2] == QUEUE_BITS'(q));
    end
  end

  for (genvar q = 0; q < NQ; q++) begin : g_queue
    logic state_clk;
    logic head_clk;
    logic state_enable;
    logic head_enable;
    logic empty;
    logic single;
    logic [COUNT_BITS-1:0] occupancy_next;
    logic [COUNT_BITS-1:0] count_q;
    logic [COUNT_BITS-1:0] occupancy_q;
    logic [RING_BITS-1:0]  read_q;
    logic [RING_BITS-1:0]  write_q;
    logic                  valid_q;
    logic [9:0]            cell_q;
    logic [10:0]           length_q;
    logic [2:0]            class_q;

    assign empty = count[q] == '0;
    assign single = count[q] == COUNT_BITS'(1);

    // Classify the operations on this queue
    assign to_head[q] = enq_hit[q] & (empty | (deq_hit[q] & single));
    assign to_ring[q] = enq_hit[q] & ~to_head[q];
    assign refill[q] = deq_hit[q] & ~single;
    assign head_change[q] = to_head[q] | refill_hit[q] | deq_hit[q];
    assign holds_next[q] = (~empty & ~(deq_hit[q] & single)) | enq_hit[q];

    // Count copies queued or admitted
    always_comb begin
      occupancy_next = occupancy[q];
      if (adm_hit[q] && !deq_hit[q]) begin
        occupancy_next = occupancy[q] + COUNT_BITS'(1);
      end else if (!adm_hit[q] && deq_hit[q]) begin
        occupancy_next = occupancy[q] - COUNT_BITS'(1);
      end
    end

    // Run the gated clock in reset too, so that a reset without an edge still clears the bank
    assign state_enable = enq_hit[q] | deq_hit[q] | refill_hit[q] | adm_hit[q] | ~rst_n;
    assign head_enable = to_head[q] | refill_hit[q];

    clock_gate u_state_gate (
      .clk       (clk),
      .enable    (state_enable),
      .scan_mode (scan_mode),
      .gclk      (state_clk)
    );

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_enable),
      .scan_mode (scan_mode),
      .gclk      (head_clk)
    );

    // Update count, indexes and head state
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
        occupancy_q <= '0;
        read_q <= '0;
        write_q <= '0;
        valid_q <= 1'b0;
      end else begin
        if (enq_hit[q] && !deq_hit[q]) begin
          count_q <= count_q + COUNT_BITS'(1);
        end else if (!enq_hit[q] && deq_hit[q]) begin
          count_q <= count_q - COUNT_BITS'(1);
        end
        occupancy_q <= occupancy_next;
        if (to_ring[q]) begin
          write_q <= write_q + RING_BITS'(1);
        end
        if (refill[q]) begin
          read_q <= read_q + RING_BITS'(1);
        end
        valid_q <= to_head[q] | refill_hit[q] | (valid_q & ~deq_hit[q]);
      end
    end

    // Admit a copy only into a ring with room
    always_ff @(posedge clk) begin
      if (adm_hit[q]) begin
        assert (occupancy_next <= COUNT_BITS'(RING));
      end
    end

    // Load the head copy from the enqueue or the ring
    always_ff @(posedge head_clk) begin
      if (refill_hit[q]) begin
        cell_q <= desc_read_data[9:0];
        length_q <= desc_read_data[20:10];
        class_q <= desc_read_data[23:21];
      end else begin
        cell_q <= src_cell;
        length_q <= src_length;
        class_q <= src_class;
      end
    end

    assign count[q] = count_q;
    assign occupancy[q] = occupancy_q;
    assign ring_read[q] = read_q;
    assign ring_write[q] = write_q;
    assign head_valid[q] = valid_q;
    // Report room straight from the counter, which never exceeds the ring length
    assign queue_room[q] = ~occupancy_q[RING_BITS];
    assign head_cell[q] = cell_q;
    assign head_length[q] = length_q;
    assign head_class[q] = class_q;
    assign queue_class[3*q +: 3] = class_q;
  end

  // Hand the head copy to the pick
  assign deq_cell = head_cell[deq_queue[QUEUE_BITS-1:0]];
  assign deq_length = head_length[deq_queue[QUEUE_BITS-1:0]];
  assign deq_class = head_class[deq_queue[QUEUE_BITS-1:0]];

  // ---------------------------------------------------------------------
  // Descriptor rings
  // ---------------------------------------------------------------------

  logic        desc_wr_en;
  logic [9:0]  desc_wr_addr;
  logic [31:0] desc_wr_data;
  logic        desc_rd_en;
  logic [9:0]  desc_rd_addr;
  logic [31:0] desc_rd_raw;
  logic [31:0] desc_a_raw;
  logic [31:0] desc_a_data;
  logic [9:0]  ring_write_addr;
  logic [9:0]  ring_read_addr;

  // Select the ring slot of this cycle's enqueue
  always_comb begin
    ring_write_addr = '0;
    for (int q = 0; q < NQ; q++) begin
      if (to_ring[q]) begin
        ring_write_addr = ring_write_addr | {QUEUE_BITS'(q), ring_write[q]};
      end
    end
  end

  assign ring_read_addr = {deq_pending_queue, ring_read[deq_pending_queue]};

  // Register the ring accesses at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_wr_en <= 1'b0;
      desc_rd_en <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        refill_stage[s] <= 1'b0;
      end
    end else begin
      desc_wr_en <= |to_ring;
      desc_rd_en <= |refill;
      refill_stage[0] <= |refill;
      refill_stage[1] <= refill_stage[0];
      refill_stage[2] <= refill_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    desc_wr_addr <= ring_write_addr;
    desc_wr_data <= {8'd0, src_class, src_length, src_cell};
    desc_rd_addr <= ring_read_addr;
    refill_queue[0] <= deq_pending_queue;
    refill_queue[1] <= refill_queue[0];
    refill_queue[2] <= refill_queue[1];
    desc_read_data <= desc_rd_raw;
    desc_a_data <= desc_a_raw;
  end

  link_ram u_desc (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .wr_en      (desc_wr_en),
    .wr_addr    (desc_wr_addr),
    .wr_data    (desc_wr_data),
    .rd_en      (desc_rd_en),
    .rd_addr    (desc_rd_addr),
    .rd_data    (desc_rd_raw),
    .a_rdata    (desc_a_raw),
    .bist_sel   (bist_desc),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr[9:0]),
    .bist_wdata (bist_wdata[31:0])
  );

  assign desc_capture = {desc_read_data, desc_a_data};

  // ---------------------------------------------------------------------
  // Guard band
  // ---------------------------------------------------------------------

  logic [1:0]  gate_state [64];
  logic [31:0] gate_end [64];

  // Hold each port and class's gate state, one gated bank per entry
  for (genvar e = 0; e < 64; e++) begin : g_gate_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((gate_upd_valid && {gate_upd_port, gate_upd_class} == 6'(e)) || !rst_n),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    logic [1:0]  state_q;
    logic [31:0] end_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= GATE_OPEN;
      end else begin
        state_q <= gate_upd_state;
      end
    end

    always_ff @(posedge entry_clk) begin
      end_q <= gate_upd_end;
    end

    assign gate_state[e] = state_q;
    assign gate_end[e] = end_q;
  end

  logic [1:0]            speed_q [8];
  logic [7:0]            speed_change;
  logic [NQ-1:0]         stale;
  logic [NQ-1:0]         pick_hit;
  logic [NQ-1:0]         unit_hit;
  logic [NQ-1:0]         candidate;
  logic [NQ-1:0]         stale_onehot;
  logic [NQ-1:0]         deadline_pass;
  logic [QUEUE_BITS-1:0] enq_index;
  logic [2:0]            enq_port;
  logic [1:0]            enq_speed;
  logic [20:0]           enq_time;
  logic [QUEUE_BITS-1:0] stale_index;
  logic [2:0]            stale_port;

  logic                  pick_valid;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic [2:0]            pick_port;
  logic                  pick_keep;
  logic [20:0]           pick_time;

  logic                  unit_valid;
  logic [QUEUE_BITS-1:0] unit_queue;
  logic [2:0]            unit_port;
  logic [20:0]           unit_time;
  logic [1:0]            unit_state;
  logic [31:0]           unit_end;
  logic [5:0]            enq_entry;
  logic [5:0]            pick_entry;
  logic [1:0]            enq_state;
  logic [1:0]            pick_state;
  logic [31:0]           enq_end;
  logic [31:0]           pick_end;
  logic [31:0]           unit_start;
  logic [31:0]           unit_deadline;
  logic [31:0]           unit_slack;
  logic                  unit_pass;

  // Notice speed changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        speed_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        speed_q[p] <= port_speed[2*p +: 2];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      speed_change[p] = speed_q[p] != port_speed[2*p +: 2];
    end
  end

  // Name the queue and port of this cycle's enqueue into an empty queue
  always_comb begin
    enq_index = '0;
    for (int q = 0; q < NQ; q++) begin
      if (to_head[q]) begin
        enq_index = enq_index | QUEUE_BITS'(q);
      end
    end
    enq_port = '0;
    enq_speed = '0;
    for (int p = 0; p < 8; p++) begin
      if (src_lowest[p]) begin
        enq_port = enq_port | 3'(p);
        enq_speed = enq_speed | port_speed[2*p +: 2];
      end
    end
  end

  assign enq_time = frame_time({1'b0, src_length} + {7'd0, overhead_q}, enq_speed);

  // Pick the lowest stale head that is neither changing nor in the unit
  assign candidate = stale & head_valid & ~deq_hit & ~refill_hit & ~pick_hit & ~unit_hit;

  assign stale_onehot = candidate & (~candidate + NQ'(1));

  always_comb begin
    stale_index = '0;
    stale_port = '0;
    for (int q = 0; q < NQ; q++) begin
      stale_index = stale_index | (stale_onehot[q] ? QUEUE_BITS'(q) : '0);
      stale_port = stale_port | (stale_onehot[q] ? 3'(q / Q) : 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |candidate;
    end
  end

  always_ff @(posedge clk) begin
    pick_queue <= stale_index;
    pick_port <= stale_port;
  end

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      pick_hit[q] = pick_valid & (pick_queue == QUEUE_BITS'(q));
    end
  end

  // Read the picked head and drop it if the head moves
  assign pick_time = frame_time({1'b0, head_length[pick_queue]} + {7'd0, overhead_q}, port_speed[2*pick_port +: 2]);
  assign pick_keep = pick_valid
                   & ~(deq_pending & (deq_pending_queue == pick_queue))
                   & ~(refill_stage[2] & (refill_queue[2] == pick_queue));

  // Read the unit's gate entry a cycle ahead
  // The 64-way entry select in front of the slack compare does not fit the unit's cycle. An update
  // on the bus in the load cycle is taken directly, because the entry holds it only from the next
  // cycle, in which the unit clears the head's stale flag.
  assign enq_entry = {enq_port, src_class};
  assign pick_entry = {pick_port, head_class[pick_queue]};

  always_comb begin
    enq_state = gate_state[enq_entry];
    enq_end = gate_end[enq_entry];
    if (gate_upd_valid && {gate_upd_port, gate_upd_class} == enq_entry) begin
      enq_state = gate_upd_state;
      enq_end = gate_upd_end;
    end
    pick_state = gate_state[pick_entry];
    pick_end = gate_end[pick_entry];
    if (gate_upd_valid && {gate_upd_port, gate_upd_class} == pick_entry) begin
      pick_state = gate_upd_state;
      pick_end = gate_upd_end;
    end
  end

  // Load the shared unit: an enqueue into an empty queue goes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
    end else begin
      unit_valid <= (|to_head) | pick_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (|to_head) begin
      unit_queue <= enq_index;
      unit_port <= enq_port;
      unit_time <= enq_time;
      unit_state <= enq_state;
      unit_end <= enq_end;
    end else begin
      unit_queue <= pick_queue;
      unit_port <= pick_port;
      unit_time <= pick_time;
      unit_state <= pick_state;
      unit_end <= pick_end;
    end
  end

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      unit_hit[q] = unit_valid & (unit_queue == QUEUE_BITS'(q));
    end
  end

  // Compute the head's deadline and its result in the shared unit
  assign unit_start = guard_start[32*unit_port +: 32];
  assign unit_deadline = unit_end - {11'd0, unit_time};
  assign unit_slack = unit_end - unit_start - {11'd0, unit_time};
  assign unit_pass = (unit_state == GATE_OPEN) | ((unit_state == GATE_OPEN_UNTIL) & ($signed(unit_slack) >= 0));

  // Keep each head's deadline and compare it with its port's start time
  for (genvar q = 0; q < NQ; q++) begin : g_guard
    localparam int PORT = q / Q;
    logic        deadline_clk;
    logic [31:0] deadline_q;
    logic [1:0]  state_q;
    logic        stale_q;
    logic [31:0] margin;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (unit_hit[q]),
      .scan_mode (scan_mode),
      .gclk      (deadline_clk)
    );

    always_ff @(posedge deadline_clk) begin
      deadline_q <= unit_deadline;
      state_q <= unit_state;
    end

    // Mark the deadline stale when its inputs move
    assign stale_next[q] = refill_hit[q]
                         | speed_change[PORT]
                         | (gate_upd_valid & (gate_upd_port == 3'(PORT)) & (gate_upd_class == head_class[q]))
                         | (stale_q & ~unit_hit[q]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale_q <= 1'b0;
      end else begin
        stale_q <= stale_next[q];
      end
    end

    assign stale[q] = stale_q;
    assign margin = deadline_q - guard_start[32*PORT +: 32];
    assign deadline_pass[q] = ~stale_q
                            & ((state_q == GATE_OPEN) | ((state_q == GATE_OPEN_UNTIL) & ($signed(margin) >= 0)));
    assign guard_pass[q] = unit_hit[q] ? unit_pass : deadline_pass[q];
  end

  // Register the result, cleared while the head changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= head_valid & guard_pass & ~head_change;
    end
  end

  assign queue_ready = ready;

  // Flag a queue with frames whose next result is not yet its head's
  assign unsettled = holds_next & (~head_valid | head_change | stale_next);

  // Tell the pick which ports have such a queue, so that a lower class never starts ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_settling <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_settling[p] <= |unsettled[p*Q +: Q];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Port charges
  // ---------------------------------------------------------------------

  logic [10:0] charge [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        charge[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        charge[p] <= charge[p]
                   + ((adm_valid && adm_mask[p]) ? {5'd0, adm_ncells} : 11'd0)
                   - ((copy_done_valid && copy_done_port == 3'(p)) ? {5'd0, copy_done_ncells} : 11'd0);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_cells[11*p +: 11] = charge[p];
    end
  end

  // ---------------------------------------------------------------------
  // Reference counts
  // ---------------------------------------------------------------------

  logic [9:0]  done_cell [8];
  logic [9:0]  done_last [8];
  logic [2:0]  done_write;
  logic [2:0]  done_read;
  logic [3:0]  done_fill;
  logic [3:0]  done_fill_next;
  logic        release_hold;

  logic        init_valid;
  logic [9:0]  init_cell;
  logic [3:0]  init_value;

  logic        dec_issue;
  logic        dec_stage [3];
  logic [9:0]  dec_cell [3];
  logic [9:0]  dec_last [3];

  logic        count_wr_en;
  logic [7:0]  count_wr_addr;
  logic [15:0] count_wr_data;
  logic [15:0] count_wr_mask;
  logic        count_prev_en;
  logic [7:0]  count_prev_addr;
  logic [15:0] count_prev_data;
  logic [15:0] count_prev_mask;
  logic        count_rd_en;
  logic [7:0]  count_rd_addr;
  logic [15:0] count_rd_raw;
  logic [15:0] count_a_raw;
  logic [15:0] count_read_data;
  logic [15:0] count_a_data;

  logic        next_wr_en;
  logic [7:0]  next_wr_addr;
  logic [3:0]  next_wr_value;
  logic [1:0]  next_wr_nibble;
  logic [15:0] next_wr_mask;
  logic [3:0]  merged;
  logic [3:0]  decremented;
  logic [3:0]  copies;
  logic        count_zero;

  // Count the kept destinations
  always_comb begin
    copies = '0;
    for (int p = 0; p < 8; p++) begin
      copies = copies + 4'(adm_mask[p]);
    end
  end

  // Queue the finished copies
  assign done_fill_next = done_fill + 4'(copy_done_valid) - 4'(dec_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_write <= '0;
      done_read <= '0;
      done_fill <= '0;
    end else begin
      if (copy_done_valid) begin
        done_write <= done_write + 3'd1;
      end
      if (dec_issue) begin
        done_read <= done_read + 3'd1;
      end
      done_fill <= done_fill_next;
    end
  end

  // Stop new grants above five finished copies
  // Three more copies can finish once the hold is set: the cell being read, and the cells granted
  // in the two cycles before the registered hold reaches the pick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_hold <= 1'b0;
    end else begin
      copy_hold <= done_fill_next > 4'd5;
    end
  end

  // Push only into a free entry
  always_ff @(posedge clk) begin
    if (copy_done_valid) begin
      assert (done_fill_next <= 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_done_valid) begin
      done_cell[done_write] <= copy_done_cell;
      done_last[done_write] <= copy_done_last;
    end
  end

  // Merge the count with every write still in flight to its nibble
  always_comb begin
    merged = count_read_data[4*dec_cell[2][1:0] +: 4];
    if (count_prev_en && count_prev_addr == dec_cell[2][9:2] && count_prev_mask[4*dec_cell[2][1:0]]) begin
      merged = count_prev_data[4*dec_cell[2][1:0] +: 4];
    end
    if (count_wr_en && count_wr_addr == dec_cell[2][9:2] && count_wr_mask[4*dec_cell[2][1:0]]) begin
      merged = count_wr_data[4*dec_cell[2][1:0] +: 4];
    end
  end

  assign decremented = merged - 4'd1;
  assign count_zero = dec_stage[2] & (decremented == 4'd0);

  // Choose the port A write: a decrement first, then a new count
  always_comb begin
    if (dec_stage[2]) begin
      next_wr_en = 1'b1;
      next_wr_addr = dec_cell[2][9:2];
      next_wr_nibble = dec_cell[2][1:0];
      next_wr_value = decremented;
    end else begin
      next_wr_en = init_valid;
      next_wr_addr = init_cell[9:2];
      next_wr_nibble = init_cell[1:0];
      next_wr_value = init_value;
    end
    next_wr_mask = 16'hf << (4 * next_wr_nibble);
  end

  // Read only when port A does not write the same word, and leave a slot for a waiting new count
  assign dec_issue = (done_fill != 4'd0) & ~init_valid & ~release_hold
                   & ~(next_wr_en & (next_wr_addr == done_cell[done_read][9:2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
      count_wr_en <= 1'b0;
      count_prev_en <= 1'b0;
      count_rd_en <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        dec_stage[s] <= 1'b0;
      end
    end else begin
      init_valid <= adm_valid | (init_valid & dec_stage[2]);
      count_wr_en <= next_wr_en;
      count_prev_en <= count_wr_en;
      count_rd_en <= dec_issue;
      dec_stage[0] <= dec_issue;
      dec_stage[1] <= dec_stage[0];
      dec_stage[2] <= dec_stage[1];
    end
  end

  // Take a new count only once the waiting one is written
  // It waits for at most three decrements, fewer cycles than admitted frames are apart.
  always_ff @(posedge clk) begin
    if (adm_valid) begin
      assert (!init_valid || !dec_stage[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (adm_valid) begin
      init_cell <= adm_cell;
      init_value <= copies;
    end
    count_wr_addr <= next_wr_addr;
    count_wr_data <= {4{next_wr_value}};
    count_wr_mask <= next_wr_mask;
    count_prev_addr <= count_wr_addr;
    count_prev_data <= count_wr_data;
    count_prev_mask <= count_wr_mask;
    count_rd_addr <= done_cell[done_read][9:2];
    dec_cell[0] <= done_cell[done_read];
    dec_last[0] <= done_last[done_read];
    dec_cell[1] <= dec_cell[0];
    dec_last[1] <= dec_last[0];
    dec_cell[2] <= dec_cell[1];
    dec_last[2] <= dec_last[1];
    count_read_data <= count_rd_raw;
    count_a_data <= count_a_raw;
  end

  count_ram u_count (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .wr_en      (count_wr_en),
    .wr_addr    (count_wr_addr),
    .wr_data    (count_wr_data),
    .wr_mask    (count_wr_mask),
    .rd_en      (count_rd_en),
    .rd_addr    (count_rd_addr),
    .rd_data    (count_rd_raw),
    .a_rdata    (count_a_raw),
    .bist_sel   (bist_count),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata[15:0])
  );

  assign count_capture = {count_read_data, count_a_data};

  // ---------------------------------------------------------------------
  // Free walker
  // ---------------------------------------------------------------------

  logic [9:0]  release_head [8];
  logic [9:0]  release_last [8];
  logic [2:0]  release_write;
  logic [2:0]  release_read;
  logic [3:0]  release_fill;
  logic [3:0]  release_fill_next;
  logic        release_pop;

  logic        chain_add;
  logic [9:0]  chain_head;
  logic [9:0]  chain_last;
  logic        chain_direct;
  logic        chain_write;
  logic [9:0]  walk_tail;

  logic        walker_active;
  logic        walker_wait;
  logic        walker_from_link;
  logic [9:0]  walker_cell_q;
  logic [9:0]  walker_cell;
  logic        walker_at_tail;
  logic        walker_forward;
  logic        walker_go;
  logic        walker_link_read;

  logic        pick_rd_en;
  logic [9:0]  pick_rd_cell;
  logic [31:0] link_read_data;
  logic        link_wr_en_q;
  logic        link_wr_chain_q;
  logic [9:0]  link_wr_addr_q;
  logic [9:0]  link_wr_data_q;

  // Queue the frames whose count reached zero
  // A released frame waits only for a cycle in which port A of the links is free, since a dropped
  // frame and the ingress take it first.
  assign release_pop = (release_fill != 4'd0) & ~drop_valid & ~link_wr_en;
  assign release_fill_next = release_fill + 4'(count_zero) - 4'(release_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read <= '0;
      release_fill <= '0;
    end else begin
      if (count_zero) begin
        release_write <= release_write + 3'd1;
      end
      if (release_pop) begin
        release_read <= release_read + 3'd1;
      end
      release_fill <= release_fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (count_zero) begin
      release_head[release_write] <= dec_cell[2];
      release_last[release_write] <= dec_last[2];
    end
  end

  // Push only into a free entry
  always_ff @(posedge clk) begin
    if (count_zero) begin
      assert (release_fill_next <= 4'd8);
    end
  end

  // Hold the decrements above four released frames
  // Four more counts can still reach zero: the one that raised the fill and the three reads in
  // flight before the registered hold stops the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_hold <= 1'b0;
    end else begin
      release_hold <= release_fill_next > 4'd4;
    end
  end

  // Append a dropped frame, or else a released one, to the walk list
  assign chain_add = drop_valid | release_pop;
  assign chain_head = drop_valid ? drop_cell : release_head[release_read];
  assign chain_last = drop_valid ? drop_last : release_last[release_read];

  // Start on the new chain at once when the list is empty or its last cell is freed now
  assign chain_direct = ~walker_active | (walker_go & walker_at_tail);
  assign chain_write = chain_add & ~chain_direct;

  // A dropped frame ends one cycle before the next frame's first beat, which takes no link write
  always_ff @(posedge clk) begin
    if (drop_valid) begin
      assert (!link_wr_en);
    end
  end

  // Free one cell a cycle in cycles that the pick leaves free, and read its link unless it is the
  // last cell or its link word is being written now
  assign walker_cell = walker_from_link ? link_read_data[9:0] : walker_cell_q;
  assign walker_at_tail = walker_cell == walk_tail;
  assign walker_forward = link_wr_chain_q & (link_wr_addr_q == walker_cell);
  assign walker_go = walker_active & ~walker_wait & ~pick_rd_en;
  assign walker_link_read = walker_go & ~walker_at_tail & ~walker_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
      walker_wait <= 1'b0;
      walker_from_link <= 1'b0;
      walk_tail <= '0;
    end else begin
      walker_wait <= walker_link_read;
      walker_from_link <= walker_wait;
      if (chain_add) begin
        walk_tail <= chain_last;
      end
      if (chain_add && chain_direct) begin
        walker_active <= 1'b1;
      end else if (walker_go && walker_at_tail) begin
        walker_active <= 1'b0;
      end
    end
  end

  // Keep the next cell once the link capture moves on
  always_ff @(posedge clk) begin
    if (chain_add && chain_direct) begin
      walker_cell_q <= chain_head;
    end else if (walker_go && walker_forward) begin
      walker_cell_q <= link_wr_data_q;
    end else if (walker_from_link) begin
      walker_cell_q <= link_read_data[9:0];
    end
  end

  // ---------------------------------------------------------------------
  // Cell links
  // ---------------------------------------------------------------------

  logic [31:0] link_rd_raw;
  logic [31:0] link_a_raw;
  logic [31:0] link_a_data;

  // Register the ingress or chain write and the pick's read at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wr_en_q <= 1'b0;
      link_wr_chain_q <= 1'b0;
      pick_rd_en <= 1'b0;
    end else begin
      link_wr_en_q <= link_wr_en | chain_write;
      link_wr_chain_q <= chain_write;
      pick_rd_en <= link_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_wr_addr_q <= chain_write ? walk_tail : link_wr_cell;
    link_wr_data_q <= chain_write ? chain_head : link_wr_next;
    pick_rd_cell <= link_rd_cell;
    link_read_data <= link_rd_raw;
    link_a_data <= link_a_raw;
  end

  // The pick's read wins port B; the walker drives it from flops otherwise
  link_ram u_link (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .wr_en      (link_wr_en_q),
    .wr_addr    (link_wr_addr_q),
    .wr_data    ({22'd0, link_wr_data_q}),
    .rd_en      (pick_rd_en | walker_link_read),
    .rd_addr    (pick_rd_en ? pick_rd_cell : walker_cell),
    .rd_data    (link_rd_raw),
    .a_rdata    (link_a_raw),
    .bist_sel   (bist_link),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr[9:0]),
    .bist_wdata (bist_wdata[31:0])
  );

  assign link_rd_next = link_read_data[9:0];
  assign link_capture = {link_read_data, link_a_data};

  // ---------------------------------------------------------------------
  // Free-cell FIFO and prefetch
  // ---------------------------------------------------------------------

  logic        free_wr_en;
  logic [9:0]  free_wr_addr;
  logic [9:0]  free_wr_data;
  logic        free_rd_en;
  logic [9:0]  free_rd_addr;
  logic [31:0] free_rd_raw;
  logic [31:0] free_a_raw;
  logic [31:0] free_read_data;
  logic [31:0] free_a_data;

  logic [9:0]  free_head;
  logic [9:0]  free_tail;
  logic [10:0] free_fill;
  logic [10:0] fresh;
  logic        fetch_stage [3];
  logic [9:0]  prefetch [4];
  logic [2:0]  prefetch_fill;
  logic [2:0]  in_flight;
  logic        room_for_cell;
  logic        fresh_push;
  logic        fetch_issue;
  logic        take;
  logic        push;
  logic [9:0]  push_cell;
  logic [2:0]  prefetch_fill_next;
  logic [10:0] free_cells;

  assign in_flight = 3'(fetch_stage[0]) + 3'(fetch_stage[1]) + 3'(fetch_stage[2]);
  assign room_for_cell = (prefetch_fill + in_flight) < 3'd4;

  // Hand out cells 0 to 1023 once, then read the FIFO
  assign fresh_push = ~fresh[10] & room_for_cell;
  assign fetch_issue = fresh[10] & room_for_cell & (free_fill != 11'd0);

  assign take = alloc_take & alloc_valid;
  assign push = fresh_push | fetch_stage[2];
  assign push_cell = fetch_stage[2] ? free_read_data[9:0] : fresh[9:0];
  assign prefetch_fill_next = prefetch_fill + 3'(push) - 3'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      free_head <= '0;
      free_tail <= '0;
      free_fill <= '0;
      free_wr_en <= 1'b0;
      free_rd_en <= 1'b0;
      prefetch_fill <= '0;
      alloc_valid <= 1'b0;
      free_cells <= 11'd1024;
      for (int s = 0; s < 3; s++) begin
        fetch_stage[s] <= 1'b0;
      end
    end else begin
      if (fresh_push) begin
        fresh <= fresh + 11'd1;
      end
      if (walker_go) begin
        free_tail <= free_tail + 10'd1;
      end
      if (fetch_issue) begin
        free_head <= free_head + 10'd1;
      end
      free_fill <= free_fill + 11'(walker_go) - 11'(fetch_issue);
      free_wr_en <= walker_go;
      free_rd_en <= fetch_issue;
      fetch_stage[0] <= fetch_issue;
      fetch_stage[1] <= fetch_stage[0];
      fetch_stage[2] <= fetch_stage[1];
      prefetch_fill <= prefetch_fill_next;
      alloc_valid <= prefetch_fill_next != 3'd0;
      free_cells <= free_cells + 11'(walker_go) - 11'(take);
    end
  end

  // Fill the prefetch only into a free slot, and free no cell twice
  always_ff @(posedge clk) begin
    if (push) begin
      assert (prefetch_fill_next <= 3'd4);
    end
    if (walker_go) begin
      assert (free_fill + 11'd1 - 11'(fetch_issue) <= 11'd1024);
      assert (free_cells + 11'd1 - 11'(take) <= 11'd1024);
    end
  end

  // Shift the prefetch on a take and fill the first free slot
  always_ff @(posedge clk) begin
    free_wr_addr <= free_tail;
    free_wr_data <= walker_cell;
    free_rd_addr <= free_head;
    free_read_data <= free_rd_raw;
    free_a_data <= free_a_raw;
    for (int i = 0; i < 4; i++) begin
      if (push && 3'(i) == prefetch_fill - 3'(take)) begin
        prefetch[i] <= push_cell;
      end else if (take && i < 3) begin
        prefetch[i] <= prefetch[(i + 1) % 4];
      end
    end
  end

  assign alloc_cell = prefetch[0];
  assign free_count = free_cells;

  link_ram u_free (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .wr_en      (free_wr_en),
    .wr_addr    (free_wr_addr),
    .wr_data    ({22'd0, free_wr_data}),
    .rd_en      (free_rd_en),
    .rd_addr    (free_rd_addr),
    .rd_data    (free_rd_raw),
    .a_rdata    (free_a_raw),
    .bist_sel   (bist_free),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr[9:0]),
    .bist_wdata (bist_wdata[31:0])
  );

  assign free_capture = {free_read_data, free_a_data};

  // ---------------------------------------------------------------------
  // Ingress pause
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_hold <= 1'b0;
    end else begin
      ingress_hold <= fifo_fill_next > 4'd6;
    end
  end

endmodule
