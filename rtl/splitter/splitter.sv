// Chunk splitter: frame records, chunk dispatch, engine starts and the order queue head.
module splitter
  import splitter_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        core_power_rst,   // power-up only, for the frame numbers

  // MESSAGES FROM THE WRITER AND READER
  input  logic                        queue_valid,
  output logic                        queue_ready,
  input  logic [MESSAGE_W-1:0]        queue_data,

  // COMMANDS TO THE READER AND WRITER
  output logic                        command_valid,
  input  logic                        command_ready,
  output logic [COMMAND_W-1:0]        command_data,

  // HANDSHAKES
  input  logic                        sram_up,          // synchronized
  input  logic                        sram_ack,         // synchronized
  output logic [2:0][1:0]             handshake,        // raw {up, ack} per copy

  // ENGINES
  output logic [ENGINES-1:0]          start_valid,
  input  logic [ENGINES-1:0]          start_ready,
  output logic                        start_buf,
  output logic [1:0]                  start_slot,
  output logic [31:0]                 start_hdr,
  input  logic [ENGINES-1:0]          buf_free,
  input  logic [ENGINES-1:0]          buf_free_id,

  // STITCHER
  output logic                        oq_valid,
  input  logic                        oq_ready,
  output logic [71:0]                 oq_data,
  input  logic                        free_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                  free_slot,        // slots come back in chunk order
  /* verilator lint_on UNUSEDSIGNAL */

  // MONITOR
  input  logic                        scrub_step,
  output logic                        err_single,
  output logic                        err_double,
  output logic [8:0]                  err_addr,
  output logic                        frame_accepted,
  output logic                        frame_drop_slot,
  output logic                        frame_drop_sram_reset,
  output logic                        frame_drop_core_held,
  output logic                        mismatch
);

  // STATE
  // One next-state cone, fed by one vote of the three copies, loads all three, as in the
  // writer. The record latches follow the same pattern.
  splitter_t [2:0]  state_stored;
  splitter_t        view, state_next;
  logic [2:0][31:0] expected_stored;
  logic [31:0]      expected_now, expected_next, expected_hold;
  logic [RECORD_W-1:0] held_now;
  drops_t           drops_now, drops_next;
  logic [6:0]       state_mismatch;
  logic             message_valid;
  logic [MESSAGE_W-1:0] message_data;
  logic             pop, push, answer_command, start, order_valid, accepted, denied, lost, held_lost;
  logic [1:0]       order_kind;
  logic             read_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]      read_code;            // corrected, so the check bits are not looked at
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]      record_vote, output_vote;

  splitter_next next_state (
    .current(view), .expected_now, .held(held_now), .drops(drops_now), .record(record_vote),
    .output_record(output_vote),
    .read_valid, .read_word(read_code[63:0]),
    .message_valid, .message(message_data), .command_ready,
    .start_ready, .buf_free, .buf_free_id, .free_valid, .order_ready(oq_ready),
    .sram_up, .sram_ack,
    .next(state_next), .drops_next, .expected_next, .message_pop(pop),
    .command_push(push), .command_answer(answer_command),
    .start_valid(start), .order_valid, .order_kind,
    .accepted, .denied, .lost_pulse(lost), .held_pulse(held_lost)
  );

  tmr_state_reg #(.W($bits(splitter_t)), .RESET_VALUE(SPLITTER_RESET)) control_state (
    .clk(core_clk), .rst(core_rst), .d(state_next), .q(state_stored), .mismatch(state_mismatch[0])
  );

  tmr_vote #(.W($bits(splitter_t))) state_vote (
    .a(state_stored[0]), .b(state_stored[1]), .c(state_stored[2]), .y(view)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : handshake_copy
    assign handshake[copy] = {state_stored[copy].up, state_stored[copy].ack};
  end

  // MESSAGE QUEUE HEAD
  // The head is registered before it is decoded, which keeps the queue's read multiplexer
  // and voter off the scheduler's paths. Dropping an SRAM epoch empties it, and nothing is
  // loaded until the SRAM side is seen up again, so the queue's own flush removes the rest
  // of that epoch as before.
  logic [2:0][MESSAGE_W+1:0] head_stored;
  logic [MESSAGE_W+1:0]      head_now, head_next;
  logic                      head_open, head_take;

  // The head is loaded only when empty, which keeps the scheduler's pop off the queue's
  // pointer paths. Every message takes at least two steps, so the bubble costs a cycle.
  // Whether it may load is registered a cycle ahead from the next state, so the queue's
  // ready comes from a register.
  assign head_take = queue_valid && head_open;

  always_comb begin
    head_next = head_now;
    if (head_take) head_next[MESSAGE_W:0] = {1'b1, queue_data};
    if (view.step == STEP_DROP || pop) head_next[MESSAGE_W] = 1'b0;
    head_next[MESSAGE_W+1] = !head_next[MESSAGE_W] && (!state_next.up || state_next.sram_seen)
                          && state_next.step != STEP_DROP;
  end

  tmr_state_reg #(.W(MESSAGE_W + 2)) message_head (
    .clk(core_clk), .rst(core_rst), .d(head_next), .q(head_stored), .mismatch(state_mismatch[5])
  );

  tmr_vote #(.W(MESSAGE_W + 2)) head_vote (
    .a(head_stored[0]), .b(head_stored[1]), .c(head_stored[2]), .y(head_now)
  );

  assign {head_open, message_valid, message_data} = head_now;
  assign queue_ready = head_open && !core_rst;

  // The expected frame number runs on through core resets, so frames the writer took
  // while the splitter was down show as a gap. It holds while the domain is in reset.
  assign expected_hold = core_rst ? expected_now : expected_next;

  tmr_state_reg #(.W(32)) frame_expected (
    .clk(core_clk), .rst(core_power_rst), .d(expected_hold), .q(expected_stored),
    .mismatch(state_mismatch[1])
  );

  tmr_vote #(.W(32)) expected_vote (
    .a(expected_stored[0]), .b(expected_stored[1]), .c(expected_stored[2]), .y(expected_now)
  );

  // FRAMES HELD AT A CORE RESET
  // Frames written whole and not yet ended are lost with the records at a core reset. Their
  // number is kept through the reset like the expected frame number, and the splitter
  // counts them as core reset drops once it is up again. A cut frame was counted at its
  // SRAM reset already.
  logic [2:0][RECORD_W-1:0] held_stored;
  logic [RECORD_W-1:0]      held_next;

  // The count is emptied as the splitter comes up and adds it to the drop counts, so a
  // core reset right after that does not count the same frames again.
  assign held_next = core_rst                    ? held_now
                   : (!view.up && state_next.up) ? '0
                   : !view.up                    ? held_now
                   : view.closed - view.out_record - RECORD_W'(view.cut);

  tmr_state_reg #(.W(RECORD_W)) frame_held (
    .clk(core_clk), .rst(core_power_rst), .d(held_next), .q(held_stored),
    .mismatch(state_mismatch[4])
  );

  tmr_vote #(.W(RECORD_W)) held_vote (
    .a(held_stored[0]), .b(held_stored[1]), .c(held_stored[2]), .y(held_now)
  );

  // DROP COUNTS
  // The frames still to be counted out are kept through a core reset, like the frames
  // held, and the count-out waits while the domain is in reset.
  logic [2:0][$bits(drops_t)-1:0] drops_stored;
  drops_t                         drops_hold;

  assign drops_hold = core_rst ? drops_now : drops_next;

  tmr_state_reg #(.W($bits(drops_t))) drop_counts (
    .clk(core_clk), .rst(core_power_rst), .d(drops_hold), .q(drops_stored),
    .mismatch(state_mismatch[6])
  );

  tmr_vote #(.W($bits(drops_t))) drops_vote (
    .a(drops_stored[0]), .b(drops_stored[1]), .c(drops_stored[2]), .y(drops_now)
  );

  // FRAME RECORD RAM
  // One ECC RAM with its own scrub walker holds the ring. Its request is a triplicated
  // delay line of the step, voted at the RAM, so an upset in one copy never reaches a
  // port. The written word is registered once with its check bits and overall parity
  // already formed, so an upset there is a single error that every read corrects. Both
  // are registered in parts, one for each quarter of the data, and the parts are combined
  // after the register. The overall parity is taken from the data alone, through the data
  // bits whose check column has even weight, so an upset in a check bit flips no other bit
  // of the word.
  function automatic logic [63:0] parity_mask();
    logic [63:0] mask;
    for (int index = 0; index < 64; index++)
      mask[index] = !(^secded_pkg::secded_position(index));
    return mask;
  endfunction

  localparam logic [63:0] PARITY_MASK = parity_mask();

  logic [63:0]      write_data, written_data;
  logic [3:0][6:0]  written_check;
  logic [3:0]       written_parity;
  logic [6:0]       check;
  logic [71:0]      write_code;
  logic             ram_write, ram_read;
  logic [8:0]       ram_address;
  logic [2:0][7:0]  request_stored;
  logic [7:0]       request_next;

  function automatic logic reads(input logic [4:0] step);
    return step == STEP_GAP_READ || step == STEP_CLOSE_READ || step == STEP_FILL_READ
        || step == STEP_GAP_LOOKUP || step == STEP_DISPATCH_READ || step == STEP_OUTPUT_READ;
  endfunction

  function automatic logic writes(input logic [4:0] step);
    return step == STEP_OPEN_A || step == STEP_OPEN_B || step == STEP_GAP_WRITE || step == STEP_CLOSE_WRITE;
  endfunction

  always_ff @(posedge core_clk) begin
    written_data <= write_data;
    for (int quarter = 0; quarter < 4; quarter++) begin
      written_check[quarter]  <= secded_pkg::secded_check(write_data & (64'hFFFF << (16 * quarter)));
      written_parity[quarter] <= ^(write_data[16 * quarter +: 16] & PARITY_MASK[16 * quarter +: 16]);
    end
  end

  assign check        = written_check[0] ^ written_check[1] ^ written_check[2] ^ written_check[3];
  assign write_code   = {^written_parity, check, written_data};
  assign request_next = {writes(view.step), reads(view.step) && !view.issued, view.ram_address};

  tmr_state_reg #(.W(8)) ram_request (
    .clk(core_clk), .rst(core_rst), .d(request_next), .q(request_stored), .mismatch(state_mismatch[2])
  );

  tmr_vote #(.W(8)) request_vote (
    .a(request_stored[0]), .b(request_stored[1]), .c(request_stored[2]),
    .y({ram_write, ram_read, ram_address[5:0]})
  );

  assign ram_address[8:6] = 3'b000;

  logic       found_single, found_double, ram_mismatch;
  logic [8:0] found_addr;

  /* verilator lint_off PINCONNECTEMPTY */
  ecc_ram_1c #(.DEPTH(512)) record_ram (
    .clk(core_clk), .rst(core_rst),
    .we(ram_write), .waddr(ram_address), .wcode(write_code),
    .re(ram_read), .raddr(ram_address),
    .rvalid(read_valid), .rcode(read_code), .rsingle(), .rdouble(),
    .scrub_step, .err_single(found_single), .err_double(found_double),
    .err_addr(found_addr), .scrub_wrap(), .mismatch(ram_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RECORD LATCHES
  // The gap word is looked at as it arrives, so the record stays in the latch.
  logic [2:0][1:0][63:0] latch_stored;
  logic [1:0][63:0]      latch_next;

  always_comb begin
    latch_next = {output_vote, record_vote};
    if (read_valid) begin
      if (view.step != STEP_GAP_LOOKUP) latch_next[0] = read_code[63:0];
      if (view.step == STEP_OUTPUT_READ) latch_next[1] = read_code[63:0];
    end else if (view.step == STEP_GRANT) begin
      latch_next[0] = {message_data[37:6], 32'd0};
    end
  end

  tmr_state_reg #(.W(128)) record_latch (
    .clk(core_clk), .rst(core_rst), .d(latch_next), .q(latch_stored), .mismatch(state_mismatch[3])
  );

  tmr_vote #(.W(64)) record_voter (
    .a(latch_stored[0][0]), .b(latch_stored[1][0]), .c(latch_stored[2][0]), .y(record_vote)
  );
  tmr_vote #(.W(64)) output_voter (
    .a(latch_stored[0][1]), .b(latch_stored[1][1]), .c(latch_stored[2][1]), .y(output_vote)
  );

  // Record words written
  logic [2:0] chosen_slot;

  assign chosen_slot = view.chosen;

  // The step's kind of write is registered one-hot beside the step, so the word is an
  // AND-OR of its sources.
  logic [63:0] open_word, gap_word, close_word;

  always_comb begin
    open_word  = {record_vote[63:32], 20'd0, message_data[5:2], message_data[1:0], 3'b000, 1'b1,
                  chosen_slot[1:0]};
    gap_word   = {20'd0, record_vote[43:0]};
    for (int link = 0; link < LINKS; link++)
      if (message_data[10 + link] && record_vote[11 * link + 10])
        gap_word[11 * link +: 11] = {1'b0, message_data[9:0]};
    close_word        = record_vote;
    close_word[31:12] = message_data[19:0];
    close_word[5:2]   = {message_data[22], message_data[21], message_data[20], message_data[19]};
    write_data = ({64{view.write_kind[0]}} & open_word)
               | ({64{view.write_kind[1]}} & {20'd0, {LINKS{NO_GAP}}})
               | ({64{view.write_kind[2]}} & gap_word)
               | ({64{view.write_kind[3]}} & close_word);
  end

  // COMMANDS
  logic [2:0]  output_links;
  logic [8:0]  record_periods;            // periods of the record's last block, less one
  logic [19:0] output_last;

  assign record_periods = record_vote[20:12];
  assign output_links = link_count(output_vote[11:8]);
  assign output_last  = output_vote[31:12];

  assign command_valid = push && !core_rst;
  assign command_data  = answer_command
                       ? {1'b1, chosen_slot, 22'd0}
                       : {1'b0, record_vote[1:0],
                          view.dispatch_chunk,
                          view.block_last ? record_periods : 9'd511,
                          view.dispatch_engine, view.dispatch_lap[0]};

  // ENGINE STARTS
  for (genvar engine = 0; engine < ENGINES; engine++) begin : engine_start
    assign start_valid[engine] = start && !core_rst && view.fill_engine == 3'(engine);
  end

  assign start_buf  = view.fill_lap[0];
  assign start_slot = view.fill_lap;
  assign start_hdr  = {1'b0, message_data[0], view.fill_gap,
                       view.fill_link, 2'b00,
                       view.block_last ? record_periods : 9'd511, 16'd0};

  // ORDER QUEUE HEAD
  logic frame_cut;

  assign frame_cut = view.cut && view.cut_record == view.out_record;
  assign oq_valid  = order_valid && !core_rst;

  always_comb
    case (order_kind)
      ORDER_START:   oq_data = {ORDER_START, 1'b0, output_vote[63:32],
                                output_vote[2] ? 20'd0 : output_last + 20'd1, output_vote[11:8],
                                chunk_total(output_links, output_last, output_vote[2]), output_vote[7:6]};
      ORDER_CHUNK:   oq_data = {ORDER_CHUNK, 65'd0, view.out_engine, view.out_lap};
      ORDER_MISSING: oq_data = {ORDER_MISSING, 41'd0, link_of_rank(output_vote[11:8], view.out_rank),
                                2'b00, block_periods(output_last, view.out_block), 16'd0};
      default:       oq_data = {ORDER_END, 67'd0, output_vote[5], output_vote[4] || frame_cut,
                                output_vote[3]};
    endcase

  // MONITOR
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      err_single            <= 1'b0;
      err_double            <= 1'b0;
      err_addr              <= '0;
      frame_accepted        <= 1'b0;
      frame_drop_slot       <= 1'b0;
      mismatch              <= 1'b0;
    end else begin
      frame_accepted        <= accepted;
      frame_drop_slot       <= denied;
      err_single            <= found_single;
      err_double            <= found_double;
      err_addr              <= found_addr;
      mismatch              <= |state_mismatch || ram_mismatch;
    end

  // The drop pulses follow the drop counts, which a core reset holds. A pulse already
  // registered when the reset asserts still reaches its crossing, and none is formed
  // while the reset lasts.
  logic [1:0] drop_pulses;

  assign drop_pulses = core_rst ? 2'b00 : {lost, held_lost};

  always_ff @(posedge core_clk or posedge core_power_rst)
    if (core_power_rst) {frame_drop_sram_reset, frame_drop_core_held} <= 2'b00;
    else                {frame_drop_sram_reset, frame_drop_core_held} <= drop_pulses;

endmodule
