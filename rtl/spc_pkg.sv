// Shared sizes of the pulse compressor
package spc_pkg;

  // Register-file depth, 16 to 48 accepted
  parameter int RF_ENTRIES = 28;

  // Register-file operand, 18-bit I and Q
  parameter int OPERAND_WIDTH = 18;

  // Block exponent and the information word carried through the engine
  parameter int EXPONENT_WIDTH = 10;
  parameter int BLK_INFO_WIDTH = 48;

endpackage
