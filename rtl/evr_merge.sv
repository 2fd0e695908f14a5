// The merge writes the four cluster streams to the output buffer in order of
// (timestamp, module). The first stage registers every head-to-head and
// head-to-horizon comparison, and the second takes the oldest head once every
// other module is idle, has a head, or has a horizon past it. No head is taken
// while the pick register is full, so the comparisons always see the current
// heads. Two timestamps whose epoch counts differ by more than AGE_NEAR are
// ordered by the counts, since their hits reached the chip too far apart for
// the 16-bit difference. The event fields are filled on the way to the write
// register.
module evr_merge
  import evr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic [3:0]   input_reset,

  input  logic [3:0]   rec_valid,
  input  logic [255:0] rec_data,
  input  logic [31:0]  rec_stamp,
  input  logic [4*AGE_WIDTH-1:0] rec_age,
  output logic [3:0]   rec_ready,
  input  logic [63:0]  horizon,
  input  logic [4*AGE_WIDTH-1:0] horizon_age,
  input  logic [3:0]   idle,
  input  logic         timebase_epoch,

  input  logic [11:0]  coincidence_window,
  input  logic [7:0]   cycle_count,

  output logic         stamp_aged,

  output logic         wr_valid,
  output logic [63:0]  wr_data,
  input  logic         wr_ready,

  output logic         w2b_done,
  output logic [1:0]   w2b_module,
  output logic [7:0]   w2b_cycles
);

  logic [3:0]  snapshot_valid;
  logic [3:0]  snapshot_idle;
  logic [3:0]  head_first [4];
  logic [3:0]  horizon_clear [4];
  logic [AGE_WIDTH-1:0] head_age [4];
  logic [AGE_WIDTH-1:0] horizon_count [4];
  logic [3:0]  head_far [4];
  logic [3:0]  head_far_behind [4];
  logic [3:0]  horizon_far [4];
  logic [3:0]  horizon_far_behind [4];

  logic [15:0] head_time [4];
  logic [15:0] horizon_time [4];
  logic [3:0]  candidate;
  logic [3:0]  oldest;
  logic [3:0]  allowed;
  logic [3:0]  take;

  logic        pick_valid;
  logic [63:0] pick_data;
  logic [7:0]  pick_stamp;
  logic [1:0]  pick_module;
  logic [AGE_WIDTH-1:0] pick_age;
  logic [63:0] take_data;
  logic [AGE_WIDTH-1:0] take_age;
  logic [7:0]  take_stamp;
  logic [1:0]  take_module;

  logic        move;
  logic        event_open;
  logic [5:0]  event_number;
  logic [15:0] event_limit;
  logic [AGE_WIDTH-1:0] event_age;
  logic        event_far;
  logic [15:0] past_limit;
  logic        event_start;
  logic [1:0]  event_distance;
  logic [5:0]  record_number;
  logic [63:0] record;
  logic [7:0]  write_stamp;
  logic [1:0]  write_module;

  for (genvar m = 0; m < 4; m++) begin : gen_fields
    assign head_time[m] = rec_data[64 * m + 48 +: 16];
    assign horizon_time[m] = horizon[16 * m +: 16];
    assign head_age[m] = rec_age[AGE_WIDTH * m +: AGE_WIDTH];
    assign horizon_count[m] = horizon_age[AGE_WIDTH * m +: AGE_WIDTH];
  end

  // Epoch counts, one difference for each pair: far means older by more
  // than AGE_NEAR, far_behind newer by more than AGE_NEAR
  function automatic logic [1:0] age_distance(input logic [AGE_WIDTH-1:0] a, input logic [AGE_WIDTH-1:0] b);
    logic [AGE_WIDTH:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return {!difference[AGE_WIDTH] && difference > (AGE_WIDTH + 1)'(AGE_NEAR),
            difference[AGE_WIDTH] && difference < -(AGE_WIDTH + 1)'(AGE_NEAR)};
  endfunction

  for (genvar m = 0; m < 4; m++) begin : gen_ages
    for (genvar k = 0; k < 4; k++) begin : gen_pair
      if (k > m) begin : gen_heads
        logic [1:0] distance;

        assign distance = age_distance(head_age[m], head_age[k]);
        assign {head_far[m][k], head_far_behind[m][k]} = distance;
        assign {head_far_behind[k][m], head_far[k][m]} = distance;
      end
      if (k != m) begin : gen_horizon
        assign {horizon_far[m][k], horizon_far_behind[m][k]} = age_distance(head_age[m], horizon_count[k]);
      end else begin : gen_self
        assign {head_far[m][k], head_far_behind[m][k]} = 2'b00;
        assign {horizon_far[m][k], horizon_far_behind[m][k]} = 2'b00;
      end
    end
  end

  // Comparisons, with a older than b when a - b is negative
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= '0;
      snapshot_idle <= '0;
      for (int m = 0; m < 4; m++) begin
        head_first[m] <= '0;
        horizon_clear[m] <= '0;
      end
    end else if (soft_reset) begin
      snapshot_valid <= '0;
      snapshot_idle <= '0;
    end else begin
      snapshot_valid <= rec_valid & ~input_reset;
      snapshot_idle <= idle | input_reset;
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 4; k++) begin
          if (head_far[m][k]) begin
            head_first[m][k] <= 1'b1;
          end else if (head_far_behind[m][k]) begin
            head_first[m][k] <= 1'b0;
          end else if (k < m) begin
            head_first[m][k] <= 16'(head_time[m] - head_time[k]) >= 16'h8000;
          end else if (k > m) begin
            head_first[m][k] <= 16'(head_time[k] - head_time[m]) < 16'h8000;
          end
          if (horizon_far[m][k]) begin
            horizon_clear[m][k] <= 1'b1;
          end else if (horizon_far_behind[m][k]) begin
            horizon_clear[m][k] <= 1'b0;
          end else if (k < m) begin
            horizon_clear[m][k] <= 16'(head_time[m] - horizon_time[k]) >= 16'h8000;
          end else if (k > m) begin
            horizon_clear[m][k] <= 16'(horizon_time[k] - head_time[m]) < 16'h8000;
          end
        end
      end
    end
  end

  // Selection
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      candidate[m] = snapshot_valid[m] && rec_valid[m] && !input_reset[m];
      oldest[m] = candidate[m];
      allowed[m] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k != m) begin
          oldest[m] = oldest[m] && (!snapshot_valid[k] || head_first[m][k]);
          allowed[m] = allowed[m] && (snapshot_idle[k] || snapshot_valid[k] || horizon_clear[m][k]);
        end
      end
      take[m] = !pick_valid && oldest[m] && allowed[m];
    end
  end

  assign rec_ready = take;

  always_comb begin
    take_data = '0;
    take_stamp = '0;
    take_module = '0;
    take_age = '0;
    for (int m = 0; m < 4; m++) begin
      take_data = take_data | (rec_data[64 * m +: 64] & {64{take[m]}});
      take_age = take_age | (head_age[m] & {AGE_WIDTH{take[m]}});
      take_stamp = take_stamp | (rec_stamp[8 * m +: 8] & {8{take[m]}});
      take_module = take_module | (2'(m) & {2{take[m]}});
    end
  end

  // Pick register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (soft_reset) begin
      pick_valid <= 1'b0;
    end else if (|take) begin
      pick_valid <= 1'b1;
    end else if (move) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_data <= '0;
      pick_stamp <= '0;
      pick_module <= '0;
    end else if (|take) begin
      pick_data <= take_data;
      pick_stamp <= take_stamp;
      pick_module <= take_module;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_age <= '0;
    end else if (|take) begin
      pick_age <= take_age;
    end else begin
      pick_age <= age_step(pick_age, timebase_epoch);
    end
  end

  // A record opens an event when it is the first or is newer than the event's
  // first plus the window. A record whose epoch count is far from FIRST's
  // cannot fall in its window and opens a new event. FIRST is not a stored
  // count that holds the epoch steps, so once its count has passed the top of
  // the range it is marked far from every later record.
  assign past_limit = pick_data[63:48] - event_limit;
  assign event_distance = age_distance(pick_age, event_age);
  assign event_start = !event_open || event_far || |event_distance || (past_limit != 16'd0 && past_limit < 16'h8000);

  assign record_number = !event_start ? event_number : event_open ? event_number + 6'd1 : 6'd0;
  assign record = {pick_data[63:46], event_start, pick_data[44:26], record_number, pick_data[19:0]};

  assign move = pick_valid && (!wr_valid || wr_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      event_number <= '0;
      event_limit <= '0;
    end else if (soft_reset) begin
      event_open <= 1'b0;
      event_number <= '0;
      event_limit <= '0;
    end else if (move && event_start) begin
      event_open <= 1'b1;
      event_number <= record_number;
      event_limit <= pick_data[63:48] + 16'(coincidence_window);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_age <= '0;
      event_far <= 1'b0;
    end else if (soft_reset) begin
      event_age <= '0;
      event_far <= 1'b0;
    end else if (move && event_start) begin
      event_age <= age_step(pick_age, timebase_epoch);
      event_far <= timebase_epoch && pick_age == '1;
    end else begin
      event_age <= age_step(event_age, timebase_epoch);
      event_far <= event_far || (timebase_epoch && event_age == '1);
    end
  end

  // The pick register holds a stored count
  assign stamp_aged = pick_valid && age_held(pick_age);

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (soft_reset) begin
      wr_valid <= 1'b0;
    end else if (move) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
      write_stamp <= '0;
      write_module <= '0;
    end else if (move) begin
      wr_data <= record;
      write_stamp <= pick_stamp;
      write_module <= pick_module;
    end
  end

  // Window-to-buffer report, one cycle after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2b_done <= 1'b0;
      w2b_module <= '0;
      w2b_cycles <= '0;
    end else begin
      w2b_done <= wr_valid && wr_ready;
      w2b_module <= write_module;
      w2b_cycles <= cycle_count - write_stamp;
    end
  end

endmodule
