.PHONY: model
model:
	./run.sh
