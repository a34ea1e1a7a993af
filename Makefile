SHELL := /bin/bash
.DEFAULT_GOAL := help
.PHONY: help model ci

help:
	@echo "targets: model bench early place signoff views"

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
	$(MAKE) early
