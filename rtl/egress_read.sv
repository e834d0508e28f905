// Egress read path

module egress_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  output logic         grant_ready,
  input  logic         grant_valid,
  input  logic [2:0]   grant_port,
  input  logic [9:0]   grant_cell,
  input  logic [2:0]   grant_beats,
  input  logic         grant_sop,
  input  logic         grant_eop,
  input  logic [3:0]   grant_bytes,
  input  logic [9:0]   grant_first,
  input  logic [5:0]   grant_ncells,

  input  logic         slot_phase,
  output logic         read_enable,
  output logic [10:0]  read_word,
  input  logic [255:0] bank_rdata,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [2:0]   out_port,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_bytes,

  output logic         copy_done_valid,
  output logic [2:0]   copy_done_port,
  output logic [9:0]   copy_done_cell,
  output logic [5:0]   copy_done_ncells,

  output logic [255:0] bank_capture
);

  localparam int BEAT_BITS = 137;
  localparam int LANES = 8;
  localparam int LANE_BITS = 128 / LANES;

  logic             grant_taken;

  logic             beat_valid;
  logic [1:0]       beat_index;
  logic [2:0]       cell_beats;
  logic [9:0]       read_cell;
  logic [2:0]       cell_port;
  logic             cell_sop;
  logic             cell_eop;
  logic [3:0]       cell_bytes;
  logic [9:0]       cell_first;
  logic [5:0]       cell_ncells;
  logic             beat_last;

  logic             beat_valid_next;
  logic [1:0]       beat_index_next;
  logic [2:0]       cell_beats_next;
  logic [9:0]       read_cell_next;
  logic             beat_last_next;
  logic             room;
  logic             read_enable_next;

  logic [2:0]       in_flight;
  logic             taken;

  logic             read_valid;
  logic             read_pair;
  logic [2:0]       read_port;
  logic             read_sop;
  logic             read_eop;
  logic [3:0]       read_bytes;
  logic             arrive_valid;
  logic             arrive_pair;
  logic [2:0]       arrive_port;
  logic             arrive_sop;
  logic             arrive_eop;
  logic [3:0]       arrive_bytes;
  logic [127:0]     arrive_data;

  logic [BEAT_BITS-1:0]       arrive_beat;
  logic [3:0][BEAT_BITS-1:0]  skid_beat;
  logic [BEAT_BITS-1:0]       head_beat;
  logic [BEAT_BITS-1:0]       head_moved;
  logic [BEAT_BITS-1:0]       head_kept;
  logic [2:0]                 write_pointer;
  logic [2:0]                 read_pointer;
  logic [2:0]                 write_pointer_next;
  logic [2:0]                 read_pointer_next;
  logic [2:0]                 read_after;
  logic                       stored;
  logic [LANES-1:0]           lane_stored;
  logic [LANES-1:0]           lane_pair;

  // Read sequencer

  assign grant_taken = grant_valid & grant_ready;
  assign beat_last = ({1'b0, beat_index} + 3'd1) == cell_beats;

  always_comb begin
    beat_valid_next = beat_valid;
    beat_index_next = beat_index;
    cell_beats_next = cell_beats;
    read_cell_next = read_cell;
    if (grant_taken) begin
      beat_valid_next = 1'b1;
      beat_index_next = 2'd0;
      cell_beats_next = grant_beats;
      read_cell_next = grant_cell;
    end else if (read_enable && beat_last) begin
      beat_valid_next = 1'b0;
    end else if (read_enable) begin
      beat_index_next = beat_index + 2'd1;
    end
  end

  // Issue a read only when the skid buffer can hold every beat in flight
  assign room = ({1'b0, in_flight} + {3'd0, read_enable}) <= 4'd3;
  assign beat_last_next = ({1'b0, beat_index_next} + 3'd1) == cell_beats_next;

  // Pair 0 is read while the phase is 1, so the beat reads next cycle when its pair equals this phase
  assign read_enable_next = beat_valid_next & room & (beat_index_next[0] == slot_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      cell_beats <= 3'd0;
      read_cell <= 10'd0;
      read_enable <= 1'b0;
      read_word <= 11'd0;
      grant_ready <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      beat_index <= beat_index_next;
      cell_beats <= cell_beats_next;
      read_cell <= read_cell_next;
      read_enable <= read_enable_next;
      read_word <= {read_cell_next, beat_index_next[1]};
      grant_ready <= ~beat_valid_next | (read_enable_next & beat_last_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_port <= 3'd0;
      cell_sop <= 1'b0;
      cell_eop <= 1'b0;
      cell_bytes <= 4'd0;
      cell_first <= 10'd0;
      cell_ncells <= 6'd0;
    end else if (grant_taken) begin
      cell_port <= grant_port;
      cell_sop <= grant_sop;
      cell_eop <= grant_eop;
      cell_bytes <= grant_bytes;
      cell_first <= grant_first;
      cell_ncells <= grant_ncells;
    end
  end

  // Copy done once the frame's last beat is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_done_valid <= 1'b0;
      copy_done_port <= 3'd0;
      copy_done_cell <= 10'd0;
      copy_done_ncells <= 6'd0;
    end else begin
      copy_done_valid <= read_enable & beat_last & cell_eop;
      copy_done_port <= cell_port;
      copy_done_cell <= cell_first;
      copy_done_ncells <= cell_ncells;
    end
  end

  // Beat attributes beside the bank read

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pair <= 1'b0;
      read_port <= 3'd0;
      read_sop <= 1'b0;
      read_eop <= 1'b0;
      read_bytes <= 4'd0;
      arrive_valid <= 1'b0;
      arrive_pair <= 1'b0;
      arrive_port <= 3'd0;
      arrive_sop <= 1'b0;
      arrive_eop <= 1'b0;
      arrive_bytes <= 4'd0;
    end else begin
      read_valid <= read_enable;
      read_pair <= beat_index[0];
      read_port <= cell_port;
      read_sop <= cell_sop & (beat_index == 2'd0);
      read_eop <= cell_eop & beat_last;
      read_bytes <= (cell_eop & beat_last) ? cell_bytes : 4'd0;
      arrive_valid <= read_valid;
      arrive_pair <= read_pair;
      arrive_port <= read_port;
      arrive_sop <= read_sop;
      arrive_eop <= read_eop;
      arrive_bytes <= read_bytes;
    end
  end

  // Capture every bank output with no logic in front
  always_ff @(posedge clk) begin
    bank_capture <= bank_rdata;
  end

  assign arrive_data = arrive_pair ? bank_capture[255:128] : bank_capture[127:0];

  // Output skid buffer

  assign arrive_beat = {arrive_data, arrive_port, arrive_sop, arrive_eop, arrive_bytes};

  // Write every arriving beat, so that one taken directly is passed by the read pointer
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      skid_beat[write_pointer[1:0]] <= arrive_beat;
    end
  end

  assign out_valid = stored | arrive_valid;
  assign taken = out_valid & out_ready;
  assign write_pointer_next = write_pointer + {2'd0, arrive_valid};
  assign read_pointer_next = read_pointer + {2'd0, taken};
  assign read_after = read_pointer + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      in_flight <= 3'd0;
      stored <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      in_flight <= in_flight + {2'd0, read_enable} - {2'd0, taken};
      stored <= write_pointer_next != read_pointer_next;
    end
  end

  // Keep a copy of the entry at the read pointer
  // The egress outputs then see a two-level multiplexer behind registered selects. At most three
  // beats are stored or arriving, so an arriving beat meets the read pointer only as the new head.
  always_comb begin
    if (arrive_valid && write_pointer[1:0] == read_after[1:0]) begin
      head_moved = arrive_beat;
    end else begin
      head_moved = skid_beat[read_after[1:0]];
    end
    if (arrive_valid && write_pointer[1:0] == read_pointer[1:0]) begin
      head_kept = arrive_beat;
    end else begin
      head_kept = head_beat;
    end
  end

  // Select by the take last, so that out_ready meets one multiplexer level
  always_ff @(posedge clk) begin
    head_beat <= taken ? head_moved : head_kept;
  end

  // Drive the egress bus from the head copy or the arriving beat
  // Each lane of the data has its own copy of the selects, so that none fans out across the edge.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_stored[l] <= 1'b0;
        lane_pair[l] <= 1'b0;
      end else begin
        lane_stored[l] <= write_pointer_next != read_pointer_next;
        lane_pair[l] <= read_pair;
      end
    end

    always_comb begin
      if (lane_stored[l]) begin
        out_data[LANE_BITS*l +: LANE_BITS] = head_beat[9 + LANE_BITS*l +: LANE_BITS];
      end else if (lane_pair[l]) begin
        out_data[LANE_BITS*l +: LANE_BITS] = bank_capture[128 + LANE_BITS*l +: LANE_BITS];
      end else begin
        out_data[LANE_BITS*l +: LANE_BITS] = bank_capture[LANE_BITS*l +: LANE_BITS];
      end
    end
  end

  assign out_port = stored ? head_beat[8:6] : arrive_port;
  assign out_sop = stored ? head_beat[5] : arrive_sop;
  assign out_eop = stored ? head_beat[4] : arrive_eop;
  assign out_bytes = stored ? head_beat[3:0] : arrive_bytes;

endmodule
