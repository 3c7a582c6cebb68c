// =============================================================================
// ime_req_in.sv: north request registers with lookup replay
// =============================================================================

module ime_req_in #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  // North request channel
  input  logic        n_req_valid,
  output logic        n_req_ready,
  input  logic [33:0] n_req_line,
  input  logic        n_req_write,
  input  logic [2:0]  n_req_region,
  input  logic [7:0]  n_req_id,
  input  logic        accept_enable,
  input  logic        tag_write_soon,
  output logic        write_accepted,

  // Lookup side
  output logic        issue_valid,
  output logic [33:0] issue_line,
  output logic        issue_write,
  output logic [2:0]  issue_region,
  output logic [7:0]  issue_id,
  input  logic        issue_take,
  input  logic        commit,
  input  logic        replay,
  input  logic        replay_keep,

  output logic        empty
);

  localparam int PTR = $clog2(DEPTH);

  typedef struct packed {
    logic [33:0] line;
    logic        write;
    logic [2:0]  region;
    logic [7:0]  id;
  } request_t;

  request_t       entries [DEPTH];
  logic [PTR:0]   tail;
  logic [PTR:0]   head;
  logic [PTR:0]   issue;
  logic [PTR:0]   issue_next;
  logic [PTR:0]   tail_next;
  logic           accept;
  logic [PTR:0]   count_next;
  request_t       incoming;
  request_t       issue_entry;

  // ===========================================================================
  // Accept
  // ===========================================================================

  assign accept         = n_req_valid & n_req_ready;
  assign write_accepted = accept & n_req_write;

  assign incoming = '{line: n_req_line, write: n_req_write, region: n_req_region, id: n_req_id};

  always_ff @(posedge clk) begin
    if (accept) begin
      entries[tail[PTR-1:0]] <= incoming;
    end
  end

  // Ready is a flop, so it looks one request ahead: it is set only when the
  // queue still has room after this edge's accept. It also falls for the
  // cycle before an announced tag write, so that no request is accepted whose
  // lookup would have to wait for the write.
  assign count_next = (tail + (PTR+1)'(accept)) - (head + (PTR+1)'(commit));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      n_req_ready <= 1'b0;
    end else begin
      n_req_ready <= accept_enable && !tag_write_soon && count_next < (PTR+1)'(DEPTH);
    end
  end

  // ===========================================================================
  // Pointers
  // ===========================================================================

  // A replay restarts issue at the oldest request not kept in the lookup
  assign tail_next  = tail + (PTR+1)'(accept);
  assign issue_next = replay ? head + (PTR+1)'(commit) + (PTR+1)'(replay_keep)
                             : issue + (PTR+1)'(issue_take);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail  <= '0;
      head  <= '0;
      issue <= '0;
    end else begin
      tail  <= tail_next;
      head  <= head + (PTR+1)'(commit);
      issue <= issue_next;
    end
  end

  // ===========================================================================
  // Issue port
  // ===========================================================================

  // The request at the issue pointer is kept in its own register, so the
  // lookup's issue decision starts from flops.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next != tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && issue_next == tail) begin
      issue_entry <= incoming;
    end else begin
      issue_entry <= entries[issue_next[PTR-1:0]];
    end
  end

  assign issue_line   = issue_entry.line;
  assign issue_write  = issue_entry.write;
  assign issue_region = issue_entry.region;
  assign issue_id     = issue_entry.id;
  assign empty        = head == tail;

endmodule
