// DDR output register pair at an output pad
module evr_ddr_out #(
  parameter bit STRETCH_HIGH = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d_high,
  input  logic d_low,
  input  logic test_mode,
  input  logic scan_data,
  output logic q
);

  // q shows d_high (taken at a falling edge) for the high phase after the next rising edge, and d_low (taken at a rising edge) for the low phase after the next falling edge

  logic clock_inverted;
  logic high_q;
  logic low_q;
  logic link_q;
  logic pad_q;
  logic stretch;

  // Kit cells are instantiated directly, because synthesis would remove the
  // flops of out_clk, whose inputs are constant. Every output then keeps the
  // same two flops and mux. Only out_clk has rst_n tied high.
  // rst_n is released just after a rising edge, so the falling-edge flop
  // gets half a period of recovery and the rising-edge flop a whole one.

  sg13g2_inv_1 clock_inverter (
    .A (clk),
    .Y (clock_inverted)
  );

  // falling-edge flop, shown while clk is high
  sg13g2_dfrbpq_1 high_flop (
    .CLK     (clock_inverted),
    .D       (d_high),
    .RESET_B (rst_n),
    .Q       (high_q)
  );

  // rising-edge flop, shown while clk is low
  sg13g2_dfrbpq_1 low_flop (
    .CLK     (clk),
    .D       (d_low),
    .RESET_B (rst_n),
    .Q       (low_q)
  );

  // The select follows the clock, so each half period shows the flop that
  // changed half a period earlier and the output cannot glitch.
  sg13g2_mux2_1 output_mux (
    .A0 (low_q),
    .A1 (high_q),
    .S  (clk),
    .X  (link_q)
  );

  // Scan-out select behind the DDR mux of every output, so that all eighteen
  // pads see the same two cells and the DDR skew budget is not spent on it.
  sg13g2_mux2_1 test_mux (
    .A0 (link_q),
    .A1 (scan_data),
    .S  (test_mode),
    .X  (pad_q)
  );

  // Pad driver
  // The output pad rises about 0.3 ns slower than it falls at the slow
  // corner, so a data rise and an out_clk fall at the same edge come apart
  // at the pins. The forwarded clock therefore ends its high phase one mux
  // delay late. A mux rather than a delay cell is used because the flow
  // removes buffer cells before placement. Data outputs take the same OR
  // cell with a constant input, so every pad sees the same driver and the
  // rising edges stay matched.
  if (STRETCH_HIGH) begin : gen_stretch
    logic select_low;

    sg13g2_tielo stretch_tie (
      .L_LO (select_low)
    );

    sg13g2_mux2_1 stretch_mux (
      .A0 (pad_q),
      .A1 (pad_q),
      .S  (select_low),
      .X  (stretch)
    );
  end else begin : gen_plain
    sg13g2_tielo stretch_tie (
      .L_LO (stretch)
    );
  end

  sg13g2_or2_2 pad_driver (
    .A (pad_q),
    .B (stretch),
    .X (q)
  );

endmodule
