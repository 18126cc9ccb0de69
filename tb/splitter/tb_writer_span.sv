// Frame writer alone at full speed: slot-end address arithmetic at the clamp for every link count.
module tb_writer_span;

  timeunit 1ns;
  timeprecision 1ps;

  import secded_pkg::*;
  import splitter_pkg::*;

  localparam real SRAM_PERIOD = 6.666;

  logic sram_clk = 1'b0;
  always #(SRAM_PERIOD / 2.0) sram_clk = !sram_clk;

  logic sram_rst = 1'b1, sram_power_rst = 1'b1;

  int errors;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  function automatic logic [63:0] sample_word(input int frame, input int link, input int period);
    logic [31:0] hash;
    hash = (32'(frame) * 32'h9E3779B1) ^ (32'(link) * 32'h85EBCA77) ^ (32'(period) * 32'hC2B2AE3D);
    return {16'(frame), 2'(link), 20'(period), hash[25:0]};
  endfunction

  // DEVICE UNDER TEST
  logic [3:0]       lb_valid, lb_ready;
  logic [3:0][71:0] lb_code;
  logic             ev_valid, ev_ready;
  logic [31:0]      ev_data;
  logic [1:0]       req_valid, req_ready, req_write;
  logic [1:0][19:0] req_addr;
  logic [1:0][71:0] req_code;
  logic [1:0]       writer_writing;
  logic             connected;
  logic             answer_valid, answer_deny;
  logic [1:0]       answer_slot;
  logic             ready_grant, message_valid;
  logic [MESSAGE_W-1:0] message_data;
  logic [2:0][1:0]  handshake;
  logic             drop_core, mismatch;
  logic             read_ready;

  frame_writer dut (
    .sram_clk, .sram_rst, .sram_power_rst,
    .lb_valid, .lb_ready, .lb_code, .ev_valid, .ev_ready, .ev_data, .ev_open(1'b1),
    .req_valid, .req_ready, .req_write, .req_addr, .req_code, .fill_busy,
    .read_lease(2'b00), .read_channel(1'b0), .read_valid(1'b0), .read_address(20'd0), .read_ready,
    .writer_writing, .connected, .answer_valid, .answer_deny, .answer_slot,
    .ready_request(1'b0), .ready_ecc(1'b0), .ready_grant,
    .message_valid, .message_ready(1'b1), .message_data,
    .core_up(1'b1), .core_ack(1'b1), .handshake,
    .frame_drop_core_reset(drop_core), .mismatch
  );

  assign req_ready = 2'b11;

  // A short fill after every reset keeps the domain down while the first event is decided.
  logic [1:0] fill_busy;
  int         fill_left;

  always @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) fill_left <= 32;
    else if (fill_left > 0) fill_left <= fill_left - 1;

  assign fill_busy = (sram_rst || fill_left > 0) ? 2'b11 : 2'b00;

  // SPLITTER STAND-IN
  // Every slot request is granted the slot the test names, a few cycles later.
  int  grant_slot = 1;
  int  grant_delay;
  logic [31:0] last_frame_number;
  int  requests;

  always @(posedge sram_clk) begin
    answer_valid <= 1'b0;
    if (!sram_rst && message_valid && message_data[39:38] == MESSAGE_REQUEST) begin
      requests++;
      last_frame_number = message_data[37:6];
      grant_delay = 6;
    end
    if (grant_delay > 0) begin
      grant_delay--;
      if (grant_delay == 0) begin
        answer_valid <= 1'b1;
        answer_deny  <= 1'b0;
        answer_slot  <= 2'(grant_slot);
      end
    end
  end

  // LINK WORDS
  // Every link of the mask always has its next word ready, so the writer runs flat out
  // and must stop at the frame's length by itself.
  int  frame_id, mask, taken [4];

  always_comb
    for (int link = 0; link < 4; link++) begin
      lb_valid[link] = mask[link] && !sram_rst;
      lb_code[link]  = secded_encode(sample_word(frame_id, link, taken[link]));
    end

  // The drain rate is measured from the first word to the last of each frame.
  realtime first_taken, last_taken;

  always @(posedge sram_clk)
    for (int link = 0; link < 4; link++)
      if (lb_valid[link] && lb_ready[link]) begin
        if (taken[0] + taken[1] + taken[2] + taken[3] == 0) first_taken = $realtime;
        last_taken = $realtime;
        taken[link]++;
      end

  // WRITE CHECK
  longint writes;
  int     highest;

  always @(posedge sram_clk)
    for (int channel = 0; channel < 2; channel++)
      if (req_valid[channel] && req_ready[channel] && req_write[channel]) begin
        int link, period, offset, slot, links, rank;
        logic [63:0] data;
        data   = req_code[channel][63:0];
        link   = int'(data[47:46]);
        period = int'(data[45:26]);
        slot   = 2 * channel + int'(req_addr[channel][19]);
        links  = int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
        rank   = 0;
        for (int lower = 0; lower < link; lower++) if (mask[lower]) rank++;
        offset = 512 * (links * (period / 512) + rank) + period % 512;
        writes++;
        if (data != sample_word(frame_id, link, period)) fail($sformatf("write of a word the link never sent: %016h", data));
        if (slot != grant_slot) fail($sformatf("write into slot %0d, granted %0d", slot, grant_slot));
        if (int'(req_addr[channel][18:0]) != offset)
          fail($sformatf("link %0d period %0d at offset %0d, expected %0d", link, period, int'(req_addr[channel][18:0]), offset));
        if (int'(req_addr[channel][18:0]) > highest) highest = int'(req_addr[channel][18:0]);
      end

  // EVENTS
  // Driven and looked at on the falling edge, so the handshake of each rising edge is
  // seen as the writer sees it.
  task automatic send_event(input logic [31:0] data);
    @(negedge sram_clk);
    ev_data  = data;
    ev_valid = 1'b1;
    #1;
    while (!ev_ready) begin
      @(negedge sram_clk);
      #1;
    end
    @(negedge sram_clk);
    ev_valid = 1'b0;
  endtask

  task automatic run_frame(input int frame_mask, input int requested, input int expected, input int slot);
    int  links;
    real rate;
    frame_id++;
    mask       = 0;
    grant_slot = slot;
    writes     = 0;
    highest    = -1;
    for (int link = 0; link < 4; link++) taken[link] = 0;
    links = int'(frame_mask[0]) + int'(frame_mask[1]) + int'(frame_mask[2]) + int'(frame_mask[3]);

    send_event({EVENT_OPEN, 2'b00, 4'(frame_mask), 2'b00, 2'b00, 20'(requested - 1)});
    mask = frame_mask;
    // The end follows once every link has sent its words.
    while (!((taken[0] >= expected || !mask[0]) && (taken[1] >= expected || !mask[1])
             && (taken[2] >= expected || !mask[2]) && (taken[3] >= expected || !mask[3]))) @(posedge sram_clk);
    send_event({EVENT_CLOSE, 1'b0, 1'b0, 4'h0, 2'b00, 1'b0, 1'b0, 20'(expected - 1)});
    repeat (200) @(posedge sram_clk);
    mask = 0;

    for (int link = 0; link < 4; link++)
      if (frame_mask[link] && taken[link] != expected)
        fail($sformatf("mask %h: link %0d gave %0d words, the frame has %0d", frame_mask, link, taken[link], expected));
    if (writes != 64'(links) * expected) fail($sformatf("mask %h: %0d writes, expected %0d", frame_mask, writes, links * expected));
    if (highest != 512 * (links * ((expected - 1) / 512) + links - 1) + (expected - 1) % 512)
      fail($sformatf("mask %h: highest offset %0d", frame_mask, highest));
    if (highest >= 524288) fail("a frame left its slot");
    // Each link must drain at 75 Mword/s alone or with one other and at one word a cycle
    // in all with more, as the unit note states.
    rate = 1.0e3 * (expected - 1) / (last_taken - first_taken);
    if (rate < 0.99 * ((links <= 2) ? 75.0 : 150.0 / links))
      fail($sformatf("mask %h: %0.1f Mword/s a link", frame_mask, rate));
    $display("mask %h: %0d periods, %0d writes, highest slot offset %0d of 524287, slot %0d, %0.1f Mword/s a link",
             frame_mask, expected, writes, highest, slot, rate);
  endtask

  // TRACE
  initial
    if ($test$plusargs("trace"))
      forever begin
        #(1us);
        $display("%0t up %0d seen %0d ev %0d/%0d %h mode %b closing %0d full %b link %0d rest %0d %0d last %0d pending %0d taken %0d %0d mask %h",
                 $realtime, dut.view.sram_up, dut.view.core_seen, ev_valid, ev_ready, ev_data,
                 {dut.view.idle, dut.view.waiting, dut.view.writing, dut.view.discarding}, dut.view.closing,
                 dut.view.full, dut.view.link_next, $signed(dut.view.rest[0]), $signed(dut.view.rest[1]), dut.view.last,
                 dut.view.pending, taken[0], taken[1], mask);
      end

  // A stuck writer ends the run instead of hanging it.
  initial begin
    #(80ms);
    $fatal(1, "time-out, the writer stopped");
  end

  initial begin
    ev_valid = 1'b0;
    mask     = 0;
    frame_id = 0;

    // First cycle after the reset: an open event and words are waiting. The ready flags
    // leave the writer from registers that the reset cleared, so the event is taken in
    // the second cycle. The frame is discarded because the domain is not up yet, and it
    // keeps its number.
    ev_data  = {EVENT_OPEN, 2'b00, 4'h1, 2'b00, 2'b00, 20'd99};
    ev_valid = 1'b1;
    frame_id = 1;
    mask     = 1;
    #(50ns);
    sram_power_rst = 1'b0;
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    @(negedge sram_clk);
    if (ev_ready || lb_ready != '0) fail("a ready flag was high in the first cycle after the reset");
    @(negedge sram_clk);
    if (!ev_ready) fail("open event not taken in the second cycle after the reset");
    @(posedge sram_clk);
    #1;
    ev_data  = {EVENT_CLOSE, 1'b0, 1'b0, 4'h0, 2'b00, 1'b0, 1'b0, 20'd99};
    @(negedge sram_clk);
    #1;
    while (!ev_ready) begin
      @(negedge sram_clk);
      #1;
    end
    @(negedge sram_clk);
    ev_valid = 1'b0;
    while (taken[0] < 100) @(posedge sram_clk);
    $display("first-cycle frame discarded after %0d words", taken[0]);
    mask = 0;
    repeat (50) @(posedge sram_clk);
    if (writes != 0 || requests != 0) fail("the frame opened before the domain was up was written or requested");

    // The clamp for every link count, each at the top of a slot, and one requested past
    // the clamp that must be cut to it.
    run_frame(4'h1, 524288, 524288, 1);
    if (last_frame_number != 32'd1) fail($sformatf("frame number %0d, expected 1 after a discarded frame", last_frame_number));
    run_frame(4'h5, 262144, 262144, 3);
    run_frame(4'hB, 174592, 174592, 1);
    run_frame(4'hF, 131072, 131072, 2);
    run_frame(4'h7, 174762, 174592, 0);
    run_frame(4'hE, 1000, 1000, 3);

    if (mismatch) fail("voter disagreement");
    if (errors == 0) $display("PASS writer_span");
    else $display("FAIL writer_span with %0d errors", errors);
    $finish;
  end

endmodule
