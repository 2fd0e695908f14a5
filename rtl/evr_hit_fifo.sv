// Hit FIFO from a link clock into core_clk
//
// HIT_FIFO_DEPTH - 1 words sit in clock-gated flops written on wr_clk, and the
// last place is the head register on rd_clk, which takes the oldest word as
// soon as it is free. Both pointers step through 2 x (HIT_FIFO_DEPTH - 1)
// codes of a Gray sequence and cross through two-flop synchronizers. The two
// codes around the middle of the sequence are skipped, and since they differ
// only in the top bit, every step, the wrap included, still changes one bit.
module evr_hit_fifo
  import evr_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [35:0] wr_data,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_soft_reset,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [35:0] rd_data,
  input  logic        rd_pop,
  input  logic        rd_epoch,
  output logic [AGE_WIDTH-1:0] rd_age,
  output logic        rd_aged
);

  localparam int SLOTS = HIT_FIFO_DEPTH - 1;
  localparam int BITS = $clog2(HIT_FIFO_DEPTH) + 1;

  logic [BITS-1:0] write_gray;
  logic [BITS-1:0] write_count;
  logic [BITS-1:0] write_gray_sync;
  logic [BITS-1:0] read_gray;
  logic [BITS-1:0] read_count;
  logic [BITS-1:0] read_gray_sync;
  logic [BITS-1:0] read_sync_count;
  logic [BITS-1:0] write_sync_count;
  logic [BITS-1:0] write_seen;
  logic [AGE_WIDTH-1:0] slot_age [SLOTS];
  logic [SLOTS-1:0] slot_seen;
  logic [AGE_WIDTH-1:0] head_age_next;
  logic        write_enable;
  logic        slots_ready;
  logic        head_load;
  logic        head_clk;
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0] read_select;
  logic [35:0] slot [SLOTS];
  logic [35:0] head_next;

  function automatic logic [BITS-1:0] gray_to_count(input logic [BITS-1:0] gray);
    gray_to_count[BITS-1] = gray[BITS-1];
    for (int i = BITS - 2; i >= 0; i--) begin
      gray_to_count[i] = gray_to_count[i + 1] ^ gray[i];
    end
  endfunction

  function automatic logic [BITS-1:0] step_gray(input logic [BITS-1:0] count);
    logic [BITS-1:0] next;
    if (count == BITS'(SLOTS - 1)) begin
      next = BITS'(SLOTS + 2);
    end else if (count == '1) begin
      next = '0;
    end else begin
      next = count + 1'b1;
    end
    step_gray = next ^ (next >> 1);
  endfunction

  // Counts 0 to SLOTS - 1 and SLOTS + 2 upwards address the slots on
  // successive laps
  function automatic logic slot_match(input logic [BITS-1:0] count, input int k);
    slot_match = count == BITS'(k) || count == BITS'(k + SLOTS + 2);
  endfunction

  // Write side
  // The FIFO is full when the write pointer is SLOTS steps ahead of the
  // synchronized read pointer, since the head then holds the last word.
  assign write_count = gray_to_count(write_gray);
  assign read_sync_count = gray_to_count(read_gray_sync);
  assign wr_full = write_count == (read_sync_count[BITS-1] ? read_sync_count + BITS'(SLOTS) : read_sync_count + BITS'(SLOTS + 2));
  assign write_enable = wr_valid && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= step_gray(write_count);
    end
  end

  evr_sync #(.WIDTH(BITS)) u_read_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Storage
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_write;

    // A net of its own, because Icarus loses the genvar in a port
    // expression that calls a function
    assign slot_write = write_enable && slot_match(write_count, k);

    evr_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gclk        (slot_clk[k])
    );

    logic [35:0] word;

    always_ff @(posedge slot_clk[k]) begin
      word <= wr_data;
    end

    assign slot[k] = word;
  end

  // Read side
  evr_sync #(.WIDTH(BITS)) u_write_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_count = gray_to_count(read_gray);
  assign slots_ready = read_gray != write_gray_sync;
  assign head_load = slots_ready && !(rd_valid && !rd_pop);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_soft_reset) begin
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else if (head_load) begin
      read_gray <= step_gray(read_count);
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  // Write pointer as the read side sees it
  assign write_sync_count = gray_to_count(write_gray_sync);

  // Word ages
  // Each word counts timebase epochs from the cycle in which the read side
  // first sees it, so that a hit held here through a long stall arrives at
  // the module with its age. The synchronized write pointer moves at most
  // one step a cycle.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_seen <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_age[k] <= '0;
      end
    end else if (rd_soft_reset) begin
      write_seen <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_age[k] <= '0;
      end
    end else begin
      write_seen <= write_sync_count;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_seen[k]) begin
          slot_age[k] <= '0;
        end else begin
          slot_age[k] <= age_step(slot_age[k], rd_epoch);
        end
      end
    end
  end

  // A word can move to the head in the cycle in which it is first seen
  always_comb begin
    head_age_next = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_seen[k] = write_seen != write_sync_count && slot_match(write_seen, k);
      head_age_next |= (slot_seen[k] ? '0 : slot_age[k]) & {AGE_WIDTH{read_select[k]}};
    end
    head_age_next = age_step(head_age_next, rd_epoch);
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_age <= '0;
    end else if (head_load) begin
      rd_age <= head_age_next;
    end else begin
      rd_age <= age_step(rd_age, rd_epoch);
    end
  end

  // The head holds the oldest word
  assign rd_aged = rd_valid && age_held(rd_age);

  // Head register
  // A slot is read only once the synchronized write pointer shows it full,
  // so its flops have been stable for at least one rd_clk cycle.
  always_comb begin
    head_next = '0;
    for (int k = 0; k < SLOTS; k++) begin
      read_select[k] = slot_match(read_count, k);
      head_next |= slot[k] & {36{read_select[k]}};
    end
  end

  evr_clock_gate u_head_gate (
    .clk         (rd_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rd_data <= head_next;
  end

endmodule
