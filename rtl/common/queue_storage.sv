// One copy of the register storage of a triplicated queue.
module queue_storage #(
  parameter int W     = 32,
  parameter int DEPTH = 4
) (
  input  logic                     wclk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [W-1:0]             wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [W-1:0]             rdata,
  input  logic [$clog2(DEPTH)-1:0] monitor_addr,
  output logic [W-1:0]             monitor_data
);

  // Packed so that synthesis keeps flip-flops and never infers a RAM. The copies start
  // equal from configuration, as the monitor expects.
  /* verilator lint_off PROCASSINIT */
  logic [DEPTH-1:0][W-1:0] entry = '0;
  /* verilator lint_on PROCASSINIT */

`ifdef FAULT_INJECT
  // UPSET HOOK
  int unsigned upset_index;
  bit [W-1:0] upset_mask;
  int unsigned upset_count;
  int unsigned upset_taken;

  task automatic upset(input int index, input int bit_index);
    upset_index = index;
    upset_mask  = W'(1) << bit_index;
    upset_count++;
  endtask

  always_ff @(posedge wclk) begin
    upset_taken <= upset_count;
    if (upset_count != upset_taken) entry[upset_index] <= entry[upset_index] ^ upset_mask;
    if (write) entry[waddr] <= wdata;
  end
`else
  always_ff @(posedge wclk)
    if (write) entry[waddr] <= wdata;
`endif

  assign rdata        = entry[raddr];
  assign monitor_data = entry[monitor_addr];

endmodule
