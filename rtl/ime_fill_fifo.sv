// =============================================================================
// ime_fill_fifo.sv: four-entry FIFO of finished pad blocks
// =============================================================================

module ime_fill_fifo #(
  parameter int WIDTH = 133
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             key_clear,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data,

  output logic [2:0]       count
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] words [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             pop;

  assign pop_valid = count != 3'd0;
  assign pop       = pop_valid & pop_ready;
  assign pop_data  = words[read_pointer];

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (key_clear) begin
        words[i] <= '0;
      end else if (push && write_pointer == 2'(i)) begin
        words[i] <= push_data;
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (core_reset || key_clear) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(push) - 3'(pop);
    end
  end

  // The ring control only pushes into a free entry
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && count == 3'd4));
    end
  end

endmodule
