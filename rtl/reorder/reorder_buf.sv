// Reorder buffer: 24 scrubbed ECC slots, six engine write ports and one stitcher read port.
module reorder_buf
  import reorder_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // ENGINE WRITE PORTS
  input  logic [ENGINES-1:0]          rb_we,
  input  logic [ENGINES-1:0][1:0]     rb_slot,
  input  logic [ENGINES-1:0][8:0]     rb_addr,
  input  logic [ENGINES-1:0][71:0]    rb_code,

  // STITCHER READ PORT
  input  logic                        rd_en,
  input  logic [4:0]                  rd_slot,
  input  logic [8:0]                  rd_addr,
  output logic                        rd_valid,
  output logic [63:0]                 rd_data,
  output logic                        rd_double,

  // SCRUB AND MONITOR
  input  logic                        scrub_step,
  output logic                        scrub_wrap,
  output logic [4:0]                  err_single_count,
  output logic [4:0]                  err_double_count,
  output logic                        err_double,
  output logic [4:0]                  err_double_slot,
  output logic [8:0]                  err_double_addr,
  output logic [4:0]                  last_double_slot,
  output logic [8:0]                  last_double_addr,
  output logic                        mismatch
);

  if (READ_LATENCY != 7) begin : latency_check
    $error("ecc_ram_bank reads in 7 cycles");
  end

  // SCRUB STEP
  // The register bus's step is registered on entry, so the walker's logic is not in series
  // with the bus. A step comes every 8 us, so the cycle it loses is of no account.
  logic [2:0][0:0] step_copies;
  logic            step;
  logic            step_mismatch;

  tmr_reg #(.W(1), .VOTE(1'b0)) step_state (.clk, .rst, .d({3{scrub_step}}), .q(step_copies), .mismatch(step_mismatch));

  tmr_vote #(.W(1)) step_vote (.a(step_copies[0]), .b(step_copies[1]), .c(step_copies[2]), .y(step));

  // SLOT BANK
  // A scrub step asks for one word of every slot, as the step period was set for 24 walkers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] read_code;      // check bits are not passed on
  /* verilator lint_on UNUSEDSIGNAL */
  logic        unused_single;
  logic        found_single;
  logic        bank_mismatch;

  ecc_ram_bank #(.SLOTS(SLOTS), .DEPTH(SLOT_WORDS), .WRITERS(ENGINES), .STEP_WORDS(SLOTS)) bank (
    .clk, .rst,
    .we(rb_we), .wslot(rb_slot), .waddr(rb_addr), .wcode(rb_code),
    .re(rd_en), .rslot(rd_slot), .raddr(rd_addr),
    .rvalid(rd_valid), .rcode(read_code), .rsingle(unused_single), .rdouble(rd_double),
    .scrub_step(step), .err_single(found_single), .err_double, .err_slot(err_double_slot), .err_addr(err_double_addr),
    .scrub_wrap, .mismatch(bank_mismatch)
  );

  assign rd_data = read_code[63:0];

  // ERROR COUNTS
  // One decoder serves the whole bank, so at most one error is reported a cycle.
  assign err_single_count = 5'(found_single);
  assign err_double_count = 5'(err_double);

  // LAST DOUBLE ERROR
  // The next value is formed once from the vote of the three copies, as in the bank's walker.
  logic [2:0][13:0] last_stored;
  logic [13:0]      last_double;
  logic             last_mismatch;

  tmr_reg #(.W(14), .VOTE(1'b0)) last_double_state (
    .clk, .rst, .d({3{err_double ? {err_double_slot, err_double_addr} : last_double}}), .q(last_stored),
    .mismatch(last_mismatch)
  );

  tmr_vote #(.W(14)) last_double_vote (.a(last_stored[0]), .b(last_stored[1]), .c(last_stored[2]), .y(last_double));

  assign {last_double_slot, last_double_addr} = last_double;

  always_ff @(posedge clk or posedge rst)
    if (rst) mismatch <= 1'b0;
    else     mismatch <= bank_mismatch || last_mismatch || step_mismatch;

`ifdef FAULT_INJECT
  // UPSET HOOKS BY SLOT
  // The testbenches reach a slot as slots[s].ram, as when each slot had its own wrapper.
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    if (1) begin : ram
      task automatic upset(input int index, input int bit_index);
        bank.slot[slot].ram.hook.upset(index, bit_index);
      endtask

      function automatic logic [71:0] peek(input int index);
        return bank.slot[slot].ram.hook.peek(index);
      endfunction
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
