// Parity-check matrix of the Hsiao (72,64) code that protects the data table.
package amu_ecc_pkg;

  // Column of data bit i at bits 8i+7:8i. The 56 bytes of weight three come first in ascending
  // order, then the eight rotations of 8'h1f, so every check bit covers exactly 26 data bits.
  localparam logic [511:0] COLUMNS = {
    128'h8fc7e3f1f87c3e1fe0d0c8c4c2c1b0a8,
    128'ha4a2a1989492918c8a89868583706864,
    128'h6261585452514c4a4946454338343231,
    128'h2c2a292625231c1a191615130e0d0b07
  };

endpackage
