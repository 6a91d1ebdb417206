# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off entry points
# -----------------------------------------------------------------------------
THREADS ?= 4
PYTHON  ?= python3
CONFIG  := signoff/risley_cpf.toml

.PHONY: all test model-test cases xcheck bench-assert function signoff

all: place

# Tests
test:
	THREADS=$(THREADS) scripts/ci_test.sh

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

xcheck:
	checks/xcheck

bench-assert:
	checks/bench_assert

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Scan and clock gating checks
CHECK_DATABASE ?= build/flow/place.odb

.PHONY: scan-check gating-check

scan-check:
	checks/scan_shift $(CHECK_DATABASE) --out build/checks/scan_shift

gating-check:
	checks/clock_gating $(CHECK_DATABASE)

# Physical flow
include flow/flow.mk
