ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_STAGING := $(ECO_DIR)/staging
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_ENV = $(FLOW_ENV) ECO_BUILD=$(ECO_FLOW)

# the frozen layout repeats only at the thread count of its release, so a
# THREADS given to make never reaches the base
BASE_THREADS := 6

# digests of release 1.3 that the base must match, and the base's merged
# masks that the change must keep
ECO_DIGESTS := eco/base_digests.txt

.PHONY: eco_base eco_start eco eco_gds eco_digests

# the views of the change are made by a call of make whose layout folder is
# the change's own, which must not see these rules
ifeq ($(FLOW_DIR),$(BUILD_DIR)/flow)

# the frozen layout, rebuilt by the release's own flow
eco_base:
	$(MAKE) --no-print-directory gds THREADS=$(BASE_THREADS)

# the base must be release 1.3's, byte for byte in its DEF and in the cells
# and base layers of its GDS; the stamp keeps its date while the digests
# stay the same, so the stage reruns only when the base changes
ECO_START := $(ECO_FLOW)/start_digests.txt

eco_start: $(ECO_START)

$(ECO_START): eco_base scripts/base_digest.py $(ECO_DIGESTS)
	mkdir -p $(ECO_FLOW)/reports
	$(PYTHON_EXE) scripts/base_digest.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds \
	  --expect $(ECO_DIGESTS) 2>&1 | tee $(ECO_FLOW)/reports/start_digests.txt
	grep '^PASS' $(ECO_FLOW)/reports/start_digests.txt > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the change: connections, a scratch route of the touched nets, the splice
# into the base's DEF, timing of every touched path
eco: $(ECO_FLOW)/final.def

$(ECO_FLOW)/final.def $(ECO_FLOW)/10_final.odb $(ECO_FLOW)/final.v &: $(ECO_START) eco/connect.tcl \
  eco/route.tcl eco/splice.py eco/finish.tcl eco/settings.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	rm -f $(ECO_FLOW)/reports/new_paths.txt
	mkdir -p $(ECO_FLOW)/reports
	$(ECO_ENV) $(PNR) -threads $(BASE_THREADS) -exit eco/connect.tcl 2>&1 | tee $(ECO_FLOW)/connect.log
	$(ECO_ENV) $(PNR) -threads $(BASE_THREADS) -exit eco/route.tcl 2>&1 | tee $(ECO_FLOW)/route.log
	python3 eco/splice.py --changed $(ECO_FLOW)/1_connect.def --routed $(ECO_FLOW)/2_scratch.def \
	  --nets $(ECO_FLOW)/touched_nets.txt --base $(FLOW_DIR)/final.def --out $(ECO_FLOW)/3_splice.def \
	  --report $(ECO_FLOW)/reports/nets.txt
	cp $(ECO_FLOW)/3_splice.def $(ECO_FLOW)/final.def
	$(ECO_ENV) $(PNR) -threads $(BASE_THREADS) -exit eco/finish.tcl 2>&1 | tee $(ECO_FLOW)/finish.log \
	  || { rm -f $(ECO_FLOW)/final.def; exit 1; }

# GDS of the change and its base layers, which must be those of the start
eco_gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/9_eco.odb $(ECO_FLOW)/final.gds

eco_digests: $(ECO_FLOW)/final.gds scripts/base_digest.py $(ECO_DIGESTS)
	$(PYTHON_EXE) scripts/base_digest.py --gds $(ECO_FLOW)/final.gds --expect $(ECO_DIGESTS) \
	  --items gds_cells,gds_masks 2>&1 | tee $(ECO_FLOW)/reports/digests.txt

# a start case spoils a copy of the base's DEF, a change case adds to a copy
# of the change's GDS, and the digest check must then fail on the item that
# the case names
DIGEST_CASES := $(sort $(wildcard tests/cases/digests_*))

.PHONY: test_eco_digests

test_eco_digests: scripts/base_digest.py $(ECO_DIGESTS)
	@for case in $(DIGEST_CASES); do \
	  name=$$(basename $$case); name=$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  work=$(ECO_DIR)/cases/$$name; \
	  rm -rf $$work; mkdir -p $$work; \
	  case $$case in \
	    *.sed) \
	      test -f $(FLOW_DIR)/final.def || { echo "FAIL input: $(FLOW_DIR)/final.def is missing"; exit 1; }; \
	      sed -f $$case $(FLOW_DIR)/final.def > $$work/final.def; \
	      if cmp -s $(FLOW_DIR)/final.def $$work/final.def; then echo "$$name: the case changed nothing"; exit 1; fi; \
	      run="--def $$work/final.def --gds $(FLOW_DIR)/final.gds --items def";; \
	    *.py) \
	      test -f $(ECO_FLOW)/final.gds || { echo "FAIL input: $(ECO_FLOW)/final.gds is missing"; exit 1; }; \
	      $(PYTHON_EXE) $$case --in $(ECO_FLOW)/final.gds --out $$work/final.gds > $$work/case.log 2>&1 \
	        || { echo "$$name: the case did not run"; tail -3 $$work/case.log; exit 1; }; \
	      run="--gds $$work/final.gds --items gds_cells,gds_masks";; \
	  esac; \
	  if $(PYTHON_EXE) scripts/base_digest.py $$run --expect $(ECO_DIGESTS) > $$work/check.log 2>&1; then \
	    echo "$$name: passed, but should fail"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect:" $$work/check.log; then \
	    echo "$$name: did not fail on $$expect"; tail -3 $$work/check.log; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	  grep '^FAIL' $$work/check.log | sed 's/^/  /'; \
	done

endif
