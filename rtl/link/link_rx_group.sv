// Four front-end link receivers, the acquisition control and the link buffers.
module link_rx_group
  import link_pkg::*;
#(
  parameter int WAIT_LIMIT = 1000,
  parameter int FLUSH      = 32,
  parameter int ALIGN_WAIT = 60
) (
  // CLOCKS AND RESETS
  // Each domain reset comes as its request and the raw chain ends of its synchronizer,
  // and every part below takes it from a reset tap of its own.
  input  logic              ingest_clk,
  input  logic              ingest_rst_request,
  input  logic [2:0]        ingest_rst_chains,
  input  logic              ingest_power_rst_request,  // power-up only, clears the held calibration
  input  logic [2:0]        ingest_power_rst_chains,
  input  logic              sram_clk,
  input  logic              sram_rst_request,
  input  logic [2:0]        sram_rst_chains,
  input  logic [3:0]        link_clk,
  input  logic [3:0]        link_rst,             // asynchronous, one per link_clk domain

  // FRONT-END PINS
  input  logic [3:0][4:0]   link_lane,            // lanes 0 to 3 data, 4 framing
  output logic [3:0]        fe_sclk,

  // CONFIGURATION (ingest_clk)
  input  logic              acq_enable,
  input  logic              acq_start,            // pulse
  input  logic              acq_stop,             // pulse
  input  logic [3:0]        link_mask,            // 1 for every link that takes part in frames
  input  logic [19:0]       frame_length,         // sample periods
  input  logic [1:0]        frame_class,
  input  logic              status_clear,         // pulse
  input  logic              high_water_clear,     // pulse
  input  logic [3:0]        lb_scrub_step,        // pulses

  // STATUS (ingest_clk)
  output logic              sample_running,
  output logic [2:0]        acq_state,
  output logic              frame_open,
  output logic [3:0]        link_locked,
  output logic [3:0]        link_aligned,
  output logic [3:0][2:0]   link_arrival,
  output logic [3:0][3:0]   link_spacing,
  output logic [3:0][7:0]   link_deskew,
  output logic [3:0][3:0]   link_deskew_fault,
  output logic [3:0][15:0]  lock_lost_count,
  output logic [3:0][15:0]  framing_error_count,
  output logic              cal_valid,
  output logic [1:0]        read_phase,
  output logic              window_high,
  output logic [3:0]        boundary,
  output logic [3:0]        cal_links,
  output logic              flag_spread,
  output logic              flag_recal,
  output logic              flag_relock,
  output logic              flag_cut,
  output logic [15:0]       cut_count,
  output logic [3:0][9:0]   lb_high_water,
  output logic [3:0]        lb_scrub_single,
  output logic [3:0]        lb_scrub_double,
  output logic [3:0][8:0]   lb_scrub_addr,
  output logic [3:0]        lb_scrub_wrap,
  output logic              ingest_mismatch,      // pulse

  // LINK BUFFERS AND FRAME EVENTS (sram_clk)
  output logic [3:0]        lb_valid,
  input  logic [3:0]        lb_ready,
  output logic [3:0][71:0]  lb_code,
  output logic [3:0]        lb_double,
  output logic [3:0]        lb_read_single,
  output logic [3:0]        lb_read_double,
  output logic [3:0][8:0]   lb_read_addr,
  output logic              ev_valid,
  input  logic              ev_ready,
  output logic [31:0]       ev_data,
  output logic              ev_open,              // low while the event queue flushes
  output logic              sram_mismatch         // pulse
);

  // ACQUISITION CONTROL
  logic             sample_clock;
  logic [1:0]       next_slot;
  logic [3:0]       relock_edge;
  logic [3:0][71:0] code;
  logic [3:0]       word_locked;
  logic [3:0]       word_data;
  logic [3:0]       buffer_valid;
  logic [3:0][71:0] buffer_code;
  logic [3:0]       buffer_ready;
  logic [3:0]       buffer_room;
  logic             event_valid;
  logic [31:0]      event_data;
  logic             event_ready;
  logic             acq_mismatch;
  logic             control_rst, control_power_rst;

  reset_tap control_reset (.clk(ingest_clk), .rst_request(ingest_rst_request), .chains(ingest_rst_chains),
                           .rst(control_rst));
  reset_tap control_power_reset (.clk(ingest_clk), .rst_request(ingest_power_rst_request),
                                 .chains(ingest_power_rst_chains), .rst(control_power_rst));

  acq_ctrl #(.WAIT_LIMIT(WAIT_LIMIT), .FLUSH(FLUSH), .ALIGN_WAIT(ALIGN_WAIT)) control (
    .clk(ingest_clk), .rst(control_rst), .power_rst(control_power_rst),
    .acq_enable, .acq_start, .acq_stop, .link_mask, .frame_length, .frame_class, .status_clear,
    .sample_clock, .next_slot, .sample_running, .cal_valid, .read_phase, .window_high,
    .aligned(link_aligned), .arrival(link_arrival), .relock_edge, .code, .word_locked, .word_data,
    .buffer_valid, .buffer_code, .buffer_ready, .buffer_room, .event_valid, .event_data,
    .event_ready, .acq_state, .frame_open, .boundary, .cal_links, .flag_spread, .flag_recal,
    .flag_relock, .flag_cut, .cut_count, .mismatch(acq_mismatch)
  );

  assign fe_sclk = {4{sample_clock}};

  // LINKS
  logic [3:0] link_mismatch;

  for (genvar link = 0; link < 4; link++) begin : receiver
    logic rx_rst;

    reset_tap ingest_reset (.clk(ingest_clk), .rst_request(ingest_rst_request), .chains(ingest_rst_chains),
                            .rst(rx_rst));

    link_rx rx (
      .link_clk(link_clk[link]), .link_rst(link_rst[link]), .lane(link_lane[link]),
      .ingest_clk, .ingest_rst(rx_rst), .next_slot, .sample_running, .cal_valid, .read_phase,
      .window_high, .status_clear,
      .code(code[link]), .word_locked(word_locked[link]), .word_data(word_data[link]),
      .locked(link_locked[link]), .aligned(link_aligned[link]), .arrival(link_arrival[link]),
      .spacing(link_spacing[link]), .deskew(link_deskew[link]),
      .deskew_fault(link_deskew_fault[link]), .lock_lost_count(lock_lost_count[link]),
      .framing_error_count(framing_error_count[link]), .relock_edge(relock_edge[link]),
      .mismatch(link_mismatch[link])
    );
  end

  // LINK BUFFERS
  logic [3:0] buffer_wmismatch;
  logic [3:0] buffer_rmismatch;

  for (genvar link = 0; link < 4; link++) begin : buffer
    logic [9:0] level;
    logic       write_rst, read_rst;

    reset_tap write_reset (.clk(ingest_clk), .rst_request(ingest_rst_request), .chains(ingest_rst_chains),
                           .rst(write_rst));
    reset_tap read_reset (.clk(sram_clk), .rst_request(sram_rst_request), .chains(sram_rst_chains),
                          .rst(read_rst));

    /* verilator lint_off PINCONNECTEMPTY */
    ecc_fifo_dc #(.DEPTH(512)) fifo (
      .wclk(ingest_clk), .wrst(write_rst), .in_valid(buffer_valid[link]),
      .in_ready(buffer_ready[link]), .in_code(buffer_code[link]), .level,
      .high_water(lb_high_water[link]), .high_water_clear, .scrub_step(lb_scrub_step[link]),
      .err_single(lb_scrub_single[link]), .err_double(lb_scrub_double[link]),
      .err_addr(lb_scrub_addr[link]), .scrub_wrap(lb_scrub_wrap[link]),
      .wmismatch(buffer_wmismatch[link]),
      .rclk(sram_clk), .rrst(read_rst), .out_valid(lb_valid[link]), .out_ready(lb_ready[link]),
      .out_code(lb_code[link]), .out_single(), .out_double(lb_double[link]),
      .rd_err_single(lb_read_single[link]), .rd_err_double(lb_read_double[link]),
      .rd_err_addr(lb_read_addr[link]), .rmismatch(buffer_rmismatch[link])
    );
    /* verilator lint_on PINCONNECTEMPTY */
    assign buffer_room[link] = buffer_ready[link] && (level < 10'd511);
  end

  // FRAME EVENTS
  logic event_wmismatch;
  logic event_rmismatch;
  logic events_write_rst, events_read_rst;

  reset_tap events_write_reset (.clk(ingest_clk), .rst_request(ingest_rst_request), .chains(ingest_rst_chains),
                                .rst(events_write_rst));
  reset_tap events_read_reset (.clk(sram_clk), .rst_request(sram_rst_request), .chains(sram_rst_chains),
                               .rst(events_read_rst));

  tmr_cdc_fifo #(.W(32), .DEPTH(8)) events (
    .wclk(ingest_clk), .wrst(events_write_rst), .in_valid(event_valid), .in_ready(event_ready),
    .in_data(event_data), .wmismatch(event_wmismatch),
    .rclk(sram_clk), .rrst(events_read_rst), .out_valid(ev_valid), .out_ready(ev_ready),
    .out_data(ev_data), .out_open(ev_open), .rmismatch(event_rmismatch)
  );

  // MONITOR
  assign ingest_mismatch = acq_mismatch || (|link_mismatch) || (|buffer_wmismatch) || event_wmismatch;
  assign sram_mismatch   = (|buffer_rmismatch) || event_rmismatch;

endmodule
