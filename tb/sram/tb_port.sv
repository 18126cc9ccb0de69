// Request port of sram_ctrl: registered ready, run rates, order, gap and latency.
module tb_port;

  timeunit 1ns;
  timeprecision 1ps;

  import secded_pkg::*;

  localparam int          TAG_W   = 4;
  localparam int          WORDS   = 1 << 20;
  localparam real         PERIOD  = 6.666;
  localparam real         LAG     = 3.75;       // sram_clk_out, 202.5 degrees
  localparam int          ISSUE   = 1;          // taken to issued, skid empty
  localparam int          LATENCY = 8;          // issued to response
  localparam int          PADS    = 2;          // issued to the command on the pins
  localparam bit [19:0]   TRAFFIC = 20'h80000;  // traffic stays above, the walker below
  localparam int          RUN     = 4096;

  // CLOCKS, RESET AND SCRUB STEPS
  logic sram_clk = 1'b0;
  logic sram_clk_out = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2.0) sram_clk = !sram_clk;

  initial begin
    #(PERIOD / 2.0 + LAG);
    forever begin
      sram_clk_out = !sram_clk_out;
      #(PERIOD / 2.0);
    end
  end

  logic scrub_step = 1'b0;
  bit   steps_on = 1'b0;
  int   step_interval = 240;
  int   step_count = 0;

  always @(posedge sram_clk) begin
    step_count <= (step_count >= step_interval - 1) ? 0 : step_count + 1;
    scrub_step <= steps_on && (step_count >= step_interval - 1);
  end

  // DEVICE UNDER TEST
  logic             req_valid = 1'b0;
  logic             req_ready;
  logic             req_write = 1'b0;
  logic [19:0]      req_addr = '0;
  logic [71:0]      req_code = '0;
  logic [TAG_W-1:0] req_tag = '0;
  logic             rsp_valid;
  logic [71:0]      rsp_code;
  logic             rsp_single, rsp_double;
  logic [TAG_W-1:0] rsp_tag;
  logic             fill_busy;
  logic             err_single, err_double, err_scrub;
  logic [19:0]      err_addr;
  logic [15:0]      single_count, double_count;
  logic [19:0]      double_addr;
  logic             scrub_wrap;
  logic             mismatch;
  logic [19:0]      pad_addr;
  logic             pad_clk, pad_we_n, pad_adv_ld_n, pad_ce_n, pad_oe_n;
  logic [71:0]      pad_dq_o, pad_dq_t, pad_dq_i;
  wire  [71:0]      sram_dq;

  sram_ctrl #(.TAG_W(TAG_W)) dut (
    .sram_clk, .sram_clk_out, .rst, .scrub_step,
    .req_valid, .req_ready, .req_write, .req_addr, .req_code, .req_tag,
    .rsp_valid, .rsp_code, .rsp_single, .rsp_double, .rsp_tag,
    .fill_busy, .err_single, .err_double, .err_scrub, .err_addr,
    .count_clear(1'b0), .single_count, .double_count, .double_addr, .scrub_wrap, .mismatch,
    .pad_addr, .pad_clk, .pad_we_n, .pad_adv_ld_n, .pad_ce_n, .pad_oe_n,
    .pad_dq_o, .pad_dq_t, .pad_dq_i
  );

  sram_pads pads (.dq(sram_dq), .dq_o(pad_dq_o), .dq_t(pad_dq_t), .dq_i(pad_dq_i));

`ifdef VERILATOR
  localparam bit TWO_STATE = 1'b1;
`else
  localparam bit TWO_STATE = 1'b0;
