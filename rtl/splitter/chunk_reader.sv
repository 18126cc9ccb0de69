// Chunk reader: one burst of SRAM reads per command into an engine's chunk buffer.
module chunk_reader
  import splitter_pkg::*;
(
  input  logic                        sram_clk,
  input  logic                        sram_rst,

  // COMMANDS FROM THE SPLITTER
  input  logic                        queue_valid,
  output logic                        queue_ready,
  input  logic [COMMAND_W-1:0]        queue_data,

  // WRITER SIDE
  input  logic                        connected,
  input  logic [1:0]                  writer_writing,
  output logic [1:0]                  read_lease,        // channel lent to the reader, one bit each
  output logic                        read_channel,
  output logic                        read_valid,
  output logic [19:0]                 read_address,
  input  logic                        read_ready,
  output logic                        answer_valid,
  output logic                        answer_deny,
  output logic [1:0]                  answer_slot,
  output logic                        ready_request,
  output logic                        ready_ecc,
  input  logic                        ready_grant,

  // SRAM RESPONSES
  input  logic [1:0]                  rsp_valid,
  input  logic [1:0][71:0]            rsp_code,
  input  logic [1:0]                  rsp_double,

  // CHUNK BUFFERS
  output logic [ENGINES-1:0]          cb_we,
  output logic [9:0]                  cb_addr,
  output logic [71:0]                 cb_code,

  output logic                        mismatch
);

  // STATE
  // One next-state cone from one vote of the three copies, as in the writer.
  reader_t [2:0] state_stored;
  reader_t       view, state_next;
  logic          issue;
  logic [COMMAND_W-1:0] command;
  logic [2:0]    state_mismatch;

  chunk_reader_next next_state (
    .current(view), .connected, .queue_valid, .command,
    .writer_writing, .port_ready(read_ready), .response_valid(rsp_valid),
    .response_double(rsp_double), .ready_grant,
    .next(state_next), .read_valid(issue)
  );

  tmr_state_reg #(.W($bits(reader_t)), .RESET_VALUE(READER_RESET)) control_state (
    .clk(sram_clk), .rst(sram_rst), .d(state_next), .q(state_stored), .mismatch(state_mismatch[0])
  );

  tmr_vote #(.W($bits(reader_t))) state_vote (
    .a(state_stored[0]), .b(state_stored[1]), .c(state_stored[2]), .y(view)
  );

  // COMMAND HEAD
  // The landing register takes the queue's output every cycle, so it is a delay line with
  // no hold. The head loads from it in the cycle after a pop and holds until the command
  // is taken. Neither sees the queue's read multiplexer in the same cycle as a decode.
  logic [2:0][COMMAND_W-1:0] landing_stored, head_stored;
  logic [COMMAND_W-1:0]      landed, head_next;

  tmr_state_reg #(.W(COMMAND_W)) command_landing (
    .clk(sram_clk), .rst(sram_rst), .d(queue_data), .q(landing_stored), .mismatch(state_mismatch[1])
  );

  tmr_vote #(.W(COMMAND_W)) landing_vote (
    .a(landing_stored[0]), .b(landing_stored[1]), .c(landing_stored[2]), .y(landed)
  );

  assign head_next = view.landing ? landed : command;

  tmr_state_reg #(.W(COMMAND_W)) command_head (
    .clk(sram_clk), .rst(sram_rst), .d(head_next), .q(head_stored), .mismatch(state_mismatch[2])
  );

  tmr_vote #(.W(COMMAND_W)) head_vote (
    .a(head_stored[0]), .b(head_stored[1]), .c(head_stored[2]), .y(command)
  );

  assign queue_ready = view.head_open;
  assign mismatch    = |state_mismatch;

  // PORTS
  assign read_lease     = view.lease;
  assign read_channel   = view.slot[1];
  assign read_valid     = issue && !sram_rst;
  assign read_address   = {view.slot[0], view.chunk, view.issued[8:0]};
  assign answer_valid   = view.answer && !sram_rst;
  assign answer_deny    = view.answer_deny;
  assign answer_slot    = view.answer_slot;
  assign ready_request  = view.reporting && connected && !sram_rst;
  assign ready_ecc      = view.ecc;

  // CHUNK BUFFER WRITE
  always_ff @(posedge sram_clk)
    cb_code <= rsp_code[view.slot[1]];

  assign cb_we   = sram_rst ? '0 : view.write_enable;
  assign cb_addr = view.write_address;

endmodule
