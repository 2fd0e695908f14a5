`timescale 1ns / 1ps

// Four-state reset check of evr_chip
module evr_fourstate_tb;

  localparam real OUT_REFCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 3000.0;
  localparam real RUN_LENGTH = 5000.0;
  localparam real LATE_REFCLK_START = 1000.0;
  localparam real RECORD_WAIT = 12000.0;

  // Board
  logic        core_clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_din;
  logic        ring_load;
  wire         ring_dout;
  logic        test_mode;
  logic        scan_en;
  logic        fe0_clk;
  logic        fe0_frame;
  logic [3:0]  fe0_data;
  logic        fe1_clk;
  logic        fe1_frame;
  logic [3:0]  fe1_data;
  logic        fe2_clk;
  logic        fe2_frame;
  logic [3:0]  fe2_data;
  logic        fe3_clk;
  logic        fe3_frame;
  logic [3:0]  fe3_data;
  logic        out_refclk;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_valid;
  logic        out_hold;
  logic        tsync;
  wire         busy;
  wire         error;

  evr_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_din   (ring_din),
    .ring_load  (ring_load),
    .ring_dout  (ring_dout),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fe0_clk    (fe0_clk),
    .fe0_frame  (fe0_frame),
    .fe0_data   (fe0_data),
    .fe1_clk    (fe1_clk),
    .fe1_frame  (fe1_frame),
    .fe1_data   (fe1_data),
    .fe2_clk    (fe2_clk),
    .fe2_frame  (fe2_frame),
    .fe2_data   (fe2_data),
    .fe3_clk    (fe3_clk),
    .fe3_frame  (fe3_frame),
    .fe3_data   (fe3_data),
    .out_refclk (out_refclk),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_hold   (out_hold),
    .tsync      (tsync),
    .busy       (busy),
    .error      (error)
  );

  // Case: the default starts every clock at once, refclk_late keeps
  // out_refclk still for the first microsecond of reset
  string       test_case;
  bit          refclk_late;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "default";
    end
    refclk_late = test_case == "refclk_late";
  end

  // Clocks
  // Every clock runs from time 0 with its own phase, as the clocks of a
  // board are unrelated. out_refclk rises at 2 ns, so both edges of its
  // first period fall inside the first 20 ns.
  initial begin
    core_clk = 1'b0;
    forever #4.255 core_clk = !core_clk;
  end

  initial begin
    fe0_clk = 1'b0;
    #0.7;
    forever #5.0 fe0_clk = !fe0_clk;
  end

  initial begin
    fe1_clk = 1'b0;
    #3.1;
    forever #5.0 fe1_clk = !fe1_clk;
  end

  initial begin
    fe2_clk = 1'b1;
    #1.9;
    forever #5.0 fe2_clk = !fe2_clk;
  end

  initial begin
    fe3_clk = 1'b1;
    #4.3;
    forever #5.0 fe3_clk = !fe3_clk;
  end

  initial begin
    out_refclk = 1'b0;
    #0.1;
    #(refclk_late ? LATE_REFCLK_START : 1.9);
    forever begin
      out_refclk = !out_refclk;
      #(OUT_REFCLK_PERIOD / 2.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.0;
    forever #50.0 ring_clk = !ring_clk;
  end

  // Static inputs and idle links
  // ring_din is left unknown, since no frame is sent.
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ring_load = 1'b0;
    ring_din = 1'bx;
    out_hold = 1'b0;
    tsync = 1'b0;
    fe0_frame = 1'b0;
    fe0_data = 4'h0;
    fe1_frame = 1'b0;
    fe1_data = 4'h0;
    fe2_frame = 1'b0;
    fe2_data = 4'h0;
    fe3_frame = 1'b0;
    fe3_data = 4'h0;
  end

  // Control outputs
  // The outputs are checked at every change, and printed whenever the set of
  // unknown bits changes.
  logic [20:0] control;
  logic [20:0] unknown;
  logic [20:0] unknown_before;
  logic        checking;
  int          checks;
  int          failures;

  assign control = {out_clk, out_valid, out_data, ring_dout, busy, error};

  function automatic void check_control();
    checks++;
    for (int i = 0; i < 21; i++) begin
      unknown[i] = $isunknown(control[i]);
    end
    if (unknown != 21'd0) begin
      failures++;
    end
    if (unknown != unknown_before) begin
      $display("%0.3f ns: out_clk=%b out_valid=%b out_data=%b ring_dout=%b busy=%b error=%b",
               $realtime, out_clk, out_valid, out_data, ring_dout, busy, error);
    end
    unknown_before = unknown;
  endfunction

  always @(control) begin
    if (checking && !refclk_late) begin
      check_control();
    end
  end

  // Reset, release and run
  initial begin
    #0.1;
    if (refclk_late) begin
      run_refclk_late();
    end
  end

  initial begin
    #0.1;
    wait (!refclk_late);
    checking = 1'b0;
    checks = 0;
    failures = 0;
    unknown_before = '0;

    #OUT_REFCLK_PERIOD;
    checking = 1'b1;
    check_control();

    #(RESET_LENGTH - OUT_REFCLK_PERIOD);
    rst_n = 1'b1;
    $display("%0.3f ns: rst_n released", $realtime);

    #RUN_LENGTH;
    $display("%0.3f ns: outputs checked %0d times from %0.3f ns", $realtime, checks, OUT_REFCLK_PERIOD);
    $display("%0.3f ns: busy=%b error=%b out_valid=%b ring_dout=%b", $realtime, busy, error, out_valid, ring_dout);
    if (failures == 0) begin
      $display("PASS: no control output unknown from %0.3f ns to %0.3f ns (rst_n released at %0.3f ns)",
               OUT_REFCLK_PERIOD, $realtime, RESET_LENGTH);
      $finish;
    end
    $display("FAIL: a control output was unknown in %0d of %0d checks", failures, checks);
    $fatal(1, "four-state reset check failed");
  end

  // Case refclk_late
  // out_data and out_valid must be 0 whenever rst_n is low, with or without
  // out_refclk edges. out_clk shows its flops' power-up state until
  // out_refclk has risen and fallen once, so it is judged only after that.
  // Gains are not loaded, so out_data is unknown in a record's energy beats
  // and is not judged while rst_n is high.
  int  late_failures;
  int  late_checks;
  bit  refclk_rose;
  bit  refclk_fell;

  always @(posedge out_refclk) refclk_rose = 1'b1;
  always @(negedge out_refclk) refclk_fell = 1'b1;

  function automatic void check_late(string when);
    int wrong;
    late_checks++;
    wrong = 0;
    if ($isunknown(ring_dout) || $isunknown(busy) || $isunknown(error)) begin
      wrong++;
    end
    if (refclk_rose && refclk_fell && $isunknown(out_clk)) begin
      wrong++;
    end
    if (rst_n === 1'b0 && (out_valid !== 1'b0 || out_data !== 16'h0000)) begin
      wrong++;
    end
    if (rst_n === 1'b1 && $isunknown(out_valid)) begin
      wrong++;
    end
    if (wrong != 0) begin
      late_failures++;
      if (late_failures <= 10 || when != "change") begin
        $display("%0.3f ns: %s: rst_n=%b out_clk=%b out_valid=%b out_data=%h ring_dout=%b busy=%b error=%b",
                 $realtime, when, rst_n, out_clk, out_valid, out_data, ring_dout, busy, error);
      end
    end
  endfunction

  // Each change is judged 1 ps later, once the zero-delay cells behind it
  // have settled, so a race inside one time step is not taken for a glitch.
  always @(control or rst_n) begin
    if (refclk_late && checking) begin
      fork
        begin
          #0.001;
          check_late("change");
        end
      join_none
    end
  end

  // one hit word on link 0, nibbles sent on falling edges of fe0_clk
  task automatic send_hit(input logic [31:0] word);
    @(negedge fe0_clk);
    fe0_frame = 1'b1;
    fe0_data = word[31:28];
    for (int nibble = 1; nibble < 8; nibble++) begin
      @(negedge fe0_clk);
      fe0_frame = 1'b0;
      fe0_data = word[31 - 4 * nibble -: 4];
    end
    @(negedge fe0_clk);
    fe0_data = 4'h0;
  endtask

  task automatic run_refclk_late();
    late_failures = 0;
    late_checks = 0;
    refclk_rose = 1'b0;
    refclk_fell = 1'b0;
    checking = 1'b0;

    // reset with out_refclk still, then running
    #19.9;
    checking = 1'b1;
    check_late("in reset before out_refclk");
    #(LATE_REFCLK_START - 20.0 - 1.0);
    check_late("in reset just before out_refclk starts");
    #(OUT_REFCLK_PERIOD * 2.0 + 1.0);
    check_late("in reset after out_refclk's first edges");
    #(RESET_LENGTH - LATE_REFCLK_START - OUT_REFCLK_PERIOD * 2.0);
    rst_n = 1'b1;
    $display("%0.3f ns: rst_n released", $realtime);

    // an anode above threshold (pixel 60, amplitude 0x800), whose window closes on the timeout
    #500.0;
    send_hit({7'd60, 12'h800, 12'd40, 1'b0});

    // rst_n falls 1 ns into the first beat, between two out_refclk edges
    fork
      begin
        @(posedge out_valid);
        #1.0;
        rst_n = 1'b0;
        $display("%0.3f ns: rst_n low in the first beat of a record", $realtime);
        #1.0;
        check_late("1 ns after rst_n fell in a record");
      end
      begin
        #RECORD_WAIT;
        late_failures++;
        $display("%0.3f ns: no record within %0.0f ns of the hit", $realtime, RECORD_WAIT);
      end
    join_any
    disable fork;
    #(OUT_REFCLK_PERIOD * 10.0);
    check_late("in the second reset");

    if (late_failures == 0) begin
      $display("PASS: out_valid and out_data at 0 in reset with out_refclk still, starting and running, %0d checks",
               late_checks);
      $finish;
    end
    $display("FAIL: %0d of %0d checks in case refclk_late", late_failures, late_checks);
    $fatal(1, "four-state reset check failed");
  endtask

endmodule
