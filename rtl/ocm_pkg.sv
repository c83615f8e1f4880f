package ocm_pkg;

  // sizing parameter, 12 to 24
  parameter int NUM_CORRELATORS = 12;
  parameter int NUM_PASSES = (2046 + NUM_CORRELATORS - 1) / NUM_CORRELATORS;

  // code and sample counts
  parameter int CODE_HALF_CHIPS = 2046;
  parameter int SNAPSHOT_WORDS = 512;
  parameter int SUM_WIDTH = 19;
  parameter int SCORE_WIDTH = 21;

  // context write-back distance in cycles
  parameter int CONTEXT_WRITE_DELAY = 16;

endpackage
