// =============================================================================
// fakeregfile_128x64.v: simulation model of the 128x64 two-port register file
// =============================================================================
//
// Fault injection takes the plusargs +mem_fault0= to +mem_fault7=, each holding
// PATH,ADDR,BIT,VALUE with ADDR and BIT in decimal and VALUE 0 or 1, such as
//   +mem_fault1=u_write_path.g_buffer[1].u_sram.u_macro,100,63,1
// The model takes a fault when its own %m, with every character other than a
// letter or digit removed, ends with PATH treated the same way, so one plusarg
// names the macro in the RTL and in a flattened netlist. That bit of that word
// then reads as VALUE whatever was written. Each fault taken is printed once at
// time zero.

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  parameter BITS       = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;

  output reg [BITS-1:0]       rdata_out;
  input      [ADDR_WIDTH-1:0] raddr_in;
  input                       ren_in;
  input      [BITS-1:0]       wdata_in;
  input      [ADDR_WIDTH-1:0] waddr_in;
  input                       wen_in;
  input      [BITS-1:0]       wmask_in;
  input                       rclk;
  input                       wclk;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Stuck-at faults
  integer        fault_count;
  integer        fault_addr  [0:7];
  integer        fault_bit   [0:7];
  reg            fault_value [0:7];

  // Parsed at module scope, because a simulator may name a block that
  // declares variables and add that name to %m.
  string         own_scope;
  string         own_name;
  string         text;
  string         path;
  string         fields;
  integer        comma;
  integer        parsed;
  reg            named;
  integer        address;
  integer        bit_index;
  integer        value;

  function automatic string letters_and_digits(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      byte c;
      c = name.getc(i);
      if ((c >= "0" && c <= "9") || (c >= "A" && c <= "Z") || (c >= "a" && c <= "z")) begin
        result = {result, string'(c)};
      end
    end
    return result;
  endfunction

  initial begin
    fault_count = 0;
    own_scope   = $sformatf("%m");
    own_name    = letters_and_digits(own_scope);
    for (int n = 0; n < 8; n++) begin
      if ($value$plusargs($sformatf("mem_fault%0d=%%s", n), text)) begin
        comma = -1;
        for (int i = text.len() - 1; i >= 0; i--) begin
          if (text.getc(i) == ",") begin
            comma = i;
          end
        end
        if (comma <= 0) begin
          $error("%s: +mem_fault%0d=%s has no PATH,ADDR,BIT,VALUE", own_scope, n, text);
        end else begin
          path   = letters_and_digits(text.substr(0, comma - 1));
          fields = text.substr(comma + 1, text.len() - 1);
          parsed = $sscanf(fields, "%d,%d,%d", address, bit_index, value);
          named  = path.len() > 0 && path.len() <= own_name.len()
                   && own_name.substr(own_name.len() - path.len(), own_name.len() - 1) == path;
          if (parsed != 3) begin
            $error("%s: +mem_fault%0d=%s has no PATH,ADDR,BIT,VALUE", own_scope, n, text);
          end else if (named && (address < 0 || address >= WORD_DEPTH || bit_index < 0
                                   || bit_index >= BITS || value < 0 || value > 1)) begin
            $error("%s: +mem_fault%0d=%s is out of range", own_scope, n, text);
          end else if (named) begin
            fault_addr[fault_count]  = address;
            fault_bit[fault_count]   = bit_index;
            fault_value[fault_count] = value[0];
            fault_count              = fault_count + 1;
            $display("mem_fault: %s word %0d bit %0d stuck at %0d", own_scope, address, bit_index, value);
          end
        end
      end
    end
  end

  function automatic [BITS-1:0] with_faults(input integer word_address, input [BITS-1:0] word);
    with_faults = word;
    for (int n = 0; n < fault_count; n++) begin
      if (fault_addr[n] == word_address) begin
        with_faults[fault_bit[n]] = fault_value[n];
      end
    end
  endfunction

  // Write port
  // Enables are active high and a mask bit of 1 writes its data bit. The
  // Liberty view gives no polarity, so this follows the kit's other models.
  always @(posedge wclk) begin
    if (^{wen_in, waddr_in} === 1'bx) begin
      for (int i = 0; i < WORD_DEPTH; i++) begin
        mem[i] <= {BITS{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read port
  // Read data changes only on a read edge of rclk. A read of the word that
  // wclk writes at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (^raddr_in === 1'bx) begin
        rdata_out <= {BITS{1'bx}};
      end else begin
        rdata_out <= with_faults(32'(raddr_in), mem[raddr_in]);
      end
    end else begin
      rdata_out <= {BITS{1'bx}};
    end
  end

endmodule
