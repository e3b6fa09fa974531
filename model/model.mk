# Protocol models

.PHONY: model
model:
	MODEL_BUILD_DIR=$(CURDIR)/build/model sh model/run_models.sh
