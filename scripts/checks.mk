OWN_DIR := $(BUILD_DIR)/own_checks
CHECK_WORK ?= $(OWN_DIR)/design

# inputs of the checks, each also taken from the command line
# (make check_scan_shift SCAN_NETLIST=build/flow/final.v)
SCAN_NETLIST ?= $(FLOW_DIR)/placed.v
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
RESET_RTL ?= $(RTL)
VT_NETLIST ?= $(FLOW_DIR)/placed.v
SLVT_LIMIT ?= 35
DERATE_DATABASE ?= $(FLOW_DIR)/6_placed.odb
DERATE_SDCS ?= constraints/hmu_func.sdc constraints/hmu_shift.sdc
# the newer of the final and the placed layout
SPARES_DEF ?= $(or $(shell ls -t $(FLOW_DIR)/final.def $(FLOW_DIR)/placed.def 2>/dev/null | head -1),$(FLOW_DIR)/placed.def)
SPARES_REPORT ?= $(FLOW_DIR)/reports/spares.txt
# change list of a metal-only change, none for the release itself
SPARES_CHANGES ?=

CELL_MODELS := $(OWN_DIR)/cells.v
MACRO_MODELS := models/fakeram_256x128.sv models/fakeram_256x64.sv

.PHONY: own_checks test_own_checks check_scan_shift check_reset_x check_vt_share check_derates check_assertions \
  check_spares test_check_spares

# layout results are read as they stand and never remade by a check, so
# they are no prerequisites
need = test -f $(1) || { echo "FAIL input: $(1) is missing"; exit 1; }

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(OWN_DIR)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

check_scan_shift: $(CELL_MODELS) tests/scan_shift_tb.sv
	$(call need,$(SCAN_NETLIST))
	$(call need,$(SCAN_CHAINS))
	mkdir -p $(CHECK_WORK)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(CHECK_WORK)/scan_shift.f
	$(call SIM_RUN,$(CHECK_WORK)/scan_shift.f,scan_shift_tb) \
	  $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$5}' $(SCAN_CHAINS))

check_reset_x: $(CELL_MODELS) tests/reset_x_tb.sv $(RESET_RTL)
	mkdir -p $(CHECK_WORK)
	printf '%s\n' $(RESET_RTL) $(CELL_MODELS) $(MACRO_MODELS) tests/reset_x_tb.sv > $(CHECK_WORK)/reset_x.f
	$(call SIM_RUN,$(CHECK_WORK)/reset_x.f,reset_x_tb)

check_vt_share: scripts/check_vt_share.py
	$(call need,$(VT_NETLIST))
	python3 scripts/check_vt_share.py --netlist $(VT_NETLIST) --limit $(SLVT_LIMIT)

check_derates: scripts/check_derates.tcl $(DERATE_SDCS)
	$(call need,$(DERATE_DATABASE))
	failed=0; \
	for sdc in $(DERATE_SDCS); do \
	  CHECK_DATABASE=$(DERATE_DATABASE) CHECK_SDC=$$sdc CHECK_OUT=$(CHECK_WORK)/derates \
	    $(FLOW_ENV) $(PNR) -threads $(THREADS) -exit scripts/check_derates.tcl || failed=1; \
	done; \
	test $$failed -eq 0

check_spares: scripts/check_spares.py
	$(call need,$(SPARES_DEF))
	$(call need,$(SPARES_REPORT))
	$(if $(SPARES_CHANGES),$(call need,$(SPARES_CHANGES)))
	python3 scripts/check_spares.py --def $(SPARES_DEF) --report $(SPARES_REPORT) \
	  $(if $(SPARES_CHANGES),--changes $(SPARES_CHANGES)) --settings $(FLOW_SETTINGS) --platform $(PLATFORM_DIR)

