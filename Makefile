SHELL := /bin/bash
.DEFAULT_GOAL := help
.PHONY: help model ci signoff

help:
	@echo "targets: ci model signoff handoff own-checks station-place station-route station-detail-route station-final station-views top-place top-route top-detail-route top-final early"

# protocol models, outside CI
model:
	bash model/murphi/run_models.sh

# flow stages and hand-off views
-include flow/flow.mk

# continuous integration: the README's test command
ci:
	signoff lock
	signoff run signoff/drumlin_tas.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function
	signoff run signoff/tas_station.toml --only lock,design,bench,mutants,coverage --out build/ci/station_function
	bash tests/four_state/run.sh
	bash tests/formal/run.sh
	$(MAKE) ci-flow
	$(MAKE) early VIEW_SOURCE=3_place

# every level from a clean checkout to GDS and the hand-off views, the whole sign-off of each level, then the
# project's own scripts; takes hours, so it runs outside CI
signoff:
	$(MAKE) station-final
	$(MAKE) station-views
	$(MAKE) top-final
	$(MAKE) handoff
	signoff run signoff/tas_station.toml --out build/signoff/tas_station
	signoff run signoff/drumlin_tas.toml --out build/signoff/drumlin_tas
	$(MAKE) -k own-checks
