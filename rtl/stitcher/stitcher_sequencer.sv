// Next state of the stitcher's sequencer.
module stitcher_sequencer
  import stitcher_pkg::*;
(
  input  sequencer_t       current,
  input  logic             queue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]      queue_entry,     // bit 69 is not part of any entry
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0] completed,
  input  logic [15:0]      table_length,
  input  logic             table_busy,
  input  logic             output_taken,
  input  logic             flush,
  input  logic             pipe_empty,
  output sequencer_t       next,
  output piece_flags_t     piece_flags,
  output piece_data_t      piece_data,
  output logic             queue_pop,
  output logic             clear_valid,
  output logic [4:0]       clear_slot,
  output logic             free_valid,
  output logic [4:0]       free_slot,
  output logic             frame_drop
);

  // HEAD OF THE ORDER QUEUE
  logic [1:0]  entry_type;
  logic [4:0]  entry_slot;
  logic        entry_ready;
  logic [15:0] length;

  assign entry_type  = queue_entry[71:70];
  assign entry_slot  = queue_entry[4:0];
  assign entry_ready = entry_slot < 5'(SLOTS) && completed[entry_slot];
  assign length      = table_length > 16'(MAX_PAYLOAD) ? 16'(MAX_PAYLOAD) : table_length;

  // PREPARED CONDITIONS
  // The decisions below use flags kept beside the counters and values prepared from the
  // current state, so no wide compare or adder sits between the voters and the decision.
  logic       crc_last_step;
  logic       space;
  logic       half_emit;
  logic [6:0] tail_sum;
  logic [6:0] packet_word_step;
  logic [4:0] credit_plus;
  logic [4:0] credit_minus;
  crc_op_t    crc_step;

  assign crc_last_step = current.crc_left == 16'h0100 || current.crc_left == 16'h0020
                         || current.crc_left == 16'h0004 || current.crc_left == 16'h0001;

  // The credit check is registered to keep it out of the issue loop. Credit rises by at
  // most one a cycle, so a check made a cycle early against one less is safe.
  assign space = current.dropping || current.space;

  // A 32-bit piece completes the word when the word already holds 32 bits or more.
  assign half_emit        = current.fill[5];
  assign tail_sum         = {1'b0, current.fill} + current.payload_left[6:0];
  assign packet_word_step = current.packet_word == 7'(PACKET_WORDS - 1) ? '0 : current.packet_word + 7'd1;
  assign credit_plus      = current.credit + 5'd1;
  assign credit_minus     = current.credit - 5'd1;

  always_comb begin
    next        = current;
    piece_flags = '0;
    piece_data  = '0;
    piece_data.source  = SOURCE_AUX;
    piece_data.crc_op  = CRC_HOLD;
    piece_data.fill    = current.fill;
    piece_data.slot    = current.slot;
    piece_data.address = current.address;
    queue_pop   = 1'b0;
    clear_valid = 1'b0;
    clear_slot  = current.next_slot;
    free_valid  = current.free_now;
    free_slot   = current.free_slot;
    frame_drop  = 1'b0;
    crc_step    = CRC_HOLD;

    // FREE DELAY
    // The delay is reloaded only in a cycle with free_idle, when it is 0, so a delay of 2
    // always steps to 1 and the flag is exact a cycle ahead.
    if (current.free_wait != '0) next.free_wait = current.free_wait - FREE_WAIT_W'(1);
    next.free_idle = current.free_wait <= FREE_WAIT_W'(1);
    next.free_now  = current.free_wait == FREE_WAIT_W'(2);

    // CRC STEPS
    if (current.crc_left[15:8] != '0) begin
      crc_step = CRC_STEP256;
      next.crc_left[15:8] = current.crc_left[15:8] - 8'd1;
    end else if (current.crc_left[7:5] != '0) begin
      crc_step = CRC_STEP32;
      next.crc_left[7:5] = current.crc_left[7:5] - 3'd1;
    end else if (current.crc_left[4:2] != '0) begin
      crc_step = CRC_STEP4;
      next.crc_left[4:2] = current.crc_left[4:2] - 3'd1;
    end else if (current.crc_left[1:0] != '0) begin
      crc_step = CRC_STEP1;
      next.crc_left[1:0] = current.crc_left[1:0] - 2'd1;
    end
    piece_data.crc_op = crc_step;
    if (!current.crc_done) next.crc_done = crc_last_step;

    // FETCH
    if (current.fetch_wait != '0) begin
      next.fetch_wait = current.fetch_wait - FETCH_WAIT_W'(1);
      if (current.fetch_wait == FETCH_WAIT_W'(1)) begin
        next.next_valid  = 1'b1;
        next.next_length = length;
        next.next_more   = length > 16'd64;
        next.next_empty  = length == '0;
        queue_pop        = 1'b1;
        clear_valid      = 1'b1;
      end
    end else if (!current.next_valid && queue_valid && entry_type == ENTRY_CHUNK && entry_ready
                 && !table_busy) begin
      next.next_slot  = entry_slot;
      next.fetch_wait = FETCH_WAIT_W'(FETCH_WAIT);
    end

    // PIECES
    unique case (current.job)
      JOB_IDLE: begin
        if (current.next_valid) begin
          if ((space || !half_emit) && (!current.next_empty || current.free_idle)) begin
            piece_flags = issued(half_emit, 1'b1);
            piece_data.source = SOURCE_TABLE;
            piece_data.crc_op = CRC_HEADER;
            piece_data.slot   = current.next_slot;
            next.fill         = current.fill ^ 6'd32;
            next.slot         = current.next_slot;
            next.address      = '0;
            next.payload_left = current.next_length;
            next.payload_more = current.next_more;
            next.crc_left     = current.next_length;
            next.crc_done     = current.next_empty;
            next.next_valid   = 1'b0;
            if (current.next_empty) begin
              next.free_slot = current.next_slot;
              next.free_wait = FREE_WAIT_W'(FREE_WAIT);
              next.free_idle = 1'b0;
            end else begin
              next.job = JOB_PAYLOAD;
            end
          end
        end else if (current.fetch_wait == '0 && queue_valid && entry_type != ENTRY_CHUNK) begin
          unique case (entry_type)
            // A frame starts only when the previous one has left the FIFO, so a flush
            // never cuts more than one frame.
            ENTRY_FRAME_START: begin
              if (current.credit == '0 && (!current.dropping || pipe_empty)) begin
                next.job  = JOB_FRAME;
                next.part = '0;
              end
            end
            ENTRY_MISSING: begin
              if (space || !half_emit) begin
                piece_flags = issued(half_emit, 1'b0);
                piece_data.aux    = {3'b000, queue_entry[28:27], 1'b1, 1'b0, queue_entry[24:16], 16'h0000};
                piece_data.crc_op = CRC_HEADER;
                next.fill = current.fill ^ 6'd32;
                queue_pop = 1'b1;
              end
            end
            ENTRY_FRAME_END: begin
              if (space || !half_emit) begin
                piece_flags = issued(half_emit, 1'b0);
                piece_data.aux     = {2'b00, queue_entry[2:0], 27'h0};
                piece_data.trailer = 1'b1;
                piece_data.crc_op  = CRC_HEADER;
                next.fill = current.fill ^ 6'd32;
                next.job  = JOB_TRAILER_CRC;
                queue_pop = 1'b1;
              end
            end
            default: ;
          endcase
        end
      end

      JOB_FRAME: begin
        if (space || !half_emit) begin
          piece_flags = issued(half_emit, 1'b0);
          unique case (current.part)
            2'd0:    piece_data.aux = FRAME_SYNC;
            2'd1:    piece_data.aux = queue_entry[68:37];
            2'd2:    piece_data.aux = {queue_entry[36:13], queue_entry[12:5]};
            default: piece_data.aux = {queue_entry[4:0], 27'h0};
          endcase
          if (current.part == 2'd0) piece_data.crc_op = CRC_FIRST;
          else                      piece_data.crc_op = CRC_HEADER;
          next.fill = current.fill ^ 6'd32;
          next.part = current.part + 2'd1;
          if (current.part == 2'd0) begin
            next.in_frame    = 1'b1;
            next.taken       = 1'b0;
            next.packet_word = '0;
            frame_drop       = current.dropping;
          end
          if (current.part == 2'd3) begin
            next.job  = JOB_IDLE;
            queue_pop = 1'b1;
          end
        end
      end

      JOB_PAYLOAD: begin
        if (current.payload_more) begin
          if (space) begin
            piece_flags = issued(1'b1, 1'b0);
            piece_data.source = SOURCE_SLOT;
            next.address      = current.address + 9'd1;
            next.payload_left = current.payload_left - 16'd64;
            next.payload_more = current.payload_left > 16'd128;
          end

        // The last word carries the payload CRC, so it waits for the A^len steps.
        end else if (current.crc_done && current.free_idle && (space || !tail_sum[6])) begin
          piece_flags = issued(tail_sum[6], 1'b1);
          piece_data.source = SOURCE_SLOT;
          piece_data.tail   = current.payload_left[5:0];
          piece_data.crc_op = CRC_ADD;
          next.fill         = tail_sum[5:0];
          next.payload_left = '0;
          next.free_slot    = current.slot;
          next.free_wait    = FREE_WAIT_W'(FREE_WAIT);
          next.free_idle    = 1'b0;
          next.job          = JOB_IDLE;
        end
      end

      JOB_TRAILER_CRC: begin
        if (space || !half_emit) begin
          piece_flags = issued(half_emit, 1'b0);
          piece_data.source = SOURCE_CRC;
          next.fill = current.fill ^ 6'd32;
          next.job  = JOB_PAD;
        end
      end

      JOB_PAD: begin
        if (current.fill != '0 || current.packet_word != '0) begin
          if (space) begin
            piece_flags = issued(1'b1, 1'b0);
            next.fill   = '0;
          end
        end else begin
          next.job      = JOB_IDLE;
          next.in_frame = 1'b0;
        end
      end

      default: next.job = JOB_IDLE;
    endcase

    // PACKET POSITION AND CREDIT
    if (piece_flags.valid && piece_flags.emit) next.packet_word = packet_word_step;

    if (piece_flags.valid && piece_flags.emit && !current.dropping) begin
      if (!output_taken) next.credit = credit_plus;
    end else if (output_taken) begin
      next.credit = credit_minus;
    end

    next.space = current.credit < 5'(CREDIT_LIMIT - 1);

    // A frame starts with no word of the previous one outstanding, so every word taken
    // while the frame is open is its own.
    if (current.in_frame && output_taken) next.taken = 1'b1;

    // TRANSMITTER FLUSH
    // The frame in progress is still read and freed, but none of its words are written.
    // It is counted here only if none of its words reached the transmitter, because the
    // transmitter counts every frame start that it took.
    if (flush) begin
      next.credit = '0;
      if (!current.dropping && (current.in_frame || next.in_frame) && !current.taken && !output_taken)
        frame_drop = 1'b1;
    end
    next.dropping = flush || (current.dropping && (next.in_frame || !pipe_empty));
  end

endmodule
