// Fabric logic of the output link transmitter, without the I/O and clock primitives.
module tx_core
  import tx_pkg::*;
(
  // CORE CLOCK DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_request,  // asynchronous request of the core_clk reset
  input  logic [2:0]  core_rst_chains,   // raw chain ends of its synchronizer
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [71:0] tx_code,
  output logic        tx_flush,          // the FIFO write side is closed for a joint flush
  input  logic        training,          // host training bit
  input  logic        high_water_clear,
  input  logic        scrub_step,
  output logic        scrub_wrap,
  output logic        scrub_single,
  output logic        scrub_double,
  output logic [9:0]  scrub_addr,
  output logic [10:0] fifo_level,
  output logic [10:0] high_water,
  output logic [23:0] data_packets,
  output logic [23:0] idle_packets,
  output logic [23:0] training_packets,
  output logic [15:0] single_errors,
  output logic [15:0] double_errors,
  output logic        read_double,       // pulse, a FIFO read found a double error
  output logic        frame_sent,        // pulse, a frame's first packet reached the link
  output logic        frame_dropped,     // pulse, a flush discarded a frame start
  output logic        training_active,
  output logic        link_ready,        // mass memory ready, synchronized
  output logic        gearing_ready,
  output logic        mismatch,          // pulse, some voter of the unit disagreed

  // TX CLOCK DOMAIN
  input  logic        tx_rst_in,         // asynchronous reset request of the tx_clk domain
  input  logic        tx_clk,
  output logic        eclk_stop,
  output logic        gearing_reset,
  output logic [39:0] link_word,

  // PIN
  input  logic        mm_ready           // asynchronous
);

  // CORE_CLK RESETS
  logic core_rst, fifo_write_rst;

  reset_tap packet_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                          .rst(core_rst));
  reset_tap fifo_write_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                              .rst(fifo_write_rst));

  // GEARING AND TX_CLK RESETS
  logic       gearing_mismatch;
  logic       tx_request;
  logic [2:0] tx_chains;
  logic       tx_rst, fifo_read_rst;

  tx_gearing gearing (
    .core_clk, .tx_rst_in, .eclk_stop, .gearing_reset, .ready(gearing_ready),
    .mismatch(gearing_mismatch)
  );

  assign tx_request = tx_rst_in || !gearing_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync tx_reset (.clk(tx_clk), .rst_in(tx_request), .rst_out(), .chains(tx_chains));
  /* verilator lint_on PINCONNECTEMPTY */

  reset_tap framer_reset (.clk(tx_clk), .rst_request(tx_request), .chains(tx_chains), .rst(tx_rst));
  reset_tap fifo_read_reset (.clk(tx_clk), .rst_request(tx_request), .chains(tx_chains), .rst(fifo_read_rst));

  // FIFO
  logic        push;
  logic        fifo_valid, fifo_ready, fifo_double;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] fifo_code;   // corrected codeword, the check bits are not sent
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_single, read_double_tx;
  logic        fifo_wmismatch, fifo_rmismatch;

  /* verilator lint_off PINCONNECTEMPTY */
  ecc_fifo_dc #(.DEPTH(1024)) fifo (
    .wclk(core_clk), .wrst(fifo_write_rst), .in_valid(tx_valid), .in_ready(tx_ready), .in_code(tx_code),
    .level(fifo_level), .high_water, .high_water_clear, .scrub_step,
    .err_single(scrub_single), .err_double(scrub_double), .err_addr(scrub_addr), .scrub_wrap,
    .wmismatch(fifo_wmismatch),
    .rclk(tx_clk), .rrst(fifo_read_rst), .out_valid(fifo_valid), .out_ready(fifo_ready), .out_code(fifo_code),
    .out_single(), .out_double(fifo_double),
    .rd_err_single(read_single), .rd_err_double(read_double_tx), .rd_err_addr(),
    .rmismatch(fifo_rmismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign push = tx_valid && tx_ready;

  // FLUSH TRACKING
  // A reset on either side flushes the FIFO, and the write side stays closed until
  // both sides reopen together. The flag is set by a reset of this domain or of the
  // read side, and is cleared when the write side opens again after having closed.
  // It marks the flush for the stitcher and the framer.
  localparam logic [1:0] FLUSH_IDLE    = 2'b00;
  localparam logic [1:0] FLUSH_ARMED   = 2'b01;
  localparam logic [1:0] FLUSH_CLOSED  = 2'b11;

  // The read side is in reset from the request until the gearing is ready and a few
  // tx_clk cycles more, and the gearing state is already in this domain.
  logic tx_rst_core;

  assign tx_rst_core = !gearing_ready;

  // WRITE SIDE
  // Whole packets written, as a Gray count that tx_clk reads. It is never reset,
  // because a jump would be sampled across the crossing. A flush makes the read
  // side take its value instead.
  logic [2:0][3:0] packets_d, packets_q, packets_raw;
  logic [2:0][3:0] frames_d, frames_q, frames_raw;
  logic [2:0][1:0] flush_d, flush_q, flush_raw;
  logic [2:0][6:0] position_d, position_q;
  logic [3:0]      write_mismatch;
  logic            frame_sync;

  tmr_reg_tap #(.W(4)) written_packets (
    .clk(core_clk), .rst(1'b0), .d(packets_d), .q(packets_q), .stored(packets_raw),
    .mismatch(write_mismatch[0])
  );

  // Frame starts written, counted from the frame sync at a packet boundary. Never
  // reset, for the same reason as the packet count.
  tmr_reg_tap #(.W(4)) written_frames (
    .clk(core_clk), .rst(1'b0), .d(frames_d), .q(frames_q), .stored(frames_raw),
    .mismatch(write_mismatch[3])
  );

  assign frame_sync = tx_code[63:32] == FRAME_SYNC;

  tmr_reg_tap #(.W(2), .RESET_VALUE(FLUSH_CLOSED)) flush_state (
    .clk(core_clk), .rst(core_rst), .d(flush_d), .q(flush_q), .stored(flush_raw),
    .mismatch(write_mismatch[1])
  );
  tmr_reg #(.W(7)) write_position (
    .clk(core_clk), .rst(core_rst), .d(position_d), .q(position_q), .mismatch(write_mismatch[2])
  );

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_write
    logic last;

    assign last = push && position_q[copy] == 7'(PACKET_STREAM_WORDS - 1);
    assign packets_d[copy] = binary_to_gray(gray_to_binary(packets_q[copy]) + 4'(last));
    assign frames_d[copy]  = binary_to_gray(gray_to_binary(frames_q[copy])
                                            + 4'(push && frame_sync && position_q[copy] == '0));

    always_comb begin
      case (flush_q[copy])
        FLUSH_IDLE:   flush_d[copy] = tx_rst_core ? FLUSH_ARMED : FLUSH_IDLE;
        FLUSH_ARMED:  flush_d[copy] = tx_ready ? FLUSH_ARMED : FLUSH_CLOSED;
        FLUSH_CLOSED: flush_d[copy] = (tx_ready && !tx_rst_core) ? FLUSH_IDLE : FLUSH_CLOSED;
        default:      flush_d[copy] = FLUSH_CLOSED;
      endcase

      position_d[copy] = position_q[copy];
      if (flush_q[copy][0] || last) position_d[copy] = '0;
      else if (push)                position_d[copy] = position_q[copy] + 7'd1;
    end
  end

  assign tx_flush = flush_q[0][0];

  // CROSSING TO TX_CLK
  logic [2:0][9:0] to_tx;
  logic [9:0]      from_core;
  logic            training_tx_sync;
  logic            ready_tx_sync;
  logic [2:0][3:0] written;
  logic [2:0]      flushing;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]      closed;      // copy 0's view feeds the frame accounting
  logic [2:0][3:0] frames;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]      training_tx;
  logic [2:0]      ready_tx;

  for (genvar copy = 0; copy < 3; copy++) begin : bundle
    assign to_tx[copy] = {frames_raw[copy], flush_raw[copy], packets_raw[copy]};
  end

  tmr_sync #(.W(10)) write_to_tx (.clk(tx_clk), .d(to_tx), .q(from_core));
  tx_input_sync training_to_tx (.clk(tx_clk), .d(training), .q(training_tx_sync));
  tx_input_sync ready_to_tx (.clk(tx_clk), .d(mm_ready), .q(ready_tx_sync));
  tx_input_sync ready_to_core (.clk(core_clk), .d(mm_ready), .q(link_ready));

  // The synchronized inputs are registered once more in three copies before the
  // framer uses them, because the synchronizers sit apart from the framer.
  logic [2:0][11:0] inputs_q;
  logic             inputs_mismatch;

  tmr_reg #(.W(12)) tx_inputs (
    .clk(tx_clk), .rst(1'b0), .d({3{training_tx_sync, ready_tx_sync, from_core}}), .q(inputs_q),
    .mismatch(inputs_mismatch)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : inputs_view
    assign {training_tx[copy], ready_tx[copy], frames[copy], closed[copy], flushing[copy], written[copy]}
             = inputs_q[copy];
  end

  // FRAMER
  logic [2:0][4:0] events;
  logic [2:0]      training_raw;
  logic            framer_mismatch;

  tx_framer framer (
    .tx_clk, .rst(tx_rst), .training(training_tx), .ready(ready_tx), .written, .flushing,
    .closed(closed[0]), .frames(frames[0]),
    .fifo_valid, .fifo_ready, .fifo_data(fifo_code[63:0]), .fifo_double,
    .link_word, .events, .training_raw, .mismatch(framer_mismatch)
  );

  // STATUS
  logic tx_mismatch_seen, status_mismatch;

  tx_status status (
    .tx_clk, .tx_rst, .events, .training_raw, .read_single, .read_double(read_double_tx),
    .tx_mismatch(framer_mismatch || fifo_rmismatch || inputs_mismatch),
    .core_clk, .core_rst, .scrub_single, .scrub_double,
    .data_packets, .idle_packets, .training_packets, .single_errors, .double_errors,
    .training_active, .read_double_seen(read_double), .frame_sent, .frame_dropped, .tx_mismatch_seen,
    .mismatch(status_mismatch)
  );

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) mismatch <= 1'b0;
    else          mismatch <= fifo_wmismatch || |write_mismatch || gearing_mismatch
                              || status_mismatch || tx_mismatch_seen;

endmodule
