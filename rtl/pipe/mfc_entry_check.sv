// Liveness of one flow-cache entry against a lookup's epoch and stamp window
module mfc_entry_check
  import mfc_pkg::*;
(
  input  entry_t entry,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic [STAMP_BITS-1:0] now,
  input  logic [STAMP_BITS-1:0] window_low,
  input  logic window_wraps,
  input  logic aging_on,
  output logic occupied,
  output logic live,
  output logic after_now
);

  logic epoch_equal;
  logic at_most_now;
  logic at_least_low;
  logic young;

  assign occupied = |entry.signature;
  assign epoch_equal = entry.epoch == epoch;

  // age below the timeout: the stamp lies in the last T ticks up to now
  mfc_compare #(.WIDTH(STAMP_BITS)) u_now (
    .left(entry.stamp),
    .right(now),
    .at_most(at_most_now)
  );

  mfc_compare #(.WIDTH(STAMP_BITS)) u_low (
    .left(window_low),
    .right(entry.stamp),
    .at_most(at_least_low)
  );

  assign young = window_wraps ? (at_least_low | at_most_now) : (at_least_low & at_most_now);
  assign live = occupied & epoch_equal & (young | ~aging_on);

  // a stamp above now is older than every stamp at or below it
  assign after_now = ~at_most_now;

endmodule
