// Schedule, control state and arithmetic shared by the engine's modules.
package engine_pkg;

  // SCHEDULE
  // A stage works on sample j of the coded pass in cycle j plus its offset,
  // counted from the start of the pass. Block events are counted from the
  // block's first sample. The read port answers four cycles after re.
  localparam int READ_LATENCY  = 4;
  localparam int AT_LANE       = READ_LATENCY + 1;   // lane mux and predictor
  localparam int AT_MAP        = AT_LANE + 1;        // quotient and value registers load
  localparam int AT_ACCUMULATE = AT_MAP + 1;         // quotient sums
  localparam int AT_SCAN       = AT_ACCUMULATE + 16; // first scan step, from the block's first sample
  localparam int AT_SELECT     = AT_SCAN + 18;       // winner of the block, from its first sample
  localparam int AT_FIELD      = AT_SELECT + 1;      // field of the value
  localparam int AT_FILL       = AT_FIELD + 1;       // fill pointer
  localparam int AT_MERGE      = AT_FILL + 3;        // word merge after two shift stages
  localparam int AT_FIX        = AT_MERGE + 3;       // first CRC correction step
  localparam int FIX_STEPS     = 14;
  localparam int CODED_LAST    = AT_FIX + FIX_STEPS - 1;
  localparam int DELAY_STAGES  = AT_FIELD - AT_MAP - 1;
  localparam int RAW_LAST      = READ_LATENCY + 1;   // cycles after the last raw read

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // CONTROL STATE
  typedef enum logic [1:0] {
    PHASE_IDLE = 2'd0,
    PHASE_CODE = 2'd1,
    PHASE_RAW  = 2'd2,
    PHASE_DONE = 2'd3
  } phase_t;

  typedef struct packed {
    phase_t      phase;
    logic        done;          // phase is PHASE_DONE, for done_valid and buf_free
    logic        running;       // out of reset, starts may be taken
    logic        pending;       // start taken, waiting for the coder
    logic        ready;         // running and nothing pending, for start_ready
    logic [1:0]  settle;        // cycles the start has waited, up to 3
    logic        pending_buffer;
    logic [1:0]  pending_slot;
    logic [14:0] pending_header; // template bits [30:16]
    logic        buffer;
    logic [1:0]  slot;
    logic [14:0] header;
    logic        raw;
    logic        ecc;           // double error on this chunk's reads
    logic [12:0] tick;
    logic        ended;         // the read side has passed its last word
    logic [5:0]  tail;          // cycles since then
    logic        select_event;  // events decoded a cycle ahead
    logic        option_event;
    logic        fill_event;
    logic        flush_event;
    logic        last_event;
    logic [16:0] budget;        // 64m minus the coded length so far, signed
    logic [3:0]  option;        // option of the block in the field stage
    logic [5:0]  fill;          // bits in the packer's open word
    logic [2:0]  word_done;     // fill stage to merge stage
    logic        out_write;
    logic        slot_write;
    logic [8:0]  slot_address;
    logic [1:0]  in_use;        // chunk buffers taken or being read, for the scrub
  } control_t;

  localparam control_t CONTROL_RESET = '0;  // PHASE_IDLE, nothing pending

  // Strobes for the unprotected data path, decoded from the voted state.
  typedef struct packed {
    logic        read_enable;
    logic [9:0]  read_address;
    logic        raw_pass;
    logic        crc_clear;
    logic        merge_word;
    logic        flush;
    logic [1:0]  lane;
    logic        verbatim;        // value stage holds x[0] .. x[3]
    logic        past_end;        // value stage is past the chunk's last sample
    logic        snapshot;        // accumulate stage holds a block's 16th position
    logic        short_block;     // the snapshot holds the chunk's short last block
    logic [3:0]  scan_step;
    logic        field_verbatim;
    logic        field_append;    // the next block's identifier follows the value
    logic        merge_first;
    logic        crc_fix_byte;
    logic        crc_fix_bit;
  } strobe_t;

  // STAGE POSITION
  // A stage that runs offset cycles behind the read side works on sample
  // tick - offset. Once tick has passed the chunk's last sample, tail counts
  // the cycles after it, so every end test is a compare with a constant.
  function automatic logic stage_active(input logic [12:0] tick, input logic ended, input logic [5:0] tail,
                                        input int offset);
    return int'(tick) >= offset && (!ended || int'(tail) < offset);
  endfunction

  // The stage's sample is the one after the chunk's last.
  function automatic logic stage_end(input logic ended, input logic [5:0] tail, input int offset);
    return ended && int'(tail) == offset;
  endfunction

  function automatic logic [3:0] stage_position(input logic [12:0] tick, input int offset);
    return 4'(int'(tick) - offset);
  endfunction

  function automatic logic block_first(input logic [12:0] tick, input logic ended, input logic [5:0] tail,
                                       input int offset);
    return stage_active(tick, ended, tail, offset) && stage_position(tick, offset) == 4'd4;
  endfunction

  // CRC
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] state;
    state = crc;
    for (int position = 63; position >= 0; position--)
      state = {state[30:0], 1'b0} ^ ((state[31] ^ word[position]) ? CRC_POLY : 32'd0);
    return state;
  endfunction

  // One shift of the register run backwards, the inverse of a shift with a zero bit.
  function automatic logic [31:0] crc_unshift(input logic [31:0] crc, input int count);
    logic [31:0] state;
    state = crc;
    for (int step = 0; step < count; step++)
      state = {state[0], 31'((state ^ (state[0] ? CRC_POLY : 32'd0)) >> 1)};
    return state;
  endfunction

  // Rows of the same maps as GF(2) matrices, so that each output bit is one
  // balanced XOR of its inputs.
  function automatic logic [63:0] crc_data_row(input logic [4:0] row);
    logic [63:0] mask;
    for (int column = 0; column < 64; column++) begin
      logic [31:0] image;
      image = crc_word(32'd0, 64'd1 << column);
      mask[column] = image[row];
    end
    return mask;
  endfunction

  function automatic logic [31:0] crc_state_row(input logic [4:0] row, input int count);
    logic [31:0] mask;
    for (int column = 0; column < 32; column++) begin
      logic [31:0] image;
      image = (count == 0) ? crc_word(32'd1 << column, 64'd0) : crc_unshift(32'd1 << column, count);
      mask[column] = image[row];
    end
    return mask;
  endfunction

endpackage
