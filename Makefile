SHELL := /bin/bash
.DEFAULT_GOAL := help
.PHONY: help model ci signoff

help:
	@echo "targets: ci model rules station-place station-route station-detail-route station-views top-place early signoff"

# protocol models, outside CI
model:
	bash model/murphi/run_models.sh

# flow stages and hand-off views
-include flow/flow.mk

# continuous integration: the README's test command
ci:
	signoff lock
	signoff run signoff/drumlin_tas.toml --only lock,design,bench,mutants --out build/ci/top_function
	signoff run signoff/tas_station.toml --only lock,design,bench,mutants --out build/ci/station_function
	bash tests/four_state/run.sh
	$(MAKE) ci-flow
	$(MAKE) early VIEW_SOURCE=3_place

# every level from a clean checkout, then the whole sign-off; the top's routing stages are not written yet,
# so this stops at the first level whose layout is missing and reports what failed
signoff:
	$(MAKE) station-detail-route station-views top-place
	signoff run signoff/tas_station.toml --out build/signoff/tas_station
	signoff run signoff/drumlin_tas.toml --out build/signoff/drumlin_tas
