# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off entry points
# -----------------------------------------------------------------------------
THREADS ?= 4
PYTHON  ?= python3
CONFIG  := signoff/risley_cpf.toml

.PHONY: all test model-test cases unit xcheck bench-assert function signoff proofs proofs-bad

all: final views production production-views

# Tests
test:
	THREADS=$(THREADS) scripts/ci_test.sh

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# Unit benches: the output FIFO over clock ratios, the reciprocal over every
# normalized mantissa
unit:
	PDK_ROOT=$(PDK_ROOT) tests/unit/run_async_fifo
	PDK_ROOT=$(PDK_ROOT) tests/unit/run_reciprocal_range

xcheck:
	checks/xcheck

bench-assert:
	checks/bench_assert

# Proofs that surviving mutants change no output (tests/formal/run), and
# the same proofs with wrongly loaded copies, each of which must fail
PROOFS ?=
proofs:
	tests/formal/run --out build/formal $(PROOFS)

proofs-bad:
	tests/formal/run --out build/formal --bad $(PROOFS)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Whole flow to GDS, both revisions, the project's own checks, then every
# sign-off check of each revision. A miss of an own check is listed in
# signoff/pending and does not stop the sign-off runs. The checks run with
# -k, since a sub-make stops at its first failing target, and run clean-02's
# make left the checks after the clock check's known miss unrun.
PRODUCTION_CONFIG := signoff/risley_cpf_prod.toml

signoff: final production
	-$(MAKE) -k clock-check gating-check scan-check hold-check power-check section-check CLOCK_DB=$(FLOW_BUILD)/final.odb \
		CHECK_DATABASE=$(FLOW_BUILD)/final.odb POWER_DATABASE=$(FLOW_BUILD)/final.odb FLOW_BUILD=$(FLOW_BUILD)
	-$(MAKE) power-check POWER_DATABASE=$(PRODUCTION_BUILD)/final.odb POWER_OUT=build/power/production FLOW_BUILD=$(FLOW_BUILD)
	signoff run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) --out build/signoff/full --record
	signoff run $(PRODUCTION_CONFIG) -D flow=$(PRODUCTION_BUILD) -D base=$(FLOW_BUILD) -j $(THREADS) \
		--out build/signoff/prod --record

# Scan and clock gating checks
CHECK_DATABASE ?= build/flow/place.odb

.PHONY: scan-check gating-check hold-check power-check section-check

# Band sections after the tree and after routing
section-check:
	status=0; \
	FLOW_STAGE=tree FLOW_PLACED=$(FLOW_BUILD)/cts.odb openroad -no_init -exit checks/floorplan_check.tcl || status=1; \
	FLOW_STAGE=route FLOW_PLACED=$(FLOW_BUILD)/final.odb openroad -no_init -exit checks/floorplan_check.tcl || status=1; \
	exit $$status
POWER_DATABASE ?= $(FLOW_BUILD)/final.odb
POWER_OUT      ?= build/power/idle_power

power-check:
	checks/idle_power $(POWER_DATABASE) --threads $(THREADS) --out $(POWER_OUT)

hold-check:
	CHECK_DATABASE=$(CHECK_DATABASE) openroad -no_init -exit checks/hold_buffers.tcl

scan-check:
	checks/scan_shift $(CHECK_DATABASE) --out build/checks/scan_shift

gating-check:
	checks/clock_gating $(CHECK_DATABASE)

# Physical flow
include flow/flow.mk
include eco/production.mk
