// Fault settings that a testbench writes and every macro model reads.
package macro_fault_pkg;

  string        scope       = "";      // part of the model's path ("" matches any)
  string        macro       = "";      // part of the model's path, such as "u_rf_b1_c3"

  // STUCK CELL
  bit           stuck_on    = 0;
  int           stuck_addr  = 0;
  int           stuck_bit   = 0;
  bit           stuck_value = 0;

  // BIT FLIPS
  int           flip_seq    = 0;       // every change flips the stored word once
  int           flip_addr   = 0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] flip_mask   = '0;       // models of narrower words use the low bits
  /* verilator lint_on UNUSEDSIGNAL */

  // IDLE WATCH
  // While set, a model reports an enable pin that is not low at its clock edge.
  bit           hold_idle   = 0;

  function automatic bit contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit aimed_at(string path);
    return contains(path, scope) && contains(path, macro);
  endfunction

endpackage
