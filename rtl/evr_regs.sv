// Register file in core_clk
//
// A ring command arrives as a toggle with its fields held stable. It is
// captured in the first cycle, performed in the second and answered in the
// third, or, for a gain bank address, once the crossbar reports the access
// done. The data register carries the write data in and the read data out.
// Each event counter keeps its three low bits in its own incrementer. Their
// wrap sets a carry, and the high bits circulate in one of four short rings,
// whose head adds the carry of the counter it holds. A command on a counter
// waits for the counter's turn at the head, at most five cycles.
module evr_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         command_toggle,
  input  logic [1:0]   command_op,
  input  logic [13:0]  command_address,
  input  logic [31:0]  command_data,
  output logic         response_toggle,
  output logic [1:0]   response_status,
  output logic [31:0]  response_data,

  input  logic         tsync,

  output logic [11:0]  trigger_threshold,
  output logic [11:0]  window_length,
  output logic [11:0]  pretrigger_length,
  output logic [15:0]  timeout,
  output logic [119:0] depth_thresholds,
  output logic [11:0]  coincidence_window,

  output logic [3:0]   link_reset,
  output logic         output_reset,
  output logic         datapath_reset,

  output logic [5:0]   timebase_gray,
  output logic         timebase_epoch,
  output logic [7:0]   cycle_count,
  output logic [15:0]  tick_divider,
  input  logic         stamp_aged,
  output logic         intake_held,

  input  logic [9:0]   buffer_level,
  input  logic [3:0]   module_idle,
  input  logic         read_in_reset,

  input  logic [3:0]   hit_accepted,
  input  logic [3:0]   hit_lost,
  input  logic [3:0]   framing_error,
  input  logic [3:0]   hit_truncated,
  input  logic [3:0]   hit_late,
  input  logic         record_written,
  input  logic         discard_done,
  input  logic [9:0]   discard_count,
  input  logic [3:0]   lookup_done,
  input  logic [15:0]  lookup_cycles,
  input  logic         w2b_done,
  input  logic [1:0]   w2b_module,
  input  logic [7:0]   w2b_cycles,

  output logic         gain_req,
  output logic         gain_write,
  output logic [2:0]   gain_bank,
  output logic [8:0]   gain_addr,
  output logic         gain_half,
  output logic [31:0]  gain_wdata,
  input  logic         gain_done,
  input  logic [31:0]  gain_rdata,

  output logic         busy,
  output logic         error
);

  import evr_pkg::*;

  localparam logic [31:0] CHIP_ID = 32'h4556_5201;

  // configuration words at 0x2002 to 0x200B, listed from 0x200B down
  localparam int CONFIG_WORDS = 10;
  localparam logic [32*CONFIG_WORDS-1:0] CONFIG_RESET = {
    32'h00F0_E0D0,
    32'hC0B0_A090,
    32'h8070_6050,
    32'h4030_2010,
    32'd0,
    32'd8,
    32'd48,
    32'd8,
    32'd16,
    32'h0000_0100
  };
  localparam logic [32*CONFIG_WORDS-1:0] CONFIG_MASK = {
    32'h00FF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'h0000_FFFF,
    32'h0000_0FFF,
    32'h0000_FFFF,
    32'h0000_0FFF,
    32'h0000_0FFF,
    32'h0000_0FFF
  };

  // event counters at 0x2020 to 0x2034, in rings of at most six
  localparam int COUNTERS = 21;
  localparam int LOW_BITS = 3;
  localparam int HIGH_BITS = 16 - LOW_BITS;
  localparam int RINGS = 4;
  // First counter of each ring, in five-bit fields, because Icarus rejects
  // an unpacked array parameter
  localparam logic [5 * RINGS + 4:0] RING_FIRST = {5'd21, 5'd16, 5'd11, 5'd6, 5'd0};

  logic        command_sync;
  logic        command_seen;
  logic        command_new;
  logic        address_clk;
  logic        data_clk;
  logic        data_load;
  logic        execute;
  logic        respond;
  logic        execute_write;
  logic [13:0] execute_address;
  logic [31:0] execute_data;
  logic        gain_access;
  logic        register_page;
  logic [5:0]  index;
  logic        register_write;
  logic        mapped;
  logic [31:0] read_value;

  logic [31:0] config_word [CONFIG_WORDS];
  logic [CONFIG_WORDS-1:0] config_clk;

  logic        reset_write;
  logic        pulse_active;
  logic [5:0]  reset_bits;
  logic [3:0]  pulse_count;

  logic        tsync_sync;
  logic        tsync_previous;
  logic        tsync_edge;
  logic        tick;
  logic [15:0] prescaler;
  logic [15:0] timebase;
  logic [15:0] timebase_next;

  logic [COUNTERS-1:0]  count_event;
  logic [COUNTERS-1:0]  visit;
  logic [COUNTERS-1:0]  counter_carry;
  logic [COUNTERS-1:0]  counter_select;
  logic [RINGS-1:0]     ring_select;
  logic [LOW_BITS-1:0]  counter_low [COUNTERS];
  logic [HIGH_BITS-1:0] ring_sum [RINGS];
  logic [HIGH_BITS-1:0] counter_high_read;
  logic [LOW_BITS-1:0]  counter_low_read;
  logic                 counter_address;
  logic                 counter_wait;
  logic                 counter_turn;
  logic                 counter_serve;
  logic                 counter_clear;
  logic [15:0]          discarded;
  logic                 discard_clk;
  logic                 discard_clear;

  logic [3:0]  lookup_max [4];
  logic [7:0]  w2b_max [4];
  logic [7:0]  w2b_current;
  logic        w2b_greater;

  logic [8:0]  error_flags;
  logic [8:0]  error_set;
  logic [31:0] status;

  // Command capture
  evr_sync #(.WIDTH(1)) u_command_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_toggle),
    .q     (command_sync)
  );

  assign command_new = command_sync != command_seen && !execute && !respond && !counter_wait && !gain_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      execute <= 1'b0;
      respond <= 1'b0;
    end else begin
      execute <= command_new;
      respond <= execute && !gain_access && !counter_address;
      if (command_new) begin
        command_seen <= command_sync;
      end
    end
  end

  // The ring holds the command fields stable from before the toggle until
  // at least one ring_clk cycle after it, so they are sampled here without a
  // synchronizer.
  evr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (command_new),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    execute_address <= command_address;
    execute_write <= command_op == 2'b01;
  end

  // Data register
  // It takes the write data with the command, and the read data of a
  // register or gain half before the response, which then returns it.
  assign data_load = command_new || (!execute_write && (respond || counter_serve || (gain_req && gain_done)));

  evr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (command_new) begin
      execute_data <= command_data;
    end else begin
      execute_data <= read_value;
    end
  end

  // Address decode
  assign gain_access = !execute_address[13];
  assign register_page = execute_address[13:6] == 8'h80;
  assign index = execute_address[5:0];

  assign register_write = execute && execute_write && register_page;

  // Response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_status <= 2'b00;
      gain_req <= 1'b0;
    end else if (execute && gain_access) begin
      gain_req <= 1'b1;
    end else if (respond || counter_serve) begin
      response_toggle <= !response_toggle;
      if (!mapped) begin
        response_status <= 2'b11;
      end else begin
        response_status <= execute_write ? 2'b01 : 2'b10;
      end
    end else if (gain_req && gain_done) begin
      gain_req <= 1'b0;
      response_toggle <= !response_toggle;
      response_status <= execute_write ? 2'b01 : 2'b10;
    end
  end

  assign response_data = execute_data;

  // Gain bank access
  assign gain_write = execute_write;
  assign gain_bank = execute_address[12:10];
  assign gain_addr = execute_address[9:1];
  assign gain_half = execute_address[0];
  assign gain_wdata = execute_data;

  // Configuration registers
  for (genvar i = 0; i < CONFIG_WORDS; i++) begin : g_config
    evr_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_write && index == 6'(i + 2)),
      .test_enable (scan_en),
      .gclk        (config_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge config_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        word <= CONFIG_RESET[32*i +: 32];
      end else begin
        word <= execute_data & CONFIG_MASK[32*i +: 32];
      end
    end

    assign config_word[i] = word;
  end

  assign trigger_threshold = config_word[0][11:0];
  assign window_length = config_word[1][11:0];
  assign pretrigger_length = config_word[2][11:0];
  assign timeout = config_word[3][15:0];
  assign coincidence_window = config_word[4][11:0];
  assign depth_thresholds = {config_word[9][23:0], config_word[8], config_word[7], config_word[6]};

  // Soft reset pulses
  // Bits 3:0 are the links, 4 the output link and 5 the data path. Writing a
  // 1 starts a pulse of exactly SOFT_RESET_CYCLES cycles. The pulses share
  // one counter, since the next ring command comes long after a pulse ends.
  // Each reset output comes straight from a flop, since the link and output
  // domains use it as an asynchronous reset.
  assign reset_write = register_write && index == 6'h01 && |execute_data[5:0];
  assign reset_bits = reset_write ? execute_data[5:0] : 6'd0;

  assign pulse_active = |link_reset || output_reset || datapath_reset;

  // A tsync edge flushes the links and the merge as a data-path reset would,
  // but leaves the output buffer alone. Clusters still in flight carry
  // timestamps of the old count, and keeping them would make every new hit
  // look late to its module for up to a full 16-bit wrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= '0;
      link_reset <= '0;
      output_reset <= 1'b0;
      datapath_reset <= 1'b0;
    end else if (reset_write || tsync_edge) begin
      pulse_count <= 4'(SOFT_RESET_CYCLES - 1);
      link_reset <= link_reset | reset_bits[3:0] | {4{reset_bits[5] || tsync_edge}};
      output_reset <= output_reset || reset_bits[4] || reset_bits[5];
      datapath_reset <= datapath_reset || reset_bits[5] || tsync_edge;
    end else if (pulse_active) begin
      pulse_count <= pulse_count - 4'd1;
      if (pulse_count == 4'd0) begin
        link_reset <= '0;
        output_reset <= 1'b0;
        datapath_reset <= 1'b0;
      end
    end
  end

  // Timebase
  evr_sync #(.WIDTH(1)) u_tsync_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tsync),
    .q     (tsync_sync)
  );

  assign tsync_edge = tsync_sync && !tsync_previous;
  assign tick_divider = config_word[5][15:0];
  assign tick = prescaler >= tick_divider;

  always_comb begin
    timebase_next = timebase;
    if (tsync_edge) begin
      timebase_next = '0;
    end else if (tick) begin
      timebase_next = timebase + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tsync_previous <= 1'b0;
      prescaler <= '0;
      timebase <= '0;
      timebase_gray <= '0;
    end else begin
      tsync_previous <= tsync_sync;
      if (tsync_edge || tick) begin
        prescaler <= '0;
      end else begin
        prescaler <= prescaler + 16'd1;
      end
      timebase <= timebase_next;
      timebase_gray <= timebase_next[15:10] ^ (timebase_next[15:10] >> 1);
    end
  end

  // Epoch steps
  // Stored counts step on each epoch pulse. While one of them is at its held
  // limit, the pulses wait, up to AGE_NEAR + 1 of them, and every link counts
  // its words as lost. Once that value has left, the waiting steps follow one
  // a cycle, and only then are words taken again.
  localparam logic [2:0] PENDING_MAX = 3'(evr_pkg::AGE_NEAR + 1);

  logic       epoch_pulse;
  logic       epoch_step;
  logic       pending_add;
  logic       stamp_held;
  logic [2:0] epoch_pending;

  assign epoch_pulse = !tsync_edge && tick && timebase[11:0] == 12'hFFF;
  assign epoch_step = !stamp_held && (epoch_pulse || epoch_pending != 3'd0);
  assign pending_add = epoch_pulse && (stamp_held || epoch_pending != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_held <= 1'b0;
      epoch_pending <= '0;
      timebase_epoch <= 1'b0;
      intake_held <= 1'b0;
    end else begin
      stamp_held <= stamp_aged;
      if (datapath_reset) begin
        epoch_pending <= '0;
      end else if (pending_add && !epoch_step && epoch_pending != PENDING_MAX) begin
        epoch_pending <= epoch_pending + 3'd1;
      end else if (!pending_add && epoch_step && epoch_pending != 3'd0) begin
        epoch_pending <= epoch_pending - 3'd1;
      end
      timebase_epoch <= epoch_step;
      intake_held <= stamp_held || epoch_pending != 3'd0;
    end
  end

  // Latency stamp counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  // Event counters
  // A write clears a counter, and an event in the same cycle is counted
  // after the clear. The low bits take every event at once, and their wrap
  // sets the counter's carry. A ring moves its high words one place per
  // cycle, so each counter reaches the head every six cycles or sooner, well
  // before its low bits can wrap again. The value is the head word plus the
  // carry, followed by the low bits.
  assign count_event = {record_written, hit_late, hit_truncated, framing_error, hit_lost, hit_accepted};
  assign counter_address = register_page && index[5] && index[4:0] < 5'(COUNTERS);

  always_comb begin
    counter_turn = 1'b0;
    counter_low_read = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      counter_select[c] = index[4:0] == 5'(c);
      counter_turn |= visit[c] && counter_select[c];
      counter_low_read |= counter_low[c] & {LOW_BITS{counter_select[c]}};
    end
    counter_high_read = '0;
    for (int r = 0; r < RINGS; r++) begin
      counter_high_read |= ring_sum[r] & {HIGH_BITS{ring_select[r]}};
    end
  end

  // A command on a counter is served at the counter's turn.
  assign counter_serve = (execute || counter_wait) && counter_address && counter_turn;
  assign counter_clear = counter_serve && execute_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_wait <= 1'b0;
    end else begin
      counter_wait <= (execute || counter_wait) && counter_address && !counter_turn;
    end
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    localparam int FIRST = RING_FIRST[5 * r +: 5];
    localparam int SIZE = RING_FIRST[5 * r + 5 +: 5] - FIRST;

    logic [HIGH_BITS-1:0] word [SIZE];
    logic                 head_carry;
    logic                 head_clear;

    always_comb begin
      head_carry = 1'b0;
      for (int i = 0; i < SIZE; i++) begin
        head_carry |= visit[FIRST + i] && counter_carry[FIRST + i];
      end
    end

    assign ring_select[r] = |counter_select[FIRST +: SIZE];
    assign head_clear = counter_clear && ring_select[r];
    assign ring_sum[r] = word[0] + HIGH_BITS'(head_carry);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < SIZE; i++) begin
          word[i] <= '0;
        end
        visit[FIRST +: SIZE] <= SIZE'(1);
      end else begin
        for (int i = 0; i < SIZE - 1; i++) begin
          word[i] <= word[i + 1];
        end
        word[SIZE - 1] <= head_clear ? '0 : ring_sum[r];
        visit[FIRST +: SIZE] <= {visit[FIRST +: SIZE - 1], visit[FIRST + SIZE - 1]};
      end
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic clear;

    assign clear = counter_clear && counter_select[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_low[c] <= '0;
        counter_carry[c] <= 1'b0;
      end else if (clear) begin
        counter_low[c] <= LOW_BITS'(count_event[c]);
        counter_carry[c] <= 1'b0;
      end else begin
        counter_low[c] <= counter_low[c] + LOW_BITS'(count_event[c]);
        counter_carry[c] <= (count_event[c] && &counter_low[c]) || (counter_carry[c] && !visit[c]);
      end
    end
  end

  // Records discarded
  assign discard_clear = register_write && index == 6'h35;

  evr_clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (discard_done || discard_clear),
    .test_enable (scan_en),
    .gclk        (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= '0;
    end else begin
      discarded <= (discard_clear ? 16'd0 : discarded) + (discard_done ? 16'(discard_count) : 16'd0);
    end
  end

  // Latency monitors
  // A clear in the same cycle as a new sample keeps the sample.
  assign w2b_current = w2b_max[w2b_module];
  assign w2b_greater = w2b_cycles > w2b_current;

  for (genvar n = 0; n < 4; n++) begin : g_latency
    logic lookup_clear;
    logic lookup_clk;
    logic w2b_sample;
    logic w2b_clear;
    logic w2b_clk;

    assign lookup_clear = register_write && index == 6'(56 + n);

    evr_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (lookup_clear || (lookup_done[n] && lookup_cycles[4*n +: 4] > lookup_max[n])),
      .test_enable (scan_en),
      .gclk        (lookup_clk)
    );

    logic [3:0] lookup_value;

    always_ff @(posedge lookup_clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_value <= '0;
      end else begin
        lookup_value <= lookup_done[n] ? lookup_cycles[4*n +: 4] : 4'd0;
      end
    end

    assign lookup_max[n] = lookup_value;

    assign w2b_sample = w2b_done && w2b_module == 2'(n);
    assign w2b_clear = register_write && index == 6'(60 + n);

    evr_clock_gate u_w2b_gate (
      .clk         (clk),
      .enable      (w2b_clear || (w2b_sample && w2b_greater)),
      .test_enable (scan_en),
      .gclk        (w2b_clk)
    );

    logic [7:0] w2b_value;

    always_ff @(posedge w2b_clk or negedge rst_n) begin
      if (!rst_n) begin
        w2b_value <= '0;
      end else begin
        w2b_value <= w2b_sample ? w2b_cycles : 8'd0;
      end
    end

    assign w2b_max[n] = w2b_value;
  end

  // Error flags
  // A flag set in the same cycle as its write-one-to-clear stays set.
  assign error_set = {discard_done && discard_count != 10'd0, framing_error, hit_lost};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else if (register_write && index == 6'h11) begin
      error_flags <= (error_flags & ~execute_data[8:0]) | error_set;
    end else begin
      error_flags <= error_flags | error_set;
    end
  end

  // Busy and error pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      error <= 1'b0;
    end else begin
      busy <= buffer_level != 10'd0 || !(&module_idle);
      error <= |error_flags;
    end
  end

  // Read data
  assign status = {11'd0, link_reset, output_reset || read_in_reset, error, busy, module_idle, buffer_level};

  always_comb begin
    read_value = '0;
    if (gain_access) begin
      read_value = gain_rdata;
    end
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      read_value |= config_word[i] & {32{register_page && index == 6'(i + 2)}};
    end
    read_value |= {16'd0, counter_high_read, counter_low_read} & {32{counter_address}};
    for (int n = 0; n < 4; n++) begin
      read_value |= {28'd0, lookup_max[n]} & {32{register_page && index == 6'(56 + n)}};
      read_value |= {24'd0, w2b_max[n]} & {32{register_page && index == 6'(60 + n)}};
    end
    read_value |= CHIP_ID & {32{register_page && index == 6'h00}};
    read_value |= status & {32{register_page && index == 6'h10}};
    read_value |= {23'd0, error_flags} & {32{register_page && index == 6'h11}};
    read_value |= {16'd0, timebase} & {32{register_page && index == 6'h12}};
    read_value |= {16'd0, discarded} & {32{register_page && index == 6'h35}};
  end

  assign mapped = register_page && (index <= 6'h0B || (index >= 6'h10 && index <= 6'h12) || (index >= 6'h20 && index <= 6'h35) || index >= 6'h38);

endmodule
