// Types and constants shared by the link receivers and the acquisition control.
package link_pkg;

  // FRAMING
  localparam logic [15:0] FRAMING_DATA     = 16'hFF00;
  localparam logic [15:0] FRAMING_TRAINING = 16'hFC00;
  localparam logic [15:0] TRAINING_WORD    = 16'hFF00;

  // RING SPACING
  // The search covers the eight offsets with spacings 5 to 12, all inside the nominal
  // window of 5 to 13 entries that keeps three entries of margin in real time.
  localparam logic [3:0] SEARCH_FIRST = 4'd5;
  localparam logic [3:0] SEARCH_LAST  = 4'd12;

  // LINK STATES
  typedef enum logic [2:0] {
    LINK_IDLE    = 3'd0,
    LINK_INIT    = 3'd1,
    LINK_SEARCH  = 3'd2,
    LINK_ALIGNED = 3'd3,
    LINK_CONFIRM = 3'd4,
    LINK_DESKEW  = 3'd5,
    LINK_LOCKED  = 3'd6
  } link_mode_t;

  typedef struct packed {
    link_mode_t mode;
    logic [4:0] timer;
    logic [4:0] position;      // reader position in the write sequence, lap in bit 4
    logic [3:0] spacing;       // nominal write-to-read spacing in entries
    logic [2:0] tries;
    logic [1:0] good;
    logic [1:0] bad;
    logic [2:0] arrival;       // word start in two-bit steps after sample phase 0
    logic [7:0] deskew;        // two bits a data lane: 00 on time, 01 late, 11 early
    logic       deskew_valid;
    logic [1:0] agree;
    logic [1:0] faults;
    logic [3:0] lane_fault;
    logic       init_request;
    logic       activity_last;
    logic [2:0] quiet;
    logic [1:0] slot;          // local copies of the group's read slot and calibration
    logic       cal_valid;
    logic [1:0] read_phase;
    logic       window_high;
    logic       running;
    logic       count_lost;    // counter increments and the relock flag, a cycle after
    logic       count_error;   // their events
    logic       edge_flag;
  } link_ctrl_t;

  localparam int LINK_CTRL_W = $bits(link_ctrl_t);

  function automatic link_ctrl_t link_ctrl_reset();
    link_ctrl_t value;
    value         = '0;
    value.mode    = LINK_IDLE;
    value.spacing = SEARCH_FIRST;
    value.quiet   = 3'd7;
    return value;
  endfunction

  localparam link_ctrl_t LINK_CTRL_RESET = link_ctrl_reset();

  // Deskew code of one lane from the three candidate windows
  function automatic logic [2:0] deskew_code(input logic early, input logic zero, input logic late);
    // {found, code}
    if (zero)       return 3'b100;
    else if (late)  return 3'b101;
    else if (early) return 3'b111;
    else            return 3'b000;
  endfunction

  // Spacing of a word that starts at arrival when words are read from sample phase read_phase,
  // lifted into the held window [low, low + 7]
  function automatic logic [3:0] operating_spacing(input logic [2:0] arrival, input logic [1:0] read_phase,
                                                   input logic window_high);
    logic [3:0] low;
    logic [2:0] offset;
    low    = window_high ? 4'd6 : 4'd5;
    offset = 3'({read_phase, 1'b0} - arrival - low[2:0]);
    return low + 4'(offset);
  endfunction

  // ACQUISITION STATES
  typedef enum logic [2:0] {
    ACQ_IDLE = 3'd0,   // sample clock stopped
    ACQ_WAIT = 3'd1,   // sample clock running, waiting for lock
    ACQ_GATE = 3'd2,   // flush count after lock
    ACQ_RUN  = 3'd3,   // frames back to back
    ACQ_STOP = 3'd4    // flush count after the last frame
  } acq_mode_t;

  typedef struct packed {
    acq_mode_t   mode;
    logic [1:0]  phase;          // ingest sample counter
    logic [1:0]  slot;           // read slot, the sample phase less the read phase
    logic        running;        // sample clock on
    logic        sample_clock;   // registered fe_sclk
    logic        stop_pending;
    logic [10:0] count;          // periods in the wait, gate and stop states
    logic        frame_open;
    logic [19:0] period;         // periods written in the open frame
    logic [19:0] last;           // clamped length less one
    logic [3:0]  frame_mask;
    logic [1:0]  frame_class;
    logic [3:0]  gapped;
    logic [3:0]  gap_new;        // links whose filler starts in this period
    logic [3:0]  write_links;    // link buffer writes of this cycle, prepared the cycle before
    logic        open_due;       // events decided in the slot before they are queued
    logic        gap_due;
    logic        close_due;
    logic        complete;       // the frame's last period has been prepared
    logic        cut;            // a link buffer or the event queue refused the frame
    logic        count_cut;      // cut counter increment, a cycle after the cut
    logic        latency_pending;
    logic        align_seen;
    logic [6:0]  align_wait;
    logic        flag_spread;
    logic        flag_recal;
    logic        flag_relock;
    logic        flag_cut;
    logic [3:0]  flag_pending;   // events held while the flags are low after a clear
    logic        flag_quiet;     // a clear took the flags low at this edge
    logic        flag_rose;      // a flag rose at this edge
    logic        clear_wait;     // a clear waits for a risen flag's second cycle
    logic [3:0]  cal_aligned;    // calibration pipeline, the links' flags and phases
    logic [11:0] cal_arrival;
    logic [3:0]  cal_links;      // first stage
    logic [2:0]  cal_reference;
    logic [3:0]  cal_links_sum;  // second stage
    logic [2:0]  cal_sum_origin;
    logic [2:0]  cal_count;
    logic [5:0]  cal_sum;
    logic [3:0]  cal_links_mean; // third stage
    logic [2:0]  cal_origin;
    logic [3:0]  cal_mean;       // floor of the mean difference
    logic        cal_exact;      // the mean is a whole step
    logic [3:0]  cal_links_checked; // fourth stage
    logic        cal_ok;
    logic [2:0]  cal_boundary;
  } acq_ctrl_t;

  localparam int ACQ_CTRL_W = $bits(acq_ctrl_t);

  // Calibration held across clock stops and ingest resets, cleared at power-up only
  typedef struct packed {
    logic       valid;
    logic       seen;          // a calibration was made since power-up
    logic [1:0] read_phase;
    logic       window_high;   // spacing window 6 to 13 instead of 5 to 12
    logic [2:0] boundary;      // boundary at this step plus one half, after sample phase 0
    logic [3:0] links;
  } acq_held_t;

  localparam int ACQ_HELD_W = $bits(acq_held_t);

  // Frame length limit less one for n links, 512 * floor(1024 / n) - 1
  function automatic logic [19:0] length_limit(input logic [3:0] mask);
    case ($countones(mask))
      1:       return 20'd524287;
      2:       return 20'd262143;
      3:       return 20'd174591;
      default: return 20'd131071;
    endcase
  endfunction

  // Circular difference of two arrival phases, -4 to 3 steps
  function automatic logic signed [3:0] phase_delta(input logic [2:0] phase, input logic [2:0] origin);
    logic [2:0] difference;
    difference = phase - origin;
    return $signed({difference[2], difference});
  endfunction

  // Division by three is written as comparisons with constants, so synthesis builds a
  // shallow table instead of a divider.

  // Whether count divides sum, for sums of -16 to 12 and counts of 1 to 4
  function automatic logic divides(input logic signed [5:0] sum, input logic [2:0] count);
    logic by_three;
    by_three = 1'b0;
    for (int multiple = -6; multiple <= 4; multiple++)
      if (sum == 6'(3 * multiple)) by_three = 1'b1;
    case (count)
      3'd2:    return !sum[0];
      3'd3:    return by_three;
      3'd4:    return sum[1:0] == 2'b00;
      default: return 1'b1;
    endcase
  endfunction

  // floor(sum / count) for sums of -16 to 12 and counts of 1 to 4
  function automatic logic signed [5:0] floor_divide(input logic signed [5:0] sum, input logic [2:0] count);
    logic signed [5:0] third;
    third = -6'sd6;
    for (int multiple = -5; multiple <= 4; multiple++)
      if (sum >= 6'(3 * multiple)) third = 6'(multiple);
    case (count)
      3'd2:    return sum >>> 1;
      3'd3:    return third;
      3'd4:    return sum >>> 2;
      default: return sum;
    endcase
  endfunction

endpackage
