// ============================================================================
// spica_check_pkg.sv
// Shared state of the macro pin checks
// ============================================================================

package spica_check_pkg;

  localparam int CHANNELS = 4;
  localparam int CLASSES  = 3;

  // Bench clock period, for the cycle count at the macros
  real period_ns     = 1.111;

  // Clock activity
  int macros         = 0;
  int clock_errors   = 0;
  int write_cycles   = 0;
  int read_cycles    = 0;

  // Clock edges per macro group, for the idle check: read clock edges of
  // each descriptor store and of each partition's banks, and write clock
  // edges of each partition's macros. A macro whose instance path names no
  // partition, or a descriptor store with no class, counts as unplaced.
  int store_reads    [CHANNELS][CLASSES];
  int bank_reads     [CHANNELS];
  int macro_writes   [CHANNELS];
  int unplaced       = 0;

  // Descriptor reads. Entries written while marking are watched, and the
  // longest wait between two reads of a watched entry is kept per store.
  bit scrub_mark     = 1'b0;
  bit scrub_watch    = 1'b0;
  int scrub_watched  [CHANNELS][CLASSES];
  int scrub_gap      [CHANNELS][CLASSES];
  int scrub_entry    [CHANNELS][CLASSES];
  int scrub_reads    [CHANNELS][CLASSES];

endpackage
