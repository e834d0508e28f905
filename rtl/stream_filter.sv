// Stream filter and policer

module stream_filter #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,

  input  logic                          frame_start,
  input  logic [7:0]                    frame_stream,
  input  logic [7:0]                    frame_dest,
  input  logic [2:0]                    frame_tc,
  input  logic                          frame_end,
  input  logic [10:0]                   frame_length,
  input  logic [9:0]                    frame_first_cell,
  input  logic [9:0]                    frame_last_cell,
  input  logic [5:0]                    frame_cells,
  input  logic                          frame_nocell,
  input  logic                          frame_oversize,
  output logic                          frame_size_drop,
  output logic                          sweep_busy,

  input  logic [31:0]                   tod_now,
  input  logic [8*QUEUES_PER_PORT-1:0]  queue_room,
  input  logic [87:0]                   port_cells,
  input  logic [87:0]                   cell_limit,
  input  logic [191:0]                  class_map,

  output logic                          adm_valid,
  output logic [7:0]                    adm_mask,
  output logic [2:0]                    adm_class,
  output logic [23:0]                   adm_queue,
  output logic [9:0]                    adm_cell,
  output logic [10:0]                   adm_length,
  output logic [5:0]                    adm_ncells,
  output logic                          drop_valid,
  output logic [9:0]                    drop_cell,
  output logic [9:0]                    drop_last,

  output logic                          count_size,
  output logic                          count_meter,
  output logic [3:0]                    count_queue_full,
  output logic [3:0]                    count_port_limit,

  input  logic                          stbl_req,
  output logic                          stbl_ack,
  input  logic                          stbl_write,
  input  logic [8:0]                    stbl_addr,
  input  logic [31:0]                   stbl_wdata,
  output logic [31:0]                   stbl_rdata,

  input  logic                          bist_stream,
  input  logic                          bist_write,
  input  logic                          bist_read,
  input  logic [10:0]                   bist_addr,
  input  logic [63:0]                   bist_wdata,
  output logic [63:0]                   stream_capture
);

  localparam logic [3:0] QUEUES = 4'(QUEUES_PER_PORT);
  localparam logic [63:0] METER_MASK = {28'hFFFFFFF, 36'd0};

  logic [7:0]   sweep_entry;

  logic         table_traffic;
  logic         table_writeback;
  logic         table_register;
  logic         table_en;
  logic         table_write;
  logic [7:0]   table_addr;
  logic [63:0]  table_wdata;
  logic [63:0]  table_wmask;
  logic [63:0]  table_rdata;

  logic         register_busy;
  logic         register_read_issue;
  logic [1:0]   register_read_stage;

  logic         forward_valid;
  logic         forward_pending;
  logic [7:0]   forward_stream;
  logic [13:0]  forward_tokens;
  logic [13:0]  forward_stamp;

  logic         lookup_valid;
  logic [7:0]   lookup_stream;
  logic [7:0]   lookup_dest;
  logic [2:0]   lookup_tc;
  logic         entry_valid;
  logic [7:0]   entry_stream;
  logic [7:0]   entry_dest;
  logic [2:0]   entry_tc;
  logic         entry_forward;
  logic [13:0]  entry_forward_tokens;
  logic [13:0]  entry_forward_stamp;

  logic [13:0]  tick;
  logic [13:0]  entry_tokens;
  logic [13:0]  entry_stamp;
  logic [13:0]  elapsed;
  logic [9:0]   entry_rate;
  logic [9:0][24:0] product_row;
  logic [24:0]  sum_a;
  logic [24:0]  carry_a;
  logic [24:0]  sum_b;
  logic [24:0]  carry_b;
  logic [24:0]  sum_c;
  logic [24:0]  carry_c;
  logic [24:0]  sum_d;
  logic [24:0]  carry_d;
  logic [24:0]  sum_e;
  logic [24:0]  carry_e;
  logic [24:0]  sum_f;
  logic [24:0]  carry_f;
  logic [24:0]  sum_g;
  logic [24:0]  carry_g;
  logic [24:0]  sum_h;
  logic [24:0]  carry_h;

  logic [10:0]  meter_max_size;
  logic         meter_on;
  logic [13:0]  meter_burst;
  logic [13:0]  meter_tokens;
  logic [24:0]  meter_sum;
  logic [24:0]  meter_carry;
  logic [13:0]  meter_tick;
  logic [7:0]   meter_stream;
  logic [7:0]   meter_dest;
  logic [2:0]   meter_tc;

  logic [26:0]  length_wide;
  logic [26:0]  slack_sum;
  logic [26:0]  slack_carry;
  logic [26:0]  slack_sum2;
  logic [26:0]  slack_carry2;
  logic [26:0]  meter_slack;
  logic [14:0]  burst_slack;

  logic         size_fail;
  logic         meter_fail;
  logic         early_drop;
  logic [7:0][2:0] port_queue;
  logic [7:0][11:0] headroom;
  logic [7:0]   room;
  logic [7:0]   within_limit;
  logic [7:0]   keep;
  logic         admit;

  logic         writeback_valid;
  logic [7:0]   writeback_stream;
  logic [13:0]  writeback_stamp;
  logic [26:0]  writeback_slack;
  logic [14:0]  writeback_burst_slack;
  logic [13:0]  writeback_tokens;

  logic [7:0]   queue_full_mask;
  logic [7:0]   port_limit_mask;
  logic [3:0]   queue_full_count;
  logic [3:0]   port_limit_count;

  // Initialization sweep

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_entry <= 8'd0;
    end else if (sweep_busy) begin
      sweep_entry <= sweep_entry + 8'd1;
      if (sweep_entry == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Table port: sweep, traffic read, meter write-back, register access

  // The pins come from registers through this mux rather than from a register at the pins,
  // so that a 64-byte frame has its entry in time for the meter.
  assign table_traffic = ~sweep_busy & frame_start;
  assign table_writeback = ~sweep_busy & ~frame_start & forward_pending;
  assign table_register = ~sweep_busy & ~frame_start & ~forward_pending & stbl_req & ~register_busy;

  always_comb begin
    table_en = sweep_busy | table_traffic | table_writeback | table_register;
    table_write = sweep_busy | table_writeback | (table_register & stbl_write);
    table_addr = stbl_addr[8:1];
    table_wdata = {stbl_wdata, stbl_wdata};
    table_wmask = stbl_addr[0] ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};
    if (sweep_busy) begin
      table_addr = sweep_entry;
      table_wdata = {53'd0, 11'd2047};
      table_wmask = {64{1'b1}};
    end else if (frame_start) begin
      table_addr = frame_stream;
    end else if (forward_pending) begin
      table_addr = forward_stream;
      table_wdata = {forward_stamp, forward_tokens, 36'd0};
      table_wmask = METER_MASK;
    end
  end

  stream_ram u_table (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (table_en),
    .write      (table_write),
    .addr       (table_addr),
    .wdata      (table_wdata),
    .wmask      (table_wmask),
    .rdata      (table_rdata),
    .bist_sel   (bist_stream),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata)
  );

  // Capture the table output every cycle
  always_ff @(posedge clk) begin
    stream_capture <= table_rdata;
  end

  // Register access

  assign register_read_issue = table_register & ~stbl_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_busy <= 1'b0;
      register_read_stage <= 2'b00;
      stbl_ack <= 1'b0;
      stbl_rdata <= 32'd0;
    end else begin
      register_read_stage <= {register_read_stage[0], register_read_issue};
      if (table_register) begin
        register_busy <= 1'b1;
      end else if (stbl_ack) begin
        register_busy <= 1'b0;
      end
      stbl_ack <= (table_register & stbl_write) | register_read_stage[1];
      if (register_read_stage[1]) begin
        stbl_rdata <= stbl_addr[0] ? stream_capture[63:32] : stream_capture[31:0];
      end
    end
  end

  // Lookup pipeline: table read, capture, refill product

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_stream <= 8'd0;
      lookup_dest <= 8'd0;
      lookup_tc <= 3'd0;
      entry_valid <= 1'b0;
      entry_stream <= 8'd0;
      entry_dest <= 8'd0;
      entry_tc <= 3'd0;
      entry_forward <= 1'b0;
      entry_forward_tokens <= 14'd0;
      entry_forward_stamp <= 14'd0;
    end else begin
      lookup_valid <= table_traffic;
      lookup_stream <= frame_stream;
      lookup_dest <= frame_dest;
      lookup_tc <= frame_tc;
      entry_valid <= lookup_valid;
      entry_stream <= lookup_stream;
      entry_dest <= lookup_dest;
      entry_tc <= lookup_tc;
      entry_forward <= forward_valid & (forward_stream == lookup_stream);
      entry_forward_tokens <= forward_tokens;
      entry_forward_stamp <= forward_stamp;
    end
  end

  // Take tokens and stamp from the last write-back of the same stream
  assign tick = tod_now[23:10];
  assign entry_tokens = entry_forward ? entry_forward_tokens : stream_capture[49:36];
  assign entry_stamp = entry_forward ? entry_forward_stamp : stream_capture[63:50];
  assign entry_rate = stream_capture[21:12];
  assign elapsed = tick - entry_stamp;

  // Reduce rate x elapsed to carry-save form and leave the add to the verdict cycle
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      product_row[i] = entry_rate[i] ? ({11'd0, elapsed} << i) : 25'd0;
    end
    sum_a = product_row[0] ^ product_row[1] ^ product_row[2];
    carry_a = ((product_row[0] & product_row[1]) | (product_row[0] & product_row[2]) | (product_row[1] & product_row[2])) << 1;
    sum_b = product_row[3] ^ product_row[4] ^ product_row[5];
    carry_b = ((product_row[3] & product_row[4]) | (product_row[3] & product_row[5]) | (product_row[4] & product_row[5])) << 1;
    sum_c = product_row[6] ^ product_row[7] ^ product_row[8];
    carry_c = ((product_row[6] & product_row[7]) | (product_row[6] & product_row[8]) | (product_row[7] & product_row[8])) << 1;
    sum_d = sum_a ^ carry_a ^ sum_b;
    carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_e = carry_b ^ sum_c ^ carry_c;
    carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;
    sum_f = sum_d ^ carry_d ^ sum_e;
    carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;
    sum_g = sum_f ^ carry_f ^ carry_e;
    carry_g = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;
    sum_h = sum_g ^ carry_g ^ product_row[9];
    carry_h = ((sum_g & carry_g) | (sum_g & product_row[9]) | (carry_g & product_row[9])) << 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meter_max_size <= 11'd0;
      meter_on <= 1'b0;
      meter_burst <= 14'd0;
      meter_tokens <= 14'd0;
      meter_sum <= 25'd0;
      meter_carry <= 25'd0;
      meter_tick <= 14'd0;
      meter_stream <= 8'd0;
      meter_dest <= 8'd0;
      meter_tc <= 3'd0;
    end else if (entry_valid) begin
      meter_max_size <= stream_capture[10:0];
      meter_on <= stream_capture[11];
      meter_burst <= stream_capture[35:22];
      meter_tokens <= entry_tokens;
      meter_sum <= sum_h;
      meter_carry <= carry_h;
      meter_tick <= tick;
      meter_stream <= entry_stream;
      meter_dest <= entry_dest;
      meter_tc <= entry_tc;
    end
  end

  // Verdict

  // Form tokens + rate x elapsed - length in one carry-save step and one add
  always_comb begin
    length_wide = ~{16'd0, frame_length};
    slack_sum = {13'd0, meter_tokens} ^ {2'd0, meter_sum} ^ {2'd0, meter_carry};
    slack_carry = (({13'd0, meter_tokens} & {2'd0, meter_sum}) | ({13'd0, meter_tokens} & {2'd0, meter_carry}) | ({2'd0, meter_sum} & {2'd0, meter_carry})) << 1;
    slack_sum2 = slack_sum ^ slack_carry ^ length_wide;
    slack_carry2 = ((slack_sum & slack_carry) | (slack_sum & length_wide) | (slack_carry & length_wide)) << 1;
    meter_slack = slack_sum2 + slack_carry2 + 27'd1;
    burst_slack = {1'b0, meter_burst} - {4'd0, frame_length};
  end

  assign size_fail = frame_oversize | (frame_length < 11'd64) | (frame_length > meter_max_size);
  assign meter_fail = meter_on & (meter_slack[26] | burst_slack[14]);
  assign early_drop = size_fail | frame_nocell | meter_fail;
  assign frame_size_drop = size_fail;

  // Check each destination's queue room and port charge
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_queue[p] = class_map[24 * p + 3 * meter_tc +: 3];
      if ({1'b0, port_queue[p]} >= QUEUES) begin
        port_queue[p] = 3'(QUEUES_PER_PORT - 1);
      end
      room[p] = queue_room[p * QUEUES_PER_PORT + int'(port_queue[p])];
      headroom[p] = {1'b0, cell_limit[11 * p +: 11]} - {1'b0, port_cells[11 * p +: 11]};
      within_limit[p] = ~headroom[p][11] & ((headroom[p][10:6] != 5'd0) | (frame_cells <= headroom[p][5:0]));
    end
  end

  assign keep = meter_dest & room & within_limit;
  assign admit = ~early_drop & (keep != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_valid <= 1'b0;
      adm_mask <= 8'd0;
      adm_class <= 3'd0;
      adm_queue <= 24'd0;
      adm_cell <= 10'd0;
      adm_length <= 11'd0;
      adm_ncells <= 6'd0;
      drop_valid <= 1'b0;
      drop_cell <= 10'd0;
      drop_last <= 10'd0;
      count_size <= 1'b0;
      count_meter <= 1'b0;
      queue_full_mask <= 8'd0;
      port_limit_mask <= 8'd0;
    end else begin
      adm_valid <= frame_end & admit;
      drop_valid <= frame_end & ~admit & (frame_cells != 6'd0);
      count_size <= frame_end & size_fail;
      count_meter <= frame_end & ~size_fail & ~frame_nocell & meter_fail;
      queue_full_mask <= (frame_end & ~early_drop) ? meter_dest & ~room : 8'd0;
      port_limit_mask <= (frame_end & ~early_drop) ? meter_dest & room & ~within_limit : 8'd0;
      if (frame_end) begin
        adm_mask <= keep;
        adm_class <= meter_tc;
        adm_queue <= port_queue;
        adm_cell <= frame_first_cell;
        adm_length <= frame_length;
        adm_ncells <= frame_cells;
        drop_cell <= frame_first_cell;
        drop_last <= frame_last_cell;
      end
    end
  end

  // Count refused copies
  always_comb begin
    queue_full_count = 4'd0;
    port_limit_count = 4'd0;
    for (int p = 0; p < 8; p++) begin
      queue_full_count = queue_full_count + {3'd0, queue_full_mask[p]};
      port_limit_count = port_limit_count + {3'd0, port_limit_mask[p]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_queue_full <= 4'd0;
      count_port_limit <= 4'd0;
    end else begin
      count_queue_full <= queue_full_count;
      count_port_limit <= port_limit_count;
    end
  end

  // Meter write-back

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_stream <= 8'd0;
      writeback_stamp <= 14'd0;
      writeback_slack <= 27'd0;
      writeback_burst_slack <= 15'd0;
    end else begin
      writeback_valid <= frame_end & admit & meter_on;
      if (frame_end) begin
        writeback_stream <= meter_stream;
        writeback_stamp <= meter_tick;
        writeback_slack <= meter_slack;
        writeback_burst_slack <= burst_slack;
      end
    end
  end

  // Leave min(burst, refill) - length, both slacks being non-negative here
  assign writeback_tokens = ({12'd0, writeback_burst_slack} < writeback_slack) ? writeback_burst_slack[13:0] : writeback_slack[13:0];

  // Keep the last write-back for the next frame of the same stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_pending <= 1'b0;
      forward_stream <= 8'd0;
      forward_tokens <= 14'd0;
      forward_stamp <= 14'd0;
    end else if (writeback_valid) begin
      forward_valid <= 1'b1;
      forward_pending <= 1'b1;
      forward_stream <= writeback_stream;
      forward_tokens <= writeback_tokens;
      forward_stamp <= writeback_stamp;
    end else begin
      if (table_writeback) begin
        forward_pending <= 1'b0;
      end
      if (table_register && stbl_write && stbl_addr == {forward_stream, 1'b1}) begin
        forward_valid <= 1'b0;
      end
    end
  end

  // A write-back is written before the next one is formed
  always_ff @(posedge clk) begin
    if (writeback_valid) begin
      assert (!forward_pending || table_writeback);
    end
  end

endmodule
