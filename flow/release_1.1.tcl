# release 1.1: no spare cells, the tree as the builder leaves it, and hold aimed at 10 ps
set spare_columns 0
set tree_balance 0
set eco_hold_margin 14
set setup_margin 0
set keep_port_nets 0
set eco_input_hold_margin 0
set eco_setup_margin 50
