PYTHON ?= python3
CASES_DIR ?= tests/cases
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1

# pytest for the model tests, as CI pins it
PYTEST_VERSION := 9.2.0
MODEL_PACKAGES := $(abspath $(BUILD))/model/packages
MODEL_TEST_ENV := $(MODEL_ENV) PYTHONPATH=$(MODEL_PACKAGES)$${PYTHONPATH:+:$$PYTHONPATH}

.PHONY: cases eco-cases model-test

cases:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --out $(CASES_DIR)

# The cases that release 1.2 adds, which eco/min_range/cases.patch carries. They go to a folder of their own,
# because the patch adds them to a copy of tests/cases and fails where they already stand.
ECO_CASES_DIR ?= $(ECO)/cases

eco-cases:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py --eco --out $(ECO_CASES_DIR)

# Where the interpreter has no pytest, it is installed into the build folder. A --user install is
# refused inside a virtual environment and by an externally managed Python, and --target is not.
model-test:
	$(MODEL_TEST_ENV) $(PYTHON) -c 'import pytest' 2> /dev/null \
	  || $(PYTHON) -m pip install --quiet --disable-pip-version-check --upgrade --target $(MODEL_PACKAGES) \
	  pytest==$(PYTEST_VERSION)
	$(MODEL_TEST_ENV) $(PYTHON) -m pytest model -q -p no:cacheprovider