`endif

  sram_model #(.NAME("sram"), .USE_DRIVEN(TWO_STATE)) sram (
    .clk(pad_clk), .addr(pad_addr), .we_n(pad_we_n), .adv_ld_n(pad_adv_ld_n),
    .ce_n(pad_ce_n), .oe_n(pad_oe_n), .dq(sram_dq), .driven(~pad_dq_t)
  );

  // FAILURES
  int errors = 0;
  longint cycle = 0;   // number of the last rising edge of sram_clk

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL cycle %0d: %s", cycle, text);
    if (errors > 200) $fatal(1, "tb_port FAILED, too many errors");
  endtask

  // REQUESTS
  typedef struct packed {
    bit             valid;
    bit             write;
    bit [19:0]      address;
    logic [71:0]    code;
    bit [TAG_W-1:0] tag;
  } request_t;

  typedef struct packed {
    bit             write;
    bit [19:0]      address;
    logic [71:0]    code;       // written, or expected back
    bit [TAG_W-1:0] tag;
    longint         taken;
    longint         issued;
  } entry_t;

  request_t requests[$];
  request_t current;
  bit       presenting = 1'b0;
  int       valid_percent = 100;
  bit       follow_ready = 1'b0;   // present only while req_ready is high

  entry_t   to_issue[$];         // taken, command not yet seen on the pins
  entry_t   to_store[$];         // traffic writes, data not yet seen at the SRAM
  entry_t   to_answer[$];        // reads issued, waiting for the response
  logic [71:0] memory [bit [19:0]];   // contents in the order requests were taken

  function automatic logic [71:0] stored(input bit [19:0] address);
    return memory.exists(address) ? memory[address] : '0;
  endfunction

  function automatic request_t junk();
    request_t request;
    request.valid   = 1'($urandom);
    request.write   = 1'($urandom);
    request.address = 20'($urandom);
    request.code    = 72'({$urandom, $urandom, $urandom});
    request.tag     = TAG_W'($urandom);
    return request;
  endfunction

  function automatic string kind(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic drive(input request_t request);
    req_valid = request.valid;
    req_write = request.write;
    req_addr  = request.address;
    req_code  = request.code;
    req_tag   = request.tag;
  endtask

  // STATISTICS
  longint taken_count, refused_count, mid_checks, write_flips, valid_flips, flips_after_write;
  longint responses, latency_count [int];
  longint pad_gap_checks, scrub_commands;
  longint run_first, run_last, run_refused, run_pad_first, run_pad_last;
  bit     in_run;
  bit     last_taken_write;
  bit     pad_last_write;
  longint fill_next = WORDS, fill_stored_next = WORDS;   // fill words expected next
  longint fill_low_cycle, take_cycle, ignore_until;
  bit     fill_was_busy;

  // PIN COMMANDS
  // The pin registers load at a rising edge, so the command of cycle n is sampled
  // just after edge n. The SRAM takes it at its own clock edge within that cycle.
  task automatic pins();
    bit     select, write;
    entry_t entry;

    select = (pad_ce_n === 1'b0);
    write  = (pad_we_n === 1'b0);
    if (select && !write && pad_last_write)
      fail($sformatf("read of %05h on the pins in the cycle right after a write", pad_addr));
    if (select && pad_last_write) pad_gap_checks++;
    pad_last_write = select && write;
    if (!select) return;

    if (write && fill_next < WORDS && pad_addr == 20'(fill_next)) begin
      fill_next++;
      return;
    end
    if (pad_addr < TRAFFIC) begin
      if (!fill_busy) begin
        scrub_commands++;
        if (write) fail($sformatf("write to %05h below the traffic region after the fill", pad_addr));
      end
      return;
    end
    if (to_issue.size() == 0) begin
      fail($sformatf("%s of %05h on the pins that was never taken", kind(write), pad_addr));
      return;
    end
    entry = to_issue.pop_front();
    if (entry.write != write || entry.address != pad_addr) begin
      fail($sformatf("pins show %s of %05h, next in order is %s of %05h taken in cycle %0d",
                     kind(write), pad_addr, kind(entry.write), entry.address, entry.taken));
      return;
    end
    entry.issued = cycle - PADS;
    if (in_run) begin
      if (run_pad_first < 0) run_pad_first = cycle;
      run_pad_last = cycle;
    end
    if (write) to_store.push_back(entry);
    else       to_answer.push_back(entry);
  endtask

  // SRAM ACCESSES
  // Traffic writes must reach the array with the data taken, in order
  task automatic accesses();
    bit              found, write, undriven;
    longint unsigned time_ps;
    bit [19:0]       address;
    logic [71:0]     data;
    entry_t          entry;

    sram.next_access(found, time_ps, write, undriven, address, data);
    while (found) begin
      if (write && fill_stored_next < WORDS && address == 20'(fill_stored_next) && data === '0 && !undriven)
        fill_stored_next++;
      else if (write && address >= TRAFFIC && cycle >= ignore_until) begin
        if (to_store.size() == 0) fail($sformatf("SRAM wrote %05h with no write issued", address));
        else begin
          entry = to_store.pop_front();
          if (entry.address != address || entry.code !== data || undriven)
            fail($sformatf("SRAM wrote %05h %018h, undriven %b, expected %05h %018h", address, data,
                           undriven, entry.address, entry.code));
        end
      end
      sram.next_access(found, time_ps, write, undriven, address, data);
    end
  endtask

  // RESPONSES
  task automatic response();
    entry_t entry;
    longint latency;

    if (to_answer.size() == 0) begin
      fail("response with no read issued");
      return;
    end
    entry = to_answer.pop_front();
    latency = cycle - entry.taken;
    responses++;
    latency_count[int'(latency)]++;
    if (cycle - entry.issued != LATENCY)
      fail($sformatf("read of %05h answered %0d cycles after it issued, not %0d", entry.address,
                     cycle - entry.issued, LATENCY));
    if (entry.issued - entry.taken == ISSUE && latency != ISSUE + LATENCY)
      fail($sformatf("read of %05h answered %0d cycles after it was taken", entry.address, latency));
    if (rsp_tag !== entry.tag) fail($sformatf("read of %05h: tag %h, expected %h", entry.address, rsp_tag, entry.tag));
    if (rsp_code !== entry.code || rsp_single !== 1'b0 || rsp_double !== 1'b0)
      fail($sformatf("read of %05h returned %018h s%b d%b, expected %018h", entry.address, rsp_code,
                     rsp_single, rsp_double, entry.code));
  endtask

  // EVERY CYCLE
  // The request inputs change twice inside each cycle, at the falling edge to junk and
  // at three quarters of the period to the request that the edge will see. req_ready
  // is sampled four times and must not move, except where the reset changes.
  initial forever begin
    realtime  start;
    logic     ready_start, ready_mid, ready_late, ready_end;
    logic     rst_start;
    request_t early, late;
    bit       taken;

    @(posedge sram_clk);
    start = $realtime;
    cycle++;

    #0.2;
    ready_start = req_ready;
    rst_start   = rst;
    if (fill_busy === 1'b0 && fill_was_busy) fill_low_cycle = cycle;
    fill_was_busy = (fill_busy !== 1'b0);
    pins();
    accesses();

    // Most of the fill needs only the closed port checked
    if (fill_busy === 1'b1 && fill_next < WORDS - 16 && !rst) begin
      if (ready_start !== 1'b0) fail("req_ready high during the fill");
      if (!presenting && requests.size() > 0) begin
        current    = requests.pop_front();
        presenting = 1'b1;
      end
      drive(presenting ? current : '0);
      continue;
    end

    #(start + PERIOD / 2.0 - $realtime);
    early = junk();
    drive(early);
    #0.1 ready_mid = req_ready;

    #(start + 0.75 * PERIOD - $realtime);
    if (!presenting && requests.size() > 0 && $urandom_range(99) < valid_percent) begin
      current    = requests.pop_front();
      presenting = 1'b1;
    end
    late = junk();
    if (presenting) begin
      late = current;
      late.valid = !follow_ready || ready_start;
    end else late.valid = 1'b0;
    drive(late);
    #0.1 ready_late = req_ready;

    #(start + PERIOD - 0.3 - $realtime);
    ready_end = req_ready;

    // Ready within the cycle
    if (!rst_start && !rst) begin
      mid_checks++;
      if (early.write != late.write) write_flips++;
      if (early.valid != late.valid) valid_flips++;
      if (early.write != late.write && last_taken_write) flips_after_write++;
      if (ready_mid !== ready_start || ready_late !== ready_start || ready_end !== ready_start)
        fail($sformatf("req_ready %b after the edge, %b with valid %b %s %05h at the falling edge, %b with valid %b %s %05h, %b before the edge",
                       ready_start, ready_mid, early.valid, kind(early.write), early.address,
                       ready_late, late.valid, kind(late.write), late.address, ready_end));
    end
    if (rst && (ready_end !== 1'b0 || rsp_valid !== 1'b0)) fail("port open in reset");
    if (fill_busy && ready_end !== 1'b0) fail("req_ready high during the fill");
    if (!rst && (^{ready_end, rsp_valid, fill_busy}) === 1'bx) fail("unknown port output");
    if (mismatch === 1'b1) fail("voter mismatch with no upset injected");

    // The edge
    taken = late.valid && ready_end === 1'b1 && !rst;
    last_taken_write = 1'b0;
    if (late.valid && !rst && ready_end !== 1'b1 && in_run) run_refused++;
    if (late.valid && !rst && !fill_busy && ready_end !== 1'b1) refused_count++;
    if (taken) begin
      entry_t entry;
      entry.write   = late.write;
      entry.address = late.address;
      entry.tag     = late.tag;
      entry.taken   = cycle;
      entry.issued  = -1;
      if (late.write) memory[late.address] = late.code;
      entry.code    = late.write ? late.code : stored(late.address);
      if (late.address < TRAFFIC) fail("the testbench sent a request below the traffic region");
      to_issue.push_back(entry);
      presenting = 1'b0;
      taken_count++;
      take_cycle = cycle;
      last_taken_write = late.write;
      if (in_run) begin
        if (run_first < 0) run_first = cycle;
        run_last = cycle;
      end
    end
    if (rsp_valid === 1'b1) response();
  end

  // TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge sram_clk);
  endtask

  task automatic send(input bit write, input bit [19:0] address, input logic [71:0] code = '0);
    request_t request;
    request.valid   = 1'b1;
    request.write   = write;
    request.address = address;
    request.code    = write ? code : {$urandom, $urandom, $urandom};   // ignored on a read
    request.tag     = TAG_W'($urandom);
    requests.push_back(request);
  endtask

  function automatic logic [71:0] random_code();
    return secded_encode({$urandom, $urandom});
  endfunction

  task automatic wait_idle();
    while (requests.size() > 0 || presenting || to_issue.size() > 0 || to_answer.size() > 0
           || to_store.size() > 0)
      @(posedge sram_clk);
    wait_cycles(16);
  endtask

  // Scrub off and the walker done with its last step
  task automatic quiet();
    wait_idle();
    steps_on = 1'b0;
    wait_cycles(300);
  endtask

  // RESET
  // Asserted at a random point of a cycle, released after an edge. A read is held from
  // the first cycle after the reset and must be taken in the cycle after the fill.
  task automatic reset_and_fill(input string name, input int cycles);
    longint released, first_taken;
    real    offset;

    offset = $urandom_range(100, 6500) / 1000.0;
    @(posedge sram_clk);
    #(offset);
    rst = 1'b1;
    #0.05;
    if (req_ready !== 1'b0) fail($sformatf("%s: req_ready still high 0.05 ns after the reset", name));
    requests.delete();
    presenting = 1'b0;
    to_issue.delete();
    to_store.delete();
    to_answer.delete();
    memory.delete();
    pad_last_write = 1'b0;
    ignore_until = cycle + 4;    // writes already issued may still land
    wait_cycles(cycles);
    #0.2 rst = 1'b0;
    released = cycle;
    fill_next = 0;
    fill_stored_next = 0;
    fill_low_cycle = -1;
    first_taken = taken_count;
    send(1'b0, TRAFFIC + 20'($urandom_range(1000)));
    while (taken_count == first_taken) @(posedge sram_clk);
    $display("%s: fill_busy low from cycle %0d, %0d cycles after the reset, first read taken in cycle %0d",
             name, fill_low_cycle, fill_low_cycle - released, take_cycle);
    if (fill_low_cycle - released < WORDS)
      fail($sformatf("%s: the port opened %0d cycles after the reset", name, fill_low_cycle - released));
    if (take_cycle != fill_low_cycle)
      fail($sformatf("%s: first read taken %0d cycles after the first cycle with fill_busy low", name,
                     take_cycle - fill_low_cycle));
    wait_idle();
    if (fill_next != WORDS || fill_stored_next != WORDS)
      fail($sformatf("%s: %0d fill commands and %0d zero words stored", name, fill_next, fill_stored_next));
  endtask

  // RUNS
  // Requests held valid back to back with the scrub off. Each run is measured from its
  // first taken request to its last, on the port and on the pins.
  task automatic run(input string name, input int writes, input int reads, input bit writes_first,
                     input int allowed_refusals);
    bit [19:0] base;
    longint    count, port_cycles, pin_cycles;

    quiet();
    base = TRAFFIC + 20'($urandom_range(0, 20'h7F000 - 2 * RUN));
    for (int index = 0; index < writes + reads; index++) begin
      bit write;
      write = writes_first ? (index < writes) : (index >= reads);
      send(write, base + 20'(index % RUN), random_code());
    end
    run_first = -1;
    run_pad_first = -1;
    run_refused = 0;
    in_run = 1'b1;
    wait_idle();
    in_run = 1'b0;

    count       = writes + reads;
    port_cycles = run_last - run_first + 1;
    pin_cycles  = run_pad_last - run_pad_first + 1;
    $display("%s: %0d requests taken in %0d cycles, %0d refused, on the pins in %0d cycles", name,
             count, port_cycles, run_refused, pin_cycles);
    if (port_cycles != count + allowed_refusals || run_refused != allowed_refusals)
      fail($sformatf("%s: %0d requests in %0d cycles with %0d refusals, expected %0d cycles", name,
                     count, port_cycles, run_refused, count + allowed_refusals));
    if (pin_cycles != count + allowed_refusals)
      fail($sformatf("%s: %0d commands over %0d cycles on the pins", name, count, pin_cycles));
  endtask

  // SAME ADDRESS
  // Short patterns of writes and reads to one word, back to back
  task automatic same_address(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      bit [19:0] address;
      address = TRAFFIC + 20'($urandom_range(0, 20'h7FFFF));
      case (round % 4)
        0: begin
          send(1'b1, address, random_code());
          send(1'b0, address);
          send(1'b1, address, random_code());
          send(1'b0, address);
          send(1'b0, address);
        end
        1: begin
          send(1'b0, address);
          send(1'b1, address, random_code());
          send(1'b1, address, random_code());
          send(1'b0, address);
        end
        2: begin
          send(1'b1, address, random_code());
          send(1'b1, address + 20'd1, random_code());
          send(1'b0, address);
          send(1'b0, address + 20'd1);
          send(1'b1, address, random_code());
          send(1'b0, address);
        end
        default: begin
          for (int index = 0; index < 6; index++) send(index % 2 == 0, address, random_code());
        end
      endcase
    end
  endtask

  // Random requests on a window of eight words
  task automatic random_traffic(input int count);
    bit [19:0] base;
    base = TRAFFIC + 20'($urandom_range(0, 20'h7FFF0));
    for (int index = 0; index < count; index++) begin
      if (index % 512 == 0) base = TRAFFIC + 20'($urandom_range(0, 20'h7FFF0));
      send(1'($urandom), base + 20'($urandom_range(0, 7)), random_code());
      if (requests.size() > 64) wait_cycles(32);
    end
    wait_idle();
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    sram.trace_keep = 1'b1;

    wait_cycles(6);
    reset_and_fill("power-up", 6);

    run("write run", RUN, 0, 1'b1, 0);
    run("read run", 0, RUN, 1'b1, 0);
    run("writes then reads", RUN, RUN, 1'b1, 1);
    run("reads then writes", RUN, RUN, 1'b0, 0);

    steps_on = 1'b0;
    same_address(400);
    wait_idle();
    steps_on = 1'b1;
    step_interval = 24;
    same_address(400);
    wait_idle();
    $display("same address: 800 patterns, scrub off then a step every 24 cycles");

    valid_percent = 70;
    random_traffic(20000);
    follow_ready = 1'b1;
    random_traffic(20000);
    follow_ready = 1'b0;
    valid_percent = 100;
    random_traffic(20000);
    $display("random: 60,000 requests on windows of eight words, a step every 24 cycles");

    reset_and_fill("reset in traffic", 5);
    random_traffic(2000);

    wait_idle();
    if (sram.turnaround_count != 0) fail($sformatf("the SRAM model counted %0d reads right after a write", sram.turnaround_count));
    if (sram.protocol_count != 0) fail($sformatf("the SRAM model counted %0d protocol errors", sram.protocol_count));
    if (to_issue.size() != 0 || to_answer.size() != 0 || to_store.size() != 0) fail("requests left over");

    $display("ready within the cycle: %0d cycles checked, inputs changed mid-cycle in write %0d, valid %0d, write after a taken write %0d",
             mid_checks, write_flips, valid_flips, flips_after_write);
    $display("pins: %0d commands after a write checked for the gap, %0d scrub commands", pad_gap_checks, scrub_commands);
    foreach (latency_count[latency])
      $display("latency %0d cycles from taken: %0d reads", latency, latency_count[latency]);
    $display("tb_port: %0d requests taken, %0d refused, %0d responses, %0d errors", taken_count,
             refused_count, responses, errors);
    if (errors != 0) $fatal(1, "tb_port FAILED");
    $display("tb_port PASSED");
    $finish;
  end

endmodule
