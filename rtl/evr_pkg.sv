package evr_pkg;

  // window buffer depth: 8, the least the statement of work accepts, since
  // the first synthesis at 12 gave 56,600 cells against the 32,000 planned
  parameter int WINDOW_DEPTH = 8;

  // soft reset pulse length in core cycles
  parameter int SOFT_RESET_CYCLES = 16;

  // Epoch count of a record's timestamp, saturating at 31, and the largest
  // difference of two counts at which the timestamps are still compared
  parameter int AGE_WIDTH = 5;
  parameter int AGE_NEAR = 4;

  function automatic logic [AGE_WIDTH-1:0] age_step(input logic [AGE_WIDTH-1:0] age, input logic epoch);
    return (epoch && age != '1) ? age + 1'b1 : age;
  endfunction

endpackage
