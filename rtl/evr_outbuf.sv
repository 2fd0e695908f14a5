// A 512-record FIFO over two two-port macros, written on clk and read on
// rd_clk, with Gray pointers crossing both ways. The read side keeps one
// record ready on the macro outputs and counts a record as started from the
// edge that puts its first beat on the pads. On an output-link reset the
// write side waits until the read side's final count has crossed, takes the
// records still held as discarded, and only then clears both pointers. It
// stays full until it sees the read side out of reset.
module evr_outbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  output logic [9:0]  level,
  output logic        discard_done,
  output logic [9:0]  discard_count,
  output logic        read_in_reset,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_pop,
  input  logic        rd_done
);

  logic        soft_reset_q;
  logic        write_go;
  logic        full;
  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic        started_enable;
  logic [9:0]  started_gray_masked;
  logic [9:0]  started_gray_sync;
  logic [9:0]  started_pointer;
  logic [9:0]  held;
  logic        read_running_sync;
  logic        read_stopped;
  logic        count_settled;
  logic        discard_taken;
  logic        write_enable_fall;
  logic [8:0]  write_address_fall;
  logic [63:0] write_data_fall;

  logic [9:0]  write_gray_sync;
  logic [9:0]  write_pointer_read;
  logic [9:0]  fetch_pointer;
  logic [9:0]  started_count;
  logic [9:0]  started_gray;
  logic        fetch;
  logic        head_valid;
  logic        read_awake;
  logic        count_clear;
  logic        read_running;
  logic        read_enable_fall;
  logic [8:0]  read_address_fall;

  // The soft reset is registered here so that the write port's half-cycle
  // paths start from local flops. The write side therefore enters and leaves
  // reset one cycle after the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_q <= 1'b0;
    end else begin
      soft_reset_q <= soft_reset;
    end
  end

  // Write side
  assign full = (write_pointer ^ started_pointer) == 10'h200;
  assign wr_ready = !soft_reset_q && read_running_sync && !full;
  assign write_go = wr_valid && wr_ready;
  assign held = write_pointer - started_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      started_pointer <= '0;
      level <= '0;
    end else if (soft_reset_q && discard_taken) begin
      write_pointer <= '0;
      write_gray <= '0;
      started_pointer <= '0;
      level <= '0;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer + 10'd1;
        write_gray <= (write_pointer + 10'd1) ^ ((write_pointer + 10'd1) >> 1);
      end
      for (int i = 0; i < 10; i++) begin
        started_pointer[i] <= ^(started_gray_sync >> i);
      end
      level <= held;
    end
  end

  // Discard count
  // The read side's count stops when its reset asserts. Once the write side
  // has seen the read side in reset for two cycles, that final count has
  // passed the synchronizer and the decode, so held is exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stopped <= 1'b0;
      count_settled <= 1'b0;
      discard_taken <= 1'b0;
      discard_done <= 1'b0;
      discard_count <= '0;
    end else begin
      read_stopped <= soft_reset_q && !read_running_sync;
      count_settled <= soft_reset_q && read_stopped;
      discard_taken <= soft_reset_q && (discard_taken || count_settled);
      discard_done <= count_settled && !discard_taken;
      if (count_settled && !discard_taken) begin
        discard_count <= held;
      end
    end
  end

  // Started count into clk
  // The gate passes the count while the read side runs and through a reset
  // until the discard count is taken. It then holds the first stage at 0
  // until the read side runs again, by which time its count is 0 as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_enable <= 1'b0;
    end else begin
      started_enable <= read_running_sync || (started_enable && !discard_taken);
    end
  end

  assign started_gray_masked = started_gray & {10{started_enable}};

  evr_sync #(.WIDTH(10)) started_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (started_gray_masked),
    .q     (started_gray_sync)
  );

  evr_sync #(.WIDTH(1)) running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_running),
    .q     (read_running_sync)
  );

  assign read_in_reset = !read_running_sync;

  // Write port, launched on the falling edge to meet the macro's hold time
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_fall <= 1'b0;
      write_address_fall <= '0;
      write_data_fall <= '0;
    end else begin
      write_enable_fall <= write_go;
      write_address_fall <= write_pointer[8:0];
      write_data_fall <= wr_data;
    end
  end

  // Macros
  evr_sram_2p obuf_lo (
    .write_clk     (clk),
    .write_enable  (write_enable_fall),
    .write_address (write_address_fall),
    .write_data    (write_data_fall[31:0]),
    .read_clk      (rd_clk),
    .read_enable   (read_enable_fall),
    .read_address  (read_address_fall),
    .read_data     (rd_data[31:0])
  );

  evr_sram_2p obuf_hi (
    .write_clk     (clk),
    .write_enable  (write_enable_fall),
    .write_address (write_address_fall),
    .write_data    (write_data_fall[63:32]),
    .read_clk      (rd_clk),
    .read_enable   (read_enable_fall),
    .read_address  (read_address_fall),
    .read_data     (rd_data[63:32])
  );

  // Write pointer into rd_clk
  evr_sync #(.WIDTH(10)) write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_pointer_read[i] = ^(write_gray_sync >> i);
    end
  end

  // Read side, with one record waiting on the macro outputs
  assign fetch = (!head_valid || rd_pop) && fetch_pointer != write_pointer_read;
  assign rd_valid = head_valid;

  // The started count clears at the edge that sets read_running, the third
  // after the release, so the write side never sees a running read side with
  // an old count. count_clear is a flop and 0 in reset, so an asserting reset
  // cannot disturb the count.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_awake <= 1'b0;
      count_clear <= 1'b0;
      read_running <= 1'b0;
      fetch_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      read_awake <= 1'b1;
      count_clear <= read_awake && !read_running && !count_clear;
      read_running <= count_clear || read_running;
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 10'd1;
      end
      head_valid <= fetch || (head_valid && !rd_pop);
    end
  end

  // Started count
  // These flops take no reset, so the final count stays put through an
  // output-link reset until the write side has taken it. rd_done is held
  // low in reset.
  always_ff @(posedge rd_clk) begin
    if (count_clear) begin
      started_count <= '0;
      started_gray <= '0;
    end else if (rd_done) begin
      started_count <= started_count + 10'd1;
      started_gray <= (started_count + 10'd1) ^ ((started_count + 10'd1) >> 1);
    end
  end

  // Read port, launched on the falling edge to meet the macro's hold time
  always_ff @(negedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_enable_fall <= 1'b0;
      read_address_fall <= '0;
    end else begin
      read_enable_fall <= fetch;
      read_address_fall <= fetch_pointer[8:0];
    end
  end

endmodule
