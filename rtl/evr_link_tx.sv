// A record leaves as four 16-bit beats over two clk cycles. The pair register
// takes the upper half when the record starts and the lower half one cycle
// later, and each output's DDR pair sends the first beat of a pair with the
// rising edge of out_clk and the second with the falling edge. A new record
// starts only while the synchronized out_hold is low.
module evr_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pad_rst_n,

  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rd_pop,
  output logic        rd_done,

  input  logic        out_hold,

  input  logic        test_mode,
  input  logic [15:0] scan_data,

  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid
);

  logic        hold_sync;
  logic        second_half;
  logic        pair_valid;
  logic [15:0] pair_first;
  logic [15:0] pair_second;
  logic [31:0] lower_half;
  logic        clock_reset_off;

  // Hold-off
  evr_sync #(.WIDTH(1)) hold_sync_chain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (out_hold),
    .q     (hold_sync)
  );

  assign rd_pop = rd_valid && !second_half && !hold_sync;

  // The buffer counts a record as started at the edge that shows its first
  // beat on the pads, which is the edge that ends the second_half cycle.
  assign rd_done = second_half;

  // Beat pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= '0;
      pair_second <= '0;
      lower_half <= '0;
    end else begin
      if (second_half) begin
        second_half <= 1'b0;
        pair_valid <= 1'b1;
        pair_first <= lower_half[31:16];
        pair_second <= lower_half[15:0];
      end else if (rd_pop) begin
        second_half <= 1'b1;
        pair_valid <= 1'b1;
        pair_first <= rd_data[63:48];
        pair_second <= rd_data[47:32];
        lower_half <= rd_data[31:0];
      end else begin
        pair_valid <= 1'b0;
        pair_first <= '0;
        pair_second <= '0;
      end
    end
  end

  // Output registers at the pads
  // The valid and data flops take the chip reset alone, so the pads show 0
  // in chip reset even while out_refclk stands. The output-link reset clears
  // the pair registers at a rising edge, and the pads follow at the next
  // edges. out_clk runs on through every reset.
  sg13g2_tiehi clock_reset_tie (
    .L_HI (clock_reset_off)
  );

  evr_ddr_out #(
    .STRETCH_HIGH (1'b1)
  ) clock_out (
    .clk    (clk),
    .rst_n  (clock_reset_off),
    .d_high (1'b1),
    .d_low  (1'b0),
    .test_mode (test_mode),
    .scan_data (1'b0),
    .q      (out_clk)
  );

  evr_ddr_out valid_out (
    .clk    (clk),
    .rst_n  (pad_rst_n),
    .d_high (pair_valid),
    .d_low  (pair_valid),
    .test_mode (test_mode),
    .scan_data (1'b0),
    .q      (out_valid)
  );

  for (genvar i = 0; i < 16; i++) begin : gen_data_out
    evr_ddr_out data_out (
      .clk    (clk),
      .rst_n  (pad_rst_n),
      .d_high (pair_first[i]),
      .d_low  (pair_second[i]),
      .test_mode (test_mode),
      .scan_data (scan_data[i]),
      .q      (out_data[i])
    );
  end

endmodule
