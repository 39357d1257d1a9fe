.PHONY: model-test
test: model-test

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model
