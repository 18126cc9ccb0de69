// Packet framer and 64-to-40 gearbox on the read side of the transmitter FIFO.
module tx_framer
  import tx_pkg::*;
(
  input  logic             tx_clk,
  input  logic             rst,
  // Each copy's voted view of the synchronized inputs
  input  logic [2:0]       training,
  input  logic [2:0]       ready,
  input  logic [2:0][3:0]  written,
  input  logic [2:0]       flushing,
  input  logic             closed,        // copy 0's view, for the frame accounting
  input  logic [3:0]       frames,

  // FIFO READ PORT
  input  logic             fifo_valid,
  output logic             fifo_ready,
  input  logic [63:0]      fifo_data,
  input  logic             fifo_double,

  output logic [39:0]      link_word,
  output logic [2:0][4:0]  events,        // per copy {frame dropped, frame sent, training, idle, data}
  output logic [2:0]       training_raw,  // raw copies, the current packet is training
  output logic             mismatch
);

  // {word, header, first, need_b, advance, running, consume, full, shift, available, pop,
  //  kind, number, ecc_pending, cut, hold, started, loaded, fresh}
  localparam logic [$bits(framer_t)-1:0] RESET_STATE = {8'd0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0, 3'd0, 1'b0, 1'b0,
                                                         KIND_IDLE, 12'd0, 1'b0, 1'b0, 1'b1, 4'd0, 5'd0, 1'b1};

  // STATE
  framer_t [2:0]    state_d, state_q, state_raw;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][1:0]  kind;       // copy 0 drives the data path
  logic [2:0]       header;
  logic [2:0]       cut_now;
  logic [2:0][4:0]  take;
  logic [2:0][2:0]  shift;
  logic [2:0]       pop;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0][2:0]  packet_events;
  logic             sync_a;

  tx_framer_next tmr_logic0 (
    .current(state_q[0]), .training(training[0]), .ready(ready[0]), .written(written[0]),
    .flushing(flushing[0]), .fifo_valid, .fifo_double,
    .next(state_d[0]), .kind(kind[0]), .header(header[0]), .cut_now(cut_now[0]), .take(take[0]),
    .pop(pop[0]), .shift(shift[0]), .events(packet_events[0])
  );
  tx_framer_next tmr_logic1 (
    .current(state_q[1]), .training(training[1]), .ready(ready[1]), .written(written[1]),
    .flushing(flushing[1]), .fifo_valid, .fifo_double,
    .next(state_d[1]), .kind(kind[1]), .header(header[1]), .cut_now(cut_now[1]), .take(take[1]),
    .pop(pop[1]), .shift(shift[1]), .events(packet_events[1])
  );
  tx_framer_next tmr_logic2 (
    .current(state_q[2]), .training(training[2]), .ready(ready[2]), .written(written[2]),
    .flushing(flushing[2]), .fifo_valid, .fifo_double,
    .next(state_d[2]), .kind(kind[2]), .header(header[2]), .cut_now(cut_now[2]), .take(take[2]),
    .pop(pop[2]), .shift(shift[2]), .events(packet_events[2])
  );

  // FRAME ACCOUNTING
  // A frame counts as sent once the header after its first packet has reached the
  // link word register, in payload word 2, because the mass memory keeps a packet only
  // when the next header follows it. Frame starts written before a flush and never
  // sent are counted as discarded once the write side has opened again, in a payload
  // word 5 mod 8, which is after any count of the packet that ended. They are reported
  // at one a packet, in payload word 3, because a register bus counter takes at most
  // six events in 64 core_clk cycles. The three steps never fall in one cycle. These
  // are counts for the host, so the next value is formed once from the vote and loaded
  // into all three copies.
  logic [2:0][$bits(frames_t)-1:0] frames_q;
  logic [2:0][3:0]                 accounted_q;
  frames_t                         frames_now, frames_next;
  logic [3:0]                      accounted_now, accounted_next;
  logic                            frame_sent, frame_dropped;
  logic [1:0]                      frames_mismatch;

  tmr_reg #(.W($bits(frames_t)), .VOTE(1'b0)) frame_state (
    .clk(tx_clk), .rst, .d({3{frames_next}}), .q(frames_q), .mismatch(frames_mismatch[0])
  );

  // Never reset, like the written count, so a reset of this domain keeps the frames
  // already sent.
  tmr_reg #(.W(4), .VOTE(1'b0)) accounted (
    .clk(tx_clk), .rst(1'b0), .d({3{accounted_next}}), .q(accounted_q), .mismatch(frames_mismatch[1])
  );

  tmr_vote #(.W($bits(frames_t))) frame_state_vote (.a(frames_q[0]), .b(frames_q[1]), .c(frames_q[2]), .y(frames_now));
  tmr_vote #(.W(4)) accounted_vote (.a(accounted_q[0]), .b(accounted_q[1]), .c(accounted_q[2]), .y(accounted_now));

  always_comb begin
    frame_sent    = state_q[0].word[2:0] == 3'd2 && frames_now.frame_done;
    frame_dropped = state_q[0].word == 8'd3 && frames_now.discard != '0;

    frames_next = frames_now;
    if (state_q[0].header) begin
      frames_next.frame_done   = frames_now.frame_packet;
      frames_next.frame_packet = 1'b0;
    end
    if (state_q[0].first) frames_next.frame_packet = state_q[0].kind == KIND_DATA && sync_a;
    if (frame_sent) frames_next.frame_done = 1'b0;

    if (closed) begin
      frames_next.closed   = 1'b1;
      frames_next.snapshot = gray_to_binary(frames);
    end else if (frames_now.closed && state_q[0].word[2:0] == 3'd5) begin
      frames_next.closed  = 1'b0;
      frames_next.discard = frames_now.snapshot - accounted_now;
    end
    if (frame_dropped) frames_next.discard = frames_now.discard - 4'd1;

    accounted_next = accounted_now + 4'(frame_sent || frame_dropped);
  end

  // The state sits at a header while in reset, and nothing is sent then.
  for (genvar copy = 0; copy < 3; copy++) begin : event_copy
    assign events[copy] = rst ? '0 : {frame_dropped, frame_sent, packet_events[copy]};
  end

  // The state is held in four registers, because the copy compare of one wide
  // register is a deep OR tree in tx_clk.
  localparam int SW    = $bits(framer_t);
  localparam int PARTS = 4;
  localparam int PW    = (SW + PARTS - 1) / PARTS;

  logic [2:0][PARTS*PW-1:0] padded_d, padded_q, padded_raw;
  logic [PARTS-1:0]         part_mismatch;

  for (genvar copy = 0; copy < 3; copy++) begin : pad
    assign padded_d[copy][SW-1:0] = state_d[copy];
    assign state_q[copy]          = padded_q[copy][SW-1:0];
    assign state_raw[copy]        = padded_raw[copy][SW-1:0];
    if (PARTS * PW > SW) begin : spare
      assign padded_d[copy][PARTS*PW-1:SW] = '0;
    end
  end

  localparam logic [PARTS*PW-1:0] PADDED_RESET = (PARTS * PW)'(RESET_STATE);

  for (genvar index = 0; index < PARTS; index++) begin : part
    logic [2:0][PW-1:0] d, q, raw;

    for (genvar copy = 0; copy < 3; copy++) begin : slice
      assign d[copy] = padded_d[copy][PW*index +: PW];
      assign padded_q[copy][PW*index +: PW]   = q[copy];
      assign padded_raw[copy][PW*index +: PW] = raw[copy];
    end

    tmr_reg_tap #(.W(PW), .RESET_VALUE(PADDED_RESET[PW*index +: PW])) state (
      .clk(tx_clk), .rst, .d, .q, .stored(raw), .mismatch(part_mismatch[index])
    );
  end

  assign mismatch = |part_mismatch || |frames_mismatch;

  for (genvar copy = 0; copy < 3; copy++) begin : crossing
    assign training_raw[copy] = state_raw[copy].kind[1];   // only training has bit 1 set
  end

  assign fifo_ready = pop[0];

  // STREAM WORDS
  // The words and the frame header flags derived from them are data, so they have
  // one copy each, like the payload they carry.
  logic [63:0] word_a, word_b, word_c, word_d, word_e;

  // The load enables are built again from fields of different copies. Every voted
  // view is the same majority, but no copy's own logic computes exactly these, so
  // the high-fanout enables get drivers of their own. Register e loads on every read
  // ready, whether the FIFO shows a word or not, because a ready is only set when e
  // is free or moves on in that cycle.
  logic [4:0] load;

  for (genvar index = 0; index < 4; index++) begin : enable
    assign load[index] = state_q[index % 3].loaded[index + 1]
                         && (!state_q[(index + 1) % 3].full[index] || state_q[(index + 2) % 3].consume);
  end

  assign load[4] = pop[1];

  always_ff @(posedge tx_clk) begin
    if (load[0]) word_a <= word_b;
    if (load[1]) word_b <= word_c;
    if (load[2]) word_c <= word_d;
    if (load[3]) word_d <= word_e;
    if (load[4]) word_e <= fifo_data;
  end

  // FRAME HEADER CHECK
  // A data packet starts a frame when its first two stream words are a frame
  // header: the sync word, zero reserved bits, a link mask and a chunk count that
  // agrees with the period count. A frame cut before its first period has no periods
  // and no chunks, and it starts a frame like any other. The check runs in three steps
  // as a word moves from e to b, one carry chain or compare in each.
  logic [19:0] periods;
  logic [3:0]  mask;
  logic        sync_e, zero_e;
  logic [11:0] blocks_e;
  logic [2:0]  links_e;

  assign {periods, mask} = word_e[63:40];
  assign sync_e   = word_e[63:32] == FRAME_SYNC;
  assign zero_e   = word_e[26:0] == '0 && mask != '0;
  assign blocks_e = {1'b0, periods[19:9]} + 12'(periods[8:0] != 9'd0);
  assign links_e  = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);

  logic        sync_d, zero_d;
  logic [11:0] blocks_d;
  logic [2:0]  links_d;

  // The four possible chunk counts are compared side by side, so no register in the
  // check loads a value chosen by a case, which Yosys would turn into a reset term on
  // the load enable.
  logic        sync_c, zero_c;
  logic [11:0] blocks_c;
  logic [13:0] triple_c;
  logic [2:0]  links_c;
  logic [13:0] chunks_c;
  logic        match_c;
  logic        sync_b, tail_b;

  assign chunks_c = {3'b000, word_c[39:29]};
  assign match_c  = (links_c == 3'd1 && chunks_c == {2'b00, blocks_c})
                 || (links_c == 3'd2 && chunks_c == {1'b0, blocks_c, 1'b0})
                 || (links_c == 3'd3 && chunks_c == triple_c)
                 || (links_c == 3'd4 && chunks_c == {blocks_c, 2'b00});

  always_ff @(posedge tx_clk) begin
    if (load[3]) {sync_d, zero_d, blocks_d, links_d} <= {sync_e, zero_e, blocks_e, links_e};
    if (load[2]) begin
      {sync_c, zero_c, blocks_c, links_c} <= {sync_d, zero_d, blocks_d, links_d};
      triple_c <= {1'b0, blocks_d, 1'b0} + {2'b00, blocks_d};
    end
    if (load[1]) {sync_b, tail_b} <= {sync_c, zero_c && match_c};
    if (load[0]) sync_a <= sync_b;
  end

  // GEARBOX
  // Payload word k of an eight-word group is the 40 bits of {a, b} from byte 5k mod 8.
  // Each stage takes its select from another copy's voter to share out the fanout.
  logic [95:0] window;
  logic [63:0] shifted_32;
  logic [47:0] shifted_16;
  logic [39:0] payload;

  assign window = {word_a, word_b[63:32]};

  always_comb begin
    shifted_32 = shift[0][2] ? window[63:0]     : window[95:32];
    shifted_16 = shift[1][1] ? shifted_32[47:0] : shifted_32[63:16];
    payload    = shift[2][0] ? shifted_16[39:0] : shifted_16[47:8];
  end

  // LINK WORD
  // The header, the payload and the choice between them are registered apart, and
  // the link word is a plain select of them a cycle later. This keeps the packet
  // decision and the shifter each in a cycle of their own. frame_start is added in
  // that later cycle, from the registered kind, because a and b do not change in the
  // first payload cycle. These are data pipeline registers with one copy each.
  localparam logic [1:0] SEND_ZERO     = 2'd0;
  localparam logic [1:0] SEND_PAYLOAD  = 2'd1;
  localparam logic [1:0] SEND_TRAINING = 2'd2;
  localparam logic [1:0] SEND_HEADER   = 2'd3;

  logic        frame_start;
  logic [39:0] header_word, payload_word;
  logic [1:0]  send, send_next;

  assign frame_start = state_q[0].kind == KIND_DATA && sync_a && tail_b;

  always_comb
    if (header[0])                                         send_next = SEND_HEADER;
    else if (state_q[0].kind == KIND_DATA && !cut_now[0]) send_next = SEND_PAYLOAD;
    else if (state_q[0].kind == KIND_TRAINING)             send_next = SEND_TRAINING;
    else                                                   send_next = SEND_ZERO;

  always_ff @(posedge tx_clk or posedge rst)
    if (rst) send <= SEND_ZERO;
    else     send <= send_next;

  always_ff @(posedge tx_clk) begin
    header_word  <= {PACKET_SYNC, kind[0], state_q[0].ecc_pending, 1'b0, state_q[0].number};
    payload_word <= payload;
  end

  always_ff @(posedge tx_clk or posedge rst)
    if (rst) link_word <= '0;
    else
      case (send)
        SEND_HEADER:   link_word <= header_word | {27'd0, frame_start, 12'd0};
        SEND_PAYLOAD:  link_word <= payload_word;
        SEND_TRAINING: link_word <= TRAINING_WORD;
        default:       link_word <= '0;
      endcase

endmodule
