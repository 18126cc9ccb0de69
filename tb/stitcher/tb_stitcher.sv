// Stitcher and reorder buffer against model vectors, with behavioural splitter and engines.
module tb_stitcher;

  import secded_pkg::*;

  localparam int ENGINES     = 6;
  localparam int DONE_GAP    = 8;

  // SETTINGS
  string       vectors;
  int          seed          = 1;
  int          ready_percent = 70;
  int          pause_max     = 40;
  int          delay_max     = 200;
  int          sync_percent  = 60;
  int          reset_at      = 0;
  int          flush_at      = 0;
  int          flush_frame   = 1;
  int          flush_word    = 0;
  int          upsets        = 0;
  int          timeout       = 2000000;
  int          queue_depth   = 16;
  int          fifo_test_at  = 0;
  int          min_run       = 0;
  bit          steady        = 1'b0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                      oq_valid = 1'b0;
  logic                      oq_ready;
  logic [71:0]               oq_data = '0;
  logic [ENGINES-1:0]        done_valid = '0;
  logic [ENGINES-1:0][1:0]   done_slot = '0;
  logic [ENGINES-1:0][31:0]  done_hdr = '0;
  logic [ENGINES-1:0][31:0]  done_crc = '0;
  logic [ENGINES-1:0]        rb_we = '0;
  logic [ENGINES-1:0][1:0]   rb_slot = '0;
  logic [ENGINES-1:0][8:0]   rb_addr = '0;
  logic [ENGINES-1:0][71:0]  rb_code = '0;
  logic                      rd_en;
  logic [4:0]                rd_slot;
  logic [8:0]                rd_addr;
  logic                      rd_valid;
  logic [63:0]               rd_data;
  logic                      rd_double;
  logic                      free_valid;
  logic [4:0]                free_slot;
  logic                      tx_valid;
  logic                      tx_ready = 1'b0;
  logic [71:0]               tx_code;
  logic                      tx_flush = 1'b0;
  logic                      scrub_step = 1'b0;
  logic                      table_wrap;
  logic                      table_single;
  logic                      table_double;
  logic [8:0]                table_err_addr;
  logic                      frame_drop;
  logic                      stitcher_mismatch;
  logic                      slots_wrap;
  logic [4:0]                single_count;
  logic [4:0]                double_count;
  logic                      slot_double;
  logic [4:0]                slot_double_slot;
  logic [8:0]                slot_double_addr;
  logic [4:0]                last_double_slot;
  logic [8:0]                last_double_addr;
  logic                      reorder_mismatch;

  stitcher dut (
    .clk, .rst, .oq_valid, .oq_ready, .oq_data, .done_valid, .done_slot, .done_hdr, .done_crc,
    .rd_en, .rd_slot, .rd_addr, .rd_valid, .rd_data, .rd_double, .free_valid, .free_slot,
    .tx_valid, .tx_ready, .tx_code, .tx_flush, .scrub_step, .scrub_wrap(table_wrap),
    .err_single(table_single), .err_double(table_double), .err_addr(table_err_addr), .frame_drop,
    .mismatch(stitcher_mismatch)
  );

  reorder_buf rob (
    .clk, .rst, .rb_we, .rb_slot, .rb_addr, .rb_code, .rd_en, .rd_slot, .rd_addr, .rd_valid, .rd_data,
    .rd_double, .scrub_step, .scrub_wrap(slots_wrap), .err_single_count(single_count),
    .err_double_count(double_count), .err_double(slot_double), .err_double_slot(slot_double_slot),
    .err_double_addr(slot_double_addr), .last_double_slot, .last_double_addr, .mismatch(reorder_mismatch)
  );

  // VECTORS
  typedef struct {
    int number;
    int periods;
    int mask;
    int chunks;
    int frame_class;
    int stopped;
    int reset_flag;
    int latency;
    int first_chunk;
  } frame_t;

  typedef struct {
    int          missing;
    int          link;
    int          periods_m1;
    logic [31:0] header;
    logic [31:0] crc;
    int          first_word;
    int          words;
  } chunk_t;

  frame_t      frames[$];
  chunk_t      chunks[$];
  logic [63:0] payload[$];
  logic [71:0] flip_mask[$];
  logic [63:0] expected[$];
  int          expect_first[$];
  int          expect_words[$];
  logic [31:0] expect_crc[$];
  int          expect_trailer[$];
  int          errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  task automatic read_vectors();
    int    file;
    string line;
    string kind;
    int    fields[8];
    int    count;
    logic [63:0] value;
    logic [31:0] header;
    logic [31:0] crc;

    file = $fopen({vectors, "/input.txt"}, "r");
    if (file == 0) $fatal(1, "no %s/input.txt", vectors);
    while ($fgets(line, file) > 0) begin
      count = $sscanf(line, "%s", kind);
      if (count < 1) continue;
      if (kind == "frame") begin
        frame_t frame;
        void'($sscanf(line, "frame %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                      fields[4], fields[5], fields[6], fields[7]));
        frame = '{fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                  chunks.size()};
        frames.push_back(frame);
      end else if (kind == "chunk") begin
        chunk_t chunk;
        void'($sscanf(line, "chunk %d %d %d %d %h %h %d", fields[0], fields[1], fields[2], fields[3], header,
                      crc, fields[4]));
        chunk = '{fields[1], fields[2], fields[3], header, crc, payload.size(), fields[4]};
        chunks.push_back(chunk);
      end else if (kind == "word") begin
        logic [71:0] mask;
        int          flips;
        fields[1] = -1;
        fields[2] = -1;
        count = $sscanf(line, "word %h %d %d %d", value, flips, fields[1], fields[2]);
        mask = '0;
        if (flips >= 1) mask[fields[1]] = 1'b1;
        if (flips >= 2) mask[fields[2]] = 1'b1;
        payload.push_back(value);
        flip_mask.push_back(mask);
      end
    end
    $fclose(file);

    file = $fopen({vectors, "/expect.txt"}, "r");
    if (file == 0) $fatal(1, "no %s/expect.txt", vectors);
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 4) == "frame") begin
        void'($sscanf(line, "frame %d %d %h %d", fields[0], fields[1], crc, fields[2]));
        expect_first.push_back(expected.size());
        expect_words.push_back(fields[1]);
        expect_crc.push_back(crc);
        expect_trailer.push_back(fields[2]);
      end else if ($sscanf(line, "%h", value) == 1) begin
        expected.push_back(value);
      end
    end
    $fclose(file);
    if (expect_first.size() != frames.size()) $fatal(1, "input and expected frame counts differ");
  endtask

  // SPLITTER
  // Slots are handed out as the stitcher frees them, chunk entries go into the order
  // queue in chunk order, and each engine gets its chunks in that order too.
  logic [71:0] order_queue[$];
  // One queue for all engines: arrays of queues are not handled reliably by Verilator 5.046.
  int          job_engine[$];
  int          job_chunk[$];
  int          job_slot[$];
  bit [23:0]   slot_busy = '0;
  bit [23:0]   slot_done = '0;
  int          slot_chunk[24];
  int          split_frame = 0;
  int          split_chunk = 0;
  int          split_phase = 0;     // 0 frame start, 1 chunks, 2 frame end

  function automatic logic [71:0] entry(input int kind, input logic [69:0] fields);
    return {2'(kind), fields};
  endfunction

  task automatic split_step();
    frame_t frame;
    chunk_t chunk;
    int     choices[$];
    int     engine;
    int     local_slot;

    if (split_frame >= frames.size() || order_queue.size() >= queue_depth) return;
    if (!steady && $urandom_range(99) < 20) return;
    frame = frames[split_frame];

    if (split_phase == 0) begin
      order_queue.push_back(entry(0, {1'b0, 32'(frame.number), 20'(frame.periods), 4'(frame.mask),
                                      11'(frame.chunks), 2'(frame.frame_class)}));
      split_phase = frame.chunks == 0 ? 2 : 1;
      split_chunk = 0;
    end else if (split_phase == 1) begin
      chunk = chunks[frame.first_chunk + split_chunk];
      if (chunk.missing != 0) begin
        order_queue.push_back(entry(2, {41'h0, 2'(chunk.link), 2'b00, 9'(chunk.periods_m1), 16'h0}));
      end else begin
        for (int e = 0; e < ENGINES; e++)
          for (int s = 0; s < 4; s++)
            if (!slot_busy[4 * e + s]) begin
              choices.push_back(4 * e + s);
              break;
            end
        if (choices.size() == 0) return;
        local_slot = choices[$urandom_range(choices.size() - 1)];
        engine = local_slot / 4;
        slot_busy[local_slot] = 1'b1;
        slot_done[local_slot] = 1'b0;
        slot_chunk[local_slot] = frame.first_chunk + split_chunk;
        job_engine.push_back(engine);
        job_chunk.push_back(frame.first_chunk + split_chunk);
        job_slot.push_back(local_slot);
        order_queue.push_back(entry(1, {65'h0, 5'(local_slot)}));
      end
      split_chunk++;
      if (split_chunk == frame.chunks) split_phase = 2;
    end else begin
      order_queue.push_back(entry(3, {67'h0, 1'(frame.stopped), 1'(frame.reset_flag), 1'(frame.latency)}));
      split_phase = 0;
      split_frame++;
    end
  endtask

  // ENGINES
  int engine_state[ENGINES];      // 0 idle, 1 delay, 2 write, 3 done
  int engine_wait[ENGINES];
  int engine_word[ENGINES];
  int engine_chunk[ENGINES];
  int engine_slot[ENGINES];
  int engine_sync[ENGINES];
  int engine_last_done[ENGINES];

  task automatic engine_step(input int e);
    chunk_t chunk;

    rb_we[e]      <= 1'b0;
    done_valid[e] <= 1'b0;
    unique case (engine_state[e])
      0: begin
        int job;
        job = -1;
        for (int index = 0; index < job_engine.size(); index++)
          if (job_engine[index] == e) begin
            job = index;
            break;
          end
        if (job >= 0) begin
          engine_chunk[e] = job_chunk[job];
          engine_slot[e]  = job_slot[job];
          job_engine.delete(job);
          job_chunk.delete(job);
          job_slot.delete(job);
          engine_wait[e]  = $urandom_range(delay_max);
        engine_word[e]  = 0;
          engine_sync[e]  = $urandom_range(99) < sync_percent;
          engine_state[e] = 1;
        end
      end
      1: if (engine_wait[e] == 0) engine_state[e] = 2;
         else engine_wait[e]--;
      2: begin
        chunk = chunks[engine_chunk[e]];
        if (engine_word[e] == chunk.words) begin
          engine_state[e] = 3;
        end else if ($urandom_range(99) < 85) begin
          rb_we[e]   <= 1'b1;
          rb_slot[e] <= 2'(engine_slot[e] % 4);
          rb_addr[e] <= 9'(engine_word[e]);
          rb_code[e] <= secded_encode(payload[chunk.first_word + engine_word[e]])
                        ^ flip_mask[chunk.first_word + engine_word[e]];
          engine_word[e]++;
        end
      end
      default: begin
        // Held completions line the engines up, so several complete in one cycle.
        if ((engine_sync[e] == 0 || cycle % 256 == 0) && cycle - engine_last_done[e] >= DONE_GAP) begin
          chunk = chunks[engine_chunk[e]];
          done_valid[e] <= 1'b1;
          done_slot[e]  <= 2'(engine_slot[e] % 4);
          done_hdr[e]   <= chunk.header;
          done_crc[e]   <= chunk.crc;
          slot_done[engine_slot[e]] = 1'b1;
          engine_last_done[e] = cycle;
          engine_state[e] = 0;
        end
      end
    endcase
  endtask

  // OUTPUT CHECK
  int  check_frame = 0;
  int  check_word = 0;
  bit  resync = 1'b0;
  int  frames_whole = 0;
  int  frames_lost = 0;
  int  frames_cut = 0;
  int  drops = 0;
  int  simultaneous = 0;
  int  most_at_once = 0;
  int  double_seen = 0;
  int  stitcher_doubles = 0;
  int  single_seen = 0;
  int  mismatch_seen = 0;
  int  pause_left = 0;
  int  words_seen = 0;
  int  crc_checked = 0;
  int  frame_first_cycle = 0;

  task automatic check_word_in(input logic [71:0] code);
    logic [63:0] data;
    int          found;

    if (secded_syndrome(code) != 8'h00) fail($sformatf("output codeword %h is not clean", code));
    data = code[63:0];
    words_seen++;

    if (resync) begin
      // After a reset or a flush the next word must open a later frame.
      found = -1;
      for (int f = check_frame; f < expect_first.size(); f++)
        if (expected[expect_first[f]] == data) begin
          found = f;
          break;
        end
      if (found < 0) begin
        fail($sformatf("word %h after a resync opens no frame", data));
        return;
      end
      frames_lost += found - check_frame;
      if (check_word != 0) frames_cut++;
      check_frame = found;
      check_word  = 0;
      resync      = 1'b0;
    end

    if (check_frame >= expect_first.size()) begin
      fail($sformatf("word %h after the last frame", data));
      return;
    end
    if (data !== expected[expect_first[check_frame] + check_word])
      fail($sformatf("frame %0d word %0d: got %h, expected %h", check_frame, check_word, data,
                     expected[expect_first[check_frame] + check_word]));

    // FRAME CRC
    if (check_word == expect_trailer[check_frame] / 64) begin
      logic [127:0] pair;
      logic [31:0]  crc;
      int           offset;
      offset = expect_trailer[check_frame] % 64;
      pair   = {data, expected[expect_first[check_frame] + check_word + 1]};
      if (offset <= 32) begin
        crc = pair[127 - offset - 32 -: 32];
        if (crc !== expect_crc[check_frame])
          fail($sformatf("frame %0d: RTL CRC %h, model CRC %h", check_frame, crc, expect_crc[check_frame]));
        else
          $display("frame %0d: RTL CRC %h matches the model", check_frame, crc);
        crc_checked++;
      end
    end
    if (check_word == expect_trailer[check_frame] / 64 + 1 && expect_trailer[check_frame] % 64 > 32) begin
      logic [127:0] pair;
      logic [31:0]  crc;
      int           offset;
      offset = expect_trailer[check_frame] % 64;
      pair   = {expected[expect_first[check_frame] + check_word - 1], data};
      crc    = pair[127 - offset - 32 -: 32];
      if (crc !== expect_crc[check_frame])
        fail($sformatf("frame %0d: RTL CRC %h, model CRC %h", check_frame, crc, expect_crc[check_frame]));
      else
        $display("frame %0d: RTL CRC %h matches the model", check_frame, crc);
      crc_checked++;
    end

    if (check_word == 0) frame_first_cycle = cycle;
    check_word++;
    if (check_word == expect_words[check_frame]) begin
      $display("frame %0d: %0d words in %0d cycles", check_frame, expect_words[check_frame],
               cycle - frame_first_cycle + 1);
      frames_whole++;
      check_frame++;
      check_word = 0;
    end
  endtask

  // UPSETS
  // One flip at a time in a random copy of a random protected register class.
  task automatic upset_one();
`ifdef FAULT_INJECT
    int which;
    int copy;
    which = $urandom_range(14);
    copy  = $urandom_range(2);
    unique case (which)
      0: if (copy == 0) dut.sequencer_state.core.tmr_copy0.upset($urandom_range($bits(stitcher_pkg::sequencer_t) - 1));
         else if (copy == 1) dut.sequencer_state.core.tmr_copy1.upset($urandom_range($bits(stitcher_pkg::sequencer_t) - 1));
         else dut.sequencer_state.core.tmr_copy2.upset($urandom_range($bits(stitcher_pkg::sequencer_t) - 1));
      1: if (copy == 0) dut.completion_state.core.tmr_copy0.upset($urandom_range($bits(stitcher_pkg::completion_t) - 1));
         else if (copy == 1) dut.completion_state.core.tmr_copy1.upset($urandom_range($bits(stitcher_pkg::completion_t) - 1));
         else dut.completion_state.core.tmr_copy2.upset($urandom_range($bits(stitcher_pkg::completion_t) - 1));
      2: if (copy == 0) dut.pipe_state.core.tmr_copy0.upset($urandom_range(dut.PIPE_W - 1));
         else if (copy == 1) dut.pipe_state.core.tmr_copy1.upset($urandom_range(dut.PIPE_W - 1));
         else dut.pipe_state.core.tmr_copy2.upset($urandom_range(dut.PIPE_W - 1));
      3: if (copy == 0) dut.late_state.core.tmr_copy0.upset($urandom_range(3));
         else if (copy == 1) dut.late_state.core.tmr_copy1.upset($urandom_range(3));
         else dut.late_state.core.tmr_copy2.upset($urandom_range(3));
      4: if (copy == 0) dut.crc_state.core.tmr_copy0.upset($urandom_range(31));
         else if (copy == 1) dut.crc_state.core.tmr_copy1.upset($urandom_range(31));
         else dut.crc_state.core.tmr_copy2.upset($urandom_range(31));
      5: if (copy == 0) dut.flags_state.core.tmr_copy0.upset($urandom_range(2));
         else if (copy == 1) dut.flags_state.core.tmr_copy1.upset($urandom_range(2));
         else dut.flags_state.core.tmr_copy2.upset($urandom_range(2));
      6: if (copy == 0) dut.output_pointers.core.tmr_copy0.upset($urandom_range($bits(stitcher_pkg::output_t) - 1));
         else if (copy == 1) dut.output_pointers.core.tmr_copy1.upset($urandom_range($bits(stitcher_pkg::output_t) - 1));
         else dut.output_pointers.core.tmr_copy2.upset($urandom_range($bits(stitcher_pkg::output_t) - 1));
      7: dut.completion_table.upset($urandom_range(23), $urandom_range(71));
      10: if (copy == 0) dut.write_state.core.tmr_copy0.upset($urandom_range(5));
          else if (copy == 1) dut.write_state.core.tmr_copy1.upset($urandom_range(5));
          else dut.write_state.core.tmr_copy2.upset($urandom_range(5));
      8: rob.slots[0].ram.upset($urandom_range(511), $urandom_range(71));
      11: if (copy == 0) dut.order_state.core.tmr_copy0.upset($urandom_range($bits(stitcher_pkg::order_stage_t) - 1));
          else if (copy == 1) dut.order_state.core.tmr_copy1.upset($urandom_range($bits(stitcher_pkg::order_stage_t) - 1));
          else dut.order_state.core.tmr_copy2.upset($urandom_range($bits(stitcher_pkg::order_stage_t) - 1));
      12: if (copy == 0) dut.read_request_state.core.tmr_copy0.upset(0);
          else if (copy == 1) dut.read_request_state.core.tmr_copy1.upset(0);
          else dut.read_request_state.core.tmr_copy2.upset(0);
      13: if (copy == 0) dut.step_state.core.tmr_copy0.upset(0);
          else if (copy == 1) dut.step_state.core.tmr_copy1.upset(0);
          else dut.step_state.core.tmr_copy2.upset(0);
      14: if (copy == 0) rob.step_state.core.tmr_copy0.upset(0);
          else if (copy == 1) rob.step_state.core.tmr_copy1.upset(0);
          else rob.step_state.core.tmr_copy2.upset(0);
      default: if (copy == 0) rob.last_double_state.core.tmr_copy0.upset($urandom_range(13));
         else if (copy == 1) rob.last_double_state.core.tmr_copy1.upset($urandom_range(13));
         else rob.last_double_state.core.tmr_copy2.upset($urandom_range(13));
    endcase
`else
    $fatal(1, "upsets need a FAULT_INJECT build");
`endif
  endtask

  // OUTPUT FIFO SCRUB
  // A pause holds the FIFO full, every word gets one flipped bit, and the walker must
  // leave every word clean within one pass of 16 steps plus one, while the scrub_step
  // of this testbench comes every 5 cycles.
  localparam int FIFO_WORDS    = stitcher_pkg::OUTPUT_DEPTH;
  localparam int STEP_CYCLES   = 5;
  localparam int FIFO_DEADLINE = (FIFO_WORDS + 1) * STEP_CYCLES;

  int fifo_phase   = 0;       // 0 waiting, 1 holding, 2 flipped, 3 done
  int fifo_hold    = 0;
  int fifo_flipped = 0;
  int fifo_clean   = -1;
  int fifo_reports = 0;

  bit fifo_inject = 1'b0;

  // The flips are made away from the clock edge, so they never race the hook's own
  // edge-triggered bookkeeping.
  always @(negedge clk)
    if (fifo_inject) begin
`ifdef FAULT_INJECT
      for (int word = 0; word < FIFO_WORDS; word++) dut.fifo_upset(word, $urandom_range(71));
`endif
      fifo_inject = 1'b0;
    end

  task automatic fifo_scrub_step();
`ifdef FAULT_INJECT
    logic [71:0] code;
    bit          clean;

    if (fifo_phase == 1) fifo_hold++;
    if (fifo_phase == 0 && cycle >= fifo_test_at && tx_valid) begin
      fifo_phase = 1;
      fifo_hold  = 0;
      $display("output pause from cycle %0d", cycle);
    end else if (fifo_phase == 1 && fifo_hold == 40) begin
      fifo_inject  = 1'b1;
      fifo_phase   = 2;
      fifo_flipped = cycle;
      fifo_reports = 0;
    end else if (fifo_phase == 2) begin
      clean = 1'b1;
      for (int word = 0; word < FIFO_WORDS; word++) begin
        code = dut.fifo_peek(word);
        if (secded_syndrome(code) != 8'h00) clean = 1'b0;
      end
      if (clean && fifo_clean < 0 && cycle > fifo_flipped + 1) fifo_clean = cycle - fifo_flipped;
      if (cycle == fifo_flipped + FIFO_DEADLINE) begin
        if (fifo_clean < 0) fail($sformatf("FIFO words not clean %0d cycles after the flips", FIFO_DEADLINE));
        else $display("FIFO words clean %0d cycles after the flips", fifo_clean);
      end
      if (cycle == fifo_flipped + 4 * FIFO_DEADLINE) begin
        if (fifo_reports != FIFO_WORDS)
          fail($sformatf("%0d FIFO single errors reported, %0d flipped", fifo_reports, FIFO_WORDS));
        fifo_phase = 3;
      end
    end
    if (fifo_phase == 2 && table_single && table_err_addr[8]) fifo_reports++;
`else
    $fatal(1, "the FIFO scrub test needs a FAULT_INJECT build");
`endif
  endtask

  // DIRECTED FLUSHES
  // A flush after the first flush_word words of frame flush_frame were taken, or with
  // that frame's first word held on tx_code. With flush_ready the first flush cycle
  // still takes a word, as the transmitter's write side may.
  bit flush_held    = 1'b0;
  bit flush_ready   = 1'b0;
  bit flush_done    = 1'b0;
  bit flush_holding = 1'b0;
  bit resync_late   = 1'b0;

  task automatic start_flush();
    $display("flush at cycle %0d, frame %0d word %0d", cycle, check_frame, check_word);
    flush_left = 12;
    flush_done = 1'b1;
    if (flush_ready) resync_late = 1'b1;
    else             resync      = 1'b1;
  endtask

  // MAIN LOOP
  int reset_left = 8;
  int flush_left = 0;
  int upsets_done = 0;
  int transfer_run = 0;
  int longest_run = 0;

  always @(posedge clk) begin
    // RESET
    if (reset_left > 0) begin
      reset_left--;
      if (oq_ready || tx_valid || free_valid || rd_en) fail("a port is active in reset");
      if (reset_left == 0) begin
        rst <= 1'b0;
        // First cycle after the reset: an order entry is already waiting.
        split_step();
      end
    end else if (reset_at != 0 && cycle == reset_at) begin
      $display("reset at cycle %0d, frame %0d", cycle, split_frame);
      rst        <= 1'b1;
      reset_left = 8;
      reset_at   = 0;
      order_queue.delete();
      job_engine.delete();
      job_chunk.delete();
      job_slot.delete();
      for (int e = 0; e < ENGINES; e++) begin
        engine_state[e] = 0;
        rb_we[e]      <= 1'b0;
        done_valid[e] <= 1'b0;
      end
      slot_busy = '0;
      if (split_phase != 0) begin
        split_frame++;
        split_phase = 0;
      end
      resync = 1'b1;
    end else begin
      // ORDER QUEUE
      // The longest run of entries taken in consecutive cycles shows the stage's rate.
      if (oq_valid && oq_ready) begin
        void'(order_queue.pop_front());
        transfer_run++;
        if (transfer_run > longest_run) longest_run = transfer_run;
      end else begin
        transfer_run = 0;
      end
      split_step();

      // FREED SLOTS
      if (free_valid) begin
        if (!slot_busy[free_slot]) fail($sformatf("slot %0d freed while free", free_slot));
        else if (!slot_done[free_slot]) fail($sformatf("slot %0d freed before its completion", free_slot));
        slot_busy[free_slot] = 1'b0;
      end

      for (int e = 0; e < ENGINES; e++) engine_step(e);
      if ($countones(done_valid) > 1) simultaneous++;
      if ($countones(done_valid) > most_at_once) most_at_once = $countones(done_valid);

      // OUTPUT
      if (tx_valid && tx_ready) check_word_in(tx_code);
      if (resync_late) begin
        resync      = 1'b1;
        resync_late = 1'b0;
      end
      if (flush_at != 0 && cycle == flush_at) begin
        flush_at = 0;
        start_flush();
      end
      if (!flush_done && !resync && check_frame == flush_frame) begin
        if (flush_word != 0 && check_word == flush_word) start_flush();
        if (flush_held && check_word == 0) begin
          if (flush_holding && tx_valid) start_flush();
          flush_holding = !flush_done;
        end
      end
      if (fifo_test_at != 0 && fifo_phase < 3) fifo_scrub_step();
      if (fifo_phase == 1 || fifo_phase == 2) begin
        tx_ready <= 1'b0;
      end else if (flush_left > 0) begin
        tx_flush <= 1'b1;
        tx_ready <= flush_ready && flush_left == 12;
        flush_left--;
      end else if (flush_holding) begin
        tx_ready <= 1'b0;
      end else begin
        tx_flush <= 1'b0;
        if (pause_left > 0) begin
          pause_left--;
          tx_ready <= 1'b0;
        end else if ($urandom_range(99) >= ready_percent) begin
          pause_left = $urandom_range(pause_max);
          tx_ready <= 1'b0;
        end else begin
          tx_ready <= 1'b1;
        end
      end

      // UPSETS
      if (upsets != 0 && upsets_done < upsets && cycle % 97 == 13) begin
        upset_one();
        upsets_done++;
      end
    end

    oq_valid   <= reset_left == 0 && order_queue.size() != 0;
    oq_data    <= order_queue.size() != 0 ? order_queue[0] : '0;
    scrub_step <= cycle % STEP_CYCLES == 0;

    // MONITOR
    // Outputs are sampled only once the reset has reached them, because from a random
    // power-up state a register holds its random value until the first edge in reset.
    if (!rst) begin
      if (frame_drop) drops++;
      if (slot_double) double_seen++;
      if (table_double) stitcher_doubles++;
      if (single_count != 0 || table_single) single_seen++;
      if (stitcher_mismatch || reorder_mismatch) mismatch_seen++;
    end

    if (check_frame >= expect_first.size() && !resync) finish_test();
    if (cycle > timeout) begin
      fail($sformatf("timeout: frame %0d word %0d, splitter at frame %0d", check_frame, check_word,
                     split_frame));
      finish_test();
    end
  end

  task automatic finish_test();
    $display("frames whole %0d, lost %0d (%0d of them cut after a word was taken), drops %0d, words %0d, CRCs checked %0d",
             frames_whole, frames_lost, frames_cut, drops, words_seen, crc_checked);
    $display("cycles with simultaneous completions %0d (at most %0d), slot double errors %0d, stitcher double errors %0d, single errors %0d, mismatches %0d",
             simultaneous, most_at_once, double_seen, stitcher_doubles, single_seen, mismatch_seen);
    $display("longest run of order entries taken in consecutive cycles %0d", longest_run);
    if (longest_run < min_run)
      fail($sformatf("the order queue took at most %0d entries back to back, %0d required", longest_run, min_run));
    if ($test$plusargs("all_six") && most_at_once != ENGINES) fail("the six engines never completed together");

    // A frame of which the transmitter took a word is its to count, so the stitcher
    // counts only the frames lost whole.
    if (flush_done && frames_lost - frames_cut != drops)
      fail($sformatf("%0d frames lost whole and %0d cut, but %0d drops counted", frames_lost - frames_cut, frames_cut,
                     drops));
    if (($test$plusargs("flush_held") || $test$plusargs("flush_word")) && !flush_done)
      fail("the directed flush never started");
    if ((flush_done || $test$plusargs("reset_at")) && frames_lost == 0)
      fail("the flush or reset cut no frame");
    if (upsets == 0 && stitcher_doubles != 0) fail("double errors reported in the stitcher's RAMs without an upset");
    if (slot_busy != '0) fail($sformatf("slots %h never freed", slot_busy));
    if (upsets != 0 && mismatch_seen == 0) fail("upsets injected but no mismatch reported");
    if (upsets == 0 && mismatch_seen != 0) fail("mismatch reported without an upset");
    if (crc_checked != frames_whole) fail("a whole frame went without a CRC check");
    if (fifo_test_at != 0 && fifo_phase != 3) fail("the FIFO scrub test did not finish");
    if (errors != 0) $fatal(1, "FAIL %s: %0d errors", vectors, errors);
    $display("PASS %s", vectors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "+vectors=DIR is required");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("pause=%d", pause_max));
    void'($value$plusargs("delay=%d", delay_max));
    void'($value$plusargs("sync=%d", sync_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("flush_at=%d", flush_at));
    void'($value$plusargs("flush_frame=%d", flush_frame));
    void'($value$plusargs("flush_word=%d", flush_word));
    flush_held  = $test$plusargs("flush_held");
    flush_ready = $test$plusargs("flush_ready");
    void'($value$plusargs("upsets=%d", upsets));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("queue=%d", queue_depth));
    void'($value$plusargs("fifo_upsets=%d", fifo_test_at));
    void'($value$plusargs("min_run=%d", min_run));
    steady = $test$plusargs("steady");
    void'($urandom(seed));

    // Set here as well, because a run from a random power-up state starts every
    // variable without an initial value at random.
    for (int e = 0; e < ENGINES; e++) begin
      engine_state[e]     = 0;
      engine_wait[e]      = 0;
      engine_word[e]      = 0;
      engine_last_done[e] = -DONE_GAP;
    end
    read_vectors();
    $display("%0d frames, %0d chunks, %0d payload words, %0d output words", frames.size(), chunks.size(),
             payload.size(), expected.size());
  end

endmodule
