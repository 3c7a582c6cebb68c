// =============================================================================
// scan_tb.sv: scan shift of the placed netlist
// =============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS         = 24;
  localparam int MAX_CYCLES     = 4096;
  localparam int POLLS          = 200;
  localparam int LINES          = 4;
  localparam int BEAT_TIMEOUT   = 2000;

  localparam logic [39:0] LINE_BASE = 40'h00_1000_0000;

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] ROTATE       = 12'h008;
  localparam logic [11:0] STAGE_KEY    = 12'h040;
  localparam logic [11:0] STAGE_NONCE  = 12'h050;
  localparam logic [11:0] REGION_BASE  = 12'h100;
  localparam logic [11:0] REGION_LIMIT = 12'h104;
  localparam logic [11:0] REGION_ATTR  = 12'h108;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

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
  logic [39:0]  n_req_addr    = '0;
  logic         n_req_ready;
  logic         n_wdata_valid = 1'b0;
  logic [127:0] n_wdata       = '0;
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

  ime dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .n_req_valid   (n_req_valid),
    .n_req_ready   (n_req_ready),
    .n_req_addr    (n_req_addr),
    .n_req_write   (1'b1),
    .n_req_region  (3'd0),
    .n_req_id      (8'd0),
    .n_wdata_valid (n_wdata_valid),
    .n_wdata_ready (n_wdata_ready),
    .n_wdata       (n_wdata),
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
    .s_rdata       (128'd0),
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
    .scan_out      (scan_out)
  );

  // Register bits of slot 2 and of the staged key, read at the flops
  logic [127:0] rotated_key;
  logic [127:0] staged_key;
  logic [127:0] generator_key;

  scan_key_probe u_probe (
    .rotated   (rotated_key),
    .staged    (staged_key),
    .generator (generator_key)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both clocks run free at 100 MHz, the shift rate, until the shift, which
  // steps them together. pclk is offset so the two stay asynchronous. Each
  // stops only when low, so no edge of the shift is lost.
  bit free_running = 1'b1;

  initial begin
    forever begin
      #5;
      if (!free_running && !clk) break;
      clk = ~clk;
    end
  end

  initial begin
    #2.7;
    forever begin
      #5.2;
      if (!free_running && !pclk) break;
      pclk = ~pclk;
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ===========================================================================
  // APB
  // ===========================================================================

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("scan_tb: ERROR at %0t: %s", $time, message);
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waited > 64) begin
        fail($sformatf("no apb_pready for address %03h", address));
        break;
      end
    end
    if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr on address %03h", address));
    rdata = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic wait_status(int bit_index, logic value, int limit, string what);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(STATUS, status);
      if (status[bit_index] === value) return;
    end
    fail($sformatf("%s: STATUS[%0d] never read %b", what, bit_index, value));
  endtask

  task automatic stage(logic [127:0] key, logic [63:0] nonce);
    for (int word = 0; word < 2; word++) begin
      reg_write(STAGE_NONCE + 12'(4 * word), nonce[32*word +: 32]);
    end
    for (int word = 0; word < 4; word++) begin
      reg_write(STAGE_KEY + 12'(4 * word), key[32*word +: 32]);
    end
  endtask

  // ===========================================================================
  // Write traffic
  // ===========================================================================

  // Encrypted write misses fill the pad generator, the pad macros and the
  // pad registers with material of the rotated key before the entry.
  function automatic logic [127:0] plaintext(int line, int beat);
    return {4{32'(line * 16 + beat) ^ 32'h5a5a_0000}};
  endfunction

  task automatic send_requests();
    for (int line = 0; line < LINES; line++) begin
      @(negedge clk);
      n_req_valid = 1'b1;
      n_req_addr  = LINE_BASE + 40'(line * 64);
      do @(posedge clk); while (n_req_ready !== 1'b1);
      @(negedge clk);
      n_req_valid = 1'b0;
    end
  endtask

  task automatic send_beats();
    for (int beat = 0; beat < 4 * LINES; beat++) begin
      @(negedge clk);
      n_wdata_valid = 1'b1;
      n_wdata       = plaintext(beat / 4, beat % 4);
      do @(posedge clk); while (n_wdata_ready !== 1'b1);
      @(negedge clk);
      n_wdata_valid = 1'b0;
    end
  endtask

  int south_beats = 0;
  int plain_beats = 0;

  always @(posedge clk) begin
    if (s_wdata_valid === 1'b1) begin
      if (s_wdata === plaintext(south_beats / 4, south_beats % 4)) plain_beats++;
      south_beats++;
    end
  end

  task automatic run_traffic();
    reg_write(REGION_BASE, 32'(LINE_BASE >> 12));
    reg_write(REGION_LIMIT, 32'(LINE_BASE >> 12));
    reg_write(REGION_ATTR, 32'h8000_0002);
    reg_write(CTRL, 32'd1);
    fork
      send_requests();
      send_beats();
    join
    for (int wait_cycles = 0; south_beats < 4 * LINES; wait_cycles++) begin
      if (wait_cycles == BEAT_TIMEOUT) begin
        fail($sformatf("%0d of %0d write beats left south", south_beats, 4 * LINES));
        break;
      end
      @(posedge clk);
    end
    wait_status(5, 1'b1, POLLS, "idle after traffic");
    if (plain_beats != 0) fail($sformatf("%0d write beats left south in plaintext", plain_beats));
  endtask

  // ===========================================================================
  // Stimulus files
  // ===========================================================================

  logic [127:0] keys [0:3];
  logic [23:0]  stimulus [0:MAX_CYCLES-1];
  logic [15:0]  chain_words [0:CHAINS-1];
  int           chain_length [CHAINS];
  bit           chain_inverts [CHAINS];
  int           entry_cycles = 2200;
  int           total_cycles;
  int           image_time;
  string        folder;
  string        key_file;
  int           handle;

  initial begin
    if (!$value$plusargs("scan_dir=%s", folder)) begin
      $fatal(1, "scan_tb: FAIL, no +scan_dir");
    end
    if (!$value$plusargs("scan_keys=%s", key_file)) begin
      $fatal(1, "scan_tb: FAIL, no +scan_keys");
    end
    void'($value$plusargs("entry_cycles=%d", entry_cycles));
    $readmemh({folder, "/scan_chains.mem"}, chain_words);
    $readmemh({folder, "/scan_stimulus.mem"}, stimulus);
    $readmemh(key_file, keys);
    handle = $fopen({folder, "/scan_timing.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d %d", total_cycles, image_time) != 2) begin
      $fatal(1, "scan_tb: FAIL, no shift timing in %s", folder);
    end
    $fclose(handle);
    if (total_cycles > MAX_CYCLES) $fatal(1, "scan_tb: FAIL, %0d shift cycles", total_cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain])) $fatal(1, "scan_tb: FAIL, chain %0d not in the map", chain);
      chain_length[chain]  = int'(chain_words[chain][15:4]);
      chain_inverts[chain] = chain_words[chain][0];
    end
    for (int index = 0; index < 4; index++) begin
      if ($isunknown(keys[index])) $fatal(1, "scan_tb: FAIL, key file incomplete");
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [23:0] observed [0:MAX_CYCLES-1];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  initial begin
    // Resets
    #1;
    clk_cycles(64);
    presetn = 1'b1;
    rst_n   = 1'b1;

    // Keys: one rotated into slot 2, a second left in the staging registers
    wait_status(0, 1'b1, POLLS, "ready after reset");
    stage(keys[0], keys[1][63:0]);
    reg_write(ROTATE, 32'd2);
    wait_status(1, 1'b0, POLLS, "rotation");
    run_traffic();
    stage(keys[2], keys[3][63:0]);
    clk_cycles(16);

    if (rotated_key !== keys[0]) fail($sformatf("slot 2 holds %032h before entry", rotated_key));
    if (staged_key !== keys[2]) fail($sformatf("staged key %032h before entry", staged_key));
    if (generator_key !== keys[0]) fail($sformatf("pad generator key %032h before entry", generator_key));
    if (scan_out !== 24'd0) fail($sformatf("scan_out %06h outside test mode", scan_out));

    // Test-mode entry, which must overwrite every pad and buffer word
    $display("scan_tb: %0d write beats encrypted, %0d pad and buffer words hold data before entry",
             south_beats, u_probe.written_words());
    if (u_probe.written_words() == 0) fail("no pad or buffer word written before entry");
    test_mode = 1'b1;
    clk_cycles(entry_cycles);
    if (u_probe.uncleared_words() != 0) begin
      fail($sformatf("%0d pad and buffer words not 0 after entry", u_probe.uncleared_words()));
    end
    @(negedge clk);
    free_running = 1'b0;
    #25;
    if (clk !== 1'b0 || pclk !== 1'b0) $fatal(1, "scan_tb: FAIL, clocks did not stop low");
    scan_en = 1'b1;
    #10;

    // Shift: sample before each edge, then pulse both clocks
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      observed[cycle] = scan_out;
      clk  = 1'b1;
      pclk = 1'b1;
      #5;
      clk  = 1'b0;
      pclk = 1'b0;
      #1;
    end

    // Flush: every bit that entered a chain leaves it L cycles later
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int cycle = chain_length[chain]; cycle < total_cycles; cycle++) begin
        logic expected;
        expected = stimulus[cycle - chain_length[chain]][chain] ^ chain_inverts[chain];
        if (observed[cycle][chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
      end
      if (mismatches[chain] != 0) begin
        fail($sformatf("chain %0d (%0d flops): %0d of %0d bits wrong, first at shift cycle %0d",
                       chain, chain_length[chain], mismatches[chain],
                       total_cycles - chain_length[chain], first_mismatch[chain]));
      end
    end

    // Unload streams for the key search
    handle = $fopen({folder, "/scan_unload.txt"}, "w");
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      $fdisplay(handle, "%b", observed[cycle]);
    end
    $fclose(handle);

    if (errors == 0) begin
      $display("scan_tb: PASS flush of %0d chains over %0d shift cycles", CHAINS, total_cycles);
    end else begin
      $error("scan_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
