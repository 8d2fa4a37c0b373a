// ----------------------------------------------------------------------------
// rpl_pkg.sv
// Shared sizes of the replication arbiter
// ----------------------------------------------------------------------------

package rpl_pkg;

   // Targets and functions
   localparam int NUM_TARGETS   = 32;
   localparam int TARGET_BITS   = 5;
   localparam int WEIGHT_BITS   = 4;
   localparam int NUM_SLICES    = 8;

   // Segments and frames
   localparam int SEG_BITS      = 256;
   localparam int SEG_BYTES     = 32;
   localparam int EMPTY_BITS    = 5;
   localparam int MAX_FRAME_SEGS = 288;
   localparam int LENGTH_BITS   = 14;

   // Frame buffer ring
   localparam int RING_SEGS     = 1024;
   localparam int RING_ADDR_BITS = 10;
   localparam int NUM_BANKS     = 4;

   // Descriptor queue and lookup
   localparam int DESC_DEPTH    = 128;
   localparam int LOOKUP_DEPTH  = 128;
   localparam int LOOKUP_BITS   = 7;

   // Occupancy and configuration ports
   localparam int OCC_BITS      = 14;
   localparam int CFG_ADDR_BITS = 10;
   localparam int CFG_DATA_BITS = 64;
   localparam int SCAN_CHAINS   = 4;

endpackage
