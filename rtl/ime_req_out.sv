// =============================================================================
// ime_req_out.sv: in-order south request queue and read push
// =============================================================================

module ime_req_out #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_reset,

  // Lookup results
  input  logic        job_valid,
  input  logic [33:0] job_line,
  input  logic        job_write,
  input  logic [2:0]  job_region,
  input  logic [7:0]  job_id,
  input  logic        job_bypass,
  input  logic [1:0]  job_way,
  input  logic [2:0]  job_entry,
  input  logic        job_resident,
  input  logic        fill_done,
  input  logic [2:0]  fill_done_entry,
  output logic        room,

  // South request channel
  output logic        s_req_valid,
  input  logic        s_req_ready,
  output logic [39:0] s_req_addr,
  output logic        s_req_write,
  output logic [2:0]  s_req_region,
  output logic [7:0]  s_req_id,

  // Read path
  output logic        rd_push,
  output logic        rd_push_bypass,
  output logic [8:0]  rd_push_set,
  output logic [1:0]  rd_push_way,
  output logic        rd_push_resident,
  output logic [2:0]  rd_push_entry,
  input  logic        rd_space,

  output logic        empty
);

  localparam int PTR = $clog2(DEPTH);

  typedef struct packed {
    logic [33:0] line;
    logic        write;
    logic [2:0]  region;
    logic [7:0]  id;
    logic        bypass;
    logic [1:0]  way;
    logic [2:0]  entry;
    logic        resident;
  } request_t;

  request_t     entries [DEPTH];
  logic [PTR:0] head;
  logic [PTR:0] tail;
  logic [PTR:0] count;
  request_t     head_entry;
  logic         load;
  logic         take;

  // ===========================================================================
  // Queue
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + (PTR+1)'(take);
      tail <= tail + (PTR+1)'(job_valid);
    end
  end

  // A pending line turns resident when its miss entry completes
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (job_valid && tail[PTR-1:0] == PTR'(i)) begin
        entries[i] <= '{line: job_line, write: job_write, region: job_region, id: job_id,
                        bypass: job_bypass, way: job_way, entry: job_entry,
                        resident: job_resident};
      end else if (fill_done && entries[i].entry == fill_done_entry) begin
        entries[i].resident <= 1'b1;
      end
    end
  end

  assign count = tail - head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      room <= 1'b0;
    end else begin
      room <= (count + (PTR+1)'(job_valid) - (PTR+1)'(take)) <= (PTR+1)'(DEPTH - 4);
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // A read leaves the queue only when the read path has a line slot for it,
  // and is pushed there as it enters the output register.
  assign head_entry = entries[head[PTR-1:0]];
  assign load       = ~s_req_valid | s_req_ready;
  assign take       = load & (head != tail) & (head_entry.write | rd_space);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s_req_valid <= 1'b0;
    end else if (load) begin
      s_req_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s_req_addr   <= {head_entry.line, 6'd0};
      s_req_write  <= head_entry.write;
      s_req_region <= head_entry.region;
      s_req_id     <= head_entry.id;
    end
  end

  assign rd_push          = take & ~head_entry.write;
  assign rd_push_bypass   = head_entry.bypass;
  assign rd_push_set      = head_entry.line[8:0];
  assign rd_push_way      = head_entry.way;
  assign rd_push_entry    = head_entry.entry;
  assign rd_push_resident = head_entry.resident |
                            (fill_done & (head_entry.entry == fill_done_entry));

  assign empty = (head == tail) & ~s_req_valid;

endmodule
