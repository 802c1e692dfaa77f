package fog_pkg;

  localparam int AXES = 3;
  localparam int LANES = 4;
  localparam int SEGMENTS = 8;
  localparam int SRAMS = 12;

  // BIST pins of one band, shared by its four SRAMs
  typedef struct packed {
    logic        enable;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [8:0]  addr;
    logic [31:0] data;
  } sram_bist_t;

endpackage
