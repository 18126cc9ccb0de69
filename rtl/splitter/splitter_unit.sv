// Frame writer, chunk reader and splitter with the queues and handshakes between their domains.
module splitter_unit
  import splitter_pkg::*;
(
  // CLOCKS AND RESETS
  // Each domain reset comes as its request and the raw chain ends of its synchronizer,
  // and the writer, the reader and the scheduler take it from reset taps of their own.
  input  logic                        sram_clk,
  input  logic                        sram_rst_request,
  input  logic [2:0]                  sram_rst_chains,
  input  logic                        sram_power_rst_request,   // power-up only, for the frame numbers
  input  logic [2:0]                  sram_power_rst_chains,
  input  logic                        core_clk,
  input  logic                        core_rst_request,
  input  logic [2:0]                  core_rst_chains,
  input  logic                        core_power_rst_request,   // power-up only, for the frame numbers
  input  logic [2:0]                  core_power_rst_chains,

  // LINK BUFFERS AND FRAME EVENTS (sram_clk)
  input  logic [LINKS-1:0]            lb_valid,
  output logic [LINKS-1:0]            lb_ready,
  input  logic [LINKS-1:0][71:0]      lb_code,
  input  logic                        ev_valid,
  output logic                        ev_ready,
  input  logic [31:0]                 ev_data,
  input  logic                        ev_open,     // the event queue is not flushing

  // SRAM CONTROLLERS (sram_clk), CHANNEL A IN ENTRY 0
  output logic [1:0]                  req_valid,
  input  logic [1:0]                  req_ready,
  output logic [1:0]                  req_write,
  output logic [1:0][19:0]            req_addr,
  output logic [1:0][71:0]            req_code,
  input  logic [1:0]                  rsp_valid,
  input  logic [1:0][71:0]            rsp_code,
  input  logic [1:0]                  rsp_double,
  input  logic [1:0]                  fill_busy,

  // CHUNK BUFFER WRITE PORTS (sram_clk)
  output logic [ENGINES-1:0]          cb_we,
  output logic [9:0]                  cb_addr,
  output logic [71:0]                 cb_code,

  // ENGINE STARTS (core_clk)
  output logic [ENGINES-1:0]          start_valid,
  input  logic [ENGINES-1:0]          start_ready,
  output logic                        start_buf,
  output logic [1:0]                  start_slot,
  output logic [31:0]                 start_hdr,
  input  logic [ENGINES-1:0]          buf_free,
  input  logic [ENGINES-1:0]          buf_free_id,

  // STITCHER (core_clk)
  output logic                        oq_valid,
  input  logic                        oq_ready,
  output logic [71:0]                 oq_data,
  input  logic                        free_valid,
  input  logic [4:0]                  free_slot,

  // MONITOR (sram_clk)
  output logic                        frame_drop_core_reset,
  output logic                        writer_mismatch,

  // MONITOR (core_clk)
  output logic                        frame_accepted,
  output logic                        frame_drop_slot,
  input  logic                        splitter_scrub_step,
  output logic                        splitter_err_single,
  output logic                        splitter_err_double,
  output logic [8:0]                  splitter_err_addr,
  output logic                        frame_drop_sram_reset,
  output logic                        frame_drop_core_held,
  output logic                        splitter_mismatch
);

  // RESET TAPS
  logic writer_rst, writer_power_rst, reader_rst, scheduler_rst, scheduler_power_rst;

  reset_tap writer_reset (.clk(sram_clk), .rst_request(sram_rst_request), .chains(sram_rst_chains),
                          .rst(writer_rst));
  reset_tap writer_power_reset (.clk(sram_clk), .rst_request(sram_power_rst_request),
                                .chains(sram_power_rst_chains), .rst(writer_power_rst));
  reset_tap reader_reset (.clk(sram_clk), .rst_request(sram_rst_request), .chains(sram_rst_chains),
                          .rst(reader_rst));
  reset_tap scheduler_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                             .rst(scheduler_rst));
  reset_tap scheduler_power_reset (.clk(core_clk), .rst_request(core_power_rst_request),
                                   .chains(core_power_rst_chains), .rst(scheduler_power_rst));

  // MESSAGE QUEUE, SRAM TO CORE
  logic                 message_push, message_room, message_valid, message_pop;
  logic [MESSAGE_W-1:0] message_in, message_out;
  logic                 message_wmismatch, message_rmismatch;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_cdc_fifo #(.W(MESSAGE_W), .DEPTH(4)) message_queue (
    .wclk(sram_clk), .wrst(writer_rst), .in_valid(message_push), .in_ready(message_room),
    .in_data(message_in), .wmismatch(message_wmismatch),
    .rclk(core_clk), .rrst(scheduler_rst), .out_valid(message_valid), .out_ready(message_pop),
    .out_data(message_out), .out_open(), .rmismatch(message_rmismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // COMMAND QUEUE, CORE TO SRAM
  logic                 command_push, command_room, command_valid, command_pop;
  logic [COMMAND_W-1:0] command_in, command_out;
  logic                 command_wmismatch, command_rmismatch;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_cdc_fifo #(.W(COMMAND_W), .DEPTH(4)) command_queue (
    .wclk(core_clk), .wrst(scheduler_rst), .in_valid(command_push), .in_ready(command_room),
    .in_data(command_in), .wmismatch(command_wmismatch),
    .rclk(sram_clk), .rrst(reader_rst), .out_valid(command_valid), .out_ready(command_pop),
    .out_data(command_out), .out_open(), .rmismatch(command_rmismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // HANDSHAKES
  // Each side's flags cross as raw register copies, one synchronizer per copy.
  logic [2:0][1:0] sram_flags, core_flags;
  logic            sram_up, sram_ack, core_up, core_ack;

  tmr_sync #(.W(2)) sram_to_core (.clk(core_clk), .d(sram_flags), .q({sram_up, sram_ack}));
  tmr_sync #(.W(2)) core_to_sram (.clk(sram_clk), .d(core_flags), .q({core_up, core_ack}));

  // SRAM DOMAIN
  logic [1:0]  read_lease;
  logic        read_channel, read_valid, read_ready;
  logic [19:0] read_address;
  logic [1:0]  writer_writing;
  logic        connected;
  logic        answer_valid, answer_deny, ready_request, ready_ecc, ready_grant;
  logic [1:0]  answer_slot;
  logic        frame_mismatch, reader_mismatch;

  frame_writer writer (
    .sram_clk, .sram_rst(writer_rst), .sram_power_rst(writer_power_rst),
    .lb_valid, .lb_ready, .lb_code, .ev_valid, .ev_ready, .ev_data, .ev_open,
    .req_valid, .req_ready, .req_write, .req_addr, .req_code, .fill_busy,
    .read_lease, .read_channel, .read_valid, .read_address, .read_ready, .writer_writing,
    .connected, .answer_valid, .answer_deny, .answer_slot, .ready_request, .ready_ecc, .ready_grant,
    .message_valid(message_push), .message_ready(message_room), .message_data(message_in),
    .core_up, .core_ack, .handshake(sram_flags),
    .frame_drop_core_reset, .mismatch(frame_mismatch)
  );

  chunk_reader reader (
    .sram_clk, .sram_rst(reader_rst),
    .queue_valid(command_valid), .queue_ready(command_pop), .queue_data(command_out),
    .connected, .writer_writing, .read_lease, .read_channel, .read_valid, .read_address,
    .read_ready, .answer_valid, .answer_deny, .answer_slot, .ready_request, .ready_ecc,
    .ready_grant, .rsp_valid, .rsp_code, .rsp_double,
    .cb_we, .cb_addr, .cb_code, .mismatch(reader_mismatch)
  );

  // CORE DOMAIN
  logic core_mismatch;

  splitter scheduler (
    .core_clk, .core_rst(scheduler_rst), .core_power_rst(scheduler_power_rst),
    .queue_valid(message_valid), .queue_ready(message_pop), .queue_data(message_out),
    .command_valid(command_push), .command_ready(command_room), .command_data(command_in),
    .sram_up, .sram_ack, .handshake(core_flags),
    .start_valid, .start_ready, .start_buf, .start_slot, .start_hdr, .buf_free, .buf_free_id,
    .oq_valid, .oq_ready, .oq_data, .free_valid, .free_slot,
    .scrub_step(splitter_scrub_step), .err_single(splitter_err_single),
    .err_double(splitter_err_double), .err_addr(splitter_err_addr),
    .frame_accepted, .frame_drop_slot, .frame_drop_sram_reset, .frame_drop_core_held,
    .mismatch(core_mismatch)
  );

  // MONITOR
  always_ff @(posedge sram_clk or posedge writer_rst)
    if (writer_rst) writer_mismatch <= 1'b0;
    else            writer_mismatch <= frame_mismatch || reader_mismatch || message_wmismatch
                                    || command_rmismatch;

  always_ff @(posedge core_clk or posedge scheduler_rst)
    if (scheduler_rst) splitter_mismatch <= 1'b0;
    else               splitter_mismatch <= core_mismatch || message_rmismatch || command_wmismatch;

endmodule
