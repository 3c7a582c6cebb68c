// =============================================================================
// ime_mbist_march.sv: March C- and zero-fill sequencer
// =============================================================================

module ime_mbist_march #(
  parameter int ADDR_WIDTH = 8,
  parameter int PASSES     = 1
) (
  input  logic                  clk,
  input  logic                  core_reset,

  input  logic                  start,
  input  logic                  fill,
  output logic                  busy,

  output logic [PASSES-1:0]     op_ce,
  output logic                  op_we,
  output logic                  op_read,
  output logic                  op_write,
  output logic [ADDR_WIDTH-1:0] op_addr,
  output logic                  op_data,
  output logic [PASSES-1:0]     op_compare
);

  localparam int PASS_WIDTH = PASSES > 1 ? $clog2(PASSES) : 1;

  logic                  running;
  logic                  fill_mode;
  logic [PASS_WIDTH-1:0] pass;
  logic [2:0]            element;
  logic                  second;
  logic [ADDR_WIDTH-1:0] address;
  logic [1:0]            drain;

  logic                  step_read;
  logic                  step_data;
  logic                  two_ops;
  logic                  going_down;
  logic                  last_address;
  logic                  last_element;
  logic                  last_pass;
  logic [PASSES-1:0]     pass_select;

  // ===========================================================================
  // Step decode
  // ===========================================================================

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 down r0. A zero fill runs element 0 alone.
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign step_read    = element != 3'd0 && !second;
  assign step_data    = step_read ? (element == 3'd2 || element == 3'd4)
                                  : (element == 3'd1 || element == 3'd3);
  assign going_down   = element >= 3'd3;
  assign last_address = going_down ? address == '0 : address == '1;
  assign last_element = fill_mode ? element == 3'd0 : element == 3'd5;
  assign last_pass    = pass == PASS_WIDTH'(PASSES - 1);

  always_comb begin
    pass_select = '0;
    pass_select[pass] = 1'b1;
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      running   <= 1'b0;
      fill_mode <= 1'b0;
      pass      <= '0;
      element   <= 3'd0;
      second    <= 1'b0;
      address   <= '0;
      drain     <= 2'd0;
    end else if (start) begin
      running   <= 1'b1;
      fill_mode <= fill;
      pass      <= '0;
      element   <= 3'd0;
      second    <= 1'b0;
      address   <= '0;
      drain     <= 2'd0;
    end else if (running) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= going_down ? address - 1'b1 : address + 1'b1;
        end else if (!last_element) begin
          element <= element + 3'd1;
          address <= element >= 3'd2 ? '1 : '0;
        end else if (!last_pass) begin
          pass    <= pass + 1'b1;
          element <= 3'd0;
          address <= '0;
        end else begin
          running <= 1'b0;
          drain   <= 2'd3;
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // The drain covers the compare cycle and the wrappers' result registers.
  assign busy = running || drain != 2'd0;

  // ===========================================================================
  // Bus registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      op_ce      <= '0;
      op_we      <= 1'b0;
      op_read    <= 1'b0;
      op_write   <= 1'b0;
      op_compare <= '0;
    end else begin
      op_ce      <= running ? pass_select : '0;
      op_we      <= running && !step_read;
      op_read    <= running && step_read;
      op_write   <= running && !step_read;
      op_compare <= op_read ? op_ce : '0;
    end
  end

  // A read carries its expected background on the data bit
  always_ff @(posedge clk) begin
    op_addr <= address;
    op_data <= step_data;
  end

endmodule
