// Compression engine with its chunk buffers, Rice coder, raw fallback and payload CRC.
module engine
  import engine_pkg::*;
(
  // CHUNK BUFFER WRITE SIDE
  input  logic        sram_clk,
  input  logic        sram_rst,
  input  logic        cb_we,
  input  logic [9:0]  cb_addr,
  input  logic [71:0] cb_code,
  input  logic        cb_scrub_step,
  output logic        cb_err_single,
  output logic        cb_err_double,
  output logic [9:0]  cb_err_addr,
  output logic        cb_scrub_wrap,
  output logic        cb_mismatch,

  // CODER
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        start_valid,
  output logic        start_ready,
  input  logic        start_buf,
  input  logic [1:0]  start_slot,
  input  logic [31:0] start_hdr,
  output logic        buf_free,
  output logic        buf_free_id,
  output logic        done_valid,
  output logic [1:0]  done_slot,
  output logic [31:0] done_hdr,
  output logic [31:0] done_crc,
  output logic        rb_we,
  output logic [1:0]  rb_slot,
  output logic [8:0]  rb_addr,
  output logic [71:0] rb_code,
  output logic        rd_err_single,
  output logic        rd_err_double,
  output logic [9:0]  rd_err_addr,
  output logic        mismatch
);

  // CONTROL
  control_t [2:0] control_next;
  control_t [2:0] control;
  control_t [2:0] control_stored;
  logic           control_mismatch;
  logic           read_mismatch;

  logic        read_valid;
  logic [71:0] read_code;
  logic        read_double;
  logic [3:0]  winner_option;
  logic [9:0]  winner_cost;
  logic [5:0]  field_length;

  engine_control tmr_logic0 (
    .current(control[0]), .start_valid, .start_buffer(start_buf), .start_slot, .start_header(start_hdr),
    .read_valid, .read_double, .winner_option, .winner_cost, .field_length,
    .next(control_next[0])
  );
  engine_control tmr_logic1 (
    .current(control[1]), .start_valid, .start_buffer(start_buf), .start_slot, .start_header(start_hdr),
    .read_valid, .read_double, .winner_option, .winner_cost, .field_length,
    .next(control_next[1])
  );
  engine_control tmr_logic2 (
    .current(control[2]), .start_valid, .start_buffer(start_buf), .start_slot, .start_header(start_hdr),
    .read_valid, .read_double, .winner_option, .winner_cost, .field_length,
    .next(control_next[2])
  );

  tmr_reg_tap #(.W($bits(control_t)), .RESET_VALUE(CONTROL_RESET)) control_state (
    .clk(core_clk), .rst(core_rst), .d(control_next), .q(control), .stored(control_stored),
    .mismatch(control_mismatch)
  );

  // Copy 0 drives the data path and the ports. Its view is the vote of all three
  // registers, so an upset in any one copy never reaches them.
  control_t    state;
  strobe_t     strobe;
  logic [31:0] header;

  assign state = control[0];

  engine_strobe decode (.clk(core_clk), .rst(core_rst), .state, .strobe, .start_ready, .header);

  // CHUNK BUFFER
  // A scrub write-back to a word that port B reads in the same instant would
  // corrupt the read, so write-backs into a buffer are held off from the start
  // handshake until the buffer is freed. The hold reaches the scrub at most
  // four sram_clk cycles (27 ns) after the handshake, and the first read comes
  // five core_clk cycles (56 ns) after it.
  logic       read_single;
  logic [9:0] scrub_address;
  logic [1:0] in_use;
  logic [2:0] inhibit;
  logic       inhibit_mismatch;
  logic       buffer_mismatch;

  tmr_sync #(.W(2)) buffer_in_use (
    .clk(sram_clk),
    .d({control_stored[2].in_use, control_stored[1].in_use, control_stored[0].in_use}),
    .q(in_use)
  );

  // The register bus's step is registered on entry, so the walker's logic is not in
  // series with the bus's crossing. A step comes every 8 us.
  logic [2:0][0:0] step_copies;
  logic            step;
  logic            step_mismatch;

  tmr_reg #(.W(1), .VOTE(1'b0)) step_state (
    .clk(sram_clk), .rst(sram_rst), .d({3{cb_scrub_step}}), .q(step_copies), .mismatch(step_mismatch)
  );
  tmr_vote #(.W(1)) step_vote (.a(step_copies[0]), .b(step_copies[1]), .c(step_copies[2]), .y(step));

  tmr_reg #(.W(1)) scrub_hold (
    .clk(sram_clk), .rst(sram_rst), .d({3{in_use[scrub_address[9]]}}), .q(inhibit),
    .mismatch(inhibit_mismatch)
  );

  ecc_ram_dc #(.DEPTH(1024)) chunk_buffer (
    .wclk(sram_clk), .wrst(sram_rst), .we(cb_we), .waddr(cb_addr), .wcode(cb_code),
    .scrub_step(step), .wb_inhibit(inhibit[0]), .scrub_addr(scrub_address),
    .err_single(cb_err_single), .err_double(cb_err_double), .err_addr(cb_err_addr),
    .scrub_wrap(cb_scrub_wrap), .wmismatch(buffer_mismatch),
    .rclk(core_clk), .rrst(core_rst), .re(strobe.read_enable), .raddr(strobe.read_address),
    .rvalid(read_valid), .rcode(read_code), .rsingle(read_single), .rdouble(read_double),
    .rd_err_single, .rd_err_double, .rd_err_addr, .rmismatch(read_mismatch)
  );

  // The read port's own error pulses carry the single errors to the monitor.
  logic unused_read;

  assign unused_read = ^{read_single, read_code[71:64], scrub_address[8:0], inhibit[2:1]};

  // PREDICTOR AND MAPPER
  logic [63:0] word;
  logic [63:0] previous_word;
  logic [15:0] sample;
  logic [15:0] residual;
  logic [15:0] sample_stage;
  logic [15:0] mapped_stage;

  always_ff @(posedge core_clk)
    if (read_valid) begin
      previous_word <= word;
      word          <= read_code[63:0];
    end

  assign sample   = word[16 * strobe.lane +: 16];
  assign residual = sample - previous_word[16 * strobe.lane +: 16];

  always_ff @(posedge core_clk) begin
    sample_stage <= sample;
    mapped_stage <= {residual[14:0], 1'b0} ^ {16{residual[15]}};
  end

  // BLOCK COSTS AND OPTION
  logic [15:0] value_stage;

  always_ff @(posedge core_clk)
    value_stage <= strobe.verbatim ? sample_stage : mapped_stage;

  engine_select option_select (
    .clk(core_clk), .mapped(strobe.past_end ? 16'd0 : mapped_stage), .snapshot(strobe.snapshot),
    .short_block(strobe.short_block), .short_quarters(state.header[1:0]), .scan_step(strobe.scan_step),
    .winner_option, .winner_cost
  );

  // VALUE DELAY
  logic [DELAY_STAGES-1:0][15:0] value_delay;

  always_ff @(posedge core_clk)
    value_delay <= {value_delay[DELAY_STAGES-2:0], value_stage};

  // BIT PACKER
  logic [63:0] packed_word;

  engine_packer packer (
    .clk(core_clk), .value(value_delay[DELAY_STAGES-1]), .option(state.option),
    .next_option(winner_option), .fill(state.fill), .verbatim(strobe.field_verbatim),
    .append(strobe.field_append),
    .merge_first(strobe.merge_first), .merge_word(strobe.merge_word), .flush(strobe.flush),
    .field_length, .packed_word
  );

  // SLOT WRITE
  logic [63:0] out_word;
  logic [63:0] raw_word;
  logic [71:0] out_code;

  assign raw_word = {read_code[15:0], read_code[31:16], read_code[47:32], read_code[63:48]};

  always_ff @(posedge core_clk)
    out_word <= strobe.raw_pass ? raw_word : packed_word;

  secded_enc slot_encoder (.data(out_word), .code(out_code));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) rb_code <= '0;
    else          rb_code <= out_code;

  // PAYLOAD CRC
  // The data term of a word is formed with its codeword, and the register takes
  // it in the slot write cycle. The padded last word goes through whole, and the
  // correction steps then shift the register back over the padding bits.
  logic [31:0] crc;
  logic [31:0] crc_data;
  logic [31:0] crc_shifted;
  logic [31:0] crc_back_byte;
  logic [31:0] crc_back_bit;
  logic [31:0] crc_data_next;

  for (genvar row = 0; row < 32; row++) begin : crc_row
    localparam logic [63:0] DATA_ROW  = crc_data_row(5'(row));
    localparam logic [31:0] STATE_ROW = crc_state_row(5'(row), 0);
    localparam logic [31:0] BYTE_ROW  = crc_state_row(5'(row), 8);
    localparam logic [31:0] BIT_ROW   = crc_state_row(5'(row), 1);

    assign crc_data_next[row] = ^(out_word & DATA_ROW);
    assign crc_shifted[row]   = ^(crc & STATE_ROW);
    assign crc_back_byte[row] = ^(crc & BYTE_ROW);
    assign crc_back_bit[row]  = ^(crc & BIT_ROW);
  end

  always_ff @(posedge core_clk) crc_data <= crc_data_next;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)                 crc <= '0;
    else if (strobe.crc_clear)    crc <= '0;
    else if (state.slot_write)    crc <= crc_shifted ^ crc_data;
    else if (strobe.crc_fix_byte) crc <= crc_back_byte;
    else if (strobe.crc_fix_bit)  crc <= crc_back_bit;

  // COMPLETION RECORD
  // The length and the ecc bit of the header are registered every cycle, so done_hdr
  // leaves through a voter only. Both have settled a cycle before done_valid, the last
  // to change being the ecc flag of a raw pass's last read, two cycles before.
  logic [2:0][16:0] record_copies;
  logic [16:0]      record;
  logic             record_mismatch;

  tmr_reg #(.W(17), .VOTE(1'b0)) done_record (
    .clk(core_clk), .rst(core_rst), .d({3{header[30], header[15:0]}}), .q(record_copies),
    .mismatch(record_mismatch)
  );
  tmr_vote #(.W(17)) record_vote (.a(record_copies[0]), .b(record_copies[1]), .c(record_copies[2]), .y(record));

  // PORTS
  assign buf_free    = state.done;
  assign buf_free_id = state.buffer;
  assign done_valid  = state.done;
  assign done_slot   = state.slot;
  assign done_hdr    = {header[31], record[16], header[29:16], record[15:0]};
  assign done_crc    = crc;
  assign rb_we       = state.slot_write;
  assign rb_slot     = state.slot;
  assign rb_addr     = state.slot_address;
  assign mismatch    = control_mismatch || read_mismatch || record_mismatch;
  assign cb_mismatch = buffer_mismatch || inhibit_mismatch || step_mismatch;

endmodule
