// Next state of one copy of the splitter's scheduler.
module splitter_next
  import splitter_pkg::*;
(
  input  splitter_t              current,
  input  logic [31:0]            expected_now,    // number of the next frame start
  input  logic [RECORD_W-1:0]    held,            // frames written whole and lost to the last core reset
  input  drops_t                 drops,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            record,          // this copy's read latch
  input  logic [63:0]            output_record,   // this copy's output latch
  input  logic                   read_valid,      // this copy's RAM result
  input  logic [63:0]            read_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // MESSAGES AND COMMANDS
  input  logic                   message_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MESSAGE_W-1:0]   message,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   command_ready,

  // ENGINES AND STITCHER
  input  logic [ENGINES-1:0]     start_ready,
  input  logic [ENGINES-1:0]     buf_free,
  input  logic [ENGINES-1:0]     buf_free_id,
  input  logic                   free_valid,
  input  logic                   order_ready,

  // SRAM SIDE, SYNCHRONIZED
  input  logic                   sram_up,
  input  logic                   sram_ack,

  output splitter_t              next,
  output drops_t                 drops_next,
  output logic [31:0]            expected_next,
  output logic                   message_pop,
  output logic                   command_push,
  output logic                   command_answer,
  output logic                   start_valid,
  output logic                   order_valid,
  output logic [1:0]             order_kind,
  output logic                   accepted,
  output logic                   denied,
  output logic                   lost_pulse,
  output logic                   held_pulse
);

  // Word A of record r is at 2r, word B at 2r + 1.
  function automatic logic [5:0] word_a(input logic [RECORD_W-1:0] index);
    return {index, 1'b0};
  endfunction

  function automatic logic [5:0] word_b(input logic [RECORD_W-1:0] index);
    return {index, 1'b1};
  endfunction

  // Engine and lap of the next chunk: chunk g goes to engine g mod 6 and its slot lap
  // (g div 6) mod 4, which is the order in which the stitcher frees them.
  function automatic logic [4:0] following(input logic [2:0] engine, input logic [1:0] lap);
    return (engine == 3'(ENGINES - 1)) ? {3'd0, lap + 2'd1} : {engine + 3'd1, lap};
  endfunction

  function automatic logic [4:0] preceding(input logic [2:0] engine, input logic [1:0] lap);
    return (engine == 3'd0) ? {3'(ENGINES - 1), lap - 2'd1} : {engine - 3'd1, lap};
  endfunction

  function automatic logic [11:0] step_chunk(input logic [2:0] links, input logic [9:0] block,
                                             input logic [1:0] rank);
    return ({1'b0, rank} == links - 3'd1) ? {block + 10'd1, 2'd0} : {block, rank + 2'd1};
  endfunction

  always_comb begin
    logic [2:0]          record_links, output_links;
    logic [9:0]          record_block;    // the record's last block
    logic [19:0]         output_last_period;
    logic                record_empty, output_empty;
    logic [15:0]         lost_base, dropped;
    logic [31:0]         difference;
    logic [16:0]         total, held_total;
    logic                held_arrived;
    logic [2:0]          chosen;
    logic                frame_cut, fill_ahead, chunk_real, output_last, load_ready, read_step, adding;
    logic [11:0]         output_position, fill_position, cut_position;
    logic [RECORD_W-1:0] newest, survivor;
    logic [3:0]          dispatch_buffer;
    logic [4:0]          slots, back;
    logic [4:0]          step_next;

    next             = current;
    drops_next       = drops;
    held_arrived     = 1'b0;
    expected_next    = expected_now;
    message_pop      = 1'b0;
    command_push     = 1'b0;
    command_answer   = 1'b0;
    start_valid      = 1'b0;
    accepted         = 1'b0;
    denied           = 1'b0;
    order_valid      = 1'b0;
    order_kind       = ORDER_START;
    lost_pulse       = 1'b0;
    held_pulse       = 1'b0;

    back               = '0;
    total              = '0;
    held_total         = '0;
    dropped            = '0;
    survivor           = current.fill_record;
    record_links       = link_count(record[11:8]);
    record_block       = record[30:21];
    record_empty       = record[2];
    output_links       = link_count(output_record[11:8]);
    output_last_period = output_record[31:12];
    output_empty       = output_record[2];
    newest             = current.tail - RECORD_W'(1);
    dispatch_buffer    = {current.dispatch_engine, current.dispatch_lap[0]};

    // FREE LISTS
    slots = current.slots_used;
    if (free_valid && slots != 5'd0) slots = slots - 5'd1;
    next.slots_used = slots;
    for (int engine = 0; engine < ENGINES; engine++)
      if (buf_free[engine]) next.buffer_free[2 * engine + int'(buf_free_id[engine])] = 1'b1;

    // DROP COUNT PULSES
    // Counted out at one every 16 cycles, because a register bus counter takes at most
    // six events in its 64-cycle scan and a gap in frame numbers can be large. No frame
    // is counted out in a step that adds to the count, which keeps the decrement and the
    // add off one path. The pulses only come a cycle later.
    adding    = current.step == STEP_TALLY || current.step == STEP_DROP;
    lost_base = drops.lost;
    if (drops.lost != 16'd0 && !adding && drops.drop_wait == 4'd0) begin
      lost_pulse = 1'b1;
      lost_base  = drops.lost - 16'd1;
    end
    drops_next.lost = lost_base;

    if (drops.held_left != 16'd0 && drops.drop_wait == 4'd0) begin
      held_pulse           = 1'b1;
      drops_next.held_left = drops.held_left - 16'd1;
    end

    if (lost_pulse || held_pulse)    drops_next.drop_wait = 4'd15;
    else if (drops.drop_wait != 4'd0) drops_next.drop_wait = drops.drop_wait - 4'd1;

    // The gap before a request is taken from the registered queue head in the grant step
    // and saturated in the next, which keeps the subtraction and the saturation apart.
    // The next expected number is taken from the read latch, where the grant step puts
    // the request's number.
    chosen        = current.chosen;
    next.chosen   = choose_slot(current.order, current.listed);
    next.sram_up  = sram_up;
    next.sram_ack = sram_ack;
    difference    = message[37:6] - expected_now;

    // The ring is full when the next record would reach the output pointer. The flag is a
    // cycle old, which is safe: the tail moves on only in steps after which no request is
    // looked at in the next cycle, and the output pointer only makes room.
    next.ring_full  = current.tail + RECORD_W'(1) == current.out_record;
    next.drop_count = current.tail - current.fill_record;

    // ORDER QUEUE HEAD
    // Entries are made from the output frame's record and the pointers, so nothing is
    // queued. A chunk entry is shown once its engine has been started, and after an
    // SRAM reset the rest of a cut frame goes out as missing chunks.
    frame_cut       = current.cut && current.cut_record == current.out_record;
    fill_ahead      = current.fill_record != current.out_record;
    output_position = {current.out_block, current.out_rank};
    fill_position   = {current.fill_block, current.fill_rank};
    cut_position    = {current.cut_block, current.cut_rank};
    chunk_real      = frame_cut ? (output_position < cut_position)
                                : (fill_ahead || output_position < fill_position);
    output_last     = last_chunk(output_last_period, output_links, current.out_block, current.out_rank);

    case (current.out_phase)
      OUT_START: begin
        order_valid = 1'b1;
        order_kind  = ORDER_START;
        if (order_ready) begin
          next.out_phase = (output_empty || output_links == 3'd0) ? OUT_END : OUT_CHUNKS;
          next.out_block = '0;
          next.out_rank  = '0;
        end
      end

      OUT_CHUNKS: begin
        order_valid = chunk_real || frame_cut;
        order_kind  = chunk_real ? ORDER_CHUNK : ORDER_MISSING;
        if (order_valid && order_ready) begin
          {next.out_block, next.out_rank} = step_chunk(output_links, current.out_block, current.out_rank);
          if (chunk_real) {next.out_engine, next.out_lap} = following(current.out_engine, current.out_lap);
          if (output_last) next.out_phase = OUT_END;
        end
      end

      OUT_END: begin
        order_valid = 1'b1;
        order_kind  = ORDER_END;
        if (order_ready) begin
          next.out_record = current.out_record + RECORD_W'(1);
          next.out_phase  = OUT_LOAD;
          if (frame_cut) next.cut = 1'b0;
        end
      end

      default: ;
    endcase

    load_ready = current.out_phase == OUT_LOAD && current.out_record != current.tail
              && (fill_ahead || fill_position != 12'd0 || frame_cut);

    // SEQUENCER
    // A step that reads sends its address to the RAM in its first cycle and waits for
    // the result, so the RAM sees only registered addresses.
    read_step = current.step == STEP_GAP_READ || current.step == STEP_CLOSE_READ
             || current.step == STEP_FILL_READ || current.step == STEP_GAP_LOOKUP
             || current.step == STEP_DISPATCH_READ || current.step == STEP_OUTPUT_READ;
    step_next = current.step;

    case (current.step)
      STEP_IDLE:
        if (!current.up) begin
          // After a core reset every message is from the last epoch until the writer
          // has dropped its frames.
          if (message_valid) step_next = STEP_DISCARD;
          if (current.sram_ack) begin
            next.up      = 1'b1;
            held_arrived = 1'b1;
          end
        end else if (current.sram_seen && !current.sram_up && !current.cut) begin
          step_next = STEP_REWIND;
        end else if (!current.sram_seen && current.sram_up) begin
          next.sram_seen = 1'b1;
          next.ack       = 1'b0;
        end else if (current.sram_seen && message_valid) begin
          case (message[39:38])
            MESSAGE_REQUEST:
              if (!current.ring_full) step_next = STEP_GRANT;
            MESSAGE_GAP:
              if (current.tail == current.closed) begin
                step_next = STEP_DISCARD;
              end else begin
                next.ram_address = word_b(newest);
                step_next        = STEP_GAP_READ;
              end
            MESSAGE_WRITTEN:
              if (current.tail == current.closed) begin
                step_next = STEP_DISCARD;
              end else begin
                next.ram_address = word_a(newest);
                step_next        = STEP_CLOSE_READ;
              end
            default: begin
              next.ram_address = word_a(current.fill_record);
              next.skip        = 1'b0;
              step_next        = STEP_FILL_READ;
            end
          endcase
        end else if (current.sram_seen && load_ready) begin
          next.ram_address = word_a(current.out_record);
          step_next        = STEP_OUTPUT_READ;
        end else if (current.sram_seen && !current.fill_checked && fill_position == 12'd0
                     && current.dispatch_record != current.fill_record) begin
          next.ram_address = word_a(current.fill_record);
          next.skip        = 1'b1;
          step_next        = STEP_FILL_READ;
        end else if (current.sram_seen && current.sram_up && current.dispatch_record != current.closed
                     && current.slots_used != 5'd24 && current.buffer_free[dispatch_buffer]
                     && current.reads == 2'd0 && command_ready) begin
          // One read at a time, so a slot answer never waits in the command queue
          // behind a read. The reader takes a read off the queue as it starts it.
          next.ram_address = word_a(current.dispatch_record);
          step_next        = STEP_DISPATCH_READ;
        end

      // Slot requests
      // Frame numbers skipped since the last request are frames the SRAM side lost
      // before they were listed, so they are counted with the reset drops.
      STEP_GRANT: begin
        command_push   = 1'b1;
        command_answer = 1'b1;
        next.skipped   = difference[15:0];
        next.skip_over = difference[31:16] != 16'd0;
        if (command_ready) step_next = STEP_COUNT;
      end

      STEP_COUNT: begin
        expected_next = record[63:32] + 32'd1;
        if (current.skip_over) next.skipped = 16'hFFFF;
        step_next     = STEP_TALLY;
      end

      STEP_TALLY: begin
        total           = {1'b0, drops.lost} + {1'b0, current.skipped};
        drops_next.lost = total[16] ? 16'hFFFF : total[15:0];
        if (chosen[2]) begin
          denied      = 1'b1;
          message_pop = 1'b1;
          step_next   = STEP_IDLE;
        end else begin
          next.ram_address = word_a(current.tail);
          step_next        = STEP_OPEN_A;
        end
      end

      // Messages are popped from registered steps only.
      STEP_DISCARD: begin
        message_pop = 1'b1;
        step_next   = STEP_IDLE;
      end

      STEP_OPEN_A: begin
        next.ram_address = word_b(current.tail);
        step_next        = STEP_OPEN_B;
      end

      STEP_OPEN_B: begin
        accepted    = 1'b1;
        next.tail   = current.tail + RECORD_W'(1);
        next.order[current.listed[1:0]] = chosen[1:0];
        next.listed = current.listed + 3'd1;
        message_pop = 1'b1;
        step_next   = STEP_IDLE;
      end

      STEP_GAP_READ:
        if (read_valid) step_next = STEP_GAP_WRITE;

      STEP_GAP_WRITE: begin
        message_pop = 1'b1;
        step_next   = STEP_IDLE;
      end

      STEP_CLOSE_READ:
        if (read_valid) step_next = STEP_CLOSE_WRITE;

      STEP_CLOSE_WRITE: begin
        next.closed = current.closed + RECORD_W'(1);
        message_pop = 1'b1;
        step_next   = STEP_IDLE;
      end

      // Filled chunk buffers
      STEP_FILL_READ:
        if (read_valid) step_next = STEP_FILL_CHECK;

      STEP_FILL_CHECK:
        if (record_empty) begin
          step_next = STEP_RELEASE;            // a frame cut before its first period
        end else if (current.skip) begin
          next.fill_checked = 1'b1;
          step_next         = STEP_IDLE;
        end else begin
          next.ram_address = word_b(current.fill_record);
          next.fill_link   = link_of_rank(record[11:8], current.fill_rank);
          step_next        = STEP_GAP_LOOKUP;
        end

      // Where the fill chunk lies in its frame is found while its gap word is read, from the
      // record in the latch, and used in the start step.
      STEP_GAP_LOOKUP: begin
        next.rank_end   = {1'b0, current.fill_rank} == record_links - 3'd1;
        next.block_last = current.fill_block == record_block;
        if (read_valid) begin
          next.fill_gap = chunk_gap(read_word[43:0], current.fill_link, current.fill_block);
          step_next     = STEP_START;
        end
      end

      STEP_START: begin
        start_valid = 1'b1;
        if (start_ready[current.fill_engine]) begin
          message_pop = 1'b1;
          next.reads  = current.reads - 2'd1;
          {next.fill_block, next.fill_rank} = current.rank_end
                                            ? {current.fill_block + 10'd1, 2'd0}
                                            : {current.fill_block, current.fill_rank + 2'd1};
          {next.fill_engine, next.fill_lap} = following(current.fill_engine, current.fill_lap);
          step_next = (current.rank_end && current.block_last) ? STEP_RELEASE : STEP_IDLE;
        end
      end

      // The slot is free once its last chunk has been handed over.
      STEP_RELEASE: begin
        next.order        = {2'b00, current.order[3:1]};
        next.listed       = current.listed - 3'd1;
        next.fill_record  = current.fill_record + RECORD_W'(1);
        next.fill_block   = '0;
        next.fill_rank    = '0;
        next.fill_checked = 1'b0;
        step_next         = STEP_IDLE;
      end

      // Dispatch
      STEP_DISPATCH_READ:
        if (read_valid) step_next = STEP_DISPATCH_CHECK;

      // Where the dispatch chunk lies in its frame is found from the record in the latch a
      // step before it is sent.
      STEP_DISPATCH_CHECK: begin
        next.rank_end   = {1'b0, current.dispatch_rank} == record_links - 3'd1;
        next.block_last = current.dispatch_block == record_block;
        step_next       = STEP_DISPATCH;
      end

      STEP_DISPATCH:
        if (record_empty) begin
          next.dispatch_record = current.dispatch_record + RECORD_W'(1);
          next.dispatch_block  = '0;
          next.dispatch_rank   = '0;
          next.dispatch_chunk  = '0;
          step_next            = STEP_IDLE;
        end else begin
          command_push = 1'b1;
          if (command_ready) begin
            next.slots_used                   = slots + 5'd1;
            next.reads                        = current.reads + 2'd1;
            next.buffer_free[dispatch_buffer] = 1'b0;
            {next.dispatch_engine, next.dispatch_lap} = following(current.dispatch_engine, current.dispatch_lap);
            if (current.rank_end && current.block_last) begin
              next.dispatch_record = current.dispatch_record + RECORD_W'(1);
              next.dispatch_block  = '0;
              next.dispatch_rank   = '0;
              next.dispatch_chunk  = '0;
            end else begin
              {next.dispatch_block, next.dispatch_rank}
                = current.rank_end ? {current.dispatch_block + 10'd1, 2'd0}
                                   : {current.dispatch_block, current.dispatch_rank + 2'd1};
              next.dispatch_chunk = current.dispatch_chunk + 10'd1;
            end
            step_next = STEP_IDLE;
          end
        end

      STEP_OUTPUT_READ:
        if (read_valid) begin
          next.out_phase = OUT_START;
          step_next      = STEP_IDLE;
        end

      // SRAM reset
      // Chunks dispatched but not filled give back their buffer and slot, one a cycle,
      // newest first. Then every frame from the fill pointer on is dropped, and a frame
      // with some chunks filled is cut there.
      STEP_REWIND:
        if ({current.dispatch_engine, current.dispatch_lap} == {current.fill_engine, current.fill_lap}) begin
          step_next = STEP_DROP;
        end else begin
          back = preceding(current.dispatch_engine, current.dispatch_lap);
          {next.dispatch_engine, next.dispatch_lap} = back;
          next.slots_used = slots - 5'd1;
          next.buffer_free[{back[4:2], back[0]}] = 1'b1;
        end

      // The records to drop are counted in the rewind steps before, while the pointers
      // hold still.
      STEP_DROP: begin
        dropped  = 16'(current.drop_count);
        if (fill_position != 12'd0) begin
          survivor        = current.fill_record + RECORD_W'(1);
          next.cut        = 1'b1;
          next.cut_record = current.fill_record;
          next.cut_block  = current.fill_block;
          next.cut_rank   = current.fill_rank;
        end
        next.fill_record     = survivor;
        next.tail            = survivor;
        next.closed          = survivor;
        next.fill_block      = '0;
        next.fill_rank       = '0;
        next.fill_checked    = 1'b0;
        next.dispatch_record = survivor;
        next.dispatch_block  = '0;
        next.dispatch_rank   = '0;
        next.dispatch_chunk  = '0;
        total                = {1'b0, drops.lost} + {1'b0, dropped};
        drops_next.lost      = total[16] ? 16'hFFFF : total[15:0];
        next.listed          = '0;
        next.reads           = '0;
        next.sram_seen       = 1'b0;
        next.ack             = 1'b1;
        step_next            = STEP_IDLE;
      end

      default: step_next = STEP_IDLE;
    endcase

    // Frames held at this core reset join those left from an earlier one.
    if (held_arrived) begin
      held_total           = {1'b0, drops_next.held_left} + 17'(held);
      drops_next.held_left = held_total[16] ? 16'hFFFF : held_total[15:0];
    end

    next.step       = step_next;
    next.write_kind = {step_next == STEP_CLOSE_WRITE, step_next == STEP_GAP_WRITE, step_next == STEP_OPEN_B,
                       step_next == STEP_OPEN_A};
    next.issued = read_step && step_next == current.step;
  end

endmodule
