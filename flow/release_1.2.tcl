# release 1.2: the current settings, less the setup margin and the kept port nets of release 1.4 and
# the routed ECO's margins of release 1.5
set setup_margin 0
set keep_port_nets 0
set eco_input_hold_margin 0
set eco_setup_margin 50
