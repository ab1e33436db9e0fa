PYTHON ?= python3

.PHONY: ci
ci:
	scripts/ci.sh
