// ============================================================================
// qrd_fault_pkg.sv
// Fault injection and pin watch of the macro model
// ============================================================================

package qrd_fault_pkg;

  // Stuck read data bit of one macro instance, matched by its %m path, or
  // by the start and the end of that path when a suffix is given. A
  // flattened netlist keeps the partition instance and the macro's own
  // names but renames the levels between them.
  bit    fault_enable = 1'b0;
  string fault_path   = "";
  string fault_prefix = "";
  string fault_suffix = "";
  int    fault_bit    = 0;
  bit    fault_value  = 1'b1;

  function automatic bit fault_at(input string path);
    int tail_start;
    if (!fault_enable) begin
      return 1'b0;
    end
    if (fault_suffix.len() == 0) begin
      return path == fault_path;
    end
    if (path.len() < fault_prefix.len() + fault_suffix.len()) begin
      return 1'b0;
    end
    tail_start = path.len() - fault_suffix.len();
    return path.substr(0, fault_prefix.len() - 1) == fault_prefix
        && path.substr(tail_start, path.len() - 1) == fault_suffix;
  endfunction

  // Pin watch
  // Every macro model counts its clock edges, and the edges that find ce_in
  // other than low, from the last call of watch_clear.
  int    watch_macros       = 0;
  int    watch_edges        = 0;
  int    watch_enabled      = 0;
  string watch_clocked_path = "";
  string watch_enabled_path = "";

  function automatic void watch_clear();
    watch_edges = 0;
    watch_enabled = 0;
    watch_clocked_path = "";
    watch_enabled_path = "";
  endfunction

  function automatic void watch_edge(input string path, input logic enable);
    if (watch_edges == 0) begin
      watch_clocked_path = path;
    end
    watch_edges++;
    if (enable !== 1'b0) begin
      if (watch_enabled == 0) begin
        watch_enabled_path = path;
      end
      watch_enabled++;
    end
  endfunction

endpackage
