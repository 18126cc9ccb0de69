// Transmitter events carried from tx_clk to core_clk and counted there.
module tx_status #(
  parameter int PACKET_W = 24,
  parameter int ERROR_W  = 16
) (
  // TX CLOCK DOMAIN
  input  logic                tx_clk,
  input  logic                tx_rst,
  input  logic [2:0][4:0]     events,          // per copy {frame dropped, frame sent, training, idle, data}
  input  logic [2:0]          training_raw,
  input  logic                read_single,     // FIFO traffic reads
  input  logic                read_double,
  input  logic                tx_mismatch,

  // CORE CLOCK DOMAIN
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                scrub_single,
  input  logic                scrub_double,
  output logic [PACKET_W-1:0] data_packets,
  output logic [PACKET_W-1:0] idle_packets,
  output logic [PACKET_W-1:0] training_packets,
  output logic [ERROR_W-1:0]  single_errors,
  output logic [ERROR_W-1:0]  double_errors,
  output logic                training_active,
  output logic                read_double_seen, // pulse, a traffic read found a double error
  output logic                frame_sent,       // pulse
  output logic                frame_dropped,    // pulse
  output logic                tx_mismatch_seen, // pulse, a tx_clk voter disagreed
  output logic                mismatch
);

  function automatic logic [2:0] gray_binary(input logic [2:0] gray);
    return {gray[2], ^gray[2:1], ^gray};
  endfunction

  function automatic logic [2:0] gray_next(input logic [2:0] gray, input logic step);
    logic [2:0] value;
    value = gray_binary(gray) + 3'(step);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] gray_delta(input logic [2:0] now, input logic [2:0] earlier);
    return 2'(gray_binary(now) - gray_binary(earlier));
  endfunction

  // EVENT REGISTERS
  // Toggles and Gray counters cross the clock boundary, so they are never reset.
  // Each event toggles one bit, packets at most every 129 cycles and frames at most
  // every four. Read errors and voter disagreements can come every cycle, so they
  // step 3-bit Gray counters. Two core_clk samples are at most three steps apart,
  // which the code holds. Each copy takes its own copy's events, which keeps a voter
  // off the path from the framer.
  localparam int EW = 15;

  logic [2:0][EW-1:0] event_d, event_q, event_raw;
  logic               event_mismatch;

  // Bit 14 holds the disagreements of the last cycle, so the Gray counter does not
  // wait for the OR of every copy compare. Disagreements and read errors are ignored
  // while tx_clk is in reset, because tx_clk first runs after the power-up reset and a
  // flag may hold its power-up value until that first edge clears it.
  tmr_reg_tap #(.W(EW)) event_state (
    .clk(tx_clk), .rst(1'b0), .d(event_d), .q(event_q), .stored(event_raw), .mismatch(event_mismatch)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic_tx
    logic [4:0] toggles;
    logic [2:0] single_gray, double_gray, mismatch_gray;
    logic       disagreed;

    assign {disagreed, mismatch_gray, double_gray, single_gray, toggles} = event_q[copy];
    assign event_d[copy] = {(tx_mismatch || event_mismatch) && !tx_rst,
                            gray_next(mismatch_gray, disagreed),
                            gray_next(double_gray, read_double && !tx_rst),
                            gray_next(single_gray, read_single && !tx_rst),
                            toggles ^ events[copy]};
  end

  // CROSSING
  logic [EW-1:0]      synced;
  logic [2:0][EW-1:0] raw;

  for (genvar copy = 0; copy < 3; copy++) begin : bundle
    assign raw[copy] = {training_raw[copy], event_raw[copy][EW-2:0]};
  end

  tmr_sync #(.W(EW)) to_core (.clk(core_clk), .d(raw), .q(synced));

  assign training_active = synced[EW-1];

  // PREVIOUS SAMPLE
  // Not reset, so the first sample after a reset of core_clk shows no false event.
  localparam int SW = EW - 1;

  logic [2:0][SW-1:0] previous_q;
  logic [SW-1:0]      previous;
  logic               previous_mismatch;

  tmr_reg #(.W(SW), .VOTE(1'b0)) previous_sample (
    .clk(core_clk), .rst(1'b0), .d({3{synced[SW-1:0]}}), .q(previous_q), .mismatch(previous_mismatch)
  );

  tmr_vote #(.W(SW)) previous_vote (.a(previous_q[0]), .b(previous_q[1]), .c(previous_q[2]), .y(previous));

  // COUNTERS
  // The counters run free and wrap, and the host takes differences. Each copy forms
  // its next value from its own vote. One shared adder would feed all three copies
  // from one carry chain, and the packer then pairs the chain with flip-flops of more
  // than one copy, which the floorplan cannot keep apart.
  localparam int CW = 3 * PACKET_W + 2 * ERROR_W;

  logic [2:0][CW-1:0] count_q, count_next;
  logic [CW-1:0]      count;
  logic [2:0][3:0]    pulse_q;
  logic [3:0]         pulse, pulse_next;
  logic [1:0]         count_mismatch;

  tmr_reg #(.W(CW)) counters (
    .clk(core_clk), .rst(core_rst), .d(count_next), .q(count_q), .mismatch(count_mismatch[0])
  );
  tmr_reg #(.W(4), .VOTE(1'b0)) pulses (
    .clk(core_clk), .rst(core_rst), .d({3{pulse_next}}), .q(pulse_q), .mismatch(count_mismatch[1])
  );

  assign count = count_q[0];
  tmr_vote #(.W(4))  pulse_vote (.a(pulse_q[0]), .b(pulse_q[1]), .c(pulse_q[2]), .y(pulse));

  logic [4:0]          toggled;
  logic [1:0]          single_step, double_step;
  logic                mismatch_step;

  assign toggled       = synced[4:0] ^ previous[4:0];
  assign single_step   = gray_delta(synced[7:5], previous[7:5]);
  assign double_step   = gray_delta(synced[10:8], previous[10:8]);
  assign mismatch_step = synced[13:11] != previous[13:11];

  for (genvar copy = 0; copy < 3; copy++) begin : count_copy
    logic [PACKET_W-1:0] data_count, idle_count, training_count;
    logic [ERROR_W-1:0]  single_count, double_count;

    assign {data_count, idle_count, training_count, single_count, double_count} = count_q[copy];
    assign count_next[copy] = {data_count + PACKET_W'(toggled[0]),
                               idle_count + PACKET_W'(toggled[1]),
                               training_count + PACKET_W'(toggled[2]),
                               single_count + ERROR_W'(3'(single_step) + 3'(scrub_single)),
                               double_count + ERROR_W'(3'(double_step) + 3'(scrub_double))};
  end

  assign pulse_next = {mismatch_step, toggled[4], toggled[3], double_step != 2'd0};

  assign {data_packets, idle_packets, training_packets, single_errors, double_errors} = count;
  assign {tx_mismatch_seen, frame_dropped, frame_sent, read_double_seen} = pulse;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) mismatch <= 1'b0;
    else          mismatch <= previous_mismatch || |count_mismatch;

endmodule
