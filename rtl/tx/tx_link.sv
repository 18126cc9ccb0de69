// Output link transmitter: FIFO, packet framer, flow control and the geared lanes.
module tx_link (
  // CORE CLOCK DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_request,  // asynchronous request of the core_clk reset
  input  logic [2:0]  core_rst_chains,   // raw chain ends of its synchronizer
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [71:0] tx_code,
  output logic        tx_flush,
  input  logic        training,
  input  logic        high_water_clear,
  input  logic        scrub_step,
  output logic        scrub_wrap,
  output logic        scrub_single,
  output logic        scrub_double,
  output logic [9:0]  scrub_addr,
  output logic [10:0] fifo_level,
  output logic [10:0] high_water,
  output logic [23:0] data_packets,
  output logic [23:0] idle_packets,
  output logic [23:0] training_packets,
  output logic [15:0] single_errors,
  output logic [15:0] double_errors,
  output logic        read_double,
  output logic        frame_sent,
  output logic        frame_dropped,
  output logic        training_active,
  output logic        link_ready,
  output logic        gearing_ready,
  output logic        mismatch,

  // TRANSMIT CLOCKS
  input  logic        tx_rst_in,         // asynchronous reset request of the tx_clk domain
  input  logic        tx_eclk,           // PLL C output, before the edge clock gate
  output logic        tx_clk,            // 140 MHz divided clock of the transmitter
  output logic [39:0] link_word,         // tx_clk, the word entering the output registers

  // PINS
  output logic [9:0]  lane,
  output logic        lane_clock,
  input  logic        mm_ready
);

  logic eclk_stop;
  logic gearing_reset;

  tx_core core (
    .core_clk, .core_rst_request, .core_rst_chains, .tx_valid, .tx_ready, .tx_code, .tx_flush, .training,
    .high_water_clear, .scrub_step, .scrub_wrap, .scrub_single, .scrub_double, .scrub_addr,
    .fifo_level, .high_water, .data_packets, .idle_packets, .training_packets,
    .single_errors, .double_errors, .read_double, .frame_sent, .frame_dropped, .training_active, .link_ready, .gearing_ready,
    .mismatch, .tx_rst_in, .tx_clk, .eclk_stop, .gearing_reset, .link_word, .mm_ready
  );

  tx_io io (
    .tx_eclk, .eclk_stop, .gearing_reset, .tx_clk, .link_word, .lane, .lane_clock
  );

endmodule
