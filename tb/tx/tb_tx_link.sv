// Self-checking testbench of the output link transmitter against the mass memory model.
module tb_tx_link;

  import secded_pkg::*;
  import mass_memory_pkg::*;

  // CLOCKS
  // 279.96 MHz edge clock, so tx_clk is 139.98 MHz, and a 90 MHz core clock.
  logic tx_eclk  = 1'b0;
  logic core_clk = 1'b0;
  logic mm_clk   = 1'b0;

  always #1786 tx_eclk  = ~tx_eclk;
  always #5556 core_clk = ~core_clk;
  always #5000 mm_clk   = ~mm_clk;

  localparam real TX_PERIOD_NS = 7.144;

  // DUT
  logic        core_rst  = 1'b1;
  logic        tx_rst_in = 1'b1;
  logic        tx_valid  = 1'b0;
  logic        tx_ready;
  logic [71:0] tx_code   = '0;
  logic        tx_flush;
  logic        training  = 1'b1;
  logic        high_water_clear = 1'b0;
  logic        scrub_step = 1'b0;
  logic        scrub_wrap, scrub_single, scrub_double;
  logic [9:0]  scrub_addr;
  logic [10:0] fifo_level, high_water;
  logic [23:0] data_packets, idle_packets, training_packets;
  logic [15:0] single_errors, double_errors;
  logic        read_double, training_active, link_ready, gearing_ready, mismatch;
  logic        frame_sent, frame_dropped;
  logic        tx_clk;
  logic [39:0] link_word;
  logic [9:0]  lane;
  logic        lane_clock;
  logic        mm_ready, mm_ready_fast, mm_ready_lanes;

  // core_rst stands for the request and the chain ends of the core_clk synchronizer, so
  // the unit's reset taps release two cycles after it.
  tx_link dut (
    .core_clk, .core_rst_request(core_rst), .core_rst_chains({3{core_rst}}), .tx_valid, .tx_ready,
    .tx_code, .tx_flush, .training,
    .high_water_clear, .scrub_step, .scrub_wrap, .scrub_single, .scrub_double, .scrub_addr,
    .fifo_level, .high_water, .data_packets, .idle_packets, .training_packets,
    .single_errors, .double_errors, .read_double, .frame_sent, .frame_dropped, .training_active,
    .link_ready, .gearing_ready,
    .mismatch, .tx_rst_in, .tx_eclk, .tx_clk, .link_word, .lane, .lane_clock, .mm_ready
  );

  // MASS MEMORY MODELS
  // Both receive the link. The primary one drives ready and is checked in full, and
  // the lane model, when enabled, must receive the same packets.
  mass_memory #(.FAST(1'b1), .NAME("words")) mm_words (
    .mm_clk, .lane, .lane_clock, .word_clk(tx_clk), .word_in(link_word), .link_ready(mm_ready),
    .ready(mm_ready_fast)
  );
  mass_memory #(.FAST(1'b0), .NAME("lanes")) mm_lanes (
    .mm_clk, .lane, .lane_clock, .word_clk(tx_clk), .word_in(link_word), .link_ready(mm_ready),
    .ready(mm_ready_lanes)
  );

  bit use_lanes = 1'b0;

  assign mm_ready = use_lanes ? mm_ready_lanes : mm_ready_fast;

  // TEST CONTROL
  string test_name = "random";
  int    errors    = 0;

  task automatic fail(input string text);
    errors++;
    $display("%t tb: ERROR %s", $realtime, text);
  endtask

  // STREAM SOURCE
  // Frames come from a file of 64-bit stream words, each frame padded to whole
  // packets. The source acts as the stitcher does: it holds a word until it is taken,
  // and on a flush it drops the rest of the frame it is sending and goes on with the
  // next frame.
  typedef struct {
    logic [63:0] words[80];
    int          generation;
    bit          first_of_frame;
    int          frame;
  } pushed_t;

  logic [63:0] stream_words[$];
  int          frame_starts[$];
  pushed_t     pushed[$];
  logic [63:0] partial[$];
  bit          partial_first;
  int          partial_frame;
  int          generation    = 0;
  int          pointer       = 0;   // next word to offer
  int          frame_index   = 0;   // frame that holds pointer
  int          loops         = 1;
  int          loop          = 0;
  int          rate_percent  = 100;
  int          pace_step     = 0;   // words per 9,000 cycles when pacing, 0 for random rate
  int          pace_credit   = 0;
  bit          source_on     = 1'b0;
  bit          source_done   = 1'b0;
  bit          in_flush      = 1'b0;
  int          flushes       = 0;
  longint      pushes        = 0;
  logic [63:0] offered;

  task automatic load_frames(input string path);
    int    file, index, count, status;
    string line;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tb: cannot read %s", path);
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0) break;
      if ($sscanf(line, "frame %d %d", index, count) == 2) begin
        frame_starts.push_back(stream_words.size());
      end else if ($sscanf(line, "%h", value) == 1) begin
        stream_words.push_back(value);
      end
    end
    $fclose(file);
    frame_starts.push_back(stream_words.size());
    if (stream_words.size() == 0 || stream_words.size() % 80 != 0)
      $fatal(1, "tb: %0d stream words in %s is not whole packets", stream_words.size(), path);
    $display("tb: %0d frames, %0d packets from %s", frame_starts.size() - 1, stream_words.size() / 80, path);
  endtask

  task automatic log_word(input logic [63:0] value);
    pushed_t record;
    if (partial.size() == 0) begin
      partial_first = (frame_starts[frame_index] == pointer);
      partial_frame = frame_index;
    end
    partial.push_back(value);
    if (partial.size() == 80) begin
      foreach (partial[index]) record.words[index] = partial[index];
      record.generation     = generation;
      record.first_of_frame = partial_first;
      record.frame          = partial_frame;
      pushed.push_back(record);
      partial.delete();
    end
  endtask

  task automatic advance();
    pointer++;
    if (pointer == frame_starts[frame_index + 1]) frame_index++;
    if (pointer == stream_words.size()) begin
      loop++;
      if (loop == loops) source_done = 1'b1;
      pointer     = 0;
      frame_index = 0;
    end
  endtask

  task automatic drop_frame();
    partial.delete();
    generation++;
    flushes++;
    if (pointer != frame_starts[frame_index]) begin
      pointer = frame_starts[frame_index + 1];
      frame_index++;
      if (pointer == stream_words.size()) begin
        loop++;
        if (loop == loops) source_done = 1'b1;
        pointer     = 0;
        frame_index = 0;
      end
    end
  endtask

  function automatic bit offer_now();
    if (pace_step != 0) begin
      pace_credit += pace_step;
      if (pace_credit >= 9000) begin
        pace_credit -= 9000;
        return 1'b1;
      end
      return 1'b0;
    end
    return $urandom_range(99, 0) < rate_percent;
  endfunction

  int frame_starts_pushed = 0;

  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      if (pointer == frame_starts[frame_index]) frame_starts_pushed++;
      log_word(offered);
      pushes++;
      advance();
    end
    if (core_rst || tx_flush) begin
      if (!in_flush) drop_frame();
      in_flush  = 1'b1;
      tx_valid <= 1'b0;
    end else begin
      in_flush = 1'b0;
      if (!tx_valid || tx_ready) begin
        // A frame once started is always finished, as the stitcher does.
        if (!source_done && (source_on || pointer != frame_starts[frame_index]) && offer_now()) begin
          offered   = stream_words[pointer];
          tx_valid <= 1'b1;
          tx_code  <= secded_encode(offered);
        end else begin
          tx_valid <= 1'b0;
        end
      end
    end
  end

  // PORT CHECKS
  // The write side takes nothing while its own domain is in reset.
  always @(posedge core_clk)
    if ((core_rst || dut.core.fifo_write_rst) && tx_ready) fail("FIFO write side ready during its reset");

  int flush_cycles = 0;
  bit link_started = 1'b0;
  always @(posedge core_clk) if (link_started && tx_flush && !core_rst) flush_cycles++;

  // RECEIVED STREAM CHECK
  // Packets of the primary model, copied so the checks read one queue.
  mm_packet_t mm_primary_packets[$];

  function automatic logic [39:0] link_payload(input pushed_t record, input int index);
    logic [5119:0] bits;
    for (int word = 0; word < 80; word++) bits[5119 - 64 * word -: 64] = record.words[word];
    return bits[5119 - 40 * index -: 40];
  endfunction

  function automatic bit same_payload(input mm_packet_t received, input pushed_t record);
    for (int index = 0; index < 128; index++)
      if (received.payload[index] != link_payload(record, index)) return 1'b0;
    return 1'b1;
  endfunction

  // A cut packet matches up to some word and is zero after it.
  function automatic bit cut_payload(input mm_packet_t received, input pushed_t record);
    int index = 0;
    while (index < 128 && received.payload[index] == link_payload(record, index)) index++;
    for (int rest = index; rest < 128; rest++) if (received.payload[rest] != '0) return 1'b0;
    return index < 128;
  endfunction

  function automatic int next_generation(input int index);
    int start = pushed[index].generation;
    while (index < pushed.size() && pushed[index].generation == start) index++;
    return index;
  endfunction

  int checked_packets = 0;
  int cut_packets     = 0;
  int lost_packets    = 0;
  int flagged_headers = 0;
  int flagged_number[$];

  task automatic check_stream(input bit allow_cut, input bit allow_loss);
    int position = 0;
    mm_packet_t received;
    foreach (mm_primary_packets[index]) begin
      received = mm_primary_packets[index];
      if (received.header[13]) begin
        flagged_headers++;
        flagged_number.push_back(index);
      end
      if (received.header[15:14] != 2'd0) continue;
      if (position < pushed.size() && same_payload(received, pushed[position])) begin
        if (received.header[12] != pushed[position].first_of_frame)
          fail($sformatf("packet %0d: frame_start %0d, expected %0d", received.header[11:0],
                         received.header[12], pushed[position].first_of_frame));
        position++;
        checked_packets++;
        continue;
      end
      if (allow_cut && position < pushed.size() && cut_payload(received, pushed[position])) begin
        cut_packets++;
        $display("tb: packet %0d cut by a flush", received.header[11:0]);
        position = next_generation(position);
        continue;
      end
      begin
        int candidate = allow_loss ? next_generation(position) : pushed.size();
        while (candidate < pushed.size() && !same_payload(received, pushed[candidate]))
          candidate = next_generation(candidate);
        if (candidate < pushed.size()) begin
          lost_packets += candidate - position;
          position = candidate + 1;
          checked_packets++;
          if (received.header[12] != pushed[candidate].first_of_frame)
            fail($sformatf("packet %0d: frame_start after a flush is wrong", received.header[11:0]));
        end else begin
          fail($sformatf("data packet %0d matches no packet pushed (next expected %0d of %0d)",
                         received.header[11:0], position, pushed.size()));
          return;
        end
      end
    end
    if (position != pushed.size())
      fail($sformatf("%0d packets pushed, the stream ends at %0d", pushed.size(), position));
  endtask

  task automatic take_packets();
    mm_primary_packets.delete();
    if (use_lanes) foreach (mm_lanes.packets[index]) mm_primary_packets.push_back(mm_lanes.packets[index]);
    else           foreach (mm_words.packets[index]) mm_primary_packets.push_back(mm_words.packets[index]);
  endtask

  // The lane model must have seen what the word model saw, from its first lock on.
  task automatic compare_models();
    int offset = -1;
    if (!use_lanes) return;
    foreach (mm_words.packets[index])
      if (mm_words.packets[index].header == mm_lanes.packets[0].header) begin
        offset = index;
        break;
      end
    if (offset < 0) begin
      fail("the lane model's first packet is not among the word model's");
      return;
    end
    for (int index = 0; index < mm_lanes.packets.size(); index++) begin
      if (offset + index >= mm_words.packets.size()) break;
      if (mm_lanes.packets[index].header != mm_words.packets[offset + index].header
          || mm_lanes.packets[index].payload != mm_words.packets[offset + index].payload) begin
        fail($sformatf("lane model packet %0d differs from the 40-bit words", index));
        return;
      end
    end
    $display("tb: lane model received %0d packets, identical to the 40-bit words", mm_lanes.packets.size());
  endtask

  // FRAME ACCOUNTING
  // Every frame whose first word was written is counted exactly once: as sent when
  // the mass memory received its first packet, or as dropped.
  // Drops come at most one in 64 cycles, which a register bus counter takes exactly.
  int     frames_sent_count    = 0;
  int     frames_dropped_count = 0;
  longint core_cycle = 0, dropped_cycle = -64;

  always @(posedge core_clk) begin
    core_cycle++;
    if (frame_sent) frames_sent_count++;
    if (frame_dropped) begin
      if (core_cycle - dropped_cycle < 64)
        fail($sformatf("frame drops %0d core_clk cycles apart", core_cycle - dropped_cycle));
      dropped_cycle = core_cycle;
      frames_dropped_count++;
    end
  end

  task automatic check_frames();
    int received_starts = 0;
    foreach (mm_words.packets[index])
      if (mm_words.packets[index].header[15:14] == 2'd0 && mm_words.packets[index].header[12]) received_starts++;
    $display("tb: %0d frame starts written, %0d received; frames counted %0d sent, %0d dropped",
             frame_starts_pushed, received_starts, frames_sent_count, frames_dropped_count);
    if (frames_sent_count != received_starts)
      fail($sformatf("%0d frames counted as sent, the mass memory received %0d frame starts",
                     frames_sent_count, received_starts));
    if (frames_sent_count + frames_dropped_count != frame_starts_pushed)
      fail($sformatf("%0d frames sent and %0d dropped, %0d frame starts written", frames_sent_count,
                     frames_dropped_count, frame_starts_pushed));
  endtask

  // WAITS AND COMMON CHECKS
  task automatic stop_source();
    source_on = 1'b0;
    @(posedge core_clk);
    while (tx_valid || pointer != frame_starts[frame_index]) @(posedge core_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_packets(input int count);
    int target;
    target = mm_words.packets.size() + count;
    while (mm_words.packets.size() < target) @(posedge core_clk);
  endtask

  task automatic start_link();
    #50ns core_rst = 1'b0;
    #100ns tx_rst_in = 1'b0;
    wait (gearing_ready);
    wait_packets(3);
    if (!training_active) fail("training_active low while training");
    if (tx_flush) fail("flush still running after the link started");
    training     = 1'b0;
    link_started = 1'b1;
  endtask

  task automatic drain(input int idle_after);
    int idle_seen;
    wait (source_done);
    wait (fifo_level == 0);
    idle_seen = 0;
    while (idle_seen < idle_after) begin
      wait_packets(1);
      if (mm_words.packets[$].header[15:14] != 2'd0) idle_seen++;
    end
  endtask

  task automatic common_checks(input bit resets);
    int model_data;
    take_packets();
    compare_models();
    if (mm_words.errors != 0) fail($sformatf("word model reported %0d errors", mm_words.errors));
    if (use_lanes && mm_lanes.errors != 0) fail($sformatf("lane model reported %0d errors", mm_lanes.errors));
    model_data = use_lanes ? mm_lanes.data_count : mm_words.data_count;
    if (!resets) begin
      if (flush_cycles != 0) fail($sformatf("tx_flush high for %0d cycles without a reset", flush_cycles));
      if (mm_words.lost_locks != 0) fail($sformatf("word model lost sync %0d times", mm_words.lost_locks));
      if (int'(data_packets) != mm_words.data_count)
        fail($sformatf("data packet counter %0d, the mass memory took %0d", data_packets, mm_words.data_count));
      if (int'(idle_packets) < mm_words.idle_count || int'(idle_packets) > mm_words.idle_count + 1)
        fail($sformatf("idle packet counter %0d, the mass memory took %0d", idle_packets, mm_words.idle_count));
      if (int'(training_packets) < mm_words.training_count || int'(training_packets) > mm_words.training_count + 1)
        fail($sformatf("training packet counter %0d, the mass memory took %0d", training_packets,
                       mm_words.training_count));
    end
    wait_core(200);
    check_frames();
    $display("tb: %0d data, %0d idle, %0d training packets received; counters %0d, %0d, %0d; late_max %0d",
             model_data, mm_words.idle_count, mm_words.training_count, data_packets, idle_packets,
             training_packets, use_lanes ? mm_lanes.late_max : mm_words.late_max);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    mm_words.run_min = 20;  mm_words.run_max = 900;  mm_words.pause_min = 1;  mm_words.pause_max = 600;
    mm_lanes.run_min = 20;  mm_lanes.run_max = 900;  mm_lanes.pause_min = 1;  mm_lanes.pause_max = 600;
    start_link();
    source_on = 1'b1;
    fork
      forever begin
        wait_core($urandom_range(3000, 200));
        rate_percent = $urandom_range(100, 20);
      end
    join_none
    drain(3);
    disable fork;
    common_checks(1'b0);
    check_stream(1'b0, 1'b0);
    if (flagged_headers != 0) fail("fifo_ecc set without an error");
  endtask

  // TRAINING ON AND OFF
  task automatic test_training();
    int first, training_seen;
    start_link();
    wait_packets(4);
    if (mm_words.packets[$].header[15:14] != 2'd1) fail("no idle packet while the FIFO is empty");
    source_on = 1'b1;
    wait_packets(6);
    training = 1'b1;
    wait_core(3);
    first = mm_words.packets.size();
    wait_packets(5);
    training_seen = 0;
    for (int index = first + 1; index < mm_words.packets.size(); index++)
      if (mm_words.packets[index].header[15:14] == 2'd2) training_seen++;
      else fail("data or idle packet after the training bit was set");
    if (training_seen < 4) fail("training did not resume");
    training = 1'b0;
    drain(2);
    common_checks(1'b0);
    check_stream(1'b0, 1'b0);
    if (single_errors != '0 || double_errors != '0)
      fail($sformatf("FIFO errors counted without an upset: %0d single, %0d double", single_errors, double_errors));
  endtask

  // FIFO ERRORS
  task automatic test_double_error();
    longint target, single_target;
    int     target_packet;
    start_link();
    mm_words.hold_low = 1'b1;
    mm_lanes.hold_low = 1'b1;
    source_on = 1'b1;
    wait (pushes >= 400);
    target        = pushes - 40;
    single_target = pushes - 100;
    target_packet = int'(target / 80);
`ifdef FAULT_INJECT
    @(posedge core_clk) dut.core.fifo.ram.upset(int'(target % 1024), 64);
    @(posedge core_clk) dut.core.fifo.ram.upset(int'(target % 1024), 65);
    @(posedge core_clk) dut.core.fifo.ram.upset(int'(single_target % 1024), 7);
    wait_core(2);
`else
    $fatal(1, "tb: double_error needs the FAULT_INJECT build");
`endif
    mm_words.hold_low = 1'b0;
    mm_lanes.hold_low = 1'b0;
    drain(3);
    common_checks(1'b0);
    check_stream(1'b0, 1'b0);
    if (double_errors != 16'd1) fail($sformatf("double error count %0d, expected 1", double_errors));
    if (single_errors != 16'd1) fail($sformatf("single error count %0d, expected 1", single_errors));
    if (flagged_headers != 1) fail($sformatf("%0d headers carry fifo_ecc, expected 1", flagged_headers));
    else begin
      int data_index = -1, flagged = flagged_number[0];
      foreach (mm_primary_packets[index]) begin
        if (mm_primary_packets[index].header[15:14] == 2'd0) data_index++;
        if (data_index == target_packet && mm_primary_packets[index].header[15:14] == 2'd0) begin
          if (flagged != index && flagged != index + 1)
            fail($sformatf("fifo_ecc on packet %0d, the word is in packet %0d", flagged, index));
          else
            $display("tb: fifo_ecc on received packet %0d, the word is in packet %0d", flagged, index);
          break;
        end
      end
    end
  endtask

  // RESET OF THE TX_CLK DOMAIN ALONE
  // Rounds 0 and 1 reset in random traffic. Round 2 resets with more than nine whole
  // packets waiting in a full FIFO, and round 3 with the write side in the middle of
  // a packet. After those two the source waits until training is over and then runs
  // slowly into the empty FIFO, so a packet count or position left from before the
  // flush would start a packet that runs dry.
  task automatic test_tx_reset();
    int locks_before, first_after, starts_before;
    mm_words.run_min = 50;  mm_words.run_max = 600;  mm_words.pause_min = 1;  mm_words.pause_max = 300;
    mm_lanes.run_min = 50;  mm_lanes.run_max = 600;  mm_lanes.pause_min = 1;  mm_lanes.pause_max = 300;
    start_link();
    source_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      rate_percent = 100;
      wait_packets(12 + 5 * round);
      if (round == 2) begin
        mm_words.hold_low = 1'b1;
        mm_lanes.hold_low = 1'b1;
        wait (fifo_level > 800 && !tx_ready);
        wait_core(50);
      end
      if (round == 3) begin
        while (!(tx_valid && tx_ready && dut.core.position_q[0] == 7'd40)) @(posedge core_clk);
      end
      if (round >= 2) begin
        rate_percent = 30;
        source_on    = 1'b0;
      end
      locks_before = mm_words.locks;
      starts_before = frame_starts_pushed;
      @(posedge tx_clk) #1ns tx_rst_in = 1'b1;
      wait_core(40);
      if (!tx_flush) fail("no flush during the tx_clk reset");
      if (tx_ready) fail("FIFO write side ready while the read side is in reset");
      @(posedge core_clk) #1ns tx_rst_in = 1'b0;
      // Access in the first cycle after the reset ends: ready drops on that tx_clk edge
      // and the source has a word waiting.
      wait (!dut.core.tx_rst);
      @(posedge tx_clk) #1ns begin
        mm_words.hold_low = 1'b1;
        mm_lanes.hold_low = 1'b1;
      end
      first_after = mm_words.packets.size();
      wait_packets(3);
      mm_words.hold_low = 1'b0;
      mm_lanes.hold_low = 1'b0;
      if (mm_words.locks != locks_before + 1) fail("the mass memory did not relock once after the reset");
      for (int index = first_after; index < mm_words.packets.size(); index++)
        if (mm_words.packets[index].header[15:14] != 2'd2) fail("no training after the tx_clk reset");
      foreach (mm_words.packets[index])
        if (mm_words.packets[index].lock == locks_before + 1) begin
          if (mm_words.packets[index].header[11:0] != 12'd0)
            fail($sformatf("first packet after the reset has number %0d", mm_words.packets[index].header[11:0]));
          break;
        end
      if (!training_active) fail("training_active low after the tx_clk reset");
      // The host bit is already clear, so the host sets it and clears it again.
      wait_packets(2);
      if (mm_words.packets[$].header[15:14] != 2'd2) fail("training stopped before the host cleared it");
      training = 1'b1;
      wait_core(10);
      training = 1'b0;
      if (round >= 2) begin
        wait_packets(3);
        source_on = 1'b1;
      end
      // The stream resumes with a new frame, so the first data packet after the reset
      // must start a frame.
      first_after = mm_words.packets.size();
      while (frame_starts_pushed == starts_before) @(posedge core_clk);
      do wait_packets(1); while (mm_words.packets[$].header[15:14] != 2'd0);
      if (!mm_words.packets[$].header[12])
        fail($sformatf("round %0d: first data packet after the reset has no frame_start", round));
      if (dut.core.position_q[0] > 7'd79) fail("write-side packet position out of range");
    end
    rate_percent = 100;
    drain(3);
    common_checks(1'b1);
    check_stream(1'b0, 1'b1);
    if (flushes < 3) fail($sformatf("%0d flushes seen, expected the power-up one and two more", flushes));
  endtask

  // RESET OF THE CORE_CLK DOMAIN ALONE
  task automatic test_core_reset();
    start_link();
    source_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      wait_packets(10 + 7 * round);
      // Reset in the middle of a data packet
      while (!(mm_words.count > 20 && mm_words.count < 100 && mm_words.buffer[0][15:14] == 2'd0)) @(posedge tx_clk);
      // The register file resets with the domain, so the training bit is set again.
      @(posedge core_clk) #1ns begin
        core_rst = 1'b1;
        training = 1'b1;
      end
      wait_core(20);
      @(posedge core_clk) #1ns core_rst = 1'b0;
      // Access in the first cycle after the unit's reset ends
      wait (!dut.core.fifo_write_rst);
      @(posedge core_clk);
      if (tx_ready) fail("FIFO write side ready in the first cycle after the reset, locks_before the flush ends");
      if (!tx_flush) fail("no flush in the first cycle after the core_clk reset");
      wait (!tx_flush);
      wait_packets(2);
      training = 1'b0;
    end
    // Reset while the link waits on ready with words already taken from the FIFO
    mm_words.hold_low = 1'b1;
    wait (fifo_level > 200);
    @(posedge core_clk) #1ns begin
      core_rst = 1'b1;
      training = 1'b1;
    end
    wait_core(20);
    @(posedge core_clk) #1ns core_rst = 1'b0;
    wait (!tx_flush);
    mm_words.hold_low = 1'b0;
    wait_packets(2);
    training = 1'b0;
    drain(3);
    common_checks(1'b1);
    check_stream(1'b1, 1'b1);
    if (cut_packets == 0) fail("no data packet was cut by the core_clk reset");
    if (mm_words.lost_locks != 0) fail("sync lost on a core_clk reset");
  endtask

  // SUSTAINED RATE
  task automatic test_rate();
    longint first_time, last_time;
    int     first_index, last_index, count;
    real    rate, capacity;
    start_link();
    // Saturated: the source offers a word every cycle and the mass memory never pauses.
    rate_percent = 100;
    source_on    = 1'b1;
    wait_packets(40);
    first_index = mm_words.packets.size() - 1;
    wait_packets(200);
    last_index = mm_words.packets.size() - 1;
    count = 0;
    for (int index = first_index; index < last_index; index++)
      if (mm_words.packets[index].header[15:14] == 2'd0) count++;
    first_time = mm_words.packets[first_index].time_ps;
    last_time  = mm_words.packets[last_index].time_ps;
    rate     = real'(count) * 5120.0 / (real'(last_time - first_time) / 1000.0);
    capacity = 5120.0 / (129.0 * TX_PERIOD_NS);
    $display("tb: saturated payload rate %.4f Gb/s over %0d data packets, capacity %.4f Gb/s", rate, count, capacity);
    if (rate < 5.13) fail("payload rate below 5.13 Gb/s");
    if (rate < 0.999 * capacity) fail("idle packets while data was waiting");
    // Offered at 5.13 Gb/s, 89.06% of the core_clk word rate, unless +pace gives the
    // words per 9,000 cycles: the FIFO must stay short.
    stop_source();
    wait (fifo_level == 0);
    wait_packets(2);
    @(posedge core_clk) high_water_clear = 1'b1;
    @(posedge core_clk) high_water_clear = 1'b0;
    pace_step = 8016;
    void'($value$plusargs("pace=%d", pace_step));
    source_on = 1'b1;
    wait_packets(200);
    $display("tb: offered %.3f Gb/s for 200 packets, FIFO high-water mark %0d words",
             real'(pace_step) / 9000.0 * 90.0e6 * 64.0 / 1.0e9, high_water);
    if (high_water > 240) fail($sformatf("FIFO high-water mark %0d", high_water));
    stop_source();
    source_done = 1'b1;
    drain(2);
    common_checks(1'b0);
    check_stream(1'b0, 1'b0);
  endtask

  // SCRUB DURING A LONG PAUSE
  // With ready held low the FIFO stays full and the read side stalled. Single errors
  // are put into the 16 words ahead of the read pointer and into four words elsewhere,
  // and two full scrub passes must correct all of them in the RAM.
  task automatic test_scrub_pause();
`ifdef FAULT_INJECT
    int unsigned read_address;
    int          targets[$];
    int          dirty;
    logic [71:0] word;
    start_link();
    mm_words.hold_low = 1'b1;
    source_on = 1'b1;
    wait (fifo_level > 1000 && !tx_ready);
    wait_core(100);
    read_address = dut.core.fifo.raddr[0];
    for (int offset = 0; offset < 16; offset++) targets.push_back((read_address + offset) % 1024);
    for (int offset = 100; offset < 1000; offset += 250) targets.push_back((read_address + offset) % 1024);
    foreach (targets[index]) begin
      @(posedge core_clk) dut.core.fifo.ram.upset(targets[index], (7 * index) % 72);
    end
    repeat (2 * 1024 + 16) begin
      @(posedge core_clk) scrub_step = 1'b1;
      @(posedge core_clk) scrub_step = 1'b0;
      wait_core(10);
    end
    if (int'(dut.core.fifo.raddr[0]) != read_address) fail("the read side moved during the pause");
    dirty = 0;
    foreach (targets[index]) begin
      word = dut.core.fifo.ram.peek(targets[index]);
      if (secded_encode(word[63:0]) != word) begin
        dirty++;
        $display("tb: word %0d, %0d ahead of the read pointer, still holds its single error",
                 targets[index], (targets[index] - int'(read_address) + 1024) % 1024);
      end
    end
    if (dirty != 0) fail($sformatf("%0d of %0d words with a single error not corrected by two scrub passes",
                                   dirty, targets.size()));
    mm_words.hold_low = 1'b0;
    stop_source();
    source_done = 1'b1;
    drain(2);
    take_packets();
    check_stream(1'b0, 1'b0);
`else
    $fatal(1, "tb: scrub_pause needs the FAULT_INJECT build");
`endif
  endtask

  // UPSETS IN THE TRANSMITTER'S OWN COPIES
  // One bit of one copy at a time, in every triplicated register, synchronizer,
  // reset chain and reset tap of rtl/tx. The traffic and the counters must come through unchanged.
  // With double_upset the same bit of two copies of the packet number is flipped,
  // which the voters cannot mask, and the test must fail.
`define UPSET_COPY(path, bit_index) \
    case (copy) \
      0: path.tmr_copy0.upset(bit_index); \
      1: path.tmr_copy1.upset(bit_index); \
      default: path.tmr_copy2.upset(bit_index); \
    endcase
`define UPSET_STAGE(path, stage, bit_index) \
    case (copy) \
      0: path.tmr_copy0.upset(stage, bit_index); \
      1: path.tmr_copy1.upset(stage, bit_index); \
      default: path.tmr_copy2.upset(stage, bit_index); \
    endcase
`define UPSET_INPUT(path, stage) \
    case (copy) \
      0: path.tmr_copy0.stages.upset(stage, 0); \
      1: path.tmr_copy1.stages.upset(stage, 0); \
      default: path.tmr_copy2.stages.upset(stage, 0); \
    endcase

  int upsets = 0;
  localparam int FRAMER_BITS = $bits(tx_pkg::framer_t);
  localparam int FRAMER_PART = (FRAMER_BITS + 3) / 4;   // the framer keeps its state in four registers

  task automatic upset_framer(input int bit_index, input int copy);
`ifdef FAULT_INJECT
    case (bit_index / FRAMER_PART)
      0:       `UPSET_COPY(dut.core.framer.part[0].state, bit_index % FRAMER_PART)
      1:       `UPSET_COPY(dut.core.framer.part[1].state, bit_index % FRAMER_PART)
      2:       `UPSET_COPY(dut.core.framer.part[2].state, bit_index % FRAMER_PART)
      default: `UPSET_COPY(dut.core.framer.part[3].state, bit_index % FRAMER_PART)
    endcase
`endif
  endtask

  task automatic upset_one(input int target, input int copy);
`ifdef FAULT_INJECT
    case (target)
      0:  upset_framer($urandom_range(FRAMER_BITS - 1, 0), copy);
      1:  `UPSET_COPY(dut.core.written_packets, $urandom_range(3, 0))
      2:  `UPSET_COPY(dut.core.flush_state, $urandom_range(1, 0))
      3:  `UPSET_COPY(dut.core.write_position.core, $urandom_range(6, 0))
      4:  `UPSET_COPY(dut.core.gearing.state.core, $urandom_range(5, 0))
      5:  `UPSET_COPY(dut.core.status.event_state, $urandom_range(14, 0))
      6:  `UPSET_COPY(dut.core.status.previous_sample.core, $urandom_range(13, 0))
      7:  `UPSET_COPY(dut.core.status.counters.core, $urandom_range(103, 0))
      8:  `UPSET_COPY(dut.core.status.pulses.core, $urandom_range(3, 0))
      9:  `UPSET_STAGE(dut.core.write_to_tx, $urandom_range(1, 0), $urandom_range(9, 0))
      10: `UPSET_STAGE(dut.core.status.to_core, $urandom_range(1, 0), $urandom_range(14, 0))
      11: `UPSET_INPUT(dut.core.ready_to_tx, $urandom_range(1, 0))
      12: `UPSET_INPUT(dut.core.training_to_tx, $urandom_range(1, 0))
      13: `UPSET_INPUT(dut.core.ready_to_core, $urandom_range(1, 0))
      14: `UPSET_COPY(dut.core.tx_reset, $urandom_range(2, 0))
      15: `UPSET_COPY(dut.core.gearing.sequence_reset, $urandom_range(2, 0))
      16: `UPSET_COPY(dut.core.tx_inputs.core, $urandom_range(11, 0))
      17: `UPSET_COPY(dut.core.written_frames, $urandom_range(3, 0))
      18: `UPSET_COPY(dut.core.framer.accounted.core, $urandom_range(3, 0))
      19: `UPSET_COPY(dut.core.framer.frame_state.core, $urandom_range($bits(tx_pkg::frames_t) - 1, 0))
      20: `UPSET_COPY(dut.core.packet_reset, $urandom_range(1, 0))
      21: `UPSET_COPY(dut.core.fifo_write_reset, $urandom_range(1, 0))
      22: `UPSET_COPY(dut.core.framer_reset, $urandom_range(1, 0))
      23: `UPSET_COPY(dut.core.fifo_read_reset, $urandom_range(1, 0))
    endcase
    upsets++;
`else
    $fatal(1, "tb: upsets need the FAULT_INJECT build");
`endif
  endtask

  task automatic test_upset();
    bit double_upset = $test$plusargs("double_upset");
    tx_pkg::framer_t probe = '0;
    int number_bit;
    probe.number = 12'd1;
    number_bit = $clog2(probe);
    mm_words.run_min = 20;  mm_words.run_max = 900;  mm_words.pause_min = 1;  mm_words.pause_max = 600;
    start_link();
    source_on = 1'b1;
    fork
      forever begin
        repeat ($urandom_range(400, 50)) @(posedge tx_clk);
        #1ns;
        if (double_upset) begin
`ifdef FAULT_INJECT
          upset_framer(number_bit, 0);
          upset_framer(number_bit, 1);
          upsets++;
`endif
        end else begin
          upset_one($urandom_range(23, 0), $urandom_range(2, 0));
        end
      end
    join_none
    drain(3);
    disable fork;
    common_checks(1'b0);
    check_stream(1'b0, 1'b0);
    $display("tb: %0d upsets, voter mismatch %0s", upsets, mismatch_seen ? "reported" : "never reported");
    if (!mismatch_seen) fail("no voter mismatch reported during the upsets");
    if (flagged_headers != 0) fail("fifo_ecc set without a RAM error");
  endtask

  // MAIN
  string frames_path, out_path;
  int    seed = 1;
  bit    mismatch_seen = 1'b0;

  always @(posedge core_clk) if (mismatch && !core_rst) mismatch_seen = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("loops=%d", loops));
    if (!$value$plusargs("frames=%s", frames_path)) $fatal(1, "tb: +frames=<file> is missing");
    use_lanes = $test$plusargs("lanes");
    mm_lanes.enabled = use_lanes;
    void'($urandom(seed));
    load_frames(frames_path);
    if ($value$plusargs("out=%s", out_path)) begin
      if (use_lanes) mm_lanes.open_file(out_path);
      else           mm_words.open_file(out_path);
    end
    $display("tb: test %s, seed %0d, %s", test_name, seed, use_lanes ? "lanes" : "40-bit words");

    case (test_name)
      "random":       test_random();
      "training":     test_training();
      "double_error": test_double_error();
      "tx_reset":     test_tx_reset();
      "core_reset":   test_core_reset();
      "rate":         test_rate();
      "upset":        test_upset();
      "scrub_pause":  test_scrub_pause();
      default:        $fatal(1, "tb: unknown test %s", test_name);
    endcase

    if (mismatch_seen && test_name != "upset") fail("voter mismatch reported without an upset");
    $display("tb: %0d data packets compared, %0d cut, %0d lost to flushes", checked_packets, cut_packets,
             lost_packets);
    if (errors == 0) $display("%s: PASS", test_name);
    else             $display("%s: FAIL with %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("tb: time-out");
    $display("%s: FAIL time-out", test_name);
    $finish;
  end

endmodule
