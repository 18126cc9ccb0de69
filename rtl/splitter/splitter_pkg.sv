// Message formats, frame records and chunk arithmetic of the frame writer and splitter.
package splitter_pkg;

  // SIZES
  localparam int LINKS         = 4;
  localparam int ENGINES       = 6;
  localparam int RECORD_W      = 5;         // frame ring of 32 records in the splitter
  localparam int MESSAGE_W     = 40;
  localparam int COMMAND_W     = 26;

  // FRAME EVENTS FROM THE LINK RECEIVER GROUP
  localparam logic [1:0] EVENT_OPEN  = 2'b01;
  localparam logic [1:0] EVENT_CLOSE = 2'b10;
  localparam logic [1:0] EVENT_GAP   = 2'b11;

  // WRITER AND READER TO SPLITTER (sram_clk to core_clk)
  // [39:38] kind
  //   request  [37:6] frame number, [5:2] mask, [1:0] class
  //   gap      [13:10] links, [9:0] time block of the first filler period
  //   written  [22] stopped, [21] reset, [20] latency, [19:0] periods less one, all ones
  //            for a frame cut before its first period
  //   ready    [0] a double error was read
  localparam logic [1:0] MESSAGE_REQUEST = 2'd0;
  localparam logic [1:0] MESSAGE_GAP     = 2'd1;
  localparam logic [1:0] MESSAGE_WRITTEN = 2'd2;
  localparam logic [1:0] MESSAGE_READY   = 2'd3;

  // SPLITTER TO READER AND WRITER (core_clk to sram_clk)
  // [25] 0 chunk read: [24:23] slot, [22:13] chunk, [12:4] words less one, [3:1] engine,
  //                    [0] buffer
  // [25] 1 answer to a slot request: [24] deny, [23:22] slot

  // FRAME RECORD, TWO WORDS IN THE SPLITTER RAM
  // A: [63:32] frame number, [31:12] periods less one, [11:8] mask, [7:6] class, [5] stopped,
  //    [4] reset, [3] latency, [2] empty (no periods), [1:0] slot
  // B: eleven bits per link, the first time block with filler, bit 10 set for none
  localparam logic [10:0] NO_GAP = 11'h400;

  // ORDER QUEUE ENTRY TYPES
  localparam logic [1:0] ORDER_START   = 2'd0;
  localparam logic [1:0] ORDER_CHUNK   = 2'd1;
  localparam logic [1:0] ORDER_MISSING = 2'd2;
  localparam logic [1:0] ORDER_END     = 2'd3;

  // CHUNK ARITHMETIC
  // Periods less one never exceed 2^19 - 1, so bit 19 of them is never looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] link_count(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  function automatic logic [1:0] rank_of(input logic [3:0] mask, input logic [1:0] link);
    logic [2:0] rank;
    rank = '0;
    for (int lower = 0; lower < 4; lower++)
      if (lower < int'(link) && mask[lower]) rank = rank + 3'd1;
    return rank[1:0];
  endfunction

  function automatic logic [1:0] link_of_rank(input logic [3:0] mask, input logic [1:0] rank);
    logic [1:0] link;
    link = '0;
    for (int candidate = 3; candidate >= 0; candidate--)
      if (mask[candidate] && rank_of(mask, 2'(candidate)) == rank) link = 2'(candidate);
    return link;
  endfunction

  // n * ceil(periods / 512), from the periods less one
  function automatic logic [10:0] chunk_total(input logic [2:0] links, input logic [19:0] last,
                                              input logic empty);
    logic [10:0] blocks;
    blocks = empty ? 11'd0 : 11'(last[18:9]) + 11'd1;
    case (links)
      3'd1:    return blocks;
      3'd2:    return {blocks[9:0], 1'b0};
      3'd3:    return {blocks[9:0], 1'b0} + blocks;
      3'd4:    return {blocks[8:0], 2'b00};
      default: return '0;
    endcase
  endfunction

  // Periods in time block b, less one
  function automatic logic [8:0] block_periods(input logic [19:0] last, input logic [9:0] block);
    return (block == last[18:9]) ? last[8:0] : 9'd511;
  endfunction

  function automatic logic last_chunk(input logic [19:0] last, input logic [2:0] links,
                                      input logic [9:0] block, input logic [1:0] rank);
    return (block == last[18:9]) && ({1'b0, rank} == links - 3'd1);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Slot policy: never the channel of the oldest listed frame, the lowest free slot
  // otherwise. Bit 2 is set when there is none.
  function automatic logic [2:0] choose_slot(input logic [3:0][1:0] order, input logic [2:0] listed);
    logic [3:0] busy, legal;
    busy = '0;
    for (int index = 0; index < 4; index++)
      if (index < int'(listed)) busy[order[index]] = 1'b1;
    for (int slot = 0; slot < 4; slot++)
      legal[slot] = !busy[slot] && (listed == 3'd0 || order[0][1] != 1'(slot >> 1));
    return legal[0] ? 3'd0 : legal[1] ? 3'd1 : legal[2] ? 3'd2 : legal[3] ? 3'd3 : 3'd4;
  endfunction

  function automatic logic chunk_gap(input logic [43:0] first_gap, input logic [1:0] link,
                                     input logic [9:0] block);
    logic [10:0] first;
    first = first_gap[11 * link +: 11];
    return !first[10] && first[9:0] <= block;
  endfunction

  // WRITER STATE
  typedef struct packed {
    logic             sram_up;       // fill done and the splitter has seen the last reset
    logic             sram_ack;      // no state of a splitter epoch is held
    logic             core_seen;     // the splitter is up as seen here
    logic             core_up;       // synchronized levels, registered once more
    logic             core_ack;
    logic             connected;     // sram_up, core_seen and core_up, registered
    logic             beat;          // decisions on even cycles, their actions on odd ones
    logic             event_ok;      // an even cycle with a decoded event and a settled length
    logic             flushing;      // the event queue is closed for a joint flush

    // event intake and its decode, one and two cycles behind
    logic             event_full;
    logic [31:0]      event_word;
    logic             is_open;
    logic             is_gap;
    logic             is_close;
    logic [4:0]       event_links;   // links in an open event's mask, one-hot from none to four
    logic [3:0]       event_under;   // an open event's length is within the clamp of 1 to 4 links
    logic             shorter;       // a close event's length is below the frame's
    logic [19:0]      cut_by;        // periods a close event takes off the frame
    logic             open_under;    // an open event's length is within its clamp
    logic [19:0]      open_clamp;    // the clamp for its links, less one
    logic [19:0]      open_last;     // its periods less one, clamped

    // actions decided in the last cycle, one-hot
    logic             take_request;
    logic             take_discard;
    logic             take_gap;
    logic             take_drop;
    logic             take_close;
    logic             start_cut;
    logic             send_ready;
    logic             send_written;

    // frame, one-hot mode
    logic             idle;
    logic             waiting;       // slot requested
    logic             writing;
    logic             discarding;
    logic             opened;        // an open event was taken, the frame is set up now
    logic             severed;       // the frame was opened before an ingest flush
    logic             closing;       // end taken or frame cut
    logic             all_reached;   // every link of the mask has its words
    logic             finished;
    logic             shrink;        // a cut frame's length is being found
    logic             trimming;      // a shorter close takes its periods off the links, one a step
    logic [19:0]      trim_by;
    logic             quiet;         // no intake holds or takes a word, a cycle old
    logic [5:0]       step;          // of the trim or the search, eight steps a link
    logic             trim_end;
    logic             subtract;      // the trim subtracts in this step
    logic             in_mask;
    logic [19:0]      search;
    logic [7:0]       slices;        // longest against search, five bits at a time: below, equal
    logic [2:0]       halves;        // upper half below, upper half equal, lower half below
    logic             above;         // search above longest
    logic [19:0]      longest;       // most words any link of a cut frame still needs, less one
    logic [19:0]      trimmed;       // the length less those words, a cycle old
    logic             finishing;     // the search ends in this cycle
    logic [3:0]       done;          // links that need no more words
    logic [1:0]       slot;
    logic [3:0]       mask;
    logic [2:0]       links;         // links in the mask
    logic [19:0]      last;          // periods of the frame less one
    logic             stopped;
    logic             cut;
    logic             latency;

    // links
    logic [3:0]       full;          // the intake holds a word
    logic [3:0]       consumed;      // the intake gave its word in the last cycle
    logic [3:0]       wanted;        // in the mask of a frame in hand, not done, nothing changing
    logic [3:0]       needs_one;     // rest not negative, a cycle old
    logic [3:0]       needs_two;     // rest above 0, a cycle old
    logic [3:0]       block_end;     // word at the last of its block, a cycle old
    logic [3:0][19:0] rest;          // words of each link still needed, less one, counted as they leave
    logic [3:0]       load_link;     // rest is loaded from load_value in this cycle
    logic [19:0]      load_value;
    logic [3:0][8:0]  word;          // word of each link's next word in its block
    logic [3:0][9:0]  chunk;         // chunk of each link's next word
    logic [3:0][9:0]  chunk_ahead;   // the chunk after it, a cycle old
    logic [1:0]       link_next;     // round-robin position of the next cycle
    logic [3:0][1:0]  link_after;    // the link of the mask that follows each link
    logic [3:0]       turn;          // one-hot link whose intake may give its word
    logic [3:0]       offered;       // and the intake holds a word
    logic [18:0]      offer;         // chunk and word of the link whose turn comes next

    // write requests, two entries
    logic             pending;       // an entry is at the port
    logic             both;          // both entries are held
    logic             put;           // entry loaded next
    logic             get;           // entry at the port
    logic [1:0][18:0] address;       // slot offset of each entry
    logic             channel_free;  // the writer's channel is not lent, a cycle old
    logic [1:0]       holding;       // the writer holds a slot or a request on the channel, a cycle old

    // messages to the splitter
    logic             ready_wait;    // the reader's hand-over, seen a cycle ago and not yet taken
    logic             message_valid;
    logic [MESSAGE_W-1:0] message;
  } writer_t;

  localparam writer_t WRITER_RESET = '{sram_ack: 1'b1, idle: 1'b1, default: '0};

  // READER STATE
  typedef struct packed {
    logic       idle;
    logic       issuing;
    logic       draining;
    logic       reporting;
    logic [1:0] lease;             // channel lent to the reader, one bit each
    logic       linked;            // the writer's connected flag, a cycle old
    logic       head_open;         // the queue may give a command in this cycle
    logic       landing;           // a command left the queue in the last cycle
    logic       head_valid;
    logic       answer;            // slot answer for the writer, and its fields
    logic       answer_deny;
    logic [1:0] answer_slot;
    logic [1:0] slot;              // the chunk read in hand
    logic [9:0] chunk;
    logic [5:0] target;            // engine of the chunk, one-hot, cleared by an abort
    logic       buffer;
    logic [9:0] issued;
    logic [9:0] received;
    logic       drained;           // every read issued has its response, a cycle old
    logic [8:0] left;              // reads to issue after the next one
    logic       final_read;        // the next read is the chunk's last
    logic       second_last;
    logic       ecc;
    logic       aborted;
    logic [5:0] write_enable;      // chunk buffer write, one bit per engine
    logic [9:0] write_address;
  } reader_t;

  localparam reader_t READER_RESET = '{idle: 1'b1, default: '0};

  // SPLITTER STATE
  localparam logic [4:0] STEP_IDLE          = 5'd0;
  localparam logic [4:0] STEP_GRANT         = 5'd1;
  localparam logic [4:0] STEP_OPEN_B        = 5'd2;
  localparam logic [4:0] STEP_GAP_READ      = 5'd3;
  localparam logic [4:0] STEP_GAP_WRITE     = 5'd4;
  localparam logic [4:0] STEP_CLOSE_READ    = 5'd5;
  localparam logic [4:0] STEP_CLOSE_WRITE   = 5'd6;
  localparam logic [4:0] STEP_FILL_READ     = 5'd7;
  localparam logic [4:0] STEP_FILL_CHECK    = 5'd8;
  localparam logic [4:0] STEP_GAP_LOOKUP    = 5'd9;
  localparam logic [4:0] STEP_START         = 5'd10;
  localparam logic [4:0] STEP_RELEASE       = 5'd11;
  localparam logic [4:0] STEP_DROP          = 5'd12;
  localparam logic [4:0] STEP_DISPATCH_READ = 5'd13;
  localparam logic [4:0] STEP_DISPATCH      = 5'd14;
  localparam logic [4:0] STEP_OUTPUT_READ   = 5'd15;
  localparam logic [4:0] STEP_REWIND        = 5'd16;
  localparam logic [4:0] STEP_OPEN_A        = 5'd17;
  localparam logic [4:0] STEP_COUNT         = 5'd18;
  localparam logic [4:0] STEP_DISCARD       = 5'd19;
  localparam logic [4:0] STEP_TALLY         = 5'd20;
  localparam logic [4:0] STEP_DISPATCH_CHECK = 5'd21;

  localparam logic [1:0] OUT_LOAD   = 2'd0;
  localparam logic [1:0] OUT_START  = 2'd1;
  localparam logic [1:0] OUT_CHUNKS = 2'd2;
  localparam logic [1:0] OUT_END    = 2'd3;

  typedef struct packed {
    logic                up;              // coherent with the SRAM side after a core reset
    logic                sram_seen;       // the SRAM domain is up as seen here
    logic                ack;             // no state of an SRAM epoch is held
    logic                sram_up;         // synchronized levels, registered once more
    logic                sram_ack;
    logic [2:0]          chosen;          // slot for the request in hand, bit 2 for none
    logic [4:0]          step;
    logic [3:0]          write_kind;      // the step writes word A of an open, word B, a gap or a close
    logic                rank_end;        // the fill or dispatch chunk is the last of its block
    logic                block_last;      // and its block is the frame's last
    logic [RECORD_W-1:0] drop_count;      // records from the fill pointer to the tail, a cycle old
    logic [5:0]          ram_address;     // record and word of the access in this step
    logic                issued;          // the read of this step has gone to the RAM
    logic                skip;            // the fill record is only looked at
    logic [RECORD_W-1:0] tail;            // next record to open
    logic                ring_full;       // the next record would reach the output pointer, a cycle old
    logic [RECORD_W-1:0] closed;          // one past the last closed record
    logic [RECORD_W-1:0] out_record;
    logic [1:0]          out_phase;
    logic [9:0]          out_block;
    logic [1:0]          out_rank;
    logic [2:0]          out_engine;
    logic [1:0]          out_lap;
    logic [RECORD_W-1:0] fill_record;
    logic [9:0]          fill_block;
    logic [1:0]          fill_rank;
    logic [2:0]          fill_engine;
    logic [1:0]          fill_lap;
    logic                fill_checked;    // the fill record was looked at for having no chunks
    logic                fill_gap;
    logic [1:0]          fill_link;       // link of the fill chunk's rank, found at the fill check
    logic [RECORD_W-1:0] dispatch_record;
    logic [9:0]          dispatch_block;
    logic [1:0]          dispatch_rank;
    logic [2:0]          dispatch_engine;
    logic [1:0]          dispatch_lap;
    logic [9:0]          dispatch_chunk;  // chunk number of the dispatch pointer in its frame
    logic                cut;             // a frame cut by an SRAM reset is being sent
    logic [RECORD_W-1:0] cut_record;
    logic [9:0]          cut_block;
    logic [1:0]          cut_rank;
    logic [1:0]          reads;           // chunk reads sent and not yet handed over
    logic [4:0]          slots_used;      // the stitcher frees slots in chunk order
    logic [11:0]         buffer_free;     // bit 2e + b for buffer b of engine e
    logic [2:0]          listed;          // slot table: frames holding a slot
    logic [3:0][1:0]     order;           // their slots, oldest in entry 0
    logic [15:0]         skipped;         // frame numbers missing before the last request
    logic                skip_over;       // more than 65,535 of them
  } splitter_t;

  // Drop counts still to be counted out, kept through a core reset
  typedef struct packed {
    logic [15:0] lost;                    // frames dropped by an SRAM reset
    logic [15:0] held_left;               // frames lost with the records at core resets
    logic [3:0]  drop_wait;               // cycles until the next pulse
  } drops_t;

  localparam splitter_t SPLITTER_RESET = '{ack: 1'b1, buffer_free: '1, default: '0};

endpackage
