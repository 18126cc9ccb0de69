// Self-checking testbench of sram_ctrl with the SRAM model and a reference memory.
module sram_ctrl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import secded_pkg::*;

  parameter int FILL_WORDS    = 1 << 20;
  parameter int STEP_INTERVAL = 240;       // scrub steps of the register bus, 1.6 us

  localparam int  TAG_W    = 4;
  localparam int  LATENCY  = 8;            // command cycle to response cycle
  localparam int  SKID     = 1;            // accepting cycle to command cycle, skid empty
  localparam int  WORDS    = 1 << 20;
  localparam real PERIOD   = 6.666;
  localparam real LAG      = 3.75;         // sram_clk_out, 202.5 degrees

  // CLOCKS AND RESET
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

  // SCRUB STEPS
  logic scrub_step = 1'b0;
  int   step_count = 0;

  always @(posedge sram_clk) begin
    step_count <= (step_count == STEP_INTERVAL - 1) ? 0 : step_count + 1;
    scrub_step <= (step_count == STEP_INTERVAL - 1);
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
  logic             count_clear = 1'b0;
  logic [15:0]      single_count, double_count;
  logic [19:0]      double_addr;
  logic             scrub_wrap;
  logic             mismatch;
  logic [19:0]      pad_addr;
  logic             pad_clk, pad_we_n, pad_adv_ld_n, pad_ce_n, pad_oe_n;
  logic [71:0]      pad_dq_o, pad_dq_t, pad_dq_i;
  wire  [71:0]      sram_dq;

  sram_ctrl #(.TAG_W(TAG_W), .FILL_WORDS(FILL_WORDS)) dut (
    .sram_clk, .sram_clk_out, .rst, .scrub_step,
    .req_valid, .req_ready, .req_write, .req_addr, .req_code, .req_tag,
    .rsp_valid, .rsp_code, .rsp_single, .rsp_double, .rsp_tag,
    .fill_busy, .err_single, .err_double, .err_scrub, .err_addr,
    .count_clear, .single_count, .double_count, .double_addr, .scrub_wrap, .mismatch,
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

  // CHECK BOOKKEEPING
  int          errors;
  longint      edge_count;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t edge %0d: %s", $realtime, edge_count, text);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  function automatic logic [71:0] random_code();
    return secded_encode({$urandom, $urandom});
  endfunction

  // REFERENCE MEMORY
  // What the SRAM must hold, updated from the model's accesses after each one is
  // classified as traffic, fill or scrub.
  logic [71:0] reference [bit [19:0]];
  bit          unknown [bit [19:0]];
  longint      traffic_write_seen [bit [19:0]];   // access number of the last traffic write
  longint      scrub_read_seen [bit [19:0]];      // access number of the last scrub read
  longint      access_number;

  function automatic bit known(input bit [19:0] address);
    return reference.exists(address) && !unknown.exists(address);
  endfunction

  // DRIVER
  typedef struct packed {
    bit               write;
    bit [19:0]        address;
    logic [71:0]      code;
    bit [TAG_W-1:0]   tag;
    longint           not_before;   // edge at which it may be accepted first
  } request_t;

  request_t requests[$];
  request_t current;
  bit       presenting;
  int       valid_percent = 100;

  // TRAFFIC IN FLIGHT
  typedef struct packed {
    bit               write;
    bit [19:0]        address;
    logic [71:0]      code;
    bit [TAG_W-1:0]   tag;
    longint           accepted;
  } traffic_t;

  traffic_t in_flight[$];      // accepted, not yet seen at the SRAM
  traffic_t reads_waiting[$];  // accepted reads, waiting for the response
  logic [71:0] read_data[$];   // what the SRAM returned for them
  bit          read_unknown[$];
  longint      read_issued[$];  // and the edge of their command

  // COMMANDS BY EDGE
  // Every command seen at the SRAM, kept for a while, so that each cycle in which
  // traffic waited at the head of the skid can be explained.
  localparam int RING = 256;
  localparam byte COMMAND_WRITE = 1, COMMAND_TRAFFIC = 2;

  longint ring_edge [RING];
  byte    ring_kind [RING];

  function automatic bit command_at(input longint edge_number, output byte kind);
    kind = ring_kind[int'(edge_number % RING)];
    return edge_number > 0 && ring_edge[int'(edge_number % RING)] == edge_number;
  endfunction

  // SCRUB ERRORS EXPECTED
  typedef struct packed {
    bit [19:0] address;
    longint    accepted;
    bit        single_error;
    bit        double_error;
  } scrub_t;

  scrub_t scrub_pending[$];

  typedef struct packed {
    longint    at_edge;
    bit        single_error;
    bit        double_error;
    bit        scrub;
    bit [19:0] address;
  } pulse_t;

  pulse_t pulses_expected[$];

  // STATISTICS
  longint accepted_count, offered_count, refused_run, refused_run_max, refused_total;
  longint last_traffic_issue, head_wait_max, late_force_waits, answered_reads, shortest_reads;
  longint latency_min = 1000, latency_max;
  longint fill_writes, fill_next, leftover_writes, scrub_reads, scrub_writes;
  longint single_pulses, double_pulses;
  longint last_scrub_accept;
  bit [19:0] last_scrub_address;
  bit     filling, leftovers_allowed, track_refusals;
  longint fill_start_edge, fill_done_edge;

  // TRAFFIC AT THE HEAD
  // A request reaches the head of the skid at the edge that takes it or at the edge
  // that issues the one before it, and issues one edge later unless the cycle is spent
  // on the scrub or the fill, on the gap after a write, or on the force flag that
  // outlives a scrub grant by one cycle.
  task automatic check_issue(input traffic_t entry, input longint issued);
    longint head;
    byte    kind, prior;
    bit     here, previous;

    if (issued <= entry.accepted) begin
      fail($sformatf("request to %05h issued at edge %0d, taken at %0d", entry.address, issued, entry.accepted));
      return;
    end
    head = (last_traffic_issue > entry.accepted) ? last_traffic_issue : entry.accepted;
    if (issued - head - 1 > head_wait_max) head_wait_max = issued - head - 1;
    for (longint edge_number = head + 1; edge_number < issued; edge_number++) begin
      here     = command_at(edge_number, kind);
      previous = command_at(edge_number - 1, prior);
      if (here && (kind & COMMAND_TRAFFIC) == 0) continue;
      if (previous && (prior & COMMAND_WRITE) != 0) continue;
      if (previous && (prior & COMMAND_TRAFFIC) == 0) begin
        late_force_waits++;
        continue;
      end
      fail($sformatf("request to %05h waited at the head without cause at edge %0d", entry.address, edge_number));
    end
    last_traffic_issue = issued;
  endtask

  // MODEL ACCESSES
  // The SRAM records a read one edge and a write two edges after its address edge, and
  // each is seen here at the next edge of sram_clk.
  task automatic take_access(input bit write, input bit undriven, input bit [19:0] address,
                             input logic [71:0] data);
    bit     traffic;
    longint issued;

    access_number++;
    if (debug) $display("%0d sram %s %05h %018h%s", edge_count, write ? "W" : "R", address, data, undriven ? " undriven" : "");
    traffic = in_flight.size() > 0 && in_flight[0].write == write && in_flight[0].address == address
              && (!write || in_flight[0].code === data);
    issued = write ? edge_count - 4 : edge_count - 3;
    ring_edge[int'(issued % RING)] = issued;
    ring_kind[int'(issued % RING)] = (write ? COMMAND_WRITE : 0) | (traffic ? COMMAND_TRAFFIC : 0);
    if (traffic) check_issue(in_flight[0], issued);

    if (write) begin
      if (traffic) begin
        void'(in_flight.pop_front());
        traffic_write_seen[address] = access_number;
      end else if (filling && !undriven && data === '0 && address == 20'(fill_next)) begin
        fill_writes++;
        fill_next++;
        leftovers_allowed = 1'b0;
        if (fill_next == FILL_WORDS) filling = 1'b0;
      end else if (leftovers_allowed) begin
        leftover_writes++;
      end else begin
        // A scrub write-back must carry the corrected word of a single error, and no
        // traffic write to the word may fall between its read and the write-back.
        secded_result_t expected;
        scrub_writes++;
        if (!known(address)) fail($sformatf("scrub write-back to %05h whose content is unknown", address));
        else begin
          expected = secded_correct(reference[address]);
          if (!expected.single_error || expected.code !== data)
            fail($sformatf("write at %05h is neither traffic, fill nor a correct scrub write-back", address));
        end
        if (!scrub_read_seen.exists(address)
            || (traffic_write_seen.exists(address) && traffic_write_seen[address] > scrub_read_seen[address]))
          fail($sformatf("scrub write-back to %05h after a traffic write to it", address));
      end
      reference[address] = data;
      if (undriven) unknown[address] = 1'b1;
      else if (unknown.exists(address)) unknown.delete(address);
    end else begin
      if (known(address) && reference[address] !== data)
        fail($sformatf("SRAM read %05h returned %018h, reference %018h", address, data, reference[address]));
      if (traffic) begin
        void'(in_flight.pop_front());
        read_data.push_back(data);
        read_unknown.push_back(!known(address));
        read_issued.push_back(issued);
      end else begin
        secded_result_t checked;
        scrub_t         pending;
        checked = secded_correct(data);
        scrub_reads++;
        scrub_read_seen[address] = access_number;
        last_scrub_accept  = edge_count - 3;
        last_scrub_address = address;
        pending.address      = address;
        pending.accepted     = edge_count - 3;
        pending.single_error = checked.single_error && known(address);
        pending.double_error = checked.double_error || !known(address);
        scrub_pending.push_back(pending);
      end
    end
  endtask

  // ACCEPTED REQUESTS
  bit  debug;
  real last_accept_time;

  task automatic take_request(input request_t request);
    traffic_t entry;
    if (debug) $display("%0d accept %s %05h %018h", edge_count, request.write ? "W" : "R", request.address, request.code);
    entry.write    = request.write;
    entry.address  = request.address;
    entry.code     = request.code;
    entry.tag      = request.tag;
    entry.accepted = edge_count;
    in_flight.push_back(entry);
    last_accept_time = $realtime;
    if (!request.write) reads_waiting.push_back(entry);
    accepted_count++;
  endtask

  // RESPONSES
  task automatic check_response();
    traffic_t       entry;
    logic [71:0]    data;
    bit             data_unknown;
    longint         issued, latency;
    secded_result_t expected;
    pulse_t         pulse;

    if (reads_waiting.size() == 0) begin
      fail("response without an outstanding read");
      return;
    end
    entry = reads_waiting.pop_front();
    if (read_data.size() == 0) begin
      fail($sformatf("response for %05h before the SRAM was read", entry.address));
      return;
    end
    data = read_data.pop_front();
    data_unknown = read_unknown.pop_front();
    issued = read_issued.pop_front();

    latency = edge_count - entry.accepted;
    if (edge_count - issued != LATENCY)
      fail($sformatf("response %0d cycles after the command", edge_count - issued));
    if (latency < SKID + LATENCY) fail($sformatf("response latency %0d", latency));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    answered_reads++;
    if (latency == SKID + LATENCY) shortest_reads++;
    if (rsp_tag !== entry.tag) fail("response tag");
    if (data_unknown) fail($sformatf("traffic read of %05h whose content is unknown", entry.address));

    expected = secded_correct(data);
    if (rsp_code !== expected.code || rsp_single !== expected.single_error
        || rsp_double !== expected.double_error)
      fail($sformatf("response for %05h: code %018h s%0b d%0b, expected %018h s%0b d%0b",
                     entry.address, rsp_code, rsp_single, rsp_double,
                     expected.code, expected.single_error, expected.double_error));
    if (expected.single_error || expected.double_error) begin
      pulse.at_edge      = edge_count + 1;
      pulse.single_error = expected.single_error;
      pulse.double_error = expected.double_error;
      pulse.scrub        = 1'b0;
      pulse.address      = entry.address;
      pulses_expected.push_back(pulse);
    end
  endtask

  // ERROR PULSES
  task automatic check_pulses();
    while (scrub_pending.size() > 0 && edge_count >= scrub_pending[0].accepted + 9) begin
      scrub_t entry;
      pulse_t pulse;
      entry = scrub_pending.pop_front();
      if (entry.single_error || entry.double_error) begin
        pulse.at_edge      = entry.accepted + 9;
        pulse.single_error = entry.single_error;
        pulse.double_error = entry.double_error;
        pulse.scrub        = 1'b1;
        pulse.address      = entry.address;
        pulses_expected.push_back(pulse);
      end
    end

    if (err_single || err_double) begin
      single_pulses += err_single;
      double_pulses += err_double;
      if (pulses_expected.size() == 0 || pulses_expected[0].at_edge != edge_count)
        fail($sformatf("unexpected error report s%0b d%0b scrub %0b at %05h",
                       err_single, err_double, err_scrub, err_addr));
      else begin
        pulse_t expected;
        expected = pulses_expected.pop_front();
        if (err_single !== expected.single_error || err_double !== expected.double_error
            || err_scrub !== expected.scrub || err_addr !== expected.address)
          fail($sformatf("error report s%0b d%0b scrub %0b at %05h, expected s%0b d%0b scrub %0b at %05h",
                         err_single, err_double, err_scrub, err_addr,
                         expected.single_error, expected.double_error, expected.scrub, expected.address));
      end
    end
    if (pulses_expected.size() > 0 && pulses_expected[0].at_edge < edge_count)
      fail($sformatf("missing error report for %05h", pulses_expected[0].address));
    while (pulses_expected.size() > 0 && pulses_expected[0].at_edge < edge_count)
      void'(pulses_expected.pop_front());
  endtask

  // EVERY EDGE
  always @(posedge sram_clk) begin
    longint unsigned time_ps;
    bit              found, write, undriven;
    bit [19:0]       address;
    logic [71:0]     data;

    edge_count++;

    // Requests
    if (req_valid && req_ready) begin
      take_request(current);
      presenting = 1'b0;
    end
    if (req_valid && !rst) begin
      offered_count++;
      if (!req_ready && !fill_busy && track_refusals) begin
        refused_total++;
        refused_run++;
        if (refused_run > refused_run_max) refused_run_max = refused_run;
      end else refused_run = 0;
    end
    if (!presenting && requests.size() > 0 && requests[0].not_before <= edge_count + 1
        && ($urandom_range(99) < valid_percent || requests[0].not_before == edge_count + 1)) begin
      current = requests.pop_front();
      presenting = 1'b1;
    end
    req_valid <= presenting;
    req_write <= current.write;
    req_addr  <= current.address;
    req_code  <= current.code;
    req_tag   <= current.tag;

    // Responses and reports
    if (rsp_valid) check_response();
    check_pulses();
    if (mismatch) fail("voter mismatch without an injected upset");

    // Model accesses of the last SRAM edge
    sram.next_access(found, time_ps, write, undriven, address, data);
    while (found) begin
      take_access(write, undriven, address, data);
      sram.next_access(found, time_ps, write, undriven, address, data);
    end

    // Reset state of the ports and pins, once the first edge has applied the reset
    if (rst && edge_count > 1) begin
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0) fail("port open during reset");
      if (pad_ce_n !== 1'b1 || pad_we_n !== 1'b1 || pad_oe_n !== 1'b1 || pad_dq_t !== '1)
        fail("bus not released during reset");
    end else if (!rst && (^({req_ready, rsp_valid, fill_busy, err_single, err_double, mismatch,
                             pad_ce_n, pad_we_n, pad_adv_ld_n, pad_oe_n, pad_dq_t}) === 1'bx))
      fail("unknown control output");

    if (fill_busy && !rst && fill_done_edge == 0 && fill_start_edge == 0) fill_start_edge = edge_count;
    if (!fill_busy && !rst && fill_done_edge == 0 && fill_start_edge != 0) fill_done_edge = edge_count;
  end

  // TASKS
  task automatic wait_edges(input int count);
    repeat (count) @(posedge sram_clk);
  endtask

  task automatic send(input bit write, input bit [19:0] address, input logic [71:0] code,
                      input longint not_before = 0);
    request_t request;
    request.write      = write;
    request.address    = address;
    request.code       = code;
    request.tag        = TAG_W'($urandom);
    request.not_before = not_before;
    requests.push_back(request);
  endtask

  task automatic wait_idle();
    while (requests.size() > 0 || presenting || reads_waiting.size() > 0 || in_flight.size() > 0)
      @(posedge sram_clk);
    wait_edges(12);
  endtask

  task automatic inject(input bit [19:0] address, input int bit_index);
    logic [71:0] value;
    sram.flip(address, bit_index);
    value = reference[address];
    value[bit_index] = !value[bit_index];
    reference[address] = value;
  endtask

  // Asynchronous assertion at the given offset after an edge, release after an edge
  task automatic reset_dut(input int cycles, input real offset);
    #(offset);
    rst = 1'b1;
    requests.delete();
    presenting = 1'b0;
    in_flight.delete();
    reads_waiting.delete();
    read_data.delete();
    read_unknown.delete();
    read_issued.delete();
    last_traffic_issue = 0;
    scrub_pending.delete();
    pulses_expected.delete();
    leftovers_allowed = 1'b1;
    single_pulses = 0;
    double_pulses = 0;
    wait_edges(cycles);
    #0.2 rst = 1'b0;
    filling = 1'b1;
    fill_next = 0;
    fill_start_edge = 0;
    fill_done_edge = 0;
  endtask

  task automatic wait_fill();
    while (fill_done_edge == 0 || filling) @(posedge sram_clk);
  endtask

  task automatic check_counts(input string name);
    if (single_count != 16'(single_pulses)) fail($sformatf("%s: single count %0d, reports %0d", name, single_count, single_pulses));
    if (double_count != 16'(double_pulses)) fail($sformatf("%s: double count %0d, reports %0d", name, double_count, double_pulses));
    if (sram.turnaround_count != 0) fail($sformatf("%s: %0d reads right after writes", name, sram.turnaround_count));
    if (sram.protocol_count != 0) fail($sformatf("%s: %0d protocol errors at the SRAM", name, sram.protocol_count));
  endtask

  // First request of the test, presented from the first cycle after the reset ends
  task automatic first_access_after_reset(input string name);
    longint presented;
    bit [19:0] address;
    address = 20'($urandom_range(FILL_WORDS - 1));
    send(1'b0, address, '0);
    presented = edge_count;
    while (accepted_count == 0 || in_flight.size() == 0 && reads_waiting.size() == 0) @(posedge sram_clk);
    if (fill_done_edge == 0 || reads_waiting[0].accepted < fill_done_edge)
      fail($sformatf("%s: access taken before the fill was done", name));
    else if (reads_waiting[0].accepted != fill_done_edge)
      fail($sformatf("%s: first read taken %0d cycles after the fill", name,
                     reads_waiting[0].accepted - fill_done_edge));
    $display("%s: request from edge %0d taken at edge %0d, fill done at edge %0d", name, presented,
             reads_waiting[0].accepted, fill_done_edge);
    wait_idle();
  endtask

  // TESTS
  task automatic test_fill();
    longint cycles;
    int     bad;

    reset_dut(8, 0.1);
    accepted_count = 0;
    first_access_after_reset("fill");
    cycles = fill_done_edge - fill_start_edge;
    $display("fill: %0d words in %0d cycles, %.3f ms at 150 MHz", fill_writes, cycles,
             real'(cycles) * 6.6667e-6);
    if (cycles != FILL_WORDS) fail($sformatf("fill took %0d cycles", cycles));
    bad = 0;
    for (int address = 0; address < FILL_WORDS; address++)
      if (sram.peek(20'(address)) !== '0 || sram.is_poisoned(20'(address))) bad++;
    if (bad != 0) fail($sformatf("fill: %0d words not zero", bad));
  endtask

  task automatic test_random(input int count);
    bit [19:0] base;
    base = 20'($urandom_range(FILL_WORDS - 64));
    valid_percent = 85;
    for (int index = 0; index < count; index++) begin
      bit [19:0] address;
      bit        write;
      if (index % 4096 == 0) base = 20'($urandom_range(FILL_WORDS - 64));
      address = $urandom_range(1) ? base + 20'($urandom_range(63)) : 20'($urandom_range(FILL_WORDS - 1));
      write   = $urandom_range(1);
      send(write, address, random_code());
      if (requests.size() > 64) wait_edges(32);
    end
    wait_idle();
    valid_percent = 100;
    check_counts("random");
    $display("random: %0d requests, %0d scrub reads, %0d scrub write-backs", count, scrub_reads, scrub_writes);
    $display("random: read latency %0d to %0d cycles, %0d of %0d reads at %0d, longest wait at the head %0d, %0d cycles held by a late force",
             latency_min, latency_max, shortest_reads, answered_reads, SKID + LATENCY, head_wait_max, late_force_waits);
  endtask

  task automatic test_traffic_errors();
    bit [19:0] address [12];
    bit [19:0] base;
    int        singles, doubles;
    singles = single_pulses;
    doubles = double_pulses;
    // Twelve different words, the last four with two different bits flipped
    base = 20'($urandom_range(FILL_WORDS - 12 * 97));
    for (int index = 0; index < 12; index++) begin
      address[index] = base + 20'(index * 97);
      send(1'b1, address[index], random_code());
    end
    wait_idle();
    for (int index = 0; index < 12; index++) begin
      int first;
      first = $urandom_range(71);
      inject(address[index], first);
      if (index >= 8) inject(address[index], (first + 1 + $urandom_range(70)) % 72);
    end
    for (int index = 0; index < 12; index++) send(1'b0, address[index], '0);
    wait_idle();
    if (single_pulses - singles != 8 || double_pulses - doubles != 4)
      fail($sformatf("traffic errors: %0d single and %0d double reports", single_pulses - singles,
                     double_pulses - doubles));
    if (double_addr != address[11]) fail("double error log");
    check_counts("traffic errors");
    $display("traffic errors: 8 single and 4 double errors read, counts %0d and %0d, last double at %05h",
             single_count, double_count, double_addr);
  endtask

  // Place an error just ahead of the walker and wait until it has been scrubbed
  task automatic scrub_one(input int flips, output bit [19:0] target);
    longint reads;
    wait_idle();
    reads = scrub_reads;
    while (scrub_reads == reads) @(posedge sram_clk);
    target = last_scrub_address + 20'd2;
    inject(target, $urandom_range(63));
    if (flips == 2) inject(target, 70);
    while (!(scrub_reads > reads && last_scrub_address == target + 20'd1)) @(posedge sram_clk);
    wait_edges(12);
  endtask

  task automatic test_scrub_errors();
    bit [19:0]      target;
    longint         writes, singles, doubles;
    secded_result_t repaired;

    writes  = scrub_writes;
    singles = single_pulses;
    scrub_one(1, target);
    if (scrub_writes != writes + 1 || single_pulses != singles + 1)
      fail($sformatf("scrub single at %05h: %0d write-backs, %0d reports", target,
                     scrub_writes - writes, single_pulses - singles));
    repaired = secded_correct(sram.peek(target));
    if (sram.peek(target) !== reference[target] || repaired.single_error)
      fail("scrub single: word not repaired");

    writes  = scrub_writes;
    doubles = double_pulses;
    scrub_one(2, target);
    if (scrub_writes != writes || double_pulses != doubles + 1 || double_addr != target)
      fail($sformatf("scrub double at %05h: %0d write-backs, %0d reports, log %05h", target,
                     scrub_writes - writes, double_pulses - doubles, double_addr));
    send(1'b1, target, random_code());
    wait_idle();
    check_counts("scrub errors");
    $display("scrub errors: single repaired, double at %05h reported and logged", target);
  endtask

  // A traffic write to the walker's word taken d cycles after the scrub read
  task automatic test_scrub_race();
    for (int offset = -2; offset <= 12; offset++) begin
      longint    read_edge, reads, writes, singles;
      bit [19:0] target;
      logic [71:0] code;
      int        rereads;

      wait_idle();
      reads = scrub_reads;
      while (scrub_reads == reads) @(posedge sram_clk);
      read_edge = last_scrub_accept + STEP_INTERVAL;
      target    = last_scrub_address + 20'd1;
      inject(target, $urandom_range(71));
      code = random_code();
      reads   = scrub_reads;
      writes  = scrub_writes;
      singles = single_pulses;
      send(1'b1, target, code, read_edge + offset);
      while (edge_count < read_edge + 40) @(posedge sram_clk);
      wait_idle();

      // The write issues one cycle after it is taken, so the bounds of the command order
      // move down by one.
      rereads = int'(scrub_reads - reads) - 1;
      if (traffic_write_seen.exists(target) == 0 || reference[target] !== code)
        fail($sformatf("race %0d: word %05h does not hold the traffic write", offset, target));
      if (offset <= -SKID) begin
        if (rereads != 0 || scrub_writes != writes || single_pulses != singles)
          fail($sformatf("race %0d: expected a clean read, got %0d re-reads, %0d write-backs, %0d reports",
                         offset, rereads, scrub_writes - writes, single_pulses - singles));
      end else if (offset <= 9 - SKID) begin
        if (rereads != 0 || scrub_writes != writes || single_pulses != singles + 1)
          fail($sformatf("race %0d: expected a report and no write-back, got %0d re-reads, %0d write-backs, %0d reports",
                         offset, rereads, scrub_writes - writes, single_pulses - singles));
      end else begin
        if (rereads != 0 || scrub_writes != writes + 1 || single_pulses != singles + 1)
          fail($sformatf("race %0d: expected a report and a write-back, got %0d re-reads, %0d write-backs, %0d reports",
                         offset, rereads, scrub_writes - writes, single_pulses - singles));
      end
      $display("race %0d: %0d re-reads, %0d write-backs, %0d reports", offset, rereads,
               scrub_writes - writes, single_pulses - singles);
    end
    check_counts("scrub race");
  endtask

  // Frame writer and chunk reader patterns on a full 4 MB slot, four links
  task automatic test_frame(input bit [19:0] slot_base);
    longint cycles, offered, reads_before;
    int     links, periods, burst;

    links   = 4;
    periods = 131072;
    burst   = 8;
    valid_percent = 100;
    track_refusals = 1'b1;
    refused_run_max = 0;
    refused_total = 0;

    // Writer: round-robin bursts, each word at its chunk's place
    offered = offered_count;
    reads_before = scrub_reads;
    for (int period = 0; period < periods; period += burst)
      for (int rank = 0; rank < links; rank++)
        for (int index = period; index < period + burst; index++) begin
          bit [19:0] address;
          address = slot_base + 20'(512 * (links * (index / 512) + rank) + index % 512);
          send(1'b1, address, secded_encode({12'(rank), 20'(index), $urandom}));
          if (requests.size() > 256) wait_edges(128);
        end
    while (requests.size() > 0 || presenting) @(posedge sram_clk);
    cycles = offered_count - offered;
    $display("writer: %0d words in %0d offered cycles, efficiency %.2f %%, %0d scrub reads, longest refusal %0d, %0d refused",
             links * periods, cycles, 100.0 * links * periods / cycles, scrub_reads - reads_before,
             refused_run_max, refused_total);
    if (refused_run_max > 2) fail("writer: traffic refused for more than two cycles in a row");
    if (scrub_reads - reads_before < cycles / STEP_INTERVAL - 1) fail("writer: scrub fell behind");
    if (refused_total > 2 * (scrub_reads - reads_before) + 2) fail("writer: more than two refusals a scrub read");
    wait_idle();

    // Reader: one chunk of 512 words at a time
    refused_run_max = 0;
    refused_total = 0;
    offered = offered_count;
    reads_before = scrub_reads;
    for (int chunk = 0; chunk < links * periods / 512; chunk++)
      for (int index = 0; index < 512; index++) begin
        send(1'b0, slot_base + 20'(512 * chunk + index), '0);
        if (requests.size() > 256) wait_edges(128);
      end
    while (requests.size() > 0 || presenting) @(posedge sram_clk);
    cycles = offered_count - offered;
    $display("reader: %0d words in %0d offered cycles, efficiency %.2f %%, %0d scrub reads, longest refusal %0d, %0d refused",
             links * periods, cycles, 100.0 * links * periods / cycles, scrub_reads - reads_before,
             refused_run_max, refused_total);
    if (refused_run_max > 2) fail("reader: traffic refused for more than two cycles in a row");
    if (scrub_reads - reads_before < cycles / STEP_INTERVAL - 1) fail("reader: scrub fell behind");
    if (refused_total > 2 * (scrub_reads - reads_before) + 2) fail("reader: more than two refusals a scrub read");
    wait_idle();
    track_refusals = 1'b0;
    check_counts("frame");
  endtask

  task automatic test_reset_traffic();
    bit [19:0] base;
    int        bad;
    base = 20'($urandom_range(FILL_WORDS - 256));
    valid_percent = 90;
    for (int index = 0; index < 3000; index++)
      send($urandom_range(1), base + 20'($urandom_range(255)), random_code());
    wait_edges($urandom_range(500, 1500));
    reset_dut($urandom_range(4, 20), $urandom_range(100, 6000) / 1000.0);
    valid_percent = 100;
    accepted_count = 0;
    first_access_after_reset("reset in traffic");
    bad = 0;
    for (int index = 0; index < 256; index++) begin
      if (sram.peek(base + 20'(index)) !== '0 || sram.is_poisoned(base + 20'(index))) bad++;
      send(1'b0, base + 20'(index), '0);
    end
    wait_idle();
    if (bad != 0) fail($sformatf("reset in traffic: %0d words not refilled", bad));
    check_counts("reset in traffic");
  endtask

  // Reset after the SRAM took the write address and before it takes the data, so it
  // completes the write with a released bus. The offset is counted from the edge that
  // took the request, and the write issues one edge later.
  task automatic test_reset_after_write(input real offset);
    bit [19:0] target;
    longint    doubles;
    target = 20'($urandom_range(4, 40));
    wait_idle();
    send(1'b1, target, random_code());
    @(negedge sram_clk);
    while (in_flight.size() == 0) @(negedge sram_clk);
    #(last_accept_time + offset - $realtime);
    reset_dut(6, 0.0);
    if (!sram.is_poisoned(target))
      fail($sformatf("reset after write: word %05h was written with driven data", target));
    accepted_count = 0;
    doubles = double_pulses;
    first_access_after_reset("reset after write");
    if (sram.peek(target) !== '0 || sram.is_poisoned(target))
      fail($sformatf("reset after write: word %05h not repaired by the fill", target));
    send(1'b0, target, '0);
    while (scrub_reads == 0 || last_scrub_address <= target) @(posedge sram_clk);
    wait_idle();
    if (double_pulses != doubles) fail("reset after write: double error after the fill");
    check_counts("reset after write");
    $display("reset after write: word %05h undriven with the reset %.1f ns after the request, refilled, scrubbed clean",
             target, offset);
  endtask

  // One whole scrub pass with the port idle: every word read once, then the wrap
  task automatic test_scrub_pass();
    longint start, reads;
    int     missed, repeated;
    bit     visited [bit [19:0]];

    wait_idle();
    while (!scrub_wrap) @(posedge sram_clk);
    @(posedge sram_clk);
    start  = edge_count;
    reads  = scrub_reads;
    visited.delete();
    repeated = 0;
    while (!scrub_wrap) begin
      @(posedge sram_clk);
      if (scrub_reads != reads) begin
        if (visited.exists(last_scrub_address)) repeated++;
        visited[last_scrub_address] = 1'b1;
        reads = scrub_reads;
      end
    end
    missed = WORDS - visited.size();
    $display("scrub pass: %0d words in %0d cycles at %0d cycles a word, %0d missed, %0d read twice",
             visited.size(), edge_count - start, STEP_INTERVAL, missed, repeated);
    if (missed != 0 || repeated != 0) fail("scrub pass incomplete");
    if (edge_count - start > longint'(WORDS) * STEP_INTERVAL + 64) fail("scrub pass too slow");
  endtask

  // SEQUENCE
  string selected;

  function automatic bit wanted(input string name);
    return selected == "" || selected == name;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", selected)) selected = "";
    debug = $test$plusargs("debug");
    sram.trace_keep = 1'b1;

    // Words above a shortened fill are preloaded so that the scrub finds valid data
    for (int address = FILL_WORDS; address < WORDS; address++) begin
      sram.poke(20'(address), '0);
      reference[20'(address)] = '0;
    end

    wait_edges(4);
    test_fill();
    if (wanted("random"))       test_random(100000);
    if (wanted("errors"))       test_traffic_errors();
    if (wanted("scrub"))        test_scrub_errors();
    if (wanted("race"))         test_scrub_race();
    if (wanted("frame"))        test_frame(20'h80000);
    if (selected == "pass")     test_scrub_pass();
    if (wanted("reset"))        test_reset_traffic();
    if (wanted("reset_write")) begin
      test_reset_after_write((SKID + 1.7) * PERIOD);
      test_reset_after_write((SKID + 2.0) * PERIOD + 1.0);
      test_reset_after_write((SKID + 3.0) * PERIOD + 1.0);
    end

    check_counts("end");
    if (sram.undriven_count != 0 && !wanted("reset_write"))
      fail($sformatf("%0d writes with an undriven bus", sram.undriven_count));
    $display("sram_ctrl_tb: %0d edges, %0d errors", edge_count, errors);
    if (errors != 0) $fatal(1, "sram_ctrl_tb FAILED");
    $display("sram_ctrl_tb PASSED");
    $finish;
  end

endmodule
