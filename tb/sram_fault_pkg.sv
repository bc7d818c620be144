// Stored-data faults for the SRAM model

package sram_fault_pkg;

  // request from the testbench, answered by the one SRAM model that the name selects
  // The kind is flip, for a stored-data flip, off, or one of the array faults stuck, couple_address,
  // couple_bit, couple_fall, mask and alias, which act on the later writes. The address has the width of
  // the 1024-word macros; the 512-word model takes its low nine bits.
  int unsigned requested = 0;
  int unsigned applied = 0;
  string       memory = "";
  string       kind = "flip";
  logic [9:0]  address = '0;
  logic [31:0] flip = '0;
  int unsigned bit_number = 0;
  logic        value = 1'b0;

  // tell whether a word names an array fault
  function automatic bit array_fault_kind(string name);
    return name == "stuck" || name == "couple_address" || name == "couple_bit" || name == "couple_fall" ||
           name == "mask" || name == "alias";
  endfunction

  // tell whether a character can stand inside an instance name
  function automatic bit name_character(byte character);
    return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
           (character >= "0" && character <= "9");
  endfunction

  // tell whether an instance path contains the named instance
  // A netlist may flatten the hierarchy into names such as pb_store_sram_p1_macro, so the name counts
  // wherever neither neighbour is a letter or digit.
  function automatic bit path_names(string path, string name);
    int last;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      last = start + name.len() - 1;
      if (path.substr(start, last) == name && (start == 0 || !name_character(path[start - 1])) &&
          (last == path.len() - 1 || !name_character(path[last + 1]))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
