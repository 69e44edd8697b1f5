package fxm_fault_pkg;

  // FAULTY CELL PER PARTITION
  // bank: 0 gmp0, 1 gmp1, 2 ilv0, 3 ilv1, -1 none
  int bank [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int address [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int bit_index [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit value [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit bridge [8] = '{0, 0, 0, 0, 0, 0, 0, 0};   // 0 stuck at value, 1 bridged to bit_index + 1

endpackage
