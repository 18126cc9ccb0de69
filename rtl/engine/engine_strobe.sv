// Data path strobes and port values decoded from the voted control state.
module engine_strobe
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  control_t    state,
  output strobe_t     strobe,
  output logic        start_ready,
  output logic [31:0] header
);

  logic [9:0]  periods;
  logic        coding;
  logic        raw_pass;

  assign periods  = 10'(state.header[8:0]) + 10'd1;
  assign coding   = state.phase == PHASE_CODE;
  assign raw_pass = state.phase == PHASE_RAW;

  // DIRECT STROBES
  assign strobe.read_enable  = (coding ? state.tick[1:0] == 2'd0 : raw_pass) && !state.ended;
  assign strobe.read_address = {state.buffer, coding ? state.tick[10:2] : state.tick[8:0]};
  assign strobe.raw_pass     = raw_pass;
  assign strobe.crc_clear    = (coding || raw_pass) && state.tick == 13'd0;
  assign strobe.merge_word   = coding && state.word_done[2];
  assign strobe.flush        = coding && state.flush_event && state.fill != 6'd0;

  // REGISTERED STROBES
  // These are decoded a cycle ahead. They are plain data path registers because
  // each is rewritten from the voted state every cycle, so an upset lasts one
  // cycle and touches only the payload.
  logic [12:0] tick;
  logic        ended;
  logic [5:0]  tail;
  logic [5:0]  pad;
  logic [5:0]  fix_step;

  assign tick         = state.tick;
  assign ended        = state.ended;
  assign tail         = state.tail;
  assign pad          = 6'd0 - state.fill;
  assign fix_step     = tail - 6'(AT_FIX - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      strobe.lane           <= '0;
      strobe.verbatim       <= 1'b0;
      strobe.past_end       <= 1'b0;
      strobe.snapshot       <= 1'b0;
      strobe.short_block    <= 1'b0;
      strobe.scan_step      <= '0;
      strobe.field_verbatim <= 1'b0;
      strobe.field_append   <= 1'b0;
      strobe.merge_first    <= 1'b0;
      strobe.crc_fix_byte   <= 1'b0;
      strobe.crc_fix_bit    <= 1'b0;
    end else begin
      strobe.lane           <= 2'(stage_position(tick, AT_LANE - 1));
      strobe.verbatim       <= tick >= 13'(AT_MAP - 1) && tick < 13'(AT_MAP + 3);
      strobe.past_end       <= ended && tail >= 6'(AT_MAP - 1);
      strobe.snapshot       <= stage_position(tick, AT_ACCUMULATE - 1) == 4'd3;
      strobe.short_block    <= ended && tail >= 6'(AT_ACCUMULATE - 1);
      strobe.scan_step      <= stage_position(tick, AT_SCAN + 3);
      strobe.field_verbatim <= tick >= 13'(AT_FIELD - 1) && tick < 13'(AT_FIELD + 3);
      strobe.field_append   <= stage_active(tick, ended, tail, AT_FIELD - 1)
                               && stage_position(tick, AT_FIELD - 1) == 4'd3
                               && !stage_end(ended, tail, AT_FIELD - 2);
      strobe.merge_first    <= tick == 13'(AT_MERGE - 1);
      strobe.crc_fix_byte   <= coding && ended && fix_step < 6'd7 && fix_step[2:0] < pad[5:3];
      strobe.crc_fix_bit    <= coding && ended && fix_step >= 6'd7 && fix_step < 6'd14
                               && 3'(fix_step - 6'd7) < pad[2:0];
    end

  // PORT VALUES
  logic unused_state;

  assign unused_state = ^{state.pending_buffer, state.pending_slot, state.pending_header, state.slot,
                          state.option, state.word_done[1:0], state.out_write, state.slot_write,
                          state.slot_address, state.select_event, state.option_event, state.fill_event,
                          state.last_event, state.running, state.pending, state.settle, state.budget[16],
                          state.in_use, state.done};
  assign start_ready  = state.ready;
  assign header       = {state.raw, state.header[14] | state.ecc, state.header[13:0],
                         state.raw ? {periods, 6'd0} : {periods, 6'd0} - state.budget[15:0]};

endmodule
