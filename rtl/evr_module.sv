// Module unit: window gather, depth bin, clustering and gain lookups
//
// Each hit from the receiver FIFO takes four cycles: flags, decision, ageing,
// store. A window that closes is copied to the clustering stage, which picks
// one anode hit at a time straight into the lane request register once the
// depth bin is known. A hit is picked only while the request register is
// empty, so the correction unit has at most one lookup to match at a time,
// and only while the correction unit has a free record slot.
module evr_module
  import evr_pkg::*;
#(
  parameter int MODULE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         scan_en,

  // receiver FIFO
  input  logic         hit_valid,
  input  logic [35:0]  hit_word,
  output logic         hit_pop,
  input  logic [AGE_WIDTH-1:0] hit_age,

  // configuration
  input  logic [11:0]  trigger_threshold,
  input  logic [11:0]  window_length,
  input  logic [11:0]  pretrigger_length,
  input  logic [15:0]  timeout,
  input  logic [15:0]  tick_divider,
  input  logic [119:0] depth_thresholds,
  input  logic [7:0]   cycle_count,
  input  logic         timebase_epoch,

  // lookup lane
  output logic         lane_req_valid,
  output logic [2:0]   lane_req_bank,
  output logic [8:0]   lane_req_addr,
  output logic         lane_req_half,
  input  logic         lane_req_grant,

  // descriptors to correction
  output logic         desc_valid,
  output logic [11:0]  desc_amplitude,
  output logic         desc_last,
  output logic [6:0]   desc_pixel,
  output logic [4:0]   desc_size,
  output logic [15:0]  desc_ts,
  output logic [3:0]   desc_depth,
  output logic         desc_truncated,
  output logic         desc_no_cathode,
  output logic [7:0]   desc_close_stamp,
  output logic [AGE_WIDTH-1:0] desc_age,
  output logic         desc_issue,
  input  logic         desc_record_credit,

  // to the merge through correction
  output logic [15:0]  horizon,
  output logic [AGE_WIDTH-1:0] horizon_age,
  output logic         idle,
  output logic         stamp_aged,

  // counter events
  output logic         hit_accepted,
  output logic         hit_truncated,
  output logic         hit_late
);

  localparam int D = WINDOW_DEPTH;
  localparam int SUM_WIDTH = 12 + $clog2(D);

  // Must match the record slots of evr_correct
  localparam int RECORD_CREDITS = 4;

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] DECIDE = 2'd1;
  localparam logic [1:0] AGE = 2'd2;
  localparam logic [1:0] STORE = 2'd3;

  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  function automatic logic [3:0] pixel_row(input logic [6:0] pixel);
    logic [3:0] row;
    row = '0;
    for (int r = 1; r < 12; r++) begin
      if (pixel >= 7'(11 * r)) begin
        row = 4'(r);
      end
    end
    return row;
  endfunction

  // Hit fields
  logic        hit_cathode;
  logic [6:0]  hit_pixel;
  logic [11:0] hit_amplitude;
  logic [15:0] hit_ts;
  logic [3:0]  hit_row;

  assign hit_cathode = hit_word[35];
  assign hit_pixel = hit_word[34:28];
  assign hit_amplitude = hit_word[27:16];
  assign hit_ts = hit_word[15:0];
  assign hit_row = pixel_row(hit_pixel);

  // Intake state
  logic [1:0]  state;
  logic        flag_trigger;
  logic        flag_newest;
  logic        flag_above;
  logic        flag_below;
  logic [3:0]  new_row;
  logic [3:0]  new_col;
  logic        path_idle;
  logic        path_late;
  logic        new_aged;
  logic [15:0] limit;

  // The window end stays as LAST_END once the window has closed
  logic        window_open;
  logic        window_truncated;
  logic [15:0] window_ts;
  logic [15:0] window_upper;
  logic        last_end_valid;
  logic [15:0] newest;
  logic        newest_valid;
  logic [15:0] timeout_count;
  logic [AGE_WIDTH-1:0] newest_age;
  logic [AGE_WIDTH-1:0] window_age;
  logic        newest_stale;
  logic        window_stale;
  logic        age_hold;
  logic        span_done;

  // Intake decisions
  logic        close_ok;
  logic        need_close;
  logic        decide;
  logic        decide_idle;
  logic        decide_late;
  logic [15:0] newest_next;
  logic        finish;
  logic        store;
  logic        open_window;
  logic        truncate;
  logic        late;
  logic        quiet;
  logic        stalled;
  logic        expired;
  logic        timeout_hold;
  logic        close;
  logic        flush;
  logic        discard;
  logic        discard_newer;

  // Window buffer
  logic [D-1:0]           valid;
  logic                   slot_free;
  logic                   room_candidate;
  logic                   room_window;
  logic                   settled;
  logic [SUM_WIDTH-1:0]   anode_sum;
  logic [SUM_WIDTH-1:0]   cathode_sum;
  logic                   has_cathode;
  logic [D-1:0][3:0]      entry_row;
  logic [D-1:0][3:0]      entry_col;
  logic [D-1:0][11:0]     entry_amplitude;
  logic [D-1:0]           entry_cathode;

  // Processing stage
  logic        cluster_busy;
  logic        cluster_ready;
  logic        depth_ready;
  logic [3:0]  depth_now;
  logic        pick_enable;
  logic        pick;
  logic [3:0]  pick_row;
  logic [3:0]  pick_col;
  logic        emit_valid;
  logic [11:0] emit_amplitude;
  logic        emit_first;
  logic        emit_last;
  logic        processing_clk;
  logic [15:0] processing_ts;
  logic        processing_truncated;
  logic        processing_no_cathode;
  logic [7:0]  processing_stamp;
  logic [AGE_WIDTH-1:0] processing_age;
  logic [2:0]  record_credits;

  // Flags of the hit at the FIFO head
  // They load in every cycle. The hit stays at the head until its store, and
  // NEWEST and the window end change only at the edges after their last use.
  always_ff @(posedge clk) begin
    flag_trigger <= !hit_cathode && hit_amplitude >= trigger_threshold;
    flag_newest <= !newest_valid || older(newest, hit_ts);
    flag_above <= older(window_upper, hit_ts);
    new_row <= hit_row;
    new_col <= 4'(hit_pixel - {hit_row, 3'b000} - {2'b00, hit_row, 1'b0} - {3'b000, hit_row});
  end

  // Decision
  assign close_ok = !cluster_busy && !emit_valid && settled && depth_ready;
  assign need_close = window_open && flag_above;
  assign decide = state == DECIDE && (!need_close || close_ok);
  assign decide_idle = !window_open || need_close;
  assign decide_late = decide_idle ? (!need_close && last_end_valid && !flag_above) : flag_below;
  assign newest_next = (need_close || flag_newest) ? hit_ts : newest;

  // Timestamp limit: the window start while waiting, the ageing limit after
  // the decision, then the window end that a trigger would set
  logic        limit_clk;
  logic [15:0] limit_base;
  logic [15:0] limit_addend;

  evr_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (state == WAIT || decide || state == AGE),
    .test_enable (scan_en),
    .gclk        (limit_clk)
  );

  always_comb begin
    if (state == AGE) begin
      limit_base = hit_ts;
      limit_addend = {4'd0, window_length};
    end else if (state == WAIT) begin
      limit_base = window_ts;
      limit_addend = ~{4'd0, pretrigger_length};
    end else begin
      limit_base = newest_next;
      limit_addend = ~{4'd0, pretrigger_length};
    end
  end

  always_ff @(posedge limit_clk) begin
    limit <= limit_base + limit_addend + {15'd0, state != AGE};
  end

  // One comparison with the limit serves the window start in the decision
  // and the ageing limit after it
  assign flag_below = older(hit_ts, limit);

  always_ff @(posedge clk) begin
    if (decide) begin
      path_idle <= decide_idle;
      path_late <= decide_late;
    end
    if (state == AGE) begin
      new_aged <= flag_below;
    end
  end

  // Store
  always_comb begin
    finish = 1'b0;
    store = 1'b0;
    open_window = 1'b0;
    truncate = 1'b0;
    late = 1'b0;
    if (state == STORE) begin
      if (path_late) begin
        finish = 1'b1;
        late = 1'b1;
      end else if (path_idle) begin
        if (new_aged) begin
          finish = 1'b1;
          late = 1'b1;
        end else if (flag_trigger) begin
          finish = slot_free;
          store = slot_free;
          open_window = slot_free;
        end else if (room_candidate) begin
          finish = slot_free;
          store = slot_free;
        end else begin
          finish = 1'b1;
        end
      end else if (room_window) begin
        finish = slot_free;
        store = slot_free;
      end else begin
        finish = 1'b1;
        truncate = 1'b1;
      end
    end
  end

  assign hit_pop = finish;

  // Timeout
  // An expired count acts before the next hit is taken, and a window that
  // times out while the processing stage is busy holds the intake until it
  // can close.
  assign quiet = state == WAIT && !hit_valid;
  assign stalled = cluster_ready && depth_ready && record_credits == 3'd0;
  assign timeout_hold = expired && (window_open ? span_done : |valid);
  assign close = (decide && need_close) || (state == WAIT && ((expired && span_done) || window_stale) && window_open && close_ok);
  assign flush = state == WAIT && (expired || newest_stale) && !window_open && |valid;

  // Timestamp expiry
  // A stored timestamp that has seen three epochs (more than 8,192 ticks)
  // would soon compare the wrong way against fresh ones, so NEWEST is
  // dropped with its candidates, an open window closes and LAST_END is
  // dropped. No hit is taken until that is done. A stored timestamp starts
  // from the count of the hit it comes from, which has counted since the hit
  // reached the FIFO, and LAST_END keeps the count of its window. Counts go
  // on past three so that a window held through a long stall
  // hands its true age to the record and a horizon taken from an expired
  // NEWEST shows its true age to the merge.
  assign newest_stale = newest_valid && newest_age >= AGE_WIDTH'(3);
  assign window_stale = (window_open || last_end_valid) && window_age >= AGE_WIDTH'(3);
  assign age_hold = newest_stale || window_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_age <= '0;
      window_age <= '0;
      processing_age <= '0;
    end else if (soft_reset) begin
      newest_age <= '0;
      window_age <= '0;
      processing_age <= '0;
    end else begin
      if (decide && decide_idle && !decide_late && (need_close || flag_newest)) begin
        newest_age <= age_step(hit_age, timebase_epoch);
      end else begin
        newest_age <= age_step(newest_age, timebase_epoch);
      end
      if (open_window) begin
        window_age <= age_step(hit_age, timebase_epoch);
      end else begin
        window_age <= age_step(window_age, timebase_epoch);
      end
      if (close) begin
        processing_age <= age_step(window_age, timebase_epoch);
      end else begin
        processing_age <= age_step(processing_age, timebase_epoch);
      end
    end
  end

  // The comparison is made on the next count and kept in a flop, since the
  // close it starts fans out to the whole unit.
  logic [15:0] timeout_next;

  always_comb begin
    if (finish) begin
      timeout_next = '0;
    end else if (quiet && !stalled && timeout_count != 16'hFFFF) begin
      timeout_next = timeout_count + 16'd1;
    end else begin
      timeout_next = timeout_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
      expired <= 1'b0;
    end else if (soft_reset) begin
      timeout_count <= '0;
      expired <= 1'b0;
    end else begin
      timeout_count <= timeout_next;
      expired <= timeout_next >= timeout;
    end
  end

  // Window span
  // A window closes on the timeout only once W + 1 ticks have passed since
  // its trigger was stored. A hit of a front end up to W ticks slower, as
  // the timebase counts them, can arrive up to W + 1 ticks later, and it
  // then reaches an idle module before this window's record can leave.
  logic [15:0] span_prescaler;
  logic [11:0] span_ticks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_prescaler <= '0;
      span_ticks <= '0;
      span_done <= 1'b1;
    end else if (soft_reset) begin
      span_prescaler <= '0;
      span_ticks <= '0;
      span_done <= 1'b1;
    end else if (open_window) begin
      span_prescaler <= '0;
      span_ticks <= '0;
      span_done <= 1'b0;
    end else if (!span_done) begin
      if (span_prescaler >= tick_divider) begin
        span_prescaler <= '0;
        span_ticks <= span_ticks + 12'd1;
        span_done <= span_ticks >= window_length;
      end else begin
        span_prescaler <= span_prescaler + 16'd1;
      end
    end
  end

  // Discards: ageing after the decision, claim at the trigger's store
  assign discard = (state == AGE && path_idle && !path_late) ||
                   (state == STORE && path_idle && !path_late && !new_aged && flag_trigger);
  assign discard_newer = state == STORE;

  // Intake sequence and window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      window_open <= 1'b0;
      window_truncated <= 1'b0;
      last_end_valid <= 1'b0;
      newest <= '0;
      newest_valid <= 1'b0;
    end else if (soft_reset) begin
      state <= WAIT;
      window_open <= 1'b0;
      window_truncated <= 1'b0;
      last_end_valid <= 1'b0;
      newest <= '0;
      newest_valid <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (hit_valid && !timeout_hold && !age_hold) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (decide) begin
            state <= AGE;
          end
        end
        AGE: begin
          state <= STORE;
        end
        default: begin
          if (finish) begin
            state <= WAIT;
          end
        end
      endcase

      if (close) begin
        window_open <= 1'b0;
        last_end_valid <= 1'b1;
      end else if (state == WAIT && !window_open && window_stale) begin
        last_end_valid <= 1'b0;
      end else if (open_window) begin
        window_open <= 1'b1;
        window_truncated <= 1'b0;
      end else if (truncate) begin
        window_truncated <= 1'b1;
      end

      if (decide && decide_idle && !decide_late) begin
        newest <= newest_next;
        newest_valid <= 1'b1;
      end else if (flush || (state == WAIT && newest_stale)) begin
        newest_valid <= 1'b0;
      end
    end
  end

  logic window_clk;

  evr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (open_window),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_ts <= hit_ts;
    window_upper <= limit;
  end

  // Counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_accepted <= 1'b0;
      hit_truncated <= 1'b0;
      hit_late <= 1'b0;
    end else if (soft_reset) begin
      hit_accepted <= 1'b0;
      hit_truncated <= 1'b0;
      hit_late <= 1'b0;
    end else begin
      hit_accepted <= finish;
      hit_truncated <= truncate;
      hit_late <= late;
    end
  end

  // Window buffer
  evr_window #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
    .scan_en         (scan_en),
    .new_ts          (hit_ts),
    .new_amplitude   (hit_amplitude),
    .new_cathode     (hit_cathode),
    .new_row         (new_row),
    .new_col         (new_col),
    .store_phase     (state == STORE),
    .store           (store),
    .discard         (discard),
    .discard_newer   (discard_newer),
    .discard_limit   (limit),
    .clear           (close || flush),
    .valid           (valid),
    .slot_free       (slot_free),
    .room_candidate  (room_candidate),
    .room_window     (room_window),
    .settled         (settled),
    .anode_sum       (anode_sum),
    .cathode_sum     (cathode_sum),
    .has_cathode     (has_cathode),
    .entry_row       (entry_row),
    .entry_col       (entry_col),
    .entry_amplitude (entry_amplitude),
    .entry_cathode   (entry_cathode)
  );

  // Closed window fields
  // They feed the descriptors directly. A close waits until the last pick's
  // descriptor is out, which it is by the cycle of that close.
  evr_clock_gate u_processing_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gclk        (processing_clk)
  );

  always_ff @(posedge processing_clk) begin
    processing_ts <= window_ts;
    processing_truncated <= window_truncated;
    processing_no_cathode <= !has_cathode;
    processing_stamp <= cycle_count;
  end

  assign desc_ts = processing_ts;
  assign desc_truncated = processing_truncated;
  assign desc_no_cathode = processing_no_cathode;
  assign desc_close_stamp = processing_stamp;
  assign desc_age = processing_age;

  // Depth bin and clustering
  evr_depth #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_depth (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_reset       (soft_reset),
    .scan_en          (scan_en),
    .settled          (settled),
    .anode_sum        (anode_sum),
    .cathode_sum      (cathode_sum),
    .clear            (close || flush),
    .close            (close),
    .depth_thresholds (depth_thresholds),
    .ready            (depth_ready),
    .bin_now          (depth_now),
    .depth            (desc_depth)
  );

  evr_cluster u_cluster (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_reset     (soft_reset),
    .scan_en        (scan_en),
    .load           (close),
    .load_valid     (valid),
    .load_row       (entry_row),
    .load_col       (entry_col),
    .load_amplitude (entry_amplitude),
    .load_cathode   (entry_cathode),
    .busy           (cluster_busy),
    .ready          (cluster_ready),
    .pick_enable    (pick_enable),
    .pick_row       (pick_row),
    .pick_col       (pick_col),
    .emit_valid     (emit_valid),
    .emit_amplitude (emit_amplitude),
    .emit_first     (emit_first),
    .emit_last      (emit_last)
  );

  // Pick gate
  // A record credit is spent when a cluster's last hit is known, in the cycle
  // after its pick, and picks are at least two cycles apart.
  assign pick_enable = depth_ready && !lane_req_valid && record_credits != 3'd0;
  assign pick = cluster_ready && pick_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_credits <= 3'(RECORD_CREDITS);
    end else if (soft_reset) begin
      record_credits <= 3'(RECORD_CREDITS);
    end else begin
      record_credits <= record_credits - {2'd0, emit_valid && emit_last} + {2'd0, desc_record_credit};
    end
  end

  // Lane request register
  logic [6:0] request_pixel;
  logic [3:0] request_depth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_req_valid <= 1'b0;
      desc_issue <= 1'b0;
    end else if (soft_reset) begin
      lane_req_valid <= 1'b0;
      desc_issue <= 1'b0;
    end else begin
      lane_req_valid <= pick || (lane_req_valid && !lane_req_grant);
      desc_issue <= pick;
    end
  end

  logic request_clk;

  evr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_pixel <= {pick_row, 3'b000} + {1'b0, pick_row, 1'b0} + {3'd0, pick_row} + {3'd0, pick_col};
    request_depth <= depth_now;
  end

  assign lane_req_bank = request_pixel[2:0];
  assign lane_req_addr = {2'(MODULE_ID), request_pixel[6:3], request_depth[3:1]};
  assign lane_req_half = request_depth[0];

  // Cluster fields of the picked hit, ready with its descriptor
  logic        larger;
  logic [11:0] largest_amplitude;
  logic        descriptor_clk;

  // Larger amplitude first, then the smaller pixel
  assign larger = emit_first || {emit_amplitude, ~request_pixel} > {largest_amplitude, ~desc_pixel};

  evr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (emit_valid),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (larger) begin
      largest_amplitude <= emit_amplitude;
      desc_pixel <= request_pixel;
    end
    desc_size <= emit_first ? 5'd1 : desc_size + 5'd1;
    desc_last <= emit_last;
  end

  assign desc_amplitude = emit_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (soft_reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= emit_valid;
    end
  end

  // Horizon and idle
  // Both come from the same cycle's state, so a hit that has just reached
  // the FIFO head shows in idle and in the horizon together.
  logic [12:0] span;
  logic [15:0] horizon_next;
  logic [AGE_WIDTH-1:0] horizon_age_next;

  always_ff @(posedge clk) begin
    span <= {1'b0, pretrigger_length} + {1'b0, window_length};
  end

  always_comb begin
    if (desc_valid || emit_valid || cluster_busy) begin
      horizon_next = processing_ts;
      horizon_age_next = processing_age;
    end else if (window_open) begin
      horizon_next = window_ts;
      horizon_age_next = window_age;
    end else begin
      horizon_next = (newest_valid ? newest : hit_ts) - {3'd0, span};
      horizon_age_next = newest_valid ? newest_age : hit_age;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon <= '0;
      horizon_age <= '0;
      idle <= 1'b1;
    end else if (soft_reset) begin
      horizon <= '0;
      horizon_age <= '0;
      idle <= 1'b1;
    end else begin
      horizon <= horizon_next;
      horizon_age <= horizon_age_next;
      idle <= !hit_valid && state == WAIT && !window_open && ~|valid && !cluster_busy &&
              !emit_valid && !desc_valid && !lane_req_valid;
    end
  end

  // Stored counts at the held limit
  assign stamp_aged = (newest_valid && age_held(newest_age)) ||
                      ((window_open || last_end_valid) && age_held(window_age)) ||
                      ((desc_valid || emit_valid || cluster_busy || lane_req_valid) && age_held(processing_age));

endmodule
