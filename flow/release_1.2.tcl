# release 1.2: the current settings, less the setup margin and the kept port nets that came with release 1.4
set setup_margin 0
set keep_port_nets 0
