// Egress pick

module egress_pick #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,

  input  logic [7:0]                       credit_return,
  input  logic [31:0]                      tod_now,
  input  logic [15:0]                      guard_margin,
  input  logic [15:0]                      port_speed,

  input  logic [8*QUEUES_PER_PORT-1:0]     queue_ready,
  input  logic [24*QUEUES_PER_PORT-1:0]    queue_class,
  input  logic [7:0]                       port_settling,
  input  logic [7:0]                       gate_pending,
  input  logic                             copy_hold,
  output logic                             deq_valid,
  output logic [5:0]                       deq_queue,
  input  logic [9:0]                       deq_cell,
  input  logic [10:0]                      deq_length,
  input  logic [2:0]                       deq_class,
  output logic                             link_rd_valid,
  output logic [9:0]                       link_rd_cell,
  input  logic [9:0]                       link_rd_next,
  output logic [255:0]                     guard_start,

  input  logic                             grant_ready,
  output logic                             grant_valid,
  output logic [2:0]                       grant_port,
  output logic [9:0]                       grant_cell,
  output logic [2:0]                       grant_beats,
  output logic                             grant_sop,
  output logic                             grant_eop,
  output logic [3:0]                       grant_bytes,
  output logic [9:0]                       grant_first,
  output logic [5:0]                       grant_ncells
);

  localparam int Q = QUEUES_PER_PORT;

  // Keep the lowest set bit
  function automatic logic [7:0] lowest_bit(input logic [7:0] bits);
    lowest_bit = bits & (~bits + 8'd1);
  endfunction

  // Keep the highest set bit
  function automatic logic [7:0] highest_bit(input logic [7:0] bits);
    highest_bit = {<<{lowest_bit({<<{bits}})}};
  endfunction

  // Encode a one-hot vector
  function automatic logic [2:0] encode(input logic [7:0] onehot);
    encode = '0;
    for (int i = 0; i < 8; i++) begin
      encode = encode | (onehot[i] ? 3'(i) : 3'd0);
    end
  endfunction

  // Backlog time in ns for a byte count at a port speed
  function automatic logic [18:0] backlog_time(input logic [8:0] bytes, input logic [1:0] speed);
    case (speed)
      2'd0:    backlog_time = {7'd0, bytes, 3'd0};
      2'd1:    backlog_time = {4'd0, bytes, 6'd0} + {6'd0, bytes, 4'd0};
      default: backlog_time = {1'b0, bytes, 9'd0} + {2'd0, bytes, 8'd0} + {5'd0, bytes, 5'd0};
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Credits and MAC backlog
  // ---------------------------------------------------------------------

  logic [7:0] credit_q;
  logic [2:0] outstanding [8];
  logic [3:0] eop_flags [8];
  logic [8:0] backlog [8];
  logic [7:0] credit_ok;
  logic [7:0] recent_first;
  logic [7:0] recent_second;

  logic       fire;
  logic [7:0] grant_onehot;
  logic [2:0] port;
  logic       start_frame;
  logic [7:0] next_last;

  logic       late_valid;
  logic [2:0] late_port;
  logic [9:0] late_cell;
  logic [10:0] late_length;
  logic [1:0] late_index;
  logic       late_single;
  logic       late_double;
  logic [5:0] late_cells;
  logic [5:0] late_rest;
  logic [1:0] late_quarter;
  logic [8:0] late_end [8];

  // Keep a new frame's head for one cycle, since its length settles late in the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= fire & start_frame;
    end
  end

  always_ff @(posedge clk) begin
    late_port <= port;
    late_cell <= deq_cell;
    late_length <= deq_length;
    late_index <= 2'(outstanding[port] - 3'(credit_q[port] & (outstanding[port] != 3'd0)));
  end

  // Derive the frame's cells from its length
  assign late_cells = {1'b0, late_length[10:6]} + 6'(late_length[5:0] != 6'd0);
  assign late_rest = {1'b0, late_length[10:6]} - 6'(late_length[5:0] == 6'd0);
  assign late_single = (late_length[10:7] == 4'd0) & (~late_length[6] | (late_length[5:0] == 6'd0));
  assign late_double = ((late_length[10:7] == 4'd0) & late_length[6] & (late_length[5:0] != 6'd0))
                     | (late_length == 11'd128);
  assign late_quarter = 2'((late_length[5:0] - 6'd1) >> 4);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      late_end[p] = (late_valid && late_port == 3'(p) && late_single) ? 9'd20 : 9'd0;
    end
  end

  // Register the credit pulses at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_return;
    end
  end

  logic [2:0] outstanding_next [8];
  logic [3:0] eop_flags_next [8];
  logic [8:0] backlog_next [8];

  // Count cells and frame ends held by each MAC
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic       returned;
      logic       granted;
      logic [2:0] held;
      logic [3:0] flags;
      logic [8:0] kept;

      // Take back the returned cell and add a new frame's end once its length is known
      returned = credit_q[p] & (outstanding[p] != 3'd0);
      granted = fire & grant_onehot[p];
      held = outstanding[p] - 3'(returned);
      flags = returned ? {1'b0, eop_flags[p][3:1]} : eop_flags[p];
      kept = backlog[p] + late_end[p];
      if (late_end[p] != 9'd0) begin
        flags[late_index - 2'(returned)] = 1'b1;
      end
      if (returned) begin
        kept = kept - (eop_flags[p][0] ? 9'd84 : 9'd64);
      end

      // Add the granted cell, whose frame end is known here only within a frame
      if (granted) begin
        flags[held[1:0]] = ~start_frame & next_last[port];
        held = held + 3'd1;
      end
      outstanding_next[p] = held;
      eop_flags_next[p] = flags;
      backlog_next[p] = !granted ? kept : (~start_frame & next_last[port]) ? kept + 9'd84 : kept + 9'd64;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        outstanding[p] <= '0;
        eop_flags[p] <= '0;
        backlog[p] <= '0;
      end
      credit_ok <= '1;
    end else begin
      for (int p = 0; p < 8; p++) begin
        outstanding[p] <= outstanding_next[p];
        eop_flags[p] <= eop_flags_next[p];
        backlog[p] <= backlog_next[p];
        credit_ok[p] <= outstanding_next[p] != 3'd4;
      end
    end
  end

  // Grant only with credit, so that a MAC never holds more than the four cells tracked
  always_ff @(posedge clk) begin
    if (fire) begin
      assert (outstanding_next[port] <= 3'd4);
    end
  end

  // Register each port's guard-band start time
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      guard_start[32*p +: 32] <= tod_now + {16'd0, guard_margin}
                               + {13'd0, backlog_time(backlog[p] + late_end[p], port_speed[2*p +: 2])};
    end
  end

  // Ignore a port's queue results for two cycles after each grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_first <= '0;
      recent_second <= '0;
    end else begin
      recent_first <= fire ? grant_onehot : 8'd0;
      recent_second <= recent_first;
    end
  end

  // ---------------------------------------------------------------------
  // Class pick within each port
  // ---------------------------------------------------------------------

  logic [7:0] any_ready;
  logic [2:0] winner [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] ready;
      logic [7:0] present;
      logic [7:0] top;
      logic [7:0] best;

      // Mask the port's results while its start time settles
      ready = '0;
      for (int k = 0; k < Q; k++) begin
        ready[k] = queue_ready[p*Q + k] & ~recent_first[p] & ~recent_second[p];
      end

      // Find the highest class present
      present = '0;
      for (int k = 0; k < Q; k++) begin
        present = present | (ready[k] ? (8'd1 << queue_class[3*(p*Q + k) +: 3]) : 8'd0);
      end
      top = highest_bit(present);

      // Take the highest queue of that class
      best = '0;
      for (int k = 0; k < Q; k++) begin
        best[k] = ready[k] & top[queue_class[3*(p*Q + k) +: 3]];
      end
      winner[p] = encode(highest_bit(best));
      any_ready[p] = |ready;
    end
  end

  // ---------------------------------------------------------------------
  // Frames in progress
  // ---------------------------------------------------------------------

  logic [7:0] in_frame;
  logic [7:0] next_known;
  logic [5:0] remaining [8];
  logic [9:0] next_cell [8];
  logic [9:0] first_cell [8];
  logic [5:0] frame_cells [8];
  logic [2:0] last_beats [8];
  logic [3:0] last_bytes [8];

  logic       link_stage [3];
  logic [2:0] link_port [3];
  logic [7:0] link_back;

  // ---------------------------------------------------------------------
  // Round robin across ports
  // ---------------------------------------------------------------------

  logic [7:0] eligible;
  logic [7:0] after_last;
  logic [2:0] last_served;

  // Start no new frame on a port while a gate update or a queue result of the port is due
  // Grant nothing while the queue of finished copies is nearly full, so that every copy has an entry.
  assign eligible = credit_ok & {8{~copy_hold}}
                  & ((in_frame & next_known) | (~in_frame & ~port_settling & ~gate_pending & any_ready));

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      after_last[p] = eligible[p] & (3'(p) > last_served);
    end
  end

  // Serve the first eligible port after the last one served
  assign grant_onehot = lowest_bit((after_last != 8'd0) ? after_last : eligible);
  assign port = encode(grant_onehot);

  assign fire = grant_valid & grant_ready;

  // ---------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------

  logic [5:0] head_cells;
  logic       head_single;
  logic [1:0] head_last_quarter;
  logic [2:0] head_last_beats;

  // Derive the grant fields of a new frame from its length
  assign head_cells = {1'b0, deq_length[10:6]} + 6'(deq_length[5:0] != 6'd0);
  assign head_single = (deq_length[10:7] == 4'd0) & (~deq_length[6] | (deq_length[5:0] == 6'd0));
  assign head_last_quarter = 2'((deq_length[5:0] - 6'd1) >> 4);
  assign head_last_beats = {1'b0, head_last_quarter} + 3'd1;

  assign start_frame = ~in_frame[port];
  assign grant_valid = |eligible;
  assign grant_port = port;
  assign grant_sop = start_frame;

  always_comb begin
    if (start_frame) begin
      grant_cell = deq_cell;
      grant_eop = head_single;
      grant_beats = head_single ? head_last_beats : 3'd4;
      grant_bytes = head_single ? deq_length[3:0] : 4'd0;
      grant_first = deq_cell;
      grant_ncells = head_cells;
    end else begin
      grant_cell = next_cell[port];
      grant_eop = next_last[port];
      grant_beats = next_last[port] ? last_beats[port] : 3'd4;
      grant_bytes = next_last[port] ? last_bytes[port] : 4'd0;
      grant_first = first_cell[port];
      grant_ncells = frame_cells[port];
    end
  end

  // Dequeue a new frame and read the link of its first cell and of every cell but the last
  assign deq_valid = fire & start_frame;
  assign deq_queue = 6'(port) * 6'(Q) + {3'd0, winner[port]};
  assign link_rd_valid = fire & (start_frame | ~next_last[port]);
  assign link_rd_cell = grant_cell;

  // ---------------------------------------------------------------------
  // Frame state updates
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 3'd7;
      in_frame <= '0;
      next_known <= '0;
      next_last <= '0;
      for (int p = 0; p < 8; p++) begin
        remaining[p] <= '0;
      end
    end else begin
      if (fire) begin
        last_served <= port;
      end
      for (int p = 0; p < 8; p++) begin
        if (late_valid && late_port == 3'(p)) begin
          in_frame[p] <= ~late_single;
          remaining[p] <= late_rest;
          next_last[p] <= late_double;
        end else if (fire && grant_onehot[p]) begin
          in_frame[p] <= ~next_last[p];
          remaining[p] <= remaining[p] - 6'd1;
          next_last[p] <= remaining[p] == 6'd2;
        end
        if (fire && grant_onehot[p]) begin
          next_known[p] <= 1'b0;
        end else if (link_back[p]) begin
          next_known[p] <= 1'b1;
        end
      end
    end
  end

  // Follow each link read until its word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        link_stage[s] <= 1'b0;
        link_port[s] <= '0;
      end
    end else begin
      link_stage[0] <= link_rd_valid;
      link_port[0] <= port;
      link_stage[1] <= link_stage[0];
      link_port[1] <= link_port[0];
      link_stage[2] <= link_stage[1];
      link_port[2] <= link_port[1];
    end
  end

  assign link_back = link_stage[2] ? (8'd1 << link_port[2]) : 8'd0;

  // Hold the frame and next-cell fields, one gated bank per port
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic frame_clk;
    logic next_clk;
    logic [9:0] first_q;
    logic [5:0] cells_q;
    logic [2:0] beats_q;
    logic [3:0] bytes_q;
    logic [9:0] next_q;

    clock_gate u_frame_gate (
      .clk       (clk),
      .enable    (late_valid && late_port == 3'(p)),
      .scan_mode (scan_mode),
      .gclk      (frame_clk)
    );

    clock_gate u_next_gate (
      .clk       (clk),
      .enable    (link_back[p]),
      .scan_mode (scan_mode),
      .gclk      (next_clk)
    );

    always_ff @(posedge frame_clk) begin
      first_q <= late_cell;
      cells_q <= late_cells;
      beats_q <= {1'b0, late_quarter} + 3'd1;
      bytes_q <= late_length[3:0];
    end

    always_ff @(posedge next_clk) begin
      next_q <= link_rd_next;
    end

    assign first_cell[p] = first_q;
    assign frame_cells[p] = cells_q;
    assign last_beats[p] = beats_q;
    assign last_bytes[p] = bytes_q;
    assign next_cell[p] = next_q;
  end

endmodule
