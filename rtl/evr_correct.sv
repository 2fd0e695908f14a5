// Correction unit of one module
//
// The module has at most one lookup in flight, whose descriptor arrives
// before its gain word. Lookups return at least two cycles apart, so one
// 6 x 16 multiplier takes the low and then the high half of each amplitude,
// and the sum of the two halves goes into the cluster energy in the next
// cycle. A cluster's last return completes its record slot, which was filled
// with the other fields when the cluster's last descriptor arrived. The
// module spends one credit per record slot, which comes back here as a
// one-cycle pulse when the merge takes the record.
module evr_correct
  import evr_pkg::*;
#(
  parameter int MODULE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         scan_en,

  // descriptors from the module
  input  logic         desc_valid,
  input  logic [11:0]  desc_amplitude,
  input  logic         desc_last,
  input  logic [6:0]   desc_pixel,
  input  logic [4:0]   desc_size,
  input  logic [15:0]  desc_ts,
  input  logic [3:0]   desc_depth,
  input  logic         desc_truncated,
  input  logic         desc_no_cathode,
  input  logic [7:0]   desc_close_stamp,
  input  logic [AGE_WIDTH-1:0] desc_age,
  input  logic         desc_issue,
  output logic         desc_record_credit,

  // lane return
  input  logic         ret_valid,
  input  logic [31:0]  ret_data,

  // module state
  input  logic [15:0]  module_horizon,
  input  logic [AGE_WIDTH-1:0] module_horizon_age,
  input  logic         module_idle,
  input  logic [7:0]   cycle_count,
  input  logic         timebase_epoch,

  // records to the merge
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic [7:0]   rec_stamp,
  output logic [AGE_WIDTH-1:0] rec_age,
  input  logic         rec_ready,
  output logic [15:0]  horizon,
  output logic [AGE_WIDTH-1:0] horizon_age,
  output logic         idle,
  output logic         stamp_aged,

  // lookup latency monitor
  output logic         lookup_done,
  output logic [3:0]   lookup_cycles
);

  // Must match the record credits of evr_module
  localparam int SLOTS = 4;

  // A cluster sum of WINDOW_DEPTH terms, each below 2^17 in magnitude
  localparam int ENERGY_WIDTH = 18 + $clog2(WINDOW_DEPTH);

  // Descriptor and issue stamp of the lookup in flight
  logic        descriptor_pending;
  logic [11:0] descriptor_amplitude;
  logic        descriptor_last;
  logic [3:0]  issue_stamp;

  logic        descriptor_clk;
  logic        stamp_clk;

  evr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  evr_clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (desc_issue),
    .test_enable (scan_en),
    .gclk        (stamp_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_amplitude <= desc_amplitude;
    descriptor_last <= desc_last;
  end

  always_ff @(posedge stamp_clk) begin
    issue_stamp <= cycle_count[3:0];
  end

  // Return register (C3) and the matching descriptor
  logic        return_valid;
  logic [15:0] return_gain;
  logic [11:0] return_offset;
  logic        return_exclude;
  logic [5:0]  return_amplitude;
  logic        return_last;

  logic        return_clk;

  evr_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_gain <= ret_data[31:16];
    return_offset <= ret_data[15:4];
    return_exclude <= ret_data[0];
    return_amplitude <= descriptor_amplitude[11:6];
    return_last <= descriptor_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_pending <= 1'b0;
      return_valid <= 1'b0;
      lookup_done <= 1'b0;
      lookup_cycles <= '0;
    end else if (soft_reset) begin
      descriptor_pending <= 1'b0;
      return_valid <= 1'b0;
      lookup_done <= 1'b0;
      lookup_cycles <= '0;
    end else begin
      descriptor_pending <= desc_valid || (descriptor_pending && !ret_valid);
      return_valid <= ret_valid;
      lookup_done <= ret_valid;
      if (ret_valid) begin
        lookup_cycles <= cycle_count[3:0] - issue_stamp + 4'd1;
      end
    end
  end

  // Half products
  // floor((low + 64 * high) / 4096) is floor((low / 64 + high) / 64), so the
  // low half keeps only its bits from 6 up, and the offset is taken off its
  // bits from 12 up while the high half is formed. The low half still finds
  // its amplitude in the descriptor register, which the next descriptor
  // overwrites one cycle later at the earliest. Each stage register is read
  // only in the cycle after a return or a high half, so it loads every cycle.
  logic        second;
  logic [5:0]  multiplier;
  logic [17:0] gain_triple;
  logic [17:0] digit_product [3];
  logic [21:0] half_product;
  logic [5:0]  low_middle;
  logic [9:0]  low_top;
  logic        term_valid;
  logic [12:0] term_base;
  logic [15:0] term_high;
  logic        term_carry;
  logic        term_exclude;
  logic        term_last;
  logic [6:0]  carry_sum;

  assign multiplier = second ? return_amplitude : descriptor_amplitude[5:0];
  assign gain_triple = {2'd0, return_gain} + {1'b0, return_gain, 1'b0};

  // Each pair of multiplier bits selects 0, 1, 2 or 3 times the gain
  for (genvar i = 0; i < 3; i++) begin : g_digit
    always_comb begin
      case (multiplier[2*i +: 2])
        2'd0: digit_product[i] = '0;
        2'd1: digit_product[i] = {2'd0, return_gain};
        2'd2: digit_product[i] = {1'b0, return_gain, 1'b0};
        default: digit_product[i] = gain_triple;
      endcase
    end
  end

  assign half_product = 22'(digit_product[0]) + (22'(digit_product[1]) << 2) +
                        (22'(digit_product[2]) << 4);
  assign carry_sum = {1'b0, low_middle} + {1'b0, half_product[5:0]};

  always_ff @(posedge clk) begin
    low_middle <= half_product[11:6];
    low_top <= half_product[21:12];
    term_base <= {3'd0, low_top} - {1'b0, return_offset};
    term_high <= half_product[21:6];
    term_carry <= carry_sum[6];
    term_exclude <= return_exclude;
    term_last <= return_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      term_valid <= 1'b0;
    end else if (soft_reset) begin
      second <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      second <= return_valid;
      term_valid <= second;
    end
  end

  // Cluster sum
  logic                    fresh;
  logic [ENERGY_WIDTH-1:0] energy_sum;
  logic [ENERGY_WIDTH-1:0] energy_base;
  logic [ENERGY_WIDTH-1:0] energy_next;
  logic                    excluded;
  logic                    excluded_next;
  logic                    energy_over;
  logic [19:0]             energy_clamped;

  assign energy_base = fresh ? '0 : energy_sum;
  assign energy_next = term_exclude ? energy_base :
                       energy_base + ENERGY_WIDTH'(signed'(term_base)) + ENERGY_WIDTH'(term_high) +
                       ENERGY_WIDTH'(term_carry);
  assign excluded_next = (!fresh && excluded) || term_exclude;
  assign energy_clamped = energy_next[ENERGY_WIDTH-1] ? 20'd0 :
                          energy_over ? 20'hFFFFF : energy_next[19:0];

  // A sum of up to eight terms stays below 2^20
  if (ENERGY_WIDTH > 21) begin : g_over
    assign energy_over = |energy_next[ENERGY_WIDTH-2:20];
  end else begin : g_fits
    assign energy_over = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (soft_reset) begin
      fresh <= 1'b1;
    end else if (term_valid) begin
      fresh <= term_last;
    end
  end

  logic sum_clk;

  evr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    energy_sum <= energy_next;
    excluded <= excluded_next;
  end

  // Record slots
  logic [1:0]  slot_alloc;
  logic [1:0]  slot_done;
  logic [1:0]  slot_head;
  logic [2:0]  slots_used;
  logic [2:0]  slots_ready;
  logic        allocate;
  logic        complete;
  logic        take;
  logic [15:0] slot_ts [SLOTS];
  logic        slot_truncated [SLOTS];
  logic        slot_no_cathode [SLOTS];
  logic [4:0]  slot_size [SLOTS];
  logic [3:0]  slot_depth [SLOTS];
  logic [6:0]  slot_pixel [SLOTS];
  logic [7:0]  slot_stamp [SLOTS];
  logic [19:0] slot_energy [SLOTS];
  logic        slot_excluded [SLOTS];
  logic [AGE_WIDTH-1:0] slot_age [SLOTS];

  assign allocate = desc_valid && desc_last;
  assign complete = term_valid && term_last;
  assign take = rec_valid && rec_ready;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic fields_clk;
    logic energy_clk;

    evr_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (allocate && slot_alloc == 2'(k)),
      .test_enable (scan_en),
      .gclk        (fields_clk)
    );

    evr_clock_gate u_energy_gate (
      .clk         (clk),
      .enable      (complete && slot_done == 2'(k)),
      .test_enable (scan_en),
      .gclk        (energy_clk)
    );

    logic [15:0] ts;
    logic        truncated;
    logic        no_cathode;
    logic [4:0]  size;
    logic [3:0]  depth;
    logic [6:0]  pixel;
    logic [7:0]  close_stamp;
    logic [19:0] energy;
    logic        exclude_seen;

    always_ff @(posedge fields_clk) begin
      ts <= desc_ts;
      truncated <= desc_truncated;
      no_cathode <= desc_no_cathode;
      size <= desc_size;
      depth <= desc_depth;
      pixel <= desc_pixel;
      close_stamp <= desc_close_stamp;
    end

    always_ff @(posedge energy_clk) begin
      energy <= energy_clamped;
      exclude_seen <= excluded_next;
    end

    assign slot_ts[k] = ts;
    assign slot_truncated[k] = truncated;
    assign slot_no_cathode[k] = no_cathode;
    assign slot_size[k] = size;
    assign slot_depth[k] = depth;
    assign slot_pixel[k] = pixel;
    assign slot_stamp[k] = close_stamp;
    assign slot_energy[k] = energy;
    assign slot_excluded[k] = exclude_seen;

    // Epoch count of the record's timestamp
    logic [AGE_WIDTH-1:0] age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age <= '0;
      end else if (allocate && slot_alloc == 2'(k)) begin
        age <= age_step(desc_age, timebase_epoch);
      end else begin
        age <= age_step(age, timebase_epoch);
      end
    end

    assign slot_age[k] = age;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_alloc <= '0;
      slot_done <= '0;
      slot_head <= '0;
      slots_used <= '0;
      slots_ready <= '0;
      desc_record_credit <= 1'b0;
    end else if (soft_reset) begin
      slot_alloc <= '0;
      slot_done <= '0;
      slot_head <= '0;
      slots_used <= '0;
      slots_ready <= '0;
      desc_record_credit <= 1'b0;
    end else begin
      slot_alloc <= slot_alloc + {1'b0, allocate};
      slot_done <= slot_done + {1'b0, complete};
      slot_head <= slot_head + {1'b0, take};
      slots_used <= slots_used + {2'd0, allocate} - {2'd0, take};
      slots_ready <= slots_ready + {2'd0, complete} - {2'd0, take};
      desc_record_credit <= take;
    end
  end

  // Record at the head slot
  assign rec_valid = slots_ready != 3'd0;
  assign rec_stamp = slot_stamp[slot_head];
  assign rec_age = slot_age[slot_head];
  assign rec_data = {
    slot_ts[slot_head],
    2'(MODULE_ID),
    1'b0,
    slot_truncated[slot_head],
    slot_no_cathode[slot_head],
    slot_excluded[slot_head],
    slot_size[slot_head],
    slot_depth[slot_head],
    slot_pixel[slot_head],
    6'd0,
    slot_energy[slot_head]
  };

  // Horizon and idle toward the merge
  assign horizon = slots_used != 3'd0 ? slot_ts[slot_head] : module_horizon;
  assign horizon_age = slots_used != 3'd0 ? slot_age[slot_head] : module_horizon_age;
  assign idle = module_idle && slots_used == 3'd0 && !descriptor_pending &&
                !return_valid && !second && !term_valid;

  // The head slot holds the oldest record
  assign stamp_aged = slots_used != 3'd0 && age_held(slot_age[slot_head]);

endmodule
