MODEL_BUILD ?= build/model

.PHONY: model
model:
	model/protocol/run_models.sh $(MODEL_BUILD)
