# ==============================================================================
# tb.patch: reads behind waiting writes, pad generator unit bench
# ==============================================================================
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -203,6 +203,8 @@
   bit  sreq_hold       = 1'b0;
   int  swd_ready_pct   = 100;
   bit  swd_hold        = 1'b0;
+  bit  swd_after_request = 1'b0;
+  bit  sreq_after_reads  = 1'b0;
   bit  nrd_hold        = 1'b0;
   int  srd_valid_pct   = 100;
   int  dram_lat_min    = 8;
@@ -242,6 +244,9 @@
   int          floor_ver   [$];
   int          south_owed  = 0;
   int          south_requests = 0;
+  int          south_write_requests = 0;
+  int          south_write_beats    = 0;
+  int          reads_owed_north     = 0;
   longint      north_valid_cycles = 0;
 
   // Controller model
@@ -524,6 +529,9 @@
     sw_cand.delete();
     nr_cand.delete();
     south_owed = 0;
+    south_write_requests = 0;
+    south_write_beats = 0;
+    reads_owed_north = 0;
     nreq_real = 1'b0;
     nwd_real = 1'b0;
     srd_real = 1'b0;
@@ -636,9 +644,14 @@
     end
     n_rdata_ready <= ready;
 
-    // South readiness
-    s_req_ready <= chance(sreq_ready_pct) && checking_on && !sreq_hold;
-    s_wdata_ready <= chance(swd_ready_pct) && checking_on && !swd_hold;
+    // South readiness. With swd_after_request set, the controller takes a
+    // write's beats only once it has taken the write's request. With
+    // sreq_after_reads set, it takes no request while a read that it has
+    // taken is still owed north.
+    s_req_ready <= chance(sreq_ready_pct) && checking_on && !sreq_hold &&
+                   !(sreq_after_reads && reads_owed_north > 0);
+    s_wdata_ready <= chance(swd_ready_pct) && checking_on && !swd_hold &&
+                     (!swd_after_request || south_write_beats < 4 * south_write_requests);
 
     // South read data from the controller model
     if (!srd_real) begin
@@ -812,7 +825,10 @@
     end
     if (!actual.write) begin
       south_owed += 4;
+      reads_owed_north++;
       rd_south_q.push_back(cycle);
+    end else begin
+      south_write_requests++;
     end
     south_requests++;
     dram_req_q.push_back(actual);
@@ -843,6 +859,7 @@
     bit [127:0] expected;
 
     count("south write beats");
+    south_write_beats++;
     dram_wbeats.push_back(s_wdata);
     if (probe_on) begin
       probe_sw_beats.push_back(s_wdata);
@@ -983,6 +1000,7 @@
       void'(rd_q.pop_front());
       nr_beat = 0;
       reads_done++;
+      reads_owed_north--;
       if (miss_tp_on) begin
         miss_stamps.push_back(cycle);
       end
@@ -2509,7 +2527,8 @@
 
     second_read_behind_miss();
     victim_access_behind_eviction();
-    fill_drain_stall();
+    reads_behind_held_writes();
+    request_first_controller();
   endtask
 
   // ===========================================================================
@@ -2730,7 +2749,7 @@
   endtask
 
   // ===========================================================================
-  // Fill drain stall
+  // Reads behind held writes
   // ===========================================================================
 
   function automatic int untouched_set_in_half(int half);
@@ -2744,23 +2763,20 @@
     return 0;
   endfunction
 
-  // A write hit at the front of the write stream reserves the pad macro of
-  // its next block before it issues (specification, section 10.3), so while
-  // the controller holds s_wdata_ready low that macro is closed to fills.
-  // Line H is made resident in an unused set, and two writes of H follow
-  // with s_wdata_ready low. The first fills the south output stage and the
-  // second waits with block 0 of H's way reserved. Four read misses follow,
-  // the first in another unused set of the same half, so it takes the way
-  // that H took and its block 0 cannot be written. The blocks behind it fill
-  // the fill FIFO, and those finished after them go round the ring until
-  // the controller takes write beats again. The controller returns the
-  // reads' data past the two writes. No read may return north during the
-  // hold, which shows that the drain was held with every read's data
-  // delivered. Every line must then return and be written with its own pads,
-  // and a miss stream must reach the miss pad rate again.
-  localparam int RING_MISSES = 4;
+  // A write hit takes its pad macro only in a cycle in which it issues a beat
+  // (specification, section 10.3), so a write that waits for s_wdata_ready
+  // must not hold back the fills. Line H is made resident in an unused set,
+  // and two writes of H follow with s_wdata_ready low. The first fills the
+  // south output stage and the second waits with its first beat buffered and
+  // block 0 of H's way as its next pad macro. Four read misses follow, the
+  // first in another unused set of the same half, so it takes the way that H
+  // took and its block 0 needs that macro. The controller returns the reads'
+  // data past the two writes. Every read must return north while
+  // s_wdata_ready is still low, with its own pads, and a miss stream must
+  // then reach the miss pad rate.
+  localparam int HOLD_READS = 4;
 
