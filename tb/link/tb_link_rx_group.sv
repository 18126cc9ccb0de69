// Self-checking testbench of the link receiver group against four front-end models.
module tb_link_rx_group;

  import secded_pkg::*;

  // CLOCKS
  logic ingest_clk = 1'b0;
  logic sram_clk   = 1'b0;

  always #6250 ingest_clk = ~ingest_clk;
  always #3333 sram_clk   = ~sram_clk;

  // DUT
  logic              ingest_rst       = 1'b1;
  logic              ingest_power_rst = 1'b1;
  logic              sram_rst         = 1'b1;
  logic [3:0]        link_rst         = 4'hF;
  logic [3:0]        link_clk;
  logic [3:0][4:0]   link_lane;
  logic [3:0]        fe_sclk;
  logic              acq_enable       = 1'b0;
  logic              acq_start        = 1'b0;
  logic              acq_stop         = 1'b0;
  logic [3:0]        link_mask        = 4'hF;
  logic [19:0]       frame_length     = 20'd400;
  logic [1:0]        frame_class      = 2'd0;
  logic              status_clear     = 1'b0;
  logic              high_water_clear = 1'b0;
  logic              sample_running;
  logic [2:0]        acq_state;
  logic              frame_open;
  logic [3:0]        link_locked;
  logic [3:0]        link_aligned;
  logic [3:0][2:0]   link_arrival;
  logic [3:0][3:0]   link_spacing;
  logic [3:0][7:0]   link_deskew;
  logic [3:0][3:0]   link_deskew_fault;
  logic [3:0][15:0]  lock_lost_count;
  logic [3:0][15:0]  framing_error_count;
  logic              cal_valid;
  logic [1:0]        read_phase;
  logic              window_high;
  logic [3:0]        boundary;
  logic [3:0]        cal_links;
  logic              flag_spread;
  logic              flag_recal;
  logic              flag_relock;
  logic              flag_cut;
  logic [15:0]       cut_count;
  logic [3:0][9:0]   lb_high_water;
  logic              ingest_mismatch;
  logic [3:0]        lb_valid;
  logic [3:0]        lb_ready = 4'h0;
  logic [3:0][71:0]  lb_code;
  logic [3:0]        lb_double;
  logic              ev_valid;
  logic              ev_ready = 1'b0;
  logic [31:0]       ev_data;
  logic              sram_mismatch;

  /* verilator lint_off PINCONNECTEMPTY */
  // The resets below stand for the synchronizers' chain ends, so every reset tap of the
  // group releases two cycles after the testbench releases its reset.
  link_rx_group dut (
    .ingest_clk, .ingest_rst_request(ingest_rst), .ingest_rst_chains({3{ingest_rst}}),
    .ingest_power_rst_request(ingest_power_rst), .ingest_power_rst_chains({3{ingest_power_rst}}),
    .sram_clk, .sram_rst_request(sram_rst), .sram_rst_chains({3{sram_rst}}), .link_clk, .link_rst,
    .link_lane, .fe_sclk, .acq_enable, .acq_start, .acq_stop, .link_mask, .frame_length,
    .frame_class, .status_clear, .high_water_clear, .lb_scrub_step(4'h0),
    .sample_running, .acq_state, .frame_open, .link_locked, .link_aligned, .link_arrival,
    .link_spacing, .link_deskew, .link_deskew_fault, .lock_lost_count, .framing_error_count,
    .cal_valid, .read_phase, .window_high, .boundary, .cal_links, .flag_spread, .flag_recal,
    .flag_relock, .flag_cut, .cut_count, .lb_high_water, .lb_scrub_single(), .lb_scrub_double(),
    .lb_scrub_addr(), .lb_scrub_wrap(), .ingest_mismatch,
    .lb_valid, .lb_ready, .lb_code, .lb_double, .lb_read_single(), .lb_read_double(),
    .lb_read_addr(), .ev_valid, .ev_ready, .ev_data, .sram_mismatch
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FRONT-ENDS
  fe_model #(.LINK(0)) fe0 (.sclk(fe_sclk[0]), .link_clk(link_clk[0]), .lane(link_lane[0]));
  fe_model #(.LINK(1)) fe1 (.sclk(fe_sclk[1]), .link_clk(link_clk[1]), .lane(link_lane[1]));
  fe_model #(.LINK(2)) fe2 (.sclk(fe_sclk[2]), .link_clk(link_clk[2]), .lane(link_lane[2]));
  fe_model #(.LINK(3)) fe3 (.sclk(fe_sclk[3]), .link_clk(link_clk[3]), .lane(link_lane[3]));

  int errors = 0;
  string test_name;
  bit full_run = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t ps] ERROR %s", $time, message);
    if (errors > 20) $fatal(1, "too many errors");
  endfunction

  // FRONT-END SETTINGS
  task automatic set_phase(input int link, input int value);
    case (link)
      0: fe0.phase_ps = value;
      1: fe1.phase_ps = value;
      2: fe2.phase_ps = value;
      default: fe3.phase_ps = value;
    endcase
  endtask

  task automatic set_skew(input int link, input int lane_index, input int value);
    case (link)
      0: fe0.skew_ps[lane_index] = value;
      1: fe1.skew_ps[lane_index] = value;
      2: fe2.skew_ps[lane_index] = value;
      default: fe3.skew_ps[lane_index] = value;
    endcase
  endtask

  task automatic set_common(input int restart_ns, input int drift_ps);
    fe0.restart_ns = restart_ns; fe1.restart_ns = restart_ns;
    fe2.restart_ns = restart_ns; fe3.restart_ns = restart_ns;
    fe0.drift_ps = drift_ps; fe1.drift_ps = drift_ps;
    fe2.drift_ps = drift_ps; fe3.drift_ps = drift_ps;
  endtask

  function automatic int latency_of(input int link);
    case (link)
      0: return fe0.latency_periods;
      1: return fe1.latency_periods;
      2: return fe2.latency_periods;
      default: return fe3.latency_periods;
    endcase
  endfunction

  function automatic logic [15:0] sample(input int link, input int lane_index, input logic [15:0] base);
    case (lane_index)
      0:       return base;
      1:       return ~base ^ (16'(link) * 16'h1111);
      2:       return {base[7:0], base[15:8]} ^ 16'h3C3C;
      default: return base + 16'(link) * 16'h0101 + 16'h1234;
    endcase
  endfunction

  // INGEST-SIDE SNOOP
  // The sample edge count at each link buffer write gives the latency of every word.
  longint write_edge [4][$];
  time    open_push  [$];
  bit     resync_ingest = 1'b0;
  longint period_edge   = 0;

  always @(posedge ingest_clk) begin
    if (dut.event_valid && dut.event_ready && dut.event_data[31:30] == 2'b01) begin
      if (resync_ingest) begin
        for (int link = 0; link < 4; link++) write_edge[link].delete();
        resync_ingest = 1'b0;
      end
      open_push.push_back($time);
    end
    // Links 2 and 3 are written a cycle after links 0 and 1, possibly across a sample
    // clock edge, so every write of one period takes the count seen in read slot 1.
    if (dut.control.current.slot == 2'd1) period_edge = fe0.edges;
    for (int link = 0; link < 4; link++)
      if (dut.buffer_valid[link] && dut.buffer_ready[link]) write_edge[link].push_back(period_edge);
  end

  // WRITER MODEL AND CHECKER
  typedef struct {
    logic [3:0]  mask;
    logic [1:0]  frame_class;
    int          length;          // clamped
    int          actual;
    int          gap_start [4];
    logic [3:0]  gap_bits;
    bit          stopped;
    bit          reset;
    bit          latency;
    bit          closed;
  } frame_t;

  logic [63:0] words [4][$];
  longint      word_edge [4][$];
  frame_t      frames [$];
  int          ready_percent   = 80;
  bit          events_held     = 1'b0;   // the writer takes only events_allowed more events
  int          events_allowed  = 0;
  bit          resync_sram     = 1'b0;
  bit          latency_known   = 1'b0;
  int          latency_ref     = 0;
  bit          check_latency   = 1'b1;
  int          frames_checked  = 0;
  int          frames_stopped  = 0;
  int          frames_gapped   = 0;
  int          last_base       = -1;
  int          last_end        = -1;
  int          gap_seen [4];
  int          gap_base [4];           // first sample index of the frame with that gap

  always @(posedge sram_clk) begin
    if (sram_rst) begin
      lb_ready <= 4'h0;
      ev_ready <= 1'b0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (lb_valid[link] && lb_ready[link]) begin
          if (lb_double[link]) fail($sformatf("link %0d word flagged with a double error", link));
          if (secded_encode(lb_code[link][63:0]) != lb_code[link])
            fail($sformatf("link %0d word is not a clean codeword", link));
          words[link].push_back(lb_code[link][63:0]);
          if (write_edge[link].size() != 0) word_edge[link].push_back(write_edge[link].pop_front());
          else word_edge[link].push_back(-1);
        end
      end
      if (ev_valid && ev_ready) begin
        take_event(ev_data);
        if (events_held && events_allowed > 0) events_allowed--;
      end
      for (int link = 0; link < 4; link++)
        lb_ready[link] <= !resync_sram && ($urandom_range(99) < ready_percent);
      if (events_held) ev_ready <= (events_allowed > 0);
      else             ev_ready <= ($urandom_range(99) < ready_percent);
      check_frames();
    end
  end

  // Checked mid-cycle, away from the edge where the testbench changes the reset.
  always @(negedge sram_clk)
    if ((sram_rst || dut.events_read_rst) && (lb_valid != 4'h0 || ev_valid))
      fail($sformatf("valid driven while the SRAM side is in reset: %b %b", lb_valid, ev_valid));

  function automatic void take_event(input logic [31:0] data);
    frame_t frame;
    case (data[31:30])
      2'b01: begin
        if (resync_sram) begin
          // Words after a flush belong to frames opened after it, so the queues restart here.
          resync_sram = 1'b0;
          frames.delete();
          for (int link = 0; link < 4; link++) begin
            words[link].delete();
            word_edge[link].delete();
          end
          last_end = -1;
        end
        if (frames.size() != 0 && !frames[$].closed) fail("open event inside an open frame");
        frame.mask        = data[27:24];
        frame.frame_class = data[23:22];
        frame.length      = int'(data[19:0]) + 1;
        frame.actual      = 0;
        frame.gap_bits    = '0;
        frame.stopped     = 1'b0;
        frame.reset       = 1'b0;
        frame.latency     = 1'b0;
        frame.closed      = 1'b0;
        for (int link = 0; link < 4; link++) frame.gap_start[link] = -1;
        frames.push_back(frame);
      end
      2'b11: begin
        if (resync_sram) return;
        if (frames.size() == 0 || frames[$].closed) begin
          fail("gap event outside a frame");
          return;
        end
        for (int link = 0; link < 4; link++)
          if (data[24 + link]) begin
            if (frames[$].gap_start[link] >= 0) fail("second gap event for one link in a frame");
            frames[$].gap_start[link] = int'(data[19:0]);
            if (debug) $display("[%0t ps] gap event link %0d from period %0d", $time, link, data[19:0]);
          end
      end
      2'b10: begin
        if (resync_sram) return;
        if (frames.size() == 0 || frames[$].closed) begin
          fail("close event outside a frame");
          return;
        end
        frames[$].actual   = int'(data[19:0]) + 1;
        frames[$].gap_bits = data[27:24];
        frames[$].stopped  = data[29];
        frames[$].reset    = data[28];
        frames[$].latency  = data[21];
        frames[$].closed   = 1'b1;
      end
      default: fail($sformatf("unknown event %h", data));
    endcase
  endfunction

  function automatic void check_frames();
    while (frames.size() != 0 && frames[0].closed) begin
      frame_t frame;
      int     base [4];
      int     common;
      logic [3:0] gaps;
      frame = frames[0];
      for (int link = 0; link < 4; link++)
        if (frame.mask[link] && words[link].size() < frame.actual) return;
      void'(frames.pop_front());

      if (frame.actual > frame.length) fail("frame longer than its clamped length");
      if (!frame.stopped && !frame.reset && frame.actual != frame.length)
        fail($sformatf("frame closed at %0d of %0d periods without a flag", frame.actual, frame.length));
      gaps = '0;
      for (int link = 0; link < 4; link++) if (frame.gap_start[link] >= 0) gaps[link] = 1'b1;
      if (gaps != frame.gap_bits) fail("close gap bits differ from the gap events");
      if ((gaps & ~frame.mask) != 4'h0) fail("gap event for a link outside the frame");

      common = -1;
      for (int link = 0; link < 4; link++) begin
        base[link] = -1;
        if (!frame.mask[link]) continue;
        for (int index = 0; index < frame.actual; index++) begin
          logic [63:0] value;
          longint      edge_count;
          value      = words[link].pop_front();
          edge_count = word_edge[link].pop_front();
          if (frame.gap_start[link] >= 0 && index >= frame.gap_start[link]) begin
            if (value != 64'd0) fail($sformatf("link %0d word %0d after the gap start is not filler", link, index));
          end else begin
            logic [15:0] key;
            key = value[15:0];
            for (int lane_index = 1; lane_index < 4; lane_index++)
              if (value[16*lane_index +: 16] != sample(link, lane_index, key))
                fail($sformatf("link %0d word %0d lane %0d is %h, expected %h (lane 0 %h)", link, index,
                               lane_index, value[16*lane_index +: 16], sample(link, lane_index, key), key));
            if (index == 0 || base[link] < 0) base[link] = int'(16'(key - 16'(index)));
            else if (16'(key - 16'(index)) != 16'(base[link]))
              fail($sformatf("link %0d word %0d carries sample %h, expected %h", link, index, key,
                             16'(base[link] + index)));
            if (check_latency && edge_count >= 0) begin
              int latency;
              latency = int'(16'(16'(edge_count) - key));
              if (!latency_known) begin
                latency_known = 1'b1;
                latency_ref   = latency;
                $display("[%0t ps] reference latency %0d sample periods", $time, latency);
              end else if (latency != latency_ref) begin
                fail($sformatf("link %0d word %0d latency %0d periods, reference %0d", link, index,
                               latency, latency_ref));
              end
            end
          end
        end
        if (base[link] >= 0) begin
          if (common < 0) common = base[link];
          else if (base[link] != common)
            fail($sformatf("link %0d frame starts at sample %h, another link at %h", link, base[link], common));
        end
      end
      for (int link = 0; link < 4; link++)
        if (frame.gap_start[link] >= 0) begin
          gap_seen[link] = frame.gap_start[link];
          gap_base[link] = common;
        end
      if (common >= 0 && last_end >= 0 && (last_end % 65536) != common)
        fail($sformatf("frame starts at sample %h, previous frame ended before %h", common, 16'(last_end)));
      last_end = (common >= 0 && !frame.stopped && !frame.reset) ? common + frame.actual : -1;
      frames_checked++;
      if (frame.stopped) frames_stopped++;
      if (gaps != 4'h0) frames_gapped++;
    end
  endfunction

  // RING MARGIN MONITOR
  // Times of every ring write and of every read by an admitted link give the real
  // distance of the reader from both sides of the write pointer.
  time margin_age_min   = 0;
  time margin_over_min  = 0;
  bit  margin_seen      = 1'b0;
  bit  over_seen        = 1'b0;
  time lock_age_min     = 0;
  time lock_over_min    = 0;

  for (genvar link = 0; link < 4; link++) begin : monitor
    time last_write [16];
    time last_read [16];
    initial for (int index = 0; index < 16; index++) begin
      last_write[index] = 0;
      last_read[index]  = 0;
    end

    always @(posedge link_clk[link]) begin
      for (int index = 0; index < 16; index++)
        if (dut.receiver[link].rx.ring.writing && dut.receiver[link].rx.ring.pointer == 4'(index)) begin
          if (last_read[index] > last_write[index]) begin
            if (debug && $time - last_read[index] < 18000)
              $display("[%0t ps] link %0d entry %0d overwritten %0t ps after its read, mode %0d", $time, link,
                       index, $time - last_read[index], dut.receiver[link].rx.ctrl.mode);
            if (!over_seen || $time - last_read[index] < margin_over_min) margin_over_min = $time - last_read[index];
            over_seen = 1'b1;
          end
          last_write[index] = $time;
        end
    end

    always @(posedge ingest_clk) begin
      logic [3:0] first;
      logic [3:0] second;
      logic [2:0] mode;
      first  = dut.receiver[link].rx.position[3:0];
      second = first + 4'd1;
      mode   = dut.receiver[link].rx.ctrl.mode;
      if (mode == 3'd4 || mode == 3'd5 || mode == 3'd6) begin
        if (!margin_seen || $time - last_write[second] < margin_age_min) margin_age_min = $time - last_write[second];
        margin_seen      = 1'b1;
        last_read[first] = $time;
        last_read[second] = $time;
      end
    end
  end

  // SEQUENCING HELPERS
  time sclk_start;
  time lock_worst = 0;

  always @(posedge sample_running) sclk_start = $time;

  task automatic cycles(input int count);
    repeat (count) @(posedge ingest_clk);
  endtask

  task automatic pulse_start();
    @(posedge ingest_clk) acq_start <= 1'b1;
    @(posedge ingest_clk) acq_start <= 1'b0;
  endtask

  task automatic pulse_stop();
    @(posedge ingest_clk) acq_stop <= 1'b1;
    @(posedge ingest_clk) acq_stop <= 1'b0;
  endtask

  task automatic power_up();
    ingest_rst       = 1'b1;
    ingest_power_rst = 1'b1;
    sram_rst         = 1'b1;
    link_rst         = 4'hF;
    resync_sram      = 1'b1;
    resync_ingest    = 1'b1;
    latency_known    = 1'b0;
    cycles(8);
    link_rst         = 4'h0;
    @(posedge sram_clk) sram_rst <= 1'b0;
    @(posedge ingest_clk) begin
      ingest_rst       <= 1'b0;
      ingest_power_rst <= 1'b0;
    end
    acq_enable = 1'b1;
    cycles(4);
  endtask

  // Clear the held calibration, so the next lock is a first lock.
  task automatic recalibrate();
    @(posedge ingest_clk) begin
      ingest_power_rst <= 1'b1;
      status_clear     <= 1'b1;
    end
    @(posedge ingest_clk) begin
      ingest_power_rst <= 1'b0;
      status_clear     <= 1'b0;
    end
    latency_known = 1'b0;
  endtask

  task automatic wait_locked(input logic [3:0] mask, input int restart_ns, output time lock_time);
    time deadline;
    wait (sample_running);
    #1;
    deadline = sclk_start + 60_000_000;
    while ((link_locked & mask) != mask && $time < deadline) cycles(1);
    if ((link_locked & mask) != mask) begin
      fail($sformatf("links %b not locked 60 us after the sample clock started (locked %b)", mask, link_locked));
      lock_time = 0;
      return;
    end
    lock_time = $time - sclk_start;
    if (lock_time > lock_worst) lock_worst = lock_time;
    if (lock_time > 50_000_000) fail($sformatf("lock took %0t ps", lock_time));
    if (lock_time > time'(restart_ns) * 1000 + 5_000_000)
      fail($sformatf("receiver took %0t ps beyond the front-end restart", lock_time - time'(restart_ns) * 1000));
  endtask

  task automatic wait_frames(input int count, input int timeout_us);
    int  target;
    time deadline;
    target   = frames_checked + count;
    deadline = $time + time'(timeout_us) * 1_000_000;
    while (frames_checked < target && $time < deadline) cycles(16);
    if (frames_checked < target) fail($sformatf("only %0d of %0d frames checked", frames_checked, target));
  endtask

  // The first frame after a start opens no earlier than lock plus the 32-period flush.
  task automatic check_first_open(input time lock_time);
    time first_open;
    first_open = 0;
    foreach (open_push[index])
      if (open_push[index] > sclk_start && first_open == 0) first_open = open_push[index];
    if (first_open == 0) fail("no frame opened after the start");
    else if (first_open < sclk_start + lock_time + 32 * 50_000)
      fail($sformatf("first frame opened %0t ps after lock", first_open - sclk_start - lock_time));
  endtask

  task automatic stop_and_idle(input int idle_ns);
    pulse_stop();
    wait (!sample_running);
    #(time'(idle_ns) * 1000);
    cycles(64);
  endtask

  // Wait until every frame closed so far has been taken apart.
  task automatic drain();
    time deadline;
    deadline = $time + 200_000_000;
    while ((frames.size() != 0 || words[0].size() + words[1].size() + words[2].size() + words[3].size() != 0)
           && $time < deadline) cycles(16);
    if (frames.size() != 0) fail($sformatf("%0d frames left unchecked", frames.size()));
    for (int link = 0; link < 4; link++)
      if (words[link].size() != 0) fail($sformatf("link %0d has %0d words outside any frame", link, words[link].size()));
  endtask

  // TESTS

  // Arrival phases that straddle the wrap, equal latency over at least 20 restarts. The
  // targets are unwrapped steps, so a target of 8 arrives one step after a target of 7
  // and is reported as phase 0.
  task automatic test_wrap(input int target [4], input int restarts);
    time lock_time;
    int  probe [4];
    int  restart_ns;
    restart_ns = full_run ? 40000 : 4000;
    set_common(restart_ns, 0);
    for (int link = 0; link < 4; link++) set_phase(link, 1300);
    frame_length = 20'd300;
    power_up();

    // PROBE
    pulse_start();
    wait_locked(4'hF, restart_ns, lock_time);
    for (int link = 0; link < 4; link++) probe[link] = int'(link_arrival[link]);
    $display("[%0t ps] probe arrivals %0d %0d %0d %0d", $time, probe[0], probe[1], probe[2], probe[3]);
    stop_and_idle(2000);
    drain();
    for (int link = 0; link < 4; link++)
      set_phase(link, 1300 + (target[link] - probe[link] + 8) * 6250);
    if (debug) $display("snoop %0d %0d %0d %0d words %0d %0d %0d %0d", write_edge[0].size(), write_edge[1].size(),
                        write_edge[2].size(), write_edge[3].size(), words[0].size(), words[1].size(),
                        words[2].size(), words[3].size());
    recalibrate();

    for (int run = 0; run < restarts; run++) begin
      pulse_start();
      wait_locked(4'hF, restart_ns, lock_time);
      for (int link = 0; link < 4; link++)
        if (int'(link_arrival[link]) != target[link] % 8)
          fail($sformatf("run %0d link %0d arrival %0d, wanted %0d", run, link, link_arrival[link], target[link]));
      $display("[%0t ps] run %0d lock %0.2f us arrivals %0d %0d %0d %0d spacing %0d %0d %0d %0d boundary %0d/2",
               $time, run, real'(lock_time) / 1.0e6, link_arrival[0], link_arrival[1], link_arrival[2],
               link_arrival[3], link_spacing[0], link_spacing[1], link_spacing[2], link_spacing[3], boundary);
      wait_frames(1, 200);
      check_first_open(lock_time);
      stop_and_idle(2000);
    end
    drain();
    if (flag_relock) fail("relock flagged although every link sat two or more steps from the boundary");
    if (flag_spread) fail("spread flagged");
  endtask

  // Forwarded clock phase across the whole 100 ns ring, a first lock at every step.
  task automatic test_phase_sweep(input int step_ps);
    time lock_time;
    int  restart_ns;
    restart_ns = full_run ? 40000 : 3000;
    set_common(restart_ns, 300);
    frame_length = 20'd200;
    power_up();
    for (int phase = 0; phase < 100000; phase += step_ps) begin
      for (int link = 0; link < 4; link++) set_phase(link, phase + 250 * link);
      recalibrate();
      margin_seen = 1'b0;
      over_seen   = 1'b0;
      pulse_start();
      wait_locked(4'hF, restart_ns, lock_time);
      wait_frames(1, 100);
      $display("[%0t ps] phase %0d ps lock %0.2f us spacing %0d %0d %0d %0d margin %0t/%0t ps",
               $time, phase, real'(lock_time) / 1.0e6, link_spacing[0], link_spacing[1],
               link_spacing[2], link_spacing[3], margin_age_min, margin_over_min);
      if (!margin_seen || !over_seen) fail("no ring margin measured");
      if (margin_age_min < 18750 - 300 || margin_over_min < 18750 - 300)
        fail($sformatf("ring margin %0t/%0t ps below three entries less the drift", margin_age_min, margin_over_min));
      if (lock_age_min == 0 || margin_age_min < lock_age_min) lock_age_min = margin_age_min;
      if (lock_over_min == 0 || margin_over_min < lock_over_min) lock_over_min = margin_over_min;
      stop_and_idle(1000);
      latency_known = 1'b0;
    end
    drain();
    for (int link = 0; link < 4; link++)
      if (framing_error_count[link] != 0) fail($sformatf("link %0d framing errors in the sweep", link));
    $display("smallest margins over the sweep: %0t ps after the write, %0t ps before the overwrite",
             lock_age_min, lock_over_min);
  endtask

  // Stop in the middle of a frame: the stopped frame ends on an exact sample, no repeat.
  task automatic test_stop_mid_frame();
    time lock_time;
    set_common(3000, 200);
    for (int link = 0; link < 4; link++) set_phase(link, 7000 * link);
    frame_length = 20'd1000;
    power_up();
    for (int run = 0; run < 6; run++) begin
      int stopped_before;
      stopped_before = frames_stopped;
      pulse_start();
      wait_locked(4'hF, 3000, lock_time);
      wait (dut.control.current.frame_open && dut.control.current.period > 20'(300 + 97 * run));
      cycles(run);
      stop_and_idle(1500);
      drain();
      if (frames_stopped != stopped_before + 1) fail("stopped frame missing");
    end
  endtask

  // One framing-bit error is counted only; four in a row drop lock from the first of them.
  task automatic test_framing_errors();
    time    lock_time;
    longint first_bad;
    set_common(3000, 0);
    for (int link = 0; link < 4; link++) set_phase(link, 3100 * link);
    frame_length = 20'd1200;
    power_up();
    pulse_start();
    wait_locked(4'hF, 3000, lock_time);
    wait (dut.control.current.frame_open && dut.control.current.period > 20'd300);
    fe1.error_periods.push_back(fe1.edges + 20);
    wait (dut.control.current.period > 20'd600);
    if (framing_error_count[1] != 16'd1) fail($sformatf("link 1 counted %0d framing errors", framing_error_count[1]));
    if (lock_lost_count[1] != 16'd0) fail("link 1 lost lock on one bad framing word");
    first_bad = fe2.edges + 20;
    for (int index = 0; index < 4; index++) fe2.error_periods.push_back(first_bad + index);
    for (int link = 0; link < 4; link++) gap_seen[link] = -1;
    wait_frames(2, 400);
    if (lock_lost_count[2] != 16'd1) fail($sformatf("link 2 lock lost count %0d", lock_lost_count[2]));
    if (framing_error_count[2] != 16'd4) fail($sformatf("link 2 counted %0d framing errors", framing_error_count[2]));
    if (gap_seen[2] < 0) fail("no gap for link 2 after four bad framing words");
    else if (gap_seen[2] != int'(16'(first_bad - fe2.latency_periods - gap_base[2])))
      fail($sformatf("link 2 filler starts at period %0d, first bad framing word at %0d", gap_seen[2],
                     16'(first_bad - fe2.latency_periods - gap_base[2])));
    if (gap_seen[1] >= 0) fail("gap for link 1 after one bad framing word");
    stop_and_idle(1000);
    drain();
    if (frames_gapped != 1) fail($sformatf("%0d frames carried gaps, expected 1", frames_gapped));
  endtask

  // A dropout inside a frame: filler words, gap flags, frame completes, rejoin at a frame
  // start. The clock stops at a different point of the period each time.
  task automatic test_dropout();
    time lock_time;
    int  at_period;
    int  first_missing;
    int  dropouts;
    set_common(3000, 0);
    for (int link = 0; link < 4; link++) set_phase(link, 2000 + 1500 * link);
    frame_length = full_run ? 20'd131072 : 20'd2048;
    at_period    = full_run ? 10000 : 1000;
    dropouts     = full_run ? 2 : 4;
    power_up();
    pulse_start();
    wait_locked(4'hF, 3000, lock_time);
    for (int index = 0; index < dropouts; index++) begin
      for (int link = 0; link < 4; link++) gap_seen[link] = -1;
      wait (dut.control.current.frame_open && dut.control.current.period == 20'(at_period));
      fe2.dropout_half    = 1 + 5 * index;
      fe2.dropout_first   = fe2.edges + 1;
      fe2.dropout_periods = 100;
      wait_frames(1, full_run ? 8000 : 400);
      // The last bits before a clock stop stay in the capture registers, so the word they
      // belong to is lost as well.
      first_missing = int'(16'(fe2.dropout_first - fe2.latency_periods - gap_base[2]));
      if (gap_seen[2] != first_missing && gap_seen[2] != first_missing - 1)
        fail($sformatf("link 2 filler starts at period %0d, first missing word at %0d", gap_seen[2], first_missing));
      if (lock_lost_count[2] != 16'(index + 1)) fail($sformatf("link 2 lock lost count %0d", lock_lost_count[2]));
    end
    for (int link = 0; link < 4; link++) gap_seen[link] = -1;
    wait_frames(1, full_run ? 8000 : 400);
    if (gap_seen[2] >= 0) fail("link 2 did not rejoin at the next frame start");
    stop_and_idle(1000);
    drain();
  endtask

  // Three links at one phase and the fourth 12.5 ns later deliver the same sample index.
  task automatic test_quarter_spread(input int step_ps);
    time lock_time;
    set_common(3000, 0);
    frame_length = 20'd200;
    power_up();
    for (int phase = 700; phase < 50700; phase += step_ps) begin
      for (int link = 0; link < 3; link++) set_phase(link, phase);
      set_phase(3, phase + 12500);
      recalibrate();
      pulse_start();
      wait_locked(4'hF, 3000, lock_time);
      $display("[%0t ps] base %0d ps arrivals %0d %0d %0d %0d spacing %0d %0d %0d %0d", $time, phase,
               link_arrival[0], link_arrival[1], link_arrival[2], link_arrival[3],
               link_spacing[0], link_spacing[1], link_spacing[2], link_spacing[3]);
      wait_frames(1, 100);
      stop_and_idle(1000);
    end
    drain();
    if (flag_spread) fail("a quarter-period spread was rejected");
  endtask

  // A lane one bit late and one bit early are deskewed; two bits late never locks.
  task automatic test_deskew();
    time lock_time;
    set_common(3000, 0);
    for (int link = 0; link < 4; link++) begin
      set_phase(link, 2500 * link);
      for (int lane_index = 0; lane_index < 5; lane_index++)
        set_skew(link, lane_index, int'($urandom_range(800)) - 400);
    end
    set_skew(1, 2, 3125);
    set_skew(2, 0, -3125);
    frame_length = 20'd500;
    power_up();
    pulse_start();
    wait_locked(4'hF, 3000, lock_time);
    if (link_deskew[1] != 8'b00_01_00_00) fail($sformatf("link 1 deskew %b", link_deskew[1]));
    if (link_deskew[2] != 8'b00_00_00_11) fail($sformatf("link 2 deskew %b", link_deskew[2]));
    wait_frames(2, 200);
    stop_and_idle(1000);
    drain();

    set_skew(3, 1, 6250);
    recalibrate();
    pulse_start();
    wait_locked(4'h7, 3000, lock_time);
    wait_frames(1, 400);
    if (link_locked[3]) fail("link 3 locked with a lane two bits late");
    if (link_deskew_fault[3] != 4'b0010) fail($sformatf("link 3 deskew fault %b", link_deskew_fault[3]));
    stop_and_idle(1000);
    drain();
    set_skew(3, 1, 0);
  endtask

  // An absent link masked by the host is not waited for, and the length is clamped for
  // three links.
  task automatic test_masked_link();
    time lock_time;
    time first_open;
    set_common(3000, 0);
    fe3.restart_ns = 1_000_000;
    for (int link = 0; link < 4; link++) set_phase(link, 2200 * link);
    link_mask    = 4'b0111;
    frame_length = 20'hFFFFF;
    power_up();
    pulse_start();
    wait_locked(4'b0111, 3000, lock_time);
    wait (dut.control.current.frame_open);
    first_open = $time;
    // Training ends 160 periods after the front-ends restart, and the absent link would hold
    // frames back for the 50 us wait limit if it were waited for.
    if (first_open > sclk_start + 3_000_000 + 160 * 50_000 + 40 * 50_000)
      fail($sformatf("frame opened %0t ps after the start with the absent link masked", first_open - sclk_start));
    if (dut.control.current.last != 20'd174591)
      fail($sformatf("length clamped to %0d periods for three links", dut.control.current.last + 1));
    if (dut.control.current.frame_mask != 4'b0111) fail("frame mask includes the masked link");
    wait (dut.control.current.period > 20'd500);
    stop_and_idle(1000);
    drain();
    if (lb_high_water[3] != 10'd0) fail("the masked link's buffer was written");
    link_mask      = 4'hF;
    fe3.restart_ns = 3000;
  endtask

  // Each domain's reset alone in mid-traffic, and an access in the first cycle after it.
  task automatic test_resets();
    time        lock_time;
    logic [3:0] held_boundary;
    set_common(3000, 0);
    for (int link = 0; link < 4; link++) set_phase(link, 1800 * link);
    frame_length = 20'd800;
    power_up();
    pulse_start();
    wait_locked(4'hF, 3000, lock_time);
    wait_frames(1, 200);

    // LINK DOMAIN
    wait (dut.control.current.frame_open && dut.control.current.period > 20'd200);
    link_rst[1] = 1'b1;
    cycles(10);
    link_rst[1] = 1'b0;
    for (int link = 0; link < 4; link++) gap_seen[link] = -1;
    wait_frames(1, 200);
    if (gap_seen[1] < 0) fail("no gap after the link 1 reset");
    for (int link = 0; link < 4; link++) gap_seen[link] = -1;
    wait_frames(1, 200);
    if (gap_seen[1] >= 0) fail("link 1 did not rejoin after its reset");

    // SRAM DOMAIN
    wait (dut.control.current.frame_open && dut.control.current.period > 20'd300);
    @(posedge sram_clk) sram_rst <= 1'b1;
    resync_sram   = 1'b1;
    resync_ingest = 1'b1;
    repeat (20) @(posedge sram_clk);
    sram_rst <= 1'b0;
    @(posedge sram_clk);
    lb_ready <= 4'hF;
    ev_ready <= 1'b1;
    wait_frames(2, 400);
    if (!flag_cut) fail("frame cut by the SRAM-side reset not flagged");

    // INGEST DOMAIN
    held_boundary = boundary;
    wait (dut.control.current.frame_open && dut.control.current.period > 20'd400);
    @(posedge ingest_clk) ingest_rst <= 1'b1;
    resync_sram   = 1'b1;
    resync_ingest = 1'b1;
    cycles(10);
    ingest_rst <= 1'b0;
    wait (!dut.control_rst);
    acq_start  <= 1'b1;
    @(posedge ingest_clk) acq_start <= 1'b0;
    cycles(1);
    if (acq_state == 3'd0) fail("start in the first cycle after the ingest reset was not taken");
    if (!cal_valid || boundary != held_boundary) fail("held calibration lost in the ingest reset");
    wait_locked(4'hF, 3000, lock_time);
    wait_frames(2, 400);
    stop_and_idle(1000);
    drain();
  endtask

  // A link reset at every write position and lap of the ring of every link. Every word up
  // to the reset must be the sample or filler, and the link rejoins a frame later.
  function automatic logic [4:0] ring_place(input int link);
    case (link)
      0:       return {dut.receiver[0].rx.ring.lap, dut.receiver[0].rx.ring.pointer};
      1:       return {dut.receiver[1].rx.ring.lap, dut.receiver[1].rx.ring.pointer};
      2:       return {dut.receiver[2].rx.ring.lap, dut.receiver[2].rx.ring.pointer};
      default: return {dut.receiver[3].rx.ring.lap, dut.receiver[3].rx.ring.pointer};
    endcase
  endfunction

  task automatic test_ring_resets();
    time lock_time;
    int  link;
    set_common(3000, 0);
    for (link = 0; link < 4; link++) set_phase(link, 1800 * link);
    frame_length = 20'd200;
    power_up();
    pulse_start();
    wait_locked(4'hF, 3000, lock_time);
    wait_frames(1, 200);

    for (int reset = 0; reset < 128; reset++) begin
      int place;
      link  = reset / 32;
      place = reset % 32;
      wait (dut.control.current.frame_open && dut.control.current.period > 20'd40
            && dut.control.current.period < 20'd120 && link_locked == 4'hF);
      do @(posedge link_clk[link]); while (ring_place(link) != 5'(place));
      #1000;
      link_rst[link] = 1'b1;
      cycles(10 + reset % 7);
      link_rst[link] = 1'b0;
      for (int index = 0; index < 4; index++) gap_seen[index] = -1;
      wait_frames(1, 200);
      if (gap_seen[link] < 0) fail($sformatf("no gap after the link %0d reset at ring place %0d", link, place));
      for (int index = 0; index < 4; index++) gap_seen[index] = -1;
      wait_frames(1, 200);
      if (gap_seen[link] >= 0) fail($sformatf("link %0d did not rejoin after its reset at ring place %0d", link, place));
    end
    for (link = 0; link < 4; link++)
      if (framing_error_count[link] != 16'd0)
        fail($sformatf("link %0d counted %0d framing errors around its resets", link, framing_error_count[link]));
    stop_and_idle(1000);
    drain();
  endtask

  // UPSETS
  // One bit of one copy at a time, in every triplicated register and synchronizer of the
  // group, while frames run. Every register upset must give exactly one mismatch pulse and
  // nothing else: no lost lock, no framing error, no gap, no cut and no changed sample.
  int mismatch_pulses = 0;

  always @(posedge ingest_clk) if (ingest_mismatch) mismatch_pulses++;

`define UPSET_COPY(path, copy, bit_index) \
    case (copy) \
      0:       path.tmr_copy0.upset(bit_index); \
      1:       path.tmr_copy1.upset(bit_index); \
      default: path.tmr_copy2.upset(bit_index); \
    endcase

`define UPSET_SYNC(path, copy, stage) \
    case (copy) \
      0:       path.tmr_copy0.upset(stage, 0); \
      1:       path.tmr_copy1.upset(stage, 0); \
      default: path.tmr_copy2.upset(stage, 0); \
    endcase

`define UPSET_LINK(rx, target, copy, bit_index) \
    case (target) \
      0: `UPSET_COPY(rx.control.core, copy, bit_index) \
      1: `UPSET_COPY(rx.lost_counter.state.core, copy, bit_index) \
      2: `UPSET_COPY(rx.error_counter.state.core, copy, bit_index) \
      3: `UPSET_COPY(rx.ring.write_pointer.core, copy, bit_index) \
      4: `UPSET_SYNC(rx.ring.init_sync, copy, bit_index) \
      5: `UPSET_SYNC(rx.activity_sync, copy, bit_index) \
      default: `UPSET_SYNC(rx.toggle_sync, copy, bit_index) \
    endcase

  task automatic upset_link(input int link, input int target, input int copy, input int bit_index);
    case (link)
      0:       `UPSET_LINK(dut.receiver[0].rx, target, copy, bit_index)
      1:       `UPSET_LINK(dut.receiver[1].rx, target, copy, bit_index)
      2:       `UPSET_LINK(dut.receiver[2].rx, target, copy, bit_index)
      default: `UPSET_LINK(dut.receiver[3].rx, target, copy, bit_index)
    endcase
  endtask

  task automatic upset_control(input int target, input int copy, input int bit_index);
    case (target)
      0:       `UPSET_COPY(dut.control.sequence_state.core, copy, bit_index)
      1:       `UPSET_COPY(dut.control.held_state.core, copy, bit_index)
      default: `UPSET_COPY(dut.control.cut_counter.state.core, copy, bit_index)
    endcase
  endtask

  task automatic test_upsets();
    time lock_time;
    int  expected;
    int  upsets;
    int  link_widths [7];
    int  control_widths [3];
    bit  watching;
    set_common(3000, 0);
    for (int link = 0; link < 4; link++) set_phase(link, 2700 * link);
    frame_length = 20'd900;
    power_up();
    pulse_start();
    wait_locked(4'hF, 3000, lock_time);
    wait_frames(1, 200);
    wait (dut.control.current.frame_open);

    link_widths    = '{link_pkg::LINK_CTRL_W, 16, 16, 10, 2, 2, 2};
    control_widths = '{link_pkg::ACQ_CTRL_W, link_pkg::ACQ_HELD_W, 16};
    mismatch_pulses = 0;
    expected = 0;
    upsets   = 0;
    watching = 1'b1;
    fork
      begin
        while (watching) begin
          @(negedge ingest_clk);
          if (link_locked != 4'hF) fail($sformatf("lock dropped to %b by an upset", link_locked));
          if (acq_state != 3'd3) fail($sformatf("acquisition state %0d during the upsets", acq_state));
        end
      end
      begin
        for (int link = 0; link < 4; link++)
          for (int target = 0; target < 7; target++)
            for (int copy = 0; copy < 3; copy++)
              for (int bit_index = 0; bit_index < link_widths[target]; bit_index++) begin
                @(posedge ingest_clk) upset_link(link, target, copy, bit_index);
                upsets++;
                if (target < 4) expected++;
                cycles(8);
              end
        for (int target = 0; target < 3; target++)
          for (int copy = 0; copy < 3; copy++)
            for (int bit_index = 0; bit_index < control_widths[target]; bit_index++) begin
              @(posedge ingest_clk) upset_control(target, copy, bit_index);
              upsets++;
              expected++;
              cycles(8);
            end
        cycles(16);
        watching = 1'b0;
      end
    join
    $display("[%0t ps] %0d upsets, %0d mismatch pulses, %0d expected", $time, upsets, mismatch_pulses, expected);
    if (mismatch_pulses != expected)
      fail($sformatf("%0d mismatch pulses for %0d register upsets", mismatch_pulses, expected));
    for (int link = 0; link < 4; link++) begin
      if (lock_lost_count[link] != 16'd0) fail($sformatf("link %0d lost lock", link));
      if (framing_error_count[link] != 16'd0) fail($sformatf("link %0d framing errors", link));
    end
    if (flag_cut || flag_relock || flag_recal || flag_spread || cut_count != 16'd0) fail("flag raised by an upset");
    wait_frames(1, 200);
    stop_and_idle(1000);
    drain();
    if (frames_gapped != 0) fail($sformatf("%0d frames carried gaps", frames_gapped));
  endtask

  // FLAG CLEARS
  // A status_clear pulse is placed at every offset from three cycles before to three cycles
  // after one flag event, with the flag low before and with it set. The flags are sampled
  // mid-cycle, so trace[n] holds their levels in cycle n of the point, and the clear of
  // cycle n is driven from the same edge.
  localparam int FLAG_CUT     = 0;
  localparam int FLAG_RELOCK  = 1;
  localparam int FLAG_RECAL   = 2;
  localparam int TRACE_LENGTH = 64;

  string      flag_name [4] = '{"flag_cut", "flag_relock", "flag_recal", "flag_spread"};
  logic [3:0] trace [TRACE_LENGTH];
  logic       marker [TRACE_LENGTH];    // cut counter pulse or cal_valid
  string      point_name  = "";
  bit         watch_flags = 1'b0;
  int         recal_delay = -1;         // cycles from the alignment of the last link to the calibration

  function automatic logic [3:0] flags_now();
    return {flag_spread, flag_recal, flag_relock, flag_cut};
  endfunction

  function automatic string level_name(input logic level);
    if (level) return "high";
    return "low";
  endfunction

  function automatic string cycle_count(input int count);
    if (count == 1) return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  // LEVEL MONITOR
  logic [3:0] flag_last = '0;
  int         flag_run [4] = '{2, 2, 2, 2};

  always @(negedge ingest_clk) begin
    logic [3:0] flags;
    flags = flags_now();
    if (watch_flags && !dut.control_rst) begin
      for (int index = 0; index < 4; index++)
        if (flags[index] == flag_last[index]) flag_run[index]++;
        else begin
          if (flag_run[index] < 2)
            fail($sformatf("%s held %s for %0d ingest_clk cycle, two or more expected (%s)", flag_name[index],
                           level_name(flag_last[index]), flag_run[index], point_name));
          flag_run[index] = 1;
        end
    end else begin
      flag_run = '{2, 2, 2, 2};
    end
    flag_last = flags;
  end

  // EVENT SOURCES
  task automatic pulse_clear();
    @(negedge ingest_clk) status_clear = 1'b1;
    @(negedge ingest_clk) status_clear = 1'b0;
  endtask

  // The relock bit is set in all three copies of link 0's receiver control, so its
  // relock_edge is high in exactly the cycle after the call.
  function automatic int relock_bit();
    link_pkg::link_ctrl_t probe;
    probe           = '0;
    probe.edge_flag = 1'b1;
    for (int index = 0; index < link_pkg::LINK_CTRL_W; index++) if (probe[index]) return index;
    return -1;
  endfunction

  task automatic relock_next_cycle();
    for (int copy = 0; copy < 3; copy++) `UPSET_COPY(dut.receiver[0].rx.control.core, copy, relock_bit())
  endtask

  task automatic pulse_relock();
    @(negedge ingest_clk) relock_next_cycle();
    @(negedge ingest_clk);
  endtask

  // Hold the writer's event reads until the queue is full and no frame is open. One event
  // taken then lets exactly one frame open, and the full queue cuts it in its next period.
  task automatic fill_events();
    time deadline;
    events_held    = 1'b1;
    events_allowed = 0;
    deadline       = $time + 100_000_000;
    do begin
      cycles(8);
      // A frame cut meanwhile still owes its close event.
      if (!dut.event_ready && dut.control.current.frame_open && dut.control.current.cut && events_allowed == 0)
        events_allowed = 1;
    end while ((dut.event_ready || dut.control.current.frame_open) && $time < deadline);
    if (dut.event_ready || dut.control.current.frame_open) fail("event queue not full with the frames closed");
  endtask

  task automatic cut_frame();
    time deadline;
    events_allowed = 1;
    deadline       = $time + 10_000_000;
    while (!(dut.control.current.frame_open && dut.control.current.cut) && $time < deadline) cycles(1);
    if (!(dut.control.current.frame_open && dut.control.current.cut)) fail("no frame cut with the event queue full");
    fill_events();
  endtask

  // Start with the other set of links, so the boundary is computed again. Returns at the
  // sampling edge of the first cycle in which every link of the mask is aligned.
  task automatic start_aligned(input bit other_set);
    time deadline;
    if (other_set) link_mask = (link_mask == 4'hF) ? 4'h7 : 4'hF;
    latency_known = 1'b0;
    pulse_start();
    deadline = $time + 60_000_000;
    do @(negedge ingest_clk); while ((link_aligned & link_mask) != link_mask && $time < deadline);
    if ((link_aligned & link_mask) != link_mask) fail($sformatf("links %b not aligned after the start", link_mask));
  endtask

  task automatic prepare_flag(input int flag, input bit set_before);
    pulse_clear();
    cycles(4);
    if (set_before) begin
      case (flag)
        FLAG_RELOCK: pulse_relock();
        FLAG_CUT:    cut_frame();
        default: begin
          start_aligned(1'b1);
          cycles(recal_delay + 4);
          stop_and_idle(1000);
        end
      endcase
      cycles(4);
    end
    if (flags_now() != (set_before ? 4'(1) << flag : 4'h0))
      fail($sformatf("%s: flags %b before the point", point_name, flags_now()));
  endtask

  // RULES
  // Cycle n of the trace is judged against the event of cycle event_at and the clear of
  // cycle clear_at. After the clear the flag is set exactly when the event came at or
  // after it, and such an event always leaves a rising edge after the clear.
  function automatic void judge(input int flag, input bit set_before, input bit with_event, input int offset,
                                input int event_at, input int clear_at, input int length);
    bit expected;
    bit rose_after_clear;
    bit rose_after_event;
    expected         = with_event && offset <= 0;
    rose_after_clear = 1'b0;
    rose_after_event = 1'b0;
    if (trace[0][flag] != set_before)
      fail($sformatf("%s: %s is %b in the first cycle", point_name, flag_name[flag], trace[0][flag]));

    for (int step = 1; step < length; step++) begin
      if (!trace[step - 1][flag] && trace[step][flag]) begin
        if (!with_event || step <= event_at)
          fail($sformatf("%s: %s rose in cycle %0d with no event before it (event in cycle %0d)", point_name,
                         flag_name[flag], step, event_at));
        if (step > clear_at) rose_after_clear = 1'b1;
        if (step > event_at) rose_after_event = 1'b1;
      end
      if (trace[step - 1][flag] && !trace[step][flag] && step <= clear_at)
        fail($sformatf("%s: %s fell in cycle %0d before the clear in cycle %0d", point_name, flag_name[flag],
                       step, clear_at));
    end

    if (with_event && offset <= 0 && !rose_after_clear)
      fail($sformatf("%s: event in cycle %0d, at or after the clear in cycle %0d, gave %s no rising edge after it",
                     point_name, event_at, clear_at, flag_name[flag]));
    if (with_event && offset > 0 && !set_before && !rose_after_event)
      fail($sformatf("%s: event in cycle %0d, before the clear, gave %s no rising edge", point_name, event_at,
                     flag_name[flag]));
    if (trace[length - 1][flag] != expected)
      fail($sformatf("%s: %s ends %s, expected %s (event in cycle %0d, clear in cycle %0d)", point_name,
                     flag_name[flag], trace[length - 1][flag] ? "set" : "low", expected ? "set" : "low",
                     event_at, clear_at));

    for (int other = 0; other < 4; other++)
      if (other != flag)
        for (int step = 0; step < length; step++)
          if (trace[step][other]) begin
            fail($sformatf("%s: %s set in cycle %0d", point_name, flag_name[other], step));
            break;
          end

    // EVENT PLACEMENT
    if (with_event && flag == FLAG_CUT)
      for (int step = 0; step < length; step++)
        if (marker[step] != (step == event_at + 1))
          fail($sformatf("%s: cut counter pulse %b in cycle %0d, cut expected in cycle %0d", point_name,
                         marker[step], step, event_at));
    if (with_event && flag == FLAG_RECAL)
      for (int step = 0; step < length; step++)
        if (marker[step] != (step > event_at))
          fail($sformatf("%s: cal_valid %b in cycle %0d, calibration expected in cycle %0d", point_name,
                         marker[step], step, event_at));
  endfunction

  // POINT
  task automatic clear_point(input int flag, input bit set_before, input bit with_event, input int offset);
    int    event_at;
    int    clear_at;
    int    length;
    int    errors_before;
    string levels;
    event_at = -1;
    clear_at = -1;
    length   = 0;
    if (!with_event)     point_name = "clear without an event";
    else if (offset < 0) point_name = {"clear ", cycle_count(-offset), " before the event"};
    else if (offset > 0) point_name = {"clear ", cycle_count(offset), " after the event"};
    else                 point_name = "clear in the event's cycle";
    point_name = $sformatf("%s %s before, %s", flag_name[flag], set_before ? "set" : "low", point_name);
    prepare_flag(flag, set_before);

    if (flag == FLAG_RECAL && with_event) start_aligned(1'b1);
    else @(negedge ingest_clk);
    if (!with_event)              clear_at = 4;
    else if (flag == FLAG_RELOCK) event_at = 4;
    else if (flag == FLAG_RECAL)  event_at = recal_delay;
    else                          events_allowed = 1;
    if (event_at >= 0) clear_at = event_at + offset;

    errors_before = errors;
    for (int step = 0; step < TRACE_LENGTH; step++) begin
      if (step != 0) @(negedge ingest_clk);
      trace[step]  = flags_now();
      marker[step] = (flag == FLAG_CUT) ? dut.control.current.count_cut : cal_valid;
      // The open event pushed in this cycle fills the queue, so slot 0 of the next period
      // cuts the frame.
      if (flag == FLAG_CUT && with_event && event_at < 0 && dut.event_valid && dut.event_ready
          && dut.event_data[31:30] == 2'b01) begin
        event_at = step + 4;
        clear_at = event_at + offset;
      end
      status_clear = (step == clear_at);
      if (flag == FLAG_RELOCK && step == event_at - 1) relock_next_cycle();
      if (clear_at >= 0 && step >= clear_at + 12 && step >= event_at + 12) begin
        length = step + 1;
        break;
      end
    end
    status_clear = 1'b0;

    if (length == 0) begin
      fail($sformatf("%s: no event within %0d cycles", point_name, TRACE_LENGTH));
    end else begin
      judge(flag, set_before, with_event, offset, event_at, clear_at, length);
      if (flag == FLAG_CUT) begin
        // The clear restarts the count at 1 for a cut in its cycle or after it, and a cut
        // of the cycle before it may be counted either way.
        if (with_event && offset <= 0 && cut_count != 16'd1)
          fail($sformatf("%s: cut_count %0d, expected 1", point_name, cut_count));
        if ((!with_event || offset >= 2) && cut_count != 16'd0)
          fail($sformatf("%s: cut_count %0d, expected 0", point_name, cut_count));
      end
    end
    if (errors != errors_before || debug) begin
      levels = "";
      for (int step = 0; step < length; step++) levels = {levels, trace[step][flag] ? "1" : "0"};
      $display("%s: %s from cycle 0 %s, event in cycle %0d, clear in cycle %0d", point_name, flag_name[flag],
               levels, event_at, clear_at);
    end

    if (flag == FLAG_CUT && with_event) fill_events();
    if (flag == FLAG_RECAL && with_event) stop_and_idle(1000);
  endtask

  task automatic sweep_clears(input int flag);
    for (int preset = 0; preset < 2; preset++)
      for (int offset = -3; offset <= 3; offset++) clear_point(flag, 1'(preset), 1'b1, offset);
    clear_point(flag, 1'b0, 1'b0, 0);
    clear_point(flag, 1'b1, 1'b0, 0);
  endtask

  // SET-UP
  // Four links at one phase with frames of 200 periods running. With time_calibration the
  // start also gives the delay from the alignment of the last link to the calibration.
  task automatic start_flag_test(input bit time_calibration);
    time lock_time;
    set_common(3000, 0);
    for (int link = 0; link < 4; link++) set_phase(link, 2000);
    frame_length = 20'd200;
    power_up();

    if (time_calibration) begin
      start_aligned(1'b0);
      for (int step = 1; step < 32 && recal_delay < 0; step++) begin
        @(negedge ingest_clk);
        if (cal_valid) recal_delay = step - 1;
      end
      $display("[%0t ps] calibration %0d cycles after the last link aligned", $time, recal_delay);
      if (recal_delay < 0) fail("no calibration within 32 cycles of the alignment");
      else if (recal_delay < 4)
        fail($sformatf("calibration %0d cycles after the alignment, too soon to clear before it", recal_delay));
    end else begin
      pulse_start();
    end

    wait_locked(4'hF, 3000, lock_time);
    wait_frames(1, 200);
  endtask

  // Relock pulses of link 0 come from its receiver's control register while frames run.
  task automatic test_relock_clear();
    start_flag_test(1'b0);
    watch_flags = 1'b1;
    sweep_clears(FLAG_RELOCK);
    watch_flags = 1'b0;
    wait_frames(1, 200);
    stop_and_idle(1000);
    drain();
  endtask

  // Cuts come from a full event queue, one a frame of a single period.
  task automatic test_cut_clear();
    start_flag_test(1'b0);
    frame_length = 20'd8;
    watch_flags  = 1'b1;
    fill_events();
    sweep_clears(FLAG_CUT);
    watch_flags = 1'b0;
    events_held = 1'b0;
    wait_frames(2, 200);
    stop_and_idle(1000);
    drain();
  endtask

  // Every start alternates the mask between all links and links 0 to 2, so each lock
  // recalibrates. The first calibration after power-up raises no flag and gives the delay
  // from the alignment of the last link to the calibration.
  task automatic test_recal_clear();
    start_flag_test(1'b1);
    stop_and_idle(1000);
    drain();
    watch_flags = 1'b1;
    sweep_clears(FLAG_RECAL);
    watch_flags = 1'b0;
    link_mask   = 4'hF;
  endtask

  // TWO EVENTS
  // Two events k cycles apart with the flags low before, and a clear from the cycle before
  // the first event to two cycles after the second. A cut is placed only four cycles ahead,
  // so it is paired with a relock in the next cycle or the one before.
  logic relock_trace [TRACE_LENGTH];

  function automatic string pair_clear_name(input int spacing, input int offset);
    if (offset < 0)        return {"clear ", cycle_count(-offset), " before the first"};
    if (offset == 0)       return "clear in the first event's cycle";
    if (offset < spacing)  return {"clear ", cycle_count(offset), " after the first"};
    if (offset == spacing) return "clear in the second event's cycle";
    return {"clear ", cycle_count(offset - spacing), " after the second"};
  endfunction

  function automatic string events_text(input int first_at, input int last_at);
    if (first_at < 0)        return "no event";
    if (first_at == last_at) return $sformatf("event in cycle %0d", first_at);
    return $sformatf("events in cycles %0d and %0d", first_at, last_at);
  endfunction

  // An event at or after the clear leaves a rise after the clear and the flag set. Earlier
  // events raise the flag before the clear and leave it low.
  function automatic void judge_events(input int flag, input int first_at, input int last_at, input int clear_at,
                                       input int length);
    bit expected;
    bit rose_after_clear;
    bit rose_after_first;
    int falls;
    expected         = first_at >= 0 && last_at >= clear_at;
    rose_after_clear = 1'b0;
    rose_after_first = 1'b0;
    falls            = 0;
    if (trace[0][flag]) fail($sformatf("%s: %s is set in the first cycle", point_name, flag_name[flag]));

    for (int step = 1; step < length; step++) begin
      if (!trace[step - 1][flag] && trace[step][flag]) begin
        if (first_at < 0 || step <= first_at)
          fail($sformatf("%s: %s rose in cycle %0d with no event before it (first event in cycle %0d)", point_name,
                         flag_name[flag], step, first_at));
        if (step > clear_at) rose_after_clear = 1'b1;
        if (first_at >= 0 && step > first_at) rose_after_first = 1'b1;
      end
      if (trace[step - 1][flag] && !trace[step][flag]) begin
        falls++;
        if (step <= clear_at)
          fail($sformatf("%s: %s fell in cycle %0d before the clear in cycle %0d", point_name, flag_name[flag],
                         step, clear_at));
        else if (falls > 1)
          fail($sformatf("%s: %s fell again in cycle %0d after one clear in cycle %0d", point_name,
                         flag_name[flag], step, clear_at));
      end
    end

    if (expected && !rose_after_clear)
      fail($sformatf("%s: event in cycle %0d, at or after the clear in cycle %0d, gave %s no rising edge after it",
                     point_name, last_at, clear_at, flag_name[flag]));
    if (first_at >= 0 && first_at < clear_at && !rose_after_first)
      fail($sformatf("%s: event in cycle %0d, before the clear in cycle %0d, gave %s no rising edge", point_name,
                     first_at, clear_at, flag_name[flag]));
    if (trace[length - 1][flag] != expected)
      fail($sformatf("%s: %s ends %s, expected %s (%s, clear in cycle %0d)", point_name, flag_name[flag],
                     trace[length - 1][flag] ? "set" : "low", expected ? "set" : "low",
                     events_text(first_at, last_at), clear_at));
  endfunction

  task automatic pair_point(input int first_flag, input int second_flag, input int spacing, input int offset);
    int    event_flag [2];
    int    event_at [2];
    int    clear_at;
    int    cut_at;
    int    length;
    int    errors_before;
    bit    with_cut;
    string levels;
    event_flag = '{first_flag, second_flag};
    event_at   = '{-1, -1};
    with_cut   = first_flag == FLAG_CUT || second_flag == FLAG_CUT;
    clear_at   = -1;
    cut_at     = -1;
    length     = 0;
    if (first_flag == second_flag)
      point_name = $sformatf("%s twice %s apart", flag_name[first_flag], cycle_count(spacing));
    else
      point_name = $sformatf("%s then %s %s later", flag_name[first_flag], flag_name[second_flag],
                             cycle_count(spacing));
    point_name = {point_name, ", ", pair_clear_name(spacing, offset)};
    prepare_flag(first_flag, 1'b0);

    @(negedge ingest_clk);
    if (with_cut) begin
      events_allowed = 1;
    end else begin
      event_at = '{4, 4 + spacing};
      clear_at = 4 + offset;
    end

    errors_before = errors;
    for (int step = 0; step < TRACE_LENGTH; step++) begin
      if (step != 0) @(negedge ingest_clk);
      trace[step]        = flags_now();
      marker[step]       = dut.control.current.count_cut;
      relock_trace[step] = dut.relock_edge[0];
      // The open event pushed in this cycle fills the queue, so the cut comes four cycles on.
      if (with_cut && cut_at < 0 && dut.event_valid && dut.event_ready && dut.event_data[31:30] == 2'b01) begin
        cut_at   = step + 4;
        if (first_flag == FLAG_CUT) event_at = '{cut_at, cut_at + spacing};
        else                        event_at = '{cut_at - spacing, cut_at};
        clear_at = event_at[0] + offset;
      end
      status_clear = (step == clear_at);
      for (int index = 0; index < 2; index++)
        if (event_flag[index] == FLAG_RELOCK && step == event_at[index] - 1) relock_next_cycle();
      if (clear_at >= 0 && step >= clear_at + 12 && step >= event_at[1] + 12) begin
        length = step + 1;
        break;
      end
    end
    status_clear = 1'b0;

    if (length == 0) begin
      fail($sformatf("%s: no event within %0d cycles", point_name, TRACE_LENGTH));
    end else begin
      for (int flag = 0; flag < 4; flag++) begin
        int first_at;
        int last_at;
        first_at = -1;
        last_at  = -1;
        for (int index = 0; index < 2; index++)
          if (event_flag[index] == flag) begin
            if (first_at < 0) first_at = event_at[index];
            last_at = event_at[index];
          end
        judge_events(flag, first_at, last_at, clear_at, length);
      end

      // EVENT PLACEMENT
      for (int step = 0; step < length; step++) begin
        bit relock_expected;
        relock_expected = (event_flag[0] == FLAG_RELOCK && step == event_at[0])
                          || (event_flag[1] == FLAG_RELOCK && step == event_at[1]);
        if (relock_trace[step] != relock_expected)
          fail($sformatf("%s: link 0 relock_edge %b in cycle %0d, relock events expected in cycles %0d and %0d",
                         point_name, relock_trace[step], step, event_at[0], event_at[1]));
        if (marker[step] != (with_cut && step == cut_at + 1))
          fail($sformatf("%s: cut counter pulse %b in cycle %0d, cut expected in cycle %0d", point_name,
                         marker[step], step, cut_at));
      end

      // A cut in the cycle before the clear may be counted either way.
      if (with_cut && clear_at <= cut_at && cut_count != 16'd1)
        fail($sformatf("%s: cut_count %0d, expected 1 (cut in cycle %0d, clear in cycle %0d)", point_name,
                       cut_count, cut_at, clear_at));
      if (with_cut && clear_at >= cut_at + 2 && cut_count != 16'd0)
        fail($sformatf("%s: cut_count %0d, expected 0 (cut in cycle %0d, clear in cycle %0d)", point_name,
                       cut_count, cut_at, clear_at));
    end
    if (errors != errors_before || debug) begin
      for (int flag = 0; flag < 4; flag++) begin
        levels = "";
        for (int step = 0; step < length; step++) levels = {levels, trace[step][flag] ? "1" : "0"};
        $display("%s: %s from cycle 0 %s, events in cycles %0d and %0d, clear in cycle %0d", point_name,
                 flag_name[flag], levels, event_at[0], event_at[1], clear_at);
      end
    end

    if (with_cut) fill_events();
  endtask

  task automatic test_relock_twice_clear();
    start_flag_test(1'b0);
    watch_flags = 1'b1;
    for (int spacing = 1; spacing <= 3; spacing++)
      for (int offset = -1; offset <= spacing + 2; offset++) pair_point(FLAG_RELOCK, FLAG_RELOCK, spacing, offset);

    // Relock and cut in adjacent cycles
    frame_length = 20'd8;
    fill_events();
    for (int offset = -1; offset <= 3; offset++) pair_point(FLAG_RELOCK, FLAG_CUT, 1, offset);
    for (int offset = -1; offset <= 3; offset++) pair_point(FLAG_CUT, FLAG_RELOCK, 1, offset);
    watch_flags = 1'b0;
    events_held = 1'b0;
    wait_frames(2, 200);
    stop_and_idle(1000);
    drain();
  endtask

  // DEBUG TRACE
  bit debug = 1'b0;
  logic [2:0] debug_mode = '0;

  always @(posedge ingest_clk)
    if (debug && dut.receiver[0].rx.ctrl.mode != debug_mode) begin
      debug_mode = dut.receiver[0].rx.ctrl.mode;
      $display("[%0t ps] link 0 mode %0d spacing %0d position %0d frame %h good %0d stale %b act %b quiet %0d",
               $time, debug_mode, dut.receiver[0].rx.ctrl.spacing, dut.receiver[0].rx.position,
               dut.receiver[0].rx.stream[4][19:4], dut.receiver[0].rx.frame_good_q,
               dut.receiver[0].rx.stale_q, dut.receiver[0].rx.activity, dut.receiver[0].rx.ctrl.quiet);
    end

  always @(posedge ingest_clk)
    if (debug && dut.relock_edge != 4'h0)
      $display("[%0t ps] relock edge %b arrivals %0d %0d %0d %0d cal %b phase %0d high %b", $time, dut.relock_edge,
               link_arrival[0], link_arrival[1], link_arrival[2], link_arrival[3], cal_valid, read_phase, window_high);

  // WATCHDOG
  initial begin
    #(64'd400_000_000_000);
    $fatal(1, "time-out");
  end

  // MAIN
  initial begin
    int wrap_cycles [4];
    int wrap_steps [4];
    if (!$value$plusargs("test=%s", test_name)) test_name = "wrap_cycles";
    full_run = $test$plusargs("full");
    debug    = $test$plusargs("debug");
    for (int link = 0; link < 4; link++) gap_seen[link] = -1;
    // The reference link (link 0) sits on the far side of the wrap from two others.
    wrap_cycles = '{8, 6, 8, 6};
    wrap_steps  = '{8, 7, 9, 6};
    case (test_name)
      "wrap_cycles":    test_wrap(wrap_cycles, 21);
      "wrap_steps":     test_wrap(wrap_steps, 21);
      "phase_sweep":    test_phase_sweep(full_run ? 1000 : 5000);
      "stop_mid_frame": test_stop_mid_frame();
      "framing_errors": test_framing_errors();
      "dropout":        test_dropout();
      "quarter_spread": test_quarter_spread(full_run ? 1000 : 6250);
      "deskew":         test_deskew();
      "resets":         test_resets();
      "ring_resets":    test_ring_resets();
      "masked_link":    test_masked_link();
      "upsets":         test_upsets();
      "relock_clear":   test_relock_clear();
      "cut_clear":      test_cut_clear();
      "recal_clear":    test_recal_clear();
      "relock_twice_clear": test_relock_twice_clear();
      default:          fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d frames checked, %0d stopped, %0d with gaps, worst lock %0.2f us",
             test_name, frames_checked, frames_stopped, frames_gapped, real'(lock_worst) / 1.0e6);
    if (frames_checked == 0) fail("no frame checked");
    if (errors != 0) $fatal(1, "%s: FAIL, %0d errors", test_name, errors);
    $display("%s: PASS", test_name);
    $finish;
  end

endmodule
