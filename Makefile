# Edremit-TLB build entry points
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all
all: bench

-include protocol/model.mk
-include model/model.mk
-include eco/eco.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/unit.mk
-include scripts/checks.mk
-include scripts/sim.mk
-include scripts/unit_checks.mk
-include scripts/flat_timing.mk

# continuous integration, about 20 minutes
.PHONY: ci
ci:
	scripts/ci.sh

# every level to GDS, sign-off and the project's checks; hours, outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh
