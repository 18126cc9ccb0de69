// Payload compression unit: clocks, resets, pins and every unit of the data path.
module pcu_top #(
  parameter int SRAM_FILL_WORDS = 1 << 20     // shortened only by the CI testbench, see the top-level note
) (
  input  logic         ref_clk,

  // FRONT-END LINKS
  input  logic [3:0]   fe_clk,
  input  logic [3:0]   fe_frame,
  input  logic [15:0]  fe_data,               // lane i of link l on bit 4l + i
  output logic [3:0]   fe_sclk,

  // OUTPUT LINK
  output logic [9:0]   tx_data,
  output logic         tx_clk,                // forwarded clock pin, not the 140 MHz net
  input  logic         tx_ready,

  // SRAM CHANNEL A
  inout  wire  [71:0]  sa_dq,
  output logic [19:0]  sa_addr,
  output logic         sa_clk,
  output logic         sa_we_n,
  output logic         sa_adv_ld_n,
  output logic         sa_ce_n,
  output logic         sa_oe_n,
  input  logic         sa_clk_fb,

  // SRAM CHANNEL B
  inout  wire  [71:0]  sb_dq,
  output logic [19:0]  sb_addr,
  output logic         sb_clk,
  output logic         sb_we_n,
  output logic         sb_adv_ld_n,
  output logic         sb_ce_n,
  output logic         sb_oe_n,
  input  logic         sb_clk_fb,

  // HOST PORT
  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output wire          irq_n                  // open drain
);

  // ==========================================================================
  // CLOCKS
  // ==========================================================================
  // The net names below are the ones the constraints file names.
  logic ingest_clk, core_clk, sram_clk, sram_clk_out, tx_eclk;
  logic lock_a, lock_b, lock_c;

  /* verilator lint_off PINCONNECTEMPTY */
  // PLL A, VCO 720 MHz: ingest_clk 80 MHz, core_clk 90 MHz
  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "80", FREQUENCY_PIN_CLKOS = "90" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(9), .CLKOP_CPHASE(8), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_a (
    .CLKI(ref_clk), .CLKFB(ingest_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(ingest_clk), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(), .LOCK(lock_a), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // PLL B, VCO 600 MHz: sram_clk 150 MHz and sram_clk_out lagging it by 202.5 degrees,
  // two coarse steps of one VCO cycle and two fine steps of an eighth (CPHASE is
  // DIV - 1 for no shift). The controller captures read data on sram_clk, and its read
  // setup fails at 225 degrees.
  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "150", FREQUENCY_PIN_CLKOS = "150" *)
  EHXPLLL #(
    .CLKI_DIV(4), .CLKFB_DIV(15), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_b (
    .CLKI(ref_clk), .CLKFB(sram_clk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_clk), .CLKOS(sram_clk_out), .CLKOS2(), .CLKOS3(), .LOCK(lock_b), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // PLL C, VCO 560 MHz: tx_eclk 280 MHz. It sits at the upper left, next to ref_clk
  // and the output link's bank. The transmitter gates and divides it.
  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "280" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_c (
    .CLKI(ref_clk), .CLKFB(tx_eclk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_c), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // RESETS
  // ==========================================================================
  // Every unit takes each domain reset from a reset_tap of its own, placed beside it and
  // fed by the request and the raw chain ends of the domain's synchronizer. The voted
  // domain resets drive no unit, because a tap releases two cycles after them.
  logic       ingest_rst_request, ingest_power_rst_request, sram_rst_request, sram_power_rst_request;
  logic       core_rst_request, core_hard_rst_request, core_power_rst_request;
  logic [2:0] ingest_rst_chains, ingest_power_rst_chains, sram_rst_chains, sram_power_rst_chains;
  logic [2:0] core_rst_chains, core_hard_rst_chains, core_power_rst_chains;
  logic       ingest_rst, sram_rst, core_rst;          // voted, recorded by the testbench only
  logic       tx_rst_request;
  logic [3:0] link_rst_request;
  logic       power_up, reset_mismatch;
  logic       soft_rst_core, soft_rst_ingest, soft_rst_sram, soft_rst_tx;
  logic [3:0] soft_rst_link;

  /* verilator lint_off PINCONNECTEMPTY */
  pcu_resets resets (
    .ref_clk, .lock_a, .lock_b, .lock_c, .ingest_clk, .core_clk, .sram_clk,
    .soft_rst_ingest, .soft_rst_sram, .soft_rst_core, .soft_rst_tx, .soft_rst_link,
    .ingest_rst, .ingest_power_rst(), .sram_rst, .core_rst, .core_hard_rst(), .sram_power_rst(),
    .core_power_rst(),
    .ingest_rst_request, .ingest_rst_chains, .ingest_power_rst_request, .ingest_power_rst_chains,
    .sram_rst_request, .sram_rst_chains, .sram_power_rst_request, .sram_power_rst_chains,
    .core_rst_request, .core_rst_chains, .core_hard_rst_request, .core_hard_rst_chains,
    .core_power_rst_request, .core_power_rst_chains,
    .tx_rst_request, .link_rst_request, .power_up, .mismatch(reset_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // LINK RECEIVER GROUP
  // ==========================================================================
  logic [3:0][4:0]  link_lane;

  for (genvar link = 0; link < 4; link++) begin : lanes
    assign link_lane[link] = {fe_frame[link], fe_data[4*link +: 4]};
  end

  logic             acq_enable, acq_start, acq_stop, link_status_clear, link_high_water_clear;
  logic [3:0]       link_mask;
  logic [19:0]      frame_length;
  logic [1:0]       frame_class;
  logic [3:0]       lb_scrub_step;

  logic             sample_running, frame_open, cal_valid, window_high;
  logic [2:0]       acq_state;
  logic [3:0]       link_locked, link_aligned;
  logic [3:0][2:0]  link_arrival;
  logic [3:0][3:0]  link_spacing;
  logic [3:0][7:0]  link_deskew;
  logic [3:0][3:0]  link_deskew_fault;
  logic [3:0][15:0] lock_lost_count, framing_error_count;
  logic [1:0]       read_phase;
  logic [3:0]       boundary, cal_links;
  logic             flag_spread, flag_recal, flag_relock, flag_cut;
  logic [15:0]      cut_count;
  logic [3:0][9:0]  lb_high_water;
  logic [3:0]       lb_scrub_single, lb_scrub_double, lb_scrub_wrap;
  logic [3:0][8:0]  lb_scrub_addr;
  logic             link_ingest_mismatch;

  logic [3:0]       lb_valid, lb_ready, lb_double, lb_read_single, lb_read_double;
  logic [3:0][71:0] lb_code;
  logic [3:0][8:0]  lb_read_addr;
  logic             ev_valid, ev_ready, ev_open;
  logic [31:0]      ev_data;
  logic             link_sram_mismatch;

  link_rx_group links (
    .ingest_clk, .ingest_rst_request, .ingest_rst_chains, .ingest_power_rst_request,
    .ingest_power_rst_chains, .sram_clk, .sram_rst_request, .sram_rst_chains,
    .link_clk(fe_clk), .link_rst(link_rst_request), .link_lane, .fe_sclk,
    .acq_enable, .acq_start, .acq_stop, .link_mask, .frame_length, .frame_class,
    .status_clear(link_status_clear), .high_water_clear(link_high_water_clear), .lb_scrub_step,
    .sample_running, .acq_state, .frame_open, .link_locked, .link_aligned, .link_arrival,
    .link_spacing, .link_deskew, .link_deskew_fault, .lock_lost_count, .framing_error_count,
    .cal_valid, .read_phase, .window_high, .boundary, .cal_links, .flag_spread, .flag_recal,
    .flag_relock, .flag_cut, .cut_count, .lb_high_water, .lb_scrub_single, .lb_scrub_double,
    .lb_scrub_addr, .lb_scrub_wrap, .ingest_mismatch(link_ingest_mismatch),
    .lb_valid, .lb_ready, .lb_code, .lb_double, .lb_read_single, .lb_read_double, .lb_read_addr,
    .ev_valid, .ev_ready, .ev_data, .ev_open, .sram_mismatch(link_sram_mismatch)
  );

  // ==========================================================================
  // SRAM CONTROLLERS
  // ==========================================================================
  logic [1:0]       req_valid, req_ready, req_write;
  logic [1:0][19:0] req_addr;
  logic [1:0][71:0] req_code;
  logic [1:0]       rsp_valid, rsp_double, fill_busy, sram_scrub_step;
  logic [1:0][71:0] rsp_code;
  logic [1:0]       sram_err_single, sram_err_double, sram_err_scrub, sram_mismatch;
  logic [1:0][19:0] sram_err_addr;
  logic [1:0][15:0] sram_single_count, sram_double_count;
  logic [1:0][19:0] sram_double_addr;

  logic [1:0][19:0] pad_addr;
  logic [1:0]       pad_clk, pad_we_n, pad_adv_ld_n, pad_ce_n, pad_oe_n;
  logic [1:0][71:0] pad_dq_o, pad_dq_t, pad_dq_i;

  for (genvar channel = 0; channel < 2; channel++) begin : sram
    logic controller_rst;

    reset_tap sram_reset (.clk(sram_clk), .rst_request(sram_rst_request), .chains(sram_rst_chains),
                          .rst(controller_rst));

    /* verilator lint_off PINCONNECTEMPTY */
    sram_ctrl #(.TAG_W(1), .FILL_WORDS(SRAM_FILL_WORDS)) controller (
      .sram_clk, .sram_clk_out, .rst(controller_rst), .scrub_step(sram_scrub_step[channel]),
      .req_valid(req_valid[channel]), .req_ready(req_ready[channel]), .req_write(req_write[channel]),
      .req_addr(req_addr[channel]), .req_code(req_code[channel]), .req_tag(1'b0),
      .rsp_valid(rsp_valid[channel]), .rsp_code(rsp_code[channel]), .rsp_single(),
      .rsp_double(rsp_double[channel]), .rsp_tag(),
      .fill_busy(fill_busy[channel]), .err_single(sram_err_single[channel]),
      .err_double(sram_err_double[channel]), .err_scrub(sram_err_scrub[channel]),
      .err_addr(sram_err_addr[channel]), .count_clear(1'b0),
      .single_count(sram_single_count[channel]), .double_count(sram_double_count[channel]),
      .double_addr(sram_double_addr[channel]), .scrub_wrap(), .mismatch(sram_mismatch[channel]),
      .pad_addr(pad_addr[channel]), .pad_clk(pad_clk[channel]), .pad_we_n(pad_we_n[channel]),
      .pad_adv_ld_n(pad_adv_ld_n[channel]), .pad_ce_n(pad_ce_n[channel]), .pad_oe_n(pad_oe_n[channel]),
      .pad_dq_o(pad_dq_o[channel]), .pad_dq_t(pad_dq_t[channel]), .pad_dq_i(pad_dq_i[channel])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  sram_pads pads_a (.dq(sa_dq), .dq_o(pad_dq_o[0]), .dq_t(pad_dq_t[0]), .dq_i(pad_dq_i[0]));
  sram_pads pads_b (.dq(sb_dq), .dq_o(pad_dq_o[1]), .dq_t(pad_dq_t[1]), .dq_i(pad_dq_i[1]));

  assign {sa_addr, sa_clk, sa_we_n, sa_adv_ld_n, sa_ce_n, sa_oe_n} =
         {pad_addr[0], pad_clk[0], pad_we_n[0], pad_adv_ld_n[0], pad_ce_n[0], pad_oe_n[0]};
  assign {sb_addr, sb_clk, sb_we_n, sb_adv_ld_n, sb_ce_n, sb_oe_n} =
         {pad_addr[1], pad_clk[1], pad_we_n[1], pad_adv_ld_n[1], pad_ce_n[1], pad_oe_n[1]};

  // The controllers capture read data on sram_clk, so the clock feedback pins are
  // placed and constrained but not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_clock_feedback;
  assign unused_clock_feedback = sa_clk_fb ^ sb_clk_fb;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // FRAME WRITER, CHUNK READER AND SPLITTER
  // ==========================================================================
  logic [5:0]       cb_we;
  logic [9:0]       cb_addr;
  logic [71:0]      cb_code;
  logic [5:0]       start_valid, start_ready, buf_free, buf_free_id;
  logic             start_buf;
  logic [1:0]       start_slot;
  logic [31:0]      start_hdr;
  logic             oq_valid, oq_ready;
  logic [71:0]      oq_data;
  logic             free_valid;
  logic [4:0]       free_slot;
  logic             frame_accepted_core, frame_drop_slot_core, frame_drop_core_writer, writer_mismatch;
  logic             splitter_scrub_step, splitter_err_single, splitter_err_double;
  logic [8:0]       splitter_err_addr;
  logic             frame_drop_sram_reset_core, frame_drop_core_held, splitter_mismatch;

  splitter_unit splitter (
    .sram_clk, .sram_rst_request, .sram_rst_chains, .sram_power_rst_request, .sram_power_rst_chains,
    .core_clk, .core_rst_request, .core_rst_chains, .core_power_rst_request, .core_power_rst_chains,
    .lb_valid, .lb_ready, .lb_code, .ev_valid, .ev_ready, .ev_data, .ev_open,
    .req_valid, .req_ready, .req_write, .req_addr, .req_code, .rsp_valid, .rsp_code, .rsp_double,
    .fill_busy, .cb_we, .cb_addr, .cb_code,
    .start_valid, .start_ready, .start_buf, .start_slot, .start_hdr, .buf_free, .buf_free_id,
    .oq_valid, .oq_ready, .oq_data, .free_valid, .free_slot,
    .frame_drop_core_reset(frame_drop_core_writer), .writer_mismatch,
    .frame_accepted(frame_accepted_core), .frame_drop_slot(frame_drop_slot_core),
    .splitter_scrub_step, .splitter_err_single, .splitter_err_double, .splitter_err_addr,
    .frame_drop_sram_reset(frame_drop_sram_reset_core), .frame_drop_core_held, .splitter_mismatch
  );

  // The reader takes no double-error flag from the link buffers. The writer stores
  // each codeword as it comes, so a double error stays in the word and is found
  // again by the chunk reader's decoder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_lb_double;
  assign unused_lb_double = lb_double;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // ENGINES
  // ==========================================================================
  logic [5:0]       cb_scrub_step, cb_err_single, cb_err_double, cb_mismatch;
  logic [5:0][9:0]  cb_err_addr;
  logic [5:0]       done_valid;
  logic [5:0][1:0]  done_slot;
  logic [5:0][31:0] done_hdr, done_crc;
  logic [5:0]       rb_we;
  logic [5:0][1:0]  rb_slot;
  logic [5:0][8:0]  rb_addr;
  logic [5:0][71:0] rb_code;
  logic [5:0]       engine_read_single, engine_read_double, engine_mismatch;
  logic [5:0][9:0]  engine_read_addr;

  for (genvar index = 0; index < 6; index++) begin : engines
    logic engine_sram_rst, engine_core_rst;

    reset_tap sram_reset (.clk(sram_clk), .rst_request(sram_rst_request), .chains(sram_rst_chains),
                          .rst(engine_sram_rst));
    reset_tap core_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                          .rst(engine_core_rst));

    /* verilator lint_off PINCONNECTEMPTY */
    engine coder (
      .sram_clk, .sram_rst(engine_sram_rst), .cb_we(cb_we[index]), .cb_addr, .cb_code,
      .cb_scrub_step(cb_scrub_step[index]), .cb_err_single(cb_err_single[index]),
      .cb_err_double(cb_err_double[index]), .cb_err_addr(cb_err_addr[index]), .cb_scrub_wrap(),
      .cb_mismatch(cb_mismatch[index]),
      .core_clk, .core_rst(engine_core_rst), .start_valid(start_valid[index]), .start_ready(start_ready[index]),
      .start_buf, .start_slot, .start_hdr, .buf_free(buf_free[index]), .buf_free_id(buf_free_id[index]),
      .done_valid(done_valid[index]), .done_slot(done_slot[index]), .done_hdr(done_hdr[index]),
      .done_crc(done_crc[index]), .rb_we(rb_we[index]), .rb_slot(rb_slot[index]),
      .rb_addr(rb_addr[index]), .rb_code(rb_code[index]),
      .rd_err_single(engine_read_single[index]), .rd_err_double(engine_read_double[index]),
      .rd_err_addr(engine_read_addr[index]), .mismatch(engine_mismatch[index])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ==========================================================================
  // REORDER BUFFER
  // ==========================================================================
  logic        rd_en, rd_valid, rd_double;
  logic [4:0]  rd_slot;
  logic [8:0]  rd_addr;
  logic [63:0] rd_data;
  logic        reorder_scrub_step, reorder_double, reorder_mismatch;
  logic [4:0]  reorder_single_count, reorder_double_count, reorder_double_slot;
  logic [8:0]  reorder_double_addr;
  logic [4:0]  last_double_slot;
  logic [8:0]  last_double_addr;
  logic        reorder_rst;

  reset_tap reorder_core_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                                .rst(reorder_rst));

  /* verilator lint_off PINCONNECTEMPTY */
  reorder_buf reorder (
    .clk(core_clk), .rst(reorder_rst), .rb_we, .rb_slot, .rb_addr, .rb_code,
    .rd_en, .rd_slot, .rd_addr, .rd_valid, .rd_data, .rd_double,
    .scrub_step(reorder_scrub_step), .scrub_wrap(), .err_single_count(reorder_single_count),
    .err_double_count(reorder_double_count), .err_double(reorder_double),
    .err_double_slot(reorder_double_slot), .err_double_addr(reorder_double_addr),
    .last_double_slot, .last_double_addr, .mismatch(reorder_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // STITCHER
  // ==========================================================================
  logic        tx_valid, tx_ready_core, tx_flush;
  logic [71:0] tx_code;
  logic        stitcher_scrub_step, stitcher_err_single, stitcher_err_double;
  logic [8:0]  stitcher_err_addr;
  logic        frame_drop_stitcher, stitcher_mismatch;
  logic        stitch_rst;

  reset_tap stitch_core_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                               .rst(stitch_rst));

  /* verilator lint_off PINCONNECTEMPTY */
  stitcher stitch (
    .clk(core_clk), .rst(stitch_rst),
    .oq_valid, .oq_ready, .oq_data, .done_valid, .done_slot, .done_hdr, .done_crc,
    .rd_en, .rd_slot, .rd_addr, .rd_valid, .rd_data, .rd_double, .free_valid, .free_slot,
    .tx_valid, .tx_ready(tx_ready_core), .tx_code, .tx_flush,
    .scrub_step(stitcher_scrub_step), .scrub_wrap(), .err_single(stitcher_err_single),
    .err_double(stitcher_err_double), .err_addr(stitcher_err_addr), .frame_drop(frame_drop_stitcher),
    .mismatch(stitcher_mismatch)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // TRANSMITTER
  // ==========================================================================
  logic        tx_training, tx_high_water_clear, tx_scrub_step;
  logic        tx_scrub_single, tx_scrub_double;
  logic [9:0]  tx_scrub_addr;
  logic [10:0] tx_fifo_level, tx_high_water;
  logic [23:0] tx_data_packets, tx_idle_packets, tx_training_packets;
  logic [15:0] tx_single_errors, tx_double_errors;
  logic        tx_training_active, tx_link_ready, tx_gearing_ready, tx_mismatch;
  logic        frame_sent, tx_frame_dropped;
  logic        tx_div_clk;                   // the clock plan's tx_clk, named apart from the pin

  /* verilator lint_off PINCONNECTEMPTY */
  tx_link transmitter (
    .core_clk, .core_rst_request, .core_rst_chains, .tx_valid, .tx_ready(tx_ready_core), .tx_code, .tx_flush,
    .training(tx_training), .high_water_clear(tx_high_water_clear), .scrub_step(tx_scrub_step),
    .scrub_wrap(), .scrub_single(tx_scrub_single), .scrub_double(tx_scrub_double),
    .scrub_addr(tx_scrub_addr), .fifo_level(tx_fifo_level), .high_water(tx_high_water),
    .data_packets(tx_data_packets), .idle_packets(tx_idle_packets),
    .training_packets(tx_training_packets), .single_errors(tx_single_errors),
    .double_errors(tx_double_errors), .read_double(), .frame_sent, .frame_dropped(tx_frame_dropped),
    .training_active(tx_training_active),
    .link_ready(tx_link_ready), .gearing_ready(tx_gearing_ready), .mismatch(tx_mismatch),
    .tx_rst_in(tx_rst_request), .tx_eclk, .tx_clk(tx_div_clk), .link_word(),
    .lane(tx_data), .lane_clock(tx_clk), .mm_ready(tx_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // MONITOR EVENTS
  // ==========================================================================
  logic [3:0] link_lock_lost, link_framing_error;
  logic       frame_accepted, frame_drop_slot, frame_drop_sram_reset, frame_drop_core_reset, frame_drop_tx;
  logic [1:0] tx_err_single, tx_err_double;
  logic       events_ingest_rst, events_core_rst, events_sram_power_rst;

  reset_tap events_ingest_reset (.clk(ingest_clk), .rst_request(ingest_rst_request), .chains(ingest_rst_chains),
                                 .rst(events_ingest_rst));
  reset_tap events_core_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                               .rst(events_core_rst));
  reset_tap events_sram_power_reset (.clk(sram_clk), .rst_request(sram_power_rst_request),
                                     .chains(sram_power_rst_chains), .rst(events_sram_power_rst));

  pcu_events events (
    .ingest_clk, .ingest_rst(events_ingest_rst), .lock_lost_count, .framing_error_count, .link_status_clear,
    .link_lock_lost, .link_framing_error,
    .core_clk, .core_rst(events_core_rst), .frame_accepted_core, .frame_drop_slot_core, .frame_drop_sram_reset_core,
    .frame_drop_core_held, .frame_drop_stitcher, .frame_drop_flush(tx_frame_dropped), .frame_drop_tx,
    .tx_single_errors, .tx_double_errors, .tx_err_single, .tx_err_double,
    .sram_clk, .sram_power_rst(events_sram_power_rst), .frame_drop_core_writer, .frame_accepted, .frame_drop_slot,
    .frame_drop_sram_reset, .frame_drop_core_reset
  );

  // ==========================================================================
  // STATUS WORDS
  // ==========================================================================
  logic [7:0][31:0] link_status, core_status;
  logic [3:0][31:0] sram_status;

  assign link_status[0] = {acq_state, sample_running, frame_open, cal_valid, read_phase, window_high,
                           boundary, cal_links, flag_spread, flag_recal, flag_relock, flag_cut,
                           3'd0, link_aligned, link_locked};
  assign link_status[1] = {cut_count, link_deskew_fault};

  for (genvar link = 0; link < 4; link++) begin : link_word
    assign link_status[2 + link] = {lb_high_water[link], link_arrival[link], link_spacing[link],
                                    link_deskew[link], 7'd0};
  end

  assign link_status[6] = {lock_lost_count[1], lock_lost_count[0]};
  assign link_status[7] = {lock_lost_count[3], lock_lost_count[2]};

  assign sram_status[0] = {sram_double_count[0], sram_single_count[0]};
  assign sram_status[1] = {sram_double_count[1], sram_single_count[1]};
  assign sram_status[2] = {fill_busy[0], 11'd0, sram_double_addr[0]};
  assign sram_status[3] = {fill_busy[1], 11'd0, sram_double_addr[1]};

  logic [2:0] lock_seen;

  sync_bit #(.W(3)) lock_status (.clk(core_clk), .rst(1'b0), .d({lock_c, lock_b, lock_a}), .q(lock_seen));

  assign core_status[0] = {8'd0, tx_data_packets};
  assign core_status[1] = {8'd0, tx_idle_packets};
  assign core_status[2] = {8'd0, tx_training_packets};
  assign core_status[3] = {tx_double_errors, tx_single_errors};
  assign core_status[4] = {tx_training_active, tx_link_ready, tx_gearing_ready, tx_flush, 6'd0,
                           tx_high_water, tx_fifo_level};
  assign core_status[5] = {lock_seen, 15'd0, last_double_slot, last_double_addr};
  assign core_status[6] = '0;
  assign core_status[7] = '0;

  // ==========================================================================
  // REGISTER BUS
  // ==========================================================================
  logic irq_pull;
  logic registers_core_rst, registers_core_hard_rst, registers_ingest_rst, registers_sram_rst;

  reset_tap registers_core_reset (.clk(core_clk), .rst_request(core_rst_request), .chains(core_rst_chains),
                                  .rst(registers_core_rst));
  reset_tap registers_core_hard_reset (.clk(core_clk), .rst_request(core_hard_rst_request),
                                       .chains(core_hard_rst_chains), .rst(registers_core_hard_rst));
  reset_tap registers_ingest_reset (.clk(ingest_clk), .rst_request(ingest_rst_request),
                                    .chains(ingest_rst_chains), .rst(registers_ingest_rst));
  reset_tap registers_sram_reset (.clk(sram_clk), .rst_request(sram_rst_request), .chains(sram_rst_chains),
                                  .rst(registers_sram_rst));

  /* verilator lint_off PINCONNECTEMPTY */
  reg_bus registers (
    .core_clk, .core_rst(registers_core_rst), .core_hard_rst(registers_core_hard_rst), .ingest_clk,
    .ingest_rst(registers_ingest_rst), .sram_clk, .sram_rst(registers_sram_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_pull,
    .soft_rst_core, .soft_rst_ingest, .soft_rst_sram, .soft_rst_tx, .soft_rst_link,
    .link_config_valid(), .acq_enable, .acq_start, .acq_stop, .link_mask, .frame_length, .frame_class,
    .link_status_clear, .link_high_water_clear, .lb_scrub_step, .link_status,
    .link_flag_latency(flag_relock || flag_recal), .link_flag_spread(flag_spread),
    .link_flag_deskew(|link_deskew_fault), .link_lock_lost, .link_framing_error,
    .lb_scrub_single, .lb_scrub_double, .lb_scrub_addr, .link_ingest_mismatch,
    .lb_read_single, .lb_read_double, .lb_read_addr, .link_sram_mismatch,
    .sram_scrub_step, .sram_err_single, .sram_err_double, .sram_err_scrub, .sram_err_addr,
    .sram_mismatch,
    .sram_status, .writer_scrub_step(), .writer_err_single(1'b0), .writer_err_double(1'b0),
    .writer_err_addr(10'd0), .writer_mismatch, .frame_accepted, .frame_drop_slot,
    .frame_drop_sram_reset, .frame_drop_core_reset,
    .cb_scrub_step, .cb_err_single, .cb_err_double, .cb_err_addr, .cb_mismatch,
    .core_status,
    .engine_read_single, .engine_read_double, .engine_read_addr, .engine_mismatch,
    .splitter_scrub_step, .splitter_err_single, .splitter_err_double,
    .splitter_err_addr({1'b0, splitter_err_addr}), .splitter_mismatch,
    .reorder_scrub_step, .reorder_single_count, .reorder_double_count, .reorder_double,
    .reorder_double_slot, .reorder_double_addr, .reorder_mismatch,
    .stitcher_scrub_step, .stitcher_err_single, .stitcher_err_double, .stitcher_err_addr,
    .stitcher_mismatch, .frame_drop_tx, .frame_sent,
    .tx_training, .tx_high_water_clear, .tx_scrub_step, .tx_err_single, .tx_err_double,
    .tx_err_addr(tx_scrub_addr), .tx_mismatch
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign irq_n = irq_pull ? 1'b0 : 1'bz;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_status;
  assign unused_status = ^{lb_scrub_wrap, tx_scrub_single, tx_scrub_double, power_up, reset_mismatch, tx_div_clk,
                           ingest_rst, sram_rst, core_rst};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
