.PHONY: model
model:
	model/murphi/run.sh
