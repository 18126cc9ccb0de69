// Types, constants and CRC matrices of the stitcher.
package stitcher_pkg;

  import reorder_pkg::READ_LATENCY;

  // ORDER QUEUE
  localparam logic [1:0] ENTRY_FRAME_START = 2'd0;
  localparam logic [1:0] ENTRY_CHUNK       = 2'd1;
  localparam logic [1:0] ENTRY_MISSING     = 2'd2;
  localparam logic [1:0] ENTRY_FRAME_END   = 2'd3;

  localparam logic [31:0] FRAME_SYNC = 32'h1ACFFC1D;

  // SIZES
  localparam int ENGINES      = reorder_pkg::ENGINES;
  localparam int SLOTS        = reorder_pkg::SLOTS;
  localparam int MAX_PAYLOAD  = 64 * reorder_pkg::SLOT_WORDS;
  localparam int PACKET_WORDS = 80;
  localparam int OUTPUT_DEPTH = 16;
  localparam int CREDIT_LIMIT = OUTPUT_DEPTH + 1;           // FIFO and output register
  localparam int TABLE_LATENCY = 4;                           // ecc_ram_1c
  localparam int TABLE_STAGE  = READ_LATENCY - TABLE_LATENCY;  // piece stage that reads the table
  localparam int FETCH_WAIT   = TABLE_LATENCY + 1;
  localparam int FREE_WAIT    = READ_LATENCY + 1;
  localparam int FETCH_WAIT_W = $clog2(FETCH_WAIT + 1);
  localparam int FREE_WAIT_W  = $clog2(FREE_WAIT + 1);

  // CAPTURE ENCODER
  // Row r < 7 selects the data bits of check bit r, and row 7 those of the parity bit,
  // which are the data bits whose position has an even number of ones. Each bit of the
  // codeword is then one XOR of data bits, and the parity bit is not built on the check bits.
  function automatic logic [63:0] record_code_row(input int row);
    logic [63:0] mask;
    logic [6:0]  position;
    for (int index = 0; index < 64; index++) begin
      position    = secded_pkg::secded_position(index);
      mask[index] = (row < 7) ? position[row] : !(^position);
    end
    return mask;
  endfunction

  // ORDER QUEUE STAGE
  // Bit 69 is in no entry and is not kept.
  typedef logic [70:0] order_entry_t;

  typedef struct packed {
    logic         head_valid;
    logic         skid_valid;
    order_entry_t head;
    order_entry_t skid;
  } order_stage_t;

  // PIECES
  typedef enum logic [1:0] {
    SOURCE_AUX,       // 32 bits from the sequencer, zero for pads
    SOURCE_SLOT,      // payload word from the reorder buffer
    SOURCE_TABLE,     // chunk header from the completion table
    SOURCE_CRC        // frame CRC
  } source_t;

  typedef enum logic [2:0] {
    CRC_HOLD,
    CRC_FIRST,        // crc = A^32 x, first frame header piece
    CRC_HEADER,       // crc = A^32 (crc ^ x)
    CRC_ADD,          // crc = crc ^ payload CRC
    CRC_STEP256,
    CRC_STEP32,
    CRC_STEP4,
    CRC_STEP1
  } crc_op_t;

  // Protected piece bits, carried down the pipeline in three copies
  typedef struct packed {
    logic valid;
    logic emit;        // the piece completes an output word
    logic table_read;
  } piece_flags_t;

  function automatic piece_flags_t issued(input logic emit, input logic table_read);
    return {1'b1, emit, table_read};
  endfunction

  typedef struct packed {
    source_t     source;
    logic        trailer;    // OR the frame's error flags into the piece
    logic [5:0]  fill;       // bits already in the output word
    logic [5:0]  tail;       // valid bits of a last payload word, 0 for 64
    crc_op_t     crc_op;
    logic [4:0]  slot;
    logic [8:0]  address;
    logic [31:0] aux;
  } piece_data_t;

  // SEQUENCER
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_FRAME,         // four frame header pieces
    JOB_PAYLOAD,
    JOB_TRAILER_CRC,
    JOB_PAD
  } job_t;

  typedef struct packed {
    job_t        job;
    logic [1:0]  part;
    logic [5:0]  fill;
    logic [15:0] payload_left;
    logic        payload_more;  // payload_left > 64
    logic [15:0] crc_left;
    logic        crc_done;      // crc_left == 0
    logic [6:0]  packet_word;
    logic [4:0]  credit;
    logic        space;        // credit below the limit, one cycle late
    logic [4:0]  slot;
    logic [8:0]  address;
    logic [4:0]  free_slot;
    logic [FREE_WAIT_W-1:0] free_wait;
    logic        free_idle;     // free_wait == 0
    logic        free_now;      // free_wait == 1
    logic        next_valid;
    logic [4:0]  next_slot;
    logic [15:0] next_length;
    logic        next_more;     // next_length > 64
    logic        next_empty;    // next_length == 0
    logic [FETCH_WAIT_W-1:0] fetch_wait;
    logic        in_frame;
    logic        taken;         // a word of the open frame has left for the transmitter
    logic        dropping;
  } sequencer_t;

  function automatic sequencer_t sequencer_reset();
    sequencer_t value;
    value           = '0;
    value.crc_done  = 1'b1;
    value.free_idle = 1'b1;
    return value;
  endfunction

  localparam sequencer_t SEQUENCER_RESET = sequencer_reset();

  // COMPLETIONS
  typedef struct packed {
    logic [ENGINES-1:0]      captured;
    logic [ENGINES-1:0][1:0] captured_slot;
    logic [SLOTS-1:0]        completed;
  } completion_t;

  // OUTPUT FIFO
  typedef struct packed {
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic       out_valid;
  } output_t;

  // OUTPUT FIFO SCRUB
  typedef struct packed {
    logic [3:0] address;       // word the walker checks next
    logic       pending;       // a step waits for its read
    logic       check;         // the word read last cycle is checked
    logic       repair;        // the corrected word waits for a free write cycle
    logic       disturbed;     // the word was written since its read, or never before it
    logic [4:0] written;       // words 0 to written - 1 hold codewords since the reset
  } fifo_scrub_t;

  // FRAME FLAGS
  typedef struct packed {
    logic slot_ecc;
    logic gap;
    logic ecc;
  } flags_t;

  // CRC MATRICES
  // Bits [32r+31:32r] of a matrix hold the input bits that are XORed into output bit r.
  typedef logic [32*32-1:0] crc_matrix_t;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  function automatic logic [31:0] crc_shift_zeros(input logic [31:0] value, input int count);
    for (int step = 0; step < count; step++)
      value = {value[30:0], 1'b0} ^ (value[31] ? CRC_POLY : 32'h0);
    return value;
  endfunction

  function automatic crc_matrix_t crc_power(input int count);
    crc_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int col = 0; col < 32; col++) begin
      column = crc_shift_zeros(32'(1) << col, count);
      for (int row = 0; row < 32; row++) matrix[32 * row + col] = column[row];
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc_apply(input crc_matrix_t matrix, input logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) result[row] = ^(matrix[32 * row +: 32] & value);
    return result;
  endfunction

endpackage
