.DEFAULT_GOAL := help

# the flow scripts' home, where the environment does not name it; the sign-off configurations read it too
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help FORCE
help:
	@echo "layout: synth synth-equiv die-size floorplan pdn global-place place cts global-route route eco final early-def ci-flow ir-estimate"
	@echo "reports and sign-off: clock-report hold-buffers scan-en-report signoff release handoff update-views"

FORCE:
