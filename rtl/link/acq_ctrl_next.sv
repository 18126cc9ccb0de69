// Next-state logic of the acquisition control.
module acq_ctrl_next
  import link_pkg::*;
#(
  parameter int WAIT_LIMIT = 1000,   // periods from sample clock start before a partial set may start
  parameter int FLUSH      = 32,     // periods after lock and after the last frame
  parameter int ALIGN_WAIT = 60      // periods after the first aligned link before calibrating a subset
) (
  input  acq_ctrl_t   current,
  input  acq_held_t   held,

  // CONFIGURATION
  input  logic        acq_enable,
  input  logic        acq_start,
  input  logic        acq_stop,
  input  logic [3:0]  link_mask,
  input  logic [19:0] clamped,          // frame length less one, clamped for the mask
  input  logic [1:0]  frame_class,
  input  logic        status_clear,

  // LINKS
  input  logic [3:0]  aligned,
  input  logic [11:0] arrival,
  input  logic [2:0]  reference,        // arrival of the lowest aligned link of the mask
  input  logic [2:0]  count,            // from the first calibration stage: number of links
  input  logic signed [5:0] sum,        // and the sum of their differences from the reference
  input  logic [3:0]  relock_edge,
  input  logic [3:0]  word_good,        // locked data word shown this period

  // QUEUES
  input  logic [3:0]  buffer_ready,
  input  logic [3:0]  buffer_room,      // at least two free entries
  input  logic        event_ready,

  output acq_ctrl_t   next,
  output acq_held_t   held_next,
  output logic        event_push,
  output logic [31:0] event_data
);

  logic [1:0]  slot;
  logic        tick;
  logic        cut_pulse;
  logic        opening;
  logic [3:0]  refused;
  logic [3:0]  raised, flags, flags_next;
  logic        requested, clearing;

  assign slot    = current.slot;
  assign tick    = (current.phase == 2'd3);
  assign refused = current.write_links & ~buffer_ready;

  // A frame opens in read slot 0 and its first words are prepared in the same cycle. Every
  // event is decided in the slot before it is queued, so the queue's readiness is the only
  // live term in the push. The room was taken in slot 3, when nothing is written.
  assign opening = (current.mode == ACQ_RUN) && (slot == 2'd0) && current.open_due && event_ready;

  // CALIBRATION
  // The links' flags and phases are registered first, then come four stages: the reference
  // link, the sum of the phase differences, the floor of their mean, and the spread check
  // and the boundary.
  // A result is used only when every stage saw the present set of links.
  logic [3:0] candidates;
  logic       spread_ok;
  logic [2:0] boundary;
  logic       window_high;
  logic [1:0] read_step;
  logic       cal_stable;

  // The calibration control uses the registered flags, so the links' routes end at a flop.
  assign candidates = link_mask & current.cal_aligned;

  // A link is within two steps of the mean m = q + f / n (q the floor, f the remainder)
  // when its difference d satisfies d - q <= 2 and q - d <= 2, or q - d <= 1 when f > 0.
  always_comb begin
    logic signed [4:0] offset;
    spread_ok = 1'b1;
    for (int link = 0; link < 4; link++) begin
      offset = 5'(phase_delta(current.cal_arrival[3*link +: 3], current.cal_origin)) - 5'($signed(current.cal_mean));
      if (current.cal_links_mean[link]
          && (offset > 5'sd2 || offset < (current.cal_exact ? -5'sd2 : -5'sd1)))
        spread_ok = 1'b0;
    end
  end

  assign boundary    = current.cal_boundary;
  assign window_high = !boundary[0];
  assign read_step   = 2'((boundary + (window_high ? 3'd6 : 3'd5)) >> 1);
  assign cal_stable  = (current.cal_links == candidates)
                    && (current.cal_links_sum == candidates) && (current.cal_links_mean == candidates)
                    && (current.cal_links_checked == candidates);

  always_comb begin
    next             = current;
    held_next        = held;
    next.write_links = 4'h0;
    next.gap_due     = 1'b0;
    next.close_due   = 1'b0;
    next.open_due    = 1'b0;
    event_push   = 1'b0;
    event_data   = '0;
    cut_pulse    = 1'b0;

    // The events below mark their flags raised in this cycle. The sticky flags are
    // formed from them at the end.
    next.flag_spread = 1'b0;
    next.flag_recal  = 1'b0;
    next.flag_relock = 1'b0;
    next.flag_cut    = 1'b0;

    // SAMPLE COUNTER
    next.phase = current.phase + 2'd1;

    // STOP REQUESTS
    if (current.mode != ACQ_IDLE && (acq_stop || !acq_enable)) next.stop_pending = 1'b1;

    // FLAGS
    if (|relock_edge) begin
      next.flag_relock     = 1'b1;
      next.latency_pending = 1'b1;
    end

    // CALIBRATION
    next.cal_aligned       = aligned;
    next.cal_arrival       = arrival;
    next.cal_links         = link_mask & current.cal_aligned;
    next.cal_reference     = reference;
    next.cal_links_sum     = current.cal_links;
    next.cal_sum_origin    = current.cal_reference;
    next.cal_count         = count;
    next.cal_sum           = sum;
    next.cal_links_mean    = current.cal_links_sum;
    next.cal_origin        = current.cal_sum_origin;
    next.cal_mean          = 4'(floor_divide(current.cal_sum, current.cal_count));
    next.cal_exact         = divides(current.cal_sum, current.cal_count);
    next.cal_links_checked = current.cal_links_mean;
    next.cal_ok            = spread_ok;
    next.cal_boundary      = current.cal_origin + current.cal_mean[2:0] + 3'd4;

    if (!held.valid && current.mode != ACQ_IDLE && candidates != 4'h0) begin
      next.align_seen = 1'b1;
      if (tick && current.align_wait != 7'h7F) next.align_wait = current.align_wait + 7'd1;
      if (cal_stable && (candidates == link_mask
                         || (current.align_seen && current.align_wait >= 7'(ALIGN_WAIT)))) begin
        if (current.cal_ok) begin
          held_next.valid       = 1'b1;
          held_next.seen        = 1'b1;
          held_next.read_phase  = read_step;
          held_next.window_high = window_high;
          held_next.boundary    = boundary;
          held_next.links       = candidates;
          if (held.seen) begin
            next.flag_recal      = 1'b1;
            next.latency_pending = 1'b1;
          end
        end else begin
          next.flag_spread = 1'b1;
        end
      end
    end
    if (held.valid || current.mode == ACQ_IDLE) begin
      next.align_seen = 1'b0;
      next.align_wait = '0;
    end

    // ACQUISITION SEQUENCE
    case (current.mode)
      ACQ_IDLE: begin
        next.stop_pending = 1'b0;
        next.count        = '0;
        if (acq_start && acq_enable) begin
          next.mode = ACQ_WAIT;
          // A different set of links recomputes the boundary at this lock.
          if (held.valid && held.links != link_mask) held_next.valid = 1'b0;
        end
      end

      ACQ_WAIT: begin
        if (current.stop_pending) begin
          next.mode  = ACQ_STOP;
          next.count = '0;
        end else if (tick) begin
          if (current.count != 11'h7FF) next.count = current.count + 11'd1;
          if (link_mask != 4'h0 && held.valid
              && ((link_mask & ~word_good) == 4'h0
                  || (current.count >= 11'(WAIT_LIMIT) && (link_mask & word_good) != 4'h0))) begin
            next.mode  = ACQ_GATE;
            next.count = '0;
          end
        end
      end

      ACQ_GATE: begin
        if (current.stop_pending) begin
          next.mode  = ACQ_STOP;
          next.count = '0;
        end else if (tick) begin
          next.count = current.count + 11'd1;
          if (current.count == 11'(FLUSH - 1)) next.mode = ACQ_RUN;
        end
      end

      // Read slot 0 opens a frame and prepares links 0 and 1, slot 1 writes them, queues
      // the gap event and prepares links 2 and 3, slot 2 writes those, and slot 3 closes
      // the frame after its last word.
      ACQ_RUN: begin
        if (refused != 4'h0 && !current.cut) begin
          next.cut      = 1'b1;
          next.flag_cut = 1'b1;
          cut_pulse     = 1'b1;
        end
        case (slot)
          2'd0: begin
            if (opening) begin
              event_push        = 1'b1;
              event_data        = {2'b01, 2'b00, link_mask, frame_class, 2'b00, clamped};
              next.frame_open   = 1'b1;
              next.period       = '0;
              next.last         = clamped;
              next.frame_mask   = link_mask;
              next.frame_class  = frame_class;
              next.cut          = 1'b0;
              next.complete     = 1'b0;
              next.gapped       = link_mask & ~word_good;
              next.gap_new      = link_mask & ~word_good;
              next.gap_due      = (link_mask & ~word_good) != 4'h0;
              next.write_links  = link_mask & 4'b0011;
            end else if (current.stop_pending && !current.frame_open) begin
              next.mode  = ACQ_STOP;
              next.count = '0;
            end else if (current.frame_open && !current.cut) begin
              if ((current.frame_mask & ~buffer_ready) != 4'h0 || !event_ready) begin
                next.cut      = 1'b1;
                next.flag_cut = 1'b1;
                cut_pulse     = 1'b1;
              end else begin
                next.gapped      = current.gapped | (current.frame_mask & ~word_good);
                next.gap_new     = current.frame_mask & ~current.gapped & ~word_good;
                next.gap_due     = (current.frame_mask & ~current.gapped & ~word_good) != 4'h0;
                next.write_links = current.frame_mask & 4'b0011;
              end
            end
          end

          // A gap event is queued even when the writes of this cycle are refused, because
          // the frame is then cut and closed with its reset flag anyway.
          2'd1: begin
            if (current.gap_due) begin
              if (event_ready) begin
                event_push = 1'b1;
                event_data = {2'b11, 2'b00, current.gap_new, 4'h0, current.period};
              end else begin
                next.cut      = 1'b1;
                next.flag_cut = 1'b1;
                cut_pulse     = 1'b1;
              end
            end
            if (current.frame_open && !current.cut && refused == 4'h0)
              next.write_links = current.frame_mask & 4'b1100;
          end

          2'd2: begin
            if (current.frame_open && !current.cut && refused == 4'h0) begin
              next.period = current.period + 20'd1;
              if (current.period == current.last) next.complete = 1'b1;
            end
            next.close_due = current.frame_open && (current.complete || current.period == current.last
                                                    || current.stop_pending || current.cut || refused != 4'h0);
          end

          // A close that the event queue refuses is tried again a period later, and the
          // frame is cut meanwhile so that no word is written past it.
          default: begin
            if (current.close_due) begin
              if (current.period == 20'd0) begin
                // Cut before its first word: only a joint flush does this, and the flush
                // has taken the open event with it.
                next.frame_open = 1'b0;
              end else if (event_ready) begin
                event_push           = 1'b1;
                event_data           = {2'b10, current.stop_pending && !current.complete, current.cut,
                                        current.gapped, 2'b00, current.latency_pending, 1'b0,
                                        current.period - 20'd1};
                next.frame_open      = 1'b0;
                next.latency_pending = |relock_edge;
              end else if (!current.cut) begin
                next.cut      = 1'b1;
                next.flag_cut = 1'b1;
                cut_pulse     = 1'b1;
              end
            end
            next.open_due = !next.stop_pending && !next.frame_open && link_mask != 4'h0
                          && (link_mask & ~buffer_room) == 4'h0;
          end
        endcase
      end

      ACQ_STOP: begin
        if (tick) begin
          next.count = current.count + 11'd1;
          if (current.count == 11'(FLUSH - 1)) next.mode = ACQ_IDLE;
        end
      end

      default: next.mode = ACQ_IDLE;
    endcase

    // READ SLOT
    // Kept as a register of its own so that the receivers see it without the subtraction.
    // It follows the held read phase a cycle late, as the receivers' copies do.
    next.slot = next.phase - (held.valid ? held.read_phase : 2'd0);

    // SAMPLE CLOCK
    // The clock starts and stops only at the end of a period, so every pulse is whole.
    if (tick) next.running = (next.mode != ACQ_IDLE);
    next.sample_clock = next.running && !next.phase[1];

    next.count_cut = cut_pulse;

    // STICKY FLAGS
    // The flags cross to core_clk as levels, and the interrupt takes their rising edges,
    // so every level is held for two ingest_clk cycles, longer than two core_clk periods.
    // A clear in the cycle after a rise waits a cycle. Events from the clear's cycle
    // until the flags have been low for two cycles are held and then set their flags, so
    // every event either rises its flag after the clear or finds it set.
    raised    = {next.flag_spread, next.flag_recal, next.flag_relock, next.flag_cut};
    flags     = {current.flag_spread, current.flag_recal, current.flag_relock, current.flag_cut};
    requested = status_clear || current.clear_wait;
    clearing  = requested && !current.flag_rose;
    next.clear_wait = requested && !clearing;
    if (clearing) begin
      flags_next        = 4'h0;
      next.flag_pending = (current.clear_wait ? current.flag_pending : 4'h0) | raised;
    end else if (requested || current.flag_quiet) begin
      flags_next        = flags;
      next.flag_pending = current.flag_pending | raised;
    end else begin
      flags_next        = flags | current.flag_pending | raised;
      next.flag_pending = 4'h0;
    end
    next.flag_quiet = clearing;
    next.flag_rose  = (flags_next & ~flags) != 4'h0;
    {next.flag_spread, next.flag_recal, next.flag_relock, next.flag_cut} = flags_next;
  end

endmodule
