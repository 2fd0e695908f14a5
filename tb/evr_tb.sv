// Chip-level testbench of evr_chip, driven by tb/vectors/<test>.hex from tb/gen_vectors.py
module evr_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // vector streams and operations, as written by the generator
  localparam int RING = 4;
  localparam int CONTROL = 5;
  localparam int RECORD = 6;
  localparam int META = 7;
  localparam int LAST = 15;

  localparam int LINK_WORD = 1;
  localparam int RING_FRAME = 1;
  localparam int RING_EXPECT = 2;
  localparam int CONTROL_RESET = 1;
  localparam int CONTROL_TSYNC = 2;
  localparam int CONTROL_HOLD = 3;
  localparam int CONTROL_PARTIAL = 4;
  localparam int CONTROL_PIN = 5;
  localparam int CONTROL_END = 6;
  localparam int CONTROL_EPOCH = 7;
  localparam int CONTROL_TEST_MODE = 8;
  localparam int RECORD_EXPECT = 1;
  localparam int RECORD_MASK = 2;
  localparam int META_CLOCK = 1;
  localparam int META_DEPTH = 2;
  localparam int META_FIGURE = 3;

  localparam int EXPECT_STATUS = 0;
  localparam int EXPECT_RANGE = 1;
  localparam int EXPECT_DISCARD = 2;
  localparam int EXPECT_SUM = 3;
  localparam int EXPECT_DIFFERENCE = 4;
  localparam int EXPECT_DELIVERED = 5;

  localparam int VECTOR_WORDS = 32768;
  localparam int SLOTS = 20;
  localparam int GROUPS = 16;

  // chip ports
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_din = 1'b0;
  logic        ring_load = 1'b0;
  logic [3:0]  fe_clk = '0;
  logic [3:0]  fe_frame = '0;
  logic [3:0]  fe_data [4];
  logic        out_refclk = 1'b0;
  logic        out_hold = 1'b0;
  logic        tsync = 1'b0;
  logic        test_mode = 1'b0;
  wire         ring_dout;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_valid;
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
    .scan_en    (1'b0),
    .fe0_clk    (fe_clk[0]),
    .fe0_frame  (fe_frame[0]),
    .fe0_data   (fe_data[0]),
    .fe1_clk    (fe_clk[1]),
    .fe1_frame  (fe_frame[1]),
    .fe1_data   (fe_data[1]),
    .fe2_clk    (fe_clk[2]),
    .fe2_frame  (fe_frame[2]),
    .fe2_data   (fe_data[2]),
    .fe3_clk    (fe_clk[3]),
    .fe3_frame  (fe_frame[3]),
    .fe3_data   (fe_data[3]),
    .out_refclk (out_refclk),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_hold   (out_hold),
    .tsync      (tsync),
    .busy       (busy),
    .error      (error)
  );

  // run settings
  string       test = "";
  real         core_period_ps = 8510.0;
  real         assumed_core_ps = 8510.0;
  longint      fe_period_ps [4];
  longint      fe_phase_ps [4];
  longint      out_period_ps = 20000;
  longint      out_phase_ps = 7300;
  longint      ring_period_ps = 100000;
  longint      ring_phase_ps = 23700;
  int          vector_depth = 0;
  longint      figure_parameter [16];
  bit          loaded = 1'b0;
  bit          failed = 1'b0;
  int          mismatches_allowed = 1;
  int          mismatches = 0;

  logic [127:0] vectors [VECTOR_WORDS];
  int          link_entries [4][$];
  int          ring_entries [$];
  int          control_entries [$];
  logic [63:0] expected [$];
  logic [63:0] expected_mask [$];
  logic [7:0]  expected_flags [$];

  // results
  logic [31:0] capture_data [SLOTS];
  real         capture_time [SLOTS];
  int          group_received [GROUPS];
  int          expect_index = 0;
  int          event_offset = 0;
  int          records_received = 0;
  int          records_skipped = 0;
  int          partial_records = 0;
  int          partial_counted = 0;
  real         record_start [$];
  bit          partial_allowed = 1'b0;
  int          starts_in_hold = 0;
  int          ring_frames_done = 0;
  real         tsync_width_ps = 0.0;
  event        tsync_pulse;
  longint      refclk_edges = 0;
  longint      out_clk_edges = 0;

  function automatic real now_ps();
    return $realtime;
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("ts=%0d module=%0d start=%0d trunc=%0d nocath=%0d excl=%0d size=%0d depth=%0d pixel=%0d event=%0d energy=%0d",
                     record[63:48], record[47:46], record[45], record[44], record[43], record[42], record[41:37],
                     record[36:33], record[32:26], record[25:20], record[19:0]);
  endfunction

  task automatic fail(string message);
    mismatches++;
    if (!failed) begin
      $display("BENCH FAIL at %0.3f us: %s", $realtime / 1e6, message);
    end else begin
      $display("mismatch at %0.3f us: %s", $realtime / 1e6, message);
    end
    failed = 1'b1;
    if (mismatches >= mismatches_allowed) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // vectors
  initial begin : load
    int index;
    string path;
    for (int n = 0; n < 4; n++) begin
      fe_data[n] = '0;
      fe_period_ps[n] = 10000;
      fe_phase_ps[n] = 1000;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      capture_data[slot] = '0;
      capture_time[slot] = 0.0;
    end
    foreach (figure_parameter[key]) begin
      figure_parameter[key] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_received[group] = 0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("mismatches=%d", mismatches_allowed));
    if ($value$plusargs("period_ns=%f", core_period_ps)) begin
      core_period_ps = core_period_ps * 1000.0;
    end
    path = {"tb/vectors/", test, ".hex"};
    for (int word = 0; word < VECTOR_WORDS; word++) begin
      vectors[word] = '0;
    end
    $readmemh(path, vectors);

    index = 0;
    while (index < VECTOR_WORDS && vectors[index][127:124] != 4'(LAST)) begin
      logic [3:0]  stream;
      logic [3:0]  operation;
      logic [55:0] first;
      logic [63:0] second;
      stream = vectors[index][127:124];
      operation = vectors[index][123:120];
      first = vectors[index][119:64];
      second = vectors[index][63:0];
      if (stream < 4) begin
        link_entries[stream].push_back(index);
      end else if (stream == 4'(RING)) begin
        ring_entries.push_back(index);
      end else if (stream == 4'(CONTROL)) begin
        control_entries.push_back(index);
      end else if (stream == 4'(RECORD) && operation == 4'(RECORD_EXPECT)) begin
        expected.push_back(second);
        expected_mask.push_back('1);
        expected_flags.push_back(first[7:0]);
      end else if (stream == 4'(RECORD) && operation == 4'(RECORD_MASK)) begin
        expected_mask[expected_mask.size() - 1] = second;
      end else if (stream == 4'(META) && operation == 4'(META_CLOCK)) begin
        case (int'(first))
          0, 1, 2, 3: begin
            fe_period_ps[first[1:0]] = longint'(second[31:0]);
            fe_phase_ps[first[1:0]] = longint'(second[63:32]);
          end
          4: begin
            out_period_ps = longint'(second[31:0]);
            out_phase_ps = longint'(second[63:32]);
          end
          5: begin
            ring_period_ps = longint'(second[31:0]);
            ring_phase_ps = longint'(second[63:32]);
          end
          default: assumed_core_ps = real'(second[31:0]);
        endcase
      end else if (stream == 4'(META) && operation == 4'(META_DEPTH)) begin
        vector_depth = int'(second);
      end else if (stream == 4'(META) && operation == 4'(META_FIGURE)) begin
        figure_parameter[first[3:0]] = longint'(second);
      end
      index++;
    end
    if (index == 0 || index == VECTOR_WORDS) begin
      fail($sformatf("no vectors read from %s", path));
    end
    if (vector_depth != evr_pkg::WINDOW_DEPTH) begin
      fail($sformatf("vectors were generated for WINDOW_DEPTH %0d, the package has %0d: run tb/gen_vectors.py",
                     vector_depth, evr_pkg::WINDOW_DEPTH));
    end
    if (core_period_ps > assumed_core_ps * 1.01 || core_period_ps < assumed_core_ps * 0.99) begin
      fail($sformatf("core_clk period %0.1f ps differs from the %0.1f ps that the vectors assume", core_period_ps, assumed_core_ps));
    end
    $display("test %s: %0d entries, %0d expected records, %0d ring frames", test, index, expected.size(), ring_entries.size() / 2);
    loaded = 1'b1;
  end

  // clocks
  initial begin : core_clock
    wait (loaded);
    forever begin
      #(core_period_ps / 2.0) core_clk = ~core_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : fe_clock
    initial begin
      wait (loaded);
      #(real'(fe_phase_ps[n])) fe_clk[n] = 1'b1;
      forever begin
        #(real'(fe_period_ps[n]) / 2.0) fe_clk[n] = ~fe_clk[n];
      end
    end
  end

  initial begin : out_clock
    wait (loaded);
    #(real'(out_phase_ps)) out_refclk = 1'b1;
    forever begin
      #(real'(out_period_ps) / 2.0) out_refclk = ~out_refclk;
    end
  end

  initial begin : ring_clock
    wait (loaded);
    #(real'(ring_phase_ps)) ring_clk = 1'b1;
    forever begin
      #(real'(ring_period_ps) / 2.0) ring_clk = ~ring_clk;
    end
  end

  // front-end links: each word starts at its stated rising edge, data changes on falling edges
  // In test mode the receivers sample on core_clk, so the words follow it.
  wire [3:0] link_clk = test_mode ? {4{core_clk}} : fe_clk;

  for (genvar n = 0; n < 4; n++) begin : fe_link
    initial begin
      int          next;
      int          remaining;
      logic [31:0] word;
      int          nibble;
      real         half_period;
      wait (loaded);
      next = 0;
      remaining = 0;
      nibble = 0;
      word = '0;
      forever begin
        @(negedge link_clk[n]);
        half_period = test_mode ? core_period_ps / 2.0 : real'(fe_period_ps[n]) / 2.0;
        if (remaining > 0) begin
          fe_frame[n] = 1'b0;
          fe_data[n] = word[31 - 4 * nibble -: 4];
          nibble++;
          remaining--;
        end else if (next < link_entries[n].size()
                     && real'(vectors[link_entries[n][next]][119:64]) <= now_ps() + half_period + 1.0) begin
          word = vectors[link_entries[n][next]][31:0];
          remaining = int'(vectors[link_entries[n][next]][34:32]);
          remaining = (remaining == 0 ? 8 : remaining) - 1;
          fe_frame[n] = 1'b1;
          fe_data[n] = word[31:28];
          nibble = 1;
          next++;
        end else begin
          fe_frame[n] = 1'b0;
          fe_data[n] = 4'($urandom);
        end
      end
    end
  end

  // ring host: 48-bit frames on falling edges, the response to each frame comes out with the next one
  initial begin : ring_host
    logic [47:0] frame;
    logic [47:0] response;
    logic [7:0]  capture;
    logic [7:0]  previous_capture;
    real         latch_time;
    real         previous_latch;
    int          previous_expect;
    wait (loaded);
    previous_expect = -1;
    previous_capture = '0;
    previous_latch = 0.0;
    for (int item = 0; item + 1 < ring_entries.size(); item += 2) begin
      frame = vectors[ring_entries[item]][47:0];
      capture = vectors[ring_entries[item]][55:48];
      @(negedge ring_clk);
      while (now_ps() + 1.0 < real'(vectors[ring_entries[item]][119:64])) begin
        @(negedge ring_clk);
      end
      for (int bit_index = 47; bit_index >= 0; bit_index--) begin
        if (bit_index != 47) begin
          @(negedge ring_clk);
        end
        response[bit_index] = ring_dout;
        ring_load = 1'b1;
        ring_din = frame[bit_index];
      end
      @(negedge ring_clk);
      ring_load = 1'b0;
      ring_din = 1'b0;
      latch_time = now_ps() + real'(ring_period_ps) / 2.0;
      if (previous_expect >= 0) begin
        check_response(previous_expect, response, previous_capture, previous_latch);
      end
      previous_expect = ring_entries[item + 1];
      previous_capture = capture;
      previous_latch = latch_time;
      ring_frames_done++;
    end
  end

  task automatic check_response(int index, logic [47:0] response, logic [7:0] capture, real latch_time);
    logic [127:0] rule;
    logic [1:0]   status;
    logic [13:0]  address;
    logic [31:0]  data;
    logic [31:0]  low;
    logic [31:0]  high;
    logic [31:0]  mask;
    int           kind;
    longint       value;
    string        frame_text;
    rule = vectors[index];
    status = response[47:46];
    address = response[45:32];
    data = response[31:0];
    kind = int'(rule[83:81]);
    low = rule[63:32];
    high = rule[31:0];
    mask = rule[119:88] == 32'h0 ? 32'hFFFF_FFFF : rule[119:88];
    frame_text = $sformatf("ring response %0d %04h %08h to the frame latched at %0.3f us", status, address, data, latch_time / 1e6);
    if (capture != 0) begin
      capture_data[capture] = data;
      capture_time[capture] = latch_time;
    end
    if (status != rule[79:78]) begin
      fail($sformatf("%s: status %0d expected", frame_text, rule[79:78]));
    end else if (rule[80] && address != rule[77:64]) begin
      fail($sformatf("%s: address %04h expected", frame_text, rule[77:64]));
    end else if (kind == EXPECT_RANGE && ((data & mask) < low || (data & mask) > high)) begin
      fail($sformatf("%s: data under mask %08h %0d to %0d (%08h to %08h) expected", frame_text, mask, low, high, low, high));
    end else if (kind == EXPECT_DISCARD) begin
      value = longint'(data) + longint'(group_received[rule[87:84]]);
      if (value < longint'(low) || value > longint'(high)) begin
        fail($sformatf("%s: %0d discarded and %0d received, %0d to %0d held expected",
                       frame_text, data, group_received[rule[87:84]], low, high));
      end
      partial_counted = partial_records;
    end else if (kind == EXPECT_SUM) begin
      value = longint'(data) + longint'(capture_data[rule[87:84]]);
      if (value < longint'(low) || value > longint'(high)) begin
        fail($sformatf("%s: %0d plus %0d captured, %0d to %0d expected", frame_text, data, capture_data[rule[87:84]], low, high));
      end
    end else if (kind == EXPECT_DELIVERED) begin
      value = longint'(data) + longint'(group_received[rule[87:84]]) + longint'(partial_records - partial_counted);
      if (value < longint'(low) || value > longint'(high)) begin
        fail($sformatf("%s: %0d discarded, %0d received whole and %0d cut, %0d to %0d written expected",
                       frame_text, data, group_received[rule[87:84]], partial_records - partial_counted, low, high));
      end
      group_received[rule[87:84]] = 0;
      partial_counted = partial_records;
    end else if (kind == EXPECT_DIFFERENCE) begin
      value = longint'(16'(data - capture_data[rule[87:84]]));
      if (value < longint'(low) || value > longint'(high)) begin
        fail($sformatf("%s: %0d after %0d captured, a step of %0d to %0d expected", frame_text, data, capture_data[rule[87:84]], low, high));
      end
    end
  endtask

  // control events by time
  initial begin : control
    wait (loaded);
    foreach (control_entries[position]) begin
      logic [127:0] entry;
      real          when;
      entry = vectors[control_entries[position]];
      when = real'(entry[119:64]);
      if (when > now_ps()) begin
        #(when - now_ps());
      end
      case (int'(entry[123:120]))
        CONTROL_RESET: rst_n = entry[0];
        CONTROL_TSYNC: begin
          tsync_width_ps = real'(entry[63:0]);
          -> tsync_pulse;
        end
        CONTROL_HOLD: out_hold = entry[0];
        CONTROL_PARTIAL: partial_allowed = entry[0];
        CONTROL_PIN: begin
          if ((entry[0] ? error : busy) !== entry[1]) begin
            fail($sformatf("%s is %b, %b expected", entry[0] ? "error" : "busy", entry[0] ? error : busy, entry[1]));
          end
        end
        CONTROL_END: finish_run();
        CONTROL_TEST_MODE: test_mode = entry[0];
        CONTROL_EPOCH: begin
          while (expect_index < expected.size() && !expected_flags[expect_index][2]) begin
            if (!expected_flags[expect_index][0]) begin
              fail($sformatf("record %0d missing before the reset: %s", expect_index, describe(expected[expect_index])));
            end
            records_skipped++;
            expect_index++;
          end
        end
        default: fail($sformatf("unknown control entry %h", entry));
      endcase
    end
  end

  // tsync pulses, apart from the control process so that it goes on meanwhile
  initial begin : tsync_driver
    forever begin
      @(tsync_pulse);
      tsync = 1'b1;
      #(tsync_width_ps) tsync = 1'b0;
    end
  end

  // output link: sample each half period in its middle, [63:48] rising, [47:32] falling, [31:16] rising, [15:0] falling
  initial begin : receiver
    logic [63:0] record;
    int          beat;
    bit          rising;
    real         start_time;
    wait (loaded);
    beat = 0;
    record = '0;
    start_time = 0.0;
    forever begin
      @(out_clk);
      rising = out_clk;
      #(real'(out_period_ps) / 4.0);
      if (!rst_n) begin
        beat = 0;
      end else if (beat == 0) begin
        if (out_valid && rising) begin
          record[63:48] = out_data;
          start_time = now_ps();
          beat = 1;
          if (out_hold) begin
            starts_in_hold++;
            if (starts_in_hold > 2) begin
              fail("a record started after two records under out_hold");
            end
          end
        end else if (out_valid) begin
          if (!partial_allowed) begin
            fail("out_valid rose with a falling edge of out_clk");
          end
        end else if (out_data != 16'h0000 && !partial_allowed) begin
          fail($sformatf("out_data %04h while out_valid is low", out_data));
        end
      end else if (!out_valid || rising != (beat == 2)) begin
        partial_records++;
        if (!partial_allowed) begin
          fail($sformatf("record cut after %0d beats", beat));
        end
        beat = 0;
      end else begin
        record[63 - 16 * beat -: 16] = out_data;
        beat++;
        if (beat == 4) begin
          beat = 0;
          record_start.push_back(start_time);
          check_record(record);
        end
      end
    end
  end

  always @(negedge out_hold) begin
    starts_in_hold = 0;
  end

  // Every change of out_valid and out_data falls within 1.2 ns of an out_clk edge, outside chip reset and
  // test mode. The check waits out the window after each change, so that an edge in the same time step or
  // just after it counts.
  localparam real EDGE_WINDOW_PS = 1200.0;
  real         out_clk_edge = -1.0e12;

  always @(posedge out_clk or negedge out_clk) begin
    out_clk_edge = now_ps();
  end

  initial begin : pad_edges
    real         changed;
    logic        valid_now;
    logic [15:0] data_now;
    wait (loaded);
    forever begin
      @(out_valid or out_data);
      changed = now_ps();
      valid_now = out_valid;
      data_now = out_data;
      if (rst_n && !test_mode) begin
        #(EDGE_WINDOW_PS);
        if (rst_n && !test_mode && out_clk_edge < changed - EDGE_WINDOW_PS) begin
          fail($sformatf("out_valid %b, out_data %04h at %0.3f us, %0.3f ns after an out_clk edge",
                         valid_now, data_now, changed / 1e6, (changed - out_clk_edge) / 1e3));
        end
      end
    end
  end

  // out_clk is forwarded from out_refclk and runs in every state outside test mode
  always @(posedge out_refclk) begin
    if (!test_mode) begin
      refclk_edges++;
    end
  end

  always @(posedge out_clk) begin
    out_clk_edges++;
  end

  // test mode holds out_clk and out_valid at 0, and out_data carries scan data
  always @(posedge out_clk or posedge out_valid or posedge test_mode) begin
    #1;
    if (test_mode && (out_clk !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("out_clk %b, out_valid %b in test mode", out_clk, out_valid));
    end
  end

  // outputs at 0 while rst_n is low, once the DDR pairs have taken the reset values
  initial begin : outputs_in_reset
    wait (loaded);
    forever begin
      @(negedge rst_n);
      #(real'(out_period_ps) + 1.0);
      while (!rst_n) begin
        if (out_valid !== 1'b0 || (out_data !== 16'h0000 && !test_mode) || ring_dout !== 1'b0 || busy !== 1'b0 || error !== 1'b0) begin
          fail($sformatf("out_valid %b, out_data %04h, ring_dout %b, busy %b, error %b while rst_n is low",
                         out_valid, out_data, ring_dout, busy, error));
          break;
        end
        @(out_valid or out_data or ring_dout or busy or error or rst_n or test_mode);
      end
    end
  end

  task automatic check_record(logic [63:0] record);
    logic [63:0] wanted;
    logic [7:0]  flags;
    records_received++;
    forever begin
      if (expect_index >= expected.size()) begin
        fail($sformatf("record %0d not expected: %s", records_received, describe(record)));
        return;
      end
      flags = expected_flags[expect_index];
      if (flags[2]) begin
        event_offset = 0;
      end
      wanted = expected[expect_index];
      wanted[25:20] = 6'(int'(wanted[25:20]) + event_offset);
      if (((record ^ wanted) & expected_mask[expect_index]) == 64'h0) begin
        if (flags[0]) begin
          group_received[flags[7:4]]++;
        end
        expect_index++;
        return;
      end

      if (!flags[0]) begin
        fail($sformatf("record %0d: got %s, expected %s", records_received, describe(record), describe(wanted)));
        expect_index++;
        return;
      end
      if (flags[1] && wanted[45]) begin
        event_offset--;
      end
      records_skipped++;
      expect_index++;
    end
  endtask

  // end of run: what is still expected, and the figures of this run
  task automatic finish_run();
    int missing;
    missing = 0;
    while (expect_index < expected.size()) begin
      if (!expected_flags[expect_index][0]) begin
        missing++;
        if (missing == 1) begin
          fail($sformatf("record %0d missing: %s", expect_index, describe(expected[expect_index])));
        end
      end else begin
        records_skipped++;
      end
      expect_index++;
    end
    if (out_clk_edges + 2 < refclk_edges || out_clk_edges > refclk_edges) begin
      fail($sformatf("out_clk rose %0d times, out_refclk %0d times", out_clk_edges, refclk_edges));
    end
    if (ring_frames_done * 2 != ring_entries.size()) begin
      fail($sformatf("%0d of %0d ring frames sent", ring_frames_done, ring_entries.size() / 2));
    end
    report_figures();
    $display("%0d records received, %0d optional ones not seen, %0d cut by resets", records_received, records_skipped, partial_records);
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic report_figures();
    real value;
    longint total;
    if (test == "workload") begin
      total = 0;
      for (int slot = 1; slot <= 4; slot++) begin
        total += longint'(capture_data[slot]);
      end
      value = real'(total) / (real'(figure_parameter[1]) / 1e6);
      $display("FIGURE hits_per_us %0.2f", value);
      total = 0;
      for (int slot = 5; slot <= 8; slot++) begin
        total += longint'(capture_data[slot]);
      end
      $display("FIGURE hits_lost %0d", total);
    end else if (test == "saturate") begin
      int first;
      int last;
      first = int'(figure_parameter[1]);
      last = int'(figure_parameter[2]);
      if (record_start.size() <= last) begin
        fail($sformatf("only %0d records for the rate over records %0d to %0d", record_start.size(), first, last));
      end else begin
        value = real'(last - first) / ((record_start[last] - record_start[first]) / 1e6);
        $display("FIGURE records_per_us %0.2f", value);
      end
    end else if (test == "latency") begin
      total = 0;
      for (int slot = 1; slot <= 4; slot++) begin
        total = longint'(capture_data[slot]) > total ? longint'(capture_data[slot]) : total;
        total = longint'(capture_data[slot + 8]) > total ? longint'(capture_data[slot + 8]) : total;
      end
      $display("FIGURE lookup_cycles %0d", total);
      begin
        longint one_cluster;
        longint separate;
        one_cluster = 0;
        separate = 0;
        for (int slot = 0; slot < 4; slot++) begin
          one_cluster = longint'(capture_data[5 + slot]) > one_cluster ? longint'(capture_data[5 + slot]) : one_cluster;
          separate = longint'(capture_data[13 + slot]) > separate ? longint'(capture_data[13 + slot]) : separate;
        end
        $display("window to buffer: %0d cycles with one cluster of %0d hits, %0d with as many separate clusters",
                 one_cluster, evr_pkg::WINDOW_DEPTH - 1, separate);
        $display("FIGURE window_to_buffer_cycles %0d", one_cluster > separate ? one_cluster : separate);
      end
    end else if (test == "intake") begin
      if (capture_data[3] == capture_data[1]) begin
        fail("no hits accepted while the intake was measured");
      end else begin
        value = (capture_time[3] - capture_time[1]) / core_period_ps / real'(capture_data[3] - capture_data[1]);
        $display("FIGURE intake_cycles_per_hit %0.3f", value);
      end
    end
  endtask

  // watchdog
  initial begin : watchdog
    real limit;
    wait (loaded);
    limit = 0.0;
    foreach (control_entries[position]) begin
      if (real'(vectors[control_entries[position]][119:64]) > limit) begin
        limit = real'(vectors[control_entries[position]][119:64]);
      end
    end
    #(limit + 50e6);
    fail("watchdog: the run did not end");
  end

endmodule
