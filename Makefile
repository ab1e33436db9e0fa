.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help FORCE
help:
	@echo "targets: synth die-size floorplan pdn global-place place early-def ci-flow"

FORCE:
