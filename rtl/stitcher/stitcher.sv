// Stitcher: in-order release, header insertion, bit-level concatenation and frame CRC.
module stitcher
  import stitcher_pkg::*;
  import reorder_pkg::READ_LATENCY;
  import secded_pkg::secded_syndrome;
(
  input  logic                      clk,
  input  logic                      rst,

  // ORDER QUEUE
  input  logic                      oq_valid,
  output logic                      oq_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]               oq_data,      // bit 69 is in no entry
  /* verilator lint_on UNUSEDSIGNAL */

  // ENGINE COMPLETIONS
  input  logic [ENGINES-1:0]        done_valid,
  input  logic [ENGINES-1:0][1:0]   done_slot,
  input  logic [ENGINES-1:0][31:0]  done_hdr,
  input  logic [ENGINES-1:0][31:0]  done_crc,

  // REORDER BUFFER
  output logic                      rd_en,
  output logic [4:0]                rd_slot,
  output logic [8:0]                rd_addr,
  input  logic                      rd_valid,
  input  logic [63:0]               rd_data,
  input  logic                      rd_double,
  output logic                      free_valid,
  output logic [4:0]                free_slot,

  // TRANSMITTER FIFO
  output logic                      tx_valid,
  input  logic                      tx_ready,
  output logic [71:0]               tx_code,
  input  logic                      tx_flush,     // the transmitter FIFO is flushing

  // MONITOR
  input  logic                      scrub_step,
  output logic                      scrub_wrap,
  output logic                      err_single,
  output logic                      err_double,
  output logic [8:0]                err_addr,
  output logic                      frame_drop,
  output logic                      mismatch
);

  localparam int PIPE_W = $bits(piece_flags_t) * (READ_LATENCY + 1);

  if (FREE_WAIT < 2) begin : free_wait_check
    $error("the free flag is set from a free delay of 2");
  end

  // COMPLETION CAPTURE
  // Each record is encoded as it arrives, so the capture registers hold codewords. Every
  // check bit and the parity bit is one XOR of record bits, so the parity bit does not
  // wait for the check bits.
  logic [ENGINES-1:0][71:0] captured_code;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : capture
    logic [63:0] record;
    logic [7:0]  check;

    assign record = {done_hdr[engine], done_crc[engine]};

    for (genvar row = 0; row < 8; row++) begin : code_bit
      localparam logic [63:0] ROW = record_code_row(row);

      assign check[row] = ^(record & ROW);
    end

    always_ff @(posedge clk)
      if (done_valid[engine]) captured_code[engine] <= {check, record};
  end

  // Every protected register of the unit is voted once, its next value is computed once
  // from that vote and loaded into all three copies. An upset in one copy is outvoted on
  // the next edge. A transient in the voter or the cone is not covered.
  completion_t [2:0]              completion_copies;
  completion_t                    completion;
  completion_t                    completion_next;
  logic [ENGINES-1:0]             grant;
  logic                           clear_valid;
  logic [4:0]                     clear_slot;
  logic                           completion_mismatch;

  stitcher_completion completion_logic (
    .current(completion), .done_valid, .done_slot, .clear_valid, .clear_slot,
    .next(completion_next), .grant
  );

  tmr_reg #(.W($bits(completion_t)), .VOTE(1'b0)) completion_state (
    .clk, .rst, .d({3{completion_next}}), .q(completion_copies), .mismatch(completion_mismatch)
  );
  tmr_vote #(.W($bits(completion_t))) completion_vote (
    .a(completion_copies[0]), .b(completion_copies[1]), .c(completion_copies[2]), .y(completion)
  );

  // SCRUB STEP
  // The register bus's step is registered on entry, so no walker logic is in series with
  // the bus. A step comes every 8 us, so the cycle it loses is of no account.
  logic [2:0][0:0] step_copies;
  logic            step;
  logic            step_mismatch;

  tmr_reg #(.W(1), .VOTE(1'b0)) step_state (
    .clk, .rst, .d({3{scrub_step}}), .q(step_copies), .mismatch(step_mismatch)
  );
  tmr_vote #(.W(1)) step_vote (.a(step_copies[0]), .b(step_copies[1]), .c(step_copies[2]), .y(step));

  // COMPLETION TABLE
  logic        table_we;
  logic [8:0]  table_waddr;
  logic [71:0] table_wcode;
  logic        table_re;
  logic [8:0]  table_raddr;
  logic        table_rvalid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] table_rcode;                       // check bits and single errors are not needed
  logic        table_rsingle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        table_rdouble;
  logic        table_mismatch;
  logic        table_err_single, table_err_double;
  logic [8:0]  table_err_addr;

  // TABLE WRITE
  // The granted record is registered before the table, because the arbiter and the
  // block RAM's address pins are far apart. The write lands one cycle after its
  // completion flag is set, and a fetch reads the table two cycles after that at the
  // earliest, so it always sees the new record.
  logic [2:0][5:0]          write_request_copies;
  logic [5:0]               write_request;       // write, slot
  logic [5:0]               write_request_next;
  logic                     write_mismatch;
  logic [ENGINES-1:0][71:0] granted_code;
  logic [71:0]              write_code;
  logic [ENGINES-1:0][4:0]  granted_slot;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : slot_select
    assign granted_slot[engine] = (5'(4 * engine) + 5'(completion.captured_slot[engine])) & {5{grant[engine]}};
  end

  always_comb begin
    write_request_next = {|grant, 5'd0};
    for (int engine = 0; engine < ENGINES; engine++)
      write_request_next[4:0] = write_request_next[4:0] | granted_slot[engine];
  end

  tmr_reg #(.W(6), .VOTE(1'b0)) write_state (
    .clk, .rst, .d({3{write_request_next}}), .q(write_request_copies), .mismatch(write_mismatch)
  );
  tmr_vote #(.W(6)) write_vote (
    .a(write_request_copies[0]), .b(write_request_copies[1]), .c(write_request_copies[2]), .y(write_request)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : code_select
    assign granted_code[engine] = captured_code[engine] & {72{grant[engine]}};
  end

  logic [71:0] granted_any;

  always_comb begin
    granted_any = '0;
    for (int engine = 0; engine < ENGINES; engine++) granted_any = granted_any | granted_code[engine];
  end

  always_ff @(posedge clk) write_code <= granted_any;

  assign table_we    = write_request[5];
  assign table_waddr = 9'(write_request[4:0]);
  assign table_wcode = write_code;

  // A full-depth RAM maps to two block RAMs, which costs fewer LUTs than 32 words of LUT RAM.
  ecc_ram_1c #(.DEPTH(512)) completion_table (
    .clk, .rst,
    .we(table_we), .waddr(table_waddr), .wcode(table_wcode),
    .re(table_re), .raddr(table_raddr),
    .rvalid(table_rvalid), .rcode(table_rcode), .rsingle(table_rsingle), .rdouble(table_rdouble),
    .scrub_step(step), .err_single(table_err_single), .err_double(table_err_double), .err_addr(table_err_addr),
    .scrub_wrap, .mismatch(table_mismatch)
  );

  // SEQUENCER
  sequencer_t [2:0]    sequencer_copies;
  sequencer_t          sequencer;
  sequencer_t          sequencer_next;
  piece_flags_t        issue_flags;
  piece_data_t         issue_data;
  logic                queue_pop;
  logic                free_now;
  logic [4:0]          free_slot_now;
  logic                drop_now;
  logic                output_load;
  logic                sequencer_mismatch;

  piece_flags_t [2:0][READ_LATENCY:0] pipe_flags_copies;
  piece_flags_t [READ_LATENCY:0]      pipe_flags;
  piece_flags_t [READ_LATENCY:0]      pipe_flags_next;
  logic [2:0][3:0]     late_flags_copies;
  logic [3:0]          late_flags;       // emit in S1, S2, S3, then the FIFO write
  logic [3:0]          late_flags_next;
  logic                pipe_empty;
  output_t [2:0]       output_state_copies;
  output_t             output_state;
  output_t             output_next;
  logic                fifo_write;

  always_comb begin
    pipe_empty = late_flags == '0;
    for (int stage = 0; stage <= READ_LATENCY; stage++)
      if (pipe_flags[stage].valid) pipe_empty = 1'b0;
  end

  // ORDER QUEUE STAGE
  // A head and a skid entry, so the sequencer's pop never reaches the splitter in the same
  // cycle. The entries are not codewords, so they are triplicated with the flags. The
  // vote, the take and the head's held value are kept as nets, so oq_data and oq_valid
  // meet one LUT in front of the registers.
  order_stage_t [2:0]      order_copies;
  (* keep *) order_stage_t order;
  order_stage_t            order_next;
  order_entry_t            offered;
  (* keep *) order_entry_t head_kept;
  (* keep *) logic         head_from_offer;
  (* keep *) logic         order_take;
  logic                    order_mismatch;

  assign offered         = {oq_data[71:70], oq_data[68:0]};
  assign order_take      = !order.head_valid || queue_pop;
  assign head_kept       = order_take ? order.skid : order.head;
  assign head_from_offer = order_take && !order.skid_valid;

  // oq_valid needs no ready term, because oq_ready is the empty skid flag, low only in reset.
  always_comb begin
    order_next = order;
    if (!order.skid_valid) order_next.skid = offered;
    order_next.head       = head_from_offer ? offered : head_kept;
    order_next.head_valid = !order_take || order.skid_valid || oq_valid;
    order_next.skid_valid = (order.skid_valid || oq_valid) && !order_take;
  end

  tmr_reg #(.W($bits(order_stage_t)), .VOTE(1'b0)) order_state (
    .clk, .rst, .d({3{order_next}}), .q(order_copies), .mismatch(order_mismatch)
  );
  tmr_vote #(.W($bits(order_stage_t))) order_vote (
    .a(order_copies[0]), .b(order_copies[1]), .c(order_copies[2]), .y(order)
  );

  // The ready vote is a module of its own, because synthesis would otherwise take the kept
  // vote of the same flags and gate it in a second LUT.
  stitcher_ready ready_vote (
    .rst, .skid_valid({order_copies[2].skid_valid, order_copies[1].skid_valid, order_copies[0].skid_valid}),
    .ready(oq_ready)
  );

  stitcher_sequencer sequencer_logic (
    .current      (sequencer),
    .queue_valid  (order.head_valid),
    .queue_entry  ({order.head[70:69], 1'b0, order.head[68:0]}),
    .completed    (completion.completed),
    .table_length (table_rcode[47:32]),
    .table_busy   (pipe_flags[TABLE_STAGE - 1].table_read),
    .output_taken (output_state.out_valid && tx_ready),
    .flush        (tx_flush),
    .pipe_empty,
    .next         (sequencer_next),
    .piece_flags  (issue_flags),
    .piece_data   (issue_data),
    .queue_pop,
    .clear_valid,
    .clear_slot,
    .free_valid   (free_now),
    .free_slot    (free_slot_now),
    .frame_drop   (drop_now)
  );

  assign pipe_flags_next = {pipe_flags[READ_LATENCY-1:0], issue_flags};
  assign late_flags_next = {late_flags[2:0], pipe_flags[READ_LATENCY].valid && pipe_flags[READ_LATENCY].emit};
  assign fifo_write      = late_flags[3] && !sequencer.dropping;

  stitcher_output output_logic (
    .current (output_state),
    .write   (fifo_write),
    .flush   (tx_flush),
    .tx_ready,
    .next    (output_next),
    .load    (output_load)
  );

  tmr_reg #(.W($bits(sequencer_t)), .RESET_VALUE(SEQUENCER_RESET), .VOTE(1'b0)) sequencer_state (
    .clk, .rst, .d({3{sequencer_next}}), .q(sequencer_copies), .mismatch(sequencer_mismatch)
  );
  tmr_vote #(.W($bits(sequencer_t))) sequencer_vote (
    .a(sequencer_copies[0]), .b(sequencer_copies[1]), .c(sequencer_copies[2]), .y(sequencer)
  );

  assign free_valid = free_now;
  assign free_slot  = free_slot_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_drop <= 1'b0;
    else     frame_drop <= drop_now;

  // PIECE PIPELINE
  logic pipe_mismatch;
  logic late_mismatch;

  tmr_reg #(.W(PIPE_W), .VOTE(1'b0)) pipe_state (
    .clk, .rst, .d({3{pipe_flags_next}}), .q(pipe_flags_copies), .mismatch(pipe_mismatch)
  );
  tmr_vote #(.W(PIPE_W)) pipe_vote (
    .a(pipe_flags_copies[0]), .b(pipe_flags_copies[1]), .c(pipe_flags_copies[2]), .y(pipe_flags)
  );
  tmr_reg #(.W(4), .VOTE(1'b0)) late_state (
    .clk, .rst, .d({3{late_flags_next}}), .q(late_flags_copies), .mismatch(late_mismatch)
  );
  tmr_vote #(.W(4)) late_vote (
    .a(late_flags_copies[0]), .b(late_flags_copies[1]), .c(late_flags_copies[2]), .y(late_flags)
  );

  piece_data_t [READ_LATENCY:0] pipe_data;

  // Reset as well, so no piece from before the reset reaches the merge.
  always_ff @(posedge clk or posedge rst)
    if (rst) pipe_data <= '0;
    else     pipe_data <= {pipe_data[READ_LATENCY-1:0], issue_data};

  // READ REQUESTS
  // rd_en is a delay line of the issued piece beside the P0 flags, so the reorder buffer
  // sees a register through one voter.
  logic [2:0][0:0] read_request_copies;
  logic            read_request_mismatch;

  tmr_reg #(.W(1), .VOTE(1'b0)) read_request_state (
    .clk, .rst, .d({3{issue_flags.valid && issue_data.source == SOURCE_SLOT}}), .q(read_request_copies),
    .mismatch(read_request_mismatch)
  );
  tmr_vote #(.W(1)) read_request_vote (
    .a(read_request_copies[0]), .b(read_request_copies[1]), .c(read_request_copies[2]), .y(rd_en)
  );

  // The fetch reads the table in the first cycle of its wait, so a piece that reads
  // the table from stage TABLE_STAGE in that cycle would collide. The sequencer
  // checks stage TABLE_STAGE - 1 before it starts a fetch.
  logic fetch_now;

  assign fetch_now   = sequencer.fetch_wait == FETCH_WAIT_W'(FETCH_WAIT);
  assign rd_slot     = pipe_data[0].slot;
  assign rd_addr     = pipe_data[0].address;
  assign table_re    = pipe_flags[TABLE_STAGE].table_read || fetch_now;
  assign table_raddr = 9'(pipe_flags[TABLE_STAGE].table_read ? pipe_data[TABLE_STAGE].slot
                                                              : sequencer.next_slot);

  // DATA STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  piece_data_t    at_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][31:0] crc_copies;
  logic [31:0]    crc;
  flags_t [2:0]   frame_flags_copies;
  flags_t         frame_flags;
  logic [31:0]    top;
  logic [31:0]    header_bits;
  logic [63:0]    keep;
  logic [63:0]    piece_word;

  assign at_data = pipe_data[READ_LATENCY];

  always_comb begin
    unique case (at_data.source)
      SOURCE_SLOT:  top = rd_data[63:32];
      SOURCE_TABLE: top = table_rcode[63:32];
      SOURCE_CRC:   top = crc;
      default:      top = at_data.aux;
    endcase
    if (at_data.trailer)
      top[31:26] = top[31:26] | {frame_flags.slot_ecc, frame_flags.gap, 3'b000, frame_flags.ecc};

    // Only table and sequencer pieces carry a header step, so the CRC takes its bits from
    // those two and the read data's select stays out of the CRC loop.
    header_bits = at_data.source == SOURCE_TABLE ? table_rcode[63:32] : at_data.aux;
    if (at_data.trailer)
      header_bits[31:26] = header_bits[31:26] | {frame_flags.slot_ecc, frame_flags.gap, 3'b000, frame_flags.ecc};

    // Payload bits past the length are cleared, so a damaged pad never reaches the next record.
    keep = at_data.source == SOURCE_SLOT && at_data.tail != '0 ? ~({64{1'b1}} >> at_data.tail) : '1;
    piece_word = {top, at_data.source == SOURCE_SLOT ? rd_data[31:0] : 32'h0} & keep;
  end

  // FRAME CRC
  // The register is triplicated and its next value is computed once, from copy 0's vote.
  logic [31:0] crc_next_value;
  logic        crc_mismatch;

  stitcher_crc crc_step (
    .op(at_data.crc_op), .crc(crc), .header(header_bits), .payload_crc(table_rcode[31:0]),
    .crc_next(crc_next_value)
  );

  tmr_reg #(.W(32), .VOTE(1'b0)) crc_state (
    .clk, .rst, .d({3{crc_next_value}}), .q(crc_copies), .mismatch(crc_mismatch)
  );
  tmr_vote #(.W(32)) crc_vote (
    .a(crc_copies[0]), .b(crc_copies[1]), .c(crc_copies[2]), .y(crc)
  );

  // FRAME FLAGS
  flags_t       frame_flags_next;
  logic         flags_mismatch;
  /* verilator lint_off UNUSEDSIGNAL */
  piece_flags_t at_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         slot_error;
  logic         table_error;
  logic         header_read;

  assign at_flags    = pipe_flags[READ_LATENCY];
  assign slot_error  = at_flags.valid && at_data.source == SOURCE_SLOT && (rd_double || !rd_valid);
  assign table_error = at_flags.table_read && (table_rdouble || !table_rvalid);
  assign header_read = at_flags.valid && at_data.source == SOURCE_TABLE;

  always_comb begin
    frame_flags_next = frame_flags;
    if (at_flags.valid && at_data.crc_op == CRC_FIRST) begin
      frame_flags_next = '0;
    end else begin
      frame_flags_next.slot_ecc = frame_flags.slot_ecc || slot_error || table_error;
      frame_flags_next.gap      = frame_flags.gap || (header_read && table_rcode[61]);
      frame_flags_next.ecc      = frame_flags.ecc || (header_read && table_rcode[62]);
    end
  end

  tmr_reg #(.W($bits(flags_t)), .VOTE(1'b0)) flags_state (
    .clk, .rst, .d({3{frame_flags_next}}), .q(frame_flags_copies), .mismatch(flags_mismatch)
  );
  tmr_vote #(.W($bits(flags_t))) flags_vote (
    .a(frame_flags_copies[0]), .b(frame_flags_copies[1]), .c(frame_flags_copies[2]), .y(frame_flags)
  );

  // CONCATENATION
  logic [63:0] output_word;

  stitcher_align align (
    .clk, .rst, .piece(piece_word), .fill(at_data.fill), .emit_s3(late_flags[2]), .word(output_word)
  );

  // OUTPUT FIFO
  logic [71:0] output_code;
  logic        output_mismatch;

  secded_enc output_encoder (.data(output_word), .code(output_code));

  tmr_reg #(.W($bits(output_t)), .VOTE(1'b0)) output_pointers (
    .clk, .rst, .d({3{output_next}}), .q(output_state_copies), .mismatch(output_mismatch)
  );
  tmr_vote #(.W($bits(output_t))) output_vote (
    .a(output_state_copies[0]), .b(output_state_copies[1]), .c(output_state_copies[2]), .y(output_state)
  );

  // A word can wait in the FIFO for as long as the transmitter holds tx_ready low, so the
  // FIFO has its own walker. It reads on a cycle without an output load, corrects the word
  // and writes it back on a cycle without a FIFO write.
  logic [71:0]       fifo_ram [OUTPUT_DEPTH];
  logic              fifo_we;
  logic [3:0]        fifo_waddr, fifo_raddr;
  logic [71:0]       fifo_wcode, fifo_rcode;
  logic              scrub_read, scrub_write;
  logic [71:0]       repair_code, repair_code_next;
  fifo_scrub_t [2:0] fifo_scrub_copies;
  fifo_scrub_t       fifo_scrub;

  assign fifo_we    = fifo_write || scrub_write;
  assign fifo_waddr = fifo_write ? output_state.write_pointer[3:0] : fifo_scrub.address;
  assign fifo_wcode = fifo_write ? output_code : repair_code;
  assign fifo_raddr = output_load ? output_state.read_pointer[3:0] : fifo_scrub.address;
  assign fifo_rcode = fifo_ram[fifo_raddr];

  always_ff @(posedge clk)
    if (fifo_we) fifo_ram[fifo_waddr] <= fifo_wcode;

`ifdef FAULT_INJECT
  // UPSET HOOK AND READBACK
  // The flips of one time step land together on the next clock edge, and a FIFO write
  // to the word on that edge wins.
  logic [OUTPUT_DEPTH-1:0][71:0] fifo_upset_mask;
  int unsigned                   fifo_upset_count = 0;
  int unsigned                   fifo_upset_taken = 0;

  task automatic fifo_upset(input int index, input int bit_index);
    if (fifo_upset_count == fifo_upset_taken) fifo_upset_mask = '0;
    fifo_upset_mask[index][bit_index] = !fifo_upset_mask[index][bit_index];
    fifo_upset_count++;
  endtask

  function automatic logic [71:0] fifo_peek(input int index);
    return fifo_ram[index];
  endfunction

  always @(posedge clk) begin
    fifo_upset_taken <= fifo_upset_count;
    if (fifo_upset_count != fifo_upset_taken)
      for (int word = 0; word < OUTPUT_DEPTH; word++)
        if (!(fifo_we && fifo_waddr == 4'(word))) fifo_ram[word] <= fifo_ram[word] ^ fifo_upset_mask[word];
  end
`endif

  always_ff @(posedge clk)
    if (output_load) tx_code <= fifo_rcode;

  assign tx_valid = output_state.out_valid;

  // FIFO SCRUB
  // The pointers restart at word 0 after a reset or a flush, so the words written since
  // the reset are always words 0 to written - 1. The walker skips the others, because
  // LUT RAM holds no codeword until its first write.
  logic        scrub_hit;
  logic        scrub_unwritten;
  logic        scrub_single, scrub_double, scrub_found;
  logic [71:0] scrub_word;
  logic        report_valid, report_single;
  logic [3:0]  report_addr;
  fifo_scrub_t fifo_scrub_next;
  logic        fifo_scrub_mismatch;

  always_ff @(posedge clk)
    if (scrub_read) scrub_word <= fifo_rcode;

  stitcher_repair repair (
    .code(scrub_word), .syndrome(secded_syndrome(scrub_word)), .single(scrub_single), .double(scrub_double),
    .corrected(repair_code_next)
  );

  always_ff @(posedge clk)
    if (fifo_scrub.check) repair_code <= repair_code_next;

  // A word written after its read is new, so its result is dropped and its write-back
  // cancelled.
  assign scrub_hit       = fifo_write && output_state.write_pointer[3:0] == fifo_scrub.address;
  assign scrub_unwritten = 5'(fifo_scrub.address) >= fifo_scrub.written;
  assign scrub_found     = fifo_scrub.check && !fifo_scrub.disturbed && !scrub_hit;
  assign scrub_read      = fifo_scrub.pending && !fifo_scrub.check && !fifo_scrub.repair && !output_load
                           && !report_valid;
  assign scrub_write     = fifo_scrub.repair && !fifo_write;

  always_comb begin
    fifo_scrub_next = fifo_scrub;
    if (step) fifo_scrub_next.pending = 1'b1;
    if (fifo_write && 5'(output_state.write_pointer[3:0]) == fifo_scrub.written)
      fifo_scrub_next.written = fifo_scrub.written + 5'd1;

    if (scrub_read) begin
      fifo_scrub_next.pending   = 1'b0;
      fifo_scrub_next.check     = 1'b1;
      fifo_scrub_next.disturbed = scrub_hit || scrub_unwritten;
    end else if (fifo_scrub.check) begin
      fifo_scrub_next.check = 1'b0;
      if (scrub_found && scrub_single) fifo_scrub_next.repair  = 1'b1;
      else                             fifo_scrub_next.address = fifo_scrub.address + 4'd1;
    end else if (fifo_scrub.repair && (scrub_write || scrub_hit)) begin
      fifo_scrub_next.repair  = 1'b0;
      fifo_scrub_next.address = fifo_scrub.address + 4'd1;
    end
  end

  tmr_reg #(.W($bits(fifo_scrub_t)), .VOTE(1'b0)) fifo_scrub_state (
    .clk, .rst, .d({3{fifo_scrub_next}}), .q(fifo_scrub_copies), .mismatch(fifo_scrub_mismatch)
  );
  tmr_vote #(.W($bits(fifo_scrub_t))) fifo_scrub_vote (
    .a(fifo_scrub_copies[0]), .b(fifo_scrub_copies[1]), .c(fifo_scrub_copies[2]), .y(fifo_scrub)
  );

  // ERROR REPORTS
  // A FIFO result waits while the table reports, and the walker waits for it.
  logic table_report;

  assign table_report = table_err_single || table_err_double;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      report_valid  <= 1'b0;
      report_single <= 1'b0;
      report_addr   <= '0;
    end else if (scrub_found && (scrub_single || scrub_double)) begin
      report_valid  <= 1'b1;
      report_single <= scrub_single;
      report_addr   <= fifo_scrub.address;
    end else if (!table_report) begin
      report_valid  <= 1'b0;
    end

  // The reports leave from registers, so the register bus's counters are not in series
  // with the select.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      err_single <= 1'b0;
      err_double <= 1'b0;
      err_addr   <= '0;
    end else begin
      err_single <= table_err_single || (report_valid && !table_report && report_single);
      err_double <= table_err_double || (report_valid && !table_report && !report_single);
      err_addr   <= table_report ? table_err_addr : {5'b10000, report_addr};
    end

  // MONITOR
  always_ff @(posedge clk or posedge rst)
    if (rst) mismatch <= 1'b0;
    else     mismatch <= completion_mismatch || write_mismatch || sequencer_mismatch || pipe_mismatch || late_mismatch
                         || crc_mismatch || flags_mismatch || output_mismatch || table_mismatch
                         || fifo_scrub_mismatch || order_mismatch || read_request_mismatch || step_mismatch;

endmodule