-  task automatic fill_drain_stall();
+  task automatic reads_behind_held_writes();
     int  holds [2] = '{200, 400};
     real rate;
 
@@ -2768,19 +2784,20 @@
     dram_lat_max = 8;
     for (int half = 0; half < 2; half++) begin
       bit [39:0] hold_line = REGION_SLOT2 + SET_STRIDE * 22 + 40'(64 * untouched_set_in_half(half));
-      bit [39:0] misses [RING_MISSES];
+      bit [39:0] misses [HOLD_READS];
       int        south_before;
-      longint    north_before;
+      int        reads_before;
       longint    deadline;
 
       misses[0] = REGION_SLOT2 + SET_STRIDE * 22 + 40'(64 * untouched_set_in_half(half));
-      for (int i = 1; i < RING_MISSES; i++) begin
+      for (int i = 1; i < HOLD_READS; i++) begin
         misses[i] = REGION_SLOT2 + SET_STRIDE * 23 + 40'(64 * (40 * i + 7 * half));
       end
       issue_read(hold_line);
       wait_drained();
 
       south_before = south_requests;
+      reads_before = reads_done;
       swd_hold = 1'b1;
       dram_reads_pass = 1'b1;
       issue_write(hold_line);
@@ -2792,28 +2809,27 @@
 
       // Every request south and every read's data delivered, then the hold
       deadline = cycle + 2000;
-      while (south_requests - south_before < 2 + RING_MISSES || south_owed > 0) begin
+      while (south_requests - south_before < 2 + HOLD_READS || south_owed > 0) begin
         if (cycle > deadline) begin
-          end_run($sformatf("drain stall: %0d of %0d requests south and %0d read beats owed", south_requests - south_before,
-                            2 + RING_MISSES, south_owed));
+          end_run($sformatf("write hold: %0d of %0d requests south and %0d read beats owed", south_requests - south_before,
+                            2 + HOLD_READS, south_owed));
           break;
         end
         @(negedge clk);
       end
-      north_before = north_valid_cycles;
       wait_cycles(holds[half]);
-      count("fill drain held by a reserved pad macro");
-      if (north_valid_cycles != north_before) begin
-        error($sformatf("read data left north during the drain stall of half %0d, so the fills were not held and no block had to go round the ring",
-                        half));
+      count("reads returned behind held writes");
+      if (reads_done - reads_before != HOLD_READS) begin
+        error($sformatf("%0d of %0d read misses returned north in half %0d while s_wdata_ready was held low, so a waiting write held back their fills",
+                        reads_done - reads_before, HOLD_READS, half));
       end
-      note($sformatf("drain held %0d cycles with the pads of %0d read misses owed, behind a write of 0x%010h",
-                     holds[half], RING_MISSES, hold_line));
+      note($sformatf("s_wdata_ready held %0d cycles after the read data, %0d of %0d reads returned, behind a write of 0x%010h",
+                     holds[half], reads_done - reads_before, HOLD_READS, hold_line));
       swd_hold = 1'b0;
       wait_drained(3000);
       dram_reads_pass = 1'b0;
 
-      // Pads written after the stall, read and written as hits
+      // Pads written during the hold, read and written as hits
       foreach (misses[i]) begin
         issue_read(misses[i]);
       end
@@ -2824,10 +2840,10 @@
         wait_drained();
         expect_hit.delete(misses[i]);
       end
-      count("lines of a drain stall read back");
+      count("lines of a write hold read back");
     end
 
-    // Miss stream after the stalls
+    // Miss stream after the holds
     dram_lat_min = 20;
     dram_lat_max = 30;
     miss_stamps.delete();
@@ -2841,17 +2857,66 @@
     miss_tp_on = 1'b0;
     miss_stamps.sort();
     rate = stream_rate(miss_stamps, 4);
-    $display("FIGURE miss_pad_blocks_per_cycle_after_stall %0.3f", rate);
+    $display("FIGURE miss_pad_blocks_per_cycle_after_write_hold %0.3f", rate);
 
     // Judged as printed, to two decimals
-    count("miss pad rate after a drain stall");
+    count("miss pad rate after a write hold");
     if (rate < MISS_PAD_RATE - 0.005) begin
