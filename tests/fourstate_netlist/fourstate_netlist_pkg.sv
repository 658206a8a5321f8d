// ============================================================================
// fourstate_netlist_pkg.sv : state shared by the bench and cell wrappers
// ============================================================================

// The engine shell and the always-on wrappers reach the bench through this
// package. The switched wrappers take VDD_AZ on a pin instead, because
// Icarus elaborates tens of thousands of references to one variable slowly.
package fourstate_netlist_pkg;

  // supply and clamps, driven by the bench
  logic vdd_az_on    = 1'b0;
  logic engines_dark = 1'b1;
  logic checking     = 1'b0;

  // always-on flops and SRAMs, kept by their wrappers
  int always_on_flops  = 0;
  int unknown_flops    = 0;
  int unknown_events   = 0;
  int unknown_accesses = 0;

  // a change asks every unknown always-on flop to report itself
  logic list_unknown = 1'b0;
  int   flops_listed = 0;

endpackage
