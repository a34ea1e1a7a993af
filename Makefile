SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: model bench early place signoff views"

# protocol models, outside CI
model:
	bash model/murphi/run_models.sh

# flow stages and hand-off views
-include flow/flow.mk
