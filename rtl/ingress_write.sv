// Ingress write path

module ingress_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [7:0]   in_stream,
  input  logic [7:0]   in_dest,
  input  logic [2:0]   in_tc,

  input  logic         sweep_busy,
  input  logic         ingress_hold,

  input  logic         alloc_valid,
  input  logic [9:0]   alloc_cell,
  output logic         alloc_take,
  output logic         link_wr_en,
  output logic [9:0]   link_wr_cell,
  output logic [9:0]   link_wr_next,
  output logic         cell_refused,

  output logic         frame_start,
  output logic [7:0]   frame_stream,
  output logic [7:0]   frame_dest,
  output logic [2:0]   frame_tc,
  output logic         frame_end,
  output logic [10:0]  frame_length,
  output logic [9:0]   frame_first_cell,
  output logic [9:0]   frame_last_cell,
  output logic [5:0]   frame_cells,
  output logic         frame_nocell,
  output logic         frame_oversize,
  input  logic         frame_size_drop,

  output logic         slot_phase,
  input  logic         read_enable,
  input  logic [10:0]  read_word,
  output logic [255:0] bank_rdata,

  input  logic [3:0]   bist_bank,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [10:0]  bist_addr,
  input  logic [63:0]  bist_wdata
);

  logic               accept;
  logic [1:0]         entry_valid;
  logic [1:0]         entry_valid_next;
  logic [1:0][127:0]  entry_data;
  logic [1:0]         entry_sop;
  logic [1:0]         entry_eop;
  logic [1:0][3:0]    entry_bytes;
  logic               write_slot;
  logic               read_slot;

  logic               head_valid;
  logic [127:0]       head_data;
  logic               head_sop;
  logic               head_eop;
  logic [3:0]         head_bytes;

  logic [7:0]         beat_count;
  logic [6:0]         beat_count_plus;
  logic [9:0]         current_cell;
  logic [9:0]         first_cell;
  logic [5:0]         cells;
  logic [5:0]         cells_plus;
  logic               nocell_flag;
  logic               oversize_flag;

  logic [7:0]         beat;
  logic [6:0]         beat_plus;
  logic               beat_pair;
  logic               prior_discard;
  logic               beat_oversize;
  logic               needs_cell;
  logic               refused;
  logic               keep_beat;
  logic [9:0]         beat_cell;
  logic               pop;
  logic               cell_taken;

  logic [1:0]         pair_valid;
  logic [1:0]         pair_free;
  logic [1:0][10:0]   pair_word;
  logic [1:0][127:0]  pair_data;

  logic [3:0]         bank_en;
  logic [3:0]         bank_write;
  logic [3:0][10:0]   bank_addr;
  logic [3:0][63:0]   bank_wdata;

  // Input buffer

  assign accept = in_valid & in_ready;
  assign head_valid = entry_valid[read_slot];
  assign head_data = entry_data[read_slot];
  assign head_sop = entry_sop[read_slot];
  assign head_eop = entry_eop[read_slot];
  assign head_bytes = entry_bytes[read_slot];

  // Load a free entry every cycle, so that in_valid gates no data flop
  always_ff @(posedge clk) begin
    if (!entry_valid[write_slot]) begin
      entry_data[write_slot] <= in_data;
      entry_sop[write_slot] <= in_sop;
      entry_eop[write_slot] <= in_eop;
      entry_bytes[write_slot] <= in_bytes;
    end
  end

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_slot] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ pop;
      in_ready <= ~sweep_busy & ~ingress_hold & ~(&entry_valid_next);
    end
  end

  // Accept a beat only into a free entry
  always_ff @(posedge clk) begin
    if (accept) begin
      assert (!entry_valid[write_slot]);
    end
  end

  // Frame start for the stream table

  always_ff @(posedge clk) begin
    frame_stream <= in_stream;
    frame_dest <= in_dest;
    frame_tc <= in_tc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= accept & in_sop;
    end
  end

  // Beat accounting

  assign beat = head_sop ? 8'd0 : beat_count;
  assign beat_plus = head_sop ? 7'd1 : beat_count_plus;
  assign beat_pair = beat[0];
  assign prior_discard = ~head_sop & (nocell_flag | oversize_flag);
  assign beat_oversize = beat[7] | ((beat[6:0] == 7'd127) & (~head_eop | (head_bytes == 4'd0)));
  assign needs_cell = (beat[1:0] == 2'b00) & ~beat[7] & ~prior_discard;
  assign refused = needs_cell & ~alloc_valid;
  assign keep_beat = ~prior_discard & ~beat_oversize & ~refused;
  assign beat_cell = (beat[1:0] == 2'b00) ? alloc_cell : current_cell;

  // Leave the buffer once the pair register is free
  assign pair_free = ~pair_valid | {slot_phase, ~slot_phase};
  assign pop = head_valid & pair_free[beat_pair];
  assign cell_taken = pop & needs_cell & alloc_valid;

  assign alloc_take = cell_taken;
  assign link_wr_en = cell_taken & (beat != 8'd0);
  assign link_wr_cell = current_cell;
  assign link_wr_next = alloc_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      beat_count_plus <= 7'd1;
      current_cell <= 10'd0;
      first_cell <= 10'd0;
      cells <= 6'd0;
      cells_plus <= 6'd1;
      nocell_flag <= 1'b0;
      oversize_flag <= 1'b0;
    end else if (pop) begin
      beat_count <= beat[7] ? beat : beat + 8'd1;
      beat_count_plus <= beat_plus + 7'd1;
      if (cell_taken) begin
        current_cell <= alloc_cell;
      end
      if (head_sop) begin
        first_cell <= alloc_cell;
      end
      cells <= frame_cells;
      cells_plus <= frame_cells + 6'd1;
      nocell_flag <= frame_nocell;
      oversize_flag <= frame_oversize;
    end
  end

  // Frame end for the verdict
  assign frame_end = pop & head_eop;
  assign frame_length = (head_bytes == 4'd0) ? {beat_plus, 4'd0} : {beat[6:0], head_bytes};
  assign frame_first_cell = head_sop ? alloc_cell : first_cell;
  assign frame_last_cell = (needs_cell & alloc_valid) ? alloc_cell : current_cell;
  assign frame_cells = (needs_cell & alloc_valid) ? (head_sop ? 6'd1 : cells_plus) : (head_sop ? 6'd0 : cells);
  assign frame_nocell = (~head_sop & nocell_flag) | refused;
  assign frame_oversize = (~head_sop & oversize_flag) | beat_oversize;

  // Count a refusal only when size did not drop the frame first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_refused <= 1'b0;
    end else begin
      cell_refused <= frame_end & frame_nocell & ~frame_size_drop;
    end
  end

  // Pair write registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
      pair_valid <= 2'b00;
    end else begin
      slot_phase <= ~slot_phase;
      for (int p = 0; p < 2; p++) begin
        if (pop && keep_beat && beat_pair == p[0]) begin
          pair_valid[p] <= 1'b1;
        end else if (slot_phase == p[0]) begin
          pair_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pop && beat_pair == p[0]) begin
        pair_word[p] <= {beat_cell, beat[1]};
        pair_data[p] <= head_data;
      end
    end
  end

  // Bank pins: write slot in phase p, read slot otherwise

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (slot_phase == b[1]) begin
        bank_en[b] = pair_valid[b / 2];
        bank_write[b] = 1'b1;
        bank_addr[b] = pair_word[b / 2];
      end else begin
        bank_en[b] = read_enable;
        bank_write[b] = 1'b0;
        bank_addr[b] = read_word;
      end
      bank_wdata[b] = pair_data[b / 2][64 * (b % 2) +: 64];
    end
  end

  // Banks

  bank_ram u_bank0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (bank_en[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .rdata      (bank_rdata[63:0]),
    .bist_sel   (bist_bank[0]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  bank_ram u_bank1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (bank_en[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .rdata      (bank_rdata[127:64]),
    .bist_sel   (bist_bank[1]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  bank_ram u_bank2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (bank_en[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2]),
    .rdata      (bank_rdata[191:128]),
    .bist_sel   (bist_bank[2]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  bank_ram u_bank3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (bank_en[3]),
    .write      (bank_write[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3]),
    .rdata      (bank_rdata[255:192]),
    .bist_sel   (bist_bank[3]),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

endmodule
