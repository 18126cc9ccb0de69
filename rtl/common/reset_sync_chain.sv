// One flop chain of the triplicated reset synchronizer.
(* keep_hierarchy *)
module reset_sync_chain #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Asserted from configuration, because the power-up request gives no edge.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true", keep *) logic [STAGES-1:0] stored = '1;
  /* verilator lint_on PROCASSINIT */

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

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stored <= '1;
`ifdef FAULT_INJECT
    else if (upset_count != upset_taken) stored <= {stored[STAGES-2:0], 1'b0} ^ upset_mask;
`endif
    else stored <= {stored[STAGES-2:0], 1'b0};

  assign rst_out = stored[STAGES-1];

endmodule
