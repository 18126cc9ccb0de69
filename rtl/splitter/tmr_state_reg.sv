// Triplicated register loaded with one next value, with a pipelined disagreement monitor.
module tmr_state_reg #(
  parameter int           W           = 1,
  parameter logic [W-1:0] RESET_VALUE = '0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [W-1:0]      d,          // next value, formed once from one vote
  output logic [2:0][W-1:0] q,          // each copy's own stored value
  output logic              mismatch
);

  // COPIES
  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg_copy #(.W(W), .RESET_VALUE(RESET_VALUE), .VOTE(1'b0)) tmr_copy0 (
    .clk, .rst, .d, .all(q), .stored(q[0]), .q()
  );
  tmr_reg_copy #(.W(W), .RESET_VALUE(RESET_VALUE), .VOTE(1'b0)) tmr_copy1 (
    .clk, .rst, .d, .all(q), .stored(q[1]), .q()
  );
  tmr_reg_copy #(.W(W), .RESET_VALUE(RESET_VALUE), .VOTE(1'b0)) tmr_copy2 (
    .clk, .rst, .d, .all(q), .stored(q[2]), .q()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MONITOR
  // The copies are compared in groups of 16 bits, registered, and the groups ORed a
  // cycle later. A compare of a few hundred bits in one cycle is a tree of six or more
  // LUT levels, deeper than the state paths it watches. The pulse comes two cycles after
  // the upset, one for each cycle in which the copies differ.
  localparam int GROUPS = (W + 15) / 16;

  logic [GROUPS-1:0] group_differs;
  logic [W-1:0]      differs;

  assign differs = (q[0] ^ q[1]) | (q[1] ^ q[2]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group_differs <= '0;
      mismatch      <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++)
        group_differs[group] <= |(differs >> (16 * group) & W'(16'hFFFF));
      mismatch <= |group_differs;
    end

`ifdef FAULT_INJECT
  // UPSET HOOK
  task automatic upset(input int copy, input int bit_index);
    case (copy)
      0:       tmr_copy0.upset(bit_index);
      1:       tmr_copy1.upset(bit_index);
      default: tmr_copy2.upset(bit_index);
    endcase
  endtask
`endif

endmodule
