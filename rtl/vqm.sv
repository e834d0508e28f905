// Vigevano-QM top level

module vqm #(
  parameter int QUEUES_PER_PORT = 4
) (
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [7:0]   in_stream,
  input  logic [7:0]   in_dest,
  input  logic [2:0]   in_tc,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [2:0]   out_port,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_bytes,

  input  logic [7:0]   credit_return,

  input  logic [31:0]  tod_ns,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic         bist_enable,
  input  logic [3:0]   bist_select,
  input  logic         bist_port_b,
  input  logic [10:0]  bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_write,
  input  logic         bist_read,
  output logic [63:0]  bist_rdata,

  input  logic         scan_mode,
  // Scan chains are stitched in layout, so the RTL leaves these unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int NQ = 8 * QUEUES_PER_PORT;

  // Resets
  logic core_rst_n;
  logic side_rst_n;

  // Time of day
  logic [31:0] tod_now;

  // Ingress to stream filter
  logic         frame_start;
  logic [7:0]   frame_stream;
  logic [7:0]   frame_dest;
  logic [2:0]   frame_tc;
  logic         frame_end;
  logic [10:0]  frame_length;
  logic [9:0]   frame_first_cell;
  logic [9:0]   frame_last_cell;
  logic [5:0]   frame_cells;
  logic         frame_nocell;
  logic         frame_oversize;
  logic         frame_size_drop;

  // Ingress and filter to queue engine
  logic         alloc_valid;
  logic [9:0]   alloc_cell;
  logic         alloc_take;
  logic         link_wr_en;
  logic [9:0]   link_wr_cell;
  logic [9:0]   link_wr_next;
  logic         adm_valid;
  logic [7:0]   adm_mask;
  logic [2:0]   adm_class;
  logic [23:0]  adm_queue;
  logic [9:0]   adm_cell;
  logic [10:0]  adm_length;
  logic [5:0]   adm_ncells;
  logic         drop_valid;
  logic [9:0]   drop_cell;
  logic [9:0]   drop_last;
  logic [NQ-1:0] queue_room;
  logic [87:0]  port_cells;
  logic         ingress_hold;

  // Pick and queue engine
  logic [NQ-1:0]   queue_ready;
  logic [3*NQ-1:0] queue_class;
  logic [7:0]   port_settling;
  logic         copy_hold;
  logic         deq_valid;
  logic [5:0]   deq_queue;
  logic [9:0]   deq_cell;
  logic [10:0]  deq_length;
  logic [2:0]   deq_class;
  logic         link_rd_valid;
  logic [9:0]   link_rd_cell;
  logic [9:0]   link_rd_next;
  logic [255:0] guard_start;

  // Pick to egress read
  logic         grant_ready;
  logic         grant_valid;
  logic [2:0]   grant_port;
  logic [9:0]   grant_cell;
  logic [2:0]   grant_beats;
  logic         grant_sop;
  logic         grant_eop;
  logic [3:0]   grant_bytes;
  logic [9:0]   grant_first;
  logic [5:0]   grant_ncells;

  // Egress read and the banks
  logic         slot_phase;
  logic         read_enable;
  logic [10:0]  read_word;
  logic [255:0] bank_rdata;
  logic         copy_done_valid;
  logic [2:0]   copy_done_port;
  logic [9:0]   copy_done_cell;
  logic [5:0]   copy_done_ncells;
  logic [9:0]   copy_done_last;

  // Gate control to queue engine
  logic         gate_upd_valid;
  logic [2:0]   gate_upd_port;
  logic [2:0]   gate_upd_class;
  logic [1:0]   gate_upd_state;
  logic [31:0]  gate_upd_end;

  // Gate control to pick
  logic [7:0]   gate_pending;

  // Register port crossing
  logic         access_request;
  logic         access_write;
  logic [15:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;

  // Register file to the units
  logic [7:0]   gate_enable;
  logic [255:0] gate_base;
  logic [255:0] gate_cycle;
  logic [39:0]  gate_last;
  logic [15:0]  port_speed;
  logic [87:0]  cell_limit;
  logic [191:0] class_map;
  logic [15:0]  guard_margin;
  logic [10:0]  free_count;
  logic         sweep_busy;
  logic         count_size;
  logic         count_meter;
  logic         cell_refused;
  logic [3:0]   count_queue_full;
  logic [3:0]   count_port_limit;

  // Table access
  logic         stbl_req;
  logic         stbl_ack;
  logic         stbl_write;
  logic [8:0]   stbl_addr;
  logic [31:0]  stbl_wdata;
  logic [31:0]  stbl_rdata;
  logic         gtbl_req;
  logic         gtbl_ack;
  logic         gtbl_write;
  logic [7:0]   gtbl_addr;
  logic [31:0]  gtbl_wdata;
  logic [31:0]  gtbl_rdata;

  // BIST
  logic [3:0]   bist_bank;
  logic         bist_stream;
  logic         bist_gate;
  logic [1:0]   bist_link;
  logic [1:0]   bist_free;
  logic [1:0]   bist_desc;
  logic [1:0]   bist_count;
  logic         macro_write;
  logic         macro_read;
  logic [10:0]  macro_addr;
  logic [63:0]  macro_wdata;
  logic [255:0] bank_capture;
  logic [63:0]  stream_capture;
  logic [31:0]  gate_capture;
  logic [63:0]  link_capture;
  logic [63:0]  free_capture;
  logic [63:0]  desc_capture;
  logic [31:0]  count_capture;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_side_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (side_rst_n)
  );

  ingress_write u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_bytes         (in_bytes),
    .in_stream        (in_stream),
    .in_dest          (in_dest),
    .in_tc            (in_tc),
    .sweep_busy       (sweep_busy),
    .ingress_hold     (ingress_hold),
    .alloc_valid      (alloc_valid),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .link_wr_en       (link_wr_en),
    .link_wr_cell     (link_wr_cell),
    .link_wr_next     (link_wr_next),
    .cell_refused     (cell_refused),
    .frame_start      (frame_start),
    .frame_stream     (frame_stream),
    .frame_dest       (frame_dest),
    .frame_tc         (frame_tc),
    .frame_end        (frame_end),
    .frame_length     (frame_length),
    .frame_first_cell (frame_first_cell),
    .frame_last_cell  (frame_last_cell),
    .frame_cells      (frame_cells),
    .frame_nocell     (frame_nocell),
    .frame_oversize   (frame_oversize),
    .frame_size_drop  (frame_size_drop),
    .slot_phase       (slot_phase),
    .read_enable      (read_enable),
    .read_word        (read_word),
    .bank_rdata       (bank_rdata),
    .bist_bank        (bist_bank),
    .bist_write       (macro_write),
    .bist_read        (macro_read),
    .bist_addr        (macro_addr),
    .bist_wdata       (macro_wdata)
  );

  stream_filter #(
    .QUEUES_PER_PORT (QUEUES_PER_PORT)
  ) u_filter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .frame_start      (frame_start),
    .frame_stream     (frame_stream),
    .frame_dest       (frame_dest),
    .frame_tc         (frame_tc),
    .frame_end        (frame_end),
    .frame_length     (frame_length),
    .frame_first_cell (frame_first_cell),
    .frame_last_cell  (frame_last_cell),
    .frame_cells      (frame_cells),
    .frame_nocell     (frame_nocell),
    .frame_oversize   (frame_oversize),
    .frame_size_drop  (frame_size_drop),
    .sweep_busy       (sweep_busy),
    .tod_now          (tod_now),
    .queue_room       (queue_room),
    .port_cells       (port_cells),
    .cell_limit       (cell_limit),
    .class_map        (class_map),
    .adm_valid        (adm_valid),
    .adm_mask         (adm_mask),
    .adm_class        (adm_class),
    .adm_queue        (adm_queue),
    .adm_cell         (adm_cell),
    .adm_length       (adm_length),
    .adm_ncells       (adm_ncells),
    .drop_valid       (drop_valid),
    .drop_cell        (drop_cell),
    .drop_last        (drop_last),
    .count_size       (count_size),
    .count_meter      (count_meter),
    .count_queue_full (count_queue_full),
    .count_port_limit (count_port_limit),
    .stbl_req         (stbl_req),
    .stbl_ack         (stbl_ack),
    .stbl_write       (stbl_write),
    .stbl_addr        (stbl_addr),
    .stbl_wdata       (stbl_wdata),
    .stbl_rdata       (stbl_rdata),
    .bist_stream      (bist_stream),
    .bist_write       (macro_write),
    .bist_read        (macro_read),
    .bist_addr        (macro_addr),
    .bist_wdata       (macro_wdata),
    .stream_capture   (stream_capture)
  );

  queue_engine #(
    .QUEUES_PER_PORT (QUEUES_PER_PORT)
  ) u_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .alloc_valid      (alloc_valid),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .link_wr_en       (link_wr_en),
    .link_wr_cell     (link_wr_cell),
    .link_wr_next     (link_wr_next),
    .adm_valid        (adm_valid),
    .adm_mask         (adm_mask),
    .adm_class        (adm_class),
    .adm_queue        (adm_queue),
    .adm_cell         (adm_cell),
    .adm_length       (adm_length),
    .adm_ncells       (adm_ncells),
    .drop_valid       (drop_valid),
    .drop_cell        (drop_cell),
    .drop_last        (drop_last),
    .queue_room       (queue_room),
    .port_cells       (port_cells),
    .ingress_hold     (ingress_hold),
    .queue_ready      (queue_ready),
    .queue_class      (queue_class),
    .port_settling    (port_settling),
    .copy_hold        (copy_hold),
    .deq_valid        (deq_valid),
    .deq_queue        (deq_queue),
    .deq_cell         (deq_cell),
    .deq_length       (deq_length),
    .deq_class        (deq_class),
    .link_rd_valid    (link_rd_valid),
    .link_rd_cell     (link_rd_cell),
    .link_rd_next     (link_rd_next),
    .guard_start      (guard_start),
    .port_speed       (port_speed),
    .copy_done_valid  (copy_done_valid),
    .copy_done_port   (copy_done_port),
    .copy_done_cell   (copy_done_cell),
    .copy_done_ncells (copy_done_ncells),
    .copy_done_last   (copy_done_last),
    .gate_upd_valid   (gate_upd_valid),
    .gate_upd_port    (gate_upd_port),
    .gate_upd_class   (gate_upd_class),
    .gate_upd_state   (gate_upd_state),
    .gate_upd_end     (gate_upd_end),
    .free_count       (free_count),
    .bist_link        (bist_link),
    .bist_free        (bist_free),
    .bist_desc        (bist_desc),
    .bist_count       (bist_count),
    .bist_write       (macro_write),
    .bist_read        (macro_read),
    .bist_addr        (macro_addr),
    .bist_wdata       (macro_wdata),
    .link_capture     (link_capture),
    .free_capture     (free_capture),
    .desc_capture     (desc_capture),
    .count_capture    (count_capture)
  );

  gate_control u_gate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .tod_ns         (tod_ns),
    .tod_now        (tod_now),
    .gate_enable    (gate_enable),
    .gate_base      (gate_base),
    .gate_cycle     (gate_cycle),
    .gate_last      (gate_last),
    .gtbl_req       (gtbl_req),
    .gtbl_write     (gtbl_write),
    .gtbl_addr      (gtbl_addr),
    .gtbl_wdata     (gtbl_wdata),
    .gtbl_ack       (gtbl_ack),
    .gtbl_rdata     (gtbl_rdata),
    .gate_upd_valid (gate_upd_valid),
    .gate_upd_port  (gate_upd_port),
    .gate_upd_class (gate_upd_class),
    .gate_upd_state (gate_upd_state),
    .gate_upd_end   (gate_upd_end),
    .gate_pending   (gate_pending),
    .bist_gate      (bist_gate),
    .bist_write     (macro_write),
    .bist_read      (macro_read),
    .bist_addr      (macro_addr[7:0]),
    .bist_wdata     (macro_wdata[31:0]),
    .gate_capture   (gate_capture)
  );

  egress_pick #(
    .QUEUES_PER_PORT (QUEUES_PER_PORT)
  ) u_pick (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .credit_return (credit_return),
    .tod_now       (tod_now),
    .guard_margin  (guard_margin),
    .port_speed    (port_speed),
    .queue_ready   (queue_ready),
    .queue_class   (queue_class),
    .port_settling (port_settling),
    .gate_pending  (gate_pending),
    .copy_hold     (copy_hold),
    .deq_valid     (deq_valid),
    .deq_queue     (deq_queue),
    .deq_cell      (deq_cell),
    .deq_length    (deq_length),
    .deq_class     (deq_class),
    .link_rd_valid (link_rd_valid),
    .link_rd_cell  (link_rd_cell),
    .link_rd_next  (link_rd_next),
    .guard_start   (guard_start),
    .grant_ready   (grant_ready),
    .grant_valid   (grant_valid),
    .grant_port    (grant_port),
    .grant_cell    (grant_cell),
    .grant_beats   (grant_beats),
    .grant_sop     (grant_sop),
    .grant_eop     (grant_eop),
    .grant_bytes   (grant_bytes),
    .grant_first   (grant_first),
    .grant_ncells  (grant_ncells)
  );

  egress_read u_read (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .grant_ready      (grant_ready),
    .grant_valid      (grant_valid),
    .grant_port       (grant_port),
    .grant_cell       (grant_cell),
    .grant_beats      (grant_beats),
    .grant_sop        (grant_sop),
    .grant_eop        (grant_eop),
    .grant_bytes      (grant_bytes),
    .grant_first      (grant_first),
    .grant_ncells     (grant_ncells),
    .slot_phase       (slot_phase),
    .read_enable      (read_enable),
    .read_word        (read_word),
    .bank_rdata       (bank_rdata),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_port         (out_port),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_bytes        (out_bytes),
    .copy_done_valid  (copy_done_valid),
    .copy_done_port   (copy_done_port),
    .copy_done_cell   (copy_done_cell),
    .copy_done_ncells (copy_done_ncells),
    .copy_done_last   (copy_done_last),
    .bank_capture     (bank_capture)
  );

  register_port u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n      (side_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  register_file #(
    .QUEUES_PER_PORT (QUEUES_PER_PORT)
  ) u_regfile (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .gate_enable      (gate_enable),
    .gate_base        (gate_base),
    .gate_cycle       (gate_cycle),
    .gate_last        (gate_last),
    .port_speed       (port_speed),
    .cell_limit       (cell_limit),
    .class_map        (class_map),
    .guard_margin     (guard_margin),
    .free_count       (free_count),
    .port_cells       (port_cells),
    .sweep_busy       (sweep_busy),
    .count_size       (count_size),
    .count_meter      (count_meter),
    .cell_refused     (cell_refused),
    .count_queue_full (count_queue_full),
    .count_port_limit (count_port_limit),
    .stbl_req         (stbl_req),
    .stbl_ack         (stbl_ack),
    .stbl_write       (stbl_write),
    .stbl_addr        (stbl_addr),
    .stbl_wdata       (stbl_wdata),
    .stbl_rdata       (stbl_rdata),
    .gtbl_req         (gtbl_req),
    .gtbl_ack         (gtbl_ack),
    .gtbl_write       (gtbl_write),
    .gtbl_addr        (gtbl_addr),
    .gtbl_wdata       (gtbl_wdata),
    .gtbl_rdata       (gtbl_rdata)
  );

  bist_access u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_enable    (bist_enable),
    .bist_select    (bist_select),
    .bist_port_b    (bist_port_b),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_rdata     (bist_rdata),
    .bist_bank      (bist_bank),
    .bist_stream    (bist_stream),
    .bist_gate      (bist_gate),
    .bist_link      (bist_link),
    .bist_free      (bist_free),
    .bist_desc      (bist_desc),
    .bist_count     (bist_count),
    .macro_write    (macro_write),
    .macro_read     (macro_read),
    .macro_addr     (macro_addr),
    .macro_wdata    (macro_wdata),
    .bank_capture   (bank_capture),
    .stream_capture (stream_capture),
    .gate_capture   (gate_capture),
    .link_capture   (link_capture),
    .free_capture   (free_capture),
    .desc_capture   (desc_capture),
    .count_capture  (count_capture)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
