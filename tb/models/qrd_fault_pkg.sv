// ============================================================================
// qrd_fault_pkg.sv
// Fault injection and pin watch of the macro model
// ============================================================================

package qrd_fault_pkg;

  // Stuck read data bit of one macro instance, matched by its %m path, or,
  // when a suffix is given, by the start of that path, the name of the
  // block instance after it and the end of the path. A flattened netlist
  // renames the levels between the block instance and the macro, and the
  // top's flattened netlist renames the block instance itself (u_part0
  // reads u_u_part0 there), so the block's name matches as the whole name
  // or as its end after an underscore.
  bit    fault_enable = 1'b0;
  string fault_path   = "";
  string fault_prefix = "";
  string fault_block  = "";
  string fault_suffix = "";
  int    fault_bit    = 0;
  bit    fault_value  = 1'b1;

  function automatic bit block_name_matches(input string name);
    string tail;
    if (name == fault_block) begin
      return 1'b1;
    end
    if (name.len() <= fault_block.len()) begin
      return 1'b0;
    end
    tail = name.substr(name.len() - fault_block.len() - 1, name.len() - 1);
    return tail == {"_", fault_block};
  endfunction

  function automatic bit fault_at(input string path);
    int tail_start;
    int name_end;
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
    if (path.substr(0, fault_prefix.len() - 1) != fault_prefix
        || path.substr(tail_start, path.len() - 1) != fault_suffix) begin
      return 1'b0;
    end
    if (fault_block.len() == 0) begin
      return 1'b1;
    end
    // The block instance's name runs from the prefix to the next dot.
    name_end = fault_prefix.len();
    while (name_end < tail_start && path[name_end] != ".") begin
      name_end++;
    end
    if (name_end == fault_prefix.len()) begin
      return 1'b0;
    end
    return block_name_matches(path.substr(fault_prefix.len(), name_end - 1));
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
