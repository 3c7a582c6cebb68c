// =============================================================================
// x_tb.sv: four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module x_tb;

  localparam realtime CLK_HALF      = 0.347;
  localparam realtime PCLK_HALF     = 5.0;
  localparam int      RESET_PCLK    = 8;
  localparam int      SETTLE_CYCLES = 400;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n;
  logic         presetn;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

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
  logic [23:0]  scan_out;

  ime dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .n_req_valid   (1'b0),
    .n_req_ready   (n_req_ready),
    .n_req_addr    (40'd0),
    .n_req_write   (1'b0),
    .n_req_region  (3'd0),
    .n_req_id      (8'd0),
    .n_wdata_valid (1'b0),
    .n_wdata_ready (n_wdata_ready),
    .n_wdata       (128'd0),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // Sampled mid-cycle in each domain. The check is armed once the first
  // reset has been asserted, and stays armed to the end.
  string phase    = "power-up";
  bit    armed    = 1'b0;
  int    unknowns = 0;
  int    samples  = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("x_tb: ERROR at %0t in %s: %s is %s", $time, phase, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(n_req_ready))   report_unknown("n_req_ready", $sformatf("%b", n_req_ready));
      if ($isunknown(n_wdata_ready)) report_unknown("n_wdata_ready", $sformatf("%b", n_wdata_ready));
      if ($isunknown(n_rdata_valid)) report_unknown("n_rdata_valid", $sformatf("%b", n_rdata_valid));
      if ($isunknown(s_req_valid))   report_unknown("s_req_valid", $sformatf("%b", s_req_valid));
      if ($isunknown(s_wdata_valid)) report_unknown("s_wdata_valid", $sformatf("%b", s_wdata_valid));
      if ($isunknown(s_rdata_ready)) report_unknown("s_rdata_ready", $sformatf("%b", s_rdata_ready));
      if ($isunknown(scan_out))      report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (armed) begin
      samples++;
      if ($isunknown(apb_pready))  report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // ===========================================================================
  // APB
  // ===========================================================================

  int          other_errors = 0;
  logic [31:0] last_rdata;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata);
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
    while (1) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waited > 64) begin
        other_errors++;
        $display("x_tb: ERROR at %0t in %s: no apb_pready for %03h", $time, phase, address);
        break;
      end
    end
    last_rdata = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Registers, then idle long enough for the tag walker to end. The ports
  // must be open by then, which shows that the reset was released.
  task automatic exercise();
    apb_transfer(1'b1, CTRL, 32'd1);
    apb_transfer(1'b0, STATUS, 32'd0);
    repeat (SETTLE_CYCLES) @(posedge clk);
    apb_transfer(1'b0, STATUS, 32'd0);
    if (last_rdata[0] !== 1'b1 || n_req_ready !== 1'b1) begin
      other_errors++;
      $display("x_tb: ERROR at %0t in %s: STATUS.READY %b, n_req_ready %b after %0d cycles",
               $time, phase, last_rdata[0], n_req_ready, SETTLE_CYCLES);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  int phase_unknowns;

  task automatic close_phase();
    $display("x_tb: %s: %0d unknown samples", phase, unknowns - phase_unknowns);
    phase_unknowns = unknowns;
  endtask

  initial begin
    rst_n   = 1'bx;
    presetn = 1'bx;
    phase_unknowns = 0;

    // Both, from power-up with every register unknown, before the first
    // clock edge
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #0.1;
    armed = 1'b1;
    repeat (RESET_PCLK) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    exercise();
    close_phase();

    // rst_n alone
    phase = "rst_n alone";
    @(posedge pclk);
    #3;
    rst_n = 1'b0;
    repeat (RESET_PCLK) @(posedge pclk);
    rst_n = 1'b1;
    exercise();
    close_phase();

    // presetn alone
    phase = "presetn alone";
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    repeat (RESET_PCLK) @(posedge pclk);
    presetn = 1'b1;
    exercise();
    close_phase();

    // Both again, asserted and released in opposite orders
    phase = "both";
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    rst_n = 1'b0;
    repeat (RESET_PCLK) @(posedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    exercise();
    close_phase();

    if (unknowns == 0 && other_errors == 0) begin
      $display("x_tb: PASS no unknown control output in %0d samples over four resets", samples);
    end else begin
      $error("x_tb: FAIL, %0d unknown samples, %0d other errors", unknowns, other_errors);
    end
    $finish;
  end

endmodule
