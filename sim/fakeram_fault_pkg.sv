// Stuck-at fault of the SRAM model, set by the testbench for the memory BIST case
package fakeram_fault_pkg;

  // An instance whose %m contains fault_instance reads bit fault_bit as fault_value
  string fault_instance = "";
  int fault_bit = 0;
  bit fault_value = 0;

endpackage
