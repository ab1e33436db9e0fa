# A trial overlay, part of no release: the routed ECO aims at 18 ps of hold in place of 16, to
# learn what it takes to bring hold at FF back to release 1.2's +14.7 ps on release 1.4's layout.
# make final RELEASE_SETTINGS=flow/trial_hold.tcl FLOW_BUILD=build/flow_trial_hold
set eco_hold_margin 18
