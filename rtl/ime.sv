// =============================================================================
// ime.sv: inline memory encryption engine top level
// =============================================================================

module ime #(
  parameter int ROUND_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // North request
  input  logic         n_req_valid,
  output logic         n_req_ready,
  input  logic [39:0]  n_req_addr,
  input  logic         n_req_write,
  input  logic [2:0]   n_req_region,
  input  logic [7:0]   n_req_id,

  // North write data
  input  logic         n_wdata_valid,
  output logic         n_wdata_ready,
  input  logic [127:0] n_wdata,

  // North read data
  output logic         n_rdata_valid,
  input  logic         n_rdata_ready,
  output logic [127:0] n_rdata,

  // South request
  output logic         s_req_valid,
  input  logic         s_req_ready,
  output logic [39:0]  s_req_addr,
  output logic         s_req_write,
  output logic [2:0]   s_req_region,
  output logic [7:0]   s_req_id,

  // South write data
  output logic         s_wdata_valid,
  input  logic         s_wdata_ready,
  output logic [127:0] s_wdata,

  // South read data
  input  logic         s_rdata_valid,
  output logic         s_rdata_ready,
  input  logic [127:0] s_rdata,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // ===========================================================================
  // Resets and test control
  // ===========================================================================

  logic core_reset;
  logic core_reset_async;
  logic apb_reset;
  logic apb_reset_async;
  logic bridge_reset;
  logic bridge_reset_async;
  logic key_clear;
  logic scan_enable;
  logic clear_start;
  logic unused_clear_done;
  logic zero_fill_done;

  // The synchronizer outputs rise at any point of a cycle and reach their loads
  // at different times. Every flop therefore decides from a clocked copy that
  // asserts at an edge of its own clock, and the asynchronous outputs drive
  // only these copies and the port gates.
  ime_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out  (core_reset_async)
  );

  ime_sync u_core_reset_clocked (
    .clk   (clk),
    .reset (1'b0),
    .d     (core_reset_async),
    .q     (core_reset)
  );

  // Copies of the core reset for the port gates keep the fanout of each small
  // at the edges. They release two edges before core_reset, while every gated
  // ready and valid is still a flop held at 0 by core_reset.
  logic north_reset;
  logic south_reset;
  logic n_req_valid_gated;
  logic n_wdata_valid_gated;
  logic n_rdata_ready_gated;
  logic s_req_ready_gated;
  logic s_wdata_ready_gated;
  logic s_rdata_valid_gated;

  ime_reset_sync u_north_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out  (north_reset)
  );

  ime_reset_sync u_south_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out  (south_reset)
  );

  // APB reset, one clocked copy in each half of the bridge
  ime_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_out  (apb_reset_async)
  );

  ime_sync u_apb_reset_clocked (
    .clk   (pclk),
    .reset (1'b0),
    .d     (apb_reset_async),
    .q     (apb_reset)
  );

  ime_reset_sync u_bridge_reset_sync (
    .clk        (clk),
    .reset_in_n (presetn),
    .reset_out  (bridge_reset_async)
  );

  ime_sync u_bridge_reset_clocked (
    .clk   (clk),
    .reset (1'b0),
    .d     (bridge_reset_async),
    .q     (bridge_reset)
  );

  ime_test_ctrl u_test_ctrl (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .key_clear      (key_clear),
    .clear_start    (clear_start),
    .zero_fill_done (zero_fill_done),
    .clear_done     (unused_clear_done),
    .scan_enable    (scan_enable)
  );

  // The flow stitches the chains and gates their ends with test_mode
  logic [23:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ===========================================================================
  // Registers and APB crossing
  // ===========================================================================

  logic         reg_request;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         reg_ack;
  logic         bridge_pready;
  logic         bridge_pslverr;

  logic         enable;
  logic [767:0] key_flat;
  logic [383:0] nonce_flat;
  logic [223:0] region_base;
  logic [223:0] region_limit;
  logic [23:0]  region_slot;
  logic [7:0]   region_en;
  logic         bist_select;
  logic         rotate_start;
  logic [2:0]   rotate_slot;
  logic         rotate_done;
  logic         key_swap;
  logic         walker_busy;
  logic         idle;
  logic         bist_start;
  logic         bist_done;
  logic [31:0]  bist_cycles;
  logic [43:0]  bist_fail;
  logic [351:0] bist_fail_addr;

  ime_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .apb_reset    (apb_reset),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (bridge_pready),
    .apb_pslverr  (bridge_pslverr),
    .clk          (clk),
    .bridge_reset (bridge_reset),
    .core_reset   (core_reset),
    .reg_request  (reg_request),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .reg_ack      (reg_ack)
  );

  ime_regs u_regs (
    .clk            (clk),
    .core_reset     (core_reset),
    .key_clear      (key_clear),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_ack        (reg_ack),
    .enable         (enable),
    .key_flat       (key_flat),
    .nonce_flat     (nonce_flat),
    .region_base    (region_base),
    .region_limit   (region_limit),
    .region_slot    (region_slot),
    .region_en      (region_en),
    .bist_select    (bist_select),
    .rotate_start   (rotate_start),
    .rotate_slot    (rotate_slot),
    .rotate_done    (rotate_done),
    .key_swap       (key_swap),
    .walker_busy    (walker_busy),
    .idle           (idle),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_cycles    (bist_cycles),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  logic         bist_mode;
  logic         bist_clear;
  logic [31:0]  bist_pad_ce;
  logic         bist_pad_we;
  logic [7:0]   bist_pad_addr;
  logic [31:0]  bist_pad_compare;
  logic         bist_pad_data;
  logic [7:0]   bist_tag_ce;
  logic         bist_tag_we;
  logic [7:0]   bist_tag_addr;
  logic [7:0]   bist_tag_compare;
  logic         bist_tag_data;
  logic         bist_buf_wen;
  logic         bist_buf_ren;
  logic [6:0]   bist_buf_addr;
  logic         bist_buf_compare;
  logic         bist_buf_data;

  ime_mbist u_mbist (
    .clk              (clk),
    .core_reset       (core_reset),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_cycles      (bist_cycles),
    .zero_fill_start  (clear_start),
    .zero_fill_done   (zero_fill_done),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_pad_ce      (bist_pad_ce),
    .bist_pad_we      (bist_pad_we),
    .bist_pad_addr    (bist_pad_addr),
    .bist_pad_compare (bist_pad_compare),
    .bist_pad_data    (bist_pad_data),
    .bist_tag_ce      (bist_tag_ce),
    .bist_tag_we      (bist_tag_we),
    .bist_tag_addr    (bist_tag_addr),
    .bist_tag_compare (bist_tag_compare),
    .bist_tag_data    (bist_tag_data),
    .bist_buf_wen     (bist_buf_wen),
    .bist_buf_ren     (bist_buf_ren),
    .bist_buf_addr    (bist_buf_addr),
    .bist_buf_compare (bist_buf_compare),
    .bist_buf_data    (bist_buf_data)
  );

  // ===========================================================================
  // Core control
  // ===========================================================================

  logic       req_open;
  logic       wdata_open;
  logic       wdata_drain;
  logic       rdata_open;
  logic       lookup_hold;
  logic       rotate_active;
  logic       slot_quiet;
  logic       no_data_ahead;
  logic       walk_start;
  logic       walk_rotate;
  logic [2:0] walk_slot;
  logic       walk_busy;
  logic       walk_done;
  logic       requests_empty;
  logic       lookup_idle;
  logic       miss_empty;
  logic       pad_gen_busy;
  logic       south_empty;
  logic       write_empty;
  logic       read_idle;

  ime_core_ctrl u_core_ctrl (
    .clk            (clk),
    .core_reset     (core_reset),
    .rotate_start   (rotate_start),
    .rotate_slot    (rotate_slot),
    .rotate_done    (rotate_done),
    .key_swap       (key_swap),
    .bist_select    (bist_select),
    .bist_start     (bist_start),
    .walker_busy    (walker_busy),
    .idle           (idle),
    .walk_start     (walk_start),
    .walk_rotate    (walk_rotate),
    .walk_slot      (walk_slot),
    .walk_done      (walk_done),
    .req_open       (req_open),
    .wdata_open     (wdata_open),
    .wdata_drain    (wdata_drain),
    .rdata_open     (rdata_open),
    .lookup_hold    (lookup_hold),
    .rotate_active  (rotate_active),
    .slot_quiet     (slot_quiet),
    .no_data_ahead  (no_data_ahead),
    .requests_empty (requests_empty),
    .lookup_idle    (lookup_idle),
    .miss_empty     (miss_empty),
    .pad_gen_busy   (pad_gen_busy),
    .south_empty    (south_empty),
    .write_empty    (write_empty),
    .read_idle      (read_idle)
  );

  // ===========================================================================
  // Request registers and lookup
  // ===========================================================================

  logic        req_ready;
  logic        write_accepted;
  logic        issue_valid;
  logic [33:0] issue_line;
  logic        issue_write;
  logic [2:0]  issue_region;
  logic [7:0]  issue_id;
  logic        issue_take;
  logic        commit;
  logic        replay;
  logic        replay_keep;
  logic [5:0]  unused_addr_bits;

  // Line addresses only, so bits 5:0 are ignored
  assign unused_addr_bits = n_req_addr[5:0];

  logic        tag_write_soon;

  ime_req_in u_req_in (
    .clk            (clk),
    .core_reset     (core_reset),
    .n_req_valid    (n_req_valid_gated),
    .n_req_ready    (req_ready),
    .n_req_line     (n_req_addr[39:6]),
    .n_req_write    (n_req_write),
    .n_req_region   (n_req_region),
    .n_req_id       (n_req_id),
    .accept_enable  (req_open),
    .tag_write_soon (tag_write_soon),
    .write_accepted (write_accepted),
    .issue_valid    (issue_valid),
    .issue_line     (issue_line),
    .issue_write    (issue_write),
    .issue_region   (issue_region),
    .issue_id       (issue_id),
    .issue_take     (issue_take),
    .commit         (commit),
    .replay         (replay),
    .replay_keep    (replay_keep),
    .empty          (requests_empty)
  );

  logic         tag_read;
  logic [8:0]   tag_read_set;
  logic [127:0] tag_rdata;
  logic         victim_write;
  logic         victim_scheduled;
  logic [8:0]   victim_set;
  logic [1:0]   victim_way;

  logic [7:0]   entry_valid;
  logic [271:0] entry_line;
  logic [23:0]  entry_slot;
  logic [15:0]  entry_way;
  logic         miss_full;
  logic [2:0]   miss_free_entry;
  logic         alloc_valid;
  logic [2:0]   alloc_entry;
  logic [33:0]  alloc_line;
  logic [2:0]   alloc_slot;
  logic [1:0]   alloc_way;

  logic         fill_announce;
  logic         fill_scheduled;
  logic         fill_tag_write;
  logic [8:0]   fill_tag_set;
  logic [1:0]   fill_tag_way;
  logic [31:0]  fill_tag_data;
  logic         fill_done;
  logic [2:0]   fill_done_entry;
  logic [8:0]   fill_done_set;
  logic [1:0]   fill_done_way;

  logic [8:0]   pin_set;
  logic [3:0]   write_pins;
  logic         south_room;
  logic         job_valid;
  logic [33:0]  job_line;
  logic         job_write;
  logic [2:0]   job_region;
  logic [7:0]   job_id;
  logic         job_bypass;
  logic [1:0]   job_way;
  logic [2:0]   job_entry;
  logic         job_resident;
  logic         job_fast;
  logic [1:0]   job_hit_way;
  logic         rd_line_done;
  logic         write_line_done;

  ime_lookup u_lookup (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_enable     (scan_enable),
    .lookup_hold     (lookup_hold),
    .rotate_active   (rotate_active),
    .rotate_slot     (walk_slot),
    .slot_quiet      (slot_quiet),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_write     (issue_write),
    .issue_region    (issue_region),
    .issue_id        (issue_id),
    .issue_take      (issue_take),
    .commit          (commit),
    .replay          (replay),
    .replay_keep     (replay_keep),
    .tag_read        (tag_read),
    .tag_read_set    (tag_read_set),
    .tag_rdata       (tag_rdata),
    .tag_busy        (walk_busy),
    .victim_write    (victim_write),
    .victim_scheduled (victim_scheduled),
    .victim_set      (victim_set),
    .victim_way      (victim_way),
    .enable          (enable),
    .region_base     (region_base),
    .region_limit    (region_limit),
    .region_slot     (region_slot),
    .region_en       (region_en),
    .entry_valid     (entry_valid),
    .entry_line      (entry_line),
    .entry_slot      (entry_slot),
    .entry_way       (entry_way),
    .miss_full       (miss_full),
    .miss_free_entry (miss_free_entry),
    .fill_tag_write  (fill_tag_write),
    .fill_done       (fill_done),
    .fill_done_entry (fill_done_entry),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .alloc_line      (alloc_line),
    .alloc_slot      (alloc_slot),
    .alloc_way       (alloc_way),
    .pin_set         (pin_set),
    .write_pins      (write_pins),
    .south_room      (south_room),
    .job_valid       (job_valid),
    .job_line        (job_line),
    .job_write       (job_write),
    .job_region      (job_region),
    .job_id          (job_id),
    .job_bypass      (job_bypass),
    .job_way         (job_way),
    .job_entry       (job_entry),
    .job_resident    (job_resident),
    .job_fast        (job_fast),
    .job_hit_way     (job_hit_way),
    .rd_line_done    (rd_line_done),
    .write_line_done (write_line_done),
    .idle            (lookup_idle)
  );

  // A victim or fill tag write is announced two cycles ahead
  assign tag_write_soon = alloc_valid | fill_announce;

  ime_tag_store u_tag_store (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_enable      (scan_enable),
    .tag_read         (tag_read),
    .tag_read_set     (tag_read_set),
    .tag_rdata        (tag_rdata),
    .victim_write     (victim_write),
    .victim_scheduled (victim_scheduled),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .fill_tag_write   (fill_tag_write),
    .fill_scheduled   (fill_scheduled),
    .tag_write_soon   (tag_write_soon),
    .fill_tag_set     (fill_tag_set),
    .fill_tag_way     (fill_tag_way),
    .fill_tag_data    (fill_tag_data),
    .walk_start       (walk_start),
    .walk_rotate      (walk_rotate),
    .walk_slot        (walk_slot),
    .walk_busy        (walk_busy),
    .walk_done        (walk_done),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_tag_ce      (bist_tag_ce),
    .bist_tag_we      (bist_tag_we),
    .bist_tag_addr    (bist_tag_addr),
    .bist_tag_compare (bist_tag_compare),
    .bist_tag_data    (bist_tag_data),
    .bist_fail        (bist_fail[39:32]),
    .bist_fail_addr   (bist_fail_addr[319:256])
  );

  // ===========================================================================
  // Miss controller and pad generator
  // ===========================================================================

  logic         job_out_valid;
  logic         job_out_ready;
  logic [127:0] job_key;
  logic [63:0]  job_nonce;
  logic [33:0]  job_out_line;
  logic [2:0]   job_out_entry;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_pad;
  logic [2:0]   fill_entry;
  logic [1:0]   fill_block;

  logic         f_valid;
  logic [8:0]   f_set;
  logic [1:0]   f_way;
  logic [1:0]   f_block;
  logic [127:0] f_pad;
  logic         f_grant;

  ime_miss_ctrl u_miss_ctrl (
    .clk             (clk),
    .core_reset      (core_reset),
    .key_clear       (key_clear),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .alloc_line      (alloc_line),
    .alloc_slot      (alloc_slot),
    .alloc_way       (alloc_way),
    .entry_valid     (entry_valid),
    .entry_line      (entry_line),
    .entry_slot      (entry_slot),
    .entry_way       (entry_way),
    .miss_full       (miss_full),
    .miss_free_entry (miss_free_entry),
    .key_flat        (key_flat),
    .nonce_flat      (nonce_flat),
    .job_valid       (job_out_valid),
    .job_ready       (job_out_ready),
    .job_key         (job_key),
    .job_nonce       (job_nonce),
    .job_line        (job_out_line),
    .job_entry       (job_out_entry),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_pad        (fill_pad),
    .fill_entry      (fill_entry),
    .fill_block      (fill_block),
    .f_valid         (f_valid),
    .f_set           (f_set),
    .f_way           (f_way),
    .f_block         (f_block),
    .f_pad           (f_pad),
    .f_grant         (f_grant),
    .tag_busy        (walk_busy),
    .fill_announce   (fill_announce),
    .fill_scheduled  (fill_scheduled),
    .fill_tag_write  (fill_tag_write),
    .fill_tag_set    (fill_tag_set),
    .fill_tag_way    (fill_tag_way),
    .fill_tag_data   (fill_tag_data),
    .fill_done       (fill_done),
    .fill_done_entry (fill_done_entry),
    .fill_done_set   (fill_done_set),
    .fill_done_way   (fill_done_way),
    .empty           (miss_empty)
  );

  ime_pad_gen #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_pad_gen (
    .clk        (clk),
    .core_reset (core_reset),
    .key_clear  (key_clear),
    .job_valid  (job_out_valid),
    .job_ready  (job_out_ready),
    .job_key    (job_key),
    .job_nonce  (job_nonce),
    .job_line   (job_out_line),
    .job_entry  (job_out_entry),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_pad   (fill_pad),
    .fill_entry (fill_entry),
    .fill_block (fill_block),
    .busy       (pad_gen_busy)
  );

  // ===========================================================================
  // Pad store
  // ===========================================================================

  logic         w_valid;
  logic         w_reserve;
  logic [8:0]   w_set;
  logic [1:0]   w_way;
  logic [1:0]   w_block;
  logic         unused_w_rsp_valid;
  logic [127:0] w_rsp_pad;
  logic         p_valid;
  logic [8:0]   p_set;
  logic [1:0]   p_way;
  logic [1:0]   p_block;
  logic         p_grant;
  logic         p_rsp_valid;
  logic [127:0] p_rsp_pad;

  ime_pad_store u_pad_store (
    .clk              (clk),
    .core_reset       (core_reset),
    .key_clear        (key_clear),
    .scan_enable      (scan_enable),
    .w_valid          (w_valid),
    .w_reserve        (w_reserve),
    .w_set            (w_set),
    .w_way            (w_way),
    .w_block          (w_block),
    .w_rsp_valid      (unused_w_rsp_valid),
    .w_rsp_pad        (w_rsp_pad),
    .f_valid          (f_valid),
    .f_set            (f_set),
    .f_way            (f_way),
    .f_block          (f_block),
    .f_pad            (f_pad),
    .f_grant          (f_grant),
    .p_valid          (p_valid),
    .p_set            (p_set),
    .p_way            (p_way),
    .p_block          (p_block),
    .p_grant          (p_grant),
    .p_rsp_valid      (p_rsp_valid),
    .p_rsp_pad        (p_rsp_pad),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_pad_ce      (bist_pad_ce),
    .bist_pad_we      (bist_pad_we),
    .bist_pad_addr    (bist_pad_addr),
    .bist_pad_compare (bist_pad_compare),
    .bist_pad_data    (bist_pad_data),
    .bist_fail        (bist_fail[31:0]),
    .bist_fail_addr   (bist_fail_addr[255:0])
  );

  // ===========================================================================
  // South requests
  // ===========================================================================

  logic       req_valid_south;
  logic       rd_push;
  logic       rd_push_bypass;
  logic [8:0] rd_push_set;
  logic [1:0] rd_push_way;
  logic       rd_push_resident;
  logic [2:0] rd_push_entry;
  logic       rd_space;

  ime_req_out u_req_out (
    .clk              (clk),
    .core_reset       (core_reset),
    .job_valid        (job_valid),
    .job_line         (job_line),
    .job_write        (job_write),
    .job_region       (job_region),
    .job_id           (job_id),
    .job_bypass       (job_bypass),
    .job_way          (job_way),
    .job_entry        (job_entry),
    .job_resident     (job_resident),
    .fill_done        (fill_done),
    .fill_done_entry  (fill_done_entry),
    .room             (south_room),
    .s_req_valid      (req_valid_south),
    .s_req_ready      (s_req_ready_gated),
    .s_req_addr       (s_req_addr),
    .s_req_write      (s_req_write),
    .s_req_region     (s_req_region),
    .s_req_id         (s_req_id),
    .rd_push          (rd_push),
    .rd_push_bypass   (rd_push_bypass),
    .rd_push_set      (rd_push_set),
    .rd_push_way      (rd_push_way),
    .rd_push_resident (rd_push_resident),
    .rd_push_entry    (rd_push_entry),
    .rd_space         (rd_space),
    .empty            (south_empty)
  );

  // ===========================================================================
  // Write path
  // ===========================================================================

  logic wdata_ready;
  logic wdata_valid_south;

  ime_write_path u_write_path (
    .clk              (clk),
    .core_reset       (core_reset),
    .key_clear        (key_clear),
    .scan_enable      (scan_enable),
    .n_wdata_valid    (n_wdata_valid_gated),
    .n_wdata_ready    (wdata_ready),
    .n_wdata          (n_wdata),
    .wdata_open       (wdata_open),
    .wdata_drain      (wdata_drain),
    .write_accepted   (write_accepted),
    .no_data_ahead    (no_data_ahead),
    .job_valid        (job_valid),
    .job_write        (job_write),
    .job_set          (job_line[8:0]),
    .job_way          (job_way),
    .job_bypass       (job_bypass),
    .job_entry        (job_entry),
    .job_resident     (job_resident),
    .job_fast         (job_fast),
    .job_hit_way      (job_hit_way),
    .fill_done        (fill_done),
    .fill_done_entry  (fill_done_entry),
    .w_valid          (w_valid),
    .w_reserve        (w_reserve),
    .w_set            (w_set),
    .w_way            (w_way),
    .w_block          (w_block),
    .w_rsp_pad        (w_rsp_pad),
    .s_wdata_valid    (wdata_valid_south),
    .s_wdata_ready    (s_wdata_ready_gated),
    .s_wdata          (s_wdata),
    .pin_set          (pin_set),
    .write_pins       (write_pins),
    .write_line_done  (write_line_done),
    .empty            (write_empty),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_buf_wen     (bist_buf_wen),
    .bist_buf_ren     (bist_buf_ren),
    .bist_buf_addr    (bist_buf_addr),
    .bist_buf_compare (bist_buf_compare),
    .bist_buf_data    (bist_buf_data),
    .bist_fail        (bist_fail[41:40]),
    .bist_fail_addr   (bist_fail_addr[335:320])
  );

  // ===========================================================================
  // Read path
  // ===========================================================================

  logic       rdata_valid_north;
  logic       rdata_ready_south;
  logic       unused_line_done_bypass;
  logic [8:0] unused_line_done_set;
  logic [1:0] unused_line_done_way;

  ime_read_path u_read_path (
    .clk                 (clk),
    .core_reset          (core_reset),
    .key_clear           (key_clear),
    .scan_enable         (scan_enable),
    .n_rdata_valid       (rdata_valid_north),
    .n_rdata_ready       (n_rdata_ready_gated),
    .n_rdata             (n_rdata),
    .s_rdata_valid       (s_rdata_valid_gated),
    .s_rdata_ready       (rdata_ready_south),
    .s_rdata             (s_rdata),
    .rd_push             (rd_push),
    .rd_push_bypass      (rd_push_bypass),
    .rd_push_set         (rd_push_set),
    .rd_push_way         (rd_push_way),
    .rd_push_resident    (rd_push_resident),
    .rd_push_entry       (rd_push_entry),
    .rd_space            (rd_space),
    .fill_done           (fill_done),
    .fill_done_entry     (fill_done_entry),
    .fill_done_set       (fill_done_set),
    .fill_done_way       (fill_done_way),
    .p_valid             (p_valid),
    .p_set               (p_set),
    .p_way               (p_way),
    .p_block             (p_block),
    .p_grant             (p_grant),
    .p_rsp_valid         (p_rsp_valid),
    .p_rsp_pad           (p_rsp_pad),
    .rd_line_done        (rd_line_done),
    .rd_line_done_set    (unused_line_done_set),
    .rd_line_done_way    (unused_line_done_way),
    .rd_line_done_bypass (unused_line_done_bypass),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .bist_buf_wen        (bist_buf_wen),
    .bist_buf_ren        (bist_buf_ren),
    .bist_buf_addr       (bist_buf_addr),
    .bist_buf_compare    (bist_buf_compare),
    .bist_buf_data       (bist_buf_data),
    .bist_fail           (bist_fail[43:42]),
    .bist_fail_addr      (bist_fail_addr[351:336]),
    .idle                (read_idle)
  );

  // ===========================================================================
  // Port gating
  // ===========================================================================

  // These gates take the asynchronous reset outputs, so every handshake stops
  // in the cycle in which the reset arrives, before the clocked copies clear
  // the logic behind the port.
  assign n_req_ready   = req_ready & ~north_reset;
  assign n_wdata_ready = wdata_ready & ~north_reset;
  assign n_rdata_valid = rdata_valid_north & ~north_reset;
  assign s_req_valid   = req_valid_south & ~south_reset;
  assign s_wdata_valid = wdata_valid_south & ~south_reset;
  assign s_rdata_ready = rdata_ready_south & rdata_open & ~south_reset;

  assign apb_pready    = bridge_pready & ~apb_reset_async;
  assign apb_pslverr   = bridge_pslverr & ~apb_reset_async;

  // The logic sees the incoming half of each handshake through the same gate,
  // so it takes no transfer that the port refused in the cycles before the
  // clocked core reset lands. A transfer cut at that edge leaves state that
  // core_reset clears within three edges.
  assign n_req_valid_gated   = n_req_valid & ~north_reset;
  assign n_wdata_valid_gated = n_wdata_valid & ~north_reset;
  assign n_rdata_ready_gated = n_rdata_ready & ~north_reset;
  assign s_req_ready_gated   = s_req_ready & ~south_reset;
  assign s_wdata_ready_gated = s_wdata_ready & ~south_reset;
  assign s_rdata_valid_gated = s_rdata_valid & rdata_open & ~south_reset;

endmodule
