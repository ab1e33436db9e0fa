package isu_tb_pkg;

  `include "isu_op.svh"
  `include "isu_scoreboard.svh"
  `include "isu_spine.svh"

endpackage
