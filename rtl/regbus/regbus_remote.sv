// Status words and double-error reports of one clock domain away from the register bus.
module regbus_remote
  import regbus_pkg::*;
#(
  parameter int WORDS   = 8,
  parameter int SOURCES = 1
) (
  input  logic                       clk,
  input  logic                       rst,

  // READ REQUEST
  input  logic                       request_valid,
  input  logic                       request_toggle,
  input  logic [$clog2(WORDS)-1:0]   request_index,
  input  logic [WORDS-1:0][31:0]     status,

  // DOUBLE ERRORS
  input  logic [SOURCES-1:0]         double_valid,    // pulses, lowest index kept first
  input  logic [SOURCES-1:0][31:0]   double_entry,
  input  logic [2:0]                 taken_raw,       // copies of the core's taken toggle

  // RESPONSE
  output logic [67:0]                response,        // {request valid and toggle, word, report valid and toggle, entry}
  output logic                       mismatch
);

  // REPORT STATE
  // The toggle is never reset, so a reset here cannot make an old report look new.
  logic [2:0]      toggle_copies;
  logic [2:0][1:0] flags_copies;
  logic            toggle_q, toggle_d;
  logic [1:0]      flags_q, flags_d;      // {valid, lost}
  logic [1:0]      state_mismatch;
  logic            taken;

  tmr_reg #(.W(1), .VOTE(1'b0)) report_toggle (
    .clk, .rst(1'b0), .d({3{toggle_d}}), .q(toggle_copies), .mismatch(state_mismatch[0])
  );
  tmr_vote #(.W(1)) report_toggle_vote (.a(toggle_copies[0]), .b(toggle_copies[1]), .c(toggle_copies[2]), .y(toggle_q));

  tmr_reg #(.W(2), .VOTE(1'b0)) report_flags (
    .clk, .rst, .d({3{flags_d}}), .q(flags_copies), .mismatch(state_mismatch[1])
  );
  tmr_vote #(.W(2)) report_flags_vote (.a(flags_copies[0]), .b(flags_copies[1]), .c(flags_copies[2]), .y(flags_q));

  tmr_sync #(.W(1)) taken_sync (.clk, .d(taken_raw), .q(taken));

  logic any, more;
  logic valid, lost, freed, load;

  // Reports are refused in reset, because the toggle takes no reset and a report
  // flag may still hold its power-up value at the first edge.
  assign any  = |double_valid && !rst;
  assign more = (double_valid & (double_valid - 1'b1)) != '0;

  assign {valid, lost} = flags_q;
  assign freed         = valid && (taken == toggle_q);
  assign load          = any && (!valid || freed);
  assign toggle_d      = load ? !toggle_q : toggle_q;
  assign flags_d       = {load || (valid && !freed), load ? 1'b0 : (lost || any)};

  // ENTRY
  logic [31:0] entry, chosen;

  logic [SOURCES-1:0] first;

  assign first = double_valid & ~(double_valid - 1'b1);

  always_comb begin
    chosen = '0;
    for (int source = 0; source < SOURCES; source++)
      chosen |= {32{first[source]}} & double_entry[source];
  end

  always_ff @(posedge clk)
    if (load) begin
      entry             <= chosen;
      entry[ENTRY_LOST] <= chosen[ENTRY_LOST] || more || lost;
    end

  assign response = {request_valid, request_toggle, status[request_index], valid, toggle_q, entry};

  always_ff @(posedge clk or posedge rst)
    if (rst) mismatch <= 1'b0;
    else     mismatch <= |state_mismatch;

endmodule
