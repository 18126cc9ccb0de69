// Write side of one link's 16-entry ring, in the link's own clock.
module link_ring (
  input  logic              link_clk,
  input  logic              link_rst,        // asynchronous request
  input  logic [4:0]        lane,

  // FROM THE INGEST SIDE
  input  logic [2:0]        init_copies,     // raw copies of the pointer reset request
  input  logic [2:0]        even_index,      // entries read this cycle, ingest_clk
  input  logic [2:0]        odd_index,

  // TO THE INGEST SIDE
  output logic [10:0]       even_entry,      // {lap, lane 4 pair, ..., lane 0 pair}
  output logic [10:0]       odd_entry,
  output logic [2:0]        activity_copies, // raw copies of a divided link_clk bit
  output logic [2:0]        mismatch_copies  // raw copies of the voter disagreement toggle
);

  // RESET
  // The synchronizer may sit away from the pads, so the capture registers and the write
  // pointer take the reset through a tap of their own.
  logic       rst;
  logic [2:0] link_chains;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync link_reset (.clk(link_clk), .rst_in(link_rst), .rst_out(), .chains(link_chains));
  /* verilator lint_on PINCONNECTEMPTY */

  reset_tap capture_reset (.clk(link_clk), .rst_request(link_rst), .chains(link_chains), .rst);

  // CAPTURE
  logic [4:0] first_bit;
  logic [4:0] second_bit;

  link_capture capture (.link_clk, .rst, .lane, .first_bit, .second_bit);

  // POINTER RESET REQUEST
  logic init;

  tmr_sync #(.W(1)) init_sync (.clk(link_clk), .d(init_copies), .q(init));

  // WRITE POINTER, LAP AND DIVIDER
  // One next value from one vote is loaded into all three copies.
  logic [9:0]      state;
  logic [9:0]      state_next;
  logic [2:0][9:0] state_raw;
  logic            mismatch;

  tmr_vote #(.W(10)) state_vote (.a(state_raw[0]), .b(state_raw[1]), .c(state_raw[2]), .y(state));

  link_ring_next step (.init, .mismatch, .current(state), .next(state_next));

  tmr_reg #(.W(10), .VOTE(1'b0)) write_pointer (
    .clk(link_clk), .rst, .d({3{state_next}}), .q(state_raw), .mismatch
  );

  for (genvar copy = 0; copy < 3; copy++) begin : crossing
    assign activity_copies[copy] = state_raw[copy][7];
    assign mismatch_copies[copy] = state_raw[copy][8];
  end

  // RING ENTRIES
  // Even and odd entries sit in two LUT RAMs of eight words, because the reader takes one
  // of each per cycle. The reads are asynchronous from ingest_clk, and the ring spacing
  // keeps every read at least three entries away from the entry being written.
  // Nothing is written from a link reset until the reader's next pointer reset, so the
  // reset never changes an entry that the reader may still take as data.
  logic [3:0]  pointer;
  logic        lap;
  logic        writing;
  logic [9:0]  pairs;
  logic [10:0] even_ram [8];
  logic [10:0] odd_ram [8];

  assign pointer = state[3:0];
  assign lap     = state[4];
  assign writing = state[9];

  for (genvar index = 0; index < 5; index++) begin : pair
    assign pairs[2*index+1 -: 2] = {first_bit[index], second_bit[index]};
  end

  always_ff @(posedge link_clk)
    if (writing) begin
      if (pointer[0]) odd_ram[pointer[3:1]]  <= {lap, pairs};
      else            even_ram[pointer[3:1]] <= {lap, pairs};
    end

  assign even_entry = even_ram[even_index];
  assign odd_entry  = odd_ram[odd_index];

endmodule
