// =============================================================================
// ime_reset_skew_tb.sv: reset arrival skew across APB transfers
// =============================================================================

`timescale 1ns / 1ps

module ime_reset_skew_tb #(
  parameter int ROUND_UNITS = 2
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real RESET_MIN_NS  = 40.0;
  localparam int  APB_WAIT_PCLK = 8;

  localparam bit [11:0] CTRL         = 12'h000;
  localparam bit [11:0] STATUS       = 12'h004;
  localparam bit [11:0] STAGE_KEY    = 12'h040;
  localparam bit [11:0] REGION       = 12'h100;
  localparam bit [11:0] REGION_BASE7 = REGION + 12'h070;
  localparam bit [11:0] REGION_ATTR3 = REGION + 12'h038;
  localparam bit [11:0] STAGE_KEY2   = STAGE_KEY + 12'h008;

  localparam int STATUS_READY = 0;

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

  logic [23:0]  scan_out;

  // Channel ports idle, with the neighbours ready as after their own reset
  logic         n_req_ready;
  logic         n_wdata_ready;
  logic         n_rdata_valid;
  logic [127:0] n_rdata;
  logic         s_req_valid;
  logic [39:0]  s_req_addr;
  logic         s_req_write;
  logic [2:0]   s_req_region;
  logic [7:0]   s_req_id;
  logic         s_wdata_valid;
  logic [127:0] s_wdata;
  logic         s_rdata_ready;

  ime #(
    .ROUND_UNITS (ROUND_UNITS)
  ) dut (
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'h0),
    .scan_out      (scan_out),
    .n_req_valid   (1'b0),
    .n_req_ready   (n_req_ready),
    .n_req_addr    (40'h0),
    .n_req_write   (1'b0),
    .n_req_region  (3'h0),
    .n_req_id      (8'h0),
    .n_wdata_valid (1'b0),
    .n_wdata_ready (n_wdata_ready),
    .n_wdata       (128'h0),
    .n_rdata_valid (n_rdata_valid),
    .n_rdata_ready (1'b1),
    .n_rdata       (n_rdata),
    .s_req_valid   (s_req_valid),
    .s_req_ready   (1'b1),
    .s_req_addr    (s_req_addr),
    .s_req_write   (s_req_write),
    .s_req_region  (s_req_region),
    .s_req_id      (s_req_id),
    .s_wdata_valid (s_wdata_valid),
    .s_wdata_ready (1'b1),
    .s_wdata       (s_wdata),
    .s_rdata_valid (1'b0),
    .s_rdata_ready (s_rdata_ready),
    .s_rdata       (128'h0)
  );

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
  // Utilities
  // ===========================================================================

  int unsigned seed        = 1;
  int unsigned rng_state   = 32'h1234_5678;
  longint      cycle       = 0;
  longint      cycle_limit = 800000;
  int          error_count = 0;
  int          checks [string];
  bit          error_kinds [string];
  bit          end_requested = 1'b0;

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

  function automatic void count(string name);
    if (checks.exists(name)) begin
      checks[name] = checks[name] + 1;
    end else begin
      checks[name] = 1;
    end
  endfunction

  // The first 30 errors print, and after them the first of each new kind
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
      while (label.len() < 40) begin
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
  // Port checks
  // ===========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == cycle_limit) begin
      end_run($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end

    if (!rst_n && cycle > 3) begin
      count("ports closed in core reset");
      if (n_req_ready !== 1'b0 || n_wdata_ready !== 1'b0 || s_rdata_ready !== 1'b0 ||
          s_req_valid !== 1'b0 || s_wdata_valid !== 1'b0 || n_rdata_valid !== 1'b0) begin
        error($sformatf("channel port open in core reset: n_req_ready %b n_wdata_ready %b s_rdata_ready %b s_req_valid %b s_wdata_valid %b n_rdata_valid %b",
                        n_req_ready, n_wdata_ready, s_rdata_ready, s_req_valid, s_wdata_valid, n_rdata_valid));
      end
    end
  end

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

  bit apb_cut = 1'b0;

  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_cut = 1'b1;
  end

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
        break;
      end
      if (waited == 100) begin
        end_run($sformatf("APB transfer to 0x%03h never completed", addr));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, output int status);
    bit [31:0] unused;
    apb_transfer(1'b1, addr, data, unused, status);
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, output int status);
    apb_transfer(1'b0, addr, '0, data, status);
  endtask

  task automatic wait_ready();
    bit [31:0] status_word;
    int        status;
    for (int tries = 0; tries <= 200; tries++) begin
      apb_read(STATUS, status_word, status);
      if (status != APB_OKAY) begin
        error($sformatf("APB read of 0x%03h answered status %0d", STATUS, status));
      end
      if (status_word[STATUS_READY]) begin
        return;
      end
    end
    end_run($sformatf("STATUS bit %0d never became 1", STATUS_READY));
  endtask

  task automatic pulse_apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // ===========================================================================
  // Reset arrival model
  // ===========================================================================

  // A synchronized reset that asserts without a clock reaches the flops of the
  // APB bridge and of the register block over long nets, so in silicon each
  // flop can see it at the next clk edge or at the one after. Zero-delay
  // simulation shows every flop seeing it at once. The processes below model
  // the split wherever such a reset input rises away from a clk edge, and
  // leave alone a copy that rises at a clk edge.

  // Flops of the bridge clk half that sample bridge_reset or core_reset
  typedef struct packed {
    logic [1:0]  core_state;
    logic        reg_request;
    logic        ack;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] core_rdata;
    logic        core_error;
    logic        request_meta;
    logic        request_sync;
  } bridge_flops_t;

  localparam real SKEW_DEPOSIT_NS = 0.001;
  localparam int  SKEW_HANG_PCLK  = APB_WAIT_PCLK + 4;

  bit            skew_enabled   = 1'b0;
  bit            skew_regs_late = 1'b0;
  bridge_flops_t skew_mask      = '0;
  bit            core_held      = 1'b0;
  bit            bridge_held    = 1'b0;
  bit            regs_held      = 1'b0;
  realtime       last_clk_rise  = 0.0;
  int            skew_events    = 0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  // Shadow bridge on the same inputs as dut.u_apb_bridge. While a reset input
  // of the design bridge is held low for one more edge, the shadow still sees
  // it, so after that edge it holds what each flop takes when the reset
  // arrives in time.
  logic shadow_core_reset;
  logic shadow_bridge_reset;

  assign shadow_core_reset   = core_held || dut.u_apb_bridge.core_reset;
  assign shadow_bridge_reset = bridge_held || dut.u_apb_bridge.bridge_reset;

  ime_apb_bridge skew_shadow (
    .pclk         (pclk),
    .apb_reset    (dut.u_apb_bridge.apb_reset),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .clk          (clk),
    .bridge_reset (shadow_bridge_reset),
    .core_reset   (shadow_core_reset),
    .reg_request  (),
    .reg_write    (),
    .reg_addr     (),
    .reg_wdata    (),
    .reg_rdata    (dut.u_apb_bridge.reg_rdata),
    .reg_error    (dut.u_apb_bridge.reg_error),
    .reg_ack      (dut.u_apb_bridge.reg_ack)
  );

  // The shadow repeats the design states, so its own assertion adds nothing
  initial begin
    $assertoff(0, skew_shadow);
  end

  // Internal flops are read and written here only to model the arrival of an
  // asynchronous reset net at different edges.
  function automatic bridge_flops_t design_flops();
    bridge_flops_t flops;
    flops.core_state   = dut.u_apb_bridge.core_state;
    flops.reg_request  = dut.u_apb_bridge.reg_request;
    flops.ack          = dut.u_apb_bridge.ack;
    flops.reg_write    = dut.u_apb_bridge.reg_write;
    flops.reg_addr     = dut.u_apb_bridge.reg_addr;
    flops.reg_wdata    = dut.u_apb_bridge.reg_wdata;
    flops.core_rdata   = dut.u_apb_bridge.core_rdata;
    flops.core_error   = dut.u_apb_bridge.core_error;
    flops.request_meta = dut.u_apb_bridge.u_request_sync.meta;
    flops.request_sync = dut.u_apb_bridge.u_request_sync.q;
    return flops;
  endfunction

  function automatic bridge_flops_t shadow_flops();
    bridge_flops_t flops;
    flops.core_state   = skew_shadow.core_state;
    flops.reg_request  = skew_shadow.reg_request;
    flops.ack          = skew_shadow.ack;
    flops.reg_write    = skew_shadow.reg_write;
    flops.reg_addr     = skew_shadow.reg_addr;
    flops.reg_wdata    = skew_shadow.reg_wdata;
    flops.core_rdata   = skew_shadow.core_rdata;
    flops.core_error   = skew_shadow.core_error;
    flops.request_meta = skew_shadow.u_request_sync.meta;
    flops.request_sync = skew_shadow.u_request_sync.q;
    return flops;
  endfunction

  // The state is written bit by bit, because each instance has its own enum type
  function automatic void deposit_design(bridge_flops_t flops);
    dut.u_apb_bridge.core_state[1]       = flops.core_state[1];
    dut.u_apb_bridge.core_state[0]       = flops.core_state[0];
    dut.u_apb_bridge.reg_request         = flops.reg_request;
    dut.u_apb_bridge.ack                 = flops.ack;
    dut.u_apb_bridge.reg_write           = flops.reg_write;
    dut.u_apb_bridge.reg_addr            = flops.reg_addr;
    dut.u_apb_bridge.reg_wdata           = flops.reg_wdata;
    dut.u_apb_bridge.core_rdata          = flops.core_rdata;
    dut.u_apb_bridge.core_error          = flops.core_error;
    dut.u_apb_bridge.u_request_sync.meta = flops.request_meta;
    dut.u_apb_bridge.u_request_sync.q    = flops.request_sync;
  endfunction

  function automatic void deposit_shadow(bridge_flops_t flops);
    skew_shadow.core_state[1]       = flops.core_state[1];
    skew_shadow.core_state[0]       = flops.core_state[0];
    skew_shadow.reg_request         = flops.reg_request;
    skew_shadow.ack                 = flops.ack;
    skew_shadow.reg_write           = flops.reg_write;
    skew_shadow.reg_addr            = flops.reg_addr;
    skew_shadow.reg_wdata           = flops.reg_wdata;
    skew_shadow.core_rdata          = flops.core_rdata;
    skew_shadow.core_error          = flops.core_error;
    skew_shadow.u_request_sync.meta = flops.request_meta;
    skew_shadow.u_request_sync.q    = flops.request_sync;
  endfunction

  // The clk half reads these from the pclk half, which the model never touches
  function automatic bit shadow_in_step();
    return design_flops() === shadow_flops() &&
           dut.u_apb_bridge.request === skew_shadow.request &&
           dut.u_apb_bridge.held_write === skew_shadow.held_write &&
           dut.u_apb_bridge.held_addr === skew_shadow.held_addr &&
           dut.u_apb_bridge.held_wdata === skew_shadow.held_wdata;
  endfunction

  // One reset arrival split inside the bridge. The design core_reset or
  // bridge_reset is held low through the next clk edge, so every flop takes
  // its functional value, and the flops in skew_mask then take the shadow's.
  task automatic split_bridge_arrival(bit core);
    bridge_flops_t functional;
    bridge_flops_t arrived;

    if (!shadow_in_step()) begin
      error("reset skew model: shadow bridge out of step with the design, split not applied");
      return;
    end
    if (core) begin
      force dut.u_apb_bridge.core_reset = 1'b0;
      core_held = 1'b1;
    end else begin
      force dut.u_apb_bridge.bridge_reset = 1'b0;
      bridge_held = 1'b1;
    end

    @(posedge clk);
    if (core && !skew_regs_late && dut.u_regs.core_reset !== 1'b1) begin
      error("reset skew model: holding the bridge's core_reset also held the register block's");
    end
    #(SKEW_DEPOSIT_NS);
    functional = design_flops();
    arrived = shadow_flops();
    deposit_design((functional & ~skew_mask) | (arrived & skew_mask));
    if (core) begin
      release dut.u_apb_bridge.core_reset;
      core_held = 1'b0;
    end else begin
      release dut.u_apb_bridge.bridge_reset;
      bridge_held = 1'b0;
    end
    deposit_shadow(design_flops());
    skew_events++;
    count(core ? "core reset arrivals split in bridge" : "APB reset arrivals split in bridge");
  endtask

  always @(posedge dut.u_apb_bridge.core_reset) begin
    if (skew_enabled && !core_held && $realtime != last_clk_rise) begin
      split_bridge_arrival(1'b1);
    end
  end

  always @(posedge dut.u_apb_bridge.bridge_reset) begin
    if (skew_enabled && !bridge_held && $realtime != last_clk_rise) begin
      split_bridge_arrival(1'b0);
    end
  end

  // The whole register block sees core_reset one edge late
  always @(posedge dut.u_regs.core_reset) begin
    if (skew_enabled && skew_regs_late && !regs_held && $realtime != last_clk_rise) begin
      force dut.u_regs.core_reset = 1'b0;
      regs_held = 1'b1;
      @(posedge clk);
      #(SKEW_DEPOSIT_NS);
      release dut.u_regs.core_reset;
      regs_held = 1'b0;
      count("core reset arrivals late at registers");
    end
  end

  // ===========================================================================
  // Transfers with a time-out
  // ===========================================================================

  // A port that hangs is freed by presetn with the model off, so the run can
  // go on.
  bit skew_hung = 1'b0;

  task automatic skew_transfer(bit write, bit [11:0] addr, bit [31:0] wdata,
                               output bit [31:0] rdata, output int status);
    bit        finished = 1'b0;
    bit [31:0] result   = '0;
    int        answer   = APB_ABORTED;
    int        edges    = 0;
    bit        enabled;

    fork
      begin
        if (write) begin
          apb_write(addr, wdata, answer);
        end else begin
          apb_read(addr, result, answer);
        end
        finished = 1'b1;
      end
    join_none

    while (!finished) begin
      @(posedge pclk);
      if (apb_penable === 1'b1 && presetn === 1'b1) begin
        edges++;
      end
      if (edges == SKEW_HANG_PCLK && !finished) begin
        error($sformatf("time-out: APB %s of 0x%03h unanswered %0d pclk cycles after apb_penable rose, limit 8 (interface 4.1); presetn frees the port",
                        write ? "write" : "read", addr, edges));
        skew_hung = 1'b1;
        enabled = skew_enabled;
        skew_enabled = 1'b0;
        pulse_apb_reset(RESET_MIN_NS + 0.5);
        skew_enabled = enabled;
        wait (finished);
      end
    end

    if (answer != APB_ABORTED) begin
      count("APB transfers within 8 pclk cycles");
      if (edges > APB_WAIT_PCLK) begin
        error($sformatf("APB %s of 0x%03h answered %0d pclk cycles after apb_penable rose, limit 8 (interface 4.1)",
                        write ? "write" : "read", addr, edges));
      end
    end
    rdata = result;
    status = answer;
  endtask

  task automatic skew_write_okay(bit [11:0] addr, bit [31:0] value, string rule);
    bit [31:0] unused;
    int        status;
    skew_transfer(1'b1, addr, value, unused, status);
    if (status != APB_OKAY) begin
      error($sformatf("write of 0x%08h to 0x%03h answered %0d (%s)", value, addr, status, rule));
    end
  endtask

  task automatic skew_read_okay(bit [11:0] addr, string rule, output bit [31:0] value);
    int status;
    skew_transfer(1'b0, addr, '0, value, status);
    if (status != APB_OKAY) begin
      error($sformatf("read of 0x%03h answered %0d (%s)", addr, status, rule));
    end
  endtask

  // ===========================================================================
  // Reset cuts
  // ===========================================================================

  // Row of a strength-2 covering array over 126 columns. The columns are the
  // 9-bit codes of weight 5 under a leading 0, so over rows 0 to 9 every pair
  // of columns takes all four combinations. A 1 means the reset arrives at
  // that flop in time.
  localparam int SKEW_ROWS = 10;

  function automatic logic [125:0] covering_row(int row);
    logic [125:0] columns = '0;
    int           column  = 0;
    if (row == 0) begin
      return columns;
    end
    for (int code = 0; code < 512; code++) begin
      if ($countones(9'(code)) == 5) begin
        columns[column] = code[row - 1];
        column++;
      end
    end
    return columns;
  endfunction

  // Reset falls a number of clk edges after apb_psel, plus a fraction of the period
  task automatic skew_wait_fall(int offset, real fraction);
    wait (apb_psel === 1'b1);
    repeat (offset) @(posedge clk);
    #(period_ns * fraction);
  endtask

  // rst_n alone across a write or a read of REGION_BASE7
  task automatic core_reset_cut(int offset, real fraction, bit write, output int cut_status);
    bit [31:0] value    = {4'h0, 28'(random32())};
    bit [31:0] result;
    bit [31:0] data;
    bit        finished = 1'b0;

    if (!write) begin
      skew_write_okay(REGION_BASE7, value, "interface 7.1");
    end
    fork
      begin
        skew_transfer(write, REGION_BASE7, value, result, cut_status);
        finished = 1'b1;
      end
    join_none
    skew_wait_fall(offset, fraction);
    rst_n = 1'b0;
    #(RESET_MIN_NS + 0.5);
    rst_n = 1'b1;
    wait (finished);
    count("core reset across APB transfer");
    if (!write && cut_status == APB_OKAY && result != value) begin
      error($sformatf("read cut by a core reset answered OKAY with 0x%08h, register held 0x%08h (interface 7.1)",
                      result, value));
    end

    // Read from the second pclk cycle after the release
    repeat (2) @(posedge pclk);
    skew_read_okay(REGION_BASE7, "interface 7.1", data);
    count("APB read after core reset");
    if (data != 0) begin
      error($sformatf("REGION_BASE7 reads 0x%08h after a core reset cut a %s at clk cycle %0d, reset value 0 (interface 7.1)",
                      data, write ? "write" : "read", offset));
    end
    if (skew_hung) begin
      note($sformatf("hang with rst_n falling %0d clk cycles after apb_psel rose, at %0.2f of the cycle, %s, registers %s",
                     offset, fraction, write ? "write" : "read", skew_regs_late ? "late" : "in time"));
    end
  endtask

  localparam int CUT_OLD  = 0;
  localparam int CUT_NEW  = 1;
  localparam int CUT_TORN = 2;

  // presetn alone across a write. STAGE_KEY2 is write-only, so the staging
  // register dut.u_regs.stage_key is read directly to see what the write left.
  task automatic apb_reset_cut(int target, int offset, real fraction, bit [31:0] old_value,
                               bit [31:0] new_value, output int outcome);
    bit [11:0] addr     = target == 0 ? CTRL : target == 1 ? REGION_ATTR3 : STAGE_KEY2;
    string     name     = target == 0 ? "CTRL" : target == 1 ? "REGION_ATTR3" : "STAGE_KEY2";
    bit [31:0] result;
    bit [31:0] data;
    int        cut_status;
    bit        finished = 1'b0;

    skew_write_okay(addr, old_value, "interface 4.1");
    fork
      begin
        skew_transfer(1'b1, addr, new_value, result, cut_status);
        finished = 1'b1;
      end
    join_none
    skew_wait_fall(offset, fraction);
    pulse_apb_reset(RESET_MIN_NS + 0.5);
    wait (finished);
    repeat (2) @(posedge pclk);

    if (target == 2) begin
      data = dut.u_regs.stage_key[64 +: 32];
    end else begin
      skew_read_okay(addr, "interface 7.2", data);
    end
    count("APB reset across register write");
    outcome = data == old_value ? CUT_OLD : data == new_value ? CUT_NEW : CUT_TORN;
    if (outcome == CUT_TORN) begin
      error($sformatf("%s holds 0x%08h after a write of 0x%08h over 0x%08h was cut by presetn at clk cycle %0d, neither value (interface 7.2)",
                      name, data, new_value, old_value, offset));
    end else if (cut_status == APB_OKAY && data != new_value) begin
      error($sformatf("%s holds 0x%08h after a write of 0x%08h answered OKAY before presetn (interface 7.2)",
                      name, data, new_value));
    end
  endtask

  function automatic bit [31:0] region_attr_value(int slot);
    return {1'b1, 28'h0, 3'(slot)};
  endfunction

  // ===========================================================================
  // Sweep
  // ===========================================================================

  // Each reset is swept over every clk cycle of a transfer, with the bridge
  // seeing it one edge after the registers and the other way round. The cut
  // offsets that change the answer then get every row of the covering array.
  task automatic test_reset_skew();
    real    fractions [2] = '{0.23, 0.81};
    longint transfer_cycles;
    longint start;
    int     boundary;
    int     cut_status;
    int     outcome;

    start = cycle;
    skew_write_okay(REGION_BASE7, 32'h0, "interface 4.1");
    transfer_cycles = cycle - start;
    note($sformatf("one APB write takes %0d clk cycles", transfer_cycles));
    skew_enabled = 1'b1;

    // Core reset alone over every cycle of the transfer
    boundary = -1;
    for (int offset = 0; offset <= int'(transfer_cycles) + 2 && !skew_hung; offset++) begin
      foreach (fractions[f]) begin
        for (int write = 1; write >= 0 && !skew_hung; write--) begin
          skew_regs_late = f == 1;
          skew_mask = f == 1 ? '1 : '0;
          core_reset_cut(offset, fractions[f], write != 0, cut_status);
          if (write != 0 && cut_status == APB_OKAY && boundary < 0) begin
            boundary = offset;
          end
        end
      end
    end

    // Core reset alone, split around the first write that answered OKAY
    if (!skew_hung && boundary < 0) begin
      error("no write cut by a core reset answered OKAY, so the split offsets were not found");
    end
    for (int offset = boundary - 2; offset <= boundary + 1 && boundary >= 0 && !skew_hung; offset++) begin
      foreach (fractions[f]) begin
        for (int row = 0; row < SKEW_ROWS && !skew_hung; row++) begin
          for (int write = 1; write >= 0 && !skew_hung; write--) begin
            logic [125:0] columns = covering_row(row);
            skew_mask = columns[$bits(bridge_flops_t) - 1:0];
            skew_regs_late = columns[$bits(bridge_flops_t)];
            core_reset_cut(offset, fractions[f], write != 0, cut_status);
          end
        end
      end
    end
    if (skew_hung) begin
      note("core reset sweep stopped at the first hang");
    end

    // APB reset alone over every cycle of the transfer, with old and new
    // values that differ, then split around the first write that landed.
    // The split writes ENABLE 1 over 1, so a torn write shows as 0.
    for (int target = 0; target < 3; target++) begin
      boundary = -1;
      for (int offset = 0; offset <= int'(transfer_cycles) + 2; offset++) begin
        foreach (fractions[f]) begin
          bit [31:0] old_value;
          bit [31:0] new_value;
          int        slot = random_range(0, 5);
          case (target)
            0: begin
              old_value = 32'h0;
              new_value = 32'h1;
            end
            1: begin
              old_value = region_attr_value(slot);
              new_value = region_attr_value((slot + random_range(1, 5)) % 6);
            end
            default: begin
              old_value = random32();
              new_value = ~old_value;
            end
          endcase
          skew_mask = f == 1 ? '1 : '0;
          apb_reset_cut(target, offset, fractions[f], old_value, new_value, outcome);
          if (outcome != CUT_OLD && boundary < 0) begin
            boundary = offset;
          end
        end
      end
      if (boundary < 0) begin
        error($sformatf("no write to register %0d cut by presetn took effect, so the split offsets were not found", target));
      end

      for (int offset = boundary - 2; offset <= boundary + 1 && boundary >= 0; offset++) begin
        foreach (fractions[f]) begin
          for (int row = 0; row < SKEW_ROWS; row++) begin
            bit [31:0]    old_value;
            bit [31:0]    new_value;
            int           slot = random_range(0, 5);
            logic [125:0] columns = covering_row(row);
            case (target)
              0: begin
                old_value = 32'h1;
                new_value = 32'h1;
              end
              1: begin
                old_value = region_attr_value(slot);
                new_value = region_attr_value((slot + random_range(1, 5)) % 6);
              end
              default: begin
                old_value = random32();
                new_value = random32();
              end
            endcase
            skew_mask = columns[$bits(bridge_flops_t) - 1:0];
            apb_reset_cut(target, offset, fractions[f], old_value, new_value, outcome);
          end
        end
      end
    end

    skew_enabled = 1'b0;
    if (skew_events == 0) begin
      note("no reset input of the bridge rose away from a clk edge, so no split was applied");
    end else begin
      note($sformatf("reset arrival split at %0d bridge resets", skew_events));
    end

    // A sweep that made no cut must not pass
    if (!checks.exists("core reset across APB transfer") || !checks.exists("APB reset across register write")) begin
      error("reset sweep made no cut");
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    note($sformatf("reset skew, seed %0d, %0d round units", seed, ROUND_UNITS));

    // Power-on reset of both domains
    #(0.05);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS * 2.0);
    presetn = 1'b1;
    #(period_ns * 3.3);
    rst_n = 1'b1;
    wait_ready();

    cycle_limit = 800000;
    test_reset_skew();
    end_run("");
  end

endmodule
