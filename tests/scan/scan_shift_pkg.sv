package scan_shift_pkg;

  // read data of every macro stand-in, changed with the functional inputs
  logic [63:0] macro_noise;

  // clock edges seen at the macros while watched
  bit watching;
  int unsigned macro_clocks;

endpackage
