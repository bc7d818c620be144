// Stored-data faults for the SRAM model

package sram_fault_pkg;

  // request from the testbench, answered by the one SRAM model that the name selects
  int unsigned requested = 0;
  int unsigned applied = 0;
  string       memory = "";
  logic [8:0]  address = '0;
  logic [31:0] flip = '0;

  // tell whether an instance path contains the named instance
  function automatic bit path_names(string path, string name);
    string part;
    part = {".", name, "."};
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