# the testbench under the simulator with the RTL's own assertions on, which
# the sign-off command's build leaves out: every run of the bench at the core
# period of each configuration. the cell models are listed last, since their
# timescale would round the bench's delays to 10 ps and run 1.111 ns as 1.12
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ASSERTION_RUNS ?= $(shell python3 -c 'import json; print(" ".join(p.lstrip("+").replace(" +", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
ASSERTION_PERIODS ?= $(shell python3 -c 'import json; print(" ".join(str(json.load(open(f))["clocks"][0]["period_ns"]) for f in ("design_900.json", "design.json")))')
ASSERTION_RTL ?= $(RTL)
ASSERTION_JOBS ?= $(THREADS)

.PHONY: assertion_run

check_assertions: $(CELL_MODELS) $(ASSERTION_RTL) $(BENCH_FILES)
	mkdir -p $(CHECK_WORK)
	rm -f $(CHECK_WORK)/assertions.*.result
	printf '%s\n' $(ASSERTION_RTL) $(MACRO_MODELS) $(BENCH_FILES) $(CELL_MODELS) > $(CHECK_WORK)/assertions.f
	for period in $(ASSERTION_PERIODS); do for run in $(ASSERTION_RUNS); do echo "$$period/$$run"; done; done \
	  | xargs -P $(ASSERTION_JOBS) -I {} $(MAKE) --no-print-directory assertion_run ASSERTION_CASE={} THREADS=1 CHECK_WORK=$(CHECK_WORK)
	@expected=$$(( $(words $(ASSERTION_PERIODS)) * $(words $(ASSERTION_RUNS)) )); \
	results=$$(cat $(CHECK_WORK)/assertions.*.result 2>/dev/null | grep -c '^PASS'); \
	if [ "$$results" -eq "$$expected" ]; then \
	  echo "PASS assertions: $$results runs at $(ASSERTION_PERIODS) ns passed with no assertion message"; \
	else \
	  echo "FAIL assertions: $$results of $$expected runs passed with no assertion message"; exit 1; \
	fi

# one run, named period/plusargs, with its log and a one-line result. it
# fails on the bench's verdict or on any assertion or error message
assertion_period = $(firstword $(subst /, ,$(ASSERTION_CASE)))
assertion_plusargs = $(subst $(assertion_period)/,,$(ASSERTION_CASE))
assertion_log = $(CHECK_WORK)/assertions.$(assertion_period).$(assertion_plusargs)

assertion_run:
	@status=0; \
	$(call SIM_RUN,$(CHECK_WORK)/assertions.f,hmu_tb) $$(echo "+$(assertion_plusargs)" | sed 's/,/ +/g') \
	  +period_ns=$(assertion_period) > $(assertion_log).log 2>&1 || status=$$?; \
	messages=$$(grep -ciE 'assert|^error' $(assertion_log).log || true); \
	if [ $$status -eq 0 ] && [ $$messages -eq 0 ] && [ "$$(grep -v '^$$' $(assertion_log).log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS assertions/$(ASSERTION_CASE): bench passed with the RTL's assertions on" | tee $(assertion_log).result; \
	else \
	  echo "FAIL assertions/$(ASSERTION_CASE): exit $$status, $$messages assertion or error lines, first: $$(grep -m1 -iE 'assert|^error|BENCH FAIL' $(assertion_log).log)" \
	    | tee $(assertion_log).result; \
	fi

# one line a check, with its log in the build folder
OWN_CHECKS := scan_shift reset_x vt_share derates assertions spares

own_checks:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  log=$(OWN_DIR)/$$check.log; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory check_$$check > $$log 2>&1; then \
	    echo "pass $$check ($$(( $$(date +%s) - start )) s): $$(grep '^PASS [^/]*:' $$log | cut -d' ' -f3- | paste -sd '|' | sed 's/|/; /g')"; \
	  else \
	    echo "FAIL $$check ($$(( $$(date +%s) - start )) s), log in $$log"; \
	    grep '^FAIL' $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# a case spoils a copy of one input with sed, the netlist of its check
# unless a "# file:" line names another, and the check must then fail on
# the item that "# expect:" names
OWN_CASES := $(sort $(foreach check,$(OWN_CHECKS),$(wildcard tests/cases/$(check)_*.sed)))

test_own_checks: $(CELL_MODELS)
	@for case in $(OWN_CASES); do \
	  name=$$(basename $$case .sed); \
	  work=$(OWN_DIR)/cases/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  case $$name in \
	    scan_shift_*) check=scan_shift; variable=SCAN_NETLIST; file=$${file:-$(SCAN_NETLIST)};; \
	    vt_share_*) check=vt_share; variable=VT_NETLIST; file=$${file:-$(VT_NETLIST)};; \
	    reset_x_*) check=reset_x; variable=RESET_RTL;; \
	    derates_*) check=derates; variable=DERATE_SDCS;; \
	    assertions_*) check=assertions; variable=ASSERTION_RTL;; \
	    spares_*) check=spares; variable=SPARES_DEF; file=$${file:-$(SPARES_DEF)};; \
	  esac; \
	  rm -rf $$work; \
	  mkdir -p $$work/$$(dirname $$file); \
	  sed -f $$case $$file > $$work/$$file; \
	  if cmp -s $$file $$work/$$file; then \
	    echo "$$name: the case changed nothing"; exit 1; \
	  fi; \
	  value=$$work/$$file; \
	  if [ $$check = reset_x ] || [ $$check = assertions ]; then \
	    value=$$(for rtl in $(RTL); do if [ $$rtl = $$file ]; then echo $$work/$$rtl; else echo $$rtl; fi; done | xargs); \
	  fi; \
	  if $(MAKE) --no-print-directory check_$$check $$variable="$$value" CHECK_WORK=$$work \
	      > $$work/check.log 2>&1; then \
	    echo "$$name: passed, but should fail"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect:" $$work/check.log; then \
	    echo "$$name: did not fail on $$expect"; tail -3 $$work/check.log; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	  grep '^FAIL' $$work/check.log | sed 's/^/  /'; \
	done

