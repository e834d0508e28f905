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
  output logic [9:0]   copy_done_last,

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
  logic [2:0]                 write_pointer;
  logic [2:0]                 read_pointer;
  logic [2:0]                 write_pointer_next;
  logic [2:0]                 read_pointer_next;
  logic                       stored;
  logic                       stored_next;
  logic [5:0]                 source_next;
  logic [LANES:0][5:0]        lane_source;
  logic [LANES:0][5:0][15:0]  lane_input;
  logic [LANES:0][15:0]       lane_output;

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
      copy_done_last <= 10'd0;
    end else begin
      copy_done_valid <= read_enable & beat_last & cell_eop;
      copy_done_port <= cell_port;
      copy_done_cell <= cell_first;
      copy_done_ncells <= cell_ncells;
      copy_done_last <= read_cell;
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
  assign stored_next = write_pointer_next != read_pointer_next;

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
      stored <= stored_next;
    end
  end

  // Store an arriving beat only into a free entry
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      assert (write_pointer_next - read_pointer_next <= 3'd4);
    end
  end

  // Decode next cycle's output source: a stored entry, or the arriving beat's low or high pair
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source_next[i] = stored_next & (read_pointer_next[1:0] == 2'(i));
    end
    source_next[4] = ~stored_next & ~read_pair;
    source_next[5] = ~stored_next & read_pair;
  end

  // Drive the egress bus through a two-level AND-OR behind registered one-hot selects
  // Each data lane, and the beat attributes as one more lane, has its own copy of the selects,
  // so that no select fans out over the whole bus.
  for (genvar l = 0; l <= LANES; l++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_source[l] <= 6'd0;
      end else begin
        lane_source[l] <= source_next;
      end
    end

    if (l < LANES) begin : g_data
      for (genvar i = 0; i < 4; i++) begin : g_entry
        assign lane_input[l][i] = skid_beat[i][9 + LANE_BITS*l +: LANE_BITS];
      end
      assign lane_input[l][4] = bank_capture[LANE_BITS*l +: LANE_BITS];
      assign lane_input[l][5] = bank_capture[128 + LANE_BITS*l +: LANE_BITS];
    end else begin : g_attributes
      for (genvar i = 0; i < 4; i++) begin : g_entry
        assign lane_input[l][i] = {7'd0, skid_beat[i][8:0]};
      end
      assign lane_input[l][4] = {7'd0, arrive_beat[8:0]};
      assign lane_input[l][5] = {7'd0, arrive_beat[8:0]};
    end

    always_comb begin
      lane_output[l] = 16'd0;
      for (int i = 0; i < 6; i++) begin
        lane_output[l] = lane_output[l] | ({16{lane_source[l][i]}} & lane_input[l][i]);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_out
    assign out_data[LANE_BITS*l +: LANE_BITS] = lane_output[l];
  end

  assign out_port = lane_output[LANES][8:6];
  assign out_sop = lane_output[LANES][5];
  assign out_eop = lane_output[LANES][4];
  assign out_bytes = lane_output[LANES][3:0];

endmodule
