// Shared sizes and packet codes of the rung partition sharer.
package lps_pkg;

  // SIZING
  parameter int LANES = 2;                       // SATD lanes, 2 to 4, set from the trial placement
  parameter int LANE_BITS = 160;                 // sample bits per lane in a beat
  parameter int CTU_BEATS = 2304 / LANES;        // sample beats per lower-rung CTU
  parameter int RUNGS = 5;                       // lower rungs

  // PACKET TYPES
  parameter logic [3:0] TYPE_CONFIG = 4'd1;
  parameter logic [3:0] TYPE_FRAME = 4'd2;
  parameter logic [3:0] TYPE_CTU = 4'd3;

  // STORES
  parameter int VECTOR_WORDS = 1536;
  parameter int TREE_WORDS = 512;
  parameter int TOP_TREE_ROWS = 4;
  parameter int LOWER_TREE_ROWS = 3;
  parameter int VECTOR_ROWS = 2;

endpackage
