// Registered, triplicated copy of a domain reset for the loads of one unit.
module reset_tap #(
  parameter int STAGES = 2
) (
  input  logic       clk,
  input  logic       rst_request,  // asynchronous, the request of the domain's reset_sync
  input  logic [2:0] chains,       // raw chain ends of that reset_sync
  output logic       rst
);

  logic [2:0] stage_out;

  // COPIES
  reset_tap_copy #(.STAGES(STAGES)) tmr_copy0 (.clk, .rst_request, .chains, .rst_out(stage_out[0]));
  reset_tap_copy #(.STAGES(STAGES)) tmr_copy1 (.clk, .rst_request, .chains, .rst_out(stage_out[1]));
  reset_tap_copy #(.STAGES(STAGES)) tmr_copy2 (.clk, .rst_request, .chains, .rst_out(stage_out[2]));

  // VOTE
  tmr_vote #(.W(1)) voter (.a(stage_out[0]), .b(stage_out[1]), .c(stage_out[2]), .y(rst));

endmodule
