# Reference model

.PHONY: model-test

# Run the model's own tests
model-test:
	@echo "model-test: checking the reference model"
	$(PYTHON) -m pytest -q model/test_model.py
