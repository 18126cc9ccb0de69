// Triplicated reset synchronizer, asynchronous assert and synchronous release.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic       clk,
  input  logic       rst_in,    // asynchronous, active high
  output logic       rst_out,
  output logic [2:0] chains     // raw chain ends, for the reset taps of the domain
);

  // CHAINS
  reset_sync_chain #(.STAGES(STAGES)) tmr_copy0 (.clk, .rst_in, .rst_out(chains[0]));
  reset_sync_chain #(.STAGES(STAGES)) tmr_copy1 (.clk, .rst_in, .rst_out(chains[1]));
  reset_sync_chain #(.STAGES(STAGES)) tmr_copy2 (.clk, .rst_in, .rst_out(chains[2]));

  // VOTE
  // The chains may release one cycle apart after metastability, so the voted output
  // releases with the second chain and changes only just after a clock edge.
  tmr_vote #(.W(1)) voter (.a(chains[0]), .b(chains[1]), .c(chains[2]), .y(rst_out));

endmodule
