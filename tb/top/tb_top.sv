// Top-level testbench: pcu_top on its pins with front-end, SRAM, mass memory and SPI host models.
module tb_top;

  import regbus_pkg::*;

  parameter int FILL_WORDS = 1 << 20;

  // CLOCKS
  logic ref_clk = 1'b0;
  logic mm_clk  = 1'b0;

  always #12500 ref_clk = !ref_clk;     // 40 MHz board oscillator
  always #5000  mm_clk  = !mm_clk;      // the mass memory's own 100 MHz clock

  // PINS
  wire  [3:0]  fe_clk, fe_frame, fe_sclk;
  wire  [15:0] fe_data;
  wire  [9:0]  tx_data;
  wire         tx_clk, tx_ready;
  wire  [71:0] sa_dq, sb_dq;
  wire  [19:0] sa_addr, sb_addr;
  wire         sa_clk, sa_we_n, sa_adv_ld_n, sa_ce_n, sa_oe_n;
  wire         sb_clk, sb_we_n, sb_adv_ld_n, sb_ce_n, sb_oe_n;
  wire         spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire         irq_n;

  pullup (irq_n);

`ifdef NETLIST
  // The netlist has the fill length built in and takes no parameter.
  pcu_top dut (
`else
  pcu_top #(.SRAM_FILL_WORDS(FILL_WORDS)) dut (
`endif
    .ref_clk, .fe_clk, .fe_frame, .fe_data, .fe_sclk, .tx_data, .tx_clk, .tx_ready,
    .sa_dq, .sa_addr, .sa_clk, .sa_we_n, .sa_adv_ld_n, .sa_ce_n, .sa_oe_n, .sa_clk_fb(sa_clk),
    .sb_dq, .sb_addr, .sb_clk, .sb_we_n, .sb_adv_ld_n, .sb_ce_n, .sb_oe_n, .sb_clk_fb(sb_clk),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n
  );

  // FRONT-ENDS
  wire [3:0][4:0] fe_lane;

  // The full runs send up to three frames of 174,592 periods.
  localparam int SCENE_DEPTH = 1 << 19;

  front_end #(.LINK(0), .DEPTH(SCENE_DEPTH)) fe0 (.sclk(fe_sclk[0]), .link_clk(fe_clk[0]), .lane(fe_lane[0]));
  front_end #(.LINK(1), .DEPTH(SCENE_DEPTH)) fe1 (.sclk(fe_sclk[1]), .link_clk(fe_clk[1]), .lane(fe_lane[1]));
  front_end #(.LINK(2), .DEPTH(SCENE_DEPTH)) fe2 (.sclk(fe_sclk[2]), .link_clk(fe_clk[2]), .lane(fe_lane[2]));
  front_end #(.LINK(3), .DEPTH(SCENE_DEPTH)) fe3 (.sclk(fe_sclk[3]), .link_clk(fe_clk[3]), .lane(fe_lane[3]));

  for (genvar link = 0; link < 4; link++) begin : lanes
    assign fe_data[4*link +: 4] = fe_lane[link][3:0];
    assign fe_frame[link]       = fe_lane[link][4];
  end

  // SRAM CHANNELS
  // A two-state simulator cannot see a released bus, so the models take the
  // controllers' drive enables from inside the pads. A netlist has no such names, and
  // there the models take every bit of a write as driven.
`ifdef VERILATOR
  localparam bit TWO_STATE = 1'b1;
`else
  localparam bit TWO_STATE = 1'b0;
`endif
`ifdef NETLIST
  wire [1:0][71:0] pad_driven = '1;
`else
  wire [1:0][71:0] pad_driven = ~dut.pad_dq_t;
