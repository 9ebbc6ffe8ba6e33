// ============================================================================
// qrd_fault_pkg.sv
// Fault injection settings for the macro model
// ============================================================================

package qrd_fault_pkg;

  // Stuck read data bit of one macro instance, matched by its %m path
  bit    fault_enable = 1'b0;
  string fault_path   = "";
  int    fault_bit    = 0;
  bit    fault_value  = 1'b1;

endpackage
