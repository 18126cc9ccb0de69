// Next state of one copy of the engine's triplicated control.
module engine_control
  import engine_pkg::*;
(
  input  control_t    current,         // this copy's voted view
  input  logic        start_valid,
  input  logic        start_buffer,
  input  logic [1:0]  start_slot,
  input  logic [31:0] start_header,
  input  logic        read_valid,
  input  logic        read_double,
  input  logic [3:0]  winner_option,
  input  logic [9:0]  winner_cost,
  input  logic [5:0]  field_length,
  output control_t    next
);

  logic        coding;
  logic        raw_pass;
  logic [12:0] last_tick;
  logic        start_ready;
  logic [6:0]  fill_sum;
  logic        flush;
  logic        reading;
  logic        take;
  logic        starting;
  (* keep *) logic       waiting;
  (* keep *) logic [1:0] held_use;
  logic        unused_header;

  // The read side's last tick is 4m - 1 when coding and m - 1 in the raw pass,
  // both taken straight from the periods field (m - 1).
  assign coding        = current.phase == PHASE_CODE;
  assign raw_pass      = current.phase == PHASE_RAW;
  assign last_tick     = coding ? {2'b00, current.header[8:0], 2'b11} : {4'b0000, current.header[8:0]};
  assign start_ready   = current.ready;
  assign fill_sum      = {1'b0, current.fill} + {1'b0, field_length};
  assign flush         = current.flush_event && current.fill != 6'd0;
  assign unused_header = ^{start_header[31], start_header[15:0]};

  always_comb begin
    next = current;
    next.running    = 1'b1;
    next.word_done  = {current.word_done[1:0], 1'b0};
    next.out_write  = 1'b0;
    next.slot_write = current.out_write;
    if (current.slot_write) next.slot_address = current.slot_address + 9'd1;

    // START INTAKE
    // A chunk starts only after its start has waited three cycles, so that the
    // scrub hold on its buffer has crossed into sram_clk before the first read.
    // The waiting start's fields follow the offer while none waits, so start_valid reaches
    // only the pending, ready and in-use flags.
    next.settle = current.pending ? current.settle + 2'(current.settle != 2'd3) : 2'd0;
    if (start_ready) begin
      next.pending_buffer = start_buffer;
      next.pending_slot   = start_slot;
      next.pending_header = start_header[30:16];
    end
    if (start_valid && start_ready) next.pending = 1'b1;

    // POSITION AND EVENTS
    // Events are decoded from the position for the following cycle, so the
    // compares do not sit in front of the adders that use them.
    next.tick         = current.tick + 13'd1;
    next.ended        = current.ended || current.tick == last_tick;
    next.tail         = current.ended ? current.tail + 6'd1 : 6'd0;
    next.select_event = coding && block_first(current.tick, current.ended, current.tail, AT_SELECT - 1);
    next.option_event = coding && block_first(current.tick, current.ended, current.tail, AT_FIELD - 2);
    next.fill_event   = coding && stage_active(current.tick, current.ended, current.tail, AT_FILL - 1);
    next.flush_event  = coding && stage_end(current.ended, current.tail, AT_MERGE - 1);
    next.last_event   = coding ? stage_end(current.ended, current.tail, CODED_LAST - 1)
                               : raw_pass && stage_end(current.ended, current.tail, RAW_LAST - 1);
    if (read_valid && read_double) next.ecc = 1'b1;

    // PASSES
    case (current.phase)
      PHASE_CODE: begin
        if (current.select_event) next.budget = current.budget - 17'd4 - 17'(winner_cost);
        if (current.option_event) next.option = winner_option;
        if (current.fill_event) begin
          next.fill         = fill_sum[5:0];
          next.word_done[0] = fill_sum[6];
        end
        next.out_write = current.word_done[2] || flush;

        // The abort drops every coded word still in flight, because the raw
        // pass rewrites the slot from address zero.
        if (current.budget[16]) begin
          next.phase        = PHASE_RAW;
          next.raw          = 1'b1;
          next.tick         = '0;
          next.ended        = 1'b0;
          next.tail         = '0;
          next.select_event = 1'b0;
          next.option_event = 1'b0;
          next.fill_event   = 1'b0;
          next.flush_event  = 1'b0;
          next.last_event   = 1'b0;
          next.word_done    = '0;
          next.out_write    = 1'b0;
          next.slot_write   = 1'b0;
          next.slot_address = '0;
        end else if (current.last_event) begin
          next.phase = PHASE_DONE;
        end
      end

      PHASE_RAW: begin
        next.out_write = stage_active(current.tick, current.ended, current.tail, READ_LATENCY);
        if (current.last_event) next.phase = PHASE_DONE;
      end

      default: begin
        next.phase = PHASE_IDLE;
        next.tick  = '0;
        next.ended = 1'b0;
        next.tail  = '0;
        next.ecc   = 1'b0;
      end
    endcase

    // CHUNK START
    starting = (current.phase == PHASE_IDLE || current.phase == PHASE_DONE) && current.settle == 2'd3;
    if (starting) begin
      next.phase        = PHASE_CODE;
      next.pending      = 1'b0;
      next.settle       = 2'd0;
      next.buffer       = current.pending_buffer;
      next.slot         = current.pending_slot;
      next.header       = current.pending_header;
      next.raw          = 1'b0;
      next.ecc          = 1'b0;
      next.budget       = {2'b00, current.pending_header[8:0], 6'd0};
      next.option       = '0;
      next.fill         = '0;
      next.word_done    = '0;
      next.out_write    = 1'b0;
      next.slot_write   = 1'b0;
      next.slot_address = '0;
    end

    // BUFFERS IN USE AND PORT FLAGS
    // Kept from the next state, so start_ready, done_valid and buf_free leave through a
    // voter only. The terms without the start handshake are kept as nets, so start_valid
    // meets one LUT in front of these registers.
    take             = start_valid && start_ready;
    waiting          = current.pending && !starting;
    reading          = next.phase == PHASE_CODE || next.phase == PHASE_RAW;
    held_use[0]      = (waiting && !current.pending_buffer) || (reading && !next.buffer);
    held_use[1]      = (waiting && current.pending_buffer) || (reading && next.buffer);
    next.in_use[0]   = (take && !start_buffer) || held_use[0];
    next.in_use[1]   = (take && start_buffer) || held_use[1];
    next.ready       = !take && !waiting;
    next.done        = next.phase == PHASE_DONE;
  end

endmodule
