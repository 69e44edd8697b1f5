// Icarus reads no default pattern in an array initializer, so the X check
// compiles the SRAM model against this copy of the bench's fault package,
// with no fault planted.
package fxm_fault_pkg;

  int bank [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int address [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int bit_index [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit value [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

endpackage
