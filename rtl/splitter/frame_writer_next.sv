// Next state of the frame writer.
module frame_writer_next
  import splitter_pkg::*;
(
  input  writer_t               current,
  input  logic [31:0]           frame_now,       // number of the next frame start
  input  logic [LINKS:0]        intake_ready,    // lb_ready and ev_ready as the ports see them
  input  logic [LINKS-1:0]      intake_voted,    // the link flags, voted

  // FRAME EVENTS AND LINK BUFFERS
  input  logic                  event_valid,
  input  logic [31:0]           event_data,
  input  logic                  event_open,      // the event queue is not flushing
  input  logic [LINKS-1:0]      word_valid,

  // SRAM PORTS
  input  logic [1:0]            request_ready,
  input  logic [1:0]            read_lease,      // one bit per channel

  // SPLITTER
  input  logic                  message_ready,
  input  logic                  ready_request,   // the reader has a chunk handed over
  input  logic                  ready_ecc,
  input  logic                  answer_valid,    // slot grant or deny, from the command queue
  input  logic                  answer_deny,
  input  logic [1:0]            answer_slot,

  // PEERS
  input  logic [1:0]            fill_busy,
  input  logic                  core_up,         // synchronized
  input  logic                  core_ack,        // synchronized

  output writer_t               next,
  output logic [LINKS:0]        intake_next,
  output logic [31:0]           frame_next,
  output logic                  lost
);

  function automatic logic [1:0] next_link(input logic [3:0] mask, input logic [1:0] link);
    logic [1:0] found;
    found = link;
    for (int step = 3; step >= 1; step--)
      if (mask[2'(int'(link) + step)]) found = 2'(int'(link) + step);
    return found;
  endfunction

  // Clamp of the data formats document for 1 to 4 links, less one
  localparam logic [3:0][19:0] CLAMP_LAST = {20'd131071, 20'd174591, 20'd262143, 20'd524287};

  // DECISION NETS
  // Kept, so that synthesis builds each from registers once and the wide next-state
  // logic starts from them, not from a copy folded into its own cone.
  (* keep *) logic [LINKS-1:0] consume;
  (* keep *) logic             load;
  (* keep *) logic             accept;
  (* keep *) logic             core_lose;

  always_comb begin
    logic             core_down, decide, free, ready_want, event_ok, active, opening, trim, advance, sever;
    logic             aged, moving, dropping;
    logic             event_capture, event_take, event_full;
    logic [LINKS-1:0] capture, full;
    logic [3:0]       new_mask;
    logic [1:0]       search_link, trim_link;
    logic [19:0]      decremented;

    next       = current;
    frame_next = frame_now;

    // PEER HANDSHAKES
    // The domain opens once both fills are done and the splitter has dropped every
    // frame of the last epoch. A splitter reset loses the frame in hand with the rest
    // of the slot table.
    next.core_up  = core_up;
    next.core_ack = core_ack;

    if (!current.sram_up && fill_busy == 2'b00 && current.core_ack) next.sram_up = 1'b1;

    core_down = current.core_seen && !current.core_up;
    if (core_down) begin
      next.core_seen = 1'b0;
      next.sram_ack  = 1'b1;
    end else if (!current.core_seen && current.core_up) begin
      next.core_seen = 1'b1;
      next.sram_ack  = 1'b0;
    end
    next.connected = next.sram_up && next.core_seen && next.core_up;

    // EVENT INTAKE
    // The event is taken into a register whenever the port is ready and decoded there
    // every cycle, in two registered stages, so the decisions below start from registers.
    // An open event still held when the queue flushes is dropped with the queue, because
    // the words of its frame are lost. A close or gap event held then belongs to the frame
    // in hand and is kept.
    next.flushing   = !event_open;
    event_capture   = intake_ready[LINKS] && event_valid;
    event_take      = current.take_request || current.take_discard || current.take_gap
                   || current.take_drop || current.take_close;
    dropping        = current.flushing && current.event_word[31:30] == EVENT_OPEN;
    aged            = current.event_full && !event_take && !dropping;
    event_full      = event_capture || aged;
    next.event_full = event_full;
    if (intake_ready[LINKS]) next.event_word = event_data;
    intake_next[LINKS] = !event_full;

    // The clamps are 2^19, 2^18, 341 * 2^9 and 2^17 periods, so each compare is a few
    // of the top bits.
    next.is_open        = current.event_word[31:30] == EVENT_OPEN;
    next.is_gap         = current.event_word[31:30] == EVENT_GAP;
    next.is_close       = current.event_word[31:30] == EVENT_CLOSE;
    next.event_links    = 5'b00001 << link_count(current.event_word[27:24]);
    next.event_under[0] = !current.event_word[19];
    next.event_under[1] = current.event_word[19:18] == 2'b00;
    next.event_under[2] = current.event_word[19:9] < 11'd341;
    next.event_under[3] = current.event_word[19:17] == 3'b000;
    next.shorter        = current.event_word[19:0] < current.last;
    next.cut_by         = current.last - current.event_word[19:0];

    next.open_under = current.event_links[0];
    next.open_clamp = {20{current.event_links[0]}};
    for (int links = 1; links <= 4; links++) begin
      next.open_under = next.open_under | (current.event_links[links] & current.event_under[links - 1]);
      next.open_clamp = next.open_clamp | ({20{current.event_links[links]}} & CLAMP_LAST[links - 1]);
    end
    next.open_last = current.open_under ? current.event_word[19:0] : current.open_clamp;

    // INGEST FLUSH
    // A frame in hand or being taken when the event queue flushes has lost the rest of its
    // words. Its intakes take nothing more, because the next word of a link may be the
    // restarted acquisition's first, and it is cut once a trim in progress is over, unless
    // it is cut already or every link has its words. A close or gap event held at the
    // flush is decided first, and an open event can only cut the frame as well, so the cut
    // never meets another action.
    sever = current.severed && !current.idle && !current.shrink && !current.trimming
         && current.done != 4'hF && !(current.closing && current.all_reached);

    // DECISIONS
    // Taken on even cycles only and carried out on the odd cycle after, so no decision
    // sees the state half way through the last one. The message register is free only
    // when it is empty, and the reader's hand-over goes first.
    next.beat  = !current.beat;
    decide     = !current.beat;
    active     = !current.idle;
    free       = !current.message_valid;
    ready_want = current.ready_wait && current.connected;

    // The check is a cycle old, so it still holds in the cycle the intake drops an open
    // event at a flush. Deciding on it would take an event that is gone and set the frame
    // up from the word loaded after it.
    event_ok   = current.event_ok && !dropping;

    next.send_ready   = decide && ready_want && free;
    next.take_request = event_ok && current.is_open && current.idle && current.connected && free
                     && !ready_want;
    next.take_discard = event_ok && current.is_open && current.idle && !current.connected;
    next.take_drop    = event_ok && ((current.idle && !current.is_open)
                                  || (active && !current.shrink && current.closing && !current.is_open)
                                  || (active && !current.shrink && current.discarding && current.is_gap));
    next.take_gap     = event_ok && current.is_gap && current.writing && !current.closing && !current.shrink
                     && free && !ready_want;
    next.take_close   = event_ok && current.is_close && active && !current.closing && !current.shrink;
    next.start_cut    = (event_ok && current.is_open && active && !current.closing && !current.shrink)
                     || (decide && sever && !(event_ok && !current.is_open));
    next.send_written = decide && current.finished && current.writing && !core_down && free && !ready_want;

    next.ready_wait = ready_request && !next.send_ready && !current.send_ready;

    // MODE
    // A frame whose request is being sent when the splitter goes down is lost like one
    // that waits for its answer.
    core_lose       = core_down && (current.waiting || current.writing || current.take_request);
    lost            = core_lose;
    next.idle       = !core_lose && ((current.idle && !current.take_request && !current.take_discard)
                                  || (current.writing && current.send_written)
                                  || (current.discarding && current.finished));
    next.waiting    = !core_lose && (current.take_request || (current.waiting && !answer_valid));
    next.writing    = !core_lose && ((current.writing && !current.send_written)
                                  || (current.waiting && answer_valid && !answer_deny));
    next.discarding = core_lose || current.take_discard || (current.waiting && answer_valid && answer_deny)
                   || (current.discarding && !current.finished);
    if (current.waiting && answer_valid) next.slot = answer_slot;
    next.severed = (current.severed || current.flushing) && !next.idle;

    // FRAME SET-UP
    // The frame is set up in the cycle after its open event is taken, from the event
    // and its decode still in the intake. It then takes a number.
    new_mask    = current.event_word[27:24];
    opening     = current.opened;
    next.opened = current.take_request || current.take_discard;
    moving      = opening;
    if (opening) begin
      frame_next     = frame_now + 32'd1;
      next.mask      = new_mask;
      next.links     = link_count(new_mask);
      next.last      = current.open_last;
      next.closing   = 1'b0;
      next.shrink    = 1'b0;
      next.done      = '0;
      next.stopped   = 1'b0;
      next.cut       = 1'b0;
      next.latency   = 1'b0;
      for (int index = 0; index < LINKS; index++) next.link_after[index] = next_link(new_mask, 2'(index));
    end

    // The turn follows the table of the mask. It may fall on links outside a new mask for
    // a cycle after the set-up, whose intakes are empty.
    next.link_next = current.link_after[current.link_next];

    // END AND CUT
    // A close event that shortens the frame stops the intakes, and once no intake gives
    // a word its periods are taken off each link's count in turn, through the load of the
    // count, so the count never needs two adders in one cycle.
    if (current.take_close) begin
      next.closing = 1'b1;
      next.stopped = current.event_word[29];
      next.cut     = current.event_word[28];
      next.latency = current.event_word[21];
      if (current.shorter) begin
        next.last     = current.event_word[19:0];
        next.trimming = 1'b1;
        next.trim_by  = current.cut_by;
        next.step     = '0;
      end
    end

    // Each count is loaded from one shared value, set a cycle ahead: the clamped length
    // for every link as an open event is taken, and a link's trimmed count during a trim.
    // The trim picks a link's count in one step and subtracts in the next. Its steps run
    // on for a cycle after the last link, where nothing may be subtracted again.
    trim_link      = current.step[4:3];
    trim           = current.trimming && current.quiet;
    next.load_link = '0;
    next.trim_end  = trim && current.step == 6'd31;
    if (current.take_request || current.take_discard) begin
      next.load_link  = 4'hF;
      next.load_value = current.open_last;
    end else if (current.subtract) begin
      next.load_link[trim_link] = 1'b1;
      next.load_value           = current.search - current.trim_by;
    end
    next.subtract = trim && current.step[2:0] == 3'd0 && !current.step[5];
    if (trim) next.step = current.step + 6'd1;
    if (current.trim_end) begin
      next.trimming = 1'b0;
      moving        = 1'b1;
    end

    // An ingest flush, or an open event before the end, means the ingest side lost the
    // frame. The frame is cut at the last period every link has written.
    if (current.start_cut) begin
      next.closing = 1'b1;
      next.cut     = 1'b1;
      next.shrink  = 1'b1;
      next.step    = '0;
      next.longest = '1;
    end

    // SHORTEST LINK
    // Once every intake and request is empty, each link of the mask is looked at in steps:
    // loaded, compared five bits at a time, the slices combined in two steps, and kept if it
    // needs the most words. The frame then ends that many periods early.
    next.quiet     = (current.shrink || current.trimming) && !current.pending && current.full == '0
                  && intake_voted == '0;
    for (int slice = 0; slice < 4; slice++) begin
      next.slices[2 * slice]     = current.longest[5 * slice +: 5] < current.search[5 * slice +: 5];
      next.slices[2 * slice + 1] = current.longest[5 * slice +: 5] == current.search[5 * slice +: 5];
    end
    // The top slice holds the sign, and both values are -1 or more.
    next.slices[6] = $signed(current.longest[19:15]) < $signed(current.search[19:15]);
    next.halves    = {current.slices[6] || (current.slices[7] && current.slices[4]),
                      current.slices[7] && current.slices[5],
                      current.slices[2] || (current.slices[3] && current.slices[0])};
    next.above     = current.halves[2] || (current.halves[1] && current.halves[0]);
    next.trimmed   = current.last + ~current.longest;
    next.finishing = current.shrink && current.quiet && current.step == 6'd31;
    search_link    = current.step[4:3];
    if (current.shrink && current.quiet) begin
      next.step = current.step + 6'd1;
      if (current.step[2:0] == 3'd4 && current.in_mask && current.above) next.longest = current.search;
    end
    // The counts hold still while no intake gives a word, so the link's count is loaded
    // in every cycle and stays the same through the link's steps.
    next.search  = current.rest[search_link];
    next.in_mask = current.mask[search_link];
    if (current.finishing) begin
      next.shrink = 1'b0;
      next.done   = 4'hF;
      next.last   = current.trimmed;
      moving      = 1'b1;
    end

    // LINK INTAKES
    // A link's intake is refilled only while the frame needs more of its words than the
    // intake holds. The flags are a cycle old, so a word held now or given in the last
    // cycle is allowed for by asking for two words left in place of one, and nothing is
    // refilled in the cycle after the length or the counts change.
    for (int index = 0; index < LINKS; index++) begin
      capture[index] = intake_ready[index] && word_valid[index];
      consume[index] = current.offered[index] && (current.discarding || !current.both);
      full[index]    = capture[index] || (current.full[index] && !consume[index]);

      next.full[index]      = full[index];
      next.consumed[index]  = consume[index];
      next.wanted[index]    = active && current.mask[index] && !current.done[index] && !moving
                           && !current.shrink && !current.trimming && !current.severed;
      decremented           = current.rest[index] - 20'd1;
      next.needs_one[index] = !current.rest[index][19];
      next.needs_two[index] = !decremented[19];
      next.block_end[index] = current.word[index] == 9'd511;

      intake_next[index] = current.wanted[index] && !full[index]
                        && ((current.consumed[index] || current.full[index]) ? current.needs_two[index]
                                                                             : current.needs_one[index]);

      // A link never gives words in two cycles running, so its block end and the chunk
      // after it are up to date when they are used. The word and chunk only matter while
      // writing, so they move without the discard term of the take.
      advance                 = current.offered[index] && !current.both;
      next.chunk_ahead[index] = current.chunk[index] + 10'(current.links);
      if (consume[index])                next.rest[index] = decremented;
      else if (current.load_link[index]) next.rest[index] = current.load_value;
      if (opening) begin
        next.word[index]  = '0;
        next.chunk[index] = 10'(rank_of(new_mask, 2'(index)));
      end else if (advance) begin
        next.word[index] = current.word[index] + 9'd1;
        if (current.block_end[index]) next.chunk[index] = current.chunk_ahead[index];
      end
    end

    // The turn moves on every cycle, and only links of a frame being written or discarded
    // get one. The address of the link whose turn comes next is loaded beside it.
    for (int index = 0; index < LINKS; index++) begin
      next.turn[index]    = (current.writing || current.discarding) && current.link_next == 2'(index);
      next.offered[index] = next.turn[index] && full[index];
    end
    next.offer = {current.chunk[current.link_next], current.word[current.link_next]};

    // WRITE REQUESTS
    // A word given while writing goes to one of two request entries, and the entry to be
    // loaded next takes the offered address in every cycle until then. The entries are
    // full only when both are held, which is known from registers, so the intakes never
    // wait on the SRAM port's ready.
    load   = current.writing && !current.both && current.offered != '0;
    accept = current.pending && current.channel_free && request_ready[current.slot[1]];

    next.pending = current.both || (current.pending && !accept) || load;
    next.both    = (current.both && !accept) || (current.pending && !accept && load);
    next.put     = current.put ^ load;
    next.get     = current.get ^ accept;
    if (!current.both) next.address[current.put] = current.offer;

    next.channel_free = !read_lease[current.slot[1]];
    for (int channel = 0; channel < 2; channel++)
      next.holding[channel] = (current.writing || current.pending) && current.slot[1] == 1'(channel);

    // FRAME COMPLETE
    // Found two cycles late from the registered flags, which only ever lag towards not
    // complete within a frame, and registered again before the written message is decided.
    // The mode of a frame just taken is set a cycle before its set-up, so in the set-up
    // cycle closing and all_reached still belong to the frame before. all_reached holds
    // that frame's flags for two cycles more, while closing is already clear, because no
    // event is decided before the fourth cycle after the take.
    next.all_reached = (current.done | ~current.mask | ~current.needs_one) == 4'hF;
    next.finished    = (current.writing || current.discarding) && !current.opened && current.closing
                    && !current.shrink && !current.trimming && !current.pending && current.all_reached;

    // The next cycle's event check, from the next values of its terms
    next.event_ok = current.beat && aged && !moving;

    // MESSAGES
    // The actions are one-hot, so the message is an AND-OR of its four sources.
    next.message = ({MESSAGE_W{current.send_ready}}   & {MESSAGE_READY, 37'd0, ready_ecc})
                 | ({MESSAGE_W{current.take_request}} & {MESSAGE_REQUEST, frame_now, new_mask,
                                                         current.event_word[23:22]})
                 | ({MESSAGE_W{current.take_gap}}     & {MESSAGE_GAP, 24'd0, new_mask,
                                                         current.event_word[18:9]})
                 | ({MESSAGE_W{current.send_written}} & {MESSAGE_WRITTEN, 15'd0, current.stopped, current.cut,
                                                         current.latency, current.last})
                 | ({MESSAGE_W{!current.send_ready && !current.take_request && !current.take_gap
                               && !current.send_written}} & current.message);

    next.message_valid = !core_down && (current.send_ready || current.take_request || current.take_gap
                                     || current.send_written || (current.message_valid && !message_ready));
  end

endmodule
