// =============================================================================
// ime5_fill_order_tb.sv: read misses held south across fill completions
// =============================================================================

`timescale 1ns / 1ps

module ime5_fill_order_tb;
  import ime_tb_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real RESET_NS      = 80.0;
  localparam int  APB_WAIT_PCLK = 8;
  localparam int  CYCLE_LIMIT   = 200000;
  localparam int  DRAIN_LIMIT   = 600;
  localparam int  WARM_LIMIT    = 60000;
  localparam int  DRAM_LATENCY  = 4;
  localparam int  QUEUE_DEPTH   = 8;

  // Gap from the older miss to the held read, and the hold after the held
  // read is accepted, for a held read that misses on a line of its own
  localparam int GAP_FIRST  = 6;
  localparam int GAP_LAST   = 24;
  localparam int GAP_STEP   = 2;
  localparam int HOLD_FIRST = 2;
  localparam int HOLD_LAST  = 24;
  localparam int HOLD_STEP  = 2;

  // Delay from the second of two misses to a held read of its line, which
  // is then held long enough for both fills to complete
  localparam int JOIN_FIRST = 8;
  localparam int JOIN_LAST  = 40;
  localparam int JOIN_STEP  = 2;
  localparam int JOIN_HOLD  = 60;

  localparam bit [11:0] CTRL        = 12'h000;
  localparam bit [11:0] STATUS      = 12'h004;
  localparam bit [11:0] ROTATE      = 12'h008;
  localparam bit [11:0] STAGE_KEY   = 12'h040;
  localparam bit [11:0] STAGE_NONCE = 12'h050;
  localparam bit [11:0] REGION      = 12'h100;

  localparam int STATUS_READY       = 0;
  localparam int STATUS_ROTATE_BUSY = 1;
  localparam int STATUS_IDLE        = 5;

  // Region entry 0 maps the first megabyte to slot 0, and lines outside it
  // pass in plaintext. The top four tags of it fill every way of every set
  // before the rounds, so that a pad read too early is another line's.
  localparam bit [39:0]  ENCRYPTED_BASE = 40'h00_0000_0000;
  localparam bit [39:0]  WARM_BASE      = 40'h00_000e_0000;
  localparam int         WARM_LINES     = 2048;
  localparam bit [39:0]  PLAINTEXT_BASE = 40'h00_0040_0000;
  localparam bit [127:0] SLOT_KEY       = 128'h2b7e_1516_28ae_d2a6_abf7_1588_09cf_4f3c;
  localparam bit [63:0]  SLOT_NONCE     = 64'hf0f1_f2f3_f4f5_f6f7;

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================

  real  period_ns   = 0.694;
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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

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
    bit [2:0]  region;
    bit [7:0]  id;
  } request_t;

  ime_tb_config cfg;

  longint     cycle       = 0;
  int         error_count = 0;
  bit         running     = 1'b0;
  bit         hold_south  = 1'b0;
  string      round_name  = "configuration";
  string      failed_rounds [$];
  int         checks [string];

  // Fabric
  request_t   fabric_q [$];
  int         issued   = 0;
  int         accepted = 0;
  longint     accept_cycle [int];

  // Scoreboard
  request_t   south_q   [$];
  bit [39:0]  north_q   [$];
  int         north_beat = 0;

  // Controller
  bit [127:0] return_data [$];
  longint     return_due  [$];

  // ===========================================================================
  // Utilities
  // ===========================================================================

  function automatic void count(string name);
    checks[name] = checks.exists(name) ? checks[name] + 1 : 1;
  endfunction

  // The first errors print, and then the first of every later round
  function automatic void error(string text);
    error_count++;
    if (error_count <= 20 || failed_rounds.size() == 0 || failed_rounds[$] != round_name) begin
      $display("[cycle %0d] CHECK ERROR: %s: %s", cycle, round_name, text);
    end
    if (failed_rounds.size() == 0 || failed_rounds[$] != round_name) begin
      failed_rounds.push_back(round_name);
    end
  endfunction

  function automatic void finish_run();
    foreach (checks[name]) begin
      string label = name;
      while (label.len() < 36) begin
        label = {label, " "};
      end
      $display("CHECKS %s %0d", label, checks[name]);
    end
    $display("CYCLES %0d", cycle);
    $display("FAILED ROUNDS %0d", failed_rounds.size());
    $display("ERRORS %0d", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Ciphertext held by the controller for a line, beat 0 in bits 511:384
  function automatic bit [511:0] dram_line(bit [39:0] addr);
    bit [511:0]  value;
    int unsigned mix = 32'h6a09_e667 ^ addr[37:6];
    for (int i = 0; i < 16; i++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      value[32 * i +: 32] = mix + 32'(i);
    end
    return value;
  endfunction

  function automatic bit [127:0] dram_beat(bit [39:0] addr, int beat);
    bit [511:0] value = dram_line(addr);
    return value[511 - 128 * beat -: 128];
  endfunction

  // ===========================================================================
  // Clock edge
  // ===========================================================================

  // Outputs are sampled at the edge and inputs change just after it, as from
  // the flops of a neighbour.
  always @(posedge clk) begin
    request_t   request;
    bit [39:0]  addr;
    bit [127:0] expected;

    cycle = cycle + 1;
    if (cycle == CYCLE_LIMIT) begin
      error($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
      finish_run();
    end

    if (running) begin
      if ($isunknown({n_req_ready, s_req_valid, s_wdata_valid, n_rdata_valid, s_rdata_ready})) begin
        error("unknown value on a channel ready or valid output");
      end
      if (s_wdata_valid === 1'b1) begin
        error("south write beat with no write request");
      end

      // North request accepted
      if (n_req_valid && n_req_ready === 1'b1) begin
        request = fabric_q.pop_front();
        accept_cycle[accepted] = cycle;
        accepted++;
        south_q.push_back(request);
        north_q.push_back(request.addr);
      end

      // South request taken by the controller
      if (s_req_valid === 1'b1 && s_req_ready) begin
        count("south requests");
        if (south_q.size() == 0) begin
          error($sformatf("south request 0x%010h with none outstanding", s_req_addr));
        end else begin
          request = south_q.pop_front();
          if (s_req_addr !== request.addr || s_req_write !== 1'b0 || s_req_region !== request.region ||
              s_req_id !== request.id) begin
            error($sformatf("south request 0x%010h id %02h, expected read of 0x%010h id %02h",
                            s_req_addr, s_req_id, request.addr, request.id));
          end
          for (int b = 0; b < 4; b++) begin
            return_data.push_back(dram_beat(s_req_addr, b));
            return_due.push_back(cycle + DRAM_LATENCY);
          end
        end
      end

      // South read beat taken
      if (s_rdata_valid && s_rdata_ready === 1'b1) begin
        void'(return_data.pop_front());
        void'(return_due.pop_front());
      end

      // North read beat against the pad model
      if (n_rdata_valid === 1'b1 && n_rdata_ready) begin
        count("north read beats");
        if (north_q.size() == 0) begin
          error("north read beat with no read outstanding");
        end else begin
          addr     = north_q[0];
          expected = dram_beat(addr, north_beat) ^ cfg.pad(addr, north_beat);
          if (n_rdata !== expected) begin
            error($sformatf("north read data of 0x%010h beat %0d is %032h, expected %032h",
                            addr, north_beat, n_rdata, expected));
          end
          north_beat++;
          if (north_beat == 4) begin
            north_beat = 0;
            void'(north_q.pop_front());
          end
        end
      end

      // Next values
      n_req_valid <= fabric_q.size() > 0;
      if (fabric_q.size() > 0) begin
        n_req_addr   <= fabric_q[0].addr;
        n_req_region <= fabric_q[0].region;
        n_req_id     <= fabric_q[0].id;
      end
      s_req_ready <= !hold_south;
      s_rdata_valid <= return_data.size() > 0 && return_due[0] <= cycle;
      if (return_data.size() > 0) begin
        s_rdata <= return_data[0];
      end
    end
  end

  // ===========================================================================
  // APB
  // ===========================================================================

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
    int waited = 0;

    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited <= APB_WAIT_PCLK);
    if (apb_pready !== 1'b1) begin
      error($sformatf("APB transfer to 0x%03h not answered within %0d pclk cycles", addr, APB_WAIT_PCLK));
      finish_run();
    end
    if (apb_pslverr !== 1'b0) begin
      error($sformatf("APB transfer to 0x%03h answered an error", addr));
    end
    rdata = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic poll_status(int bit_index, bit value, int limit);
    bit [31:0] status_word;
    for (int tries = 0; tries <= limit; tries++) begin
      apb_transfer(1'b0, STATUS, '0, status_word);
      if (status_word[bit_index] === value) begin
        return;
      end
    end
    error($sformatf("STATUS bit %0d never became %0d", bit_index, value));
    finish_run();
  endtask

  task automatic configure();
    for (int i = 0; i < 4; i++) begin
      reg_write(STAGE_KEY + 12'(4 * i), SLOT_KEY[32 * i +: 32]);
    end
    reg_write(STAGE_NONCE, SLOT_NONCE[31:0]);
    reg_write(STAGE_NONCE + 12'h004, SLOT_NONCE[63:32]);
    reg_write(ROTATE, 32'd0);
    poll_status(STATUS_ROTATE_BUSY, 1'b0, 400);
    reg_write(REGION, 32'h0000_0000);
    reg_write(REGION + 12'h004, 32'h0000_00ff);
    reg_write(REGION + 12'h008, 32'h8000_0000);
    reg_write(CTRL, 32'h1);

    cfg = new();
    cfg.enable   = 1'b1;
    cfg.valid[0] = 1'b1;
    cfg.base[0]  = 28'h00000;
    cfg.limit[0] = 28'h000ff;
    cfg.slot[0]  = 3'd0;
    cfg.key[0]   = SLOT_KEY;
    cfg.nonce[0] = SLOT_NONCE;
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  int fresh_line = 0;
  int plain_line = 0;

  // Every encrypted line is new, so each of its reads misses or joins a miss.
  function automatic bit [39:0] next_encrypted();
    bit [39:0] addr = ENCRYPTED_BASE + 40'(64 * fresh_line);
    fresh_line++;
    return addr;
  endfunction

  function automatic bit [39:0] next_plaintext();
    bit [39:0] addr = PLAINTEXT_BASE + 40'(64 * plain_line);
    plain_line = (plain_line + 1) % 4096;
    return addr;
  endfunction

  function automatic int issue_read(bit [39:0] addr);
    request_t request;
    request.addr   = addr;
    request.region = 3'(issued);
    request.id     = 8'(issued * 7);
    fabric_q.push_back(request);
    issued++;
    return issued - 1;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_accepted(int index, output longint at);
    while (accepted <= index) begin
      @(negedge clk);
    end
    at = accept_cycle[index];
  endtask

  // A read left waiting for its pads would hold every later read, so the
  // run ends there.
  task automatic drain(int limit = DRAIN_LIMIT);
    longint deadline = cycle + limit;
    while (fabric_q.size() > 0 || south_q.size() > 0 || north_q.size() > 0) begin
      if (cycle > deadline) begin
        error($sformatf("%0d reads not returned north within %0d cycles", north_q.size(), limit));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  // Requests take the 8 entries of the south request queue in turn from the
  // core reset (IME Inline Memory Encryption: Interface, section 2.6), so the
  // request count gives the entry of the next one. Plaintext reads move the
  // held read to the wanted entry.
  function automatic void align(int entry, int ahead);
    while ((issued + ahead) % QUEUE_DEPTH != entry) begin
      void'(issue_read(next_plaintext()));
    end
  endfunction

  // ===========================================================================
  // Held read with a miss of its own
  // ===========================================================================

  // An older miss takes miss entry 0, and the held read misses gap cycles
  // later, taking entry 1 while the older fill is pending. A plaintext read
  // that the controller does not take keeps the held read in the south queue
  // while the older fill completes. Released hold cycles after its
  // acceptance, it must still wait for its own fill before its pads are read.
  task automatic own_miss_round(int entry, int gap, int hold);
    longint older_at;
    longint held_at;
    int     older;
    int     held;

    round_name = $sformatf("own miss, queue entry %0d, gap %0d, hold %0d", entry, gap, hold);
    align(entry, 2);
    older = issue_read(next_encrypted());
    wait_accepted(older, older_at);
    wait_until(older_at + gap);

    hold_south = 1'b1;
    void'(issue_read(next_plaintext()));
    held = issue_read(next_encrypted());
    wait_accepted(held, held_at);
    wait_until(held_at + hold);
    hold_south = 1'b0;

    drain();
    count("held reads with a miss of their own");
  endtask

  // ===========================================================================
  // Held read joining a miss
  // ===========================================================================

  // Two misses take entries 0 and 1, and a read of the second line joins
  // entry 1 delay cycles later. It is held in the south queue until both
  // fills have completed, so it leaves with its pads resident.
  task automatic join_round(int entry, int delay);
    longint    second_at;
    longint    held_at;
    int        second;
    int        held;
    bit [39:0] line;

    round_name = $sformatf("join, queue entry %0d, delay %0d", entry, delay);
    align(entry, 3);
    void'(issue_read(next_encrypted()));
    line = next_encrypted();
    second = issue_read(line);
    wait_accepted(second, second_at);
    wait_until(second_at + delay);

    hold_south = 1'b1;
    void'(issue_read(next_plaintext()));
    held = issue_read(line);
    wait_accepted(held, held_at);
    wait_until(held_at + JOIN_HOLD);
    hold_south = 1'b0;

    drain();
    count("held reads joining a miss");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string rounds = "all";

    void'($value$plusargs("case=%s", rounds));
    if (rounds != "all" && rounds != "own" && rounds != "join") begin
      error($sformatf("unknown case '%s'", rounds));
      finish_run();
    end

    #(0.05);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    #(period_ns * 3.3);
    rst_n = 1'b1;

    // A transfer in the first pclk cycle after the reset may answer an error
    repeat (2) @(posedge pclk);
    poll_status(STATUS_READY, 1'b1, 200);
    configure();

    @(negedge clk);
    running = 1'b1;
    s_wdata_ready <= 1'b0;
    n_rdata_ready <= 1'b1;

    round_name = "pad cache fill";
    for (int line = 0; line < WARM_LINES; line++) begin
      void'(issue_read(WARM_BASE + 40'(64 * line)));
    end
    drain(WARM_LIMIT);

    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int gap = GAP_FIRST; gap <= GAP_LAST && rounds != "join"; gap += GAP_STEP) begin
        for (int hold = HOLD_FIRST; hold <= HOLD_LAST; hold += HOLD_STEP) begin
          own_miss_round(entry, gap, hold);
        end
      end
      for (int delay = JOIN_FIRST; delay <= JOIN_LAST && rounds != "own"; delay += JOIN_STEP) begin
        join_round(entry, delay);
      end
    end

    wait_cycles(20);
    poll_status(STATUS_IDLE, 1'b1, 20);
    finish_run();
  end

endmodule
