SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD_DIR := build
SYNTH_DIR := $(BUILD_DIR)/synth
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CANDIDATES ?= 32

# python with the layout viewer's module, for pictures
PYTHON_EXE ?= python3

# netlist under the equivalence check: the synthesized one, or the placed
# one from the flow (make equiv NETLIST=build/flow/placed.v)
NETLIST ?= $(SYNTH_DIR)/hmu.v

.PHONY: synth equiv
synth: $(SYNTH_DIR)/hmu.v

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include views/views.mk
include eco/eco.mk

# continuous integration: function on the design with the metal-only change
# applied, then the flow of the frozen design through placement with its
# checks, the equivalence of the placed netlist, the early constraint run and
# the project's own checks on the placed design
SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
CI_STEPS := function bench_900 place check_floorplan test_check_floorplan equiv_placed early own_checks test_own_checks

.PHONY: ci $(addprefix ci_,$(CI_STEPS))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci_$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci_function: eco_source
	signoff run signoff/hmu_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# the patched copy's bench at the 900 MHz grade's core period, and its guard
ci_bench_900: bench_900 test_bench_guard

ci_place: place

ci_check_floorplan: check_floorplan

ci_test_check_floorplan: test_check_floorplan

ci_equiv_placed: $(FLOW_DIR)/placed.v
	$(MAKE) --no-print-directory equiv NETLIST=$(FLOW_DIR)/placed.v

ci_early: $(FLOW_DIR)/placed.def
	signoff run signoff/hmu.toml --early $(FLOW_DIR)/placed.def -j $(SIGNOFF_JOBS)

ci_own_checks: own_checks

ci_test_own_checks: test_own_checks

# the whole release from a clean checkout: the layout of release 1.3,
# rebuilt by its own flow at its thread count, with its views; the
# metal-only change on it, with its views; the sign-off command on both
# configurations; the project's own checks on the changed layout, and the
# floorplan and digest checks on the base; the patched copy is made before
# the change's layout, so that the copy's make finds that layout newer than
# its own flow scripts
ECO_CHECKS := check_clock_tree check_clock_layers test_clock_checks own_checks test_own_checks \
  check_spares test_check_spares views_readback test_views_readback
BASE_CHECKS := check_floorplan test_check_floorplan test_eco_digests

.PHONY: signoff

signoff: eco_base eco_synth eco_digests
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco_views
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for config in hmu hmu_eco; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(SIGNOFF_OUT)/signoff_$$config.log || status=$$?; \
	done; \
	passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "== $$check (change)"; \
	  if $(MAKE) --no-print-directory -C $(ECO_SOURCE) $(ECO_CHECK_FLAGS) $$check; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	for check in $(BASE_CHECKS); do \
	  echo "== $$check (base)"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	verdicts=0; \
	for config in hmu hmu_eco; do \
	  verdict=$$(grep -v '^$$' $(SIGNOFF_OUT)/signoff_$$config.log | tail -1); \
	  echo "sign-off command, $$config: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) verdicts=1;; esac; \
	done; \
	test $$status -eq 0 -a $$failed -eq 0 -a $$verdicts -eq 0
