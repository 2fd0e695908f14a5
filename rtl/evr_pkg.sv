package evr_pkg;

  // window buffer depth: 8, the least the statement of work accepts, since
  // the first synthesis at 12 gave 56,600 cells against the 32,000 planned
  parameter int WINDOW_DEPTH = 8;

  // hit FIFO depth: 16, so that a module waiting on another module's
  // interaction of nine words buffers 22 words of a full link
  parameter int HIT_FIFO_DEPTH = 16;

  // soft reset pulse length in core cycles
  parameter int SOFT_RESET_CYCLES = 16;

  // Epoch count of a hit's timestamp from its arrival in the FIFO, the
  // largest difference of two counts at which the timestamps are still
  // compared, and the count at which the epoch steps stop until that value
  // has left. The steps missed meanwhile, up to AGE_NEAR + 1, are made up
  // afterwards, so no stored count ever passes the top of its range.
  parameter int AGE_WIDTH = 6;
  parameter int AGE_NEAR = 4;
  parameter int AGE_HELD = 2 ** AGE_WIDTH - AGE_NEAR - 1;

  function automatic logic [AGE_WIDTH-1:0] age_step(input logic [AGE_WIDTH-1:0] age, input logic epoch);
    return (epoch && age != '1) ? age + 1'b1 : age;
  endfunction

  function automatic logic age_held(input logic [AGE_WIDTH-1:0] age);
    return age >= AGE_WIDTH'(AGE_HELD);
  endfunction

endpackage
