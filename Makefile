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

# Whole flow to GDS, both revisions, every own check on each revision's
# final database, then every sign-off check of each revision. A failed check
# stops none of the others, and make signoff fails when any own check failed
# or a sign-off run did not end in SIGNOFF PASS, listed in signoff/pending or
# not. The band sections are a target of the sample alone, after the tree
# and after routing.
PRODUCTION_CONFIG := signoff/risley_cpf_prod.toml
REVISION_CHECKS   := clock-check gating-check scan-check hold-check power-check sram-pin-check \
                     scan-enable-check

signoff: final production
	@status=0; \
	$(MAKE) -k $(REVISION_CHECKS) section-check CHECK_DATABASE=$(FLOW_BUILD)/final.odb CHECK_OUT=build/checks/sample \
		CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_OUT=build/checks/sample FLOW_BUILD=$(FLOW_BUILD) || status=1; \
	$(MAKE) -k $(REVISION_CHECKS) CHECK_DATABASE=$(PRODUCTION_BUILD)/final.odb CHECK_OUT=build/checks/production \
		CLOCK_DB=$(PRODUCTION_BUILD)/final.odb CLOCK_OUT=build/checks/production FLOW_BUILD=$(FLOW_BUILD) || status=1; \
	signoff run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) --out build/signoff/full --record \
		| tee build/signoff_full.log; \
	tail -n 1 build/signoff_full.log | grep -q '^SIGNOFF PASS' || status=1; \
	signoff run $(PRODUCTION_CONFIG) -D flow=$(PRODUCTION_BUILD) -D base=$(FLOW_BUILD) -j $(THREADS) \
		--out build/signoff/prod --record | tee build/signoff_prod.log; \
	tail -n 1 build/signoff_prod.log | grep -q '^SIGNOFF PASS' || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed or a verdict is not SIGNOFF PASS"; fi; \
	exit $$status

# Own checks of one database
CHECK_DATABASE ?= build/flow/place.odb
CHECK_OUT      ?= build/checks/$(notdir $(basename $(CHECK_DATABASE)))

.PHONY: scan-check gating-check hold-check power-check section-check sram-pin-check scan-enable-check

# Band sections after the tree and after routing
section-check:
	status=0; \
	FLOW_STAGE=tree FLOW_PLACED=$(FLOW_BUILD)/cts.odb openroad -no_init -exit checks/floorplan_check.tcl || status=1; \
	FLOW_STAGE=route FLOW_PLACED=$(FLOW_BUILD)/final.odb openroad -no_init -exit checks/floorplan_check.tcl || status=1; \
	exit $$status

power-check:
	checks/idle_power $(CHECK_DATABASE) --threads $(THREADS) --out $(CHECK_OUT)/idle_power

hold-check:
	CHECK_DATABASE=$(CHECK_DATABASE) openroad -no_init -exit checks/hold_buffers.tcl

scan-check:
	checks/scan_shift $(CHECK_DATABASE) --out $(CHECK_OUT)/scan_shift

gating-check:
	checks/clock_gating $(CHECK_DATABASE)

# SRAM address and mask pin slew, at each corner in a session of its own
sram-pin-check:
	@mkdir -p $(CHECK_OUT)
	status=0; \
	for corner in slow fast; do \
		CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_OUT) FLOW_TOP=$(FLOW_TOP) \
			FLOW_OUT=$(FLOW_BUILD) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_THREADS=$(FLOW_THREADS) \
			openroad -no_init -exit checks/sram_pins.tcl || status=1; \
	done; \
	exit $$status

# Paths from scan_en and test_mode against the flow constraints' 24 ns, on
# the maximum RC extraction at ss
scan-enable-check:
	@mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_OUT=$(CHECK_OUT) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_THREADS=$(FLOW_THREADS) \
		openroad -no_init -exit checks/scan_enable.tcl

# Physical flow
include flow/flow.mk
include eco/production.mk
