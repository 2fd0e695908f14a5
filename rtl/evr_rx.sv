// Front-end link receiver
//
// Each fe_clk edge shifts one nibble into a 32-bit register, and a small
// counter marks the eighth nibble after a frame mark, at which point the word
// is complete. The 12-bit timestamp is extended to 16 bits against the
// synchronized upper timebase bits, and the word goes into the hit FIFO.
// Lost words and framing errors each flip a toggle that the core side turns
// into one-cycle pulses.
module evr_rx #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,

  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_frame,
  input  logic [3:0]  fe_data,

  input  logic [5:0]  timebase_gray,

  output logic        hit_valid,
  output logic [35:0] hit_word,
  input  logic        hit_pop,
  output logic [evr_pkg::AGE_WIDTH-1:0] hit_age,
  input  logic        timebase_epoch,
  input  logic        intake_held,
  output logic        stamp_aged,
  output logic        hit_lost,
  output logic        framing_error
);

  logic        frame;
  logic [31:0] shift;
  logic        in_word;
  logic [2:0]  nibble_count;
  logic        word_done;
  logic        fifo_full;
  logic        held_sync;
  logic        refused;
  logic        lost_toggle;
  logic        framing_toggle;
  logic [5:0]  timebase_gray_sync;
  logic [5:0]  timebase_high;
  logic [5:0]  timebase_binary;
  logic [2:0]  block_step;
  logic [3:0]  extended_high;
  logic [35:0] fifo_word;
  logic [1:0]  event_sync;
  logic [1:0]  event_previous;

  // Input registers at the pads
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      frame <= 1'b0;
    end else begin
      frame <= fe_frame;
    end
  end

  always_ff @(posedge fe_clk) begin
    shift <= {shift[27:0], fe_data};
  end

  // Word framing
  assign word_done = in_word && !frame && nibble_count == 3'd7;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      in_word <= 1'b0;
      nibble_count <= '0;
      framing_toggle <= 1'b0;
      lost_toggle <= 1'b0;
    end else begin
      if (frame) begin
        in_word <= 1'b1;
        nibble_count <= 3'd1;
        framing_toggle <= framing_toggle ^ in_word;
      end else if (in_word) begin
        in_word <= nibble_count != 3'd7;
        nibble_count <= nibble_count + 3'd1;
      end
      lost_toggle <= lost_toggle ^ (word_done && refused);
    end
  end

  // Held state from the core
  // While a stored count is at its limit, every word is counted as lost as
  // if the FIFO were full.
  evr_sync #(.WIDTH(1)) u_held_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (intake_held),
    .q     (held_sync)
  );

  assign refused = fifo_full || held_sync;

  // Timebase bits 15:10 from the core
  evr_sync #(.WIDTH(6)) u_timebase_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (timebase_gray),
    .q     (timebase_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      timebase_binary[i] = ^(timebase_gray_sync >> i);
    end
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      timebase_high <= '0;
    end else begin
      timebase_high <= timebase_binary;
    end
  end

  // Timestamp extension
  // The candidate shares the estimate's upper four bits, so only the
  // timestamp's bits [11:9] and the timebase's bits [11:10] decide the
  // correction. With a and b the two [11:10] fields, the difference reaches
  // 2048 when a - b is 3, or 2 with bit 9 set, and falls below -2048 when
  // a - b is -3, or -2 with bit 9 clear.
  assign block_step = 3'(shift[12:11]) - 3'(timebase_high[1:0]);

  always_comb begin
    if (block_step == 3'd3 || (block_step == 3'd2 && shift[10])) begin
      extended_high = timebase_high[5:2] - 4'd1;
    end else if (block_step == 3'(-3) || (block_step == 3'(-2) && !shift[10])) begin
      extended_high = timebase_high[5:2] + 4'd1;
    end else begin
      extended_high = timebase_high[5:2];
    end
  end

  assign fifo_word = {shift[0], shift[31:25], shift[24:13], extended_high, shift[12:1]};

  // Hit FIFO
  evr_hit_fifo u_fifo (
    .wr_clk        (fe_clk),
    .wr_rst_n      (fe_rst_n),
    .wr_valid      (word_done && !held_sync),
    .wr_data       (fifo_word),
    .wr_full       (fifo_full),
    .rd_clk        (clk),
    .rd_rst_n      (rst_n),
    .rd_soft_reset (soft_reset),
    .scan_en       (scan_en),
    .rd_valid      (hit_valid),
    .rd_data       (hit_word),
    .rd_pop        (hit_pop),
    .rd_epoch      (timebase_epoch),
    .rd_age        (hit_age),
    .rd_aged       (stamp_aged)
  );

  // Event pulses in core_clk
  // Changes seen during a link reset are dropped, which also hides the
  // toggles falling back to 0 when the link side is reset.
  evr_sync #(.WIDTH(2)) u_event_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({framing_toggle, lost_toggle}),
    .q     (event_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_previous <= '0;
      hit_lost <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      event_previous <= event_sync;
      hit_lost <= !soft_reset && (event_sync[0] ^ event_previous[0]);
      framing_error <= !soft_reset && (event_sync[1] ^ event_previous[1]);
    end
  end

endmodule
