// Stuck-at cell for the memory models, set by the testbench
package xsw_macro_fault_pkg;

  // The fault hits every model instance whose path contains stuck_instance
  // (for example "u_slot_table.u_bank1"), so the design itself is never touched.
  bit    stuck_enable = 1'b0;
  string stuck_instance = "";
  // A negative address hits every word
  int    stuck_address = 0;
  // A model indexes its word with the low bits only
  /* verilator lint_off UNUSEDSIGNAL */
  int    stuck_bit = 0;
  /* verilator lint_on UNUSEDSIGNAL */
  bit    stuck_value = 1'b0;

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0 || part.len() > path.len())
      return 1'b0;
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit stuck_here(string path, int address);
    return stuck_enable && (stuck_address < 0 || address == stuck_address)
           && path_contains(path, stuck_instance);
  endfunction

endpackage