# the spare cases alone, among the final checks
test_check_spares:
	@$(MAKE) --no-print-directory test_own_checks OWN_CASES="$(sort $(wildcard tests/cases/spares_*.sed))"

# digests of the final DEF and of the GDS base layers, which the run record
# of a release keeps for the metal-only changes drawn on it
.PHONY: base_digests

base_digests: scripts/base_digest.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	mkdir -p $(FLOW_DIR)/reports
	$(PYTHON_EXE) scripts/base_digest.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds \
	  | tee $(FLOW_DIR)/reports/base_digests.txt

# power of the spare cells and of the list entries past 16, by group, from
# the instance table of the last sign-off power run
.PHONY: power_groups

power_groups: scripts/power_groups.py
	$(call need,$(SIGNOFF_OUT)/hmu/power/instances.tsv)
	python3 scripts/power_groups.py --instances $(SIGNOFF_OUT)/hmu/power/instances.tsv \
	  | tee $(FLOW_DIR)/reports/power_groups.txt

# the bench's guard on delays worked out at run time: with the fabric reset
# timed from too near an edge, the run at 1.111 ns must end on the guard's
# message rather than stop the simulator
BENCH_GUARD_CASE := tests/cases/bench_guard_lead.sed
BENCH_GUARD_RUN := +test=resets +seed=8 +period_ns=1.111
BENCH_GUARD_DIR := $(OWN_DIR)/bench_guard

.PHONY: test_bench_guard

test_bench_guard: $(CELL_MODELS)
	rm -rf $(BENCH_GUARD_DIR)
	mkdir -p $(BENCH_GUARD_DIR)/tb
	sed -f $(BENCH_GUARD_CASE) tb/hmu_tb.sv > $(BENCH_GUARD_DIR)/tb/hmu_tb.sv
	if cmp -s tb/hmu_tb.sv $(BENCH_GUARD_DIR)/tb/hmu_tb.sv; then echo "FAIL bench_guard: the case changed nothing"; exit 1; fi
	printf '%s\n' $(RTL) $(MACRO_MODELS) model/hmu_model.sv $(BENCH_GUARD_DIR)/tb/hmu_tb.sv $(CELL_MODELS) > $(BENCH_GUARD_DIR)/bench.f
	$(call SIM_RUN,$(BENCH_GUARD_DIR)/bench.f,hmu_tb) $(BENCH_GUARD_RUN) > $(BENCH_GUARD_DIR)/run.log 2>&1 || true
	expect=$$(sed -n 's/^# expect: //p' $(BENCH_GUARD_CASE)); \
	if grep -q "^error: $$expect" $(BENCH_GUARD_DIR)/run.log && grep -q '^BENCH FAIL' $(BENCH_GUARD_DIR)/run.log; then \
	  echo "PASS bench_guard: the run fails as expected"; grep -m1 "^error: $$expect" $(BENCH_GUARD_DIR)/run.log | sed 's/^/  /'; \
	else \
	  echo "FAIL bench_guard: no '$$expect' failure in $(BENCH_GUARD_DIR)/run.log"; tail -3 $(BENCH_GUARD_DIR)/run.log; exit 1; \
	fi
