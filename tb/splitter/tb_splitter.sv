// Self-checking testbench of the frame writer, chunk reader and splitter with the SRAM controllers.
module tb_splitter;

  timeunit 1ns;
  timeprecision 1ps;

  import secded_pkg::*;
  import splitter_pkg::*;

  parameter int FILL_WORDS = 1 << 20;

  // The full build fills the whole SRAM and runs the longer variants.
  localparam bit full_size = FILL_WORDS == 1 << 20;

  localparam real INGEST_PERIOD = 12.5;
  localparam real SRAM_PERIOD   = 6.666;
  localparam real SRAM_LAG      = 3.75;
  localparam real CORE_PERIOD   = 11.111;

  // CLOCKS
  logic ingest_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_clk_out = 1'b0;
  logic core_clk = 1'b0;

  always #(INGEST_PERIOD / 2.0) ingest_clk = !ingest_clk;
  always #(SRAM_PERIOD / 2.0) sram_clk = !sram_clk;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(SRAM_PERIOD / 2.0 + SRAM_LAG);
    forever begin
      sram_clk_out = !sram_clk_out;
      #(SRAM_PERIOD / 2.0);
    end
  end

  // RESETS
  // Each is asserted at once and released on its own clock edge, as reset_sync does.
  logic ingest_rst = 1'b1, sram_rst = 1'b1, core_rst = 1'b1, sram_power_rst = 1'b1, core_power_rst = 1'b1;
  logic ingest_hold = 1'b1, sram_hold = 1'b1, core_hold = 1'b1;

  always @(posedge ingest_clk or posedge ingest_hold) ingest_rst <= ingest_hold;
  always @(posedge sram_clk or posedge sram_hold)     sram_rst   <= sram_hold;
  always @(posedge core_clk or posedge core_hold)     core_rst   <= core_hold;

  // CHECK BOOKKEEPING
  int     errors;
  string  test_name;
  longint sram_edges, core_edges;

  always @(posedge sram_clk) sram_edges++;
  always @(posedge core_clk) core_edges++;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // SAMPLE WORDS
  // A word names its frame, link and period, so any lost, repeated or misplaced word
  // is found. Frame numbers start at 1, so no sample word is the all-zero filler word.
  function automatic logic [63:0] sample_word(input int frame, input int link, input int period);
    logic [31:0] hash;
    hash = (32'(frame) * 32'h9E3779B1) ^ (32'(link) * 32'h85EBCA77) ^ (32'(period) * 32'hC2B2AE3D);
    return {16'(frame), 2'(link), 20'(period), hash[25:0]};
  endfunction

  // FRAME RECORDS
  typedef struct {
    int     mask;
    int     length;         // requested periods
    int     class_bits;
    int     stop_at;        // 0 for none
    int     gap_at[4];      // first filler period per link, -1 for none
    bit     announced;      // open event taken by the event queue
    bit     closed;
    bit     stopped;
    bit     cut;
    int     periods;        // periods written on the ingest side
    bit     released;       // read whole and its slot given back
    bit     output_done;
    int     slot;
    int     started;        // chunks handed to an engine
    real    first_start;
    real    written;        // time of its written message
  } frame_t;

  frame_t frames[int];
  int     frames_made;
  int     frame_queue[$];        // waiting to be sent by the source

  task automatic add_frame(input int mask, input int length, input int class_bits = 0,
                           input int stop_at = 0, input int gap_link = -1, input int gap_at = -1);
    frame_t frame;
    frames_made++;
    frame.mask       = mask;
    frame.length     = length;
    frame.class_bits = class_bits;
    frame.stop_at    = stop_at;
    for (int link = 0; link < 4; link++) frame.gap_at[link] = -1;
    if (gap_link >= 0) frame.gap_at[gap_link] = gap_at;
    frame.slot = -1;
    frames[frames_made] = frame;
    frame_queue.push_back(frames_made);
  endtask

  function automatic int links_of(input int mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic int rank_in(input int mask, input int link);
    int rank = 0;
    for (int lower = 0; lower < link; lower++) if (mask[lower]) rank++;
    return rank;
  endfunction

  function automatic int link_at(input int mask, input int rank);
    for (int link = 0; link < 4; link++) if (mask[link] && rank_in(mask, link) == rank) return link;
    return -1;
  endfunction

  function automatic logic [63:0] expected_word(input int frame, input int link, input int period);
    if (frames[frame].gap_at[link] >= 0 && period >= frames[frame].gap_at[link]) return '0;
    return sample_word(frame, link, period);
  endfunction

  // ============================================================
  // INGEST SIDE: SOURCE, LINK BUFFERS AND EVENT QUEUE
  // ============================================================
  logic [3:0]       lb_in_valid, lb_in_ready;
  logic [3:0][71:0] lb_in_code;
  logic             ev_in_valid, ev_in_ready;
  logic [31:0]      ev_in_data;
  logic [3:0][9:0]  lb_high_water;
  logic             high_water_clear = 1'b0;
  int               source_gap = 40;        // idle periods between frames
  bit               source_run;

  // The source follows the link receiver group: one word per link of the mask every
  // 50 ns, events before words, and a frame cut at its last whole period when a buffer
  // or the event queue refuses a transfer.
  int  phase;
  bit  frame_open, frame_cut, event_pending, stop_hold;

  always @(posedge sram_clk)
    if (ev_valid && ev_ready && ev_data[31:30] == EVENT_CLOSE) stop_hold = 1'b0;
  int  current_frame, period, idle_count;
  bit  [3:0] gap_sent;

  always @(posedge ingest_clk) begin
    if (ingest_rst) begin
      lb_in_valid  <= '0;
      ev_in_valid  <= 1'b0;
      phase        <= 0;
      if (frame_open) frames[current_frame].cut = 1'b1;
      frame_open   = 1'b0;
      event_pending = 1'b0;
      idle_count   = 0;
    end else begin
      // Outcome of the last cycle's transfers
      if (ev_in_valid && !ev_in_ready) begin
        if (ev_in_data[31:30] == EVENT_OPEN) frame_open = 1'b0;     // given up unannounced
        else if (ev_in_data[31:30] == EVENT_GAP && frame_open) frame_cut = 1'b1;
        else if (ev_in_data[31:30] == EVENT_CLOSE) event_pending = 1'b1;
      end
      if (ev_in_valid && ev_in_ready && ev_in_data[31:30] == EVENT_OPEN) frames[current_frame].announced = 1'b1;
      if ((lb_in_valid & ~lb_in_ready) != 4'h0) frame_cut = 1'b1;

      lb_in_valid <= '0;
      ev_in_valid <= 1'b0;

      case (phase)
        0: if (!frame_open && !event_pending && !stop_hold && source_run && frame_queue.size() > 0) begin
             if (idle_count < source_gap) idle_count++;
             else begin
               current_frame = frame_queue.pop_front();
               frame_open    = 1'b1;
               frame_cut     = 1'b0;
               period        = 0;
               gap_sent      = '0;
               idle_count    = 0;
               ev_in_valid  <= 1'b1;
               // Bits the writer ignores carry the frame number modulo 16 for the checker.
               ev_in_data   <= {EVENT_OPEN, 2'(current_frame >> 2), 4'(frames[current_frame].mask),
                                2'(frames[current_frame].class_bits), 2'(current_frame),
                                20'(frames[current_frame].length - 1)};
             end
           end

        1: if (frame_open && !frame_cut && period < frames[current_frame].length
               && !(frames[current_frame].stop_at != 0 && period >= frames[current_frame].stop_at)) begin
             logic [3:0] starting;
             starting = '0;
             for (int link = 0; link < 4; link++)
               if (frames[current_frame].mask[link]) begin
                 lb_in_valid[link] <= 1'b1;
                 lb_in_code[link]  <= secded_encode(expected_word(current_frame, link, period));
                 if (frames[current_frame].gap_at[link] == period && !gap_sent[link]) starting[link] = 1'b1;
               end
             if (starting != 4'h0) begin
               gap_sent    = gap_sent | starting;
               ev_in_valid <= 1'b1;
               ev_in_data  <= {EVENT_GAP, 2'b00, starting, 4'h0, 20'(period)};
             end
           end

        2: if (frame_open && !frame_cut && period < frames[current_frame].length
               && !(frames[current_frame].stop_at != 0 && period >= frames[current_frame].stop_at))
             period++;

        default:
          if ((frame_open && (frame_cut || period == frames[current_frame].length
               || (frames[current_frame].stop_at != 0 && period >= frames[current_frame].stop_at)))
              || event_pending) begin
            if (period == 0 && !event_pending) begin
              frame_open = 1'b0;             // cut before its first word
              frames[current_frame].cut = 1'b1;
            end else begin
              frames[current_frame].periods = period;
              frames[current_frame].cut     = frame_cut;
              frames[current_frame].stopped = !frame_cut && period < frames[current_frame].length;
              frames[current_frame].closed  = 1'b1;
              // After an early end the next frame waits until the writer has taken it.
              if (frames[current_frame].stopped) stop_hold = 1'b1;
              ev_in_valid  <= 1'b1;
              ev_in_data   <= {EVENT_CLOSE, frames[current_frame].stopped, frame_cut, 4'(0),
                               2'b00, 1'b0, 1'b0, 20'(period - 1)};
              frame_open    = 1'b0;
              event_pending = 1'b0;
            end
          end
      endcase
      phase <= (phase + 1) % 4;
    end
  end

  // Link buffers and event queue, written in ingest_clk and read in sram_clk
  logic [3:0]       lb_valid, lb_ready, lb_double;
  logic [3:0][71:0] lb_code;
  logic             ev_valid, ev_ready, ev_open;
  logic [31:0]      ev_data;

  for (genvar link = 0; link < 4; link++) begin : link_buffer
    /* verilator lint_off PINCONNECTEMPTY */
    ecc_fifo_dc #(.DEPTH(512)) buffer (
      .wclk(ingest_clk), .wrst(ingest_rst), .in_valid(lb_in_valid[link]), .in_ready(lb_in_ready[link]),
      .in_code(lb_in_code[link]), .level(), .high_water(lb_high_water[link]),
      .high_water_clear, .scrub_step(1'b0), .err_single(), .err_double(), .err_addr(),
      .scrub_wrap(), .wmismatch(),
      .rclk(sram_clk), .rrst(sram_rst), .out_valid(lb_valid[link]), .out_ready(lb_ready[link]),
      .out_code(lb_code[link]), .out_single(), .out_double(lb_double[link]), .rd_err_single(),
      .rd_err_double(), .rd_err_addr(), .rmismatch()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_cdc_fifo #(.W(32), .DEPTH(8)) event_queue (
    .wclk(ingest_clk), .wrst(ingest_rst), .in_valid(ev_in_valid), .in_ready(ev_in_ready),
    .in_data(ev_in_data), .wmismatch(),
    .rclk(sram_clk), .rrst(sram_rst), .out_valid(ev_valid), .out_ready(ev_ready), .out_data(ev_data),
    .out_open(ev_open), .rmismatch()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ============================================================
  // SRAM CHANNELS
  // ============================================================
  logic [1:0]       req_valid, req_ready, req_write, unit_req_valid, unit_req_ready;
  logic [1:0][19:0] req_addr;
  logic [1:0][71:0] req_code;
  logic [1:0]       rsp_valid, rsp_double, fill_busy;
  logic [1:0][71:0] rsp_code;
  logic [1:0]       stall;                  // holds a channel busy, as a long scrub would
  logic [1:0]       sram_mismatch;

  // The scrub scheduler paces one word every 256 cycles.
  logic       sram_scrub_step;
  logic [7:0] scrub_timer;

  always @(posedge sram_clk) begin
    scrub_timer     <= scrub_timer + 8'd1;
    sram_scrub_step <= scrub_timer == 8'd0;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : channel_model
    logic [19:0] pad_addr;
    logic        pad_clk, pad_we_n, pad_adv_ld_n, pad_ce_n, pad_oe_n;
    logic [71:0] pad_dq_o, pad_dq_t, pad_dq_i;
    wire  [71:0] dq;
    logic        rsp_single;

    assign req_valid[channel]      = unit_req_valid[channel] && !stall[channel];
    assign unit_req_ready[channel] = req_ready[channel] && !stall[channel];

    /* verilator lint_off PINCONNECTEMPTY */
    sram_ctrl #(.TAG_W(1), .FILL_WORDS(FILL_WORDS)) controller (
      .sram_clk, .sram_clk_out, .rst(sram_rst), .scrub_step(sram_scrub_step),
      .req_valid(req_valid[channel]), .req_ready(req_ready[channel]), .req_write(req_write[channel]),
      .req_addr(req_addr[channel]), .req_code(req_code[channel]), .req_tag(1'b0),
      .rsp_valid(rsp_valid[channel]), .rsp_code(rsp_code[channel]), .rsp_single,
      .rsp_double(rsp_double[channel]), .rsp_tag(),
      .fill_busy(fill_busy[channel]), .err_single(), .err_double(), .err_scrub(), .err_addr(),
      .count_clear(1'b0), .single_count(), .double_count(), .double_addr(), .scrub_wrap(),
      .mismatch(sram_mismatch[channel]),
      .pad_addr, .pad_clk, .pad_we_n, .pad_adv_ld_n, .pad_ce_n, .pad_oe_n, .pad_dq_o, .pad_dq_t, .pad_dq_i
    );
    /* verilator lint_on PINCONNECTEMPTY */

    sram_pads pads (.dq, .dq_o(pad_dq_o), .dq_t(pad_dq_t), .dq_i(pad_dq_i));

    sram_model #(.NAME(channel == 0 ? "sram_a" : "sram_b"), .USE_DRIVEN(1'b1)) memory (
      .clk(pad_clk), .addr(pad_addr), .we_n(pad_we_n), .adv_ld_n(pad_adv_ld_n), .ce_n(pad_ce_n),
      .oe_n(pad_oe_n), .dq, .driven(~pad_dq_t)
    );
  end

  // ============================================================
  // DEVICE UNDER TEST
  // ============================================================
  logic [ENGINES-1:0]       cb_we;
  logic [9:0]               cb_addr;
  logic [71:0]              cb_code;
  logic [ENGINES-1:0]       start_valid, start_ready, buf_free, buf_free_id;
  logic                     start_buf;
  logic [1:0]               start_slot;
  logic [31:0]              start_hdr;
  logic                     oq_valid, oq_ready;
  logic [71:0]              oq_data;
  logic                     free_valid;
  logic [4:0]               free_slot;
  logic                     frame_accepted, frame_drop_slot, frame_drop_core_reset, writer_mismatch;
  logic                     splitter_err_single, splitter_err_double, frame_drop_sram_reset;
  logic                     frame_drop_core_held;
  logic                     splitter_mismatch;
  logic [8:0]               splitter_err_addr;
  logic                     scrub_step = 1'b0;

  // The hold is the reset request and the synchronized reset stands for the chain ends,
  // so the unit's reset taps release two cycles after the testbench's reset.
  splitter_unit dut (
    .sram_clk, .sram_rst_request(sram_hold), .sram_rst_chains({3{sram_rst}}),
    .sram_power_rst_request(sram_power_rst), .sram_power_rst_chains({3{sram_power_rst}}),
    .core_clk, .core_rst_request(core_hold), .core_rst_chains({3{core_rst}}),
    .core_power_rst_request(core_power_rst), .core_power_rst_chains({3{core_power_rst}}),
    .lb_valid, .lb_ready, .lb_code, .ev_valid, .ev_ready, .ev_data, .ev_open,
    .req_valid(unit_req_valid), .req_ready(unit_req_ready), .req_write, .req_addr, .req_code,
    .rsp_valid, .rsp_code, .rsp_double, .fill_busy,
    .cb_we, .cb_addr, .cb_code,
    .start_valid, .start_ready, .start_buf, .start_slot, .start_hdr, .buf_free, .buf_free_id,
    .oq_valid, .oq_ready, .oq_data, .free_valid, .free_slot,
    .frame_accepted, .frame_drop_slot, .frame_drop_core_reset, .writer_mismatch,
    .splitter_scrub_step(scrub_step), .splitter_err_single, .splitter_err_double, .splitter_err_addr,
    .frame_drop_sram_reset, .frame_drop_core_held, .splitter_mismatch
  );

  // ============================================================
  // SLOT TABLE MODEL AND SRAM WRITE CHECK
  // ============================================================
  // The model follows the splitter's slot decisions and checks them against the policy.
  // Every traffic write is checked against the address of its word in its frame's slot.
  int  listed[$];                   // slots, oldest first
  int  writing_frame;               // frame of the writer's last open event
  int  slot_owner[4];
  longint words_written, accepted_count, drop_slot_count, drop_core_count, drop_sram_count;
  longint drop_held_count;          // frames the splitter held at a core reset
  longint frames_taken;             // open events the writer took, each with a number
  longint frames_unannounced;       // of those, taken while the writer was not connected
  bit  check_policy = 1'b1;
  longint core_cycle, sram_drop_cycle = -16, held_drop_cycle = -16;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst) begin
      if (frame_accepted) begin
        int slot, count;
        count = int'(dut.scheduler.view.listed);
        slot  = int'(dut.scheduler.view.order[count - 1]);
        accepted_count++;
        if (check_policy) begin
          foreach (listed[index])
            if (listed[index] == slot) fail($sformatf("slot %0d given while it holds an unread frame", slot));
          if (listed.size() > 0 && listed[0] / 2 == slot / 2)
            fail($sformatf("slot %0d is on the channel of the oldest unread frame", slot));
        end
        listed.push_back(slot);
      end
      if (frame_drop_slot) begin
        bit legal;
        drop_slot_count++;
        legal = 1'b0;
        for (int slot = 0; slot < 4; slot++) begin
          bit taken;
          taken = 1'b0;
          foreach (listed[index]) if (listed[index] == slot) taken = 1'b1;
          if (!taken && (listed.size() == 0 || listed[0] / 2 != slot / 2)) legal = 1'b1;
        end
        if (check_policy && legal) fail("frame denied although a legal slot was free");
      end
      // A slot is freed only when its frame's last chunk has been handed over.
      if (dut.scheduler.view.step == STEP_RELEASE) begin
        if (listed.size() == 0) fail("slot freed with no frame listed");
        else begin
          int frame, total;
          frame = slot_owner[listed[0]];
          if (frames.exists(frame) && frames[frame].closed) begin
            total = links_of(frames[frame].mask) * ((frames[frame].periods + 511) / 512);
            if (!frames[frame].cut && frames[frame].started != total)
              fail($sformatf("slot %0d freed with %0d of frame %0d's %0d chunks handed over", listed[0],
                             frames[frame].started, frame, total));
          end
          void'(listed.pop_front());
        end
      end
      if (dut.scheduler.view.step == STEP_DROP) listed.delete();
    end else begin
      listed.delete();
    end

    // Drop pulses are paced for the register bus counters, which take six in 64 cycles.
    // They are counted in reset too, because a pulse registered as a core reset asserts
    // must still reach the counter.
    if (frame_drop_sram_reset) begin
      if (core_cycle - sram_drop_cycle < 16)
        fail($sformatf("SRAM reset drops %0d cycles apart", core_cycle - sram_drop_cycle));
      sram_drop_cycle = core_cycle;
      drop_sram_count++;
    end
    if (frame_drop_core_held) begin
      if (core_cycle - held_drop_cycle < 16)
        fail($sformatf("held frame drops %0d cycles apart", core_cycle - held_drop_cycle));
      held_drop_cycle = core_cycle;
      drop_held_count++;
    end
  end

  always @(posedge sram_clk) begin
    if (!sram_rst) begin
      // The writer learns its slot from the grant
      if (dut.writer.view.waiting && dut.answer_valid && !dut.answer_deny)
        slot_owner[int'(dut.answer_slot)] = writing_frame;

      for (int channel = 0; channel < 2; channel++)
        if (unit_req_valid[channel] && unit_req_ready[channel] && req_write[channel]) begin
          logic [63:0] data;
          int frame, link, word_period, slot, offset;
          data = req_code[channel][63:0];
          words_written++;
          if (data != '0) begin
            frame       = int'(data[63:48]);
            link        = int'(data[47:46]);
            word_period = int'(data[45:26]);
            if (!frames.exists(frame) || sample_word(frame, link, word_period) != data)
              fail($sformatf("SRAM %0d write of a word no frame holds: %016h", channel, data));
            else begin
              slot = 2 * channel + int'(req_addr[channel][19]);
              if (frames[frame].slot < 0) frames[frame].slot = slot;
              if (frames[frame].slot != slot)
                fail($sformatf("frame %0d word in slot %0d, its slot is %0d", frame, slot, frames[frame].slot));
              if (slot_owner[slot] != frame)
                fail($sformatf("frame %0d written into slot %0d, which was granted to frame %0d",
                               frame, slot, slot_owner[slot]));
              offset = 512 * (links_of(frames[frame].mask) * (word_period / 512)
                       + rank_in(frames[frame].mask, link)) + word_period % 512;
              if (int'(req_addr[channel][18:0]) != offset)
                fail($sformatf("frame %0d link %0d period %0d written at slot offset %0d, expected %0d",
                               frame, link, word_period, int'(req_addr[channel][18:0]), offset));
              if (offset >= 524288) fail("a frame left its slot");
            end
          end
        end

      if (frame_drop_core_reset) drop_core_count++;
    end
  end

  // Written messages, timed for the tests. The writer leaves WRITE as it sends one, and
  // the state is looked at on the falling edge, clear of the rising edge's updates.
  int written_frame;

  always @(negedge sram_clk)
    if (!sram_rst) begin
      if (dut.writer.view.writing) written_frame = writing_frame;
      else if (written_frame != 0) begin
        if (dut.writer.view.idle && frames.exists(written_frame))
          frames[written_frame].written = $realtime;
        written_frame = 0;
      end
    end

  // The frame the writer takes next is the oldest frame announced and not yet taken. An
  // open event waits in the writer's intake until the writer acts on it. An SRAM reset
  // clears the intake as it flushes the queue, and an ingest flush drops the event held
  // there, so the frame taken is the first one left whose number matches the event's.
  int announced_order[$];
  int intake_order[$];

  longint frames_announced;

  always @(posedge ingest_clk)
    if (ev_in_valid && ev_in_ready && ev_in_data[31:30] == EVENT_OPEN) begin
      announced_order.push_back(current_frame);
      frames_announced++;
    end

  always @(posedge sram_clk)
    if (sram_rst) intake_order.delete();
    else begin
      if (ev_valid && ev_ready && ev_data[31:30] == EVENT_OPEN) begin
        // Frames flushed from the event queue by a reset never reach the writer, so the
        // first frame still waiting with this number modulo 16 is taken.
        while (announced_order.size() > 0 && 4'(announced_order[0]) != {ev_data[29:28], ev_data[21:20]})
          void'(announced_order.pop_front());
        if (announced_order.size() == 0) fail("writer took an open event that was never announced");
        else intake_order.push_back(announced_order.pop_front());
      end
      if (dut.writer.view.take_request || dut.writer.view.take_discard) begin
        while (intake_order.size() > 0 && 4'(intake_order[0])
               != {dut.writer.view.event_word[29:28], dut.writer.view.event_word[21:20]})
          void'(intake_order.pop_front());
        if (intake_order.size() == 0) fail("writer opened a frame whose event it never took");
        else writing_frame = intake_order.pop_front();
        frames_taken++;
        if (dut.writer.view.take_discard) frames_unannounced++;
      end
    end

  // Voter disagreements, which only upsets may cause
  longint mismatch_count;

  always @(posedge sram_clk) if (!sram_rst && writer_mismatch) mismatch_count++;
  always @(posedge core_clk) if (!core_rst && splitter_mismatch) mismatch_count++;

  // ============================================================
  // ENGINE MODELS
  // ============================================================
  // Each engine takes a start, reads the chunk from its buffer one word a cycle four
  // cycles after the start, and completes after a random coding time.
  logic [ENGINES-1:0]      done_valid;
  logic [ENGINES-1:0][1:0] done_slot;

  typedef struct {
    bit          valid;
    logic [31:0] header;
    logic [71:0] words[512];
    int          count;
  } chunk_result_t;

  chunk_result_t slot_content[24];
  int  coding_extra = 512;                  // random coding time above 4m + 64 cycles
  longint chunks_coded;
  bit  engines_hold;                        // no engine takes a start
  int  last_started;

  // The frame of a chunk is named by its first word that is not filler.
  function automatic int frame_in(input logic [71:0] words [1024], input logic buffer_id, input int count);
    for (int word = 0; word < count; word++)
      if (words[{buffer_id, 9'(word)}][63:0] != '0) return int'(words[{buffer_id, 9'(word)}][63:48]);
    return 0;
  endfunction

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engine_model
    logic [71:0] buffer [1024];
    bit   [1:0]  in_use;
    bit          waiting, coding;
    logic        job_buf, wait_buf;
    logic [1:0]  job_slot, wait_slot;
    logic [31:0] job_header, wait_header;
    int          countdown, settle;
    logic        first_after_reset;

    // Chunk buffer write side
    always @(posedge sram_clk)
      if (!sram_rst && cb_we[engine]) begin
        if (in_use[cb_addr[9]])
          fail($sformatf("engine %0d buffer %0d written while the engine reads it", engine, cb_addr[9]));
        buffer[cb_addr] <= cb_code;
      end

    assign start_ready[engine] = !core_rst && !waiting && !first_after_reset && !engines_hold;

    always @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        waiting           <= 1'b0;
        coding            <= 1'b0;
        in_use            <= '0;
        done_valid[engine] <= 1'b0;
        buf_free[engine]  <= 1'b0;
        first_after_reset <= 1'b1;
      end else begin
        first_after_reset  <= 1'b0;
        done_valid[engine] <= 1'b0;
        buf_free[engine]   <= 1'b0;

        if (start_valid[engine] && start_ready[engine]) begin
          int frame;
          if (in_use[start_buf]) fail($sformatf("engine %0d started on buffer %0d in use", engine, start_buf));
          // A chunk of filler only belongs to the frame of the chunk started before it,
          // since chunks start in order and no test begins a frame with one.
          frame = frame_in(buffer, start_buf, int'(start_hdr[24:16]) + 1);
          if (frame == 0) frame = last_started;
          last_started = frame;
          if ($test$plusargs("trace")) $display("%0t engine %0d start buffer %0d header %08h frame %0d", $realtime, engine, start_buf, start_hdr, frame);
          if (frames.exists(frame)) begin
            if (frames[frame].started == 0) frames[frame].first_start = $realtime;
            frames[frame].started++;
          end
          waiting     <= 1'b1;
          wait_buf    <= start_buf;
          wait_slot   <= start_slot;
          wait_header <= start_hdr;
          in_use[start_buf] <= 1'b1;
        end

        if (!coding && waiting && !(start_valid[engine] && start_ready[engine])) begin
          int words, slot;
          logic [31:0] header;
          bit double_found;
          waiting     <= 1'b0;
          coding      <= 1'b1;
          job_buf      = wait_buf;
          job_slot     = wait_slot;
          job_header   = wait_header;
          header       = wait_header;
          words        = int'(header[24:16]) + 1;
          slot         = 4 * engine + int'(wait_slot);
          double_found = 1'b0;
          if (header[31] || header[26] || header[25] || header[15:0] != 16'd0)
            fail($sformatf("engine %0d start header %08h has fields the template leaves zero", engine, header));
          if (slot_content[slot].valid)
            fail($sformatf("slot %0d given to a chunk before the stitcher freed it", slot));
          slot_content[slot].valid  = 1'b1;
          slot_content[slot].header = header;
          slot_content[slot].count  = words;
          for (int word = 0; word < words; word++) begin
            slot_content[slot].words[word] = buffer[{job_buf, 9'(word)}];
            if (secded_correct(buffer[{job_buf, 9'(word)}]).double_error) double_found = 1'b1;
          end
          if (double_found != header[30])
            fail($sformatf("engine %0d chunk ecc flag %0b, buffer double errors %0b", engine, header[30], double_found));
          countdown   = 4 * words + 64 + (coding_extra > 0 ? $urandom_range(coding_extra) : 0);
        end

        if (coding) begin
          countdown--;
          if (countdown <= 0) begin
            coding             <= 1'b0;
            done_valid[engine] <= 1'b1;
            done_slot[engine]  <= job_slot;
            buf_free[engine]   <= 1'b1;
            buf_free_id[engine] <= job_buf;
            in_use[job_buf]    <= 1'b0;
            chunks_coded++;
          end
        end
      end
  end

  // ============================================================
  // STITCHER MODEL
  // ============================================================
  // Takes the order queue in order, releases a chunk only once its engine is done, and
  // frees its slot a random time later, so slots come back out of completion order but
  // in chunk order.
  bit [23:0] completed;
  int        free_queue[$];
  int        free_delay;
  int        free_delay_max = 6;
  bit        output_pause;
  int        out_seq_last = -1, out_frame_last = 0;
  int        out_frame, out_chunk, out_chunks, out_mask, out_periods;
  bit        out_in_frame;
  longint    frames_output, chunks_output, missing_output, frames_cut_output;
  int        out_seq_gap_allowed;         // set by a reset, frames may vanish unnumbered

  always_comb begin
    oq_ready = !core_rst && !output_pause;
    if (oq_valid && oq_data[71:70] == ORDER_CHUNK && !completed[oq_data[4:0]]) oq_ready = 1'b0;
  end

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      completed  <= '0;
      free_valid <= 1'b0;
      free_queue.delete();
      out_in_frame = 1'b0;
      for (int slot = 0; slot < 24; slot++) slot_content[slot].valid = 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++)
        if (done_valid[engine]) completed[4 * engine + int'(done_slot[engine])] <= 1'b1;

      free_valid <= 1'b0;
      if (free_queue.size() > 0 && (free_delay <= 0)) begin
        free_valid <= 1'b1;
        free_slot  <= 5'(free_queue.pop_front());
        free_delay  = $urandom_range(free_delay_max);
      end else free_delay--;

      if (oq_valid && oq_ready) take_entry(oq_data);
    end

  task automatic take_entry(input logic [71:0] entry);
    case (entry[71:70])
      ORDER_START: begin
        if (out_in_frame) fail("frame start inside a frame");
        out_in_frame = 1'b1;
        out_frame    = 0;
        out_chunk    = 0;
        out_mask     = int'(entry[16:13]);
        out_periods  = int'(entry[36:17]);
        out_chunks   = int'(entry[12:2]);
        if (out_chunks != links_of(out_mask) * ((out_periods + 511) / 512))
          fail($sformatf("frame start with %0d chunks for mask %h and %0d periods", out_chunks, out_mask, out_periods));
        if (out_seq_last >= 0 && int'(entry[68:37]) <= out_seq_last)
          fail($sformatf("frame sequence %0d after %0d", int'(entry[68:37]), out_seq_last));
        out_seq_last = int'(entry[68:37]);
      end

      ORDER_CHUNK: begin
        int slot, link, block, words;
        slot  = int'(entry[4:0]);
        if (!out_in_frame) fail("chunk entry outside a frame");
        link  = link_at(out_mask, out_chunk % links_of(out_mask));
        block = out_chunk / links_of(out_mask);
        words = (block == (out_periods - 1) / 512) ? (out_periods - 1) % 512 + 1 : 512;
        if (!slot_content[slot].valid) fail($sformatf("chunk entry for slot %0d, which holds no chunk", slot));
        else begin
          logic [31:0] header;
          header = slot_content[slot].header;
          // The frame is identified by its data, so the first word that is not filler names it.
          if (out_frame == 0)
            for (int word = 0; word < slot_content[slot].count && out_frame == 0; word++)
              if (slot_content[slot].words[word][63:0] != '0) out_frame = int'(slot_content[slot].words[word][63:48]);
          if (out_frame == 0 || !frames.exists(out_frame)) fail("chunk data name no frame");
          else begin
            if (int'(header[28:27]) != link || int'(header[24:16]) != words - 1)
              fail($sformatf("frame %0d chunk %0d header %08h, expected link %0d and %0d periods",
                             out_frame, out_chunk, header, link, words));
            if (header[29] != (frames[out_frame].gap_at[link] >= 0 && frames[out_frame].gap_at[link] < 512 * block + words))
              fail($sformatf("frame %0d chunk %0d gap flag %0b", out_frame, out_chunk, header[29]));
            for (int word = 0; word < words; word++) begin
              secded_result_t read;
              read = secded_correct(slot_content[slot].words[word]);
              if (!header[30] && read.code[63:0] != expected_word(out_frame, link, 512 * block + word))
                fail($sformatf("frame %0d chunk %0d word %0d is %016h, expected %016h", out_frame, out_chunk,
                               word, read.code[63:0], expected_word(out_frame, link, 512 * block + word)));
            end
          end
          slot_content[slot].valid = 1'b0;
        end
        completed[slot] <= 1'b0;
        free_queue.push_back(slot);
        out_chunk++;
        chunks_output++;
      end

      ORDER_MISSING: begin
        int link, block, words;
        if (!out_in_frame) fail("missing chunk entry outside a frame");
        link  = link_at(out_mask, out_chunk % links_of(out_mask));
        block = out_chunk / links_of(out_mask);
        words = (block == (out_periods - 1) / 512) ? (out_periods - 1) % 512 + 1 : 512;
        if (int'(entry[28:27]) != link || int'(entry[24:16]) != words - 1)
          fail($sformatf("missing chunk %0d entry %h, expected link %0d and %0d periods", out_chunk, entry[31:0], link, words));
        out_chunk++;
        missing_output++;
      end

      default: begin
        if (!out_in_frame) fail("frame end outside a frame");
        if (out_chunk != out_chunks) fail($sformatf("frame end after %0d of %0d chunks", out_chunk, out_chunks));
        if (out_frame != 0 && frames.exists(out_frame)) begin
          if (out_frame <= out_frame_last) fail($sformatf("frame %0d sent after frame %0d", out_frame, out_frame_last));
          if (!entry[1] && (out_periods != frames[out_frame].periods || entry[2] != frames[out_frame].stopped))
            fail($sformatf("frame %0d sent with %0d periods and stopped %0b, written with %0d and %0b", out_frame,
                           out_periods, entry[2], frames[out_frame].periods, frames[out_frame].stopped));
          if (out_mask != frames[out_frame].mask) fail($sformatf("frame %0d sent with mask %h", out_frame, out_mask));
          frames[out_frame].output_done = 1'b1;
          out_frame_last = out_frame;
        end
        if (entry[1]) frames_cut_output++;
        out_in_frame = 1'b0;
        frames_output++;
      end
    endcase
  endtask

  // ============================================================
  // PORT CHECKS IN RESET
  // ============================================================
  always @(posedge sram_clk)
    if ((sram_rst || dut.writer_rst || dut.reader_rst)
        && (lb_ready != '0 || ev_ready || unit_req_valid != '0 || cb_we != '0))
      fail("a port of the SRAM domain accepted or offered a transfer in reset");

  always @(posedge core_clk)
    if ((core_rst || dut.scheduler_rst) && (start_valid != '0 || oq_valid))
      fail("a port of the core domain offered a transfer in reset");

  // ============================================================
  // TEST SEQUENCES
  // ============================================================
  task automatic wait_sram(input int cycles);
    repeat (cycles) @(posedge sram_clk);
  endtask

  task automatic wait_until_quiet(input longint limit_cycles);
    longint start;
    start = sram_edges;
    forever begin
      wait_sram(1000);
      if (frame_queue.size() == 0 && !frame_open && dut.writer.view.idle
          && dut.scheduler.view.listed == 3'd0 && !out_in_frame && dut.scheduler.view.out_record == dut.scheduler.view.tail
          && !oq_valid)
        break;
      if (sram_edges - start > limit_cycles) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit_cycles));
        break;
      end
    end
    // Every buffer and slot is back once the last frees have come in.
    wait_sram(2000);
    if (dut.scheduler.view.buffer_free != '1 || dut.scheduler.view.slots_used != 5'd0
        || dut.scheduler.view.reads != 2'd0)
      fail($sformatf("at rest, buffers free %03h, slots used %0d, reads %0d", dut.scheduler.view.buffer_free,
                     dut.scheduler.view.slots_used, dut.scheduler.view.reads));
  endtask

  task automatic wait_frame_written(input int frame);
    while (!(frames.exists(frame) && frames[frame].written > 0)) @(posedge sram_clk);
  endtask

  task automatic wait_started(input int frame, input int count);
    while (!(frames.exists(frame) && frames[frame].started >= count)) @(posedge core_clk);
  endtask

  task automatic sram_reset_pulse();
    $display("SRAM reset at %0t", $realtime);
    sram_hold = 1'b1;
    #(200ns);
    sram_hold = 1'b0;
    wait_fill();
    while (!dut.writer.view.sram_up || !dut.scheduler.view.sram_seen) @(posedge sram_clk);
  endtask

  task automatic release_resets();
    #(100ns);
    sram_power_rst = 1'b0;
    core_power_rst = 1'b0;
    ingest_hold    = 1'b0;
    sram_hold      = 1'b0;
    core_hold      = 1'b0;
  endtask

  task automatic wait_fill();
    while (sram_rst) @(posedge sram_clk);
    wait_sram(4);
    while (fill_busy != 2'b00) @(posedge sram_clk);
    wait_sram(100);
  endtask

  // Frames whose every chunk was output must match the ingest side; the rest must be
  // counted as dropped.
  localparam int LOOSE = 0, EXACT = 1, AFTER_CORE_RESET = 2, AFTER_SRAM_RESET = 3;

  task automatic account(input int rule);
    longint made, output_whole;
    made = 0;
    output_whole = 0;
    foreach (frames[frame]) begin
      if (frames[frame].announced) made++;
      if (frames[frame].output_done) output_whole++;
    end
    $display("frames: %0d announced, %0d sent (%0d cut), %0d accepted, dropped %0d for want of a slot, %0d by core reset (%0d held in the splitter), %0d by SRAM reset",
             made, frames_output, frames_cut_output, accepted_count, drop_slot_count,
             drop_core_count + drop_held_count, drop_held_count, drop_sram_count);
    $display("chunks: %0d sent, %0d missing; SRAM words written %0d", chunks_output, missing_output, words_written);
    $display("frames: %0d taken by the writer, %0d of them while it was not connected", frames_taken, frames_unannounced);
    if (rule != AFTER_CORE_RESET && drop_held_count != 0)
      fail($sformatf("%0d frames counted as held at a core reset without one", drop_held_count));
    if (rule == EXACT && (made != frames_output + drop_slot_count || frames_taken != made))
      fail($sformatf("%0d frames announced, %0d taken, %0d sent and %0d dropped", made, frames_taken,
                     frames_output, drop_slot_count));
    if (rule == EXACT && accepted_count != frames_output)
      fail($sformatf("%0d frames accepted, %0d sent", accepted_count, frames_output));
    // After a core reset the writer counts the frame in its hands and the splitter the
    // frames written whole that it lost, both as core reset drops, and the splitter counts
    // the numbers skipped as SRAM drops. The expected frame number runs on, so frames sent
    // before the reset are never counted as dropped.
    if (rule == AFTER_CORE_RESET) begin
      longint counted;
      counted = frames_output + drop_slot_count + drop_core_count + drop_held_count + drop_sram_count;
      if (frames_taken < counted)
        fail($sformatf("%0d frames taken, %0d sent, %0d denied, %0d lost to the core reset and %0d counted as SRAM drops",
                       frames_taken, frames_output, drop_slot_count, drop_core_count + drop_held_count,
                       drop_sram_count));
      if (frames_taken > counted)
        fail($sformatf("%0d frames lost to the core reset without a count", frames_taken - counted));
    end
    if (rule == AFTER_SRAM_RESET
        && frames_taken != frames_output - frames_cut_output + drop_slot_count + drop_sram_count)
      fail($sformatf("%0d frames taken, %0d sent (%0d cut), %0d denied and %0d dropped by the SRAM reset",
                     frames_taken, frames_output, frames_cut_output, drop_slot_count, drop_sram_count));
  endtask

  task automatic report_high_water(input int limit);
    int highest;
    highest = 0;
    for (int link = 0; link < 4; link++) begin
      $display("link buffer %0d high-water mark %0d of 512", link, lb_high_water[link]);
      if (int'(lb_high_water[link]) > highest) highest = int'(lb_high_water[link]);
    end
    if (highest >= limit) fail($sformatf("link buffer high-water mark %0d reaches %0d", highest, limit));
  endtask

  // SCENARIOS
  task automatic test_smoke();
    for (int index = 0; index < 6; index++) add_frame(4'hF, 2048);
    source_run = 1'b1;
    wait_until_quiet(4_000_000);
    account(EXACT);
    report_high_water(512);
  endtask

  task automatic test_mixed();
    add_frame(4'h1, 512);
    add_frame(4'h3, 1000, 1);
    add_frame(4'h7, 1536);
    add_frame(4'hF, 700, 0, 300);                    // stopped early
    add_frame(4'hA, 2048, 0, 0, 3, 777);            // link 3 filler from period 777
    add_frame(4'h5, 100, 0, 60);                     // stopped within its first block
    add_frame(4'hF, 1025, 0, 0, 0, 1024);
    add_frame(4'h9, 3000, 1, 0, 0, 5);
    add_frame(4'hE, 511);
    add_frame(4'h2, 1);
    source_run = 1'b1;
    wait_until_quiet(6_000_000);
    account(EXACT);
  endtask

  task automatic test_full_rate(input int length, input int count, input int stall_cycles);
    for (int index = 0; index < count; index++) add_frame(4'hF, length);
    source_gap = 0;
    source_run = 1'b1;
    // Hold the channel the writer is on busy across a frame switch.
    while (!(frames.exists(2) && frames[2].announced)) @(posedge sram_clk);
    wait_sram(200);
    if (stall_cycles > 0) begin
      int channel;
      channel = int'(dut.writer.view.slot[1]);
      $display("holding SRAM channel %0d busy for %0d cycles at the start of frame 2", channel, stall_cycles);
      stall[channel] = 1'b1;
      wait_sram(stall_cycles);
      stall[channel] = 1'b0;
    end
    wait_until_quiet(64'(length) * 40 * count + 4_000_000);
    account(EXACT);
    report_high_water(512);
  endtask

  task automatic test_span(input int count);
    for (int index = 0; index < count; index++) add_frame(4'hB, 174592);
    source_gap = 0;
    source_run = 1'b1;
    wait_until_quiet(64'(174592) * 40 * count + 4_000_000);
    account(EXACT);
    // The neighbouring slot holds only fill words and this test's other frames.
    report_high_water(512);
  endtask

  task automatic test_sram_reset();
    for (int index = 0; index < 8; index++) add_frame(4'hF, full_size ? 4096 : 1536);
    source_gap = 0;
    source_run = 1'b1;
    while (!(frames.exists(3) && frames[3].announced)) @(posedge sram_clk);
    while (chunks_output <= (full_size ? 40 : 20)) @(posedge core_clk);
    $display("SRAM reset at %0t with %0d frames listed", $realtime, listed.size());
    sram_hold = 1'b1;
    #(200ns);
    sram_hold = 1'b0;
    wait_fill();
    for (int index = 0; index < 4; index++) add_frame(4'hF, 2048);
    wait_until_quiet(10_000_000);
    account(AFTER_SRAM_RESET);
    if (drop_sram_count == 0) fail("no frame counted as dropped by the SRAM reset");
    if (frames_cut_output + missing_output == 0) $display("note: the reset cut no frame in the middle");
    // Every frame announced after the fill must be sent whole.
    for (int frame = 9; frame <= 12; frame++)
      if (!frames[frame].output_done) fail($sformatf("frame %0d after the SRAM reset was not sent", frame));
  endtask

  // Frames taken while the splitter is held in reset show as one gap at the next request.
  // The monitor checks that their drop pulses are paced.
  task automatic test_drop_burst();
    for (int index = 0; index < 14; index++) add_frame(4'h1, 512);
    source_gap = 0;
    source_run = 1'b1;
    while (accepted_count < 2) @(posedge core_clk);
    core_hold = 1'b1;
    while (frames_unannounced < 8) @(posedge sram_clk);
    core_hold = 1'b0;
    wait_until_quiet(10_000_000);
    account(AFTER_CORE_RESET);
    if (drop_sram_count != frames_unannounced)
      fail($sformatf("%0d frames counted as SRAM drops, %0d taken while the writer was not connected",
                     drop_sram_count, frames_unannounced));
  endtask

  task automatic test_core_reset();
    int held_at_reset, written_waiting;
    for (int index = 0; index < 8; index++) add_frame(4'hF, full_size ? 4096 : 1536);
    source_gap = 0;
    source_run = 1'b1;
    while (chunks_output <= (full_size ? 30 : 16)) @(posedge core_clk);
    $display("core reset at %0t with %0d frames listed", $realtime, listed.size());
    core_hold = 1'b1;
    #(100ns);

    // The splitter's count of frames written whole and not ended, kept through the reset
    held_at_reset   = int'(dut.scheduler.held_now);
    written_waiting = 0;
    foreach (frames[frame]) if (frames[frame].written != 0 && !frames[frame].output_done) written_waiting++;
    $display("core reset holds %0d frames written whole, %0d written messages sent", held_at_reset, written_waiting);
    core_hold = 1'b0;
    out_seq_last = -1;
    for (int index = 0; index < 4; index++) add_frame(4'hF, 2048);
    wait_until_quiet(10_000_000);
    account(AFTER_CORE_RESET);

    // Exact counts of each source
    if (drop_core_count != 1)
      fail($sformatf("%0d frames counted by the writer as lost to the core reset, expected 1", drop_core_count));
    if (held_at_reset == 0) fail("the core reset found no frame written whole and not ended");
    if (held_at_reset > written_waiting)
      fail($sformatf("splitter holds %0d frames, only %0d written messages were sent", held_at_reset, written_waiting));
    if (drop_held_count != held_at_reset)
      fail($sformatf("%0d frames counted as held at the core reset, expected %0d", drop_held_count, held_at_reset));
    if (drop_sram_count != frames_unannounced)
      fail($sformatf("%0d frames counted as SRAM drops, %0d taken while the writer was not connected",
                     drop_sram_count, frames_unannounced));
    for (int frame = 10; frame <= 12; frame++)
      if (!frames[frame].output_done) fail($sformatf("frame %0d after the core reset was not sent", frame));
  endtask

  task automatic test_ingest_reset();
    for (int index = 0; index < 4; index++) add_frame(4'hF, 4096);
    source_run = 1'b1;
    while (!(frames.exists(2) && frames[2].announced)) @(posedge sram_clk);
    wait_sram(20000);
    $display("ingest reset at %0t", $realtime);
    ingest_hold = 1'b1;
    #(100ns);
    ingest_hold = 1'b0;
    wait_until_quiet(10_000_000);
    account(LOOSE);
    if (frames_cut_output == 0) fail("the frame in progress was not closed with its reset flag");
  endtask

  // Frames that open while the splitter is held in reset, right after a frame written whole,
  // are discarded one after another. Each must drain its own words, so the frames after
  // the reset hold exactly theirs.
  task automatic test_core_down_discards();
    add_frame(4'h3, 512);
    source_run = 1'b1;
    wait_until_quiet(2_000_000);
    $display("core reset held at %0t", $realtime);
    core_hold = 1'b1;
    for (int index = 0; index < 3; index++) add_frame(4'h3, 300);
    while (!(frames[4].closed && dut.writer.view.idle)) @(posedge sram_clk);
    wait_sram(2000);
    core_hold = 1'b0;
    out_seq_last = -1;
    add_frame(4'h3, 1024);
    add_frame(4'h3, 700);
    wait_until_quiet(4_000_000);
    account(AFTER_CORE_RESET);
    if (frames_unannounced != 3)
      fail($sformatf("%0d frames taken while the splitter was down, expected 3", frames_unannounced));
    for (int frame = 5; frame <= 6; frame++)
      if (!frames[frame].output_done) fail($sformatf("frame %0d after the core reset was not sent", frame));
  endtask

  // FRAME TALLY
  // Every frame the writer takes must be sent or counted exactly once, on one of the ports.
  typedef struct {
    longint taken, sent, denied, writer_core, held, sram;
  } tally_t;

  function automatic tally_t tally_now();
    tally_t tally;
    tally.taken       = frames_taken;
    tally.sent        = frames_output;
    tally.denied      = drop_slot_count;
    tally.writer_core = drop_core_count;
    tally.held        = drop_held_count;
    tally.sram        = drop_sram_count;
    return tally;
  endfunction

  task automatic check_tally(input string label, input tally_t start);
    tally_t now;
    longint taken, counted;
    now     = tally_now();
    taken   = now.taken - start.taken;
    counted = (now.sent - start.sent) + (now.denied - start.denied) + (now.writer_core - start.writer_core)
            + (now.held - start.held) + (now.sram - start.sram);
    if (taken != counted)
      fail($sformatf("%s: %0d frames taken, %0d sent, %0d denied, %0d on frame_drop_core_reset, %0d on frame_drop_core_held, %0d on frame_drop_sram_reset",
                     label, taken, now.sent - start.sent, now.denied - start.denied,
                     now.writer_core - start.writer_core, now.held - start.held, now.sram - start.sram));
  endtask

  task automatic core_reset_pulse();
    core_hold = 1'b1;
    #(100ns);
    core_hold = 1'b0;
  endtask

  task automatic wait_connected();
    for (int cycle = 0; cycle < 100_000; cycle++) begin
      if (dut.writer.view.connected) return;
      @(posedge sram_clk);
    end
    fail("the writer did not connect to the splitter after a core reset");
  endtask

  // The sweeps below act just after a core_clk edge, so the reset asserts in the cycle
  // that edge starts.
  task automatic wait_sram_drop_registered();
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge core_clk);
      #1ns;
      if (frame_drop_sram_reset) return;
    end
    fail("no frame_drop_sram_reset pulse within 200 cycles during a count-out");
  endtask

  task automatic wait_splitter_up();
    for (int cycle = 0; cycle < 100_000; cycle++) begin
      @(posedge core_clk);
      #1ns;
      if (dut.scheduler.view.up) return;
    end
    fail("the splitter did not come up after a core reset");
  endtask

  // A gap in frame numbers counted out during a core reset. Each pass discards a gap of
  // frames while the splitter is down, sends one frame whose request carries the gap and
  // asserts the core reset 0 to 16 cycles after a drop pulse is registered. This covers
  // every cycle of the 16-cycle pace, and twice the cycle in which the pulse is in its
  // register. Every gap must come out in full.
  task automatic test_drop_burst_core_reset();
    int gap_frames = 40;
    int in_flight  = 0;                   // resets asserted with a pulse in its register
    coding_extra = 0;
    source_run   = 1'b1;

    // Sent back to back, some of the frames find the event queue full and are given up
    // unnumbered, so the gap would fall short.
    source_gap = 2;
    for (int offset = 0; offset <= 16; offset++) begin
      tally_t start;
      longint discarded, gap, pulses, waited;
      int     carrier;
      start     = tally_now();
      discarded = frames_unannounced;

      // Frames discarded while the splitter is down
      core_hold = 1'b1;
      for (int index = 0; index < gap_frames; index++) add_frame(4'h1, 1);
      waited = 0;
      while (!(frame_queue.size() == 0 && !frame_open && frames_taken == frames_announced && dut.writer.view.idle)
             && waited < 200_000) begin
        @(posedge sram_clk);
        waited++;
      end
      core_hold = 1'b0;
      gap = frames_unannounced - discarded;
      if (gap != gap_frames) fail($sformatf("%0d frames discarded while the splitter was down, expected %0d", gap, gap_frames));

      // Request that carries the gap
      wait_connected();
      add_frame(4'h1, 1);
      carrier = frames_made;
      waited  = 0;
      while (!frames[carrier].output_done && waited < 100_000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!frames[carrier].output_done) fail($sformatf("frame %0d after the gap was not sent", carrier));

      // Core reset in the count-out
      wait_sram_drop_registered();
      repeat (offset) @(posedge core_clk);
      if (offset > 0) #1ns;
      pulses = drop_sram_count - start.sram;
      $display("core reset %0d cycles after a drop pulse, %0d of %0d frames counted out, pulse in its register %0b",
               offset, pulses, gap, frame_drop_sram_reset);
      if (pulses + 1 >= gap) fail($sformatf("count-out of %0d frames nearly over at the core reset", gap));
      if (frame_drop_sram_reset) in_flight++;
      core_reset_pulse();

      // Rest of the count-out
      waited = 0;
      while (drop_sram_count - start.sram < gap && waited < 16 * gap + 2000) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (64) @(posedge core_clk);
      pulses = drop_sram_count - start.sram;
      if (pulses != gap)
        fail($sformatf("core reset %0d cycles after a drop pulse: %0d frame_drop_sram_reset pulses for a gap of %0d frame numbers",
                       offset, pulses, gap));
      check_tally($sformatf("core reset %0d cycles after a drop pulse", offset), start);
    end
    if (in_flight == 0) fail("no core reset was asserted while a frame_drop_sram_reset pulse was in its register");
    wait_until_quiet(4_000_000);
    account(AFTER_CORE_RESET);
  endtask

  // Frames written whole and held by a paused output, so they are still in the splitter at
  // a core reset.
  task automatic hold_frames(input int count, output int held);
    longint granted, denied, waited;
    granted = accepted_count;
    denied  = drop_slot_count;
    for (int index = 0; index < count; index++) add_frame(4'h1, 1);
    waited = 0;
    while (!((accepted_count - granted) + (drop_slot_count - denied) == count && dut.writer.view.idle
             && longint'(dut.scheduler.held_now) == accepted_count - granted)
           && waited < 200_000) begin
      @(posedge core_clk);
      waited++;
    end
    held = int'(dut.scheduler.held_now);
    if (held != count)
      fail($sformatf("splitter holds %0d frames written whole, %0d granted and %0d denied of %0d sent",
                     held, accepted_count - granted, drop_slot_count - denied, count));
  endtask

  // Frames held at a core reset, more held at a second core reset while the first are still
  // counted out, and a third core reset 0 to 4 cycles after the splitter is up again. The
  // frames of both resets must be counted once each on frame_drop_core_held.
  task automatic test_held_core_reset_twice();
    coding_extra = 0;
    source_run   = 1'b1;
    for (int offset = 0; offset <= 4; offset++) begin
      tally_t start;
      longint pulses, waited;
      int     first_held, second_held, expected;
      start        = tally_now();
      output_pause = 1'b1;

      // First reset
      // The frames are spaced so that every one is granted. Closer together, some are
      // denied while three frames are listed and the only free slot is on the oldest's
      // channel.
      source_gap = 16;
      hold_frames(20, first_held);
      core_reset_pulse();
      wait_connected();

      // Second reset during the count-out
      source_gap = 2;
      hold_frames(3, second_held);
      pulses = drop_held_count - start.held;
      $display("second core reset with %0d of %0d held frames counted out and %0d more held", pulses, first_held,
               second_held);
      if (pulses >= first_held)
        fail($sformatf("count-out of %0d held frames over before the second core reset", first_held));
      core_reset_pulse();

      // Third reset just after the splitter is up
      wait_splitter_up();
      repeat (offset) @(posedge core_clk);
      if (offset > 0) #1ns;
      $display("third core reset %0d cycles after the splitter came up, held pulse in its register %0b", offset,
               frame_drop_core_held);
      core_reset_pulse();
      output_pause = 1'b0;
      wait_connected();

      expected = first_held + second_held;
      waited   = 0;
      while (drop_held_count - start.held < expected && waited < 16 * expected + 2000) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (64) @(posedge core_clk);
      pulses = drop_held_count - start.held;
      if (pulses != expected)
        fail($sformatf("third core reset %0d cycles after up: %0d frame_drop_core_held pulses, %0d frames held at the two resets before",
                       offset, pulses, expected));

      // Traffic after the resets
      add_frame(4'h3, 64);
      add_frame(4'h1, 1);
      wait_until_quiet(2_000_000);
      for (int frame = frames_made - 1; frame <= frames_made; frame++)
        if (!frames[frame].output_done) fail($sformatf("frame %0d after the core resets was not sent", frame));
      check_tally($sformatf("third core reset %0d cycles after up", offset), start);
    end
    account(AFTER_CORE_RESET);
  endtask

  // An ingest reset while the writer's channel is held, after the writer has taken a frame's
  // close event and before that frame's last words have left the link buffers. The flush
  // loses those words, and the frame must be cut with its reset flag, never completed with
  // words of the frames the source sends after the reset.
  task automatic test_ingest_reset_backlog();
    int channel;
    for (int index = 0; index < 4; index++) add_frame(4'hF, 1024);
    source_gap = 0;
    source_run = 1'b1;
    while (!(current_frame == 1 && period >= 1000)) @(posedge ingest_clk);
    channel = int'(dut.writer.view.slot[1]);
    stall[channel] = 1'b1;
    while (!(frames[2].announced && period >= 20 && dut.writer.view.closing)) @(posedge sram_clk);
    $display("ingest reset at %0t with frame 1 closed and its words waiting", $realtime);
    source_run  = 1'b0;
    ingest_hold = 1'b1;
    #(100ns);
    ingest_hold = 1'b0;

    // The receivers open the next frame only after a start and a new lock, by then the
    // link buffers are open again.
    wait_sram(1500);
    source_run = 1'b1;
    wait_sram(1500);
    stall[channel] = 1'b0;
    wait_until_quiet(4_000_000);
    account(LOOSE);
    if (frames_cut_output == 0) fail("the frame that lost its words was not closed with its reset flag");
    for (int frame = 3; frame <= 4; frame++)
      if (!frames[frame].output_done) fail($sformatf("frame %0d after the ingest reset was not sent", frame));
  endtask

  // A frame stopped while its words wait behind a held channel, so the close event shortens
  // a frame whose links have not all given their words and the writer trims its counts.
  task automatic test_stop_backlog();
    int channel;
    add_frame(4'hF, 2048, 0, 1000);
    add_frame(4'hF, 1024);
    source_gap = 0;
    source_run = 1'b1;
    while (!(current_frame == 1 && period >= 850)) @(posedge ingest_clk);
    channel = int'(dut.writer.view.slot[1]);
    stall[channel] = 1'b1;
    wait_sram(2000);
    stall[channel] = 1'b0;
    wait_until_quiet(4_000_000);
    account(EXACT);
    report_high_water(512);
  endtask

  task automatic test_pause();
    for (int index = 0; index < 12; index++) add_frame(4'h3, 1024);
    source_gap = 0;
    source_run = 1'b1;
    while (chunks_output <= 4) @(posedge core_clk);
    output_pause = 1'b1;
    wait_sram(150_000);
    output_pause = 1'b0;
    wait_until_quiet(10_000_000);
    account(EXACT);
    if (drop_slot_count == 0) fail("no frame was dropped for want of a slot during the pause");
  endtask

  task automatic test_double_error();
    add_frame(4'h1, 1024);
    add_frame(4'h1, 1024);
    source_run = 1'b1;
    while (!(frames.exists(2) && frames[2].announced)) @(posedge sram_clk);
    // Frame 1 is in slot 0. Two bits of its word 700 are flipped in the SRAM model.
    channel_model[0].memory.flip(20'd700, 3);
    channel_model[0].memory.flip(20'd700, 40);
    wait_until_quiet(4_000_000);
    account(EXACT);
  endtask


  // DIRECTED TESTS FROM THE PROTOCOL COUNTEREXAMPLES
  // tc_slot_grant_channel_of_oldest: A is listed and unread when B opens, so B goes to the
  // other channel, and A is read while B is written.
  task automatic test_grant_channel_of_oldest();
    add_frame(4'h1, 512);
    add_frame(4'h1, 8192);
    source_gap = 0;
    source_run = 1'b1;
    wait_until_quiet(4_000_000);
    account(EXACT);
    if (frames[1].slot / 2 == frames[2].slot / 2) fail("B was written on the channel of the unread frame A");
    if (!(frames[1].first_start > 0 && frames[1].first_start < frames[2].written))
      fail("A was not read while B was being written");
  endtask

  // tc_slot_free_after_last_data: A's only chunk is held in the reader, so A stays listed
  // and no grant names its slot until the chunk is handed over.
  task automatic test_free_after_last_data();
    add_frame(4'h1, 512);
    for (int index = 0; index < 4; index++) add_frame(4'h1, 1536);
    source_gap = 0;
    source_run = 1'b1;
    wait_frame_written(1);
    stall[frames[1].slot / 2] = 1'b1;
    wait_frame_written(3);
    wait_sram(20000);
    if (frames[1].started != 0) fail("A's chunk was handed over through a held channel");
    stall = '0;
    wait_until_quiet(4_000_000);
    account(EXACT);
    if (drop_slot_count == 0) fail("no frame was denied while A held its slot");
  endtask

  // tc_slot_reset_during_read: a reset after A is written and before its first read sends
  // nothing of A. A reset after B's first chunk is handed over sends that chunk, missing
  // records for the rest and the reset trailer.
  task automatic test_reset_during_read();
    longint sent_before;
    add_frame(4'hF, 1024);
    source_run = 1'b1;
    wait_frame_written(1);
    stall = 2'b11;
    wait_sram(200);
    sent_before = frames_output;
    sram_reset_pulse();
    stall = '0;
    if (frames_output != sent_before || frames[1].started != 0) fail("a chunk of A was sent");
    if (drop_sram_count != 1) fail($sformatf("%0d frames counted as dropped by the reset, expected 1", drop_sram_count));

    add_frame(4'hF, 1024);
    wait_started(2, 1);
    stall = 2'b11;
    sram_reset_pulse();
    stall = '0;
    wait_until_quiet(4_000_000);
    account(AFTER_SRAM_RESET);
    if (frames_cut_output != 1 || missing_output != 7)
      fail($sformatf("%0d frames cut and %0d missing records, expected 1 and 7", frames_cut_output, missing_output));
  endtask

  // tc_slot_lock_loss_filler: a link filled from period 0, the next frame at once.
  task automatic test_lock_loss_filler();
    add_frame(4'h3, 1024, 0, 0, 1, 0);
    add_frame(4'h3, 1024);
    add_frame(4'h9, 700, 0, 0, 3, 0);
    add_frame(4'h9, 600);
    source_gap = 0;
    source_run = 1'b1;
    wait_until_quiet(4_000_000);
    account(EXACT);
  endtask

  // tc_slot_early_close_then_open: a frame stopped after one period and the next at once.
  task automatic test_early_close_then_open();
    add_frame(4'hF, 2048, 0, 1);
    add_frame(4'hF, 1024);
    add_frame(4'h6, 2048, 1, 1);
    add_frame(4'h6, 512);
    source_gap = 0;
    source_run = 1'b1;
    wait_until_quiet(4_000_000);
    account(EXACT);
  endtask

  // tc_slot_lost_before_listing: a reset while A's slot request is in its queue. The next
  // request counts A once, from the gap in frame numbers.
  task automatic test_lost_before_listing();
    add_frame(4'h3, 1024);
    source_run = 1'b1;
    while (!(dut.message_push && dut.message_in[39:38] == MESSAGE_REQUEST)) @(posedge sram_clk);
    sram_reset_pulse();
    add_frame(4'h3, 1024);
    wait_until_quiet(4_000_000);
    account(AFTER_SRAM_RESET);
    if (drop_sram_count != 1) fail($sformatf("%0d frames counted lost, expected 1", drop_sram_count));
    if (!frames[2].output_done) fail("the frame after the reset was not sent");
  endtask

  // tc_slot_reset_twice_before_splitter_up: a second reset during the fill after the first.
  // Nothing of either epoch is taken, and the frame in hand is counted once.
  task automatic test_reset_twice();
    add_frame(4'h3, 4096);
    source_run = 1'b1;
    wait_started(1, 1);
    stall = 2'b11;
    sram_hold = 1'b1;
    #(200ns);
    sram_hold = 1'b0;
    wait_sram(300);
    sram_reset_pulse();
    stall = '0;
    add_frame(4'h3, 1024);
    wait_until_quiet(4_000_000);
    account(AFTER_SRAM_RESET);
    if (frames_cut_output != 1) fail("the frame in hand was not closed once with the reset trailer");
    if (!frames[2].output_done) fail("the frame after the resets was not sent");
  endtask

  // tc_slot_two_cut_frames_paused_output: the output is paused across two resets that each
  // cut a frame after its first chunk. Both are closed, and the next frame is whole.
  task automatic test_two_cut_frames();
    output_pause = 1'b1;
    add_frame(4'hF, 2048);
    source_run = 1'b1;
    wait_started(1, 1);
    stall = 2'b11;
    sram_reset_pulse();
    stall = '0;
    add_frame(4'hF, 2048);
    wait_started(2, 1);
    stall = 2'b11;
    sram_hold = 1'b1;
    #(200ns);
    sram_hold = 1'b0;
    wait_sram(20000);
    stall = '0;
    output_pause = 1'b0;
    wait_fill();
    while (!dut.writer.view.sram_up || !dut.scheduler.view.sram_seen) @(posedge sram_clk);
    add_frame(4'hF, 1024);
    wait_until_quiet(4_000_000);
    account(AFTER_SRAM_RESET);
    if (frames_cut_output != 2) fail($sformatf("%0d frames cut, expected 2", frames_cut_output));
    if (!frames[3].output_done) fail("the frame after the resets was not sent");
  endtask

  // tc_slot_reset_first_cycle_after: the frame open reaches the writer in the first cycle
  // after the domain is up again, and the frame is read whole.
  task automatic test_first_cycle_after();
    add_frame(4'h5, 512);
    source_run = 1'b1;
    wait_until_quiet(2_000_000);
    source_run = 1'b0;
    add_frame(4'h5, 1024);
    source_gap = 0;
    sram_hold = 1'b1;
    #(200ns);
    sram_hold = 1'b0;
    // The source starts its frame so that the open event is waiting as the writer opens.
    while (fill_busy != 2'b00 || sram_rst) @(posedge sram_clk);
    source_run = 1'b1;
    while (!dut.writer.view.sram_up) @(posedge sram_clk);
    wait_until_quiet(4_000_000);
    account(AFTER_SRAM_RESET);
    if (!frames[2].output_done) fail("the frame opened as the domain came up was not sent whole");
  endtask

  // tc_dispatch_buffer_not_filled: a fill is held, and its engine waits for it.
  task automatic test_buffer_not_filled();
    add_frame(4'h1, 1024);
    source_run = 1'b1;
    wait_frame_written(1);
    stall[frames[1].slot / 2] = 1'b1;
    wait_sram(3000);
    if (frames[1].started != 0) fail("an engine started on a buffer still being filled");
    stall = '0;
    wait_until_quiet(4_000_000);
    account(EXACT);
  endtask

  // tc_dispatch_cut_frame: a reset after the first chunk is handed over, with the second
  // filling. The second chunk's job, buffer and slot come back.
  task automatic test_cut_frame();
    add_frame(4'h1, 2048);
    source_run = 1'b1;
    wait_started(1, 1);
    stall = 2'b11;

    // The reset must find a chunk read sent and not handed over, whose buffer and slot
    // the rewind gives back.
    while (dut.scheduler.view.reads == 2'd0) @(posedge core_clk);
    sram_reset_pulse();
    stall = '0;
    add_frame(4'h1, 1024);
    wait_until_quiet(150_000);
    account(AFTER_SRAM_RESET);
    if (frames_cut_output != 1 || missing_output != 3)
      fail($sformatf("%0d frames cut and %0d missing records, expected 1 and 3", frames_cut_output, missing_output));
  endtask

  // tc_dispatch_slot_freed_after_read: slots come back late, and dispatch into each waits.
  task automatic test_slot_freed_after_read();
    free_delay_max = 400;
    coding_extra   = 0;
    for (int index = 0; index < 3; index++) add_frame(4'hF, 4096);
    source_gap = 0;
    source_run = 1'b1;
    wait_until_quiet(8_000_000);
    account(EXACT);
  endtask

  // TRACE
  // Writer mode as idle, waiting, writing and discarding bits
  logic [3:0] traced_mode, writer_mode;

  assign writer_mode = {dut.writer.view.idle, dut.writer.view.waiting, dut.writer.view.writing,
                        dut.writer.view.discarding};

  always @(negedge sram_clk)
    if ($test$plusargs("trace") && writer_mode != traced_mode) begin
      $display("%0t writer mode %b -> %b, frame %0d, slot %0d, last %0d, rest %0d %0d %0d %0d", $realtime,
               traced_mode, writer_mode, writing_frame, dut.writer.view.slot,
               dut.writer.view.last, $signed(dut.writer.view.rest[0]), $signed(dut.writer.view.rest[1]),
               $signed(dut.writer.view.rest[2]), $signed(dut.writer.view.rest[3]));
      traced_mode = writer_mode;
    end

`ifdef FAULT_INJECT
  // UPSETS
  // One bit of one copy of a protected register, queue entry or record RAM word of the
  // unit is flipped at random times during traffic. Every result must stay exact.
  longint upsets;

  task automatic inject_upset();
    int target, copy, index;
    target = $urandom_range(14);
    copy   = $urandom_range(2);
    case (target)
      0: begin
        dut.writer.control_state.upset(copy, $urandom_range($bits(writer_t) - 1));
      end
      1: begin
        dut.writer.frame_number.upset(copy, $urandom_range(31));
      end
      2: begin
        dut.reader.control_state.upset(copy, $urandom_range($bits(reader_t) - 1));
      end
      3, 4: begin
        dut.scheduler.control_state.upset(copy, $urandom_range($bits(splitter_t) - 1));
      end
      5: begin
        index = $urandom_range(32 + RECORD_W + $bits(drops_t) - 1);
        if (index < 32)                 dut.scheduler.frame_expected.upset(copy, index);
        else if (index < 32 + RECORD_W) dut.scheduler.frame_held.upset(copy, index - 32);
        else                            dut.scheduler.drop_counts.upset(copy, index - 32 - RECORD_W);
      end
      6: begin
        index = $urandom_range(MESSAGE_W - 1);
        case (copy) 0: dut.message_queue.tmr_copy0.upset($urandom_range(3), index);
                    1: dut.message_queue.tmr_copy1.upset($urandom_range(3), index);
                    default: dut.message_queue.tmr_copy2.upset($urandom_range(3), index); endcase
      end
      7: begin
        index = $urandom_range(COMMAND_W - 1);
        case (copy) 0: dut.command_queue.tmr_copy0.upset($urandom_range(3), index);
                    1: dut.command_queue.tmr_copy1.upset($urandom_range(3), index);
                    default: dut.command_queue.tmr_copy2.upset($urandom_range(3), index); endcase
      end
      8: begin
        // A word of the record RAM, among the records in use
        dut.scheduler.record_ram.upset($urandom_range(63), $urandom_range(71));
      end
      9: begin
        dut.scheduler.record_latch.upset(copy, $urandom_range(127));
      end
      11: begin
        dut.scheduler.message_head.upset(copy, $urandom_range(MESSAGE_W + 1));
      end
      12: begin
        dut.reader.command_head.upset(copy, $urandom_range(COMMAND_W - 1));
      end
      13: begin
        dut.reader.command_landing.upset(copy, $urandom_range(COMMAND_W - 1));
      end
      14: begin
        dut.writer.intake.upset(copy, $urandom_range(LINKS));
      end
      default: begin
        dut.scheduler.ram_request.upset(copy, $urandom_range(7));
      end
    endcase
    upsets++;
  endtask

  task automatic test_upset();
    for (int index = 0; index < 8; index++) add_frame(index % 2 ? 4'hF : 4'h5, 2048);
    add_frame(4'hA, 1500, 0, 700);
    source_gap = 0;
    source_run = 1'b1;
    fork
      forever begin
        wait_sram($urandom_range(300, 1500));
        inject_upset();
      end
    join_none
    wait_until_quiet(8_000_000);
    disable fork;
    account(EXACT);
    $display("%0d upsets injected, %0d voter disagreement cycles seen", upsets, mismatch_count);
    if (upsets < 100 || mismatch_count == 0) fail("too few upsets, or none seen by the voters");
    mismatch_count = 0;
  endtask
`endif

  // WATCHDOG
  // A run that stops making progress ends with the state it stopped in.
  initial begin
    real limit_ms;
    if (!$value$plusargs("limit_ms=%f", limit_ms)) limit_ms = 60.0;
    #(limit_ms * 1ms);
    $display("writer mode %b up %0d seen %0d; splitter step %0d up %0d seen %0d tail %0d fill %0d dispatch %0d out %0d phase %0d; reader phase %b",
             writer_mode, dut.writer.view.sram_up, dut.writer.view.core_seen,
             dut.scheduler.view.step, dut.scheduler.view.up, dut.scheduler.view.sram_seen,
             dut.scheduler.view.tail, dut.scheduler.view.fill_record, dut.scheduler.view.dispatch_record,
             dut.scheduler.view.out_record, dut.scheduler.view.out_phase,
             {dut.reader.view.idle, dut.reader.view.issuing, dut.reader.view.draining, dut.reader.view.reporting});
    foreach (frames[frame])
      $display("frame %0d: announced %0b slot %0d started %0d written %0t output %0b", frame, frames[frame].announced,
               frames[frame].slot, frames[frame].started, frames[frame].written, frames[frame].output_done);
    $fatal(1, "time-out after %0.1f ms of simulated time", limit_ms);
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    else test_name = "smoke";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    stall = '0;
    for (int slot = 0; slot < 4; slot++) slot_owner[slot] = 0;
    $display("test %s, fill of %0d words", test_name, FILL_WORDS);
    release_resets();
    wait_fill();
    $display("SRAM fill done at %0t", $realtime);

    case (test_name)
      "smoke":        test_smoke();
      "mixed":        test_mixed();
      "rate":         test_full_rate(4096, 3, 1500);
      "rate_full":    test_full_rate(131072, 3, 3000);
      "span_full":    test_span(3);
      "sram_reset":   test_sram_reset();
      "core_reset":   test_core_reset();
      "drop_burst":   test_drop_burst();
      "ingest_reset": test_ingest_reset();
      "core_down_discards":   test_core_down_discards();
      "drop_burst_core_reset":  test_drop_burst_core_reset();
      "held_core_reset_twice":  test_held_core_reset_twice();
      "ingest_reset_backlog": test_ingest_reset_backlog();
      "pause":        test_pause();
      "stop_backlog": test_stop_backlog();
      "double_error": test_double_error();
`ifdef FAULT_INJECT
      "upset":        test_upset();
`endif
      "tc_slot_grant_channel_of_oldest":   test_grant_channel_of_oldest();
      "tc_slot_free_after_last_data":      test_free_after_last_data();
      "tc_slot_reset_during_read":         test_reset_during_read();
      "tc_slot_lock_loss_filler":          test_lock_loss_filler();
      "tc_slot_early_close_then_open":     test_early_close_then_open();
      "tc_slot_lost_before_listing":       test_lost_before_listing();
      "tc_slot_reset_twice_before_splitter_up": test_reset_twice();
      "tc_slot_two_cut_frames_paused_output":   test_two_cut_frames();
      "tc_slot_reset_first_cycle_after":   test_first_cycle_after();
      "tc_dispatch_buffer_not_filled":     test_buffer_not_filled();
      "tc_dispatch_cut_frame":             test_cut_frame();
      "tc_dispatch_slot_freed_after_read": test_slot_freed_after_read();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (mismatch_count != 0) fail($sformatf("%0d voter disagreements without an upset", mismatch_count));
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
