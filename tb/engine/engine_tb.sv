// Self-checking testbench of one engine against the generated chunk vectors.

module engine_tb;

  import secded_pkg::*;

  localparam int MAX_CASES   = 64;
  localparam int CORE_HALF   = 5556;   // 90 MHz
  localparam int SRAM_HALF   = 3333;   // 150 MHz
  localparam int CODED_SLACK = 68;     // cycles above 4m from start to done of a coded chunk

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic core_rst = 1'b1;
  logic sram_rst = 1'b1;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(SRAM_HALF) sram_clk = !sram_clk;

  // DEVICE UNDER TEST
  logic        cb_we = 1'b0;
  logic [9:0]  cb_addr = '0;
  logic [71:0] cb_code = '0;
  logic        cb_scrub_step = 1'b0;
  logic        cb_err_single, cb_err_double, cb_scrub_wrap, cb_mismatch;
  logic [9:0]  cb_err_addr;
  logic        start_valid = 1'b0;
  logic        start_ready;
  logic        start_buf = 1'b0;
  logic [1:0]  start_slot = '0;
  logic [31:0] start_hdr = '0;
  logic        buf_free, buf_free_id;
  logic        done_valid;
  logic [1:0]  done_slot;
  logic [31:0] done_hdr, done_crc;
  logic        rb_we;
  logic [1:0]  rb_slot;
  logic [8:0]  rb_addr;
  logic [71:0] rb_code;
  logic        rd_err_single, rd_err_double;
  logic [9:0]  rd_err_addr;
  logic        mismatch;

  engine dut (.*);

  // VECTORS
  string       case_name   [MAX_CASES];
  int          case_periods[MAX_CASES];
  int          case_words  [MAX_CASES];
  logic [31:0] case_template[MAX_CASES];
  logic [31:0] case_header [MAX_CASES];
  logic [31:0] case_crc    [MAX_CASES];
  logic [63:0] chunk_data  [MAX_CASES][512];
  logic [71:0] chunk_flip  [MAX_CASES][512];
  logic [63:0] slot_data   [MAX_CASES][512];
  int          case_count;

  task automatic load_vectors(input string path);
    int    file;
    string keyword;
    int    items;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    case_count = 0;
    forever begin
      items = $fscanf(file, "%s", keyword);
      if (items != 1) $fatal(1, "%s: file ends without its end line", path);
      if (keyword == "end") break;
      if (keyword != "case") $fatal(1, "%s: unexpected '%s'", path, keyword);
      if (case_count == MAX_CASES) $fatal(1, "%s: more than %0d cases", path, MAX_CASES);
      items = $fscanf(file, "%s %d %h %h %h %d", case_name[case_count], case_periods[case_count],
                      case_template[case_count], case_header[case_count], case_crc[case_count],
                      case_words[case_count]);
      if (items != 6) $fatal(1, "%s: bad case line", path);
      for (int word = 0; word < case_periods[case_count]; word++)
        if ($fscanf(file, "%h %h", chunk_data[case_count][word], chunk_flip[case_count][word]) != 2)
          $fatal(1, "%s: bad chunk word in %s", path, case_name[case_count]);
      for (int word = 0; word < case_words[case_count]; word++)
        if ($fscanf(file, "%h", slot_data[case_count][word]) != 1)
          $fatal(1, "%s: bad slot word in %s", path, case_name[case_count]);
      case_count++;
    end
    $fclose(file);
    if (case_count == 0) $fatal(1, "%s: no cases", path);
    $display("loaded %0d cases from %s", case_count, path);
  endtask

  // SCOREBOARD
  int          errors = 0;
  longint      core_cycle = 0;
  int          queue_case[$];           // started, not yet done
  int          queue_buffer[$];
  int          queue_slot[$];
  longint      queue_start[$];
  logic [71:0] slot_model [4][512];
  int          slot_writes [512];
  int          completed = 0;
  bit          buffer_free [2] = '{1'b1, 1'b1};
  longint      last_done = 0;
  int          last_periods = 0;
  bit          check_rate = 1'b0;
  int          worst_coded_interval = 0;
  int          worst_raw_interval = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  always @(posedge core_clk) core_cycle++;

  task automatic check_done();
    int          index;
    int          buffer;
    int          slot;
    int          cycles;
    logic [71:0] code;
    secded_result_t result;
    if (queue_case.size() == 0) begin
      fail("done without a started chunk");
      return;
    end
    index  = queue_case.pop_front();
    buffer = queue_buffer.pop_front();
    slot   = queue_slot.pop_front();
    // The engine takes a waiting start in the cycle after the previous done.
    cycles = int'(core_cycle - ((queue_start[0] > last_done) ? queue_start[0] : last_done));
    void'(queue_start.pop_front());
    if (done_slot != 2'(slot)) fail($sformatf("%s: done_slot %0d, expected %0d", case_name[index], done_slot, slot));
    if (!buf_free || buf_free_id != 1'(buffer))
      fail($sformatf("%s: buf_free %0d for buffer %0d, expected buffer %0d", case_name[index], buf_free,
                     buf_free_id, buffer));
    if (done_hdr != case_header[index])
      fail($sformatf("%s: header %08x, expected %08x", case_name[index], done_hdr, case_header[index]));
    if (done_crc != case_crc[index])
      fail($sformatf("%s: crc %08x, expected %08x", case_name[index], done_crc, case_crc[index]));
    for (int word = 0; word < 512; word++) begin
      if (word >= case_words[index]) begin
        if (slot_writes[word] != 0)
          fail($sformatf("%s: slot word %0d written past the payload", case_name[index], word));
        continue;
      end
      code   = slot_model[slot][word];
      result = secded_correct(code);
      if (slot_writes[word] == 0)
        fail($sformatf("%s: slot word %0d never written", case_name[index], word));
      else if (result.single_error || result.double_error)
        fail($sformatf("%s: slot word %0d is not a clean codeword", case_name[index], word));
      else if (code[63:0] != slot_data[index][word])
        fail($sformatf("%s: slot word %0d is %016x, expected %016x", case_name[index], word, code[63:0],
                       slot_data[index][word]));
      if (!case_header[index][31] && slot_writes[word] != 1)
        fail($sformatf("%s: coded slot word %0d written %0d times", case_name[index], word, slot_writes[word]));
    end
    $display("%-20s m=%-3d %s length=%-5d crc=%08x cycles=%0d", case_name[index], case_periods[index],
             case_header[index][31] ? "raw  " : "coded", case_header[index][15:0], done_crc, cycles);
    if (!case_header[index][31] && cycles > 4 * case_periods[index] + CODED_SLACK)
      fail($sformatf("%s: %0d cycles for a coded chunk", case_name[index], cycles));
    if (check_rate && case_periods[index] == 512 && last_periods == 512) begin
      if (case_header[index][31]) worst_raw_interval = max(worst_raw_interval, int'(core_cycle - last_done));
      else worst_coded_interval = max(worst_coded_interval, int'(core_cycle - last_done));
    end
    last_done    = core_cycle;
    last_periods = case_periods[index];
    completed++;
    buffer_free[buffer] = 1'b1;
    for (int word = 0; word < 512; word++) slot_writes[word] = 0;
  endtask

  function automatic int max(input int a, input int b);
    return a > b ? a : b;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (rb_we) begin
        if (queue_case.size() == 0) fail("slot write without a started chunk");
        else if (rb_slot != 2'(queue_slot[0])) fail($sformatf("slot write to slot %0d", rb_slot));
        slot_model[rb_slot][rb_addr] = rb_code;
        slot_writes[rb_addr]++;
      end
      if (done_valid) check_done();
      else if (buf_free) fail("buf_free without done_valid");
    end
  end

  // READ PORT LATENCY
  // The engine's schedule assumes the chunk buffer answers exactly four cycles after re.
  logic [3:0] read_history = '0;

  always @(posedge core_clk) begin
    if (core_rst) read_history <= '0;
    else begin
      read_history <= {read_history[2:0], dut.strobe.read_enable};
      if (dut.read_valid != read_history[3]) fail("chunk buffer read latency is not four cycles");
    end
  end

  // MONITOR CHECKS
  always @(posedge core_clk)
    if (!core_rst && mismatch && !fault_run) fail("voter mismatch without an injected upset");

  // Addresses that hold an injected double error, where the scrub may report one.
  bit double_stored [1024];
  bit fault_run = 1'b0;

  always @(posedge sram_clk)
    if (!sram_rst && cb_err_double && !double_stored[cb_err_addr])
      fail($sformatf("scrub reported a double error at %0d", cb_err_addr));

  // SCRUB WRITE-BACKS
  // A write-back into a buffer from its start handshake to its free pulse could
  // meet a read of the same word, so none may happen.
  bit engine_holds [2];

  always @(posedge core_clk)
    if (core_rst) engine_holds = '{1'b0, 1'b0};
    else begin
      if (start_valid && start_ready) engine_holds[start_buf] = 1'b1;
      if (buf_free) engine_holds[buf_free_id] = 1'b0;
    end

  int write_backs = 0;

  always @(posedge sram_clk)
    if (!sram_rst && dut.chunk_buffer.scrub_we) begin
      write_backs++;
      if (engine_holds[dut.chunk_buffer.scrub_addr[9]])
        fail($sformatf("scrub write-back to word %0d of a buffer in use", dut.chunk_buffer.scrub_addr));
    end

  // SCRUB STEPS
  bit scrub_fast = 1'b0;

  always @(posedge sram_clk) begin
    cb_scrub_step <= 1'b0;
    if (!sram_rst && (scrub_fast || $urandom_range(40) == 0)) cb_scrub_step <= 1'b1;
  end

  // CHUNK WRITER
  bit written [MAX_CASES];

  task automatic write_chunk(input int index, input int buffer, input bit stalls);
    for (int word = 0; word < case_periods[index]; word++) begin
      @(negedge sram_clk);
      while (stalls && $urandom_range(7) == 0) begin
        cb_we = 1'b0;
        @(negedge sram_clk);
      end
      cb_we   = 1'b1;
      cb_addr = {1'(buffer), 9'(word)};
      cb_code = secded_encode(chunk_data[index][word]) ^ chunk_flip[index][word];
      double_stored[cb_addr] = $countones(chunk_flip[index][word]) == 2;
    end
    @(negedge sram_clk);
    cb_we = 1'b0;
  endtask

  // START
  // Inputs change on falling edges, and the handshake is seen on rising edges.
  int  offered_case;
  int  offered_buffer;
  int  offered_slot;
  bit  start_taken;

  always @(posedge core_clk)
    if (!core_rst && start_valid && start_ready) begin
      queue_case.push_back(offered_case);
      queue_buffer.push_back(offered_buffer);
      queue_slot.push_back(offered_slot);
      queue_start.push_back(core_cycle);
      start_taken = 1'b1;
    end

  task automatic offer_start(input int index, input int buffer, input int slot);
    offered_case   = index;
    offered_buffer = buffer;
    offered_slot   = slot;
    start_taken    = 1'b0;
    start_valid    = 1'b1;
    start_buf      = 1'(buffer);
    start_slot     = 2'(slot);
    start_hdr      = case_template[index];
  endtask

  task automatic start_chunk(input int index, input int buffer, input int slot);
    @(negedge core_clk);
    offer_start(index, buffer, slot);
    do @(negedge core_clk); while (!start_taken);
    start_valid = 1'b0;
  endtask

  // Every case in order, alternating buffers, each start given as soon as its
  // buffer is written, so the engine always has the next chunk waiting.
  task automatic run_cases(input int first, input int last, input bit stalls);
    int target;
    target = completed + last - first + 1;
    for (int index = first; index <= last; index++) written[index] = 1'b0;
    fork
      begin
        for (int index = first; index <= last; index++) begin
          wait (buffer_free[index % 2]);
          buffer_free[index % 2] = 1'b0;
          write_chunk(index, index % 2, stalls);
          written[index] = 1'b1;
        end
      end
      begin
        for (int index = first; index <= last; index++) begin
          wait (written[index]);
          if (stalls) repeat ($urandom_range(3)) @(negedge core_clk);
          start_chunk(index, index % 2, index % 4);
        end
      end
    join
    wait (completed == target);
    @(posedge core_clk);
  endtask

  // RESETS
  task automatic drop_started();
    queue_case.delete();
    queue_buffer.delete();
    queue_slot.delete();
    queue_start.delete();
    for (int word = 0; word < 512; word++) slot_writes[word] = 0;
  endtask

  task automatic core_reset_mid_chunk(input int index);
    int finished;
    bit refused;
    finished = completed;
    wait (buffer_free[0]);
    buffer_free[0] = 1'b0;
    write_chunk(index, 0, 1'b0);
    start_chunk(index, 0, 1);
    repeat (700) @(posedge core_clk);
    #1234;
    core_rst = 1'b1;
    drop_started();
    repeat (3) @(negedge core_clk);
    if (start_ready || rb_we || done_valid || buf_free) fail("core reset: a port is active in reset");

    // A start offered in the first cycle after the reset must be refused or taken whole.
    core_rst = 1'b0;
    offer_start(index, 0, 1);
    @(negedge core_clk);
    refused = !start_taken;
    while (!start_taken) @(negedge core_clk);
    start_valid = 1'b0;
    $display("core reset: start %s in the first cycle", refused ? "refused" : "taken");
    wait (completed == finished + 1);
    @(posedge core_clk);
  endtask

  // Writes in reset must be dropped and a write in the first cycle after it taken.
  task automatic sram_reset_mid_traffic(input int busy, input int index);
    int finished;
    finished = completed;
    wait (buffer_free[0] && buffer_free[1]);
    buffer_free[0] = 1'b0;
    buffer_free[1] = 1'b0;
    write_chunk(busy, 0, 1'b0);
    write_chunk(index, 1, 1'b0);
    @(negedge sram_clk);
    cb_we   = 1'b1;
    cb_addr = {1'b1, 9'd0};
    cb_code = secded_encode(~chunk_data[index][0]);
    @(negedge sram_clk);
    cb_we = 1'b0;
    start_chunk(busy, 0, 2);

    repeat (300) @(posedge sram_clk);
    #777;
    sram_rst = 1'b1;
    for (int word = 0; word < 40; word++) begin
      @(negedge sram_clk);
      cb_we   = 1'b1;
      cb_addr = {1'b1, 9'(word)};
      cb_code = secded_encode(64'hDEAD_BEEF_0000_0000 | 64'(word));
    end
    @(negedge sram_clk);
    sram_rst = 1'b0;
    cb_we    = 1'b1;
    cb_addr  = {1'b1, 9'd0};
    cb_code  = secded_encode(chunk_data[index][0]);
    @(negedge sram_clk);
    cb_we = 1'b0;

    start_chunk(index, 1, 3);
    wait (completed == finished + 2);
    @(posedge core_clk);
  endtask

  // UPSETS
  // One bit of one copy of the control state is flipped every few hundred
  // cycles while chunks run, bit by bit so that each is hit at least once, and
  // every result must stay exact.
  int upsets = 0;
  bit upsets_on = 1'b0;

`ifdef FAULT_INJECT
  localparam int CONTROL_BITS = $bits(engine_pkg::control_t);
  bit mismatch_seen = 1'b0;

  always @(posedge core_clk) if (mismatch) mismatch_seen = 1'b1;

  // With +double_upset the same bit is flipped in two copies at once, which
  // the vote cannot mask, so the run must fail. This shows that the checks see
  // a real upset.
  initial begin
    int bit_index;
    int copy;
    bit twice;
    twice = $test$plusargs("double_upset");
    forever begin
      repeat ($urandom_range(150, 400)) @(posedge core_clk);
      if (upsets_on) begin
        bit_index = upsets % CONTROL_BITS;
        copy      = $urandom_range(2);
        if (copy == 0 || twice) dut.control_state.tmr_copy0.upset(bit_index);
        if (copy == 1 || twice) dut.control_state.tmr_copy1.upset(bit_index);
        if (copy == 2)          dut.control_state.tmr_copy2.upset(bit_index);
        upsets++;
      end
    end
  end

  // The completion record is rewritten every cycle and read only with done_valid, so its
  // upsets are made in the cycle before, with last_event, and land on the edge into the
  // done cycle.
  localparam int RECORD_BITS = 17;
  int record_upsets = 0;

  always @(negedge core_clk)
    if (upsets_on && !core_rst && dut.state.last_event) begin
      int bit_index;
      int copy;
      bit_index = record_upsets % RECORD_BITS;
      copy      = $urandom_range(2);
      if (copy == 0 || $test$plusargs("double_upset")) dut.done_record.core.tmr_copy0.upset(bit_index);
      if (copy == 1 || $test$plusargs("double_upset")) dut.done_record.core.tmr_copy1.upset(bit_index);
      if (copy == 2)                                    dut.done_record.core.tmr_copy2.upset(bit_index);
      record_upsets++;
    end

  // The scrub step register of the write side takes an upset now and then as well.
  int step_upsets = 0;

  always @(negedge sram_clk)
    if (upsets_on && !sram_rst && $urandom_range(996) == 0) begin
      int copy;
      copy = $urandom_range(2);
      if (copy == 0)      dut.step_state.core.tmr_copy0.upset(0);
      else if (copy == 1) dut.step_state.core.tmr_copy1.upset(0);
      else                dut.step_state.core.tmr_copy2.upset(0);
      step_upsets++;
    end
`endif

  // SEQUENCE
  initial begin
    string path;
    int    scrub_first;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "give +vectors=FILE");
    load_vectors(path);
    scrub_first = -1;
    for (int index = case_count - 1; index >= 0; index--)
      if (case_name[index].substr(0, 5) == "scrub_") scrub_first = index;
    if (scrub_first < 0 || scrub_first + 3 >= case_count) $fatal(1, "%s: no four scrub_ cases", path);

    repeat (5) @(negedge sram_clk);
    sram_rst = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst = 1'b0;

`ifdef FAULT_INJECT
    fault_run = 1'b1;
    upsets_on = 1'b1;
    run_cases(0, case_count - 1, 1'b1);
    upsets_on = 1'b0;
    if (upsets < CONTROL_BITS) fail($sformatf("only %0d upsets for %0d bits", upsets, CONTROL_BITS));
    if (record_upsets < RECORD_BITS)
      fail($sformatf("only %0d completion record upsets for %0d bits", record_upsets, RECORD_BITS));
    if (step_upsets == 0) fail("no scrub step upset");
    if (!mismatch_seen) fail("no voter mismatch seen for the injected upsets");
    $display("%0d upsets in the control state, %0d in the completion record and %0d in the scrub step, every chunk exact",
             upsets, record_upsets, step_upsets);
`else
    $display("-- back to back, no stalls");
    check_rate = 1'b1;
    run_cases(0, case_count - 1, 1'b0);
    check_rate = 1'b0;
    $display("-- with stalls");
    run_cases(0, case_count - 1, 1'b1);
    $display("-- core reset mid-chunk");
    core_reset_mid_chunk(0);
    $display("-- chunk buffer write side reset mid-traffic");
    sram_reset_mid_traffic(2, 0);
    $display("-- scrub at full rate over buffers with single errors");
    scrub_fast = 1'b1;
    run_cases(scrub_first, scrub_first + 3, 1'b0);
    scrub_fast = 1'b0;
    if (write_backs == 0) fail("no scrub write-back happened");
    $display("%0d scrub write-backs, none into a buffer in use", write_backs);
    $display("worst interval between full chunks: coded %0d cycles, raw %0d cycles",
             worst_coded_interval, worst_raw_interval);
`endif

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d chunks", completed);
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    $fatal(1, "FAIL: time-out");
  end

endmodule
