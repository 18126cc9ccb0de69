// Fill, traffic and scrub sharing the one SRAM command a cycle.
module sram_issue #(
  parameter int TAG_W          = 4,
  parameter int FILL_WORDS     = 1 << 20
) (
  input  logic                  sram_clk,
  input  logic                  rst,
  input  logic                  scrub_step,       // one word for the walker

  // REQUEST PORT
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_write,
  input  logic [19:0]           req_addr,
  input  logic [71:0]           req_code,
  input  logic [TAG_W-1:0]      req_tag,

  // COMMAND REGISTER
  output logic [2:0]            cmd_select,       // each copy's voted view
  output logic [2:0]            cmd_write,
  output logic [2:0]            cmd_traffic_read,
  output logic [2:0]            cmd_scrub_read,
  output logic [2:0][TAG_W-1:0] cmd_tag,
  output logic [19:0]           cmd_addr,
  output logic [71:0]           write_code,       // one cycle after the command

  // SCRUB READ RESULT
  input  logic [2:0]            result_valid,     // each copy's view
  input  logic                  result_single,
  input  logic                  result_double,
  input  logic [71:0]           result_code,

  // STATUS
  output logic                  fill_busy,
  output logic [2:0]            scrub_single,     // per copy, result kept and reported
  output logic [2:0]            scrub_double,
  output logic                  scrub_wrap,
  output logic                  mismatch
);

  localparam int PATIENCE = 32;                  // cycles a scrub command waits for an idle slot
  localparam int WAIT_W   = $clog2(PATIENCE) + 1;   // the top bit is set after PATIENCE cycles
  localparam int CMD_W    = 4 + TAG_W + 20;
  localparam int ENTRY_W  = 2 + TAG_W + 20;         // {code slot, write, tag, address}
  localparam int SKID_W   = 5 + 2 * ENTRY_W;

  // One-hot walker phases
  localparam int IDLE       = 0;
  localparam int WANT_READ  = 1;
  localparam int READING    = 2;
  localparam int WANT_WRITE = 3;

  localparam logic [19:0]        FILL_NEXT_LAST = 20'(FILL_WORDS - 2);

  // PROTECTED STATE
  logic [2:0][SKID_W-1:0]  skid_d, skid_q;               // {ready, slots busy, second valid, head valid, second, head}
  logic [2:0][22:0]        fill_d, fill_q;               // {busy, last word, carry, address}
  logic [2:0][13:0]        scrub_d, scrub_q;             // {phase, step, pending, cancel, hit high, hit low, force, advanced, open, taken, low full}
  logic [2:0][19:0]        address_d, address_q;         // scrub walker
  logic [2:0][WAIT_W-1:0]  waited_d, waited_q;
  logic [2:0]              last_write_d, last_write_q;
  logic [2:0][CMD_W-1:0]   command_d, command_q;         // {select, write, traffic, scrub, tag, address}
  logic [6:0]              state_mismatch;

  sram_tmr_reg #(.W(23), .RESET_VALUE({1'b1, 22'd0})) fill (
    .clk(sram_clk), .rst, .d(fill_d), .q(fill_q), .mismatch(state_mismatch[0])
  );
  sram_tmr_reg #(.W(14), .RESET_VALUE(14'b0001_0000000000)) scrub (
    .clk(sram_clk), .rst, .d(scrub_d), .q(scrub_q), .mismatch(state_mismatch[1])
  );
  sram_tmr_reg #(.W(20))      address    (.clk(sram_clk), .rst, .d(address_d),    .q(address_q),    .mismatch(state_mismatch[2]));
  sram_tmr_reg #(.W(WAIT_W))  waited     (.clk(sram_clk), .rst, .d(waited_d),     .q(waited_q),     .mismatch(state_mismatch[3]));
  sram_tmr_reg #(.W(1))       last_write (.clk(sram_clk), .rst, .d(last_write_d), .q(last_write_q), .mismatch(state_mismatch[4]));
  sram_tmr_reg #(.W(CMD_W))   command    (.clk(sram_clk), .rst, .d(command_d),    .q(command_q),    .mismatch(state_mismatch[5]));
  sram_tmr_reg #(.W(SKID_W))  skid       (.clk(sram_clk), .rst, .d(skid_d),       .q(skid_q),       .mismatch(state_mismatch[6]));

  // NEXT STATE PER COPY
  logic [2:0]       take_single, take_double, advance;
  logic [2:0][1:0]  slot_busy;                                // data path only
  logic [2:0]       head_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       taken_view, advanced_view, at_last_view;   // only copy 0 drives outputs
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]       cmd_traffic, cmd_scrub;

  for (genvar copy = 0; copy < 3; copy++) begin : issue_copy
    logic        busy, fill_last, fill_carry;
    logic [19:0] fill_address;
    logic [3:0]  phase;
    logic        step, pending, cancel, hit_high, hit_low, hit, force_slot, advanced, open, taken;
    logic        low_full;
    logic        issued, wanting, accept, claim_write, grant_read, grant_write, result, write_back;
    logic        next_busy;

    logic               port_ready, second_valid, head_valid, push, free_slot;
    logic [1:0]         busy_slots;
    logic [ENTRY_W-1:0] second, head, arriving;
    logic               head_write;
    logic [TAG_W-1:0]   head_tag;
    logic [19:0]        head_address;

    assign {busy, fill_last, fill_carry, fill_address}                        = fill_q[copy];
    assign {phase, step, pending, cancel, hit_high, hit_low, force_slot, advanced, open, taken,
            low_full} = scrub_q[copy];
    assign hit = hit_high && hit_low;
    assign {port_ready, busy_slots, second_valid, head_valid, second, head} = skid_q[copy];
    assign {head_slot[copy], head_write, head_tag, head_address} = head;
    assign arriving = {free_slot, req_write, req_tag, req_addr};
    assign taken_view[copy]    = taken;
    assign advanced_view[copy] = advanced;
    assign at_last_view[copy]  = (address_q[copy] == '1);

    // Arbitration
    // Traffic issues from the head of the skid, never from the port, so nothing that
    // arrives in a cycle reaches the command register or the hit compare in that cycle.
    // A read never follows a write in the next cycle, because the SRAM would start
    // driving its data while the write data still leave the pads. The walker stays
    // idle during the fill, so its grants need not look at the fill. A grant only loads
    // the command register. The walker sees its command there one cycle later and
    // moves on, so its own state never waits on the handshake.
    assign issued      = command_q[copy][CMD_W-4];
    assign wanting     = phase[WANT_READ] || phase[WANT_WRITE];
    assign push        = req_valid && port_ready;
    assign accept      = head_valid && open && (head_write || !last_write_q[copy]);
    assign claim_write = phase[WANT_WRITE] && !issued && !hit;
    assign grant_read  = phase[WANT_READ] && !issued && !last_write_q[copy] && (!head_valid || force_slot);
    assign grant_write = claim_write && !accept;

    // The hit compare is built from kept pairs of address bits, which holds it to three
    // LUT levels after the voters. Left to itself, the mapper chained the pairs.
    (* keep *) logic [9:0] pair_equal;

    for (genvar pair = 0; pair < 10; pair++) begin : compare
      assign pair_equal[pair] = head_address[2*pair +: 2] == address_q[copy][2*pair +: 2];
    end

    // Scrub bookkeeping
    // A traffic write to the walker's word is registered as a hit, in two halves of the
    // address compare, and acted on one cycle after it was issued. The order against the
    // scrub's own commands is kept, and the walker's word changes only on the way to
    // IDLE, where hits are ignored. The result is counted whatever follows it. A read
    // and a traffic write never share a cycle here, so no result is ever dropped.
    assign result      = result_valid[copy] && phase[READING];
    assign write_back  = result && result_single && !cancel && !hit;
    assign take_single[copy] = result && result_single;
    assign take_double[copy] = result && result_double;
    assign advance[copy] = (result && !write_back) || (phase[WANT_WRITE] && (hit || issued));

    // Fill
    // The last word and the carry into the upper half of the address are flagged one
    // cycle ahead, so the fill counter is two 10-bit counters and the end of the fill
    // and the opening of the port need no address compare.
    always_comb begin
      fill_d[copy] = fill_q[copy];
      if (busy)
        fill_d[copy] = {!fill_last, fill_address == FILL_NEXT_LAST, fill_address[9:0] == 10'h3FE,
                        fill_carry ? fill_address[19:10] + 10'd1 : fill_address[19:10],
                        fill_address[9:0] + 10'd1};
    end

    // Skid
    // The port is ready while an entry is free at the edge, so req_ready is a register
    // output. The fields of an entry load whenever it is free or moves on, taken or
    // not, and only the valid flags wait on the handshake. The codewords stay in two
    // fixed slots, and each entry names its own. A slot is loaded on every edge while
    // it is not busy, so its enable comes straight from a register.
    assign slot_busy[copy] = busy_slots;
    assign free_slot       = busy_slots[0];

    always_comb begin
      logic       next_head_valid, next_second_valid, head_load;
      logic [1:0] next_busy_slots;

      head_load         = !head_valid || accept;
      next_head_valid   = (head_valid && (!accept || second_valid)) || push;
      next_second_valid = head_valid && !accept && (second_valid || push);
      for (int slot = 0; slot < 2; slot++)
        next_busy_slots[slot] = (busy_slots[slot] && !(accept && head_slot[copy] == 1'(slot)))
                             || (push && free_slot == 1'(slot));
      skid_d[copy] = {
        !next_busy && !(next_head_valid && next_second_valid),
        next_busy_slots,
        next_second_valid,
        next_head_valid,
        second_valid ? second : arriving,
        head_load ? (second_valid ? second : arriving) : head
      };
    end

    // Scrub walker
    always_comb begin
      logic [3:0] next_phase;
      logic       start, next_force;

      // A traffic write to the word after its read leaves newer data than the
      // corrected word, so the write-back is cancelled, whether the write comes before
      // the result or while the write-back waits for a slot.
      start = phase[IDLE] && (step || pending);
      next_phase[IDLE]       = (phase[IDLE] && !start) || advance[copy];
      next_phase[WANT_READ]  = start || (phase[WANT_READ] && !issued);
      next_phase[READING]    = (phase[WANT_READ] && issued) || (phase[READING] && !result);
      next_phase[WANT_WRITE] = write_back || (phase[WANT_WRITE] && !hit && !issued);

      // Traffic is refused once the walker has waited PATIENCE cycles in one phase. A
      // forced grant is certain, so the flag drops with it. The walker's word moves on
      // one cycle after it finished, while it is idle.
      next_force = wanting && !issued && (waited_q[copy][WAIT_W-1] || force_slot)
                && !(force_slot && (phase[WANT_WRITE] || !last_write_q[copy]));
      next_busy  = busy && !fill_last;

      scrub_d[copy] = {
        next_phase,
        scrub_step && !busy,
        (pending || step) && !start,
        phase[READING] && (cancel || hit),
        head_valid && open && head_write && &pair_equal[9:5],
        &pair_equal[4:0],
        next_force,
        advance[copy],
        !next_busy && !next_force,
        write_back,
        address_q[copy][9:0] == 10'h3FF
      };

      // The walker's word is stable for many cycles before it moves, so the carry into
      // its upper half can come from the registered compare.
      address_d[copy][9:0]   = advanced ? address_q[copy][9:0] + 10'd1 : address_q[copy][9:0];
      address_d[copy][19:10] = (advanced && low_full) ? address_q[copy][19:10] + 10'd1
                                                      : address_q[copy][19:10];
      waited_d[copy]  = (!wanting || issued) ? '0
                      : waited_q[copy][WAIT_W-1] ? waited_q[copy] : waited_q[copy] + 1'b1;
    end

    // Command
    // The skid is always empty during the fill, so the head is the last choice of
    // every command bit and folds into its final LUT.
    always_comb begin
      logic write;
      logic [19:0] command_address;

      write           = accept ? head_write : (busy || claim_write);
      command_address = accept ? head_address : busy ? fill_address : address_q[copy];

      // A write-back claim selects the slot whether or not traffic takes it
      command_d[copy]    = {accept || busy || grant_read || claim_write, write,
                            accept, grant_read || grant_write, head_tag, command_address};
      last_write_d[copy] = write;
    end

    assign {cmd_select[copy], cmd_write[copy], cmd_traffic[copy], cmd_scrub[copy],
            cmd_tag[copy]} = command_q[copy][CMD_W-1:20];
    assign cmd_traffic_read[copy] = cmd_traffic[copy] && !cmd_write[copy];
    assign cmd_scrub_read[copy]   = cmd_scrub[copy] && !cmd_write[copy];
  end

  assign req_ready    = skid_q[0][SKID_W-1];
  assign cmd_addr     = command_q[0][19:0];
  assign fill_busy    = fill_q[0][22];
  assign scrub_single = take_single;
  assign scrub_double = take_double;
  assign scrub_wrap   = advanced_view[0] && at_last_view[0];
  assign mismatch     = |state_mismatch;

  // DATA
  // Codewords are data path, protected by the code. The head's code and the decoder
  // output are taken every cycle, and the source is chosen one cycle later from
  // protected state, which keeps the 72-bit enables off the handshake and the result.
  // A write-back is never issued before the cycle in which the word is loaded, so the
  // command that carries it finds it in place.
  logic [1:0][71:0] slot_code;
  logic [2:0]       slot_view;   // {busy slots, head slot}, for the data path only
  logic [71:0] request_code;
  logic [71:0] result_hold;
  logic [71:0] writeback_code;
  logic [1:0]  source;     // {traffic, scrub} of the command, for the data path only

  // The source gets its own vote of the three views, so that its 72 loads do not sit
  // on a net that the control logic also uses.
  tmr_vote #(.W(2)) source_vote (
    .a({cmd_traffic[0], cmd_scrub[0]}), .b({cmd_traffic[1], cmd_scrub[1]}),
    .c({cmd_traffic[2], cmd_scrub[2]}), .y(source)
  );

  // The code slots get their own vote too, which keeps their 144 enables and the
  // request select off the control nets.
  tmr_vote #(.W(3)) slot_vote (
    .a({slot_busy[0], head_slot[0]}), .b({slot_busy[1], head_slot[1]}),
    .c({slot_busy[2], head_slot[2]}), .y(slot_view)
  );

  always_ff @(posedge sram_clk) begin
    if (!slot_view[1]) slot_code[0] <= req_code;
    if (!slot_view[2]) slot_code[1] <= req_code;
    request_code <= slot_code[slot_view[0]];
    result_hold  <= result_code;
    if (taken_view[0]) writeback_code <= result_hold;
  end

  always_ff @(posedge sram_clk)
    if (source[1])      write_code <= request_code;
    else if (source[0]) write_code <= writeback_code;
    else                write_code <= '0;

endmodule
