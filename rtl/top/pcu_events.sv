// Monitor events that the units report as counts or in another clock, turned into register bus inputs.
module pcu_events (
  // INGEST DOMAIN
  input  logic             ingest_clk,
  input  logic             ingest_rst,
  input  logic [3:0][15:0] lock_lost_count,
  input  logic [3:0][15:0] framing_error_count,
  input  logic             link_status_clear,        // pulse, as the counts take it
  output logic [3:0]       link_lock_lost,           // pulses
  output logic [3:0]       link_framing_error,

  // CORE DOMAIN
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             frame_accepted_core,
  input  logic             frame_drop_slot_core,
  input  logic             frame_drop_sram_reset_core,
  input  logic             frame_drop_core_held,
  input  logic             frame_drop_stitcher,
  input  logic             frame_drop_flush,
  output logic             frame_drop_tx,            // pulse, one a cycle
  input  logic [15:0]      tx_single_errors,
  input  logic [15:0]      tx_double_errors,
  output logic [1:0]       tx_err_single,            // errors counted this cycle, held at 3
  output logic [1:0]       tx_err_double,

  // SRAM DOMAIN
  input  logic             sram_clk,
  input  logic             sram_power_rst,
  input  logic             frame_drop_core_writer,
  output logic             frame_accepted,           // pulses
  output logic             frame_drop_slot,
  output logic             frame_drop_sram_reset,
  output logic             frame_drop_core_reset     // pulse, one a cycle
);

  // LINK COUNTERS
  // A count that moves to a nonzero value is one event. A clear moves it to zero, or
  // to one when an event falls in its cycle, so a count of one after a clear is an
  // event even if the count was one before.
  logic [3:0][15:0] lock_lost_last, framing_error_last;
  logic             cleared;

  always_ff @(posedge ingest_clk or posedge ingest_rst)
    if (ingest_rst) begin
      lock_lost_last     <= '0;
      framing_error_last <= '0;
      cleared            <= 1'b0;
      link_lock_lost     <= '0;
      link_framing_error <= '0;
    end else begin
      lock_lost_last     <= lock_lost_count;
      framing_error_last <= framing_error_count;
      cleared            <= link_status_clear;
      for (int link = 0; link < 4; link++) begin
        link_lock_lost[link]     <= (cleared || lock_lost_count[link] != lock_lost_last[link])
                                    && lock_lost_count[link] != '0;
        link_framing_error[link] <= (cleared || framing_error_count[link] != framing_error_last[link])
                                    && framing_error_count[link] != '0;
      end
    end

  // FRAMES LOST TO A TRANSMITTER FLUSH
  // The stitcher counts the frame it was sending and the transmitter the frame starts
  // that the flush discarded. Both can pulse in one cycle, and the register bus takes
  // one event a cycle, so a coincident pulse waits here.
  logic [2:0] drop_waiting, drop_total;

  assign drop_total = drop_waiting + 3'(frame_drop_stitcher) + 3'(frame_drop_flush);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      drop_waiting  <= '0;
      frame_drop_tx <= 1'b0;
    end else begin
      drop_waiting  <= (drop_total == 3'd0) ? 3'd0 : drop_total - 3'd1;
      frame_drop_tx <= drop_total != 3'd0;
    end

  // TRANSMITTER ERRORS
  // The transmitter counts singles and doubles of its FIFO reads and scrub together,
  // and both counts restart with core_rst, as these registers do.
  logic [15:0] single_last, double_last, single_step, double_step;

  assign single_step = tx_single_errors - single_last;
  assign double_step = tx_double_errors - double_last;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      single_last   <= '0;
      double_last   <= '0;
      tx_err_single <= '0;
      tx_err_double <= '0;
    end else begin
      single_last   <= tx_single_errors;
      double_last   <= tx_double_errors;
      tx_err_single <= (single_step > 16'd3) ? 2'd3 : single_step[1:0];
      tx_err_double <= (double_step > 16'd3) ? 2'd3 : double_step[1:0];
    end

  // FRAME EVENTS
  // The splitter counts these in core_clk and the register bus takes them with the
  // SRAM domain's events. sram_clk is the faster clock, so each crossing carries at
  // most one event a cycle.
  logic [3:0][1:0] frame_count;

  /* verilator lint_off PINCONNECTEMPTY */
  pulse_cross #(.N(4), .W(2), .TMR(1'b0)) frame_cross (
    .src_clk(core_clk),
    .src_pulse({3{frame_drop_core_held, frame_drop_sram_reset_core, frame_drop_slot_core, frame_accepted_core}}),
    .src_mismatch(), .dst_clk(sram_clk), .dst_count(frame_count), .dst_mismatch()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign frame_accepted        = frame_count[0] != 2'd0;
  assign frame_drop_slot       = frame_count[1] != 2'd0;
  assign frame_drop_sram_reset = frame_count[2] != 2'd0;

  // FRAMES LOST TO A CORE RESET
  // The writer counts the frame in its hands and the splitter the frames it held, and
  // both can arrive in one sram_clk cycle, so a coincident event waits here. The count
  // is cleared only at power-up, because an SRAM reset can follow a core reset before
  // the splitter has counted its frames out.
  logic [2:0] core_drop_waiting, core_drop_total;

  assign core_drop_total = core_drop_waiting + 3'(frame_count[3]) + 3'(frame_drop_core_writer);

  always_ff @(posedge sram_clk or posedge sram_power_rst)
    if (sram_power_rst) begin
      core_drop_waiting     <= '0;
      frame_drop_core_reset <= 1'b0;
    end else begin
      core_drop_waiting     <= (core_drop_total == 3'd0) ? 3'd0 : core_drop_total - 3'd1;
      frame_drop_core_reset <= core_drop_total != 3'd0;
    end

endmodule
