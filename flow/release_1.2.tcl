# release 1.2: the current settings, less the setup margin that came with release 1.4
set setup_margin 0