-      error($sformatf("miss stream after the drain stalls at %0.3f pad blocks per cycle, below %0.2f", rate,
+      error($sformatf("miss stream after the write holds at %0.3f pad blocks per cycle, below %0.2f", rate,
                       MISS_PAD_RATE));
     end
   endtask
 
   // ===========================================================================
+  // Controller that waits for write requests
+  // ===========================================================================
+
+  // The controller takes a write's beats only after its request, and takes
+  // no request while a read that it has taken is still owed north. Such a
+  // read never waits for the south write channel (interface, section 2.2),
+  // so this controller must not hang the engine. A full read-return buffer
+  // cannot hold a write's request back in the same way, because the lookup
+  // takes no request while 30 reads are counted. Line H is resident in
+  // the first way that a fresh set of its half fills, and read miss M is the
+  // first line of another fresh set of that half. Three read misses of the
+  // other half go first, so M's pad blocks leave the ring after about 70
+  // cycles. Writes V and X of H follow M. V's request waits south behind M,
+  // so V's four beats fill the south output stage and are refused, while X
+  // waits at the front of the write stream with its first beat buffered and
+  // block 0 of H's way as its next pad macro, which M's block 0 also needs.
+  task automatic request_first_controller();
+    int        half = 0;
+    int        hold_set = untouched_set_in_half(half);
+    int        miss_set = untouched_set_in_half(half);
+    bit [39:0] hold_line = REGION_SLOT2 + SET_STRIDE * 26 + 40'(64 * hold_set);
+    bit [39:0] miss_line = REGION_SLOT2 + SET_STRIDE * 26 + 40'(64 * miss_set);
+    bit        kept;
+
+    dram_lat_min = 8;
+    dram_lat_max = 8;
+    issue_read(hold_line);
+    wait_drained();
+    check_residency("request-first controller", hold_set, hold_line, 1'b1, kept);
+
+    swd_after_request = 1'b1;
+    sreq_after_reads = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      issue_read(REGION_SLOT5 + SET_STRIDE * 27 + 40'(64 * (256 * (1 - half) + 60 + 9 * i)));
+    end
+    issue_read(miss_line);
+    issue_write(hold_line);
+    issue_write(hold_line);
+    wait_drained(1500);
+    swd_after_request = 1'b0;
+    sreq_after_reads = 1'b0;
+    count("request-first controller behind a read miss");
+
+    // Both lines resident, each in a way of its own set
+    check_residency("request-first controller", hold_set, hold_line, 1'b1, kept);
+    check_residency("request-first controller", miss_set, miss_line, 1'b1, kept);
+  endtask
+
+  // ===========================================================================
   // Test: rdata_stall
   // ===========================================================================
 
@@ -2884,6 +2949,7 @@
     end
 
     second_read_behind_full_buffer();
+    miss_stream_during_write_hold();
 
     // Random drops under mixed traffic
     nrd_ready_pct = 60;
@@ -3011,6 +3077,101 @@
   endtask
 
   // ===========================================================================
+  // Miss stream during a write hold
+  // ===========================================================================
+
+  // The controller holds s_wdata_ready low behind eight write hits of line H.
+  // The first fills the south output stage and the second waits at the front
+  // of the write stream with its first beat buffered. Read misses sent during
+  // the hold need 80 pad blocks, and the first of them is the first line of a
+  // fresh set in H's half. H was the first line of its set, so both take the
+  // way that the reset pseudo-LRU tree points at, and that miss's block 0
+  // goes to the pad macro of the waiting write's next beat. Every read must
+  // still return north during the hold, at the miss pad rate.
+  //
+  // At 0.2 pad blocks per cycle a line's pads take 20 cycles, so the 380
+  // cycles of the hold after the reads are sent hold 19 line times. The
+  // first line returns about three line times after it is sent (its four
+  // blocks through an idle ring, then its fill and data), so an unbroken
+  // stream returns 17 lines in the hold. At least 15 must return, at 0.2
+  // blocks per cycle from the first of them to the last, judged to two
+  // decimals as the other rates are.
+  localparam int WRITE_HOLD_CYCLES = 400;
+  localparam int HOLD_WRITES       = 8;
+  localparam int HOLD_MISSES       = 20;
+  localparam int HOLD_MIN_LINES    = 15;
+
+  task automatic miss_stream_during_write_hold();
+    int        half = 1;
+    int        hold_set = untouched_set_in_half(half);
+    bit [39:0] hold_line = REGION_SLOT0 + SET_STRIDE * 28 + 40'(64 * hold_set);
+    bit [39:0] misses [HOLD_MISSES];
+    longint    returns [$];
+    longint    hold_end;
+    int        seen;
+    bit        kept;
+    real       rate = 0.0;
+
+    misses[0] = REGION_SLOT0 + SET_STRIDE * 28 + 40'(64 * untouched_set_in_half(half));
+    for (int i = 1; i < HOLD_MISSES; i++) begin
+      misses[i] = REGION_SLOT0 + SET_STRIDE * 29 + 40'(64 * (25 * i));
+    end
+    dram_lat_min = 20;
+    dram_lat_max = 30;
+    issue_read(hold_line);
+    wait_drained();
+    check_residency("miss stream during a write hold", hold_set, hold_line, 1'b1, kept);
+
+    // Hold, then the reads
+    swd_hold = 1'b1;
+    dram_reads_pass = 1'b1;
+    hold_end = cycle + WRITE_HOLD_CYCLES;
+    for (int i = 0; i < HOLD_WRITES; i++) begin
+      issue_write(hold_line);
+    end
+    wait_cycles(20);
+    foreach (misses[i]) begin
+      issue_read(misses[i]);
+    end
+
+    // Lines returned north while s_wdata_ready is low
+    seen = reads_done;
+    while (cycle < hold_end) begin
+      if (reads_done != seen) begin
+        seen = reads_done;
+        returns.push_back(cycle);
+      end
+      @(negedge clk);
+    end
+    count("s_wdata_ready held low behind a write hit");
+    swd_hold = 1'b0;
+    wait_drained(3000);
+    dram_reads_pass = 1'b0;
+
+    // The rate spans the lines returned in the hold, from the first one on
+    if (returns.size() > 1) begin
+      rate = real'(4 * (returns.size() - 1)) / real'(returns[$] - returns[0]);
+    end
+    $display("FIGURE miss_pad_blocks_per_cycle_during_write_hold %0.3f", rate);
+    note($sformatf("write hold of %0d cycles: %0d of %0d read misses returned north during it",
+                   WRITE_HOLD_CYCLES, returns.size(), HOLD_MISSES));
+    count("reads returned during a write hold");
+    if (returns.size() < HOLD_MIN_LINES || rate < MISS_PAD_RATE - 0.005) begin
+      error($sformatf("%0d read misses returned north during a write hold of %0d cycles at %0.3f pad blocks per cycle, expected %0d at %0.2f",
+                      returns.size(), WRITE_HOLD_CYCLES, rate, HOLD_MIN_LINES, MISS_PAD_RATE));
+    end
+
+    // Lines of the hold written as hits
+    foreach (misses[i]) begin
+      expect_hit[misses[i]] = 1'b1;
+      issue_write(misses[i]);
+      wait_drained();
+      expect_hit.delete(misses[i]);
+    end
+    count("lines of a write hold written back");
+  endtask
+
+  // ===========================================================================
   // Test: rotate
   // ===========================================================================
 
--- /dev/null
+++ b/tb/ime_pad_gen_tb.sv
@@ -0,0 +1,600 @@
+// =============================================================================
+// ime_pad_gen_tb.sv: unit testbench of the pad generator
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module ime_pad_gen_tb #(
+  parameter int ROUND_UNITS = 2
+);
+  import ime_tb_pkg::*;
+
+  // ===========================================================================
+  // Constants
+  // ===========================================================================
+
+  localparam real CLOCK_HALF_NS   = 0.347;
+  localparam int  SLOTS           = 6;
+  localparam int  ENTRIES         = 8;
+  localparam int  ROUNDS          = 10;
+  localparam int  FIFO_DEPTH      = 4;
+  localparam int  QUEUE_JOBS      = 2;
+  localparam int  MAX_JOBS        = 8192;
+  localparam int  WATCHDOG_CYCLES = 100000;
+  localparam int  DRAIN_CYCLES    = 400;
+  localparam int  RATE_WINDOW     = 500;
+
+  // Blocks that the unit can hold outside the ring: the job queue, the
+  // current job, the new-block register and the fill FIFO.
+  localparam int OUTSIDE_RING = 4 * QUEUE_JOBS + 4 + 1 + FIFO_DEPTH;
+  localparam int CAPACITY     = OUTSIDE_RING + ROUND_UNITS;
+
+  // While no job is taken and no block leaves, the FIFO takes at most
+  // FIFO_DEPTH blocks from the ring, so one slot sees at most FIFO_DEPTH + 1
+  // blocks in turn, each for its ten rounds and an exit cycle. After this many
+  // quiet cycles every block in the ring has done its rounds, with a block to
+  // spare.
+  localparam int RING_SETTLE = (ROUNDS + 2) * (FIFO_DEPTH + 2);
+
+  // Once the fill port has been ready this long, neither the FIFO nor the
+  // ring holds a block that waited, so blocks leave in the order of issue.
+  localparam int STRICT_AFTER = 2 * ROUNDS;
+
+  // Fill port holds, in cycles
+  localparam int LONG_HOLDS [5]           = '{150, 151, 200, 300, 301};
+  localparam int SHORT_HOLDS [20]         = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 24, 32, 48};
+  localparam int PERIODS [4]              = '{2, 3, 5, 10};
+  localparam int PERIOD_CYCLES            = 1000;
+  localparam int RANDOM_READY_PERCENT [3] = '{50, 25, 80};
+  localparam int RANDOM_CYCLES            = 10000;
+
+  // ===========================================================================
+  // Unit under test
+  // ===========================================================================
+
+  logic         clk        = 1'b0;
+  logic         core_reset = 1'b1;
+  logic         key_clear  = 1'b0;
+
+  logic         job_valid  = 1'b0;
+  logic         job_ready;
+  logic [127:0] job_key    = 'x;
+  logic [63:0]  job_nonce  = 'x;
+  logic [33:0]  job_line   = 'x;
+  logic [2:0]   job_entry  = 'x;
+
+  logic         fill_valid;
+  logic         fill_ready = 1'b1;
+  logic [127:0] fill_pad;
+  logic [2:0]   fill_entry;
+  logic [1:0]   fill_block;
+  logic         busy;
+
+  always #(CLOCK_HALF_NS) clk = ~clk;
+
+  ime_pad_gen #(
+    .ROUND_UNITS (ROUND_UNITS)
+  ) dut (
+    .clk        (clk),
+    .core_reset (core_reset),
+    .key_clear  (key_clear),
+    .job_valid  (job_valid),
+    .job_ready  (job_ready),
+    .job_key    (job_key),
+    .job_nonce  (job_nonce),
+    .job_line   (job_line),
+    .job_entry  (job_entry),
+    .fill_valid (fill_valid),
+    .fill_ready (fill_ready),
+    .fill_pad   (fill_pad),
+    .fill_entry (fill_entry),
+    .fill_block (fill_block),
+    .busy       (busy)
+  );
+
+  // ===========================================================================
+  // Reporting
+  // ===========================================================================
+
+  int cycle       = 0;
+  int error_count = 0;
+
+  // Every kind of error is printed, at most five times, so that a flood of
+  // one kind cannot hide the others. The kind is the start of the text
+  // without its digits.
+  int kind_count [string];
+
+  function automatic void error(string text);
+    string kind = "";
+    for (int i = 0; i < text.len() && kind.len() < 28; i++) begin
+      if (text.getc(i) < "0" || text.getc(i) > "9") begin
+        kind = {kind, text.substr(i, i)};
+      end
+    end
+    error_count++;
+    kind_count[kind] = kind_count.exists(kind) ? kind_count[kind] + 1 : 1;
+    if (kind_count[kind] <= 5) begin
+      $display("[cycle %0d] ERROR: %s", cycle, text);
+    end
+  endfunction
+
+  function automatic void note(string text);
+    $display("[cycle %0d] %s", cycle, text);
+  endfunction
+
+  // ===========================================================================
+  // Key slots and jobs
+  // ===========================================================================
+
+  bit [127:0] slot_key   [SLOTS];
+  bit [63:0]  slot_nonce [SLOTS];
+
+  bit [127:0] job_key_of    [MAX_JOBS];
+  bit [63:0]  job_nonce_of  [MAX_JOBS];
+  bit [33:0]  job_line_of   [MAX_JOBS];
+  int         job_slot_of   [MAX_JOBS];
+  int         job_entry_of  [MAX_JOBS];
+  int         job_accepted  [MAX_JOBS];
+  bit [3:0]   job_out       [MAX_JOBS];
+  bit         block_popped  [4 * MAX_JOBS];
+  bit         went_round    [4 * MAX_JOBS];
+
+  int entry_job [ENTRIES];
+
+  int  jobs_accepted   = 0;
+  int  blocks_popped   = 0;
+  int  jobs_completed  = 0;
+  int  oldest_unpopped = 0;
+  int  newest_popped   = -1;
+  bit  feeding         = 1'b0;
+  int  offer_percent   = 100;
+
+  // Next job, held on the port until it is taken
+  int         next_slot;
+  bit [33:0]  next_line;
+  bit [33:0]  last_line = '0;
+  int         jobs_offered = 0;
+
+  function automatic bit [127:0] expected_pad(int job, int block);
+    return aes128_encrypt(job_key_of[job], counter_block(job_nonce_of[job], {job_line_of[job], 6'b0}, block));
+  endfunction
+
+  function automatic int free_entry();
+    int free [$];
+    for (int e = 0; e < ENTRIES; e++) begin
+      if (entry_job[e] < 0) begin
+        free.push_back(e);
+      end
+    end
+    if (free.size() == 0) begin
+      return -1;
+    end
+    return free[$urandom_range(free.size() - 1)];
+  endfunction
+
+  function automatic void rotate_slot(int slot);
+    slot_key[slot]   = {$urandom, $urandom, $urandom, $urandom};
+    slot_nonce[slot] = {$urandom, $urandom};
+  endfunction
+
+  function automatic bit [33:0] pick_line();
+    int choice = $urandom_range(15);
+    if (choice == 0) begin
+      return '0;
+    end else if (choice == 1) begin
+      return '1;
+    end else if (choice < 4) begin
+      return last_line;
+    end
+    return {$urandom, $urandom} & 34'h3_ffff_ffff;
+  endfunction
+
+  // ===========================================================================
+  // Port monitor and job driver
+  // ===========================================================================
+
+  // Fill port history
+  int  ready_run    = 0;
+  int  stall_run    = 0;
+  int  quiet_run    = 0;
+  bit  ready_before = 1'b1;
+  bit  was_held     = 1'b0;
+  bit [132:0] held_word;
+
+  // Release after a long hold
+  int  window_end   = -1;
+  int  window_pops  = 0;
+  int  window_hold  = 0;
+  int  window_start = 0;
+  int  window_blocks [$];
+  int  release_cycle [$];
+  int  release_hold  [$];
+  int  release_held  [$];
+  int  release_pops  [$];
+
+  // Figures
+  int  occupancy        = 0;
+  int  occupancy_peak   = 0;
+  int  overtaken        = 0;
+  int  went_round_count = 0;
+  int  last_popped      = -1;
+  int  strict_pops      = 0;
+  int  latency_min      = 1 << 30;
+  int  latency_max      = 0;
+  bit  checking         = 1'b0;
+
+  function automatic void mark_round(int index);
+    if (!went_round[index]) begin
+      went_round[index] = 1'b1;
+      went_round_count++;
+    end
+  endfunction
+
+  task automatic pop_block(input logic [2:0] entry, input logic [1:0] block, input logic [127:0] pad);
+    int job;
+    int index;
+    int latency;
+
+    last_popped = -1;
+    job = entry_job[entry];
+    if (job < 0 || job >= jobs_accepted) begin
+      error($sformatf("fill of entry %0d block %0d with no job of that entry in the unit", entry, block));
+      return;
+    end
+    index = 4 * job + block;
+    if (job_out[job][block]) begin
+      error($sformatf("job %0d (entry %0d) block %0d left twice", job, entry, block));
+      return;
+    end
+    if (pad !== expected_pad(job, block)) begin
+      error($sformatf("job %0d (entry %0d, slot %0d, line %09h) block %0d: pad %032h, expected %032h",
+                      job, entry, job_slot_of[job], job_line_of[job], block, pad, expected_pad(job, block)));
+    end
+
+    // A block needs its ten rounds, and the blocks of a job are issued one
+    // a cycle in turn.
+    latency = cycle - job_accepted[job];
+    if (latency < ROUNDS + block) begin
+      error($sformatf("job %0d block %0d left %0d cycles after its job was taken, before its ten rounds",
+                      job, block, latency));
+    end
+    latency_min = (latency < latency_min) ? latency : latency_min;
+    latency_max = (latency > latency_max) ? latency : latency_max;
+
+    // Issue order
+    if (ready_run >= STRICT_AFTER) begin
+      strict_pops++;
+      if (index != oldest_unpopped) begin
+        error($sformatf("job %0d block %0d left ahead of job %0d block %0d with the fill port ready for %0d cycles",
+                        job, block, oldest_unpopped / 4, oldest_unpopped % 4, ready_run));
+      end
+    end
+    // Blocks finish their rounds in the order of issue, so a block that
+    // leaves after a younger one had finished and could not leave.
+    if (index < newest_popped) begin
+      overtaken++;
+      mark_round(index);
+    end
+    newest_popped = (index > newest_popped) ? index : newest_popped;
+
+    last_popped = index;
+    job_out[job][block] = 1'b1;
+    block_popped[index] = 1'b1;
+    blocks_popped++;
+    while (oldest_unpopped < 4 * jobs_accepted && block_popped[oldest_unpopped]) begin
+      oldest_unpopped++;
+    end
+    if (job_out[job] == 4'hf) begin
+      entry_job[entry] = -1;
+      jobs_completed++;
+    end
+  endtask
+
+  task automatic take_job();
+    int job = jobs_accepted;
+    if (job >= MAX_JOBS) begin
+      error("more jobs than the bench can record");
+      return;
+    end
+    job_key_of[job]   = job_key;
+    job_nonce_of[job] = job_nonce;
+    job_line_of[job]  = job_line;
+    job_slot_of[job]  = next_slot;
+    job_entry_of[job] = job_entry;
+    job_accepted[job] = cycle;
+    job_out[job]      = '0;
+    entry_job[job_entry] = job;
+    jobs_accepted++;
+  endtask
+
+  always @(posedge clk) begin
+    bit ready;
+    bit pop;
+    bit accept;
+
+    cycle = cycle + 1;
+    if (cycle == WATCHDOG_CYCLES) begin
+      error($sformatf("watchdog: the run passed %0d cycles", WATCHDOG_CYCLES));
+      end_run();
+    end
+
+    if (checking) begin
+      // Known outputs
+      if ($isunknown({fill_valid, job_ready, busy})) begin
+        error($sformatf("unknown control output: fill_valid %b job_ready %b busy %b", fill_valid, job_ready, busy));
+      end
+      if (fill_valid === 1'b1 && $isunknown({fill_pad, fill_entry, fill_block})) begin
+        error("unknown pad, entry or block with fill_valid");
+      end
+
+      // Busy while the unit holds a block of a taken job
+      if (busy !== (occupancy != 0)) begin
+        error($sformatf("busy is %b with %0d blocks in the unit", busy, occupancy));
+      end
+
+      // A block offered and not taken stays offered unchanged
+      if (was_held && (fill_valid !== 1'b1 || {fill_pad, fill_entry, fill_block} !== held_word)) begin
+        error($sformatf("fill of entry %0d block %0d changed or withdrawn before it was taken",
+                        held_word[4:2], held_word[1:0]));
+      end
+
+      ready  = fill_ready;
+      pop    = fill_valid && fill_ready;
+      accept = job_valid && job_ready;
+
+      // Release of the fill port after a hold
+      if (ready && !ready_before && quiet_run >= RING_SETTLE) begin
+        window_start = cycle;
+        window_end   = cycle + ROUNDS - 1;
+        window_pops  = 0;
+        window_hold  = stall_run;
+        window_blocks.delete();
+      end
+
+      if (pop) begin
+        pop_block(fill_entry, fill_block, fill_pad);
+      end
+      if (accept) begin
+        take_job();
+      end
+
+      // A block that leaves within nine cycles of the release cannot have
+      // entered the ring after it, and only FIFO_DEPTH can have waited in
+      // the FIFO. Any more had done their rounds long before and went round.
+      if (window_end >= 0) begin
+        if (pop) begin
+          window_pops++;
+          window_blocks.push_back(last_popped);
+        end
+        if (cycle == window_end) begin
+          for (int i = FIFO_DEPTH; i < window_blocks.size(); i++) begin
+            if (window_blocks[i] >= 0) begin
+              mark_round(window_blocks[i]);
+            end
+          end
+          release_cycle.push_back(window_start);
+          release_hold.push_back(window_hold);
+          release_held.push_back((window_pops > FIFO_DEPTH) ? window_pops - FIFO_DEPTH : 0);
+          release_pops.push_back(window_pops);
+          window_end = -1;
+        end
+      end
+
+      occupancy      = 4 * jobs_accepted - blocks_popped;
+      occupancy_peak = (occupancy > occupancy_peak) ? occupancy : occupancy_peak;
+      if (occupancy > CAPACITY) begin
+        error($sformatf("the unit holds %0d blocks, more than the %0d that it can store", occupancy, CAPACITY));
+      end
+
+      ready_run    = ready ? ready_run + 1 : 0;
+      stall_run    = ready ? 0 : stall_run + 1;
+      quiet_run    = (pop || accept) ? 0 : quiet_run + 1;
+      ready_before = ready;
+      was_held     = fill_valid && !fill_ready;
+      held_word    = {fill_pad, fill_entry, fill_block};
+
+      // Next job
+      if (!job_valid || accept) begin
+        int entry;
+        entry = free_entry();
+        if (feeding && entry >= 0 && $urandom_range(99) < offer_percent) begin
+          if (jobs_offered % 64 == 63) begin
+            rotate_slot(2 + $urandom_range(SLOTS - 3));
+          end
+          next_slot  = $urandom_range(SLOTS - 1);
+          next_line  = pick_line();
+          last_line  = next_line;
+          jobs_offered++;
+          job_valid <= 1'b1;
+          job_key   <= slot_key[next_slot];
+          job_nonce <= slot_nonce[next_slot];
+          job_line  <= next_line;
+          job_entry <= 3'(entry);
+          // Keep the entry from being handed out twice before the job is taken
+          entry_job[entry] = MAX_JOBS;
+        end else begin
+          job_valid <= 1'b0;
+          job_key   <= 'x;
+          job_nonce <= 'x;
+          job_line  <= 'x;
+          job_entry <= 'x;
+        end
+      end
+    end
+  end
+
+  // ===========================================================================
+  // Sequence helpers
+  // ===========================================================================
+
+  task automatic cycles(input int count);
+    repeat (count) @(posedge clk);
+  endtask
+
+  task automatic hold_fill(input int length, input int after);
+    fill_ready <= 1'b0;
+    cycles(length);
+    fill_ready <= 1'b1;
+    cycles(after);
+  endtask
+
+  // Blocks out per cycle with the fill port ready and jobs always offered
+  task automatic measure_rate(input string label);
+    int first;
+    real rate;
+    fill_ready    <= 1'b1;
+    offer_percent  = 100;
+    cycles(4 * ROUNDS);
+    first = blocks_popped;
+    cycles(RATE_WINDOW);
+    rate = real'(blocks_popped - first) / RATE_WINDOW;
+    note($sformatf("%s: %0d blocks in %0d cycles, %0.3f blocks per cycle", label, blocks_popped - first,
+                   RATE_WINDOW, rate));
+    if (blocks_popped - first < RATE_WINDOW * ROUND_UNITS / ROUNDS - 1) begin
+      error($sformatf("%s: %0.3f blocks per cycle, under %0d blocks every %0d cycles", label, rate,
+                      ROUND_UNITS, ROUNDS));
+    end
+  endtask
+
+  // ===========================================================================
+  // Sequence
+  // ===========================================================================
+
+  string long_summary = "";
+  int    long_held    = 0;
+
+  task automatic end_run();
+    $display("pad_gen_tb: ROUND_UNITS %0d, %0d jobs, %0d blocks checked, %0d cycles", ROUND_UNITS,
+             jobs_accepted, blocks_popped, cycle);
+    $display("pad_gen_tb: latency from job to fill %0d to %0d cycles, peak of %0d blocks in the unit",
+             latency_min, latency_max, occupancy_peak);
+    $display("pad_gen_tb: long holds (cycles: blocks in the ring at the release):%s", long_summary);
+    $display("pad_gen_tb: %0d blocks seen to go round the ring, %0d at the releases of long holds, %0d overtaken",
+             went_round_count, long_held, overtaken);
+    $display("pad_gen_tb: %0d blocks checked for issue order", strict_pops);
+    $display("pad_gen_tb: %0d errors", error_count);
+    if (error_count == 0) begin
+      $display("pad_gen_tb: PASS");
+    end else begin
+      $display("pad_gen_tb: FAIL");
+    end
+    $finish;
+  endtask
+
+  initial begin : sequence_main
+    int seed;
+    int drain_start;
+
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+
+    for (int e = 0; e < ENTRIES; e++) begin
+      entry_job[e] = -1;
+    end
+
+    // Slot 0 holds the key of FIPS-197 Appendix C.1 and slot 1 the key of
+    // Appendix A.1 with an all-ones nonce. The others get random values,
+    // which change every 64 jobs as a rotation would.
+    slot_key[0]   = 128'h000102030405060708090a0b0c0d0e0f;
+    slot_nonce[0] = 64'h0;
+    slot_key[1]   = 128'h2b7e151628aed2a6abf7158809cf4f3c;
+    slot_nonce[1] = '1;
+    for (int k = 2; k < SLOTS; k++) begin
+      rotate_slot(k);
+    end
+
+    // Bench AES and counter block, against FIPS-197 and two rows of
+    // tests/cases/pad_vectors.txt from the reference model
+    if (aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
+        !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
+      error("bench AES-128 differs from FIPS-197 Appendix C.1");
+    end
+    if (aes128_encrypt(slot_key[0], counter_block(slot_nonce[0], 40'h00_0000_0000, 0))
+        !== 128'hc6a13b37878f5b826f4f8162a1c8d879) begin
+      error("bench pad of slot 0, address 0, block 0 differs from the reference model");
+    end
+    if (aes128_encrypt(slot_key[1], counter_block(slot_nonce[1], 40'hff_ffff_ffc0, 1))
+        !== 128'hbffc79952f7296662b4b0057fa521b71) begin
+      error("bench pad of slot 1, address ffffffffc0, block 1 differs from the reference model");
+    end
+
+    // Reset
+    cycles(4);
+    core_reset <= 1'b0;
+    checking   <= 1'b1;
+    cycles(2);
+    if (fill_valid !== 1'b0 || busy !== 1'b0 || job_ready !== 1'b1) begin
+      error($sformatf("after reset: fill_valid %b busy %b job_ready %b", fill_valid, busy, job_ready));
+    end
+
+    // Free run from an idle unit
+    feeding = 1'b1;
+    measure_rate("free run");
+
+    // Long holds
+    foreach (LONG_HOLDS[h]) begin
+      int earlier;
+      earlier = release_cycle.size();
+      hold_fill(LONG_HOLDS[h], 6 * ROUNDS);
+      if (release_cycle.size() != earlier + 1) begin
+        error($sformatf("hold of %0d cycles: no quiet release, the unit still took jobs or gave blocks",
+                        LONG_HOLDS[h]));
+      end else begin
+        long_summary = {long_summary, $sformatf(" %0d: %0d", release_hold[earlier], release_held[earlier])};
+        long_held += release_held[earlier];
+        if (release_pops[earlier] != FIFO_DEPTH + ROUND_UNITS) begin
+          error($sformatf({"hold of %0d cycles: %0d blocks left in the %0d cycles after the release, ",
+                           "not %0d from the FIFO and %0d from the ring"},
+                          LONG_HOLDS[h], release_pops[earlier], ROUNDS, FIFO_DEPTH, ROUND_UNITS));
+        end
+      end
+    end
+
+    // Short holds, with ready gaps of one to seven cycles between them
+    foreach (SHORT_HOLDS[h]) begin
+      hold_fill(SHORT_HOLDS[h], 1 + h % 7);
+    end
+    cycles(2 * ROUNDS);
+
+    // Ready in one cycle of each period
+    foreach (PERIODS[p]) begin
+      repeat (PERIOD_CYCLES / PERIODS[p]) begin
+        hold_fill(PERIODS[p] - 1, 1);
+      end
+    end
+    cycles(2 * ROUNDS);
+
+    // Random ready, with jobs offered at random too
+    foreach (RANDOM_READY_PERCENT[p]) begin
+      offer_percent = 70;
+      repeat (RANDOM_CYCLES) begin
+        fill_ready <= ($urandom_range(99) < RANDOM_READY_PERCENT[p]);
+        cycles(1);
+      end
+    end
+
+    // Free run again, then drain
+    measure_rate("free run after the holds");
+    feeding = 1'b0;
+    cycles(1);
+    drain_start = cycle;
+    while (jobs_completed < jobs_accepted && cycle - drain_start < DRAIN_CYCLES) begin
+      cycles(1);
+    end
+    for (int j = 0; j < jobs_accepted; j++) begin
+      for (int b = 0; b < 4; b++) begin
+        if (!job_out[j][b]) begin
+          error($sformatf("job %0d (entry %0d) block %0d never left", j, job_entry_of[j], b));
+        end
+      end
+    end
+    cycles(2);
+    if (fill_valid !== 1'b0 || busy !== 1'b0) begin
+      error($sformatf("after the drain: fill_valid %b busy %b", fill_valid, busy));
+    end
+    end_run();
+  end
+
+endmodule
