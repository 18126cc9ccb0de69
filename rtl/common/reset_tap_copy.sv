// One shift register of a triplicated reset tap, with its own vote of the chains.
(* keep_hierarchy *)
module reset_tap_copy #(
  parameter int STAGES = 2
) (
  input  logic       clk,
  input  logic       rst_request,
  input  logic [2:0] chains,
  output logic       rst_out
);

  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [STAGES-1:0] stored = '1;   // asserted from configuration
  /* verilator lint_on PROCASSINIT */

  logic              chain_vote;
  logic [STAGES-1:0] shifted;

`ifdef FAULT_INJECT
  // UPSET HOOK
  bit [STAGES-1:0]   upset_mask;
  int unsigned       upset_count;
  int unsigned       upset_taken;

  task automatic upset(input int bit_index);
    upset_mask = STAGES'(1) << bit_index;
    upset_count++;
  endtask

  always_ff @(posedge clk) upset_taken <= upset_count;
`endif

  // The chains may release a cycle apart after metastability. Each copy shifts in the
  // vote of all three, so the copies stay equal through that cycle and an upset in one
  // of them is still outvoted.
  tmr_vote #(.W(1)) chain_voter (.a(chains[0]), .b(chains[1]), .c(chains[2]), .y(chain_vote));

  assign shifted = (stored << 1) | STAGES'(chain_vote);

  always_ff @(posedge clk or posedge rst_request)
    if (rst_request) stored <= '1;
`ifdef FAULT_INJECT
    else if (upset_count != upset_taken) stored <= shifted ^ upset_mask;
`endif
    else stored <= shifted;

  assign rst_out = stored[STAGES-1];

endmodule
