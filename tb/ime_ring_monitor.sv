// =============================================================================
// ime_ring_monitor.sv: pad ring wait and read line bounds
// =============================================================================

`timescale 1ns / 1ps

module ime_ring_monitor #(
  parameter int UNITS = 5
) (
  input  logic             clk,
  input  logic             core_reset,

  // Pad generator ring and fill port
  input  logic [UNITS-1:0] unit_valid,
  input  logic [3:0]       unit_round [UNITS],
  input  logic [UNITS-1:0] exits,
  input  logic [2:0]       fifo_count,
  input  logic             fill_valid,
  input  logic             fill_ready,

  // Reads leaving the lookup, and read-return lines released
  input  logic             read_issue,
  input  logic             read_done
);

  localparam int ROUNDS     = 10;
  localparam int READ_LINES = 32;
  localparam int REPORTS    = 5;

  // ===========================================================================
  // Wait bound
  // ===========================================================================

  // The fill drain stalls at most one cycle, so while a finished block waits
  // the FIFO is never full two cycles running after its first two, and a
  // block leaves the ring at least every second cycle. A block that waits W
  // cycles is therefore passed by at least floor((W - 2) / 2) blocks, of which
  // the other UNITS - 1 slots, each finishing a block at most every ten
  // cycles, supply at most (UNITS - 1) * (floor((W - 2) / 10) + 1), which
  // holds W to 43 at five units.
  function automatic int wait_bound();
    int longest = -1;
    for (int m = 0; m < 100 * ROUNDS; m++) begin
      if (m / 2 <= (UNITS - 1) * (m / ROUNDS + 1)) begin
        longest = m;
      end
    end
    return (longest < 0 || longest > 90 * ROUNDS) ? 0 : longest + 2;
  endfunction

  localparam int WAIT_BOUND = wait_bound();

  // ===========================================================================
  // Finished blocks in the ring
  // ===========================================================================

  // Age of the block in each unit's registers, in cycles since its tenth
  // round, counted only while that unit holds a finished block
  int  age [UNITS]      = '{default: 0};
  int  wait_worst       = 0;
  int  wait_errors      = 0;
  int  blocks_out       = 0;
  int  blocks_returned  = 0;
  int  stall_run        = 0;
  int  stall_longest    = 0;
  int  fifo_peak        = 0;
  bit  finished [UNITS];

  always @(posedge clk) begin
    int next_age [UNITS];

    if (core_reset) begin
      for (int i = 0; i < UNITS; i++) begin
        age[i] = 0;
      end
      stall_run = 0;
    end else begin
      for (int i = 0; i < UNITS; i++) begin
        finished[i] = unit_valid[i] === 1'b1 && unit_round[i] === 4'(ROUNDS);
        if (finished[i] && exits[i] === 1'b1) begin
          blocks_out++;
          wait_worst = (age[i] > wait_worst) ? age[i] : wait_worst;
          if (age[i] > WAIT_BOUND) begin
            wait_errors++;
            if (wait_errors <= REPORTS) begin
              $display("[%0.3f ns] RING CHECK ERROR: a finished block left unit %0d after %0d cycles, over the bound of %0d",
                       $realtime, i, age[i], WAIT_BOUND);
            end
          end
        end
      end

      for (int i = 0; i < UNITS; i++) begin
        if (finished[i] && exits[i] !== 1'b1) begin
          next_age[(i + 1) % UNITS] = age[i] + 1;
          if (age[i] == 1) begin
            blocks_returned++;
          end
        end else begin
          next_age[(i + 1) % UNITS] = 1;
        end
      end
      age = next_age;

      stall_run     = (fill_valid === 1'b1 && fill_ready !== 1'b1) ? stall_run + 1 : 0;
      stall_longest = (stall_run > stall_longest) ? stall_run : stall_longest;
      fifo_peak     = (int'(fifo_count) > fifo_peak) ? int'(fifo_count) : fifo_peak;
    end
  end

  // ===========================================================================
  // Outstanding reads
  // ===========================================================================

  // A read counts from the cycle it leaves the lookup until the read path
  // releases its read-return line after the last beat. Beyond READ_LINES a
  // read waits in the south request queue for a line, behind which every
  // later request waits too.
  int reads_outstanding = 0;
  int reads_peak        = 0;
  int reads_issued      = 0;
  int read_errors       = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      reads_outstanding = 0;
    end else begin
      if (read_issue === 1'b1) begin
        reads_issued++;
      end
      reads_outstanding = reads_outstanding + int'(read_issue === 1'b1) - int'(read_done === 1'b1);
      reads_peak        = (reads_outstanding > reads_peak) ? reads_outstanding : reads_peak;
      if (reads_outstanding > READ_LINES) begin
        read_errors++;
        if (read_errors <= REPORTS) begin
          $display("[%0.3f ns] RING CHECK ERROR: %0d reads outstanding past the lookup, over the %0d read-return lines",
                   $realtime, reads_outstanding, READ_LINES);
        end
      end
      if (reads_outstanding < 0) begin
        read_errors++;
        $display("[%0.3f ns] RING CHECK ERROR: more read lines released than reads issued", $realtime);
      end
    end
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  final begin
    $display("ring_monitor: %0d round units, wait bound %0d cycles", UNITS, WAIT_BOUND);
    $display("ring_monitor: worst wait %0d cycles over %0d blocks, %0d blocks went round again",
             wait_worst, blocks_out, blocks_returned);
    $display("ring_monitor: longest fill stall %0d cycles, fill FIFO peak %0d of 4", stall_longest, fifo_peak);
    $display("ring_monitor: peak of %0d outstanding reads over %0d reads, %0d read-return lines",
             reads_peak, reads_issued, READ_LINES);
    $display("ring_monitor: %0d waits over the bound, %0d read count errors", wait_errors, read_errors);
    if (WAIT_BOUND == 0) begin
      $display("ring_monitor: FAIL, no wait bound at %0d round units", UNITS);
    end else if (wait_errors != 0 || read_errors != 0) begin
      $display("ring_monitor: FAIL");
    end else begin
      $display("ring_monitor: PASS");
    end
  end

endmodule

// Monitor of the DUT, bound into every instance of the top level
bind ime ime_ring_monitor #(
  .UNITS (ROUND_UNITS)
) u_ring_monitor (
  .clk        (clk),
  .core_reset (core_reset),
  .unit_valid (u_pad_gen.unit_valid),
  .unit_round (u_pad_gen.unit_round),
  .exits      (u_pad_gen.exits),
  .fifo_count (u_pad_gen.fifo_count),
  .fill_valid (fill_valid),
  .fill_ready (fill_ready),
  .read_issue (job_valid & ~job_write),
  .read_done  (rd_line_done)
);
