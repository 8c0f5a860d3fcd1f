package prach_part_pkg;

  // one entry of the derotator pipeline towards the symbol writer
  typedef struct packed {
    logic       write;
    logic [1:0] beam;
    logic       bank;
    logic [7:0] addr;
    logic [1:0] phase;
    logic       symbol_end;
    logic       symbol_first;
    logic       marker;
  } write_cmd_t;

  localparam int SYMBOL_SAMPLES = 139;
  localparam int SYMBOL_WORDS   = 105;

endpackage
