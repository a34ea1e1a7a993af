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
	bash tests/axi_sweep/run.sh
	bash tests/formal/run.sh
	bash tests/antenna/run.sh
	$(MAKE) ci-flow
	$(MAKE) early VIEW_SOURCE=3_place

# every level from a clean checkout to GDS and the hand-off views, the whole sign-off of each level, then the
# project's own scripts; takes hours, so it runs outside CI. The station's sign-off runs beside the top's flow,
# and the top's sign-off after both, since it reads the station's sign-off results.
signoff:
	$(MAKE) -j1 station-final
	$(MAKE) -j1 station-views
	$(MAKE) -j2 signoff-top
	$(MAKE) -j1 -k own-checks

.PHONY: signoff-station signoff-top top-built
signoff-station:
	signoff run signoff/tas_station.toml --out build/signoff/tas_station

top-built:
	$(MAKE) -j1 top-final
	$(MAKE) -j1 handoff

signoff-top: signoff-station top-built
	signoff run signoff/drumlin_tas.toml --out build/signoff/drumlin_tas
