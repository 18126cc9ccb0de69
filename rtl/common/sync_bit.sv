// Multi-flop synchronizer for signals that change at most one bit at a time.
module sync_bit #(
  parameter int           W           = 1,
  parameter int           STAGES      = 2,
  parameter logic [W-1:0] RESET_VALUE = '0
) (
  input  logic         clk,
  input  logic         rst,   // tie low where the sampled value must survive a local reset
  input  logic [W-1:0] d,     // asynchronous to clk
  output logic [W-1:0] q
);

  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true", keep *) logic [STAGES-1:0][W-1:0] sync_stage = {STAGES{RESET_VALUE}};
  /* verilator lint_on PROCASSINIT */

`ifdef FAULT_INJECT
  // UPSET HOOK
  bit [STAGES-1:0][W-1:0] upset_mask;
  int unsigned            upset_count;
  int unsigned            upset_taken;

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic upset(input int stage, input int bit_index);
    upset_mask = '0;
    upset_mask[stage][bit_index] = 1'b1;
    upset_count++;
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) upset_taken <= upset_count;
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) sync_stage <= {STAGES{RESET_VALUE}};
`ifdef FAULT_INJECT
    else if (upset_count != upset_taken) sync_stage <= {sync_stage[STAGES-2:0], d} ^ upset_mask;
`endif
    else     sync_stage <= {sync_stage[STAGES-2:0], d};

  assign q = sync_stage[STAGES-1];

endmodule
