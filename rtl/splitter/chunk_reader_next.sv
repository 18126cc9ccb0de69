// Next state of the chunk reader.
module chunk_reader_next
  import splitter_pkg::*;
(
  input  reader_t                current,
  input  logic                   connected,        // the writer's handshakes, used a cycle late
  input  logic                   queue_valid,
  input  logic [COMMAND_W-1:0]   command,          // head of the command queue
  input  logic [1:0]             writer_writing,
  input  logic                   port_ready,       // request accepted on the lent channel
  input  logic [1:0]             response_valid,
  input  logic [1:0]             response_double,
  input  logic                   ready_grant,

  output reader_t                next,
  output logic                   read_valid
);

  // DECISION NETS
  // Kept, so that the phase logic starts from them instead of folding them in again.
  (* keep *) logic start;
  (* keep *) logic take;
  (* keep *) logic last_out;

  always_comb begin
    logic is_answer, channel, response, pop, drained, linked;

    next        = current;
    next.linked = connected;
    linked      = current.linked;

    is_answer = command[25];
    channel   = command[24];

    // COMMAND HEAD
    // A command leaves the queue into a landing register and reaches the head a cycle
    // later. The queue is offered a pop only while both are empty, which is slow but
    // keeps the decode of the head off the queue's read multiplexer and pointers.
    pop            = current.head_open && queue_valid;
    next.landing   = pop;
    next.head_open = !pop && !current.landing && !current.head_valid;

    // RESPONSES
    // Each response is written to the chunk buffer one cycle later from registers.
    // After an abort the responses are still counted but not written.
    response          = response_valid[current.slot[1]] && !current.idle;
    next.write_enable = '0;
    if (response) begin
      next.received      = current.received + 10'd1;
      next.ecc           = current.ecc || response_double[current.slot[1]];
      next.write_address = {current.buffer, current.received[8:0]};
      next.write_enable  = current.target;
    end

    // SLOT ANSWERS AND START
    // Answers and the commands of a dropped epoch are taken in any phase, and an answer
    // reaches the writer from registers. A chunk read waits while the writer holds its
    // channel for the whole frame, and a read taken off the head lets a slot answer behind
    // it through at once.
    start = current.idle && current.head_valid && linked && !is_answer
         && !(channel ? writer_writing[1] : writer_writing[0]);
    take  = (current.head_valid && (!linked || is_answer)) || start;

    next.answer = current.head_valid && linked && is_answer;
    if (current.head_valid && is_answer) begin
      next.answer_deny = command[24];
      next.answer_slot = command[23:22];
    end
    next.head_valid = current.landing || (current.head_valid && !take);

    // The chunk read in hand follows the head while idle, so only the phase waits for
    // the start decision.
    if (current.idle) begin
      next.slot        = command[24:23];
      next.chunk       = command[22:13];
      next.target      = 6'b000001 << command[3:1];
      next.buffer      = command[0];
      next.issued      = '0;
      next.received    = '0;
      next.left        = command[12:4] - 9'd1;
      next.final_read  = command[12:4] == 9'd0;
      next.second_last = command[12:4] == 9'd1;
      next.ecc         = 1'b0;
      next.aborted     = 1'b0;
    end

    // ISSUE
    // The last read is known a read ahead, from a count of the reads still to come.
    read_valid = current.issuing && linked;
    last_out   = read_valid && port_ready && current.final_read;
    if (read_valid && port_ready) begin
      next.issued      = current.issued + 10'd1;
      next.left        = current.left - 9'd1;
      next.final_read  = current.second_last;
      next.second_last = current.left == 9'd1;
    end
    if ((current.issuing || current.draining) && !linked) begin
      next.aborted = 1'b1;
      next.target  = '0;
    end

    // PHASE
    // Every response is in once the counts meet, found a cycle late, since no read is
    // issued while draining.
    next.drained   = current.draining && current.received == current.issued;
    drained        = current.draining && current.drained;
    next.idle      = (current.idle && !start) || (drained && (current.aborted || !linked))
                  || (current.reporting && (!linked || ready_grant));
    next.issuing   = start || (current.issuing && linked && !last_out);
    next.draining  = (current.issuing && (!linked || last_out)) || (current.draining && !drained);
    next.reporting = (drained && !current.aborted && linked) || (current.reporting && linked && !ready_grant);

    // The lease is set with the first read and dropped a cycle after the last, so the
    // drop waits for no compare.
    next.lease = start ? (channel ? 2'b10 : 2'b01) : (current.issuing ? current.lease : 2'b00);
  end

endmodule
