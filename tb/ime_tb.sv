// =============================================================================
// ime_tb.sv: self-checking top-level testbench of the IME block
// =============================================================================

`timescale 1ns / 1ps

module ime_tb;
  import ime_tb_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real PCLK_HALF_NS      = 5.0;
  localparam real PCLK_PHASE_NS     = 3.37;
  localparam real RESET_MIN_NS      = 40.0;
  localparam real SHIFT_HALF_NS     = 5.0;
  localparam int  WALKER_CYCLES     = 256;
  localparam int  PORTS_OPEN_CYCLES = 270;
  localparam int  APB_WAIT_PCLK     = 8;
  localparam int  CLEAR_CYCLES      = 2200;
  localparam int  SHIFT_CYCLES      = 600;
  localparam int  CHAINS            = 24;
  localparam int  BIST_CYCLE_LIMIT  = 40000;
  localparam int  MACROS            = 44;
  localparam int  WRITE_HIT_LIMIT   = 6;
  localparam int  READ_HIT_LIMIT    = 3;
  localparam real HIT_BYTES         = 16.0;
  localparam real MISS_PAD_RATE     = 0.2;

  localparam bit [11:0] CTRL        = 12'h000;
  localparam bit [11:0] STATUS      = 12'h004;
  localparam bit [11:0] ROTATE      = 12'h008;
  localparam bit [11:0] BIST_CTRL   = 12'h010;
  localparam bit [11:0] BIST_CYCLES = 12'h014;
  localparam bit [11:0] STAGE_KEY   = 12'h040;
  localparam bit [11:0] STAGE_NONCE = 12'h050;
  localparam bit [11:0] REGION      = 12'h100;
  localparam bit [11:0] BIST_RESULT = 12'h200;

  localparam int STATUS_READY       = 0;
  localparam int STATUS_ROTATE_BUSY = 1;
  localparam int STATUS_BIST_BUSY   = 2;
  localparam int STATUS_BIST_DONE   = 3;
  localparam int STATUS_BIST_FAIL   = 4;
  localparam int STATUS_IDLE        = 5;

  localparam int APB_OKAY    = 0;
  localparam int APB_SLVERR  = 1;
  localparam int APB_ABORTED = 2;

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================

  real  period_ns   = 0.694;
  real  clk_half_ns = 0.347;
  logic clk         = 1'b0;
  logic pclk        = 1'b0;
  logic rst_n       = 1'b1;
  logic presetn     = 1'b1;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [23:0]  scan_in   = '0;
  logic [23:0]  scan_out;

  logic         n_req_valid   = 1'b0;
  logic         n_req_ready;
  logic [39:0]  n_req_addr    = '0;
  logic         n_req_write   = 1'b0;
  logic [2:0]   n_req_region  = '0;
  logic [7:0]   n_req_id      = '0;
  logic         n_wdata_valid = 1'b0;
  logic         n_wdata_ready;
  logic [127:0] n_wdata       = '0;
  logic         n_rdata_valid;
  logic         n_rdata_ready = 1'b0;
  logic [127:0] n_rdata;

  logic         s_req_valid;
  logic         s_req_ready   = 1'b0;
  logic [39:0]  s_req_addr;
  logic         s_req_write;
  logic [2:0]   s_req_region;
  logic [7:0]   s_req_id;
  logic         s_wdata_valid;
  logic         s_wdata_ready = 1'b0;
  logic [127:0] s_wdata;
  logic         s_rdata_valid = 1'b0;
  logic         s_rdata_ready;
  logic [127:0] s_rdata       = '0;

  ime dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .n_req_valid   (n_req_valid),
    .n_req_ready   (n_req_ready),
    .n_req_addr    (n_req_addr),
    .n_req_write   (n_req_write),
    .n_req_region  (n_req_region),
    .n_req_id      (n_req_id),
    .n_wdata_valid (n_wdata_valid),
    .n_wdata_ready (n_wdata_ready),
    .n_wdata       (n_wdata),
    .n_rdata_valid (n_rdata_valid),
    .n_rdata_ready (n_rdata_ready),
    .n_rdata       (n_rdata),
    .s_req_valid   (s_req_valid),
    .s_req_ready   (s_req_ready),
    .s_req_addr    (s_req_addr),
    .s_req_write   (s_req_write),
    .s_req_region  (s_req_region),
    .s_req_id      (s_req_id),
    .s_wdata_valid (s_wdata_valid),
    .s_wdata_ready (s_wdata_ready),
    .s_wdata       (s_wdata),
    .s_rdata_valid (s_rdata_valid),
    .s_rdata_ready (s_rdata_ready),
    .s_rdata       (s_rdata)
  );

  // The clk period comes from +period_ns and changes only for scan shift
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // pclk runs at an odd phase to clk, so the crossings see every alignment
  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_HALF_NS);
      pclk = ~pclk;
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef struct packed {
    bit [39:0] addr;
    bit        write;
    bit [2:0]  region;
    bit [7:0]  id;
  } request_t;

  typedef struct packed {
    bit [39:0] addr;
    bit [31:0] seq;
    bit [31:0] v_lo;
    bit [63:0] accept_cycle;
    bit        measure;
    bit        bounded;
    bit        probe;
    bit        resident;
    bit        clear_start;
    bit        hit_expected;
  } record_t;

  string       test_name = "workload";
  int unsigned seed      = 1;
  int unsigned rng_state = 32'h1234_5678;
  longint      cycle     = 0;
  longint      cycle_limit = 60000;
  int          error_count = 0;
  int          checks [string];

  // Fabric and controller behaviour
  int  req_valid_pct   = 100;
  int  wdata_valid_pct = 100;
  int  nrd_ready_pct   = 100;
  int  sreq_ready_pct  = 100;
  bit  sreq_hold       = 1'b0;
  int  swd_ready_pct   = 100;
  bit  swd_hold        = 1'b0;
  bit  nrd_hold        = 1'b0;
  int  srd_valid_pct   = 100;
  int  dram_lat_min    = 8;
  int  dram_lat_max    = 8;
  bit  req_hold        = 1'b0;
  int  wdata_allow     = -1;
  int  stall_position  = -1;
  int  stall_length    = 0;
  int  stall_left      = 0;
  int  stall_line_done = -1;
  bit  measure_on      = 1'b0;
  bit  measure_reads   = 1'b1;
  bit  measure_writes  = 1'b1;
  bit  checking_on     = 1'b1;
  bit  traffic_stop    = 1'b0;
  bit  traffic_done    = 1'b1;

  // North fabric queues
  request_t    fab_req_q   [$];
  bit [127:0]  fab_wdata_q [$];
  bit          nreq_real   = 1'b0;
  bit          nwd_real    = 1'b0;

  // Scoreboard queues
  request_t    exp_sreq_q  [$];
  record_t     wr_q        [$];
  record_t     rd_q        [$];
  bit [127:0]  nw_beats    [$];
  bit [127:0]  srd_data    [$];
  longint      srd_cycle   [$];
  int          sw_beat     = 0;
  int          nr_beat     = 0;
  int          sw_cand     [$];
  int          nr_cand     [$];
  int unsigned next_seq    = 0;
  int unsigned floor_seq   [$];
  int          floor_ver   [$];
  int          south_owed  = 0;
  int          south_requests = 0;
  longint      north_valid_cycles = 0;

  // Controller model
  bit [511:0]  dram        [bit [33:0]];
  request_t    dram_req_q  [$];
  bit [127:0]  dram_wbeats [$];
  bit [127:0]  ret_data    [$];
  longint      ret_due     [$];
  longint      last_due    = 0;
  bit          srd_real    = 1'b0;

  // Register model: version v applies from some time in [ver_start, ver_end]
  ime_tb_config cfg_now;
  ime_tb_config ver_cfg       [$];
  longint       ver_start     [$];
  longint       ver_end       [$];
  bit           ver_cancelled [$];
  bit [127:0]   stage_key     = '0;
  bit [63:0]    stage_nonce   = '0;
  int           core_resets   = 0;

  // Reset checks
  longint      release_cycle   = 0;
  bit          post_reset      = 1'b0;
  bit          accepted_since  = 1'b0;
  bit          req_open_seen   = 1'b0;

  // Figures
  int          wr_lat_max = -1;
  int          rd_lat_max = -1;
  int          wr_lat_count = 0;
  int          rd_lat_count = 0;
  int          wr_bound_max = -1;
  int          rd_bound_max = -1;
  bit          tp_on = 1'b0;
  bit          miss_tp_on = 1'b0;
  longint      sw_stamps [$];
  longint      nr_stamps [$];
  longint      miss_stamps [$];

  // Writes of the same-set pairs in the latency run
  bit          same_set_writes [bit [39:0]];
  int          same_set_latency = -1;
  longint      same_set_gap     = 0;
  longint      last_accept      = 0;

  // Hits behind misses in the latency run
  bit          probe_on        = 1'b0;
  bit          probe_hits [bit [39:0]];
  longint      probe_origin    = -1;
  longint      probe_miss_gap  = 0;
  int          probe_write_latency = -1;
  bit          probe_write_judged  = 1'b0;
  longint      probe_write_gap     = 0;
  int          probe_read_latency  = -1;
  bit          probe_read_judged   = 1'b0;
  longint      probe_read_gap      = 0;
  longint      miss_pads_cycle     = 0;
  int          late_return [bit [39:0]];
  longint      rd_south_q [$];
  bit          nr_judged           = 1'b0;
  bit [127:0]  probe_sw_beats [$];
  longint      probe_sw_cycles [$];

  // Sets and accept distances of the counterexample tests in the ordering run
  bit          set_touched [int];
  int          set_cursor       = 0;
  bit          expect_hit [bit [39:0]];
  bit          pair_tracking    = 1'b0;
  int unsigned pair_second_seq  = 0;
  longint      pair_origin      = 0;
  bit          distance_reached [int];
  bit          distance_refused [int];

  // Residency probes of the eviction tests
  int          last_write_latency = -1;
  bit          last_write_clear   = 1'b0;

  // Closed window of the channel ports during BIST
  bit          ports_closed = 1'b0;
  int          reads_done = 0;

  // Recent pads, searched for on the scan chains
  bit [127:0]  recent_pads [$];

  // ===========================================================================
  // Utilities
  // ===========================================================================

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Operands are drawn one by one, so every simulator sees the same sequence
  function automatic bit [127:0] random_beat();
    bit [127:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32 * i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic void count(string name);
    if (checks.exists(name)) begin
      checks[name] = checks[name] + 1;
    end else begin
      checks[name] = 1;
    end
  endfunction

  // The first errors print, and after them the first of each new kind
  bit error_kinds [string];

  function automatic void error(string text);
    string kind = "";
    for (int i = 0; i < text.len() && kind.len() < 24; i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") begin
        kind = {kind, text.substr(i, i)};
      end
    end
    error_count++;
    if (error_count <= 30 || !error_kinds.exists(kind)) begin
      error_kinds[kind] = 1'b1;
      $display("[cycle %0d, %0.3f ns] CHECK ERROR: %s", cycle, $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d, %0.3f ns] %s", cycle, $realtime, text);
  endfunction

  // Requests the end of the run, which the finisher prints
  bit end_requested = 1'b0;

  function automatic void end_run(string reason);
    if (reason != "") begin
      error(reason);
    end
    end_requested = 1'b1;
  endfunction

  initial begin : finisher
    wait (end_requested);
    foreach (checks[name]) begin
      string label;
      label = name;
      while (label.len() < 36) begin
        label = {label, " "};
      end
      $display("CHECKS %s %0d", label, checks[name]);
    end
    $display("CYCLES %0d", cycle);
    $display("ERRORS %0d", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ===========================================================================
  // Register model
  // ===========================================================================

  function automatic void push_version(ime_tb_config cfg, longint start_cycle, longint end_cycle);
    ver_cfg.push_back(cfg);
    ver_start.push_back(start_cycle);
    ver_end.push_back(end_cycle);
    ver_cancelled.push_back(1'b0);
  endfunction

  // Latest version in effect for certain at a cycle
  function automatic int version_settled(longint at_cycle);
    for (int v = ver_cfg.size() - 1; v >= 0; v--) begin
      if (!ver_cancelled[v] && ver_end[v] < at_cycle) begin
        return v;
      end
    end
    return 0;
  endfunction

  // Latest version that may be in effect at a cycle
  function automatic int version_started(longint at_cycle);
    for (int v = ver_cfg.size() - 1; v >= 0; v--) begin
      if (!ver_cancelled[v] && ver_start[v] <= at_cycle) begin
        return v;
      end
    end
    return 0;
  endfunction

  // Lookups happen in request order, so no request takes an older version
  // than the oldest one that an earlier request can have used.
  function automatic int version_floor(int unsigned seq);
    int result = 0;
    foreach (floor_seq[i]) begin
      if (floor_seq[i] < seq && floor_ver[i] > result) begin
        result = floor_ver[i];
      end
    end
    return result;
  endfunction

  function automatic void record_floor(int unsigned seq, int candidates[$]);
    int lowest = candidates[0];
    foreach (candidates[i]) begin
      if (candidates[i] < lowest) begin
        lowest = candidates[i];
      end
    end
    floor_seq.push_back(seq);
    floor_ver.push_back(lowest);
    if (floor_seq.size() > 64) begin
      void'(floor_seq.pop_front());
      void'(floor_ver.pop_front());
    end
  endfunction

  function automatic void make_candidates(record_t rec, ref int candidates[$]);
    int low = int'(rec.v_lo);
    int high = version_started(cycle);
    int floor = version_floor(rec.seq);
    candidates.delete();
    if (floor > low) begin
      low = floor;
    end
    for (int v = low; v <= high; v++) begin
      if (!ver_cancelled[v]) begin
        candidates.push_back(v);
      end
    end
    if (candidates.size() == 0) begin
      candidates.push_back(high);
    end
  endfunction

  function automatic void reset_model();
    cfg_now = new();
    stage_key = '0;
    stage_nonce = '0;
    push_version(cfg_now, cycle, cycle);
  endfunction

  // ===========================================================================
  // Reset of the channel neighbours
  // ===========================================================================

  // The fabric and the controller share rst_n, so all their transfers end here
  function automatic void abandon_all();
    fab_req_q.delete();
    fab_wdata_q.delete();
    exp_sreq_q.delete();
    wr_q.delete();
    rd_q.delete();
    nw_beats.delete();
    srd_data.delete();
    srd_cycle.delete();
    rd_south_q.delete();
    dram_req_q.delete();
    dram_wbeats.delete();
    ret_data.delete();
    ret_due.delete();
    sw_beat = 0;
    nr_beat = 0;
    sw_cand.delete();
    nr_cand.delete();
    south_owed = 0;
    nreq_real = 1'b0;
    nwd_real = 1'b0;
    srd_real = 1'b0;
    stall_left = 0;
    last_due = 0;
    core_resets++;
    reset_model();
  endfunction

  always @(negedge rst_n) begin
    abandon_all();

    // Inputs stay valid and ready through the reset to show that nothing transfers
    n_req_valid <= 1'b1;
    n_req_addr <= 40'(random_beat());
    n_wdata_valid <= 1'b1;
    n_wdata <= random_beat();
    s_rdata_valid <= 1'b1;
    s_rdata <= random_beat();
    n_rdata_ready <= 1'b1;
    s_req_ready <= 1'b1;
    s_wdata_ready <= 1'b1;
  end

  // An access is presented in the first cycle after the reset ends
  always @(posedge rst_n) begin
    release_cycle = cycle;
    post_reset = 1'b1;
    accepted_since = 1'b0;
    req_open_seen = 1'b0;
    present_north_request();
    present_north_wdata();
    s_rdata_valid <= 1'b0;
    srd_real = 1'b0;
  end

  // ===========================================================================
  // Channel drivers
  // ===========================================================================

  task automatic present_north_request();
    nreq_real = 1'b0;
    n_req_valid <= 1'b0;
    if (fab_req_q.size() > 0 && !req_hold && checking_on) begin
      nreq_real = 1'b1;
      n_req_valid <= 1'b1;
      n_req_addr <= fab_req_q[0].addr;
      n_req_write <= fab_req_q[0].write;
      n_req_region <= fab_req_q[0].region;
      n_req_id <= fab_req_q[0].id;
    end
  endtask

  task automatic present_north_wdata();
    nwd_real = 1'b0;
    n_wdata_valid <= 1'b0;
    if (fab_wdata_q.size() > 0 && wdata_allow != 0 && checking_on) begin
      nwd_real = 1'b1;
      n_wdata_valid <= 1'b1;
      n_wdata <= fab_wdata_q[0];
    end
  endtask

  // Drivers change their outputs just after the clock edge, so the design
  // samples them a whole cycle later, as from a flop of a neighbour.
  task automatic drive_channels();
    bit        next_valid;
    bit        ready;
    request_t  head;

    // North requests: hold until the transfer, then take the next
    if (!nreq_real) begin
      if (fab_req_q.size() > 0 && !req_hold && checking_on && chance(req_valid_pct)) begin
        head = fab_req_q[0];
        nreq_real = 1'b1;
        n_req_valid <= 1'b1;
        n_req_addr <= head.addr;
        n_req_write <= head.write;
        n_req_region <= head.region;
        n_req_id <= head.id;
      end else begin
        n_req_valid <= 1'b0;
      end
    end

    // North write data
    if (!nwd_real) begin
      if (fab_wdata_q.size() > 0 && wdata_allow != 0 && checking_on && chance(wdata_valid_pct)) begin
        nwd_real = 1'b1;
        n_wdata_valid <= 1'b1;
        n_wdata <= fab_wdata_q[0];
      end else begin
        n_wdata_valid <= 1'b0;
      end
    end

    // North read ready, with a directed drop at one beat position of each line
    ready = chance(nrd_ready_pct) && checking_on;
    if (stall_position >= 0 && n_rdata_valid && nr_beat == stall_position &&
        stall_line_done != reads_done && stall_left == 0) begin
      stall_left = stall_length;
      stall_line_done = reads_done;
    end
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end
    if (nrd_hold) begin
      ready = 1'b0;
    end
    n_rdata_ready <= ready;

    // South readiness
    s_req_ready <= chance(sreq_ready_pct) && checking_on && !sreq_hold;
    s_wdata_ready <= chance(swd_ready_pct) && checking_on && !swd_hold;

    // South read data from the controller model
    if (!srd_real) begin
      if (ret_data.size() > 0 && ret_due[0] <= cycle && checking_on && chance(srd_valid_pct)) begin
        srd_real = 1'b1;
        s_rdata_valid <= 1'b1;
        s_rdata <= ret_data[0];
      end else begin
        s_rdata_valid <= 1'b0;
      end
    end
  endtask

  // ===========================================================================
  // Controller model
  // ===========================================================================

  function automatic bit [511:0] initial_line(bit [33:0] line);
    bit [511:0] value;
    int unsigned mix = 32'h9e37_79b9 ^ line[31:0] ^ {line[33:32], 30'h0};
    for (int i = 0; i < 16; i++) begin
      mix = mix ^ (mix << 7);
      mix = mix ^ (mix >> 9);
      mix = mix + 32'h7f4a_7c15 + i;
      value[32 * i +: 32] = mix;
    end
    return value;
  endfunction

  function automatic bit [127:0] line_beat(bit [511:0] value, int beat);
    return value[511 - 128 * beat -: 128];
  endfunction

  function automatic void dram_read(request_t head);
    bit [33:0]  line = head.addr[39:6];
    bit [511:0] value;
    longint     due;

    if (!dram.exists(line)) begin
      dram[line] = initial_line(line);
    end
    value = dram[line];
    due = cycle + longint'(random_range(dram_lat_min, dram_lat_max));
    if (late_return.exists(head.addr)) begin
      due = cycle + longint'(late_return[head.addr]);
    end
    if (due < last_due) begin
      due = last_due;
    end
    last_due = due;
    for (int b = 0; b < 4; b++) begin
      ret_data.push_back(line_beat(value, b));
      ret_due.push_back(due);
    end
  endfunction

  // Requests are served in order, a write once its four beats have arrived.
  // With dram_reads_pass set, reads of other lines also pass a write that
  // waits for its beats, still in read order.
  bit dram_reads_pass = 1'b0;

  function automatic void dram_step();
    bit waiting [bit [33:0]];
    int i = 0;

    while (dram_req_q.size() > 0) begin
      request_t   head = dram_req_q[0];
      bit [511:0] value;

      if (head.write) begin
        if (dram_wbeats.size() < 4) begin
          break;
        end
        for (int b = 0; b < 4; b++) begin
          value[511 - 128 * b -: 128] = dram_wbeats.pop_front();
        end
        dram[head.addr[39:6]] = value;
      end else begin
        dram_read(head);
      end
      void'(dram_req_q.pop_front());
    end

    while (dram_reads_pass && i < dram_req_q.size()) begin
      request_t head = dram_req_q[i];
      if (head.write) begin
        waiting[head.addr[39:6]] = 1'b1;
        i++;
      end else if (waiting.exists(head.addr[39:6])) begin
        break;
      end else begin
        dram_read(head);
        dram_req_q.delete(i);
      end
    end
  endfunction

  // ===========================================================================
  // Monitors and scoreboards
  // ===========================================================================

  function automatic void on_north_request();
    request_t req = fab_req_q.pop_front();
    record_t  rec;

    rec.addr = req.addr;
    rec.seq = next_seq++;
    rec.v_lo = version_settled(cycle);
    rec.accept_cycle = cycle;
    rec.measure = measure_on && (req.write ? measure_writes : measure_reads);
    rec.bounded = rec.measure && !same_set_writes.exists(req.addr);
    if (req.write && same_set_writes.exists(req.addr)) begin
      same_set_gap = cycle - last_accept;
    end
    last_accept = cycle;

    // The write hit bound needs no older write still open, and the first beat
    // taken or presented by the time of the request.
    rec.probe = probe_on;
    rec.resident = probe_on && probe_hits.exists(req.addr);
    rec.clear_start = wr_q.size() == 0 && (nw_beats.size() > 0 || nwd_real);
    rec.hit_expected = expect_hit.exists(req.addr);
    set_touched[int'(req.addr[14:6])] = 1'b1;
    if (probe_on && probe_origin < 0) begin
      probe_origin = cycle;
    end else if (probe_on && !rec.resident) begin
      probe_miss_gap = cycle - probe_origin;
    end
    if (rec.resident) begin
      if (req.write) begin
        probe_write_gap = cycle - probe_origin;
      end else begin
        probe_read_gap = cycle - probe_origin;
      end
    end
    exp_sreq_q.push_back(req);
    if (req.write) begin
      wr_q.push_back(rec);
    end else begin
      rd_q.push_back(rec);
    end
    accepted_since = 1'b1;
  endfunction

  function automatic void on_north_wdata();
    nw_beats.push_back(fab_wdata_q.pop_front());
    accepted_since = 1'b1;
    if (wdata_allow > 0) begin
      wdata_allow--;
    end
  endfunction

  function automatic void on_south_request();
    request_t actual;
    request_t expected;

    actual.addr = s_req_addr;
    actual.write = s_req_write;
    actual.region = s_req_region;
    actual.id = s_req_id;
    count("south request order and fields");
    if (exp_sreq_q.size() == 0) begin
      error($sformatf("south request 0x%010h write %0d with no request outstanding north", actual.addr, actual.write));
    end else begin
      expected = exp_sreq_q.pop_front();
      if (actual != expected) begin
        error($sformatf("south request 0x%010h w%0d r%0d id %0d, expected 0x%010h w%0d r%0d id %0d",
                        actual.addr, actual.write, actual.region, actual.id,
                        expected.addr, expected.write, expected.region, expected.id));
      end
    end
    if (!actual.write) begin
      south_owed += 4;
      rd_south_q.push_back(cycle);
    end
    south_requests++;
    dram_req_q.push_back(actual);
  endfunction

  // Keeps only the versions under which a beat matches
  function automatic bit filter_candidates(ref int candidates[$], input bit [39:0] addr, input int beat,
                                           input bit [127:0] source, input bit [127:0] actual,
                                           output bit [127:0] expected);
    int kept [$];
    foreach (candidates[i]) begin
      bit [127:0] pad = ver_cfg[candidates[i]].pad(addr, beat);
      if ((source ^ pad) == actual) begin
        kept.push_back(candidates[i]);
      end
    end
    expected = source ^ ver_cfg[candidates[candidates.size() - 1]].pad(addr, beat);
    if (kept.size() == 0) begin
      return 1'b0;
    end
    candidates = kept;
    return 1'b1;
  endfunction

  function automatic void on_south_wdata();
    record_t    rec;
    bit [127:0] plain;
    bit [127:0] expected;

    count("south write beats");
    dram_wbeats.push_back(s_wdata);
    if (probe_on) begin
      probe_sw_beats.push_back(s_wdata);
      probe_sw_cycles.push_back(cycle);
    end
    if (wr_q.size() == 0) begin
      error("south write beat with no write request accepted north");
      return;
    end
    if (nw_beats.size() == 0) begin
      error("south write beat ahead of its north data");
      return;
    end
    rec = wr_q[0];
    plain = nw_beats.pop_front();
    if (sw_beat == 0) begin
      make_candidates(rec, sw_cand);
      last_write_latency = int'(cycle - longint'(rec.accept_cycle));
      last_write_clear = rec.clear_start;
      if (rec.resident) begin
        probe_write_latency = int'(cycle - longint'(rec.accept_cycle));
        probe_write_judged = rec.clear_start;
      end
      if (rec.hit_expected) begin
        int latency = int'(cycle - longint'(rec.accept_cycle));
        count("resident line written within the hit bound");
        if (!rec.clear_start || latency > WRITE_HIT_LIMIT) begin
          error($sformatf("write of resident line 0x%010h took %0d cycles, limit %0d%s", rec.addr, latency,
                          WRITE_HIT_LIMIT, rec.clear_start ? "" : ", its data came late"));
        end
      end
      if (rec.measure) begin
        int latency = int'(cycle - longint'(rec.accept_cycle));
        wr_lat_count++;
        if (same_set_writes.exists(rec.addr)) begin
          same_set_latency = latency;
        end
        if (rec.bounded && latency > wr_bound_max) begin
          wr_bound_max = latency;
        end
        if (latency > wr_lat_max) begin
          wr_lat_max = latency;
          note($sformatf("write hit latency %0d cycles, line 0x%010h accepted at cycle %0d", latency, rec.addr,
                         rec.accept_cycle));
        end
      end
    end
    if (!filter_candidates(sw_cand, rec.addr, sw_beat, plain, s_wdata, expected)) begin
      error($sformatf("south write data of 0x%010h beat %0d is %032h, expected %032h",
                      rec.addr, sw_beat, s_wdata, expected));
    end
    count("south write ciphertext");
    if (tp_on) begin
      sw_stamps.push_back(cycle);
    end
    sw_beat++;
    if (sw_beat == 4) begin
      record_floor(rec.seq, sw_cand);
      void'(wr_q.pop_front());
      sw_beat = 0;
      if (miss_tp_on) begin
        miss_stamps.push_back(cycle);
      end
    end
  endfunction

  function automatic void on_south_rdata();
    srd_data.push_back(s_rdata);
    srd_cycle.push_back(cycle);
    void'(ret_data.pop_front());
    void'(ret_due.pop_front());
    south_owed--;
    accepted_since = 1'b1;
  endfunction

  function automatic void on_north_rdata();
    record_t    rec;
    bit [127:0] source;
    bit [127:0] expected;
    longint     arrival;

    count("north read beats");
    if (rd_q.size() == 0) begin
      error("north read beat with no read request outstanding");
      return;
    end
    if (srd_data.size() == 0) begin
      error("north read beat ahead of its south data");
      return;
    end
    rec = rd_q[0];
    source = srd_data.pop_front();
    arrival = srd_cycle.pop_front();
    if (nr_beat == 0) begin
      longint left_south = rd_south_q.size() > 0 ? rd_south_q.pop_front() : cycle;
      make_candidates(rec, nr_cand);

      // A probed read hit is bounded when its first beat arrives 16 cycles
      // after both its own request left south and every older miss had its
      // pads. A miss has its pads at the latest when its first beat leaves.
      nr_judged = rec.resident &&
                  arrival - (left_south > miss_pads_cycle ? left_south : miss_pads_cycle) >= 16;
      if (rec.probe && !rec.resident) begin
        miss_pads_cycle = cycle;
      end
    end
    if (rec.resident) begin
      int latency = int'(cycle - arrival);
      if (latency > probe_read_latency) begin
        probe_read_latency = latency;
      end
      probe_read_judged = nr_judged;
    end
    if (!filter_candidates(nr_cand, rec.addr, nr_beat, source, n_rdata, expected)) begin
      error($sformatf("north read data of 0x%010h beat %0d is %032h, expected %032h",
                      rec.addr, nr_beat, n_rdata, expected));
    end
    count("north read plaintext");
    if (rec.measure) begin
      int latency = int'(cycle - arrival);
      rd_lat_count++;
      if (latency > rd_lat_max) begin
        rd_lat_max = latency;
      end
      if (rec.bounded && latency > rd_bound_max) begin
        rd_bound_max = latency;
      end
    end
    if (tp_on) begin
      nr_stamps.push_back(cycle);
    end
    if (recent_pads.size() < 64) begin
      recent_pads.push_back(source ^ n_rdata);
    end
    nr_beat++;
    if (nr_beat == 4) begin
      record_floor(rec.seq, nr_cand);
      void'(rd_q.pop_front());
      nr_beat = 0;
      reads_done++;
      if (miss_tp_on) begin
        miss_stamps.push_back(cycle);
      end
    end
  endfunction

  // ===========================================================================
  // Clock edge
  // ===========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == cycle_limit) begin
      end_run($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
    check_drain_deadline();

    // Functional scan_out is held at 0
    if (!test_mode && scan_out !== 24'h0) begin
      error($sformatf("scan_out is %06h outside test mode", scan_out));
    end

    if (!rst_n) begin
      if (cycle > 3 && (n_req_ready !== 1'b0 || n_wdata_ready !== 1'b0 || s_rdata_ready !== 1'b0 ||
          s_req_valid !== 1'b0 || s_wdata_valid !== 1'b0 || n_rdata_valid !== 1'b0)) begin
        error($sformatf("channel port open in core reset: n_req_ready %b n_wdata_ready %b s_rdata_ready %b s_req_valid %b s_wdata_valid %b n_rdata_valid %b",
                        n_req_ready, n_wdata_ready, s_rdata_ready, s_req_valid, s_wdata_valid, n_rdata_valid));
      end
      count("ports closed in core reset");
    end else if (checking_on) begin
      check_known();
      check_after_reset();
      check_closed_ports();

      if (n_rdata_valid) begin
        north_valid_cycles++;
      end

      // South read data is never refused while owed
      if (south_owed > 0) begin
        count("s_rdata_ready high while data owed");
        if (s_rdata_ready !== 1'b1) begin
          error($sformatf("s_rdata_ready low with %0d read beats owed", south_owed));
        end
      end

      // A tracked second request that the port refuses at its distance
      if (pair_tracking && nreq_real && n_req_valid && !n_req_ready && next_seq == pair_second_seq) begin
        distance_refused[int'(cycle - pair_origin)] = 1'b1;
      end

      if (n_req_valid && n_req_ready) begin
        if (nreq_real) begin
          on_north_request();
        end else begin
          error("north request taken while none was presented");
        end
        nreq_real = 1'b0;
      end
      if (n_wdata_valid && n_wdata_ready) begin
        if (nwd_real) begin
          on_north_wdata();
        end else begin
          error("north write beat taken while none was presented");
        end
        nwd_real = 1'b0;
      end
      if (s_req_valid && s_req_ready) begin
        on_south_request();
      end
      if (s_wdata_valid && s_wdata_ready) begin
        on_south_wdata();
      end
      if (s_rdata_valid && s_rdata_ready) begin
        if (srd_real) begin
          on_south_rdata();
        end else begin
          error("south read beat taken while none was presented");
        end
        srd_real = 1'b0;
      end
      if (n_rdata_valid && n_rdata_ready) begin
        on_north_rdata();
      end

      dram_step();
      drive_channels();
    end else begin
      n_req_valid <= 1'b0;
      n_wdata_valid <= 1'b0;
      n_rdata_ready <= 1'b0;
      s_req_ready <= 1'b0;
      s_wdata_ready <= 1'b0;
      s_rdata_valid <= 1'b0;
      nreq_real = 1'b0;
      nwd_real = 1'b0;
      srd_real = 1'b0;
    end
  end

  function automatic void check_known();
    if ($isunknown({n_req_ready, n_wdata_ready, s_rdata_ready, s_req_valid, s_wdata_valid, n_rdata_valid})) begin
      error("unknown value on a channel ready or valid output");
    end
    if (s_req_valid === 1'b1 && $isunknown({s_req_addr, s_req_write, s_req_region, s_req_id})) begin
      error("unknown south request payload");
    end
    if (s_wdata_valid === 1'b1 && $isunknown(s_wdata)) begin
      error("unknown south write data");
    end
    if (n_rdata_valid === 1'b1 && $isunknown(n_rdata)) begin
      error("unknown north read data");
    end
  endfunction

  // Ports stay closed for the tag walker and open within the limit after it
  function automatic void check_after_reset();
    longint since;
    if (!post_reset) begin
      return;
    end
    since = cycle - release_cycle;
    if (n_req_ready || n_wdata_ready || s_rdata_ready) begin
      if (since <= WALKER_CYCLES) begin
        error($sformatf("channel ready %0d cycles after rst_n rose, before the tag walker ended", since));
      end
      count("ports opened after tag walk");
    end
    if (!accepted_since && (s_req_valid || s_wdata_valid || n_rdata_valid)) begin
      error("output valid after core reset before anything was accepted");
    end
    if (n_req_ready) begin
      req_open_seen = 1'b1;
    end
    if (since == PORTS_OPEN_CYCLES && n_req_valid && !req_open_seen) begin
      error($sformatf("n_req_ready still low %0d cycles after rst_n rose", since));
    end
    if (since > PORTS_OPEN_CYCLES) begin
      if (n_req_valid || req_open_seen) begin
        count("ports open within 270 cycles");
      end
      post_reset = 1'b0;
    end
  endfunction

  function automatic void check_closed_ports();
    if (!ports_closed) begin
      return;
    end
    count("ports closed during BIST");
    if ((n_req_valid && n_req_ready) || (n_wdata_valid && n_wdata_ready) || (s_rdata_valid && s_rdata_ready) ||
        s_req_valid || s_wdata_valid || n_rdata_valid) begin
      error("channel transfer while BIST runs");
    end
  endfunction

  // APB response is quiet in APB reset, from the first pclk edge in it
  int presetn_edges = 0;

  always @(posedge pclk) begin
    presetn_edges = presetn ? 0 : presetn_edges + 1;
    if (presetn_edges > 1) begin
      count("APB response low in APB reset");
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        error("apb_pready or apb_pslverr high in APB reset");
      end
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // Register operations are served one at a time by one process, so the
  // transfer sequence and the register model exist once.
  localparam int OP_WRITE       = 0;
  localparam int OP_READ        = 1;
  localparam int OP_MODEL_WRITE = 2;

  typedef struct packed {
    bit [1:0]  kind;
    bit [11:0] addr;
    bit [31:0] data;
    bit        expect_error;
    bit [31:0] ticket;
  } reg_op_t;

  reg_op_t   reg_op_q [$];
  int        reg_ops_issued = 0;
  int        reg_ops_done   = 0;
  bit [31:0] op_data   [int];
  int        op_status [int];
  bit        apb_cut = 1'b0;

  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_cut = 1'b1;
  end

  task automatic reg_op(int kind, bit [11:0] addr, bit [31:0] data, bit expect_error,
                        output bit [31:0] rdata, output int status);
    int      ticket = reg_ops_issued;
    reg_op_t op;

    reg_ops_issued++;
    op.kind = 2'(kind);
    op.addr = addr;
    op.data = data;
    op.expect_error = expect_error;
    op.ticket = ticket;
    reg_op_q.push_back(op);
    wait (reg_ops_done > ticket);
    rdata = op_data[ticket];
    status = op_status[ticket];
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, output int status);
    bit [31:0] unused;
    reg_op(OP_WRITE, addr, data, 1'b0, unused, status);
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, output int status);
    reg_op(OP_READ, addr, '0, 1'b0, data, status);
  endtask

  task automatic read_expect_okay(bit [11:0] addr, output bit [31:0] data);
    int status;
    reg_op(OP_READ, addr, '0, 1'b0, data, status);
    count("APB OKAY");
    if (status != APB_OKAY) begin
      error($sformatf("APB read of 0x%03h answered status %0d", addr, status));
    end
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    bit [31:0] unused;
    int        status;
    reg_op(OP_MODEL_WRITE, addr, data, expect_error, unused, status);
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output int status);
    int waited = 0;

    rdata = '0;
    @(posedge pclk);
    while (!presetn) begin
      @(posedge pclk);
    end
    apb_cut = 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (!apb_cut) begin
      apb_penable <= 1'b1;
    end
    forever begin
      @(posedge pclk);
      if (apb_cut) begin
        status = APB_ABORTED;
        break;
      end
      waited++;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        status = apb_pslverr ? APB_SLVERR : APB_OKAY;
        count("APB transfers");
        if (waited > APB_WAIT_PCLK) begin
          error($sformatf("APB transfer to 0x%03h took %0d pclk cycles after penable", addr, waited));
        end
        break;
      end
      if (waited == 100) begin
        end_run($sformatf("APB transfer to 0x%03h never completed", addr));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Register write that the register model follows
  task automatic model_write(bit [11:0] addr, bit [31:0] data, bit expect_error, output int status);
    ime_tb_config next = cfg_now.copy();
    bit           config_change = 1'b1;
    int           version = -1;
    bit [31:0]    unused;
    int           resets_before = core_resets;

    if (addr == CTRL) begin
      next.enable = data[0];
    end else if (addr == ROTATE) begin
      int k = int'(data[2:0]);
      if (k < 6) begin
        next.key[k] = stage_key;
        next.nonce[k] = stage_nonce;
      end
    end else if (addr >= REGION && addr < REGION + 12'h080) begin
      int n = int'((addr - REGION) >> 4);
      case (addr[3:0])
        4'h0: next.base[n] = data[27:0];
        4'h4: next.limit[n] = data[27:0];
        4'h8: begin
          next.slot[n] = data[2:0];
          next.valid[n] = data[31];
        end
        default: config_change = 1'b0;
      endcase
    end else begin
      config_change = 1'b0;
    end

    if (config_change) begin
      version = ver_cfg.size();
      push_version(next, cycle + 1, 64'h7fff_ffff_ffff_ffff);
    end
    apb_transfer(1'b1, addr, data, unused, status);
    count("APB register writes");
    if (expect_error) begin
      count("APB error responses");
      if (status != APB_SLVERR) begin
        error($sformatf("write of 0x%08h to 0x%03h answered %0d, expected an error response", data, addr, status));
      end
    end else if (status != APB_OKAY) begin
      error($sformatf("write of 0x%08h to 0x%03h answered status %0d", data, addr, status));
    end
    if (core_resets != resets_before) begin
      note("register write crossed a core reset; the register model keeps the reset values");
      if (version >= 0) begin
        ver_cancelled[version] = 1'b1;
      end
      return;
    end
    if (status == APB_OKAY) begin
      if (version >= 0) begin
        ver_end[version] = cycle;
        cfg_now = next;
      end
      if (addr >= STAGE_KEY && addr < STAGE_KEY + 12'h010) begin
        int i = int'((addr - STAGE_KEY) >> 2);
        stage_key[32 * i +: 32] = data;
      end
      if (addr == STAGE_NONCE || addr == STAGE_NONCE + 12'h004) begin
        int i = int'((addr - STAGE_NONCE) >> 2);
        stage_nonce[32 * i +: 32] = data;
      end
    end else if (version >= 0) begin
      ver_cancelled[version] = 1'b1;
    end
  endtask

  initial begin : register_agent
    reg_op_t   op;
    bit [31:0] rdata;
    int        status;

    forever begin
      wait (reg_op_q.size() > 0);
      op = reg_op_q.pop_front();
      rdata = '0;
      if (op.kind == 2'(OP_MODEL_WRITE)) begin
        model_write(op.addr, op.data, op.expect_error, status);
      end else begin
        apb_transfer(op.kind == 2'(OP_WRITE), op.addr, op.data, rdata, status);
      end
      op_data[int'(op.ticket)] = rdata;
      op_status[int'(op.ticket)] = status;
      reg_ops_done++;
    end
  end

  task automatic poll_status(int bit_index, bit value, int limit, output bit [31:0] status_word);
    int tries = 0;
    forever begin
      read_expect_okay(STATUS, status_word);
      if (status_word[bit_index] == value) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        end_run($sformatf("STATUS bit %0d never became %0d", bit_index, value));
      end
    end
  endtask

  task automatic wait_ready();
    bit [31:0] status_word;
    poll_status(STATUS_READY, 1'b1, 200, status_word);
  endtask

  // Writes a list of registers through one call site of the agent
  task automatic write_list(bit [11:0] addrs[$], bit [31:0] values[$]);
    foreach (addrs[i]) begin
      reg_write(addrs[i], values[i]);
    end
  endtask

  task automatic load_key(int slot, bit [127:0] key, bit [63:0] nonce);
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    bit [31:0] status_word;

    for (int i = 0; i < 4; i++) begin
      addrs.push_back(STAGE_KEY + 12'(4 * i));
      values.push_back(key[32 * i +: 32]);
    end
    addrs.push_back(STAGE_NONCE);
    values.push_back(nonce[31:0]);
    addrs.push_back(STAGE_NONCE + 12'h004);
    values.push_back(nonce[63:32]);
    addrs.push_back(ROTATE);
    values.push_back(32'(slot));
    write_list(addrs, values);
    poll_status(STATUS_ROTATE_BUSY, 1'b0, 400, status_word);
    count("key rotations");
  endtask

  function automatic void region_writes(ref bit [11:0] addrs[$], ref bit [31:0] values[$], input int entry,
                                        input bit [27:0] base, input bit [27:0] limit, input int slot,
                                        input bit enable);
    bit [11:0] addr = REGION + 12'(16 * entry);
    addrs.push_back(addr);
    values.push_back(32'(base));
    addrs.push_back(addr + 12'h004);
    values.push_back(32'(limit));
    addrs.push_back(addr + 12'h008);
    values.push_back({enable, 28'h0, 3'(slot)});
  endfunction

  // ===========================================================================
  // Traffic
  // ===========================================================================

  // Region entries of the default map, 1 MB each from address 0
  localparam bit [39:0] REGION_SLOT0     = 40'h00_0000_0000;
  localparam bit [39:0] REGION_SLOT2     = 40'h00_0010_0000;
  localparam bit [39:0] REGION_SLOT5     = 40'h00_0020_0000;
  localparam bit [39:0] REGION_RESERVED  = 40'h00_0030_0000;
  localparam bit [39:0] REGION_NONE      = 40'h00_0040_0000;
  localparam bit [39:0] REGION_SLOT1     = 40'h00_0050_0000;
  localparam bit [39:0] REGION_SLOT3     = 40'h00_0060_0000;
  localparam bit [39:0] REGION_SLOT4     = 40'h00_0070_0000;
  localparam bit [39:0] SET_STRIDE       = 40'h00_0000_8000;

  bit [127:0] slot_key   [6];
  bit [63:0]  slot_nonce [6];

  task automatic configure_default();
    bit [11:0] addrs [$];
    bit [31:0] values [$];

    for (int k = 0; k < 6; k++) begin
      slot_key[k] = random_beat();
      slot_nonce[k] = 64'(random_beat());
    end
    for (int k = 0; k < 6; k++) begin
      if (k == 0 || k == 2 || k == 5) begin
        load_key(k, slot_key[k], slot_nonce[k]);
      end
    end

    // Entry 4 overlaps entries 0 and 1, which take priority; entry 5 matches nothing
    region_writes(addrs, values, 0, 28'h00000, 28'h000ff, 0, 1'b1);
    region_writes(addrs, values, 1, 28'h00100, 28'h001ff, 2, 1'b1);
    region_writes(addrs, values, 2, 28'h00200, 28'h002ff, 5, 1'b1);
    region_writes(addrs, values, 3, 28'h00300, 28'h003ff, 6, 1'b1);
    region_writes(addrs, values, 4, 28'h00080, 28'h0017f, 5, 1'b1);
    region_writes(addrs, values, 5, 28'h00501, 28'h00500, 2, 1'b1);
    addrs.push_back(CTRL);
    values.push_back(32'h1);
    write_list(addrs, values);
  endtask

  // Zero keys still encrypt; this map is quick to set after a core reset
  task automatic configure_short();
    bit [11:0] addrs [$];
    bit [31:0] values [$];
    region_writes(addrs, values, 0, 28'h00000, 28'h000ff, 0, 1'b1);
    addrs.push_back(CTRL);
    values.push_back(32'h1);
    write_list(addrs, values);
  endtask

  function automatic bit [39:0] region_base(int index);
    case (index)
      0: return REGION_SLOT0;
      1: return REGION_SLOT2;
      2: return REGION_SLOT5;
      3: return REGION_RESERVED;
      default: return REGION_NONE;
    endcase
  endfunction

  // Lines of 8 sets, 6 tags each, in every region: hits, evictions and pins
  function automatic bit [39:0] random_address();
    int region = random_range(0, 4);
    int set = random_range(0, 7) * 37;
    int tag = random_range(0, 5);
    return region_base(region) + SET_STRIDE * tag + 40'(64 * set);
  endfunction

  function automatic void issue_read(bit [39:0] addr);
    request_t req;
    req.addr = addr;
    req.write = 1'b0;
    req.region = 3'(random32());
    req.id = 8'(random32());
    fab_req_q.push_back(req);
  endfunction

  function automatic void issue_write(bit [39:0] addr);
    request_t req;
    req.addr = addr;
    req.write = 1'b1;
    req.region = 3'(random32());
    req.id = 8'(random32());
    fab_req_q.push_back(req);
    for (int b = 0; b < 4; b++) begin
      fab_wdata_q.push_back(random_beat());
    end
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_queue(int depth);
    while (fab_req_q.size() > depth) begin
      @(negedge clk);
    end
  endtask

  function automatic bit all_drained();
    return fab_req_q.size() == 0 && fab_wdata_q.size() == 0 && exp_sreq_q.size() == 0 &&
           wr_q.size() == 0 && rd_q.size() == 0 && nw_beats.size() == 0 && srd_data.size() == 0 &&
           dram_req_q.size() == 0 && dram_wbeats.size() == 0 && ret_data.size() == 0;
  endfunction

  // Every accepted line has left with exactly four beats on each side
  longint drain_deadline = 0;

  task automatic wait_drained(int limit = 20000);
    drain_deadline = cycle + limit;
    while (!all_drained()) begin
      @(negedge clk);
    end
    drain_deadline = 0;
    count("drained with exact beat counts");
  endtask

  function automatic void check_drain_deadline();
    if (drain_deadline != 0 && cycle > drain_deadline) begin
      drain_deadline = 0;
      end_run($sformatf("drain: %0d requests queued, %0d south requests expected, %0d writes and %0d reads open, %0d beats buffered",
                        fab_req_q.size(), exp_sreq_q.size(), wr_q.size(), rd_q.size(), nw_beats.size()));
    end
  endfunction

  int traffic_lines    = 0;
  int traffic_read_pct = 50;
  int traffic_gap      = 0;
  bit traffic_start    = 1'b0;

  // Random requests from one process; tests start it and may stop it
  task automatic start_traffic(int lines, int read_pct, int max_gap);
    traffic_lines = lines;
    traffic_read_pct = read_pct;
    traffic_gap = max_gap;
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    traffic_start = 1'b1;
  endtask

  initial begin : traffic_agent
    forever begin
      wait (traffic_start);
      traffic_start = 1'b0;
      for (int i = 0; i < traffic_lines && !traffic_stop; i++) begin
        wait_queue(3);
        if (chance(traffic_read_pct)) begin
          issue_read(random_address());
        end else begin
          issue_write(random_address());
        end
        wait_cycles(random_range(0, traffic_gap));
      end
      traffic_done = 1'b1;
    end
  end

  task automatic random_traffic(int lines, int read_pct, int max_gap);
    start_traffic(lines, read_pct, max_gap);
    wait_traffic();
  endtask

  task automatic wait_traffic();
    while (!traffic_done) begin
      @(negedge clk);
    end
  endtask

  // ===========================================================================
  // Figures
  // ===========================================================================

  // Rate over the stamps between the first and last eighth of a stream, so
  // the ramp at the start and the drain at the end are left out.
  function automatic real stream_rate(longint stamps[$], int per_stamp);
    int first = stamps.size() / 8;
    int last = stamps.size() - 1 - stamps.size() / 8;
    if (last - first < 16) begin
      error($sformatf("throughput window has only %0d events", last - first));
      return 0.0;
    end
    return real'(per_stamp * (last - first)) / real'(stamps[last] - stamps[first]);
  endfunction

  // ===========================================================================
  // AES self-check
  // ===========================================================================

  task automatic check_aes();
    int file;
    int line_number = 0;
    string text;

    count("AES FIPS-197 C.1");
    if (cfg_now.cipher(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff) !==
        128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      end_run("AES-128 differs from FIPS-197 Appendix C.1");
    end

    file = $fopen("tests/cases/pad_vectors.txt", "r");
    if (file == 0) begin
      note("tests/cases/pad_vectors.txt not found; pads checked against FIPS-197 only");
      return;
    end
    while (!$feof(file)) begin
      bit [127:0] key;
      bit [63:0]  nonce;
      bit [39:0]  addr;
      int         block;
      bit [127:0] pad;
      int         fields;

      text = "";
      void'($fgets(text, file));
      line_number++;
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %d %h", key, nonce, addr, block, pad);
      if (fields != 5) begin
        end_run($sformatf("pad_vectors.txt line %0d not understood", line_number));
      end
      count("pad vectors");
      if (cfg_now.cipher(key, counter_block(nonce, addr, block)) !== pad) begin
        error($sformatf("pad vector on line %0d differs", line_number));
      end
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    cycle_limit = 40000;

    // Warm 64 lines of slots 0 and 2 in 64 sets
    for (int i = 0; i < 64; i++) begin
      issue_read((i < 32 ? REGION_SLOT0 : REGION_SLOT2) + 40'(64 * i));
    end
    wait_drained();

    // Hit streams, writes to the first half and reads of the second
    dram_lat_min = 12;
    dram_lat_max = 12;
    tp_on = 1'b1;
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      for (int i = 0; i < 32; i++) begin
        wait_queue(6);
        issue_write((i < 32 ? REGION_SLOT0 : REGION_SLOT2) + 40'(64 * i));
        issue_read(REGION_SLOT2 + 40'(64 * (32 + i)));
      end
    end
    wait_drained();
    tp_on = 1'b0;
    begin
      real write_rate = stream_rate(sw_stamps, 16);
      real read_rate = stream_rate(nr_stamps, 16);
      $display("FIGURE write_hit_bytes_per_cycle %0.2f", write_rate);
      $display("FIGURE read_hit_bytes_per_cycle %0.2f", read_rate);

      // Rates are judged as printed, to two decimals
      count("hit stream throughput");
      if (write_rate < HIT_BYTES - 0.005 || read_rate < HIT_BYTES - 0.005) begin
        error($sformatf("hit streams at %0.2f bytes per cycle south and %0.2f north, below %0.0f",
                        write_rate, read_rate, HIT_BYTES));
      end
    end

    // Reads and writes in turn to the four ways of one set, all hits. The
    // interface (section 6) allows one lookup of a set every 4 cycles, so this
    // rate has no target and is printed as a plain line. The read data comes
    // 20 cycles after each request, so every read must meet the hit bound.
    for (int t = 0; t < 4; t++) begin
      issue_read(REGION_SLOT0 + SET_STRIDE * t + 40'(64 * 300));
    end
    wait_drained();
    sw_stamps.delete();
    nr_stamps.delete();
    tp_on = 1'b1;
    dram_lat_min = 20;
    dram_lat_max = 20;
    measure_on = 1'b1;
    measure_writes = 1'b0;
    for (int i = 0; i < 128; i++) begin
      bit [39:0] line = REGION_SLOT0 + SET_STRIDE * ((i / 2 + 2 * (i % 2)) % 4) + 40'(64 * 300);
      wait_queue(6);
      if (i % 2 == 0) issue_read(line); else issue_write(line);
    end
    wait_drained();
    measure_on = 1'b0;
    measure_writes = 1'b1;
    tp_on = 1'b0;
    count("same-set read hit latency bound");
    if (rd_bound_max < 0 || rd_bound_max > READ_HIT_LIMIT) begin
      error($sformatf("same-set read hit latency %0d cycles, limit %0d", rd_bound_max, READ_HIT_LIMIT));
    end
    begin
      longint both [$];
      real    read_rate = stream_rate(nr_stamps, 16);
      real    write_rate = stream_rate(sw_stamps, 16);
      both = {nr_stamps, sw_stamps};
      both.sort();
      $display("same-set hit bytes per cycle %0.2f (read %0.2f, write %0.2f)", stream_rate(both, 16), read_rate,
               write_rate);
    end

    // Miss streams of new lines in both directions
    dram_lat_min = 20;
    dram_lat_max = 30;
    miss_tp_on = 1'b1;
    for (int i = 0; i < 160; i++) begin
      wait_queue(6);
      issue_read(REGION_SLOT5 + SET_STRIDE * (1 + i / 64) + 40'(64 * (i % 64)));
      issue_write(REGION_SLOT0 + SET_STRIDE * (2 + i / 64) + 40'(64 * (i % 64)));
    end
    wait_drained();
    miss_tp_on = 1'b0;
    miss_stamps.sort();
    $display("FIGURE miss_pad_blocks_per_cycle %0.3f", stream_rate(miss_stamps, 4));

    // Mixed traffic for the activity
    random_traffic(120, 50, 2);
    wait_drained();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ===========================================================================
  // Residency
  // ===========================================================================

  // A lone write with its data shows whether its line is resident. A resident
  // line meets the write hit bound, while an absent one waits for its pads,
  // and a pad block alone spends ten cycles in the ring (specification,
  // section 4). A write miss allocates a way, so it must be the last probe
  // of its set, and the probes of a set stop at the first wrong result.
  localparam int RING_CYCLES = 10;

  task automatic check_residency(string name, int set, bit [39:0] line, bit resident, output bit as_expected);
    int errors_before = error_count;
    last_write_latency = -1;
    wait_cycles(5);
    issue_write(line);
    wait_drained();
    count(resident ? "older line kept resident" : "intended victim evicted");
    if (last_write_latency < 0 || !last_write_clear) begin
      error($sformatf("%s, set %0d: residency of line 0x%010h not judged, its write data came late",
                      name, set, line));
    end else if (resident && last_write_latency > WRITE_HIT_LIMIT) begin
      error($sformatf("%s, set %0d: line 0x%010h should be resident, but its write took %0d cycles",
                      name, set, line, last_write_latency));
    end else if (!resident && last_write_latency <= RING_CYCLES) begin
      error($sformatf("%s, set %0d: line 0x%010h should have been the victim, but its write hit in %0d cycles",
                      name, set, line, last_write_latency));
    end
    as_expected = error_count == errors_before;
  endtask

  // ===========================================================================
  // Test: latency
  // ===========================================================================

  task automatic test_latency();
    bit [39:0] lines [$];
    bit [39:0] write_lines [8];
    bit [39:0] read_lines [8];
    int        same_set_worst = -1;

    cycle_limit = 50000;
    dram_lat_min = 30;
    dram_lat_max = 30;

    // Encrypted and plaintext lines made resident by reads
    for (int i = 0; i < 4; i++) begin
      lines.push_back(REGION_SLOT0 + 40'(64 * (100 + i)));
      lines.push_back(REGION_SLOT2 + 40'(64 * (200 + i)));
      lines.push_back(REGION_NONE + 40'(64 * (300 + i)));
    end
    foreach (lines[i]) begin
      issue_read(lines[i]);
    end
    wait_drained();

    // Single write hits, each with its data presented with the request
    measure_on = 1'b1;
    foreach (lines[i]) begin
      issue_write(lines[i]);
      wait_drained();
      wait_cycles(5);
    end

    // Back-to-back write hits queue behind each other, so they are not measured
    measure_on = 1'b0;
    for (int r = 0; r < 3; r++) begin
      foreach (lines[i]) begin
        issue_write(lines[i]);
      end
      wait_drained();
    end

    // Read hits with pads prefetched well before the data returns
    measure_on = 1'b1;
    foreach (lines[i]) begin
      issue_read(lines[i]);
      wait_drained();
    end
    foreach (lines[i]) begin
      issue_read(lines[i]);
    end
    wait_drained();
    measure_on = 1'b0;

    // Writes to two sets and reads of two other sets with the same set[8]
    // fill all ways, so both streams use the same pad macros. Consecutive
    // requests go to different sets, so no set-conflict stall holds them.
    for (int t = 0; t < 4; t++) begin
      for (int pair = 0; pair < 2; pair++) begin
        write_lines[2 * t + pair] = REGION_SLOT0 + SET_STRIDE * (8 + t) + 40'(64 * (77 + 2 * pair));
        read_lines[2 * t + pair] = REGION_SLOT0 + SET_STRIDE * (8 + t) + 40'(64 * (205 + 2 * pair));
      end
    end
    for (int i = 0; i < 8; i++) begin
      issue_read(write_lines[i]);
      issue_read(read_lines[i]);
    end
    wait_drained();

    // A write every six cycles leaves no older line waiting in the engine
    measure_on = 1'b1;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        issue_write(write_lines[i]);
        issue_read(read_lines[(i + 2 * r) % 8]);
        wait_cycles(6);
      end
    end
    wait_drained();
    measure_on = 1'b0;

    // Four lines fill each of 64 sets, one of them is read again, and a fifth
    // line misses. A pseudo-LRU tree never picks the most recently used way,
    // so a single write to the line read again must meet the hit bound.
    for (int step = 0; step < 6; step++) begin
      for (int s = 0; s < 64; s++) begin
        int tag = step < 4 ? step : (step == 4 ? s % 4 : 4);
        issue_read(REGION_SLOT0 + SET_STRIDE * (12 + tag) + 40'(64 * (160 + s)));
      end
      wait_drained();
    end
    measure_on = 1'b1;
    for (int s = 0; s < 64; s++) begin
      issue_write(REGION_SLOT0 + SET_STRIDE * (12 + s % 4) + 40'(64 * (160 + s)));
      wait_drained();
      wait_cycles(5);
    end
    measure_on = 1'b0;
    count("recently used way kept");

    // Four fills take the ways in the tree's order, two in each half, and
    // leave it pointing at the first line. A hit on the first or third line
    // turns it to the second, and a hit on the second or fourth leaves it on
    // the first, so that line is the victim of the fifth.
    for (int s = 0; s < 64; s++) begin
      int victim = s % 2 == 0 ? 1 : 0;
      bit kept = 1'b1;
      for (int tag = 0; tag < 4 && kept; tag++) begin
        if (tag != victim) begin
          check_residency("recently used way kept", 160 + s, REGION_SLOT0 + SET_STRIDE * (12 + tag) + 40'(64 * (160 + s)),
                          1'b1, kept);
        end
      end
      if (kept) begin
        check_residency("recently used way kept", 160 + s, REGION_SLOT0 + SET_STRIDE * (12 + victim) + 40'(64 * (160 + s)),
                        1'b0, kept);
      end
    end

    // Four lines fill every way of two sets in each half of the set range,
    // so the fills write the tags of all eight tag macros. Every line is then
    // written once on its own and must meet the hit bound.
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        issue_read(REGION_SLOT0 + SET_STRIDE * (20 + t) + 40'(64 * (60 + 256 * (s / 2) + s % 2)));
      end
    end
    wait_drained();
    measure_on = 1'b1;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        issue_write(REGION_SLOT0 + SET_STRIDE * (20 + t) + 40'(64 * (60 + 256 * (s / 2) + s % 2)));
        wait_drained();
        wait_cycles(5);
      end
    end
    measure_on = 1'b0;
    count("write hits in every way and half");

    // A read and then a write hit to another tag of the same set, accepted in
    // consecutive cycles, first with the read a hit and then a miss. The read
    // waits only for its data, which returns 30 cycles later, so the
    // conditions of the interface (section 2.5) hold and the write counts in
    // the figure. The write line is read last before each pair, so it is the
    // most recent way of its set and never the victim of the read miss.
    measure_reads = 1'b0;
    for (int pair = 0; pair < 6; pair++) begin
      bit        read_miss  = pair[0];
      int        set        = 150 + pair;
      bit [39:0] hit_line   = REGION_SLOT0 + SET_STRIDE + 40'(64 * set);
      bit [39:0] miss_line  = REGION_SLOT0 + SET_STRIDE * 2 + 40'(64 * set);
      bit [39:0] write_line = region_base(pair < 2 ? 0 : (pair < 4 ? 1 : 4)) + 40'(64 * set);

      issue_read(hit_line);
      issue_read(write_line);
      wait_drained();
      wait_cycles(5);

      // Write beats wait until the read is presented, so beat 0 comes with the write request
      same_set_writes[write_line] = 1'b1;
      same_set_latency = -1;
      measure_on = 1'b1;
      wdata_allow = 0;
      issue_read(read_miss ? miss_line : hit_line);
      issue_write(write_line);
      wait (n_req_valid === 1'b1);
      @(negedge clk);
      wdata_allow = -1;
      wait_drained();
      measure_on = 1'b0;

      count("same-set read then write hit");
      if (same_set_latency < 0) begin
        error($sformatf("no write latency measured for the same-set pair at 0x%010h", write_line));
      end
      if (same_set_latency > same_set_worst) begin
        same_set_worst = same_set_latency;
      end
      note($sformatf("same-set pair, read miss %0d, write 0x%010h accepted at read + %0d, latency %0d",
                     read_miss, write_line, same_set_gap, same_set_latency));
      wait_cycles(5);
    end
    measure_reads = 1'b1;
    $display("A/V same-set write-hit latency %0d", same_set_worst);

    // Hits behind misses, with the hit lines made resident again first
    foreach (lines[i]) begin
      issue_read(lines[i]);
    end
    wait_drained();
    probe_hits_behind_misses(lines);

    if (wr_lat_count == 0 || rd_lat_count == 0) begin
      error("no latency was measured");
    end

    // The same-set pairs count in the figure only
    count("write hit latency bound");
    if (wr_bound_max < 0 || wr_bound_max > WRITE_HIT_LIMIT) begin
      error($sformatf("write hit latency %0d cycles, limit %0d", wr_bound_max, WRITE_HIT_LIMIT));
    end
    count("read hit latency bound");
    if (rd_bound_max < 0 || rd_bound_max > READ_HIT_LIMIT) begin
      error($sformatf("read hit latency %0d cycles, limit %0d", rd_bound_max, READ_HIT_LIMIT));
    end
    $display("FIGURE write_hit_latency_cycles %0d", wr_lat_max);
    $display("FIGURE read_hit_latency_cycles %0d", rd_lat_max);
  endtask

  // ===========================================================================
  // Hits behind misses
  // ===========================================================================

  // Read hits return 70 cycles after their request, so that their first beat
  // comes 16 cycles after the last miss ahead of them has its pads.
  localparam int PROBE_READ_RETURN = 70;

  // Plaintext of the line that issue_write queued last
  function automatic void last_write_beats(output bit [127:0] beats [4]);
    for (int b = 0; b < 4; b++) begin
      beats[b] = fab_wdata_q[fab_wdata_q.size() - 4 + b];
    end
  endfunction

  // The south write beats of a probe must be the four ciphertext beats of
  // the older line, then the four of the younger one. Returns the cycles
  // from the older line's last beat to the younger line's first, or -1.
  function automatic int judge_write_order(bit [39:0] older, bit [127:0] older_plain [4], bit [39:0] younger,
                                           bit [127:0] younger_plain [4], string place);
    bit [127:0] expected [8];

    for (int b = 0; b < 4; b++) begin
      expected[b] = older_plain[b] ^ cfg_now.pad(older, b);
      expected[4 + b] = younger_plain[b] ^ cfg_now.pad(younger, b);
    end
    count("write hit behind a write miss, data and order");
    if (probe_sw_beats.size() != 8) begin
      error($sformatf("write hit %s: %0d south write beats, expected 8", place, probe_sw_beats.size()));
      return -1;
    end
    for (int i = 0; i < 8; i++) begin
      if (probe_sw_beats[i] != expected[i]) begin
        int found = -1;
        for (int j = 0; j < 8; j++) begin
          if (probe_sw_beats[i] == expected[j]) begin
            found = j;
          end
        end
        if (found < 0) begin
          error($sformatf("write hit %s: south write beat %0d matches no beat of either line", place, i));
        end else if (found < 4) begin
          error($sformatf("write hit %s: south write beat %0d is beat %0d of the miss, out of order", place, i, found));
        end else begin
          error($sformatf("write hit %s: south write beat %0d is its own beat %0d, out of order", place, i, found - 4));
        end
        return -1;
      end
    end
    return int'(probe_sw_cycles[4] - probe_sw_cycles[3]);
  endfunction

  // A write hit and a read hit follow a read miss, a write miss, or two read
  // misses to different sets, by 1 to 40 cycles (60 behind two misses), so
  // their lookups meet the victim tag writes and the fills' tag writes. The
  // hits go to sets that no miss uses.
  task automatic probe_hits_behind_misses(bit [39:0] hits[$]);
    int     write_worst      = -1;
    string  write_worst_case = "";
    int     read_worst       = -1;
    string  read_worst_case  = "";
    int     writes_open      = 0;
    int     open_worst       = -1;
    int     reads_open       = 0;
    longint miss_gap_worst   = 0;
    longint miss_gap_best    = 0;
    int     behind_write     = 0;
    int     ordered          = 0;
    int     follow_best      = -1;
    int     follow_worst     = -1;

    foreach (hits[i]) begin
      probe_hits[hits[i]] = 1'b1;
      late_return[hits[i]] = PROBE_READ_RETURN;
    end

    for (int situation = 0; situation < 3; situation++) begin
      int last_gap = situation == 2 ? 60 : 40;
      for (int k = 1; k <= last_gap; k++) begin
        bit [39:0]  write_line = hits[k % hits.size()];
        bit [39:0]  read_line  = hits[(k + 4) % hits.size()];
        bit [39:0]  miss_line;
        bit [127:0] miss_plain [4];
        bit [127:0] hit_plain [4];
        string      label;
        string      place;

        probe_origin = -1;
        probe_write_latency = -1;
        probe_read_latency = -1;
        probe_sw_beats.delete();
        probe_sw_cycles.delete();
        probe_on = 1'b1;
        case (situation)
          0: begin
            label = "a read miss";
            issue_read(REGION_SLOT0 + SET_STRIDE * (24 + k % 8) + 40'(64 * (400 + k)));
          end
          1: begin
            label = "a write miss";
            miss_line = REGION_SLOT2 + SET_STRIDE * (24 + k % 8) + 40'(64 * (5 + k));
            issue_write(miss_line);
            last_write_beats(miss_plain);
          end
          default: begin
            label = "two read misses";
            issue_read(REGION_SLOT5 + SET_STRIDE * (24 + k % 8) + 40'(64 * (256 + k)));
            issue_read(REGION_SLOT5 + SET_STRIDE * (16 + k % 8) + 40'(64 * (104 + k)));
          end
        endcase
        wait_cycles(k);
        issue_write(write_line);
        last_write_beats(hit_plain);
        issue_read(read_line);
        wait_drained();
        probe_on = 1'b0;
        if (situation == 2) begin
          if (probe_miss_gap > miss_gap_worst) begin
            miss_gap_worst = probe_miss_gap;
          end
          if (miss_gap_best == 0 || probe_miss_gap < miss_gap_best) begin
            miss_gap_best = probe_miss_gap;
          end
        end

        count({"hits behind ", label});
        if (probe_write_latency < 0 || probe_read_latency < 0) begin
          error($sformatf("no hit latency measured behind a %s at gap %0d", label, k));
        end

        // Write hit
        place = $sformatf("0x%010h, %0d cycles behind %s", write_line, probe_write_gap, label);
        if (situation == 1) begin
          int follow;
          behind_write++;
          follow = judge_write_order(miss_line, miss_plain, write_line, hit_plain, place);
          if (follow >= 0) begin
            ordered++;
            if (follow_best < 0 || follow < follow_best) begin
              follow_best = follow;
            end
            if (follow > follow_worst) begin
              follow_worst = follow;
            end
          end
        end
        if (probe_write_judged) begin
          if (probe_write_latency > WRITE_HIT_LIMIT) begin
            error($sformatf("write hit %s, took %0d cycles, limit %0d", place, probe_write_latency,
                            WRITE_HIT_LIMIT));
          end
          if (probe_write_latency > write_worst) begin
            write_worst = probe_write_latency;
            write_worst_case = place;
          end
        end else begin
          writes_open++;
          if (probe_write_latency > open_worst) begin
            open_worst = probe_write_latency;
          end
        end

        // Read hit
        if (probe_read_judged) begin
          if (probe_read_latency > READ_HIT_LIMIT) begin
            error($sformatf("read hit 0x%010h, %0d cycles behind %s, took %0d cycles, limit %0d", read_line,
                            probe_read_gap, label, probe_read_latency, READ_HIT_LIMIT));
          end
          if (probe_read_latency > read_worst) begin
            read_worst = probe_read_latency;
            read_worst_case = $sformatf("0x%010h, %0d cycles behind %s", read_line, probe_read_gap, label);
          end
          if (probe_read_latency > rd_lat_max) begin
            rd_lat_max = probe_read_latency;
          end
        end else begin
          reads_open++;
        end

        note($sformatf("behind %s, write hit at +%0d took %0d cycles%s, read hit at +%0d took %0d%s", label,
                       probe_write_gap, probe_write_latency, probe_write_judged ? "" : " (not bounded)",
                       probe_read_gap, probe_read_latency, probe_read_judged ? "" : " (not bounded)"));
        wait_cycles(5);
      end
    end

    foreach (hits[i]) begin
      probe_hits.delete(hits[i]);
      late_return.delete(hits[i]);
    end

    $display("FIGURE write_hit_latency_behind_miss_cycles %0d", write_worst);
    note($sformatf("worst write hit behind a miss: %0d cycles, %s", write_worst, write_worst_case));
    note($sformatf("worst read hit behind a miss: %0d cycles, %s", read_worst, read_worst_case));
    note($sformatf("second of two read misses accepted %0d to %0d cycles after the first", miss_gap_best,
                   miss_gap_worst));
    count("two read misses in consecutive cycles");
    if (miss_gap_best != 1) begin
      error($sformatf("two read misses were never accepted in consecutive cycles, %0d at the closest",
                      miss_gap_best));
    end

    // A write hit waits for an older write's beats by the order rule, and the
    // interface gives it no latency bound while the write miss ahead of it is
    // still open. Its data and the order of the beats are judged instead.
    note($sformatf("write hits behind an open write, not bounded: %0d, worst %0d cycles", writes_open,
                   open_worst));
    note($sformatf("write hits behind a write miss in order with correct data: %0d of %0d, first beat %0d to %0d cycles after the miss's last",
                   ordered, behind_write, follow_best, follow_worst));
    count("write hits behind a write miss judged");
    if (behind_write == 0 || ordered != behind_write) begin
      error($sformatf("%0d of %0d write hits behind a write miss left in order with correct data", ordered,
                      behind_write));
    end
    count("write hit bound behind misses");
    if (write_worst < 0) begin
      error("no write hit behind a miss was bounded");
    end
    count("read hit bound behind misses");
    if (read_worst < 0 || reads_open > 0) begin
      error($sformatf("%0d read hits behind a miss came too early to be bounded", reads_open));
    end
  endtask

  // ===========================================================================
  // Test: ordering
  // ===========================================================================

  int fresh_index = 0;

  function automatic bit [39:0] next_fresh_set_line(int tag);
    return REGION_SLOT0 + SET_STRIDE * tag + 40'(64 * (fresh_index % 512));
  endfunction

  task automatic test_ordering();
    cycle_limit = 70000;
    dram_lat_min = 5;
    dram_lat_max = 40;

    // A write hit stream through the pad macros of one set[8] while read
    // misses of the same set[8] fill them. All sets are still fresh here, so
    // the four hit lines and the first miss of each set take the same way,
    // and the stream reads every block of that way in turn. Later misses to
    // the same sets fill the other ways.
    for (int half = 0; half < 2; half++) begin
      bit [39:0] hit_lines [4];
      for (int s = 0; s < 4; s++) begin
        hit_lines[s] = REGION_SLOT0 + SET_STRIDE * 24 + 40'(64 * (256 * half + 100 + s));
        issue_read(hit_lines[s]);
      end
      wait_drained();
      for (int i = 0; i < 256; i++) begin
        wait_queue(8);
        issue_write(hit_lines[i % 4]);
        if (i % 4 == 3) begin
          issue_read(REGION_SLOT2 + SET_STRIDE * (12 + i / 64) + 40'(64 * (256 * half + 110 + (i / 4) % 16)));
        end
      end
      wait_drained();
      count("write hits against fills");
    end

    // Back-to-back pairs on one line and on one set, resident or not
    for (int resident = 0; resident < 2; resident++) begin
      for (int same_line = 0; same_line < 2; same_line++) begin
        for (int order = 0; order < 4; order++) begin
          bit [39:0] first = next_fresh_set_line(1);
          bit [39:0] second = same_line ? first : next_fresh_set_line(2);
          fresh_index++;
          if (resident) begin
            issue_read(first);
            issue_read(second);
            wait_drained();
          end
          if (order[1]) issue_write(first); else issue_read(first);
          if (order[0]) issue_write(second); else issue_read(second);
          wait_drained();
          issue_read(first);
          issue_read(second);
          wait_drained();
          count("back-to-back pairs");
        end
      end
    end

    // Eviction, then the victim's write-back and a read within 20 cycles
    for (int gap = 0; gap < 20; gap += 6) begin
      bit [39:0] victim [4];
      for (int t = 0; t < 4; t++) begin
        victim[t] = REGION_SLOT0 + SET_STRIDE * (3 + t) + 40'(64 * (fresh_index % 512));
        issue_read(victim[t]);
      end
      wait_drained();
      issue_read(REGION_SLOT0 + SET_STRIDE * 7 + 40'(64 * (fresh_index % 512)));
      wait_cycles(gap);
      for (int t = 0; t < 4; t++) begin
        issue_write(victim[t]);
        issue_read(victim[t]);
      end
      wait_drained();
      fresh_index++;
      count("eviction then write-back");
    end

    // All four ways pinned by slow reads, then by writes without their data
    dram_lat_min = 300;
    dram_lat_max = 300;
    for (int t = 0; t < 5; t++) begin
      issue_read(REGION_SLOT0 + SET_STRIDE * (10 + t) + 40'(64 * 300));
    end
    issue_read(REGION_SLOT0 + 40'(64 * 301));
    issue_write(REGION_SLOT0 + SET_STRIDE * 15 + 40'(64 * 300));
    wait_drained();
    dram_lat_min = 5;
    dram_lat_max = 40;
    wdata_allow = 0;
    for (int t = 0; t < 4; t++) begin
      issue_write(REGION_SLOT0 + SET_STRIDE * (16 + t) + 40'(64 * 302));
    end
    issue_read(REGION_SLOT0 + SET_STRIDE * 20 + 40'(64 * 302));
    wait_cycles(400);
    wdata_allow = -1;
    wait_drained();
    count("all ways pinned");

    // One miss followed by two hits
    for (int r = 0; r < 4; r++) begin
      bit [39:0] hit_a = REGION_SLOT2 + 40'(64 * (400 + 2 * r));
      bit [39:0] hit_b = REGION_SLOT2 + 40'(64 * (401 + 2 * r));
      issue_read(hit_a);
      issue_read(hit_b);
      wait_drained();
      issue_read(REGION_SLOT5 + SET_STRIDE * r + 40'(64 * (410 + r)));
      issue_read(hit_a);
      issue_read(hit_b);
      wait_drained();
      count("miss then two hits");
    end

    // A second access to a line in every cycle around its fill completion
    for (int gap = 0; gap < 48; gap++) begin
      bit [39:0] line = REGION_SLOT0 + SET_STRIDE * (21 + gap % 8) + 40'(64 * (gap * 5 % 512));
      if (gap % 2 == 0) issue_read(line); else issue_write(line);
      wait_cycles(gap);
      issue_read(line);
      wait_drained();
      issue_write(line);
      issue_read(line);
      wait_drained();
      count("access during fill completion");
    end

    // Bursts of misses from an idle ring
    for (int burst = 0; burst < 3; burst++) begin
      wait_cycles(60);
      for (int i = 0; i < 12; i++) begin
        bit [39:0] line = REGION_SLOT5 + SET_STRIDE * (4 + burst) + 40'(64 * (i * 40 % 512));
        if (burst == 2 && i % 2 == 1) issue_write(line); else issue_read(line);
      end
      wait_drained();
      count("miss bursts from idle");
    end

    // A write hit whose data the fabric sends only once its request is taken
    // and the read misses ahead of it have returned their data north. Two
    // younger read misses follow it, and the last older miss shares its set.
    for (int r = 0; r < 3; r++) begin
      int          older = 4 + 4 * r;
      int unsigned write_seq;
      int          reads_before;
      longint      deadline;
      bit [39:0]   write_line = REGION_SLOT0 + SET_STRIDE * 30 + 40'(64 * (470 + r));

      issue_read(write_line);
      wait_drained();
      wdata_allow = 0;
      reads_before = reads_done;
      for (int i = 0; i < older; i++) begin
        int set = (i == older - 1) ? 470 + r : (i * 29 + 5 * r) % 512;
        issue_read(REGION_SLOT5 + SET_STRIDE * (8 + r) + 40'(64 * set));
      end
      write_seq = next_seq + older;
      issue_write(write_line);
      issue_read(REGION_SLOT5 + SET_STRIDE * 11 + 40'(64 * (480 + r)));
      issue_read(REGION_SLOT5 + SET_STRIDE * 11 + 40'(64 * (490 + r)));

      deadline = cycle + 5000;
      while (next_seq <= write_seq || reads_done < reads_before + older) begin
        if (cycle > deadline) begin
          error($sformatf("write 0x%010h without its data: request taken %0d, %0d of %0d older reads returned",
                          write_line, next_seq > write_seq, reads_done - reads_before, older));
          break;
        end
        @(negedge clk);
      end
      wdata_allow = -1;
      wait_drained();
      issue_read(write_line);
      wait_drained();
      count("write data after older read misses");
    end

    // A single write miss from an idle engine, its data first with the
    // request and then only after the request is taken
    for (int r = 0; r < 2; r++) begin
      bit [39:0]   line = REGION_SLOT0 + SET_STRIDE * 31 + 40'(64 * (475 + r));
      bit [31:0]   status_word;
      int unsigned write_seq;
      longint      deadline;

      wait_cycles(60);
      poll_status(STATUS_IDLE, 1'b1, 20, status_word);
      wdata_allow = r == 0 ? -1 : 0;
      write_seq = next_seq;
      issue_write(line);
      deadline = cycle + 2000;
      while (next_seq <= write_seq && cycle <= deadline) begin
        @(negedge clk);
      end
      if (next_seq <= write_seq) begin
        error($sformatf("lone write miss 0x%010h not accepted", line));
      end
      wdata_allow = -1;
      wait_drained();
      issue_read(line);
      wait_drained();
      count("write miss from idle");
    end

    // A read hit waits behind two slow reads, so its pads are not yet
    // prefetched, while four misses to its set look for victims. Its way
    // stays pinned until its data has left, so the misses must not take it.
    dram_lat_min = 200;
    dram_lat_max = 200;
    for (int r = 0; r < 4; r++) begin
      int        set = 330 + 3 * r;
      bit [39:0] pinned = REGION_SLOT0 + SET_STRIDE * 5 + 40'(64 * set);
      issue_read(pinned);
      wait_drained();
      issue_read(REGION_SLOT2 + SET_STRIDE * 5 + 40'(64 * set));
      issue_read(REGION_SLOT5 + SET_STRIDE * 5 + 40'(64 * (set + 1)));
      issue_read(pinned);
      for (int t = 0; t < 4; t++) begin
        bit [39:0] line = REGION_SLOT0 + SET_STRIDE * (6 + t) + 40'(64 * set);
        if (r[0] && t[0]) issue_write(line); else issue_read(line);
      end
      wait_drained();
      issue_read(pinned);
      wait_drained();
      count("read pinned against misses");
    end

    // Two read misses wait south while the controller holds s_req_ready
    // low, behind two or six older misses whose requests have left. The
    // controller takes them again at steps of 6 or 10 cycles across the
    // fills of all four or eight lines, and returns the data with changing
    // gaps.
    for (int round = 0; round < 52; round++) begin
      int older = round < 26 ? 2 : 6;
      int hold = (older == 2 ? 6 : 10) * (round % 26);
      dram_lat_min = 4 + round % 7;
      dram_lat_max = dram_lat_min + 3 * (round % 11);
      srd_valid_pct = round % 3 == 0 ? 60 : 100;
      for (int i = 0; i < older; i++) begin
        issue_read(region_base(i % 3) + SET_STRIDE * (16 + i % 4) + 40'(64 * ((37 * i + 11 * round) % 512)));
      end
      while (fab_req_q.size() > 0 || exp_sreq_q.size() > 0) begin
        @(negedge clk);
      end
      sreq_hold = 1'b1;
      for (int i = 0; i < 2; i++) begin
        issue_read(region_base(round % 3) + SET_STRIDE * (20 + i) + 40'(64 * ((53 * round + 3 * i) % 512)));
      end
      wait_cycles(hold);
      sreq_hold = 1'b0;
      wait_drained();
      count("read misses held south");
    end
    srd_valid_pct = 100;

    // A read miss waits in the south request queue, behind a plaintext read
    // that the controller does not take, while the fills of the older misses
    // complete. The controller takes requests again once the last older
    // read's first beat has left north, which is before the waiting read's
    // own fill can have completed. With one older miss and then seven, the
    // waiting read takes miss entry 1 and then 7. Rounds of 3 and 9 requests
    // move it through every entry of the eight-entry queue.
    dram_lat_min = 4;
    dram_lat_max = 4;
    for (int round = 0; round < 16; round++) begin
      int        older = round < 8 ? 1 : 7;
      int        reads_before = reads_done;
      bit [39:0] line [8];
      longint    deadline;

      for (int i = 0; i < 8; i++) begin
        line[i] = REGION_SLOT5 + SET_STRIDE * (24 + round % 8) + 40'(64 * (16 * i + round));
      end
      for (int i = 0; i < older; i++) begin
        issue_read(line[i]);
      end
      while (fab_req_q.size() > 0 || exp_sreq_q.size() > 0) begin
        @(negedge clk);
      end
      sreq_hold = 1'b1;
      issue_read(REGION_NONE + 40'(64 * (450 + round)));
      issue_read(line[0] + 40'(64 * 256));
      deadline = cycle + 2000;
      while (reads_done - reads_before < older - 1 || (reads_done - reads_before == older - 1 && nr_beat == 0)) begin
        if (cycle > deadline) begin
          error($sformatf("older reads of round %0d not returned while the controller held requests", round));
          break;
        end
        @(negedge clk);
      end
      sreq_hold = 1'b0;
      wait_drained();
      count("read miss queued across older fills");
    end

    second_read_behind_miss();
    victim_access_behind_eviction();
    fill_drain_stall();
  endtask

  // ===========================================================================
  // Counterexamples of the lookup model
  // ===========================================================================

  // A set that no request has used since reset, so its pseudo-LRU tree and
  // tags are still in their reset state
  function automatic int untouched_set();
    while (set_cursor < 512 && set_touched.exists(set_cursor)) begin
      set_cursor++;
    end
    if (set_cursor == 512) begin
      end_run("no untouched set left for the lookup model's tests");
      return 0;
    end
    set_touched[set_cursor] = 1'b1;
    return set_cursor;
  endfunction

  function automatic void issue_line(bit [39:0] addr, bit write);
    if (write) begin
      issue_write(addr);
    end else begin
      issue_read(addr);
    end
  endfunction

  // The second request is presented so that it is accepted distance cycles
  // after the first, or later where n_req_ready refuses it. Both must be the
  // only requests in flight.
  task automatic send_pair(bit [39:0] first, bit first_write, bit [39:0] second, bit second_write,
                           int distance, output int reached);
    int unsigned first_seq = next_seq;

    issue_line(first, first_write);
    if (distance == 1) begin
      issue_line(second, second_write);
    end
    while (next_seq <= first_seq) begin
      @(negedge clk);
    end
    pair_origin = last_accept;
    pair_second_seq = first_seq + 1;
    pair_tracking = 1'b1;
    if (distance > 1) begin
      wait_cycles(distance - 2);
      issue_line(second, second_write);
    end
    while (next_seq <= first_seq + 1) begin
      @(negedge clk);
    end
    pair_tracking = 1'b0;
    reached = int'(last_accept - pair_origin);
    distance_reached[reached] = 1'b1;
  endtask

  // Every distance up to last was reached, or refused by the request port
  function automatic void check_distances(string name, int last);
    string reached_list = "";
    string refused_list = "";
    for (int d = 1; d <= last; d++) begin
      if (distance_reached.exists(d)) begin
        reached_list = {reached_list, $sformatf(" %0d", d)};
      end else if (distance_refused.exists(d)) begin
        refused_list = {refused_list, $sformatf(" %0d", d)};
      end else begin
        error($sformatf("%s: no request was presented at distance %0d", name, d));
      end
    end
    note($sformatf("%s: accepted at%s, refused at%s", name, reached_list,
                   refused_list == "" ? " none" : refused_list));
    distance_reached.delete();
    distance_refused.delete();
  endfunction

  // A read of a line that misses, and a second read of the line accepted 1
  // to 8 cycles later, which must join the first miss and take no second
  // way. The set holds zero to three older lines, so the line takes another
  // way in each round. A second way would evict an older line or leave the
  // line in two ways, so every line of the set is then written on its own
  // and must hit within the bound, and read back.
  task automatic second_read_behind_miss();
    dram_lat_min = 8;
    dram_lat_max = 8;
    for (int distance = 1; distance <= 8; distance++) begin
      for (int older = 0; older < 4; older++) begin
        int        set = untouched_set();
        bit [39:0] lines [$];
        bit [39:0] line;
        int        reached;
        int        errors_before = error_count;

        for (int t = 0; t <= older; t++) begin
          lines.push_back(REGION_SLOT0 + SET_STRIDE * (26 + t) + 40'(64 * set));
        end
        line = lines[older];
        for (int t = 0; t < older; t++) begin
          issue_read(lines[t]);
        end
        wait_drained();

        send_pair(line, 1'b0, line, 1'b0, distance, reached);
        wait_drained();

        foreach (lines[i]) begin
          expect_hit[lines[i]] = 1'b1;
          issue_write(lines[i]);
          wait_drained();
          expect_hit.delete(lines[i]);
        end
        foreach (lines[i]) begin
          issue_read(lines[i]);
        end
        wait_drained();
        count("second read behind a miss");
        if (error_count > errors_before) begin
          note($sformatf("second read of 0x%010h at distance %0d, %0d older lines: %0d errors", line, reached,
                         older, error_count - errors_before));
        end
      end
    end
    check_distances("second read behind a miss", 8);
  endtask

  // Four lines fill a set in the order of its pseudo-LRU tree, so the first
  // of them is the least recently used. A read of a fifth line misses and
  // evicts it, and a write or read of the evicted line follows 1 to 8
  // cycles later. The write's data is held until the fifth line has
  // returned its data, which is after its pads were written into the
  // victim's way, so a write that took the old way would be encrypted with
  // the fifth line's pads. A read would likewise return with them. The four
  // lines are sent back to back, so each holds a miss entry of its own and
  // the fifth line reuses the entry of the first.
  task automatic victim_access_behind_eviction();
    dram_lat_min = 8;
    dram_lat_max = 8;

    // The fifth line of a fresh set evicts the first, judged in a set of its
    // own with the same history, because in the tests below the evicted line
    // comes back at once
    begin
      int        set = untouched_set();
      bit [39:0] lines [5];
      bit        kept = 1'b1;
      for (int t = 0; t < 5; t++) begin
        lines[t] = REGION_SLOT0 + SET_STRIDE * (26 + t) + 40'(64 * set);
      end
      for (int t = 0; t < 4; t++) begin
        issue_read(lines[t]);
      end
      wait_drained();
      issue_read(lines[4]);
      wait_drained();
      for (int t = 1; t < 5 && kept; t++) begin
        check_residency("fifth line of a fresh set", set, lines[t], 1'b1, kept);
      end
      if (kept) begin
        check_residency("fifth line of a fresh set", set, lines[0], 1'b0, kept);
      end
    end

    for (int write = 1; write >= 0; write--) begin
      string name = write ? "victim written behind its eviction" : "victim read behind its eviction";
      for (int distance = 1; distance <= 8; distance++) begin
        int        set = untouched_set();
        bit [39:0] lines [5];
        int        reached;
        int        reads_before;
        longint    deadline;
        bit        kept;
        int        errors_before = error_count;

        for (int t = 0; t < 5; t++) begin
          lines[t] = REGION_SLOT0 + SET_STRIDE * (26 + t) + 40'(64 * set);
        end
        for (int t = 0; t < 4; t++) begin
          issue_read(lines[t]);
        end
        wait_drained();

        wdata_allow = write ? 0 : -1;
        reads_before = reads_done;
        send_pair(lines[4], 1'b0, lines[0], write[0], distance, reached);
        deadline = cycle + 2000;
        while (reads_done == reads_before && cycle <= deadline) begin
          @(negedge clk);
        end
        if (reads_done == reads_before) begin
          error($sformatf("%s: read of 0x%010h did not return", name, lines[4]));
        end
        wdata_allow = -1;
        wait_drained();

        // Evicted line read back
        issue_read(lines[0]);
        wait_drained();

        // The evicted line took the way of the second line, where the tree
        // pointed after the fifth line's allocation
        kept = 1'b1;
        for (int t = 0; t < 5 && kept; t++) begin
          if (t != 1) begin
            check_residency(name, set, lines[t], 1'b1, kept);
          end
        end
        if (kept) begin
          check_residency(name, set, lines[1], 1'b0, kept);
        end
        count(name);
        if (error_count > errors_before) begin
          note($sformatf("%s, 0x%010h at distance %0d: %0d errors", name, lines[0], reached,
                         error_count - errors_before));
        end
      end
      check_distances(name, 8);
    end
  endtask

  // ===========================================================================
  // Fill drain stall
  // ===========================================================================

  function automatic int untouched_set_in_half(int half);
    for (int set = 256 * half; set < 256 * half + 256; set++) begin
      if (!set_touched.exists(set)) begin
        set_touched[set] = 1'b1;
        return set;
      end
    end
    end_run($sformatf("no untouched set left in half %0d", half));
    return 0;
  endfunction

  // A write hit at the front of the write stream reserves the pad macro of
  // its next block before it issues (specification, section 10.3), so while
  // the controller holds s_wdata_ready low that macro is closed to fills.
  // Line H is made resident in an unused set, and two writes of H follow
  // with s_wdata_ready low. The first fills the south output stage and the
  // second waits with block 0 of H's way reserved. Four read misses follow,
  // the first in another unused set of the same half, so it takes the way
  // that H took and its block 0 cannot be written. The blocks behind it fill
  // the fill FIFO, and those finished after them go round the ring until
  // the controller takes write beats again. The controller returns the
  // reads' data past the two writes. No read may return north during the
  // hold, which shows that the drain was held with every read's data
  // delivered. Every line must then return and be written with its own pads,
  // and a miss stream must reach the miss pad rate again.
  localparam int RING_MISSES = 4;

  task automatic fill_drain_stall();
    int  holds [2] = '{200, 400};
    real rate;

    dram_lat_min = 8;
    dram_lat_max = 8;
    for (int half = 0; half < 2; half++) begin
      bit [39:0] hold_line = REGION_SLOT2 + SET_STRIDE * 22 + 40'(64 * untouched_set_in_half(half));
      bit [39:0] misses [RING_MISSES];
      int        south_before;
      longint    north_before;
      longint    deadline;

      misses[0] = REGION_SLOT2 + SET_STRIDE * 22 + 40'(64 * untouched_set_in_half(half));
      for (int i = 1; i < RING_MISSES; i++) begin
        misses[i] = REGION_SLOT2 + SET_STRIDE * 23 + 40'(64 * (40 * i + 7 * half));
      end
      issue_read(hold_line);
      wait_drained();

      south_before = south_requests;
      swd_hold = 1'b1;
      dram_reads_pass = 1'b1;
      issue_write(hold_line);
      issue_write(hold_line);
      wait_cycles(20);
      foreach (misses[i]) begin
        issue_read(misses[i]);
      end

      // Every request south and every read's data delivered, then the hold
      deadline = cycle + 2000;
      while (south_requests - south_before < 2 + RING_MISSES || south_owed > 0) begin
        if (cycle > deadline) begin
          end_run($sformatf("drain stall: %0d of %0d requests south and %0d read beats owed", south_requests - south_before,
                            2 + RING_MISSES, south_owed));
          break;
        end
        @(negedge clk);
      end
      north_before = north_valid_cycles;
      wait_cycles(holds[half]);
      count("fill drain held by a reserved pad macro");
      if (north_valid_cycles != north_before) begin
        error($sformatf("read data left north during the drain stall of half %0d, so the fills were not held and no block had to go round the ring",
                        half));
      end
      note($sformatf("drain held %0d cycles with the pads of %0d read misses owed, behind a write of 0x%010h",
                     holds[half], RING_MISSES, hold_line));
      swd_hold = 1'b0;
      wait_drained(3000);
      dram_reads_pass = 1'b0;

      // Pads written after the stall, read and written as hits
      foreach (misses[i]) begin
        issue_read(misses[i]);
      end
      wait_drained();
      foreach (misses[i]) begin
        expect_hit[misses[i]] = 1'b1;
        issue_write(misses[i]);
        wait_drained();
        expect_hit.delete(misses[i]);
      end
      count("lines of a drain stall read back");
    end

    // Miss stream after the stalls
    dram_lat_min = 20;
    dram_lat_max = 30;
    miss_stamps.delete();
    miss_tp_on = 1'b1;
    for (int i = 0; i < 48; i++) begin
      wait_queue(6);
      issue_read(REGION_SLOT2 + SET_STRIDE * 24 + 40'(64 * i));
      issue_write(REGION_SLOT2 + SET_STRIDE * 25 + 40'(64 * i));
    end
    wait_drained();
    miss_tp_on = 1'b0;
    miss_stamps.sort();
    rate = stream_rate(miss_stamps, 4);
    $display("FIGURE miss_pad_blocks_per_cycle_after_stall %0.3f", rate);

    // Judged as printed, to two decimals
    count("miss pad rate after a drain stall");
    if (rate < MISS_PAD_RATE - 0.005) begin
      error($sformatf("miss stream after the drain stalls at %0.3f pad blocks per cycle, below %0.2f", rate,
                      MISS_PAD_RATE));
    end
  endtask

  // ===========================================================================
  // Test: rdata_stall
  // ===========================================================================

  task automatic test_rdata_stall();
    int lengths [4] = '{1, 2, 4, 7};
    cycle_limit = 45000;
    dram_lat_min = 4;
    dram_lat_max = 20;

    for (int resident = 0; resident < 2; resident++) begin
      for (int position = 0; position < 4; position++) begin
        foreach (lengths[l]) begin
          int base = 64 * (resident * 64 + position * 16 + l * 4);
          if (resident) begin
            for (int i = 0; i < 4; i++) begin
              issue_read(REGION_SLOT2 + 40'(base + 64 * i));
            end
            wait_drained();
          end
          stall_position = position;
          stall_length = lengths[l];
          for (int i = 0; i < 4; i++) begin
            issue_read((resident ? REGION_SLOT2 : REGION_SLOT5) + 40'(base + 64 * i));
          end
          wait_drained();
          stall_position = -1;
          count("n_rdata_ready drops");
        end
      end
    end

    second_read_behind_full_buffer();

    // Random drops under mixed traffic
    nrd_ready_pct = 60;
    random_traffic(150, 70, 1);
    wait_drained();
    nrd_ready_pct = 100;
  endtask

  // ===========================================================================
  // Second read behind a full read-return buffer
  // ===========================================================================

  // The fabric holds n_rdata_ready low while it sends 29 plaintext reads,
  // read R1 of line L, two more plaintext reads, a read miss X of another
  // line and read R2 of L. The 32 reads ahead of X can reserve every line of
  // the read-return buffer, so X and R2 wait in the engine (interface,
  // section 2.3). The fabric takes read data again a set number of cycles
  // after R1 left south. The short holds let R2 be looked up while R1's miss
  // is still busy, and the long ones keep R2 waiting until R1's fill has
  // completed and X has taken a miss entry, which may be R1's. R2 must
  // return the plaintext of L, and L must then be written as a hit. X shares
  // L's set in every other round. The short holds run a second time with
  // n_rdata_ready dropped for one cycle in every line after the release,
  // which moves R2's lookup against R1's fill by other steps.
  localparam int BUFFER_LINES = 32;

  task automatic second_read_behind_full_buffer();
    int holds [$];
    bit drops [$];
    int full_rounds = 0;
    int reserved_fewest = BUFFER_LINES;
    int reserved_most = 0;
    int latency_min = dram_lat_min;
    int latency_max = dram_lat_max;

    for (int pass = 0; pass < 2; pass++) begin
      for (int hold = 0; hold <= (pass == 0 ? 40 : 16); hold++) begin
        holds.push_back(hold);
        drops.push_back(pass[0]);
      end
    end
    holds.push_back(56);
    holds.push_back(80);
    holds.push_back(120);
    drops.push_back(1'b0);
    drops.push_back(1'b0);
    drops.push_back(1'b0);

    dram_lat_min = 8;
    dram_lat_max = 8;
    foreach (holds[r]) begin
      bit [39:0] line = REGION_SLOT0 + SET_STRIDE * 9 + 40'(64 * (256 + r));
      bit [39:0] other = REGION_SLOT0 + SET_STRIDE * 10 + 40'(64 * (r % 2 == 0 ? 256 + r : 320 + r));
      int        south_before;
      int        reserved;
      longint    deadline;
      int        errors_before = error_count;

      wait_drained();
      south_before = south_requests;
      nrd_hold = 1'b1;
      for (int i = 0; i < BUFFER_LINES - 3; i++) begin
        issue_read(REGION_NONE + 40'(64 * (100 + i)));
      end
      issue_read(line);
      issue_read(REGION_NONE + 40'(64 * 140));
      issue_read(REGION_NONE + 40'(64 * 141));
      issue_read(other);
      issue_read(line);

      // R1 is read 30
      deadline = cycle + 2000;
      while (south_requests - south_before < BUFFER_LINES - 2) begin
        if (cycle > deadline) begin
          end_run($sformatf("full read-return buffer: read 0x%010h never left south", line));
          break;
        end
        @(negedge clk);
      end
      wait_cycles(holds[r]);

      // No read line has left north, so at most 32 reads may have left south
      reserved = south_requests - south_before;
      count("reads south while the read-return buffer is full");
      if (reserved > BUFFER_LINES) begin
        error($sformatf("%0d reads left south with no line returned north, more than the %0d buffer lines", reserved,
                        BUFFER_LINES));
      end
      if (reserved < reserved_fewest) begin
        reserved_fewest = reserved;
      end
      if (reserved > reserved_most) begin
        reserved_most = reserved;
      end
      if (reserved == BUFFER_LINES) begin
        full_rounds++;
      end
      stall_position = drops[r] ? 1 : -1;
      stall_length = 1;
      nrd_hold = 1'b0;
      wait_drained(3000);
      stall_position = -1;

      expect_hit[line] = 1'b1;
      issue_write(line);
      wait_drained();
      expect_hit.delete(line);
      issue_read(line);
      wait_drained();
      count("second read behind a full read-return buffer");
      if (error_count > errors_before) begin
        note($sformatf("second read of 0x%010h released %0d cycles after its miss left south, drops %0d: %0d errors",
                       line, holds[r], drops[r], error_count - errors_before));
      end
    end

    note($sformatf("second read behind a full buffer: %0d rounds, %0d to %0d reads south at the release, %0d with all %0d lines reserved",
                   holds.size(), reserved_fewest, reserved_most, full_rounds, BUFFER_LINES));
    count("read-return buffer filled");
    if (full_rounds == 0) begin
      error("the read-return buffer was never full when the fabric took read data again");
    end
    dram_lat_min = latency_min;
    dram_lat_max = latency_max;
  endtask

  // ===========================================================================
  // Test: rotate
  // ===========================================================================

  task automatic rotate_slot(int slot);
    slot_key[slot] = random_beat();
    slot_nonce[slot] = 64'(random_beat());
    load_key(slot, slot_key[slot], slot_nonce[slot]);
  endtask

  function automatic bit [39:0] slot_region(int slot);
    case (slot)
      0: return REGION_SLOT0;
      1: return REGION_SLOT1;
      2: return REGION_SLOT2;
      3: return REGION_SLOT3;
      4: return REGION_SLOT4;
      default: return REGION_SLOT5;
    endcase
  endfunction

  task automatic test_rotate();
    bit [39:0] line;
    cycle_limit = 40000;
    dram_lat_min = 5;
    dram_lat_max = 60;

    // Rotations under traffic
    start_traffic(500, 50, 3);
    wait_cycles(300);
    rotate_slot(0);
    rotate_slot(2);
    wait_cycles(200);
    rotate_slot(0);
    rotate_slot(5);

    // A reserved slot, and a rotation while one runs, are refused
    reg_write(ROTATE, 32'h6, 1'b1);
    reg_write(ROTATE, 32'h7, 1'b1);
    slot_key[5] = random_beat();
    slot_nonce[5] = 64'(random_beat());
    begin
      bit [11:0] addrs [$];
      bit [31:0] values [$];
      for (int i = 0; i < 4; i++) begin
        addrs.push_back(STAGE_KEY + 12'(4 * i));
        values.push_back(slot_key[5][32 * i +: 32]);
      end
      addrs.push_back(STAGE_NONCE);
      values.push_back(slot_nonce[5][31:0]);
      addrs.push_back(STAGE_NONCE + 12'h004);
      values.push_back(slot_nonce[5][63:32]);
      addrs.push_back(ROTATE);
      values.push_back(32'h5);
      write_list(addrs, values);
    end
    reg_write(ROTATE, 32'h5, 1'b1);
    begin
      bit [31:0] status_word;
      poll_status(STATUS_ROTATE_BUSY, 1'b0, 400, status_word);
    end

    // Enable change under traffic
    reg_write(CTRL, 32'h0);
    wait_cycles(300);
    reg_write(CTRL, 32'h1);
    wait_traffic();
    wait_drained();

    // Remap between a read miss and the write-back of the same line
    for (int r = 0; r < 3; r++) begin
      line = REGION_SLOT2 + SET_STRIDE * (20 + r) + 40'(64 * 333);
      dram_lat_min = 120;
      dram_lat_max = 120;
      issue_read(line);
      wait_cycles(10);
      reg_write(REGION + 12'h018, {1'b1, 28'h0, 3'(r == 0 ? 5 : (r == 1 ? 0 : 2))});
      issue_write(line);
      issue_read(line);
      wait_drained();
      count("remap between read and write-back");
    end
    dram_lat_min = 5;
    dram_lat_max = 60;

    // Region entry moved under traffic, EN first as software must
    start_traffic(200, 50, 2);
    wait_cycles(200);
    reg_write(REGION + 12'h008, {1'b0, 28'h0, 3'd0});
    reg_write(REGION + 12'h000, 32'h00040);
    reg_write(REGION + 12'h004, 32'h000ff);
    reg_write(REGION + 12'h008, {1'b1, 28'h0, 3'd2});
    wait_traffic();
    wait_drained();

    // Keys in the three idle slots, entries 5 to 7 for them, and entry 0
    // back at its first range
    rotate_slot(1);
    rotate_slot(3);
    rotate_slot(4);
    begin
      bit [11:0] addrs [$];
      bit [31:0] values [$];
      region_writes(addrs, values, 0, 28'h00000, 28'h000ff, 0, 1'b1);
      region_writes(addrs, values, 5, 28'h00500, 28'h005ff, 1, 1'b1);
      region_writes(addrs, values, 6, 28'h00600, 28'h006ff, 3, 1'b1);
      region_writes(addrs, values, 7, 28'h00700, 28'h007ff, 4, 1'b1);
      write_list(addrs, values);
    end

    // Read misses, then write and read hits, then write misses, in all six
    // slots in turn, so that pad jobs of different slots follow each other
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 6; k++) begin
          bit [39:0] fill_line = slot_region(k) + SET_STRIDE * i + 40'(64 * (40 + 7 * k + 3 * i));
          bit [39:0] new_line = slot_region(k) + SET_STRIDE * (4 + i) + 40'(64 * (90 + 5 * k + 11 * i));
          case (phase)
            0: issue_read(fill_line);
            1: begin
              issue_write(fill_line);
              issue_read(fill_line);
            end
            default: begin
              issue_write(new_line);
              issue_read(new_line);
            end
          endcase
        end
      end
      wait_drained();
    end
    count("six slots with their own keys");
  endtask

  // ===========================================================================
  // Test: core_reset
  // ===========================================================================

  task automatic pulse_core_reset(real length_ns);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Channel beat counters for the reset points
  int n_wdata_beats = 0;
  int s_wdata_beats = 0;
  int s_rdata_beats = 0;
  int n_rdata_beats = 0;

  always @(posedge clk) begin
    if (rst_n && checking_on) begin
      if (n_wdata_valid && n_wdata_ready) n_wdata_beats++;
      if (s_wdata_valid && s_wdata_ready) s_wdata_beats++;
      if (s_rdata_valid && s_rdata_ready) s_rdata_beats++;
      if (n_rdata_valid && n_rdata_ready) n_rdata_beats++;
    end
  end

  function automatic bit mid_line(int channel);
    case (channel)
      0: return n_wdata_beats % 4 == 2;
      1: return s_wdata_beats % 4 == 2;
      2: return s_rdata_beats % 4 == 2;
      default: return n_rdata_beats % 4 == 2;
    endcase
  endfunction

  task automatic test_core_reset();
    int        status;
    bit [31:0] data;
    longint    transfer_cycles;
    bit [31:0] value;

    cycle_limit = 90000;
    dram_lat_min = 5;
    dram_lat_max = 30;

    // Reset in mid-line on each data channel, with APB transfers during and after
    for (int channel = 0; channel < 4; channel++) begin
      int waited = 0;
      start_traffic(100000, 50, 0);
      wait_cycles(150);
      while (!mid_line(channel)) begin
        @(posedge clk);
        waited++;
        if (waited > 5000) begin
          end_run($sformatf("channel %0d never reached mid-line", channel));
        end
      end
      traffic_stop = 1'b1;
      fork
        pulse_core_reset(RESET_MIN_NS + 0.5);
      join_none
      #(1.0);

      // Presented for the first cycle after the reset
      issue_write(REGION_SLOT0 + 40'(64 * (500 + channel)));
      issue_read(REGION_SLOT0 + 40'(64 * (510 + channel)));
      fork
        begin
          int during;
          bit [31:0] after;
          apb_write(REGION + 12'h070, 32'h00001234 + channel, during);
          wait (rst_n === 1'b1);
          wait_cycles(8);
          read_expect_okay(REGION + 12'h070, after);
          count("APB during core reset");
          if (during == APB_SLVERR && after != 0) begin
            error("APB write answered an error but changed the register");
          end
          if (during == APB_OKAY && after != 32'h00001234 + channel) begin
            error($sformatf("REGION_BASE7 reads 0x%08h after an OKAY write begun in the reset", after));
          end
        end
      join_none
      wait (rst_n === 1'b1);
      wait_traffic();
      wait_ready();
      wait_drained();
      count("core resets in mid-line");
      configure_short();
      issue_read(REGION_SLOT0 + 40'(64 * (500 + channel)));
      wait_drained();
    end

    // A long reset holds every transfer that reaches the core
    fork
      pulse_core_reset(300.0);
    join_none
    #(30.0);
    apb_write(REGION + 12'h070, 32'h00005678, status);
    count("APB error in core reset");
    if (status != APB_SLVERR) begin
      error($sformatf("APB write inside a core reset answered %0d", status));
    end
    wait (rst_n === 1'b1);
    wait_cycles(8);
    read_expect_okay(REGION + 12'h070, data);
    if (data != 0) begin
      error("APB write inside a core reset changed the register");
    end
    wait_ready();

    // Length of one write transfer in clk cycles
    begin
      longint start = cycle;
      apb_write(REGION + 12'h070, 32'h0, status);
      transfer_cycles = cycle - start;
      note($sformatf("one APB write takes %0d clk cycles", transfer_cycles));
    end

    // Writes begun inside a core reset
    for (int delay = 2; delay < 58; delay += 13) begin
      int during;
      value = 32'h0abc0000 + 32'(delay);
      fork
        pulse_core_reset(RESET_MIN_NS + 0.5);
      join_none
      wait (rst_n === 1'b0);
      wait_cycles(delay);
      apb_write(REGION + 12'h070, value, during);
      wait (rst_n === 1'b1);
      wait_cycles(6);
      read_expect_okay(REGION + 12'h070, data);
      count("APB write begun in core reset");
      if (during == APB_SLVERR && data != 0) begin
        error("write answered an error but changed the register");
      end
      if (during == APB_OKAY && data != value) begin
        error($sformatf("write begun in a core reset answered OKAY but left 0x%08h", data));
      end
    end

    // Core reset in every clk cycle of an APB write: an answer before or in
    // the reset means the reset cleared the write
    for (longint offset = 0; offset <= transfer_cycles + 2; offset++) begin
      int during;
      value = 32'h0abc0000 + 32'(offset + 100);
      fork
        apb_write(REGION + 12'h070, value, during);
      join_none
      wait (apb_psel === 1'b1);
      wait_cycles(int'(offset));
      pulse_core_reset(RESET_MIN_NS + 0.5);
      wait (reg_ops_done == reg_ops_issued && rst_n === 1'b1);
      wait_cycles(6);
      read_expect_okay(REGION + 12'h070, data);
      count("core reset across APB write");
      if (data != 0) begin
        error($sformatf("core reset %0d cycles into a write: answer %0d, register 0x%08h", offset, during, data));
      end
    end

    // And in every clk cycle of an APB read
    for (longint offset = 0; offset <= transfer_cycles + 2; offset++) begin
      int during;
      bit [31:0] result;
      value = 32'h0def0000 + 32'(offset);
      apb_write(REGION + 12'h070, value, status);
      fork
        apb_read(REGION + 12'h070, result, during);
      join_none
      wait (apb_psel === 1'b1);
      wait_cycles(int'(offset));
      pulse_core_reset(RESET_MIN_NS + 0.5);
      wait (reg_ops_done == reg_ops_issued && rst_n === 1'b1);
      count("core reset across APB read");
      if (during == APB_OKAY && result != value && result != 0) begin
        error($sformatf("core reset %0d cycles into a read: OKAY with 0x%08h", offset, result));
      end
      wait_cycles(6);
    end

    // Traffic after the last reset
    wait_ready();
    configure_short();
    random_traffic(60, 50, 1);
    wait_drained();
  endtask

  // ===========================================================================
  // Test: apb_reset
  // ===========================================================================

  task automatic pulse_apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic test_apb_reset();
    int        status;
    bit [31:0] data;
    bit [31:0] shadow;
    longint    transfer_cycles;

    cycle_limit = 80000;
    dram_lat_min = 5;
    dram_lat_max = 30;
    start_traffic(100000, 50, 1);

    begin
      longint start = cycle;
      apb_write(REGION + 12'h070, 32'h0, status);
      transfer_cycles = cycle - start;
      note($sformatf("one APB write takes %0d clk cycles", transfer_cycles));
    end
    shadow = 0;

    // APB reset in every clk cycle of a write and of a read
    for (longint offset = 0; offset <= transfer_cycles + 2; offset++) begin
      for (int write = 1; write >= 0; write--) begin
        bit [31:0] value = 32'h0050_0000 + 32'(offset);
        bit [31:0] result;
        int        cut_status;
        fork
          if (write) apb_write(REGION + 12'h070, value, cut_status);
          else apb_read(REGION + 12'h070, result, cut_status);
        join_none
        wait (apb_psel === 1'b1);
        wait_cycles(int'(offset));
        #(period_ns * 0.21);
        pulse_apb_reset(RESET_MIN_NS + 0.5);
        wait (reg_ops_done == reg_ops_issued);

        // A transfer in the first pclk cycle after the reset completes
        read_expect_okay(REGION + 12'h070, data);
        count("APB reset across transfer");
        if (write && data != shadow && data != value) begin
          error($sformatf("APB reset %0d cycles into a write left 0x%08h", offset, data));
        end
        if (!write && data != shadow) begin
          error($sformatf("APB reset %0d cycles into a read changed the register to 0x%08h", offset, data));
        end
        if (!write && cut_status == APB_OKAY && result != shadow) begin
          error($sformatf("read cut by APB reset returned 0x%08h", result));
        end
        shadow = data;
      end
    end

    // Registers kept their values
    traffic_stop = 1'b1;
    read_expect_okay(CTRL, data);
    count("registers kept over APB reset");
    if (data != 1) begin
      error($sformatf("CTRL is 0x%08h after APB resets", data));
    end
    for (int n = 0; n < 6; n++) begin
      read_expect_okay(REGION + 12'(16 * n), data);
      if (data != 32'(cfg_now.base[n])) begin
        error($sformatf("REGION_BASE%0d changed to 0x%08h", n, data));
      end
      read_expect_okay(REGION + 12'(16 * n + 8), data);
      if (data != {cfg_now.valid[n], 28'h0, cfg_now.slot[n]}) begin
        error($sformatf("REGION_ATTR%0d changed to 0x%08h", n, data));
      end
    end
    wait_traffic();
    wait_drained();

    // Keys kept: traffic after the resets
    random_traffic(60, 50, 1);
    wait_drained();
  endtask

  // ===========================================================================
  // BIST
  // ===========================================================================

  int fault_macro [$];
  int fault_addr  [$];
  int fault_value [$];

  function automatic int macro_words(int macro);
    return macro >= 40 ? 128 : 256;
  endfunction

  function automatic int path_index(string path);
    int open = -1;
    int close = -1;
    string number;
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) == "[" && open < 0) open = i;
      if (path.getc(i) == "]" && close < 0) close = i;
    end
    if (open < 0 || close <= open + 1) begin
      return -1;
    end
    number = path.substr(open + 1, close - 1);
    return number.atoi();
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void parse_fault(string text);
    string fields [$];
    int    start = 0;
    int    index;
    int    macro = -1;

    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (fields.size() != 4) begin
      end_run($sformatf("fault argument '%s' not understood", text));
      return;
    end
    index = path_index(fields[0]);
    if (contains(fields[0], "u_pad_store") && index < 32) macro = index;
    else if (contains(fields[0], "u_tag_store") && index < 8) macro = 32 + index;
    else if (contains(fields[0], "u_write_path") && index < 2) macro = 40 + index;
    else if (contains(fields[0], "u_read_path") && index < 2) macro = 42 + index;
    if (index < 0 || macro < 0 || fields[1].atoi() >= macro_words(macro)) begin
      end_run($sformatf("fault path '%s' names no macro", fields[0]));
      return;
    end
    fault_macro.push_back(macro);
    fault_addr.push_back(fields[1].atoi());
    fault_value.push_back(fields[3].atoi());
    note($sformatf("fault in macro %0d, word %0d, bit %0d stuck at %0d", macro, fields[1].atoi(),
                   fields[2].atoi(), fields[3].atoi()));
  endfunction

  function automatic void read_faults();
    string text;
    if ($value$plusargs("mem_fault0=%s", text)) parse_fault(text);
    if ($value$plusargs("mem_fault1=%s", text)) parse_fault(text);
    if ($value$plusargs("mem_fault2=%s", text)) parse_fault(text);
    if ($value$plusargs("mem_fault3=%s", text)) parse_fault(text);
    if ($value$plusargs("mem_fault4=%s", text)) parse_fault(text);
    if ($value$plusargs("mem_fault5=%s", text)) parse_fault(text);
    if ($value$plusargs("mem_fault6=%s", text)) parse_fault(text);
    if ($value$plusargs("mem_fault7=%s", text)) parse_fault(text);
  endfunction

  // First failing word of a macro in March C- order, or -1: the read
  // elements are up r0, up r1, down r0, down r1, r0.
  function automatic int march_first_fail(int macro);
    int words = macro_words(macro);
    int expect_bit [5] = '{0, 1, 0, 1, 0};
    for (int element = 0; element < 5; element++) begin
      for (int i = 0; i < words; i++) begin
        int addr = (element == 2 || element == 3) ? words - 1 - i : i;
        foreach (fault_macro[f]) begin
          if (fault_macro[f] == macro && fault_addr[f] == addr && fault_value[f] != expect_bit[element]) begin
            return addr;
          end
        end
      end
    end
    return -1;
  endfunction

  // Runs BIST from the request to READY and checks every result
  task automatic run_bist(bit report_figure);
    bit [31:0] status_word;
    bit [31:0] data;
    bit [31:0] cycles;
    longint    select_cycle;
    longint    done_cycle;
    bit        any_fault = 1'b0;
    int        tries = 0;

    reg_write(BIST_CTRL, 32'h1);
    select_cycle = cycle;

    // Wait for the start: READY falls while BIST_BUSY is set
    forever begin
      read_expect_okay(STATUS, status_word);
      if (status_word[STATUS_BIST_BUSY] && !status_word[STATUS_READY]) begin
        ports_closed = 1'b1;
        break;
      end
      tries++;
      if (tries > 400) begin
        end_run("BIST never started: the drain did not end");
      end
    end
    count("BIST drain ended");

    tries = 0;
    forever begin
      read_expect_okay(STATUS, status_word);
      if (status_word[STATUS_BIST_DONE]) begin
        break;
      end
      tries++;
      if (tries > 1000) begin
        end_run("BIST_DONE never rose");
      end
    end
    done_cycle = cycle;
    if (status_word[STATUS_BIST_BUSY]) begin
      error("BIST_BUSY still set with BIST_DONE");
    end

    read_expect_okay(BIST_CYCLES, cycles);
    count("BIST cycles");
    // Eight pad passes of 2,560 cycles bound the run from below
    if (cycles < 8 * 2560 || longint'(cycles) > done_cycle - select_cycle) begin
      error($sformatf("BIST_CYCLES %0d does not fit the %0d cycles seen", cycles, done_cycle - select_cycle));
    end
    if (cycles >= BIST_CYCLE_LIMIT) begin
      note($sformatf("BIST took %0d cycles, over the 40,000 of the specification", cycles));
    end
    if (report_figure) begin
      $display("FIGURE bist_cycles %0d", cycles);
    end

    for (int m = 0; m < MACROS; m++) begin
      int first = march_first_fail(m);
      read_expect_okay(BIST_RESULT + 12'(4 * m), data);
      count("BIST results");
      if (first >= 0) begin
        any_fault = 1'b1;
        if (!data[31] || data[7:0] != 8'(first)) begin
          error($sformatf("BIST_RESULT%0d is 0x%08h, expected FAIL at word %0d", m, data, first));
        end
      end else if (data != 0) begin
        error($sformatf("BIST_RESULT%0d is 0x%08h, expected a pass", m, data));
      end
    end
    count("BIST_FAIL");
    if (status_word[STATUS_BIST_FAIL] != any_fault) begin
      error($sformatf("STATUS.BIST_FAIL is %0d, expected %0d", status_word[STATUS_BIST_FAIL], any_fault));
    end

    // Back to function: the walker runs, then READY
    ports_closed = 1'b0;
    reg_write(BIST_CTRL, 32'h0);
    poll_status(STATUS_READY, 1'b1, 200, status_word);
    count("READY after BIST");
  endtask

  task automatic test_bist();
    cycle_limit = 40000;
    read_faults();
    if (fault_macro.size() == 0) begin
      note("no macro faults given; every macro must pass");
    end
    run_bist(1'b1);
  endtask

  // ===========================================================================
  // Test: bist_entry
  // ===========================================================================

  // At the BIST request the fabric holds a read, then a write whose whole
  // line is buffered without its request, then a write with only beat 0 sent.
  task automatic test_bist_entry();
    bit [39:0] line_a = REGION_SLOT0 + 40'(64 * 600);
    bit [39:0] line_b = REGION_SLOT2 + 40'(64 * 601);
    bit [39:0] line_c = REGION_SLOT5 + 40'(64 * 602);

    cycle_limit = 75000;
    dram_lat_min = 5;
    dram_lat_max = 30;
    random_traffic(60, 50, 1);
    wait_drained();

    req_hold = 1'b1;
    wdata_allow = 5;
    issue_read(line_c);
    issue_write(line_a);
    issue_write(line_b);
    wait_cycles(40);
    count("write data waiting at BIST request");
    if (nw_beats.size() != 5) begin
      error($sformatf("%0d write beats taken ahead of their requests, expected 5", nw_beats.size()));
    end

    fork
      run_bist(1'b0);
    join_none
    wait_cycles(150);
    req_hold = 1'b0;
    wait_cycles(20);
    wdata_allow = -1;

    // A request presented during BIST waits for READY
    wait (ports_closed === 1'b1);
    issue_read(line_a);
    issue_write(line_c);
    wait (ports_closed === 1'b0);
    wait_drained();

    // Lines written before BIST read back through new pads
    issue_read(line_a);
    issue_read(line_b);
    issue_read(line_c);
    random_traffic(40, 50, 1);
    wait_drained();

    // BIST requested just after sixteen write misses whose data is held
    // back, so the pads are generated while no buffer holds a beat. No read
    // is outstanding, so the write misses alone hold the drain. The data
    // follows once the drain is under way.
    begin
      bit [39:0] lines [$];
      wdata_allow = 0;
      for (int i = 0; i < 16; i++) begin
        bit [39:0] line = region_base(i % 3) + SET_STRIDE * (16 + i) + 40'(64 * (340 + 7 * i));
        lines.push_back(line);
        issue_write(line);
      end
      wait_cycles(10);
      fork
        run_bist(1'b0);
      join_none
      wait_cycles(250);
      wdata_allow = -1;
      wait (ports_closed === 1'b1);
      wait (ports_closed === 1'b0);
      wait_drained();
      count("BIST with write misses in flight");
      foreach (lines[i]) begin
        issue_read(lines[i]);
      end
      wait_drained();
    end
  endtask

  // ===========================================================================
  // Test: test_mode
  // ===========================================================================

  task automatic test_test_mode();
    bit [CHAINS-1:0] samples [$];
    bit [31:0]  words [$];
    bit         known [bit [31:0]];
    int         found = 0;

    cycle_limit = 20000;
    dram_lat_min = 5;
    dram_lat_max = 30;
    random_traffic(80, 50, 1);
    wait_drained();

    // Entry in mid-traffic
    start_traffic(100000, 50, 0);
    wait_cycles(200);
    traffic_stop = 1'b1;
    checking_on = 1'b0;
    note("test mode entered; channel checks stop until the next core reset");
    test_mode = 1'b1;
    scan_en = 1'b0;
    wait_cycles(CLEAR_CYCLES);

    // Shift at 100 MHz
    @(negedge clk);
    clk_half_ns = SHIFT_HALF_NS;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge clk);
      samples.push_back(scan_out);
    end
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    clk_half_ns = period_ns / 2.0;

    // Key, round-key, nonce and recent pad words, in both bit orders
    for (int k = 0; k < 6; k++) begin
      if (k == 0 || k == 2 || k == 5) begin
        bit [127:0] round_key = slot_key[k];
        for (int round = 0; round <= 10; round++) begin
          for (int w = 0; w < 4; w++) words.push_back(round_key[32 * w +: 32]);
          if (round < 10) round_key = cfg_now.round_key(round_key, round + 1);
        end
        words.push_back(slot_nonce[k][31:0]);
        words.push_back(slot_nonce[k][63:32]);
      end
    end
    foreach (recent_pads[i]) begin
      for (int w = 0; w < 4; w++) words.push_back(recent_pads[i][32 * w +: 32]);
    end
    foreach (words[i]) begin
      bit [31:0] reversed;
      if (words[i] == 32'h0 || words[i] == 32'hffff_ffff) continue;
      for (int b = 0; b < 32; b++) reversed[b] = words[i][31 - b];
      known[words[i]] = 1'b1;
      known[reversed] = 1'b1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      bit [31:0] window = '0;
      for (int i = 0; i < samples.size(); i++) begin
        window = {window[30:0], samples[i][c]};
        if (i >= 31 && known.exists(window)) begin
          found++;
          error($sformatf("scan_out[%0d] carries secret word %08h ending at shift %0d", c, window, i));
        end
      end
    end
    count("scan words searched");
    note($sformatf("searched %0d chains of %0d bits for %0d secret words", CHAINS, SHIFT_CYCLES, known.size()));

    // Back to function after both resets, because the shift has filled
    // every flop with chain data, the APB bridge's pclk half included
    wait_cycles(10);
    fork
      pulse_core_reset(RESET_MIN_NS + 0.5);
      pulse_apb_reset(RESET_MIN_NS + 0.5);
    join_none
    wait (rst_n === 1'b0);
    checking_on = 1'b1;
    wait (rst_n === 1'b1);
    wait (presetn === 1'b1);
    wait_ready();
    configure_short();
    random_traffic(60, 50, 1);
    wait_drained();

    // Test mode entered while idle, at the shift rate, with scan_en kept low
    // after the clear, so the clock gates follow their own enables. Plaintext
    // lines must pass intact with n_rdata_ready dropped at every beat
    // position. Encrypted lines are left out, because the clear zeroes the
    // pads of lines whose tags stay valid.
    @(negedge clk);
    clk_half_ns = SHIFT_HALF_NS;
    test_mode = 1'b1;
    wait_cycles(CLEAR_CYCLES);
    for (int position = 0; position < 4; position++) begin
      stall_position = position;
      stall_length = 1 + position;
      for (int i = 0; i < 4; i++) begin
        issue_read(REGION_NONE + 40'(64 * (16 * position + i)));
      end
      issue_write(REGION_NONE + 40'(64 * (16 * position + 8)));
      wait_drained();
      count("plaintext lines in test mode, scan_en low");
    end
    stall_position = -1;
    @(negedge clk);
    test_mode = 1'b0;
    clk_half_ns = period_ns / 2.0;

    // Back to function after a core reset
    wait_cycles(10);
    fork
      pulse_core_reset(RESET_MIN_NS + 0.5);
    join_none
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    wait_ready();
  endtask

  // ===========================================================================
  // Test: random
  // ===========================================================================

  task automatic test_random();
    cycle_limit = 45000;
    dram_lat_min = random_range(2, 10);
    dram_lat_max = dram_lat_min + random_range(0, 80);
    req_valid_pct = random_range(50, 100);
    wdata_valid_pct = random_range(50, 100);
    nrd_ready_pct = random_range(50, 100);
    sreq_ready_pct = random_range(50, 100);
    swd_ready_pct = random_range(50, 100);
    srd_valid_pct = random_range(50, 100);
    note($sformatf("latency %0d..%0d, valid and ready %0d %0d %0d %0d %0d %0d", dram_lat_min, dram_lat_max,
                   req_valid_pct, wdata_valid_pct, nrd_ready_pct, sreq_ready_pct, swd_ready_pct, srd_valid_pct));

    start_traffic(700, 50, 2);
    while (!traffic_done) begin
      int action = random_range(0, 5);
      wait_cycles(random_range(50, 400));
      case (action)
        0: rotate_slot(random_range(0, 1) == 0 ? 0 : 2);
        1: reg_write(REGION + 12'(16 * random_range(0, 2) + 8), {1'b1, 28'h0, 3'(random_range(0, 7))});
        2: reg_write(CTRL, 32'(random_range(0, 3) != 0));
        3: begin
          stall_position = random_range(0, 3);
          stall_length = random_range(1, 6);
        end
        4: stall_position = -1;
        default: begin
          dram_lat_min = random_range(2, 10);
          dram_lat_max = dram_lat_min + random_range(0, 80);
        end
      endcase
    end
    reg_write(CTRL, 32'h1);
    wait_drained();
  endtask

  // ===========================================================================
  // Test: resets_together
  // ===========================================================================

  task automatic test_resets_together();
    bit [31:0] data;

    cycle_limit = 30000;
    dram_lat_min = 2;
    dram_lat_max = 60;

    for (int r = 0; r < 2; r++) begin
      start_traffic(100000, 50, 1);
      fork
        begin
          bit [31:0] unused;
          int status;
          apb_write(REGION + 12'h070, random32(), status);
        end
      join_none
      wait_cycles(random_range(30, 1500));
      traffic_stop = 1'b1;

      // Both at their minimum length, released in either order
      #(period_ns * 0.29);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_MIN_NS + 0.5);
      if (r == 0) begin
        rst_n = 1'b1;
        #(3.0);
        presetn = 1'b1;
      end else begin
        presetn = 1'b1;
        #(7.0);
        rst_n = 1'b1;
      end
      wait (reg_ops_done == reg_ops_issued);
      wait_traffic();
      wait_ready();

      // Registers at their reset values
      read_expect_okay(CTRL, data);
      count("reset values");
      if (data != 0) error($sformatf("CTRL is 0x%08h after reset", data));
      read_expect_okay(BIST_CTRL, data);
      if (data != 0) error($sformatf("BIST_CTRL is 0x%08h after reset", data));
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < 3; i++) begin
          read_expect_okay(REGION + 12'(16 * n + 4 * i), data);
          if (data != 0) error($sformatf("region register 0x%03h is 0x%08h after reset", 16 * n + 4 * i, data));
        end
      end
      read_expect_okay(STATUS, data);
      if (data[4:0] != 5'b00001) error($sformatf("STATUS is 0x%08h after reset", data));

      // Normal traffic, first in plaintext, then under the zero key
      random_traffic(40, 50, 1);
      wait_drained();
      configure_short();
      random_traffic(60, 50, 1);
      wait_drained();
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    cfg_now = new();
    push_version(cfg_now, 0, 0);
    note($sformatf("test %s, seed %0d", test_name, seed));

    check_aes();

    // Power-on reset of both domains
    #(0.05);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS * 2.0);
    presetn = 1'b1;
    #(period_ns * 3.3);
    rst_n = 1'b1;
    wait_ready();

    if (test_name != "bist") begin
      configure_default();
    end

    case (test_name)
      "workload":        test_workload();
      "latency":         test_latency();
      "ordering":        test_ordering();
      "rdata_stall":     test_rdata_stall();
      "rotate":          test_rotate();
      "core_reset":      test_core_reset();
      "apb_reset":       test_apb_reset();
      "bist":            test_bist();
      "bist_entry":      test_bist_entry();
      "test_mode":       test_test_mode();
      "random":          test_random();
      "resets_together": test_resets_together();
      default:           end_run($sformatf("unknown test '%s'", test_name));
    endcase

    // An engine with nothing left to do reports IDLE
    wait_drained();
    begin
      bit [31:0] status_word;
      poll_status(STATUS_IDLE, 1'b1, 20, status_word);
      count("IDLE after the last line");
    end
    wait_cycles(20);
    end_run("");
  end

endmodule
