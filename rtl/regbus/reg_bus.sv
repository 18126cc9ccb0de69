// Register bus behind the SPI host port, with counters, error log, scrub pacing and interrupt.
module reg_bus
  import regbus_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic               core_clk,
  input  logic               core_rst,               // domain reset, soft reset included
  input  logic               core_hard_rst,          // power-up and PLL lock only
  input  logic               ingest_clk,
  input  logic               ingest_rst,
  input  logic               sram_clk,
  input  logic               sram_rst,

  // HOST PORT
  input  logic               spi_sck,                // asynchronous
  input  logic               spi_cs_n,
  input  logic               spi_mosi,
  output logic               spi_miso,
  output logic               irq_pull,               // 1 pulls irq_n low, 0 leaves the pad open

  // SOFT RESET REQUESTS
  output logic               soft_rst_core,
  output logic               soft_rst_ingest,
  output logic               soft_rst_sram,
  output logic               soft_rst_tx,
  output logic [3:0]         soft_rst_link,

  // LINK RECEIVER GROUP (ingest_clk)
  output logic               link_config_valid,
  output logic               acq_enable,
  output logic               acq_start,
  output logic               acq_stop,
  output logic [3:0]         link_mask,
  output logic [19:0]        frame_length,
  output logic [1:0]         frame_class,
  output logic               link_status_clear,
  output logic               link_high_water_clear,
  output logic [3:0]         lb_scrub_step,
  input  logic [7:0][31:0]   link_status,
  input  logic               link_flag_latency,
  input  logic               link_flag_spread,
  input  logic               link_flag_deskew,
  input  logic [3:0]         link_lock_lost,
  input  logic [3:0]         link_framing_error,
  input  logic [3:0]         lb_scrub_single,
  input  logic [3:0]         lb_scrub_double,
  input  logic [3:0][8:0]    lb_scrub_addr,
  input  logic               link_ingest_mismatch,

  // LINK BUFFER READ SIDE (sram_clk)
  input  logic [3:0]         lb_read_single,
  input  logic [3:0]         lb_read_double,
  input  logic [3:0][8:0]    lb_read_addr,
  input  logic               link_sram_mismatch,

  // SRAM CONTROLLERS (sram_clk, channel A in bit 0)
  output logic [1:0]         sram_scrub_step,
  input  logic [1:0]         sram_err_single,
  input  logic [1:0]         sram_err_double,
  input  logic [1:0]         sram_err_scrub,
  input  logic [1:0][19:0]   sram_err_addr,
  input  logic [1:0]         sram_mismatch,

  // FRAME WRITER AND CHUNK READER (sram_clk)
  input  logic [3:0][31:0]   sram_status,
  output logic               writer_scrub_step,
  input  logic               writer_err_single,
  input  logic               writer_err_double,
  input  logic [9:0]         writer_err_addr,
  input  logic               writer_mismatch,
  input  logic               frame_accepted,
  input  logic               frame_drop_slot,
  input  logic               frame_drop_sram_reset,
  input  logic               frame_drop_core_reset,

  // CHUNK BUFFER WRITE SIDES (sram_clk)
  output logic [5:0]         cb_scrub_step,
  input  logic [5:0]         cb_err_single,
  input  logic [5:0]         cb_err_double,
  input  logic [5:0][9:0]    cb_err_addr,
  input  logic [5:0]         cb_mismatch,

  // CORE DOMAIN STATUS (core_clk)
  input  logic [7:0][31:0]   core_status,

  // ENGINES (core_clk)
  input  logic [5:0]         engine_read_single,
  input  logic [5:0]         engine_read_double,
  input  logic [5:0][9:0]    engine_read_addr,
  input  logic [5:0]         engine_mismatch,

  // SPLITTER (core_clk)
  output logic               splitter_scrub_step,
  input  logic               splitter_err_single,
  input  logic               splitter_err_double,
  input  logic [9:0]         splitter_err_addr,
  input  logic               splitter_mismatch,

  // REORDER BUFFER (core_clk)
  output logic               reorder_scrub_step,
  input  logic [4:0]         reorder_single_count,
  input  logic [4:0]         reorder_double_count,
  input  logic               reorder_double,
  input  logic [4:0]         reorder_double_slot,
  input  logic [8:0]         reorder_double_addr,
  input  logic               reorder_mismatch,

  // STITCHER (core_clk)
  output logic               stitcher_scrub_step,
  input  logic               stitcher_err_single,
  input  logic               stitcher_err_double,
  input  logic [8:0]         stitcher_err_addr,
  input  logic               stitcher_mismatch,
  input  logic               frame_drop_tx,
  input  logic               frame_sent,

  // TRANSMITTER (core_clk)
  output logic               tx_training,
  output logic               tx_high_water_clear,
  output logic               tx_scrub_step,
  input  logic [1:0]         tx_err_single,
  input  logic [1:0]         tx_err_double,
  input  logic [9:0]         tx_err_addr,
  input  logic               tx_mismatch
);

  typedef struct packed {
    logic [6:0]  irq_enable;
    logic [8:0]  scrub_enable;
    logic [3:0]  soft_link;
    logic        soft_tx;
    logic        soft_sram;
    logic        soft_ingest;
    logic        training;
    logic [19:0] frame_length;   // values above 2^20 - 1 are stored as 2^20 - 1
    logic [1:0]  frame_class;
    logic [3:0]  link_mask;
    logic        acq_enable;
  } config_t;

  // irq_enable, scrub_enable, soft_link, soft_tx, soft_sram, soft_ingest, training,
  // frame_length, frame_class, link_mask, acq_enable
  localparam config_t CONFIG_RESET = {7'd0, 9'h1FF, 4'd0, 1'b0, 1'b0, 1'b0, 1'b1, 20'd131072, 2'd0, 4'hF, 1'b0};

  typedef struct packed {
    logic [6:0]  irq_status;
    logic [2:0]  flags_last;      // link flags as sampled the cycle before
    logic        irq_out;
    logic        ingest_toggle;   // read request to the ingest domain
    logic [2:0]  ingest_index;
    logic        ingest_sent;
    logic        sram_toggle;     // read request to the SRAM domain
    logic [1:0]  sram_index;
    logic        sram_sent;
  } status_t;

  // ==========================================================================
  // SPI TARGET
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  start, read_request, commit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_phase, read, read_done, read_error, unmapped, irq_pending;
  logic [14:0] address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;
  logic        spi_mismatch;

  spi_target spi (
    .clk(core_clk), .rst(core_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .start, .read_request, .commit, .write_phase, .address, .read, .write_data,
    .read_done, .read_data, .read_error, .unmapped, .irq_pending, .mismatch(spi_mismatch)
  );

  // ==========================================================================
  // ADDRESS DECODE
  // ==========================================================================
  typedef enum logic [2:0] {
    KIND_CORE, KIND_STORE, KIND_INGEST, KIND_SRAM, KIND_UNMAPPED
  } kind_t;

  // The decode is registered. The address stands still from the 16th edge on, and the
  // fetch starts a cycle later, so the registered decode is always the current one.
  kind_t      kind, kind_now;
  logic       writable, unmapped_now;
  logic       counter_address, log_address, counter_now, log_now;
  logic [5:0] counter_slot;

  assign counter_now = address[14:6] == BASE_COUNTERS[14:6] && address[5:0] < 6'(COUNTERS);
  assign log_now     = address[14:8] == BASE_LOG[14:8];

  always_comb begin
    if ((address[14:4] == 11'd0 && address[3:0] <= ADDR_LOG_CONTROL[3:0]) ||
        address[14:3] == BASE_CORE_STATUS[14:3])      kind_now = KIND_CORE;
    else if (counter_now || log_now)                  kind_now = KIND_STORE;
    else if (address[14:3] == BASE_LINK_STATUS[14:3]) kind_now = KIND_INGEST;
    else if (address[14:2] == BASE_SRAM_STATUS[14:2]) kind_now = KIND_SRAM;
    else                                              kind_now = KIND_UNMAPPED;

    case (address)
      ADDR_ACQ_CONTROL, ADDR_FRAME_LENGTH, ADDR_ACQ_COMMAND, ADDR_TX_CONTROL, ADDR_SOFT_RESET,
      ADDR_SCRUB_ENABLE, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_COUNTER_CONTROL, ADDR_LOG_CONTROL:
               writable = 1'b1;
      default: writable = counter_now;
    endcase
  end

  assign unmapped_now = read ? (kind_now == KIND_UNMAPPED) : !writable;

  always_ff @(posedge core_clk) begin
    kind            <= kind_now;
    counter_address <= counter_now;
    log_address     <= log_now;
    counter_slot    <= 6'(address[5:0]);
    unmapped        <= unmapped_now;
  end

  // ==========================================================================
  // CONFIGURATION REGISTERS
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  config_t [2:0] config_d, config_q, config_q_raw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          config_mismatch;

  tmr_reg #(.W($bits(config_t)), .RESET_VALUE(CONFIG_RESET), .VOTE(1'b0)) configuration (
    .clk(core_clk), .rst(core_rst), .d(config_d), .q(config_q_raw), .mismatch(config_mismatch)
  );
  tmr_vote #(.W($bits(config_t))) configuration_vote (.a(config_q_raw[0]), .b(config_q_raw[1]), .c(config_q_raw[2]), .y(config_q[0]));
  assign config_q[2:1] = {2{config_q[0]}};

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_config
    always_comb begin
      config_d[copy] = config_q[0];
      if (commit[0])
        case (address)
          ADDR_ACQ_CONTROL: begin
            config_d[copy].acq_enable  = write_data[0];
            config_d[copy].link_mask   = write_data[7:4];
            config_d[copy].frame_class = write_data[9:8];
          end
          ADDR_FRAME_LENGTH: config_d[copy].frame_length = (write_data[31:20] != 12'd0) ? 20'hFFFFF : write_data[19:0];
          ADDR_TX_CONTROL:   config_d[copy].training     = write_data[0];
          ADDR_SOFT_RESET: begin
            config_d[copy].soft_ingest = write_data[0];
            config_d[copy].soft_sram   = write_data[1];
            config_d[copy].soft_tx     = write_data[2];
            config_d[copy].soft_link   = write_data[7:4];
          end
          ADDR_SCRUB_ENABLE: config_d[copy].scrub_enable = write_data[8:0];
          ADDR_IRQ_ENABLE:   config_d[copy].irq_enable   = write_data[IRQ_SOURCES-1:0];
          default: ;
        endcase
    end
  end

  config_t     settings;
  logic [19:0] length_clamped;

  assign settings       = config_q[0];
  assign length_clamped = frame_length_clamp(24'(settings.frame_length), settings.link_mask);

  // Voted views drive the reset requests. An upset in one copy leaves them steady.
  assign soft_rst_ingest = settings.soft_ingest;
  assign soft_rst_sram   = settings.soft_sram;
  assign soft_rst_tx     = settings.soft_tx;
  assign soft_rst_link   = settings.soft_link;
  assign tx_training     = settings.training;

  // CORE SOFT RESET
  // The request resets this unit too, so its length is counted on the hard reset alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][4:0] hold_d, hold_q, hold_q_raw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            hold_mismatch;

  tmr_reg #(.W(5), .VOTE(1'b0)) core_reset_hold (
    .clk(core_clk), .rst(core_hard_rst), .d(hold_d), .q(hold_q_raw), .mismatch(hold_mismatch)
  );
  tmr_vote #(.W(5)) core_reset_hold_vote (.a(hold_q_raw[0]), .b(hold_q_raw[1]), .c(hold_q_raw[2]), .y(hold_q[0]));
  assign hold_q[2:1] = {2{hold_q[0]}};

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_hold
    assign hold_d[copy] = (commit[0] && address == ADDR_SOFT_RESET && write_data[8]) ? 5'd31 :
                          (hold_q[0] != 5'd0) ? hold_q[0] - 5'd1 : 5'd0;
  end

  assign soft_rst_core = hold_q[0] != 5'd0;

  // COMMANDS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][3:0] command_pulse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]      clear_one, clear_all, log_clear;

  // The store's requests are registered, so they act in the cycle after the commit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][2:0] store_request_d, store_request_q, store_request_q_raw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            store_request_mismatch;

  tmr_reg #(.W(3), .VOTE(1'b0)) store_request (
    .clk(core_clk), .rst(core_rst), .d(store_request_d), .q(store_request_q_raw), .mismatch(store_request_mismatch)
  );
  tmr_vote #(.W(3)) store_request_vote (.a(store_request_q_raw[0]), .b(store_request_q_raw[1]), .c(store_request_q_raw[2]), .y(store_request_q[0]));
  assign store_request_q[2:1] = {2{store_request_q[0]}};

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_command
    assign command_pulse[copy]   = (commit[0] && address == ADDR_ACQ_COMMAND) ? write_data[3:0] : 4'd0;
    assign store_request_d[copy] = {commit[0] && counter_address,
                                    commit[0] && address == ADDR_COUNTER_CONTROL && write_data[0],
                                    commit[0] && address == ADDR_LOG_CONTROL && write_data[0]};
    assign {clear_one[copy], clear_all[copy], log_clear[copy]} = store_request_q[0];
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) tx_high_water_clear <= 1'b0;
    else          tx_high_water_clear <= command_pulse[0][3];

  // ==========================================================================
  // SCRUB SCHEDULER
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] fast_tick, slow_tick;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       scheduler_mismatch;

  scrub_scheduler scheduler (
    .clk(core_clk), .rst(core_rst), .fast_tick, .slow_tick, .mismatch(scheduler_mismatch)
  );

  logic store_scrub_step;

  assign reorder_scrub_step  = slow_tick[0] && settings.scrub_enable[CLASS_REORDER];
  assign tx_scrub_step       = slow_tick[0] && settings.scrub_enable[CLASS_TX];
  assign stitcher_scrub_step = slow_tick[0] && settings.scrub_enable[CLASS_STITCH];
  assign splitter_scrub_step = slow_tick[0] && settings.scrub_enable[CLASS_SPLIT];
  assign store_scrub_step    = slow_tick[0] && settings.scrub_enable[CLASS_REGBUS];

  // ==========================================================================
  // INGEST DOMAIN
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  status_t [2:0] status_d, status_q, status_q_raw;
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION AND READ REQUESTS
  // Writes take effect while the crossing is paused, so the source is still whenever a
  // transfer is in flight.
  localparam int INGEST_W = 31;

  logic [INGEST_W-1:0]      ingest_source;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][INGEST_W-1:0] ingest_view;   // copy 0 drives the outputs
  logic [2:0]               ingest_valid;   // copy 0 drives the outputs
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     ingest_idle;
  logic [1:0]               ingest_hold_mismatch;

  assign ingest_source = {status_q[0].ingest_toggle, status_q[0].ingest_index, settings.acq_enable,
                          settings.link_mask, settings.frame_class, length_clamped};

  cdc_hold #(.W(INGEST_W), .RESET_VALUE({4'd0, 1'b0, 4'hF, 2'd0, 20'd131072})) ingest_config (
    .src_clk(core_clk), .src_data({3{ingest_source}}), .src_pause(write_phase),
    .src_idle(ingest_idle), .src_mismatch(ingest_hold_mismatch[0]),
    .dst_clk(ingest_clk), .dst_rst(ingest_rst), .dst_data(ingest_view), .dst_valid(ingest_valid),
    .dst_mismatch(ingest_hold_mismatch[1])
  );

  logic       ingest_request_toggle;
  logic [2:0] ingest_request_index;

  assign {ingest_request_toggle, ingest_request_index, acq_enable, link_mask, frame_class, frame_length} = ingest_view[0];
  assign link_config_valid = ingest_valid[0];

  // COMMANDS AND SCRUB TICKS
  logic [2:0][4:0] ingest_pulse;
  logic [4:0][0:0] ingest_events;
  logic [1:0]      ingest_pulse_mismatch;

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_ingest_pulse
    assign ingest_pulse[copy] = {slow_tick[0] && config_q[0].scrub_enable[CLASS_LINK], command_pulse[0]};
  end

  pulse_cross #(.N(5), .W(1)) ingest_commands (
    .src_clk(core_clk), .src_pulse(ingest_pulse), .src_mismatch(ingest_pulse_mismatch[0]),
    .dst_clk(ingest_clk), .dst_count(ingest_events), .dst_mismatch(ingest_pulse_mismatch[1])
  );

  // A command that arrives while the ingest side is in reset, or before its first
  // configuration, is dropped.
  assign acq_start             = ingest_events[0] && ingest_valid[0];
  assign acq_stop              = ingest_events[1] && ingest_valid[0];
  assign link_status_clear     = ingest_events[2] && ingest_valid[0];
  assign link_high_water_clear = ingest_events[3] && ingest_valid[0];
  assign lb_scrub_step         = {4{ingest_events[4]}};

  // STATUS AND REPORTS
  logic [3:0]       ingest_double_valid;
  logic [3:0][31:0] ingest_double_entry;
  logic [67:0]      ingest_response;
  logic [2:0]       ingest_taken_raw;
  logic             ingest_remote_mismatch;

  for (genvar link = 0; link < 4; link++) begin : ingest_report
    assign ingest_double_valid[link] = lb_scrub_double[link];
    assign ingest_double_entry[link] = log_entry(4'(CLASS_LINK), 4'(link), 1'b1, 20'(lb_scrub_addr[link]));
  end

  regbus_remote #(.WORDS(8), .SOURCES(4)) ingest_remote (
    .clk(ingest_clk), .rst(ingest_rst),
    .request_valid(ingest_valid[0]), .request_toggle(ingest_request_toggle), .request_index(ingest_request_index),
    .status(link_status), .double_valid(ingest_double_valid), .double_entry(ingest_double_entry),
    .taken_raw(ingest_taken_raw), .response(ingest_response), .mismatch(ingest_remote_mismatch)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][67:0] ingest_reply_view;   // copy 0 drives the outputs
  logic [2:0]       ingest_reply_valid;   // copy 0 drives the outputs
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       ingest_reply_mismatch;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_hold #(.W(68), .TMR_DATA(1'b0)) ingest_reply (
    .src_clk(ingest_clk), .src_data({3{ingest_response}}), .src_pause(1'b0),
    .src_idle(), .src_mismatch(ingest_reply_mismatch[0]),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_data(ingest_reply_view), .dst_valid(ingest_reply_valid),
    .dst_mismatch(ingest_reply_mismatch[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MONITOR EVENTS
  logic ingest_own_mismatch;

  always_ff @(posedge ingest_clk or posedge ingest_rst)
    if (ingest_rst) ingest_own_mismatch <= 1'b0;
    else            ingest_own_mismatch <= ingest_hold_mismatch[1] || ingest_pulse_mismatch[1] ||
                                           ingest_remote_mismatch || ingest_reply_mismatch[0];

  localparam int INGEST_EVENTS = 12;

  logic [INGEST_EVENTS-1:0]      ingest_monitor;
  logic [INGEST_EVENTS-1:0][1:0] ingest_count;

  assign ingest_monitor = {link_framing_error, link_lock_lost, ingest_own_mismatch, link_ingest_mismatch,
                           |lb_scrub_double, |lb_scrub_single};

  /* verilator lint_off PINCONNECTEMPTY */
  pulse_cross #(.N(INGEST_EVENTS), .W(2), .TMR(1'b0)) ingest_monitor_cross (
    .src_clk(ingest_clk), .src_pulse({3{ingest_monitor}}), .src_mismatch(),
    .dst_clk(core_clk), .dst_count(ingest_count), .dst_mismatch()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // LINK FLAGS
  logic [2:0] flags;

  input_sync #(.W(3)) flag_sync (
    .clk(core_clk), .d({link_flag_deskew, link_flag_spread, link_flag_latency}), .q(flags)
  );

  // ==========================================================================
  // SRAM DOMAIN
  // ==========================================================================
  localparam int SRAM_W = 3;

  logic [SRAM_W-1:0]      sram_source;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][SRAM_W-1:0] sram_view;   // copy 0 drives the outputs
  logic [2:0]             sram_valid;   // copy 0 drives the outputs
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   sram_idle;
  logic [1:0]             sram_hold_mismatch;

  assign sram_source = {status_q[0].sram_toggle, status_q[0].sram_index};

  cdc_hold #(.W(SRAM_W)) sram_request (
    .src_clk(core_clk), .src_data({3{sram_source}}), .src_pause(write_phase),
    .src_idle(sram_idle), .src_mismatch(sram_hold_mismatch[0]),
    .dst_clk(sram_clk), .dst_rst(sram_rst), .dst_data(sram_view), .dst_valid(sram_valid),
    .dst_mismatch(sram_hold_mismatch[1])
  );

  // SCRUB TICKS
  logic [2:0][3:0] sram_pulse;
  logic [3:0][0:0] sram_events;
  logic [1:0]      sram_pulse_mismatch;

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_sram_pulse
    assign sram_pulse[copy] = {slow_tick[0] && config_q[0].scrub_enable[CLASS_SPLIT],
                               slow_tick[0] && config_q[0].scrub_enable[CLASS_CHUNK],
                               fast_tick[0] && config_q[0].scrub_enable[CLASS_SRAM_B],
                               fast_tick[0] && config_q[0].scrub_enable[CLASS_SRAM_A]};
  end

  pulse_cross #(.N(4), .W(1)) sram_ticks (
    .src_clk(core_clk), .src_pulse(sram_pulse), .src_mismatch(sram_pulse_mismatch[0]),
    .dst_clk(sram_clk), .dst_count(sram_events), .dst_mismatch(sram_pulse_mismatch[1])
  );

  assign sram_scrub_step   = {sram_events[1], sram_events[0]};
  assign cb_scrub_step     = {6{sram_events[2]}};
  assign writer_scrub_step = sram_events[3];

  // STATUS AND REPORTS
  localparam int SRAM_SOURCES = 13;

  logic [SRAM_SOURCES-1:0]       sram_double_valid;
  logic [SRAM_SOURCES-1:0][31:0] sram_double_entry;
  logic [67:0]                   sram_response;
  logic [2:0]                    sram_taken_raw;
  logic                          sram_remote_mismatch;

  for (genvar link = 0; link < 4; link++) begin : sram_report_link
    assign sram_double_valid[link] = lb_read_double[link];
    assign sram_double_entry[link] = log_entry(4'(CLASS_LINK), 4'(link), 1'b0, 20'(lb_read_addr[link]));
  end

  for (genvar channel = 0; channel < 2; channel++) begin : sram_report_channel
    assign sram_double_valid[4 + channel] = sram_err_double[channel];
    assign sram_double_entry[4 + channel] = log_entry(4'(CLASS_SRAM_A + channel), 4'd0, sram_err_scrub[channel],
                                                      sram_err_addr[channel]);
  end

  for (genvar engine = 0; engine < 6; engine++) begin : sram_report_chunk
    assign sram_double_valid[6 + engine] = cb_err_double[engine];
    assign sram_double_entry[6 + engine] = log_entry(4'(CLASS_CHUNK), 4'(engine), 1'b1, 20'(cb_err_addr[engine]));
  end

  assign sram_double_valid[12] = writer_err_double;
  assign sram_double_entry[12] = log_entry(4'(CLASS_SPLIT), 4'd1, 1'b0, 20'(writer_err_addr));

  logic       sram_request_toggle;
  logic [1:0] sram_request_index;

  assign {sram_request_toggle, sram_request_index} = sram_view[0];

  regbus_remote #(.WORDS(4), .SOURCES(SRAM_SOURCES)) sram_remote (
    .clk(sram_clk), .rst(sram_rst),
    .request_valid(sram_valid[0]), .request_toggle(sram_request_toggle), .request_index(sram_request_index),
    .status(sram_status), .double_valid(sram_double_valid), .double_entry(sram_double_entry),
    .taken_raw(sram_taken_raw), .response(sram_response), .mismatch(sram_remote_mismatch)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][67:0] sram_reply_view;   // copy 0 drives the outputs
  logic [2:0]       sram_reply_valid;   // copy 0 drives the outputs
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       sram_reply_mismatch;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_hold #(.W(68), .TMR_DATA(1'b0)) sram_reply (
    .src_clk(sram_clk), .src_data({3{sram_response}}), .src_pause(1'b0),
    .src_idle(), .src_mismatch(sram_reply_mismatch[0]),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_data(sram_reply_view), .dst_valid(sram_reply_valid),
    .dst_mismatch(sram_reply_mismatch[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MONITOR EVENTS
  logic sram_own_mismatch;

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) sram_own_mismatch <= 1'b0;
    else          sram_own_mismatch <= sram_hold_mismatch[1] || sram_pulse_mismatch[1] ||
                                       sram_remote_mismatch || sram_reply_mismatch[0];

  localparam int SRAM_EVENTS = 20;

  logic [SRAM_EVENTS-1:0]      sram_monitor;
  logic [SRAM_EVENTS-1:0][1:0] sram_count;

  assign sram_monitor = {frame_drop_core_reset, frame_drop_sram_reset, frame_drop_slot, frame_accepted,
                         sram_own_mismatch, |cb_mismatch, writer_mismatch, sram_mismatch, link_sram_mismatch,
                         writer_err_double, writer_err_single, |cb_err_double, |cb_err_single,
                         sram_err_double[1], sram_err_single[1], sram_err_double[0], sram_err_single[0],
                         |lb_read_double, |lb_read_single};

  /* verilator lint_off PINCONNECTEMPTY */
  pulse_cross #(.N(SRAM_EVENTS), .W(2), .TMR(1'b0)) sram_monitor_cross (
    .src_clk(sram_clk), .src_pulse({3{sram_monitor}}), .src_mismatch(),
    .dst_clk(core_clk), .dst_count(sram_count), .dst_mismatch()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // COUNTER AND LOG STORE
  // ==========================================================================
  logic [COUNTERS-1:0][2:0] event_count;
  logic                     core_report, core_report_more;
  logic [31:0]              core_entry;
  logic [1:0]               remote_available, remote_taken;
  logic [1:0][31:0]         remote_entry;
  logic [8:0]               log_count;
  logic                     log_full, log_refused, saturated;
  logic                     ram_single, ram_double;
  logic [8:0]               ram_addr;
  logic                     host_done, host_error;
  logic [31:0]              host_data;
  logic                     store_mismatch;
  logic                     core_own_mismatch;

  // EVENTS PER SLOT
  // Sums are held at 7, which the store takes as more than it can count.
  function automatic logic [2:0] sum3(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] total;
    total = {1'b0, a} + {1'b0, b};
    return (total > 5'd7) ? 3'd7 : total[2:0];
  endfunction

  function automatic logic [3:0] ones6(input logic [5:0] bits);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < 6; index++) total += 4'(bits[index]);
    return total;
  endfunction

  always_comb begin
    event_count = '0;

    event_count[2 * CLASS_LINK]        = sum3(4'(ingest_count[0]), 4'(sram_count[0]));
    event_count[2 * CLASS_LINK + 1]    = sum3(4'(ingest_count[1]), 4'(sram_count[1]));
    event_count[2 * CLASS_SRAM_A]      = 3'(sram_count[2]);
    event_count[2 * CLASS_SRAM_A + 1]  = 3'(sram_count[3]);
    event_count[2 * CLASS_SRAM_B]      = 3'(sram_count[4]);
    event_count[2 * CLASS_SRAM_B + 1]  = 3'(sram_count[5]);
    event_count[2 * CLASS_CHUNK]       = sum3(4'(sram_count[6]), ones6(engine_read_single));
    event_count[2 * CLASS_CHUNK + 1]   = sum3(4'(sram_count[7]), ones6(engine_read_double));
    event_count[2 * CLASS_REORDER]     = (reorder_single_count > 5'd7) ? 3'd7 : reorder_single_count[2:0];
    event_count[2 * CLASS_REORDER + 1] = (reorder_double_count > 5'd7) ? 3'd7 : reorder_double_count[2:0];
    event_count[2 * CLASS_TX]          = 3'(tx_err_single);
    event_count[2 * CLASS_TX + 1]      = 3'(tx_err_double);
    event_count[2 * CLASS_STITCH]      = 3'(stitcher_err_single);
    event_count[2 * CLASS_STITCH + 1]  = 3'(stitcher_err_double);
    event_count[2 * CLASS_SPLIT]       = sum3(4'(sram_count[8]), 4'(splitter_err_single));
    event_count[2 * CLASS_SPLIT + 1]   = sum3(4'(sram_count[9]), 4'(splitter_err_double));
    event_count[2 * CLASS_REGBUS]      = 3'(ram_single);
    event_count[2 * CLASS_REGBUS + 1]  = 3'(ram_double);

    event_count[SLOT_VOTER_LINK]       = sum3(4'(ingest_count[2]), 4'(sram_count[10]));
    event_count[SLOT_VOTER_SRAM_A]     = 3'(sram_count[11]);
    event_count[SLOT_VOTER_SRAM_B]     = 3'(sram_count[12]);
    event_count[SLOT_VOTER_SPLIT]      = sum3(4'(sram_count[13]), 4'(splitter_mismatch));
    event_count[SLOT_VOTER_ENGINE]     = sum3(4'(sram_count[14]), ones6(engine_mismatch));
    event_count[SLOT_VOTER_REORDER]    = 3'(reorder_mismatch);
    event_count[SLOT_VOTER_STITCH]     = 3'(stitcher_mismatch);
    event_count[SLOT_VOTER_TX]         = 3'(tx_mismatch);
    event_count[SLOT_VOTER_REGBUS]     = sum3(4'(ingest_count[3]) + 4'(sram_count[15]), 4'(core_own_mismatch));

    event_count[SLOT_FRAME_ACCEPT]     = 3'(sram_count[16]);
    event_count[SLOT_DROP_SLOT]        = 3'(sram_count[17]);
    event_count[SLOT_DROP_SRAM]        = 3'(sram_count[18]);
    event_count[SLOT_DROP_CORE]        = 3'(sram_count[19]);
    event_count[SLOT_DROP_TX]          = 3'(frame_drop_tx);
    event_count[SLOT_FRAME_SENT]       = 3'(frame_sent);

    for (int link = 0; link < 4; link++) begin
      event_count[SLOT_LOCK_LOST + link] = 3'(ingest_count[4 + link]);
      event_count[SLOT_FRAMING + link]   = 3'(ingest_count[8 + link]);
    end
  end

  // CORE DOUBLE-ERROR REPORTS
  localparam int CORE_SOURCES = 11;

  logic [CORE_SOURCES-1:0]       core_double;
  logic [CORE_SOURCES-1:0][31:0] core_double_entry;

  assign core_double[0]       = ram_double;
  assign core_double_entry[0] = log_entry(4'(CLASS_REGBUS), 4'd0, 1'b0, 20'(ram_addr));

  for (genvar engine = 0; engine < 6; engine++) begin : core_report_engine
    assign core_double[1 + engine]       = engine_read_double[engine];
    assign core_double_entry[1 + engine] = log_entry(4'(CLASS_CHUNK), 4'(engine), 1'b0, 20'(engine_read_addr[engine]));
  end

  assign core_double[7]        = reorder_double;
  assign core_double_entry[7]  = log_entry(4'(CLASS_REORDER), 4'd0, 1'b0, 20'({reorder_double_slot, reorder_double_addr}));
  assign core_double[8]        = tx_err_double != 2'd0;
  assign core_double_entry[8]  = log_entry(4'(CLASS_TX), 4'd0, 1'b0, 20'(tx_err_addr));
  assign core_double[9]        = stitcher_err_double;
  assign core_double_entry[9]  = log_entry(4'(CLASS_STITCH), 4'd0, 1'b0, 20'(stitcher_err_addr));
  assign core_double[10]       = splitter_err_double;
  assign core_double_entry[10] = log_entry(4'(CLASS_SPLIT), 4'd0, 1'b0, 20'(splitter_err_addr));

  logic [CORE_SOURCES-1:0] core_first;

  assign core_first = core_double & ~(core_double - 1'b1);

  always_comb begin
    core_entry = '0;
    for (int source = 0; source < CORE_SOURCES; source++)
      core_entry |= {32{core_first[source]}} & core_double_entry[source];
  end

  assign core_report      = |core_double;
  assign core_report_more = (core_double & (core_double - 1'b1)) != '0;

  // REMOTE REPORTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][1:0] taken_d, taken_q, taken_q_raw, taken_raw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            taken_mismatch;

  tmr_reg_tap #(.W(2), .VOTE(1'b0)) taken (
    .clk(core_clk), .rst(1'b0), .d(taken_d), .q(taken_q_raw), .stored(taken_raw), .mismatch(taken_mismatch)
  );
  tmr_vote #(.W(2)) taken_vote (.a(taken_q_raw[0]), .b(taken_q_raw[1]), .c(taken_q_raw[2]), .y(taken_q[0]));
  assign taken_q[2:1] = {2{taken_q[0]}};

  logic [1:0] reply_report_valid, reply_report_toggle;

  assign {reply_report_valid[0], reply_report_toggle[0], remote_entry[0]} = {ingest_reply_valid[0] && ingest_reply_view[0][33],
                                                                             ingest_reply_view[0][32:0]};
  assign {reply_report_valid[1], reply_report_toggle[1], remote_entry[1]} = {sram_reply_valid[0] && sram_reply_view[0][33],
                                                                             sram_reply_view[0][32:0]};

  // The taken toggles move only outside core_rst, for the same reason as the reports.
  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_taken
    for (genvar side = 0; side < 2; side++) begin : side_taken
      assign taken_d[copy][side] = (remote_taken[side] && !core_rst) ? reply_report_toggle[side] : taken_q[0][side];
    end
  end

  for (genvar side = 0; side < 2; side++) begin : available
    assign remote_available[side] = reply_report_valid[side] && reply_report_toggle[side] != taken_q[0][side];
  end

  for (genvar copy = 0; copy < 3; copy++) begin : taken_copies
    assign ingest_taken_raw[copy] = taken_raw[copy][0];
    assign sram_taken_raw[copy]   = taken_raw[copy][1];
  end

  // STORE
  // The request is registered to keep the address decode off the RAM port. A request
  // lost or made by an upset only delays or repeats one read.
  logic host_read;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) host_read <= 1'b0;
    else          host_read <= read_request[0] && kind == KIND_STORE;

  reg_store store (
    .clk(core_clk), .rst(core_hard_rst),
    .event_count,
    .clear_one, .clear_index(counter_slot), .clear_all, .log_clear,
    .host_read, .host_addr(log_address ? {1'b1, address[7:0]} : {3'b000, counter_slot}),
    .host_done, .host_data, .host_error,
    .core_report, .core_report_more, .core_entry,
    .remote_available, .remote_entry, .remote_taken,
    .log_count, .log_full, .log_refused, .saturated,
    .scrub_step(store_scrub_step),
    .ram_single, .ram_double, .ram_addr, .mismatch(store_mismatch)
  );

  // ==========================================================================
  // INTERRUPT AND READ REQUESTS
  // ==========================================================================
  logic [IRQ_SOURCES-1:0] irq_set;
  logic                   status_mismatch;

  logic double_seen, drop_seen;

  always_comb begin
    double_seen = 1'b0;
    for (int ram_class = 0; ram_class < RAM_CLASSES; ram_class++)
      double_seen |= event_count[2 * ram_class + 1] != 3'd0;
    drop_seen = event_count[SLOT_DROP_SLOT] != 3'd0 || event_count[SLOT_DROP_SRAM] != 3'd0 ||
                event_count[SLOT_DROP_CORE] != 3'd0 || event_count[SLOT_DROP_TX] != 3'd0;
  end

  assign irq_set[IRQ_DOUBLE]    = double_seen;
  assign irq_set[IRQ_DROP]      = drop_seen;
  assign irq_set[IRQ_LATENCY]   = flags[0] && !status_q[0].flags_last[0];
  assign irq_set[IRQ_SPREAD]    = flags[1] && !status_q[0].flags_last[1];
  assign irq_set[IRQ_DESKEW]    = flags[2] && !status_q[0].flags_last[2];
  assign irq_set[IRQ_SATURATED] = saturated;
  assign irq_set[IRQ_LOG_FULL]  = log_refused;

  tmr_reg #(.W($bits(status_t)), .VOTE(1'b0)) status (
    .clk(core_clk), .rst(core_rst), .d(status_d), .q(status_q_raw), .mismatch(status_mismatch)
  );
  tmr_vote #(.W($bits(status_t))) status_vote (.a(status_q_raw[0]), .b(status_q_raw[1]), .c(status_q_raw[2]), .y(status_q[0]));
  assign status_q[2:1] = {2{status_q[0]}};

  // EVENTS
  // Registered first, which keeps the sources' logic apart from the interrupt state.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][IRQ_SOURCES-1:0] irq_event, irq_event_raw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        irq_event_mismatch;

  tmr_reg #(.W(IRQ_SOURCES), .VOTE(1'b0)) irq_events (
    .clk(core_clk), .rst(core_rst), .d({3{irq_set}}), .q(irq_event_raw), .mismatch(irq_event_mismatch)
  );
  tmr_vote #(.W(IRQ_SOURCES)) irq_events_vote (.a(irq_event_raw[0]), .b(irq_event_raw[1]), .c(irq_event_raw[2]), .y(irq_event[0]));
  assign irq_event[2:1] = {2{irq_event[0]}};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][IRQ_SOURCES-1:0] irq_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_status
    assign irq_clear[copy] = (commit[0] && address == ADDR_IRQ_STATUS) ? write_data[IRQ_SOURCES-1:0] : '0;

    always_comb begin
      status_d[copy]            = status_q[0];
      status_d[copy].flags_last = flags;

      // A source that fires in the cycle of the host's clear stays set.
      status_d[copy].irq_status = irq_event[0] | (status_q[0].irq_status & ~irq_clear[0]);
      status_d[copy].irq_out    = |(status_q[0].irq_status & config_q[0].irq_enable);

      if (start[0]) begin
        status_d[copy].ingest_sent = 1'b0;
        status_d[copy].sram_sent   = 1'b0;
      end else if (read_request[0]) begin
        if (kind == KIND_INGEST && !status_q[0].ingest_sent && ingest_idle) begin
          status_d[copy].ingest_toggle = !status_q[0].ingest_toggle;
          status_d[copy].ingest_index  = address[2:0];
          status_d[copy].ingest_sent   = 1'b1;
        end
        if (kind == KIND_SRAM && !status_q[0].sram_sent && sram_idle) begin
          status_d[copy].sram_toggle = !status_q[0].sram_toggle;
          status_d[copy].sram_index  = address[1:0];
          status_d[copy].sram_sent   = 1'b1;
        end
      end
    end
  end

  assign irq_pull    = status_q[0].irq_out;
  assign irq_pending = status_q[0].irq_out;

  // ==========================================================================
  // READ DATA
  // ==========================================================================
  logic [31:0] core_word;
  logic        ingest_answer, sram_answer;

  always_comb begin
    case (address)
      ADDR_ID:              core_word = ID_VALUE;
      ADDR_ACQ_CONTROL:     core_word = {22'd0, settings.frame_class, settings.link_mask, 3'd0, settings.acq_enable};
      ADDR_FRAME_LENGTH:    core_word = {12'd0, settings.frame_length};
      ADDR_FRAME_EFFECTIVE: core_word = {12'd0, length_clamped};
      ADDR_TX_CONTROL:      core_word = {31'd0, settings.training};
      ADDR_SOFT_RESET:      core_word = {24'd0, settings.soft_link, 1'b0, settings.soft_tx, settings.soft_sram,
                                         settings.soft_ingest};
      ADDR_SCRUB_ENABLE:    core_word = {23'd0, settings.scrub_enable};
      ADDR_IRQ_STATUS:      core_word = {25'd0, status_q[0].irq_status};
      ADDR_IRQ_ENABLE:      core_word = {25'd0, settings.irq_enable};
      ADDR_LOG_STATUS:      core_word = {15'd0, log_full, 7'd0, log_count};
      default:              core_word = (address[14:3] == BASE_CORE_STATUS[14:3]) ? core_status[address[2:0]] : 32'd0;
    endcase
  end

  assign ingest_answer = ingest_reply_valid[0] && ingest_reply_view[0][67] &&
                         ingest_reply_view[0][66] == status_q[0].ingest_toggle && status_q[0].ingest_sent;
  assign sram_answer   = sram_reply_valid[0] && sram_reply_view[0][67] &&
                         sram_reply_view[0][66] == status_q[0].sram_toggle && status_q[0].sram_sent;

  // The answer is registered on its way to the SPI target. A register upset there gives
  // one wrong reply, like an upset of the read data itself.
  logic        answer_done, answer_error;
  logic [31:0] answer_data;

  always_comb begin
    answer_done  = 1'b0;
    answer_data  = 32'd0;
    answer_error = 1'b0;
    case (kind)
      KIND_CORE:   begin answer_done = 1'b1;          answer_data = core_word; end
      KIND_STORE:  begin answer_done = host_done;     answer_data = host_data; answer_error = host_error; end
      KIND_INGEST: begin answer_done = ingest_answer; answer_data = ingest_reply_view[0][65:34]; end
      KIND_SRAM:   begin answer_done = sram_answer;   answer_data = sram_reply_view[0][65:34]; end
      default:     answer_done = 1'b1;
    endcase
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) read_done <= 1'b0;
    else          read_done <= answer_done && read_request[0];

  always_ff @(posedge core_clk) begin
    read_data  <= answer_data;
    read_error <= answer_error;
  end

  // ==========================================================================
  // OWN VOTER MONITOR
  // ==========================================================================
  always_ff @(posedge core_clk or posedge core_hard_rst)
    if (core_hard_rst) core_own_mismatch <= 1'b0;
    else               core_own_mismatch <= spi_mismatch || config_mismatch || hold_mismatch || scheduler_mismatch ||
                                            status_mismatch || irq_event_mismatch || store_request_mismatch ||
                                            store_mismatch || taken_mismatch ||
                                            ingest_hold_mismatch[0] || ingest_pulse_mismatch[0] ||
                                            ingest_reply_mismatch[1] || sram_hold_mismatch[0] ||
                                            sram_pulse_mismatch[0] || sram_reply_mismatch[1];

endmodule
