# release 1.4: the current settings, less the routed ECO's input hold margin and setup margin of 90 ps
# that came with release 1.5
set eco_input_hold_margin 0
set eco_setup_margin 50
