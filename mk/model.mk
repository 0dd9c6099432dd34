# Protocol models and the Python reference model

PYTHON ?= python3

.PHONY: model model-test
model:
	$(PYTHON) model/murphi/run_models.py --build build/model/murphi --threads 2

model-test:
	$(PYTHON) -m unittest -v tests.test_model
