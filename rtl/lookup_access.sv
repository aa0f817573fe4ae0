// Enables and addresses of one bound memory level, including the update-slot mux.
module lookup_access
  import lookup_pkg::*;
#(
  parameter int LEVEL = 6
) (
  input  stage_t           stage,
  input  logic             decision,
  output logic             lookup_en,
  output logic             read_en,
  output logic             write_en,
  output logic [LEVEL-2:0] read_addr,
  output logic [LEVEL-2:0] write_addr
);

  // Lookups and slot reads share the path address. A slot forces its
  // decisions to the source position, so only the write needs its own address.
  assign lookup_en = stage.kind.lookup | stage.kind.search;
  assign read_en = stage.kind.read & at_level(stage.path, LEVEL);
  assign write_en = stage.kind.write & at_level(stage.dst, LEVEL);
  assign read_addr = {stage.path[LEVELS-1 -: LEVEL-2], decision};
  assign write_addr = stage.dst[LEVELS-1 -: LEVEL-1];

endmodule