`endif

  sram_model #(.NAME("sram_a"), .USE_DRIVEN(TWO_STATE)) sram_a (
    .clk(sa_clk), .addr(sa_addr), .we_n(sa_we_n), .adv_ld_n(sa_adv_ld_n), .ce_n(sa_ce_n),
    .oe_n(sa_oe_n), .dq(sa_dq), .driven(pad_driven[0])
  );
  sram_model #(.NAME("sram_b"), .USE_DRIVEN(TWO_STATE)) sram_b (
    .clk(sb_clk), .addr(sb_addr), .we_n(sb_we_n), .adv_ld_n(sb_adv_ld_n), .ce_n(sb_ce_n),
    .oe_n(sb_oe_n), .dq(sb_dq), .driven(pad_driven[1])
  );

  // MASS MEMORY
  mass_memory #(.FAST(1'b0), .NAME("mass_memory")) mm (
    .mm_clk, .lane(tx_data), .lane_clock(tx_clk), .word_clk(1'b0), .word_in(40'd0),
    .link_ready(tx_ready), .ready(tx_ready)
  );

  // The model restarts its word boundary search from an event control on its lost
  // lock count, which does not always fire under Verilator after a reset of the
  // transmitter. The count is polled here as well, so a lost lock always restarts
  // the search.
  int mm_lost_seen = 0;

  always @(posedge mm_clk)
    if (mm.lost_locks != mm_lost_seen) begin
      mm_lost_seen = mm.lost_locks;
      if (!mm.locked) mm.lanes.word_phase = -1;
    end

  // HOST
  spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // ==========================================================================
  // CHECKS AND RECORDS
  // ==========================================================================
  int    errors = 0;
  string out_dir;
  int    events_file;

  task automatic fail(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endtask

  // EVENT RECORD
  // Every open event of the link receiver group is written with the front-ends'
  // sample index at that moment, so the checker can compare the latency of every
  // frame. Frame events, order queue entries, domain resets and transmitter flushes
  // are written too, for the checker and for debugging.
  int     opens = 0;

  function automatic void record(input string text);
    if (events_file != 0) begin
      $fdisplay(events_file, "%s %0t", text, $realtime);
      $fflush(events_file);
    end
  endfunction

`ifndef NETLIST
  always @(posedge dut.ingest_clk)
    if (dut.links.event_valid && dut.links.event_ready) begin
      if (dut.links.event_data[31:30] == 2'b01) begin
        record($sformatf("open %0d %0d", opens, fe0.edges));
        opens++;
      end else begin
        record($sformatf("event %08h %0d", dut.links.event_data, fe0.edges));
      end
    end

  always @(posedge dut.sram_clk)
    if (dut.ev_valid && dut.ev_ready) record($sformatf("writer_event %08h", dut.ev_data));

  // Frames lost in a group reach counters 0x05D and 0x05E one at a time, so every such
  // event is recorded where the register bus takes it, to place a core reset in the count.
  always @(posedge dut.sram_clk) begin
    if (dut.frame_drop_sram_reset) record("drop_sram_reset");
    if (dut.frame_drop_core_reset) record("drop_core_reset");
  end

  always @(posedge dut.core_clk) begin
    if (dut.oq_valid && dut.oq_ready)
      case (dut.oq_data[71:70])
        2'd0:    record($sformatf("order_start %0d %0d", dut.oq_data[68:37], dut.oq_data[36:17]));
        2'd2:    record("order_missing");
        2'd3:    record($sformatf("order_end %0b", dut.oq_data[2:0]));
        default: ;
      endcase
    if (dut.frame_drop_stitcher) record("stitcher_drop");
    if (dut.tx_frame_dropped)    record("flush_drop");
    if (dut.frame_sent)          record("frame_sent");
  end

  // Stop commands and frame closes are recorded with the sample index of their ingest
  // cycle, so the checker can compare where each stopped frame ends.
  logic stop_last = 1'b0, start_last = 1'b0, open_last = 1'b0;

  always @(posedge dut.ingest_clk) begin
    if (dut.acq_stop && !stop_last)   record($sformatf("stop %0d", fe0.edges));
    if (dut.acq_start && !start_last) record($sformatf("start %0d", fe0.edges));
    if (!dut.frame_open && open_last) record($sformatf("close %0d", fe0.edges));
    stop_last  <= dut.acq_stop;
    start_last <= dut.acq_start;
    open_last  <= dut.frame_open;
  end

  always @(dut.ingest_rst)      record($sformatf("ingest_rst %0b", dut.ingest_rst));
  always @(dut.sram_rst)        record($sformatf("sram_rst %0b", dut.sram_rst));
  always @(dut.core_rst)        record($sformatf("core_rst %0b", dut.core_rst));
  always @(dut.tx_rst_request)  record($sformatf("tx_rst %0b", dut.tx_rst_request));
  always @(dut.link_rst_request) record($sformatf("link_rst %04b", dut.link_rst_request));
  always @(dut.tx_flush)        record($sformatf("tx_flush %0b", dut.tx_flush));
`endif

  // LINK BUFFER HIGH-WATER MARKS
  int lb_high [4] = '{0, 0, 0, 0};

`ifndef NETLIST
  always @(posedge dut.ingest_clk)
    for (int link = 0; link < 4; link++)
      if (int'(dut.lb_high_water[link]) > lb_high[link]) lb_high[link] = int'(dut.lb_high_water[link]);
`endif

  // SRAM WRITES
  // Every write command on the SRAM pins outside the fill is counted per frame slot,
  // with the highest slot offset it reached, so the checker can tell that no frame
  // wrote past its own extent into the rest of its slot or the next one. The fill's
  // last commands reach the pins a few cycles after fill_busy falls, so the count
  // waits eight cycles more.
  longint slot_writes [2][2] = '{'{0, 0}, '{0, 0}};
  int     slot_top [2][2]    = '{'{-1, -1}, '{-1, -1}};

`ifndef NETLIST
  logic [1:0][7:0] fill_recent = '1;

  always @(posedge dut.sram_clk)
    for (int channel = 0; channel < 2; channel++)
      fill_recent[channel] <= {fill_recent[channel][6:0], dut.fill_busy[channel] || dut.sram_rst};

  task automatic note_write(input int channel, input logic [19:0] address);
    int slot, offset;
    slot   = int'(address[19]);
    offset = int'(address[18:0]);
    slot_writes[channel][slot]++;
    if (offset > slot_top[channel][slot]) slot_top[channel][slot] = offset;
  endtask

  always @(posedge sa_clk)
    if (released && fill_recent[0] == '0 && sa_ce_n === 1'b0 && sa_adv_ld_n === 1'b0 && sa_we_n === 1'b0)
      note_write(0, sa_addr);

  always @(posedge sb_clk)
    if (released && fill_recent[1] == '0 && sb_ce_n === 1'b0 && sb_adv_ld_n === 1'b0 && sb_we_n === 1'b0)
      note_write(1, sb_addr);
`endif

  // SRAM CLOCK PHASE
  // The lag of sram_clk_out behind sram_clk at every edge after the power-up reset.
  real sram_clk_rise = -1.0;
  real sram_lag_min  = 1.0e9;
  real sram_lag_max  = -1.0;

`ifndef NETLIST
  always @(posedge dut.sram_clk) sram_clk_rise = $realtime;

  always @(posedge dut.sram_clk_out)
    if (released && sram_clk_rise >= 0.0) begin
      if ($realtime - sram_clk_rise < sram_lag_min) sram_lag_min = $realtime - sram_clk_rise;
      if ($realtime - sram_clk_rise > sram_lag_max) sram_lag_max = $realtime - sram_clk_rise;
    end
`endif

  // RESETS RELEASED
  // The netlist keeps no name for the power-up reset, so there the checks start 10 us
  // after time zero, after the PLLs have locked and the power-up reset has ended.
  logic released = 1'b0;

`ifdef NETLIST
  initial #10000000 released = 1'b1;
`else
  always @(posedge ref_clk) released <= !dut.power_up;
`endif

  // OUTPUT TRACE
  // Every output at every ref_clk edge after the power-up reset, for the comparison of
  // runs from different random power-up states.
  int outputs_file = 0;

  initial begin
    string path;
    if ($value$plusargs("outputs=%s", path)) outputs_file = $fopen(path, "w");
  end

`ifndef NETLIST
  always @(posedge ref_clk)
    if (outputs_file != 0 && released)
      $fdisplay(outputs_file, "%h %h %h %h %h %h %h %h %h %h %h %h", fe_sclk, tx_clk, tx_data, sa_clk,
                {sa_we_n, sa_adv_ld_n, sa_ce_n, sa_oe_n}, sa_addr, dut.pad_dq_o[0] & ~dut.pad_dq_t[0], sb_clk,
                {sb_we_n, sb_adv_ld_n, sb_ce_n, sb_oe_n}, sb_addr, dut.pad_dq_o[1] & ~dut.pad_dq_t[1],
                {spi_miso, irq_n});
`endif

  // CONTROL OUTPUTS
  // Once every reset has been released, no control output may be unknown.
  always @(posedge ref_clk)
    if (released && $isunknown({fe_sclk, tx_clk, sa_clk, sa_we_n, sa_adv_ld_n, sa_ce_n, sa_oe_n,
                                      sb_clk, sb_we_n, sb_adv_ld_n, sb_ce_n, sb_oe_n, spi_miso, irq_n}))
      fail("a control output is unknown");

  // PROGRESS
  int progress_us = 0;


  initial begin
    if (!$value$plusargs("progress_us=%d", progress_us)) progress_us = 0;
    if (progress_us > 0)
      forever begin
        #(longint'(progress_us) * 1000000);
        $display("%t progress: %0d frames opened, %0d data packets", $realtime, opens, mm.data_count);
        $fflush();
      end
  end

  // ==========================================================================
  // HOST ACCESS
  // ==========================================================================
  task automatic reg_write(input logic [14:0] address, input logic [31:0] data);
    logic [7:0] status;
    host.write(address, data, status);
    if (status[7:5] != 3'b101 || status[4]) fail($sformatf("write %03h: status %02h", address, status));
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] data);
    logic [7:0] status;
    host.read(address, data, status);
    if (status[7:5] != 3'b101 || status[4] || status[3])
      fail($sformatf("read %03h: status %02h", address, status));
  endtask

  // ==========================================================================
  // FRONT-END SETTINGS
  // ==========================================================================
  task automatic set_link(input int link, input int phase_ps, input int skew [5], input int drift_ps,
                          input int drift_period_ns, input int restart_ns);
    case (link)
      0: begin fe0.phase_ps = phase_ps; fe0.skew_ps = skew; fe0.drift_ps = drift_ps;
               fe0.drift_period_ns = drift_period_ns; fe0.restart_ns = restart_ns; end
      1: begin fe1.phase_ps = phase_ps; fe1.skew_ps = skew; fe1.drift_ps = drift_ps;
               fe1.drift_period_ns = drift_period_ns; fe1.restart_ns = restart_ns; end
      2: begin fe2.phase_ps = phase_ps; fe2.skew_ps = skew; fe2.drift_ps = drift_ps;
               fe2.drift_period_ns = drift_period_ns; fe2.restart_ns = restart_ns; end
      default: begin fe3.phase_ps = phase_ps; fe3.skew_ps = skew; fe3.drift_ps = drift_ps;
               fe3.drift_period_ns = drift_period_ns; fe3.restart_ns = restart_ns; end
    endcase
  endtask

  task automatic load_link(input int link, input string path);
    case (link)
      0: fe0.load(path);
      1: fe1.load(path);
      2: fe2.load(path);
      default: fe3.load(path);
    endcase
  endtask

  task automatic framing_error(input int link, input longint period);
    case (link)
      0: fe0.error_periods.push_back(period);
      1: fe1.error_periods.push_back(period);
      2: fe2.error_periods.push_back(period);
      default: fe3.error_periods.push_back(period);
    endcase
  endtask

  task automatic dropout(input int link, input longint first, input int periods);
    case (link)
      0: begin fe0.dropout_first = first; fe0.dropout_periods = periods; end
      1: begin fe1.dropout_first = first; fe1.dropout_periods = periods; end
      2: begin fe2.dropout_first = first; fe2.dropout_periods = periods; end
      default: begin fe3.dropout_first = first; fe3.dropout_periods = periods; end
    endcase
  endtask

  // The SRAM request ports of the channels in the mask are held busy, as another
  // master on the channel would: the controller sees no request and the splitter no
  // ready, so no transfer is taken on either side. Forces and releases fall on a
  // falling edge of sram_clk. A released register keeps its forced value until its
  // next clock edge, so ready is released a cycle before valid. Released together,
  // the controller took one write that the splitter then sent again.
  task automatic hold_channels(input int mask, input longint hold_ns);
`ifndef NETLIST
    @(negedge dut.sram_clk);
    record($sformatf("hold %0d %0d", mask, fe0.edges));
    case (mask)
      1: begin force dut.req_valid[0] = 1'b0; force dut.req_ready[0] = 1'b0; end
      2: begin force dut.req_valid[1] = 1'b0; force dut.req_ready[1] = 1'b0; end
      default: begin force dut.req_valid = 2'b00; force dut.req_ready = 2'b00; end
    endcase
    #(hold_ns * 1000);
    @(negedge dut.sram_clk);
    case (mask)
      1:       release dut.req_ready[0];
      2:       release dut.req_ready[1];
      default: release dut.req_ready;
    endcase
    @(negedge dut.sram_clk);
    case (mask)
      1:       release dut.req_valid[0];
      2:       release dut.req_valid[1];
      default: release dut.req_valid;
    endcase
    record($sformatf("release %0d %0d", mask, fe0.edges));
`else
    fail("no SRAM channel can be held in a netlist");
`endif
  endtask

  function automatic int beyond_scene();
    return fe0.beyond_scene + fe1.beyond_scene + fe2.beyond_scene + fe3.beyond_scene;
  endfunction

  // ==========================================================================
  // WAITS
  // ==========================================================================
  task automatic wait_opens(input int count, input longint timeout_ns);
    longint limit;
    limit = longint'($realtime / 1000.0) + timeout_ns;
    while (opens < count && longint'($realtime / 1000.0) < limit) #100000;
    if (opens < count) fail($sformatf("only %0d of %0d frames opened", opens, count));
  endtask

  // The output is drained once the mass memory has taken IDLE_RUN idle packets in a
  // row, about 59 us, with no data packet among them. The run must be longer than a
  // chunk read and the coding of a whole chunk (27 us), or the drain ends between the
  // close of a long frame and its first packet. At 24 packets it did so in span.
  localparam int IDLE_RUN = 64;

  task automatic drain(input longint timeout_ns);
    longint limit;
    int     data_seen, idle_seen;
    limit     = longint'($realtime / 1000.0) + timeout_ns;
    data_seen = mm.data_count;
    idle_seen = mm.idle_count;
    while (longint'($realtime / 1000.0) < limit) begin
      #1000000;
      if (mm.data_count != data_seen) begin
        data_seen = mm.data_count;
        idle_seen = mm.idle_count;
      end else if (mm.idle_count - idle_seen >= IDLE_RUN) begin
        return;
      end
    end
    fail("the output did not drain");
  endtask

  task automatic wait_fill(input longint timeout_ns);
    logic [31:0] word;
    longint      limit;
    limit = longint'($realtime / 1000.0) + timeout_ns;
    for (int channel = 0; channel < 2; channel++) begin
      do begin
        #10000000;
        reg_read(BASE_SRAM_STATUS + 15'(2 + channel), word);
      end while (word[31] && longint'($realtime / 1000.0) < limit);
      if (word[31]) fail($sformatf("the fill of SRAM channel %0d did not finish", channel));
    end
  endtask

  // ==========================================================================
  // REPORT
  // ==========================================================================
  task automatic report(input string path, input int slots [$]);
    int          file;
    logic [31:0] value;
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    foreach (slots[index]) begin
      reg_read(BASE_COUNTERS + 15'(slots[index]), value);
      $fdisplay(file, "counter %0d %0d", slots[index], value);
    end
    reg_read(ADDR_IRQ_STATUS, value);
    $fdisplay(file, "irq_status %0d", value);
    reg_read(BASE_CORE_STATUS + 15'd4, value);
    $fdisplay(file, "core_status 4 %0d", value);
    for (int link = 0; link < 4; link++) begin
      reg_read(BASE_LINK_STATUS + 15'(2 + link), value);
      $fdisplay(file, "link_status %0d %0d", 2 + link, value);
    end
    for (int link = 0; link < 4; link++) $fdisplay(file, "lb_high_water %0d %0d", link, lb_high[link]);
`ifndef NETLIST
    for (int channel = 0; channel < 2; channel++)
      for (int slot = 0; slot < 2; slot++)
        $fdisplay(file, "sram_slot %0d %0d %0d", 2 * channel + slot, slot_writes[channel][slot],
                  slot_top[channel][slot]);
    $fdisplay(file, "sram_clk_lag_ps %0d %0d", longint'(sram_lag_min), longint'(sram_lag_max));
`endif
    $fdisplay(file, "opens %0d", opens);
    $fdisplay(file, "beyond_scene %0d", beyond_scene());
    $fdisplay(file, "mm_errors %0d", mm.errors);
    $fdisplay(file, "mm_late_max %0d", mm.late_max);
    $fdisplay(file, "mm_locks %0d", mm.locks);
    $fdisplay(file, "mm_packets %0d %0d %0d", mm.data_count, mm.idle_count, mm.training_count);
    begin
      longint first_ps, last_ps;
      first_ps = -1;
      last_ps  = -1;
      foreach (mm.packets[index])
        if (mm.packets[index].header[15:14] == 2'd0) begin
          if (first_ps < 0) first_ps = mm.packets[index].time_ps;
          last_ps = mm.packets[index].time_ps;
        end
      $fdisplay(file, "mm_data_time %0d %0d", first_ps, last_ps);
    end
    $fdisplay(file, "sram_protocol %0d %0d", sram_a.protocol_count + sram_a.turnaround_count,
              sram_b.protocol_count + sram_b.turnaround_count);
    $fdisplay(file, "sim_time_ns %0d", longint'($realtime / 1000.0));
    $fdisplay(file, "tb_errors %0d", errors);
    $fclose(file);
  endtask

  // ==========================================================================
  // ALIGNED WRITES
  // ==========================================================================
  // A host write can be started so that its 64th SCK edge, where it takes effect,
  // falls a given time before a sample clock edge counted from the last frame open.
  // Frames of a running acquisition open every FRAME_LENGTH periods, so this places a
  // reset or a command at a chosen point of the next frame.
  longint open_edge = -1;
  real    fill_end_ps = -1.0;

`ifndef NETLIST
  always @(posedge dut.ingest_clk)
    if (dut.links.event_valid && dut.links.event_ready && dut.links.event_data[31:30] == 2'b01)
      open_edge = fe0.edges;

  // The end of every SRAM fill, with the sample index, so the checker knows which frame
  // opens found the domain down.
  logic fill_last = 1'b0;

  always @(posedge dut.sram_clk) begin
    if (fill_last && dut.fill_busy == 2'b00 && !dut.sram_rst) begin
      record($sformatf("fill_end %0d", fe0.edges));
      fill_end_ps = $realtime;
    end
    fill_last <= dut.fill_busy != 2'b00;
  end
`endif

  // The link buffer's high-water register is reset with ingest_clk, so the level seen
  // by the testbench is followed from the last ingest reset as well.
`ifndef NETLIST
  always @(posedge dut.ingest_rst) lb_high = '{0, 0, 0, 0};
`endif

  task automatic sample_edges(input longint count);
    while (fe0.edges < count) begin
      @(posedge fe_sclk[0]);
      #1;
    end
  endtask

  task automatic align_write(input longint periods, input longint lead_ns);
    longint target, first, effect_ps;
    real    previous_ps, period_ps, start_ps;
    if (open_edge < 0) begin
      fail("align: no frame has opened yet");
      return;
    end
    target    = open_edge + periods;
    effect_ps = host.cs_setup + 63 * 2 * host.half_period;
    first     = target - (lead_ns * 1000 + effect_ps) / 50000 - 3;
    if (fe0.edges >= first - 1) begin
      fail($sformatf("align: sample edge %0d is already past, %0d seen", first - 1, fe0.edges));
      return;
    end
    sample_edges(first - 1);
    previous_ps = $realtime;
    sample_edges(first);
    period_ps = $realtime - previous_ps;
    start_ps  = $realtime + real'(target - first) * period_ps - real'(lead_ns * 1000 + effect_ps);
    if (start_ps > $realtime) #(start_ps - $realtime);
    record($sformatf("aligned %0d %0d %0d", target, lead_ns, fe0.edges));
  endtask

  // The same for a time before the last word of the SRAM fill that follows the last
  // release of the SRAM domain reset. The fill writes one word a sram_clk cycle.
  real fill_start_ps = -1.0;

`ifndef NETLIST
  always @(negedge dut.sram_rst) fill_start_ps = $realtime;
`endif

  task automatic align_fill(input longint lead_ns);
    longint effect_ps;
    real    previous_ps, period_ps, start_ps;
    if (fill_start_ps < 0.0) begin
      fail("align_fill: no SRAM reset has been released");
      return;
    end
`ifndef NETLIST
    @(posedge dut.sram_clk);
    previous_ps = $realtime;
    @(posedge dut.sram_clk);
    period_ps = $realtime - previous_ps;
`else
    period_ps = 0.0;
`endif
    effect_ps = host.cs_setup + 63 * 2 * host.half_period;
    start_ps  = fill_start_ps + real'(FILL_WORDS) * period_ps - real'(lead_ns * 1000 + effect_ps);
    if (start_ps < $realtime) begin
      fail($sformatf("align_fill: the write would have to start at %0.0f ps", start_ps));
      return;
    end
    #(start_ps - $realtime);
    record($sformatf("aligned_fill %0d %0d", lead_ns, fe0.edges));
  endtask

  task automatic wait_more_opens(input int count, input longint timeout_ns);
    wait_opens(opens + count, timeout_ns);
  endtask

  // The same against the first frame open after the end of the fill that follows the
  // last release of the SRAM domain reset. Frames open every `length` periods, so the
  // open after the fill is a frame length after the last one before it.
  task automatic align_after_fill(input longint length, input longint lead_ns, input longint timeout_ns);
    real limit;
    limit = $realtime + real'(timeout_ns) * 1000.0;
`ifndef NETLIST
    while (!(fill_start_ps >= 0.0 && fill_end_ps > fill_start_ps) && $realtime < limit) @(posedge dut.sram_clk);
`endif
    if (!(fill_start_ps >= 0.0 && fill_end_ps > fill_start_ps)) begin
      fail("align_after_fill: the fill did not end");
      return;
    end
    align_write(length, lead_ns);
  endtask

  // EVENTS TIMED AGAINST THE LINKS
  // ==========================================================================
  // Time from the start of a host transaction to its 64th rising SCK edge, when a
  // write takes effect.
  function automatic real spi_last_edge_ps();
    return real'(host.cs_setup + 126 * host.half_period);
  endfunction

  // First bit of a link's framing word on its lane, after the sample clock edge of the
  // period that sends it.
  function automatic real word_start_ps(input int link);
    case (link)
      0:       return real'(fe0.LEAD_PS + fe0.phase_ps + fe0.skew_ps[4] - fe0.HALF_PS / 2);
      1:       return real'(fe1.LEAD_PS + fe1.phase_ps + fe1.skew_ps[4] - fe1.HALF_PS / 2);
      2:       return real'(fe2.LEAD_PS + fe2.phase_ps + fe2.skew_ps[4] - fe2.HALF_PS / 2);
      default: return real'(fe3.LEAD_PS + fe3.phase_ps + fe3.skew_ps[4] - fe3.HALF_PS / 2);
    endcase
  endfunction

  // Sample clock edges, counted as the front-ends count them.
  longint sclk_count = 0;
  real    sclk_last  = 0.0;

  always @(posedge fe_sclk[0]) begin
    sclk_last = $realtime;
    sclk_count++;
  end

`ifndef NETLIST
  localparam real CORE_PERIOD_PS = 100000.0 / 9.0;
  localparam real LINK_PERIOD_PS = 6250.0;

  // RING POSITION AT A LINK RESET
  // The ring's write pointer and lap after every link_clk edge. A link reset asserts
  // the ring's reset at once, and the position recorded is the entry the ring would
  // have written next. The reset counts as inside a frame when the link was locked at
  // the frame's open and has not lost lock since, so its words are still samples.
  logic [4:0] ring_state [4]   = '{5'd0, 5'd0, 5'd0, 5'd0};
  real        ring_edge [4]    = '{0.0, 0.0, 0.0, 0.0};
  real        ring_rise [4]    = '{-1.0, -1.0, -1.0, -1.0};
  bit         ring_covered [4][32];
  logic [3:0] locked_at_open   = '0;
  logic [3:0] lost_in_frame    = '0;
  logic [3:0] locked_last      = '0;

  always @(posedge dut.ingest_clk) begin
    if (dut.links.event_valid && dut.links.event_ready && dut.links.event_data[31:30] == 2'b01) begin
      locked_at_open <= dut.link_locked;
      lost_in_frame  <= '0;
    end else begin
      lost_in_frame <= lost_in_frame | (locked_last & ~dut.link_locked);
    end
    locked_last <= dut.link_locked;
  end

  function automatic bit link_in_frame(input int link);
    return dut.frame_open && locked_at_open[link] && !lost_in_frame[link] && dut.link_locked[link];
  endfunction

  for (genvar link = 0; link < 4; link++) begin : ring_watch
    always @(posedge fe_clk[link]) begin
      #1;
      ring_state[link] = dut.links.receiver[link].rx.ring.state[4:0];
      ring_edge[link]  = $realtime - 1.0;
    end

    always @(posedge dut.links.receiver[link].rx.ring.rst)
      if (released) begin
        bit framed;
        framed          = link_in_frame(link);
        ring_rise[link] = $realtime;
        if (framed) ring_covered[link][ring_state[link]] = 1'b1;
        record($sformatf("ring_reset %0d %0d %0b %0d", link, ring_state[link], framed, sclk_count));
      end
  end

  // LINK STATUS CLEAR
  // Clears and the receivers' count enables in one ingest cycle are recorded, so the
  // checker can tell that a sweep reached the case.
  always @(posedge dut.ingest_clk)
    if (dut.link_status_clear) begin
      record("status_clear");
      for (int link = 0; link < 4; link++) begin
        if (clear_meets_error(link)) record($sformatf("clear_meets %0d error", link));
        if (clear_meets_lost(link))  record($sformatf("clear_meets %0d lost", link));
      end
    end

  function automatic bit clear_meets_error(input int link);
    case (link)
      0:       return dut.links.receiver[0].rx.ctrl.count_error;
      1:       return dut.links.receiver[1].rx.ctrl.count_error;
      2:       return dut.links.receiver[2].rx.ctrl.count_error;
      default: return dut.links.receiver[3].rx.ctrl.count_error;
    endcase
  endfunction

  function automatic bit clear_meets_lost(input int link);
    case (link)
      0:       return dut.links.receiver[0].rx.ctrl.count_lost;
      1:       return dut.links.receiver[1].rx.ctrl.count_lost;
      2:       return dut.links.receiver[2].rx.ctrl.count_lost;
      default: return dut.links.receiver[3].rx.ctrl.count_lost;
    endcase
  endfunction

  // LINK RESETS AT EVERY RING POSITION
  // Each reset is aimed at a position of the ring that no reset inside a frame has
  // reached yet. A register write takes effect at a core_clk edge a fixed number of
  // cycles after its 64th SCK edge, so that edge is placed half a core_clk period ahead
  // of the aimed one. The number of cycles is learnt from every reset.
  real ring_latency = 4.5 * CORE_PERIOD_PS;

  function automatic bit ring_complete(input int link);
    for (int index = 0; index < 32; index++) if (!ring_covered[link][index]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_aim(input int link);
    real core_edge, landing, edge_at, start;
    int  ahead, aim, steps, position;
    @(posedge dut.core_clk);
    core_edge = $realtime;
    ahead     = int'($ceil((spi_last_edge_ps() + ring_latency + 20000.0) / CORE_PERIOD_PS));
    aim       = 0;
    for (int index = 0; index < 40; index++) begin
      landing  = core_edge + CORE_PERIOD_PS * real'(ahead + index);
      steps    = int'($floor((landing - ring_edge[link]) / LINK_PERIOD_PS));
      position = (int'(ring_state[link]) + steps) % 32;
      if (!ring_covered[link][position]) begin
        aim = index;
        break;
      end
    end
    landing = core_edge + CORE_PERIOD_PS * real'(ahead + aim);
    edge_at = landing - ring_latency;
    start   = edge_at - spi_last_edge_ps();
    if (start > $realtime) #(start - $realtime);
    reg_write(ADDR_SOFT_RESET, 32'd1 << (4 + link));
    if (ring_rise[link] > edge_at)
      ring_latency = CORE_PERIOD_PS * ($ceil((ring_rise[link] - edge_at) / CORE_PERIOD_PS) - 0.5);
  endtask

  // In every frame up to three links that carry data are reset one after the other,
  // and at least one link that carries data is left whole, because its chunks place
  // the frame in the scene. A link in reset gets filler for the rest of its frame, so
  // a frame takes one reset a link. The last link is released at the end.
  task automatic ring_sweep(input logic [3:0] links, input longint timeout_ns);
    int  seen, rotation, picked, carrying;
    int  chosen [3];
    real limit;
    bit  done;
    limit    = $realtime + real'(timeout_ns) * 1000.0;
    seen     = opens;
    rotation = 0;
    forever begin
      done = 1'b1;
      for (int link = 0; link < 4; link++) if (links[link] && !ring_complete(link)) done = 1'b0;
      if (done || $realtime >= limit) break;

      while (opens == seen && $realtime < limit) begin
        @(posedge dut.ingest_clk);
        #1;
      end
      seen = opens;

      carrying = 0;
      for (int link = 0; link < 4; link++) carrying += int'(link_in_frame(link));
      picked = 0;
      for (int step = 0; step < 4; step++) begin
        int link;
        link = (rotation + step) % 4;
        if (picked < 3 && picked < carrying - 1 && links[link] && link_in_frame(link) && !ring_complete(link)) begin
          chosen[picked] = link;
          picked++;
        end
      end
      rotation = (rotation + 1) % 4;

      for (int index = 0; index < picked; index++) ring_aim(chosen[index]);
      if (picked > 0) reg_write(ADDR_SOFT_RESET, 32'd0);
    end
    if (!done) fail("the link resets did not reach every ring position in time");
  endtask

  // INGEST RESET AGAINST A FRAME OPEN
  // The 64th SCK edge of the reset falls `offset_ps` after the open event of the frame
  // that follows the next one to open. Frames are back to back, so that open comes a
  // frame length after the next one.
  task automatic reset_at_open(input int length, input longint offset_ps, input longint timeout_ns);
    int  seen;
    real limit, edge_at;
    seen  = opens;
    limit = $realtime + real'(timeout_ns) * 1000.0;
    while (opens == seen && $realtime < limit) begin
      @(posedge dut.ingest_clk);
      #1;
    end
    if (opens == seen) begin
      fail("no frame opened ahead of a timed ingest reset");
      return;
    end
    edge_at = $realtime - 1.0 + real'(length) * 50000.0 + real'(offset_ps);
    if (edge_at - spi_last_edge_ps() < $realtime) fail("a timed ingest reset came too late to place");
    else #(edge_at - spi_last_edge_ps() - $realtime);
    fork
      begin
        if (edge_at > $realtime) #(edge_at - $realtime);
        record($sformatf("timed_reset %0d %0d %0d", offset_ps, sclk_count - 1, longint'($realtime - sclk_last)));
      end
    join_none
    reg_write(ADDR_SOFT_RESET, 32'h1);
  endtask

  // INGEST RESET AGAINST THE FIRST OPEN OF AN ACQUISITION
  // The first frame of an acquisition opens a fixed time after the sample clock
  // restarts. The testbench learns that time for each mask from the acquisitions before,
  // so a start can be followed by an ingest reset whose 64th SCK edge falls `offset_ps`
  // after the open event expected at the link group.
  real sclk_seen          = -1.0e12;
  real sclk_restart_ps    = -1.0;
  int  sclk_restarts      = 0;
  bit  opened_since_start = 1'b0;
  real first_open_lead [16];

  initial foreach (first_open_lead[mask]) first_open_lead[mask] = -1.0;

  always @(posedge fe_sclk[0]) begin
    if ($realtime - sclk_seen > 75000.0) begin
      sclk_restart_ps    = $realtime;
      sclk_restarts++;
      opened_since_start = 1'b0;
    end
    sclk_seen = $realtime;
  end

  always @(posedge dut.ingest_clk)
    if (dut.links.event_valid && dut.links.event_ready && dut.links.event_data[31:30] == 2'b01
        && sclk_restarts > 0 && !opened_since_start) begin
      opened_since_start = 1'b1;
      first_open_lead[dut.links.event_data[27:24]] = $realtime - sclk_restart_ps;
      record($sformatf("first_open %h %0d", dut.links.event_data[27:24], longint'($realtime - sclk_restart_ps)));
    end

  task automatic start_reset_at_open(input int mask, input longint offset_ps, input longint timeout_ns);
    int  seen;
    real limit, edge_at;
    if (first_open_lead[mask & 15] < 0.0) begin
      fail($sformatf("no acquisition of mask %h has opened a frame to time an ingest reset from", mask));
      return;
    end
    seen  = sclk_restarts;
    limit = $realtime + real'(timeout_ns) * 1000.0;
    reg_write(ADDR_ACQ_COMMAND, 32'h1);
    while (sclk_restarts == seen && $realtime < limit) @(posedge dut.ingest_clk);
    if (sclk_restarts == seen) begin
      fail("the sample clock did not restart ahead of a timed ingest reset");
      return;
    end
    edge_at = sclk_restart_ps + first_open_lead[mask & 15] + real'(offset_ps);
    if (edge_at - spi_last_edge_ps() < $realtime) begin
      fail("a timed ingest reset came too late to place");
      return;
    end
    #(edge_at - spi_last_edge_ps() - $realtime);
    record($sformatf("first_open_reset %0d %0d", offset_ps, longint'(edge_at)));
    reg_write(ADDR_SOFT_RESET, 32'h1);
  endtask

  // EVENT PORT OF THE WRITER
  // Each open event offered to the writer and each change of ev_open, in sram_clk
  // cycles, so the checker can tell how far from the offer every flush fell.
  longint sram_cycles  = 0;
  logic   offer_free   = 1'b1;
  logic   ev_open_last = 1'b1;

  always @(posedge dut.sram_clk) begin
    sram_cycles++;
    if (dut.ev_valid && offer_free && dut.ev_data[31:30] == 2'b01)
      record($sformatf("open_offer %08h %0d", dut.ev_data, sram_cycles));
    if (dut.ev_open != ev_open_last) record($sformatf("ev_open %0b %0d", dut.ev_open, sram_cycles));
    offer_free   <= !dut.ev_valid || dut.ev_ready;
    ev_open_last <= dut.ev_open;
  end

  // WORDS WRITTEN PER FRAME
  // Every write the SRAM controllers take between a frame's SLOT_REQUEST and its
  // FRAME_WRITTEN is marked by chunk and word of the slot. With FRAME_WRITTEN the
  // testbench writes, for each chunk it touched, how many words from the chunk's first
  // were written without a hole, and how many in all.
  logic [511:0] chunk_written [1024];
  longint       frame_in_hand = -1;

  always @(posedge dut.sram_clk) begin
    logic [39:0] message;
    string       text;
    message = dut.splitter.message_in;
    if (dut.splitter.message_push && dut.splitter.message_room && message[39:38] == 2'd0) begin
      frame_in_hand = longint'(message[37:6]);
      foreach (chunk_written[chunk]) chunk_written[chunk] = '0;
    end
    if (dut.splitter.message_push && dut.splitter.message_room && message[39:38] == 2'd2) begin
      text = $sformatf("frame_words %0d %05h %03b", frame_in_hand, message[19:0], message[22:20]);
      foreach (chunk_written[chunk])
        if (chunk_written[chunk] != '0) begin
          int prefix;
          prefix = 0;
          while (prefix < 512 && chunk_written[chunk][prefix]) prefix++;
          text = {text, $sformatf(" %0d:%0d:%0d", chunk, prefix, $countones(chunk_written[chunk]))};
        end
      record(text);
    end
    for (int channel = 0; channel < 2; channel++)
      if (dut.req_valid[channel] && dut.req_ready[channel] && dut.req_write[channel])
        chunk_written[dut.req_addr[channel][18:9]][dut.req_addr[channel][8:0]] = 1'b1;
  end

  // A lock loss may take a link's data only while another link of the frame keeps all
  // of its own, as for the ring resets.
  function automatic bit lock_free(input int link);
    logic [3:0] whole;
    whole = locked_at_open & ~lost_in_frame & dut.link_locked;
    whole[link] = 1'b0;
    return dut.frame_open && dut.link_locked[link] && whole != '0;
  endfunction

  // LINK STATUS CLEAR AGAINST BAD FRAMING WORDS
  // `words` bad framing words in a row on a link, then as many again with a link status
  // clear whose 64th SCK edge falls `offset_ps` after the last of them began on the
  // framing lane. The first group leaves the link's counts above zero for the clear.
  // Four words drop lock, so the second group waits for the relock.
  task automatic clear_at_error(input int link, input int words, input longint offset_ps);
    longint period, first, second;
    real    edge_time, edge_at, limit;
    limit = $realtime + 60000000.0;
    while (words > 1 && !lock_free(link) && $realtime < limit) @(posedge dut.ingest_clk);
    if (words > 1 && !lock_free(link)) begin
      fail($sformatf("link %0d found no frame for its timed lock losses", link));
      return;
    end
    @(posedge fe_sclk[link]);
    #1;
    edge_time = $realtime - 1.0;
    period    = fe0.edges - 1;
    first     = period + ((words > 1) ? 60 : 10);
    second    = period + ((words > 1) ? 160 : 140);
    for (int index = 0; index < words; index++) begin
      framing_error(link, first + index);
      framing_error(link, second + index);
    end
    edge_at = edge_time + real'(second + words - 1 - period) * 50000.0 + word_start_ps(link) + real'(offset_ps);
    if (edge_at - spi_last_edge_ps() < $realtime) fail("a timed link status clear came too late to place");
    else #(edge_at - spi_last_edge_ps() - $realtime);
    record($sformatf("timed_clear %0d %0d %0d", link, words, offset_ps));
    reg_write(ADDR_ACQ_COMMAND, 32'h4);
  endtask

  // LINK STATUS CLEAR AGAINST A RECALIBRATION
  // Status clears, rises of the held calibration and relock edges are recorded with their
  // ingest cycle. A calibration is given the cycle of the edge that set it and a clear the
  // cycle of the edge that took it, so equal cycles mean that the two met.
  longint ingest_cycle   = 0;
  logic   cal_last       = 1'b0;
  real    ingest_last    = 0.0;
  real    recal_sclk     = -1.0;
  real    sclk_restart   = -1.0;
  real    clear_edge     = -1.0;
  real    clear_latency  = 0.0;
  int     clear_measured = 0;
  real    recal_delay [int];
  real    recal_recent   = -1.0;

  always @(posedge fe_sclk[0]) begin
    if (recal_sclk < 0.0 || $realtime - recal_sclk > 75000.0) sclk_restart = $realtime;
    recal_sclk = $realtime;
  end

  always @(posedge dut.ingest_clk) begin
    if (dut.link_status_clear) begin
      record($sformatf("clear_cycle %0d", ingest_cycle));
      if (clear_edge >= 0.0) begin
        clear_latency = (clear_latency * real'(clear_measured) + $realtime - clear_edge) / real'(clear_measured + 1);
        clear_measured++;
        clear_edge = -1.0;
      end
    end
    if (dut.cal_valid && !cal_last) begin
      record($sformatf("calibrated %0d %0h", ingest_cycle - 1, dut.cal_links));
      if (sclk_restart >= 0.0) begin
        recal_delay[int'(dut.cal_links)] = ingest_last - sclk_restart;
        recal_recent = ingest_last - sclk_restart;
      end
    end
    if (dut.links.relock_edge != '0) record($sformatf("relock_edge %0d %0h", ingest_cycle, dut.links.relock_edge));
    cal_last     <= dut.cal_valid;
    ingest_cycle <= ingest_cycle + 1;
    ingest_last  = $realtime;
  end

  // ACQ_COMMAND write with the status clear bit. Its delay from the 64th SCK edge to the
  // ingest cycle that takes the clear is learnt for the timed clears.
  task automatic command_clear(input logic [31:0] command);
    if (!command[2]) fail($sformatf("command_clear %0h has no status clear bit", command));
    clear_edge = $realtime + spi_last_edge_ps();
    reg_write(ADDR_ACQ_COMMAND, command);
  endtask

  // Start, then a status clear against the recalibration that a new link mask brings once
  // the front-ends send again. The clear's 64th SCK edge is placed from the restart of the
  // sample clock by the learnt delays to a calibration with this mask and to a clear's
  // ingest cycle, plus `offset_ps`. A mask not seen yet takes the last calibration's delay.
  int recal_starts = 0;

  task automatic recal_start(input logic [3:0] mask, input longint offset_ps, input longint timeout_ns);
    real issued, limit, delay, edge_at;
    issued = $realtime;
    limit  = $realtime + real'(timeout_ns) * 1000.0;
    record($sformatf("recal_start %0d %0h %0d", recal_starts, mask, offset_ps));
    recal_starts++;
    reg_write(ADDR_ACQ_COMMAND, 32'h1);
    while (sclk_restart < issued && $realtime < limit) @(posedge dut.ingest_clk);
    if (sclk_restart < issued) begin
      fail("the sample clock did not restart after a start");
      return;
    end
    if (recal_delay.exists(int'(mask))) delay = recal_delay[int'(mask)];
    else                                delay = recal_recent;
    if (delay < 0.0 || clear_measured == 0) begin
      fail("no calibration delay or status clear latency learnt before a timed clear");
      return;
    end
    edge_at = sclk_restart + delay - clear_latency + real'(offset_ps);
    if (edge_at - spi_last_edge_ps() < $realtime) fail("a timed status clear came too late to place");
    else #(edge_at - spi_last_edge_ps() - $realtime);
    record($sformatf("recal_clear %0d %0d", recal_starts - 1, longint'(edge_at - sclk_restart)));
    command_clear(32'h4);
  endtask
`endif

  // POWER-UP RUNS
  // ==========================================================================
  // Register reads are written with their status to reads.txt and judged by the
  // checker, so a read that goes wrong does not end the run.
  int reads_file = 0;

  function automatic void note(input string text);
    if (reads_file == 0) reads_file = $fopen({out_dir, "/reads.txt"}, "w");
    if (reads_file == 0) $fatal(1, "cannot write %s/reads.txt", out_dir);
    $fdisplay(reads_file, "%s", text);
    $fflush(reads_file);
  endfunction

  task automatic read_note(input logic [14:0] address);
    logic [31:0] data;
    logic [7:0]  status;
    host.read(address, data, status);
    note($sformatf("read %03h %08h %02h %0d", address, data, status, longint'($realtime / 1000.0)));
  endtask

  // Two bits are flipped in the word `ahead` words past the next one the channel reads.
  // Before the first acquisition every read on the SRAM pins is the scrub walker's, so
  // the walker reaches the word about `ahead` scrub steps later.
  task automatic double_error(input int channel, input int ahead);
    int unsigned reads;
    bit [19:0]   address;
    bit          found;
    reads = channel == 0 ? sram_a.read_count : sram_b.read_count;
    found = 1'b0;
    for (int cycle = 0; cycle < 15000 && !found; cycle++) begin
      @(posedge sa_clk);
      if (channel == 0 && sram_a.read_count != reads) begin
        address = sram_a.last_access.address + 20'(ahead);
        sram_a.flip(address, 5);
        sram_a.flip(address, 40);
        found = 1'b1;
      end
      if (channel != 0 && sram_b.read_count != reads) begin
        address = sram_b.last_access.address + 20'(ahead);
        sram_b.flip(address, 5);
        sram_b.flip(address, 40);
        found = 1'b1;
      end
    end
    if (found) note($sformatf("double %0d %05h %0d", channel, address, longint'($realtime / 1000.0)));
    else       fail($sformatf("no read on SRAM channel %0d in 100 us", channel));
  endtask

  // ==========================================================================
  // STIMULUS
  // ==========================================================================
  // The run follows a stimulus file written by the test driver, one command a line.
  initial begin
    string  test, path, command, text;
    int     file, link, value, first, second, third, fourth, phase, drift, drift_period, restart;
    int     skew [5];
    longint started_ns;

    if (!$value$plusargs("test=%s", test)) $fatal(1, "no +test");
    if (!$value$plusargs("dir=%s", out_dir)) $fatal(1, "no +dir");
    events_file = $fopen({out_dir, "/events.txt"}, "w");
    mm.open_file({out_dir, "/received.txt"});
    file = $fopen({out_dir, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "cannot read %s/stimulus.txt", out_dir);
    started_ns = 0;

    while ($fscanf(file, "%s", command) == 1) begin
      $display("%t %s: %s", $realtime, test, command);
      $fflush();
      case (command)
        "scene": begin
          void'($fscanf(file, "%d %s", link, path));
          load_link(link, path);
        end
        "link": begin
          void'($fscanf(file, "%d %d %d %d %d %d %d %d %d %d", link, phase, skew[0], skew[1], skew[2],
                        skew[3], skew[4], drift, drift_period, restart));
          set_link(link, phase, skew, drift, drift_period, restart);
        end
        "silent": begin
          void'($fscanf(file, "%d %d", link, value));
          case (link)
            0: fe0.silent = value[0];
            1: fe1.silent = value[0];
            2: fe2.silent = value[0];
            default: fe3.silent = value[0];
          endcase
        end
        "ready": begin
          void'($fscanf(file, "%d %d %d %d", first, second, third, fourth));
          mm.run_min   = first;
          mm.run_max   = second;
          mm.pause_min = third;
          mm.pause_max = fourth;
        end
        "fill": begin
          void'($fscanf(file, "%d", value));
          wait_fill(longint'(value));
          started_ns = longint'($realtime / 1000.0);
          $display("%t %s: SRAM fill done", $realtime, test);
        end
        "write": begin
          void'($fscanf(file, "%h %h", first, second));
          reg_write(15'(first), second);
        end
        "expect": begin
          logic [31:0] data;
          void'($fscanf(file, "%h %h %h", first, second, third));
          reg_read(15'(first), data);
          if ((data & third) != (second & third))
            fail($sformatf("register %03h is %08h, expected %08h under mask %08h", first, data, second, third));
        end
        "wait": begin
          void'($fscanf(file, "%d", value));
          #(longint'(value) * 1000);
        end
        "opens": begin
          void'($fscanf(file, "%d %d", value, first));
          wait_opens(value, longint'(first));
        end
        "framing": begin
          void'($fscanf(file, "%d %d", link, value));
          framing_error(link, fe0.edges + longint'(value));
        end
        "dropout": begin
          void'($fscanf(file, "%d %d %d", link, value, first));
          dropout(link, fe0.edges + longint'(value), first);
        end
`ifndef NETLIST
        "unlock": begin
          void'($fscanf(file, "%d %d", link, value));
          case (link)
            0: dut.pll_a.force_unlock = value;
            1: dut.pll_b.force_unlock = value;
            default: dut.pll_c.force_unlock = value;
          endcase
        end
`endif
        "hold": begin
          void'($fscanf(file, "%d %d", value, first));
          hold_channels(value, longint'(first));
        end
        "drain": begin
          void'($fscanf(file, "%d", value));
          drain(longint'(value));
        end
        "report": begin
          int slots [$];
          void'($fscanf(file, "%d", value));
          repeat (value) begin
            void'($fscanf(file, "%d", first));
            slots.push_back(first);
          end
          report({out_dir, "/report.txt"}, slots);
        end
        "end": break;
        "align": begin
          void'($fscanf(file, "%d %d", first, second));
          align_write(longint'(first), longint'(second));
        end
        "align_fill": begin
          void'($fscanf(file, "%d", first));
          align_fill(longint'(first));
        end
        "align_after_fill": begin
          void'($fscanf(file, "%d %d %d", value, first, second));
          align_after_fill(longint'(value), longint'(first), longint'(second));
        end
        "open_next": begin
          void'($fscanf(file, "%d %d", value, first));
          wait_more_opens(value, longint'(first));
        end
`ifndef NETLIST
        "ring_sweep": begin
          void'($fscanf(file, "%h %d", link, first));
          ring_sweep(4'(link), longint'(first));
        end
        "reset_at_open": begin
          void'($fscanf(file, "%d %d %d", value, first, second));
          reset_at_open(value, longint'(first), longint'(second));
        end
        "start_reset_at_open": begin
          void'($fscanf(file, "%h %d %d", value, first, second));
          start_reset_at_open(value, longint'(first), longint'(second));
        end
        "clear_at_error": begin
          void'($fscanf(file, "%d %d %d", link, value, first));
          clear_at_error(link, value, longint'(first));
        end
        "command_clear": begin
          void'($fscanf(file, "%h", value));
          command_clear(value);
        end
        "recal_start": begin
          void'($fscanf(file, "%h %d %d", link, first, second));
          recal_start(4'(link), longint'(first), longint'(second));
        end
`endif
        "read": begin
          void'($fscanf(file, "%h", first));
          read_note(15'(first));
        end
        "mark": begin
          void'($fscanf(file, "%s", text));
          note({"mark ", text});
        end
        "double": begin
          void'($fscanf(file, "%d %d", first, second));
          double_error(first, second);
        end
        default: begin
          void'($fgets(text, file));
          fail($sformatf("unknown stimulus command %s", command));
          break;
        end
      endcase
    end
    $fclose(file);
    $fclose(events_file);
    if (outputs_file != 0) $fclose(outputs_file);
    $fclose(mm.file);
    $display("%t %s: %0d frames opened, %0d data packets, %0d us after the fill", $realtime, test,
             opens, mm.data_count, (longint'($realtime / 1000.0) - started_ns) / 1000);
    if (errors == 0) $display("DONE %s", test);
    else             $display("FAILED %s with %0d errors", test, errors);
    $finish;
  end

endmodule
