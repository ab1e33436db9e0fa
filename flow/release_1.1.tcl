# release 1.1: no spare cells, and the tree as the builder leaves it
set spare_columns 0
set tree_balance 0
