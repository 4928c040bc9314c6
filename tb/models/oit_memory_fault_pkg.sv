// ============================================================================
// oit_memory_fault_pkg.sv
// Stuck-bit, fill and access-count hooks of macro models
// ============================================================================

package oit_memory_fault_pkg;

  // ==========================================================================
  // Stuck bit
  // ==========================================================================

  // Lane and macro name ("node_bank" or "head_table") select one model, or
  // that macro in every lane when the lane is negative. A negative word
  // applies the stuck bit to every word.
  bit    fault_enable = 1'b0;
  int    fault_lane   = 0;
  string fault_macro  = "node_bank";
  int    fault_word   = 0;
  int    fault_bit    = 0;
  bit    fault_value  = 1'b0;

  // Models compare this count with their own copy and look the fault up again
  // only when it moves, to keep string work off the clock edge.
  int    fault_generation = 0;

  // ==========================================================================
  // Random fill
  // ==========================================================================

  int          fill_generation = 0;
  int unsigned fill_seed       = 32'h1234_5678;

  // ==========================================================================
  // Access counts
  // ==========================================================================

  // Sums over all models of each macro. A head table cycle with both ports
  // enabled adds to head_reads, head_writes and head_both. Models count
  // through these functions, because Icarus cannot assign a package
  // variable by its scoped name.
  int node_accesses = 0;
  int head_reads    = 0;
  int head_writes   = 0;
  int head_both     = 0;

  function automatic void count_node_access();
    node_accesses = node_accesses + 1;
  endfunction

  function automatic void count_head_read(bit write_too);
    head_reads = head_reads + 1;
    head_both  = head_both + int'(write_too);
  endfunction

  function automatic void count_head_write();
    head_writes = head_writes + 1;
  endfunction

  // ==========================================================================
  // Instance matching
  // ==========================================================================

  // Every run of characters other than letters and digits becomes one dot, so
  // "g_lane[3].u_lane", an escaped netlist name and "g_lane_3__u_lane" all
  // reduce to the same text.
  function automatic string normalize(string path);
    string result;
    result = ".";
    for (int i = 0; i < path.len(); i++) begin
      byte character;
      character = path[i];
      if ((character >= "a" && character <= "z") ||
          (character >= "A" && character <= "Z") ||
          (character >= "0" && character <= "9")) begin
        result = {result, string'(character)};
      end
      else if (result[result.len() - 1] != ".") begin
        result = {result, "."};
      end
    end
    if (result[result.len() - 1] != ".") begin
      result = {result, "."};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit instance_selected(string path);
    string normal_path;
    if (!fault_enable) begin
      return 1'b0;
    end
    normal_path = normalize(path);
    if (fault_lane >= 0 && !contains(normal_path, normalize($sformatf("g_lane[%0d]", fault_lane)))) begin
      return 1'b0;
    end
    return contains(normal_path, normalize(fault_macro));
  endfunction

  // ==========================================================================
  // Fill pattern
  // ==========================================================================

  function automatic int unsigned path_hash(string path);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ path[i]) * 32'h0100_0193;
    end
    return hash;
  endfunction

  function automatic logic [63:0] fill_word(int unsigned hash, int address);
    logic [63:0] state;
    state = {fill_seed ^ hash, hash + 32'(address) * 32'h9E37_79B9};
    state = state | 64'd1;
    for (int i = 0; i < 3; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
    end
    return state;
  endfunction

endpackage
