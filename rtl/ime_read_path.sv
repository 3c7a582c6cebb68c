// =============================================================================
// ime_read_path.sv: read data return, pad XOR and north output
// =============================================================================

module ime_read_path (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,
  input  logic         scan_enable,

  // North read data
  output logic         n_rdata_valid,
  input  logic         n_rdata_ready,
  output logic [127:0] n_rdata,

  // South read data
  input  logic         s_rdata_valid,
  output logic         s_rdata_ready,
  input  logic [127:0] s_rdata,

  // Read push
  input  logic         rd_push,
  input  logic         rd_push_bypass,
  input  logic [8:0]   rd_push_set,
  input  logic [1:0]   rd_push_way,
  input  logic         rd_push_resident,
  input  logic [2:0]   rd_push_entry,
  output logic         rd_space,

  // Fill completion
  input  logic         fill_done,
  input  logic [2:0]   fill_done_entry,
  input  logic [8:0]   fill_done_set,
  input  logic [1:0]   fill_done_way,

  // Pad store prefetch port
  output logic         p_valid,
  output logic [8:0]   p_set,
  output logic [1:0]   p_way,
  output logic [1:0]   p_block,
  input  logic         p_grant,
  input  logic         p_rsp_valid,
  input  logic [127:0] p_rsp_pad,

  // Line done
  output logic         rd_line_done,
  output logic [8:0]   rd_line_done_set,
  output logic [1:0]   rd_line_done_way,
  output logic         rd_line_done_bypass,

  // Buffer BIST
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_buf_wen,
  input  logic         bist_buf_ren,
  input  logic [6:0]   bist_buf_addr,
  input  logic         bist_buf_compare,
  input  logic         bist_buf_data,
  output logic [1:0]   bist_fail,
  output logic [15:0]  bist_fail_addr,

  output logic         idle
);

  // ===========================================================================
  // Read tracker
  // ===========================================================================

  logic [5:0]   tail;
  logic [5:0]   head;
  logic [4:0]   prefetch_line;
  logic         prefetch_bypass;
  logic         prefetch_resident;
  logic [8:0]   prefetch_set;
  logic [1:0]   prefetch_way;
  logic [4:0]   issue_line;
  logic         issue_bypass;
  logic         release_line;

  ime_read_tracker u_tracker (
    .clk               (clk),
    .core_reset        (core_reset),
    .push              (rd_push),
    .push_bypass       (rd_push_bypass),
    .push_set          (rd_push_set),
    .push_way          (rd_push_way),
    .push_resident     (rd_push_resident),
    .push_entry        (rd_push_entry),
    .space             (rd_space),
    .idle              (idle),
    .tail              (tail),
    .head              (head),
    .fill_done         (fill_done),
    .fill_done_entry   (fill_done_entry),
    .fill_done_set     (fill_done_set),
    .fill_done_way     (fill_done_way),
    .prefetch_line     (prefetch_line),
    .prefetch_bypass   (prefetch_bypass),
    .prefetch_resident (prefetch_resident),
    .prefetch_set      (prefetch_set),
    .prefetch_way      (prefetch_way),
    .issue_line        (issue_line),
    .issue_bypass      (issue_bypass),
    .release_line      (release_line),
    .line_done         (rd_line_done),
    .line_done_set     (rd_line_done_set),
    .line_done_way     (rd_line_done_way),
    .line_done_bypass  (rd_line_done_bypass)
  );

  // ===========================================================================
  // Pad prefetch
  // ===========================================================================

  logic         consume;
  logic         pad_ready;
  logic [127:0] pad;

  ime_read_prefetch u_prefetch (
    .clk           (clk),
    .core_reset    (core_reset),
    .key_clear     (key_clear),
    .scan_enable   (scan_enable),
    .tail          (tail),
    .line          (prefetch_line),
    .line_bypass   (prefetch_bypass),
    .line_resident (prefetch_resident),
    .line_set      (prefetch_set),
    .line_way      (prefetch_way),
    .p_valid       (p_valid),
    .p_set         (p_set),
    .p_way         (p_way),
    .p_block       (p_block),
    .p_grant       (p_grant),
    .p_rsp_valid   (p_rsp_valid),
    .p_rsp_pad     (p_rsp_pad),
    .consume       (consume),
    .pad_ready     (pad_ready),
    .pad           (pad)
  );

  // ===========================================================================
  // South input register
  // ===========================================================================

  logic         south_valid;
  logic [127:0] south_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s_rdata_ready <= 1'b0;
      south_valid   <= 1'b0;
    end else begin
      s_rdata_ready <= 1'b1;
      south_valid   <= s_rdata_valid & s_rdata_ready;
    end
  end

  always_ff @(posedge clk) begin
    south_data <= s_rdata;
  end

  // ===========================================================================
  // Read-return buffer
  // ===========================================================================

  // Beat pointers count {line slot, beat}. Every beat below written_ptr is in
  // the buffer, and the beat in the south input register is written at the
  // next edge. The lead is the number of buffered beats not yet issued.
  logic [6:0]   written_ptr;
  logic [6:0]   issue_ptr;
  logic [7:0]   lead;
  logic         lead_zero;
  logic         lead_many;
  logic         issue;
  logic         buffer_ren;
  logic [6:0]   buffer_raddr;
  logic         buffer_held;
  logic [127:0] buffer_rdata;
  logic [127:0] buffer_wdata;

  assign lead_zero    = lead == 8'd0;
  assign lead_many    = lead > 8'd1;
  assign buffer_ren   = lead_many | (~lead_zero & ~issue);
  assign buffer_raddr = issue_ptr + {6'd0, issue};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      written_ptr <= 7'd0;
      lead        <= 8'd0;
      buffer_held <= 1'b0;
    end else begin
      written_ptr <= written_ptr + {6'd0, south_valid};
      lead        <= lead + {7'd0, south_valid} - {7'd0, issue};
      buffer_held <= buffer_ren;
    end
  end

  // Write data root mux for BIST
  assign buffer_wdata = bist_mode ? {128{bist_buf_data}} : south_data;

  for (genvar h = 0; h < 2; h++) begin : g_buffer
    ime_sram_buf u_sram (
      .clk            (clk),
      .scan_enable    (scan_enable),
      .wen            (south_valid),
      .waddr          (written_ptr),
      .wdata          (buffer_wdata[64*h +: 64]),
      .ren            (buffer_ren),
      .raddr          (buffer_raddr),
      .rdata          (buffer_rdata[64*h +: 64]),
      .bist_mode      (bist_mode),
      .bist_wen       (bist_buf_wen),
      .bist_ren       (bist_buf_ren),
      .bist_addr      (bist_buf_addr),
      .bist_compare   (bist_buf_compare),
      .bist_expect    (bist_buf_data),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[h]),
      .bist_fail_addr (bist_fail_addr[8*h +: 7])
    );

    assign bist_fail_addr[8*h+7] = 1'b0;
  end

  // ===========================================================================
  // Issue and XOR
  // ===========================================================================

  // The buffer is read one cycle ahead for the beat at issue_ptr, so a beat
  // from either source reaches the north register two edges after its issue.
  // Issue therefore counts the output register, the skid and the XOR register
  // against the three places of the north stage, from flops only.
  logic         fast_ready;
  logic         pad_ok;
  logic         credit_ok;
  logic [1:0]   occupancy;
  logic         xor_valid;
  logic [127:0] xor_data;
  logic [127:0] source;
  logic [127:0] pad_mask;

  assign issue_line = issue_ptr[6:2];
  assign fast_ready = south_valid & lead_zero;
  assign pad_ok     = issue_bypass | pad_ready;
  assign credit_ok  = ({1'b0, occupancy} + {2'd0, xor_valid}) <= 3'd2;
  assign issue      = (fast_ready | buffer_held) & pad_ok & credit_ok;
  assign consume    = issue & ~issue_bypass;

  assign source   = fast_ready ? south_data : buffer_rdata;
  assign pad_mask = issue_bypass ? 128'd0 : pad;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_ptr <= 7'd0;
      xor_valid <= 1'b0;
    end else begin
      issue_ptr <= issue_ptr + {6'd0, issue};
      xor_valid <= issue;
    end
  end

  // The XOR register loads any candidate beat, issued or not, because the
  // north stage reads it only with xor_valid. This keeps the issue decision
  // off the 128 enables.
  always_ff @(posedge clk) begin
    if (key_clear) begin
      xor_data <= 128'd0;
    end else if (fast_ready || buffer_held) begin
      xor_data <= source ^ pad_mask;
    end
  end

  // ===========================================================================
  // North output
  // ===========================================================================

  logic       pop;
  logic [1:0] north_beat;

  ime_read_north u_north (
    .clk           (clk),
    .core_reset    (core_reset),
    .key_clear     (key_clear),
    .scan_enable   (scan_enable),
    .beat_valid    (xor_valid),
    .beat          (xor_data),
    .occupancy     (occupancy),
    .pop           (pop),
    .n_rdata_valid (n_rdata_valid),
    .n_rdata_ready (n_rdata_ready),
    .n_rdata       (n_rdata)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      north_beat <= 2'd0;
    end else begin
      north_beat <= north_beat + {1'b0, pop};
    end
  end

  assign release_line = pop & (north_beat == 2'd3);

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A beat may arrive only for a line that was pushed.
  logic [6:0] arrival_offset;
  logic [5:0] lines_held;

  assign arrival_offset = written_ptr + {6'd0, south_valid} - {head[4:0], 2'b00};
  assign lines_held     = tail - head;

  a_arrival : assert property (@(posedge clk) disable iff (core_reset)
                s_rdata_valid && s_rdata_ready |-> {1'b0, arrival_offset} < {lines_held, 2'b00});

endmodule
