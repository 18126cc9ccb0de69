// Frame writer: link buffer drain, slot requests and the SRAM request arbiters.
module frame_writer
  import splitter_pkg::*;
(
  input  logic                         sram_clk,
  input  logic                         sram_rst,
  input  logic                         sram_power_rst,  // power-up only, for the frame numbers

  // LINK BUFFERS AND FRAME EVENTS
  input  logic [LINKS-1:0]             lb_valid,
  output logic [LINKS-1:0]             lb_ready,
  input  logic [LINKS-1:0][71:0]       lb_code,
  input  logic                         ev_valid,
  output logic                         ev_ready,
  input  logic [31:0]                  ev_data,
  input  logic                         ev_open,         // the event queue is not flushing

  // SRAM CONTROLLERS, CHANNEL A IN ENTRY 0
  output logic [1:0]                   req_valid,
  input  logic [1:0]                   req_ready,
  output logic [1:0]                   req_write,
  output logic [1:0][19:0]             req_addr,
  output logic [1:0][71:0]             req_code,
  input  logic [1:0]                   fill_busy,

  // CHUNK READER
  input  logic [1:0]                   read_lease,      // one bit per channel
  input  logic                         read_channel,
  input  logic                         read_valid,
  input  logic [19:0]                  read_address,
  output logic                         read_ready,
  output logic [1:0]                   writer_writing,  // the writer holds a slot of the channel
  output logic                         connected,
  input  logic                         answer_valid,
  input  logic                         answer_deny,
  input  logic [1:0]                   answer_slot,
  input  logic                         ready_request,
  input  logic                         ready_ecc,
  output logic                         ready_grant,

  // MESSAGES TO THE SPLITTER
  output logic                         message_valid,
  input  logic                         message_ready,
  output logic [MESSAGE_W-1:0]         message_data,

  // HANDSHAKES
  input  logic                         core_up,         // synchronized
  input  logic                         core_ack,        // synchronized
  output logic [2:0][1:0]              handshake,       // raw {sram_up, sram_ack} per copy

  // MONITOR
  output logic                         frame_drop_core_reset,
  output logic                         mismatch
);

  // STATE
  // One next-state cone, fed by one vote of the three copies, loads all three. Three
  // cones would cost four times the register, and an upset in a copy is still outvoted
  // on the next edge.
  writer_t [2:0]       state_stored;
  writer_t             view, state_next;
  logic    [2:0][31:0] frame_stored;
  logic    [31:0]      frame_now, frame_next, frame_hold;
  logic    [2:0][LINKS:0] intake_stored;
  logic    [LINKS:0]   intake_ready, intake_next;
  logic    [LINKS-1:0] intake_voted;
  logic    [2:0]       state_mismatch;
  logic                lost;

  frame_writer_next next_state (
    .current(view), .frame_now, .intake_ready, .intake_voted,
    .event_valid(ev_valid), .event_data(ev_data), .event_open(ev_open), .word_valid(lb_valid),
    .request_ready(req_ready), .read_lease,
    .message_ready, .ready_request, .ready_ecc, .answer_valid, .answer_deny, .answer_slot,
    .fill_busy, .core_up, .core_ack,
    .next(state_next), .intake_next, .frame_next, .lost
  );

  tmr_state_reg #(.W($bits(writer_t)), .RESET_VALUE(WRITER_RESET)) control_state (
    .clk(sram_clk), .rst(sram_rst), .d(state_next), .q(state_stored), .mismatch(state_mismatch[0])
  );

  tmr_vote #(.W($bits(writer_t))) state_vote (
    .a(state_stored[0]), .b(state_stored[1]), .c(state_stored[2]), .y(view)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : handshake_copy
    assign handshake[copy] = {state_stored[copy].sram_up, state_stored[copy].sram_ack};
  end

  assign connected = view.connected;

  // Frame numbers run on through SRAM resets, so that frames lost to one show as gaps.
  // While the domain is in reset no event is taken, so the numbers hold.
  assign frame_hold = sram_rst ? frame_now : frame_next;

  tmr_state_reg #(.W(32)) frame_number (
    .clk(sram_clk), .rst(sram_power_rst), .d(frame_hold), .q(frame_stored), .mismatch(state_mismatch[1])
  );

  tmr_vote #(.W(32)) frame_vote (.a(frame_stored[0]), .b(frame_stored[1]), .c(frame_stored[2]), .y(frame_now));

  // INTAKE READY FLAGS
  // lb_ready and ev_ready are the vote of a triplicated register, one LUT from the
  // flip-flops, so nothing of the writer's next state reaches the read side of a link
  // buffer or of the event queue in the same cycle. The intakes take a word on the same
  // voted flag, so they agree with the buffer on every transfer.
  tmr_state_reg #(.W(LINKS + 1)) intake (
    .clk(sram_clk), .rst(sram_rst), .d(intake_next), .q(intake_stored), .mismatch(state_mismatch[2])
  );

  tmr_vote #(.W(LINKS + 1)) intake_vote (
    .a(intake_stored[0]), .b(intake_stored[1]), .c(intake_stored[2]), .y(intake_ready)
  );

  assign intake_voted = intake_ready[LINKS-1:0];
  assign mismatch     = |state_mismatch;

  // WRITE DATA
  // Codewords are held once, in the intakes and beside the two request entries. An
  // upset in one is a single error in the SRAM, which every reader corrects. The entry
  // to be loaded next takes the offered codeword in every cycle until it is loaded, as
  // its address does.
  logic [LINKS-1:0][71:0] intake_code;
  logic [1:0][71:0]       write_code;
  logic [71:0]            offered_code;

  always_ff @(posedge sram_clk)
    for (int link = 0; link < LINKS; link++)
      if (intake_ready[link]) intake_code[link] <= lb_code[link];

  always_comb begin
    offered_code = '0;
    for (int link = 0; link < LINKS; link++)
      if (view.turn[link]) offered_code = offered_code | intake_code[link];
  end

  always_ff @(posedge sram_clk)
    if (!view.both) write_code[view.put] <= offered_code;

  // ARBITERS
  // The reader starts no chunk on a channel the writer holds, but a chunk already
  // started keeps its channel to the end of its burst. The writer offers a request
  // only while its channel is free, as it was a cycle ago, and the reader's lease
  // ends a cycle after its last read, so the two never meet on a port.
  for (genvar channel = 0; channel < 2; channel++) begin : arbiter
    logic lent, writing;

    assign lent                    = read_lease[channel];
    assign writing                 = view.pending && view.channel_free && view.slot[1] == 1'(channel);
    assign writer_writing[channel] = view.holding[channel];
    assign req_valid[channel]      = !sram_rst && (lent ? read_valid : writing);
    assign req_write[channel]      = !lent;
    assign req_addr[channel]       = lent ? read_address : {view.slot[0], view.address[view.get]};
    assign req_code[channel]       = write_code[view.get];
  end

  assign read_ready = req_ready[read_channel];

  // PORTS
  assign lb_ready      = intake_ready[LINKS-1:0];
  assign ev_ready      = intake_ready[LINKS];
  assign message_valid = view.message_valid && !sram_rst;
  assign message_data  = view.message;
  assign ready_grant   = view.send_ready && !sram_rst;

  // MONITOR PULSES
  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) frame_drop_core_reset <= 1'b0;
    else          frame_drop_core_reset <= lost;

endmodule
