# Reference model and test cases

PYTHON ?= python3
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONHASHSEED=0

.PHONY: cases model-test

# Regenerate every case and fail when the committed files differ
cases:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --out tests/cases
	@changed="$$(git status --porcelain -- tests/cases)"; \
	if [ -n "$$changed" ]; then \
		echo "tests/cases differs from the generator's output:"; echo "$$changed" | head -20; exit 1; \
	fi
	@echo "tests/cases matches model/gen_cases.py"

model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -q tests/test_model.py
