# script of a metal-only change on the released layout, given to make
# (make metal_change CHANGE=eco/NAME.tcl)
CHANGE ?=
CHANGE_NAME = $(basename $(notdir $(CHANGE)))
CHANGE_DIR = $(BUILD_DIR)/metal_change/$(CHANGE_NAME)
CHANGE_ENV = $(FLOW_ENV) CHANGE_BUILD=$(CHANGE_DIR)
CHANGE_LAYERS := $(shell sed -n 's/^set change_layers //p' eco/settings.tcl)

# digests of the released layout, written by make release_digests
RELEASE_DIGESTS := eco/base_digests.txt

.PHONY: metal_change change_start change_gds change_digests change_spares spare_reach \
  release_digests check_base_digests test_eco_digests

# the change's GDS is made by a call of make whose layout folder is the
# change's own, which must not see these rules
ifeq ($(FLOW_DIR),$(BUILD_DIR)/flow)

# digests of the release
release_digests: scripts/base_digest.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/base_digest.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds \
	  --write $(RELEASE_DIGESTS) \
	  --note "make release_digests (THREADS=$(THREADS)) wrote this on $$(date +%F) from flow/final.def and flow/final.gds of the build folder"
	head -1 $(RELEASE_DIGESTS)

check_base_digests: scripts/base_digest.py $(RELEASE_DIGESTS)
	$(call need,$(FLOW_DIR)/final.def)
	$(call need,$(FLOW_DIR)/final.gds)
	$(PYTHON_EXE) scripts/base_digest.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds \
	  --expect $(RELEASE_DIGESTS)

# a start case spoils a copy of the release's DEF, a mask case adds to a
# copy of its GDS, and the digest check must then fail on the item that the
# case names
DIGEST_CASES := $(sort $(wildcard tests/cases/digests_*))

test_eco_digests: scripts/base_digest.py $(RELEASE_DIGESTS)
	$(call need,$(FLOW_DIR)/final.def)
	$(call need,$(FLOW_DIR)/final.gds)
	@for case in $(DIGEST_CASES); do \
	  name=$$(basename $$case); name=$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  work=$(BUILD_DIR)/digest_cases/$$name; \
	  rm -rf $$work; mkdir -p $$work; \
	  case $$case in \
	    *.sed) \
	      sed -f $$case $(FLOW_DIR)/final.def > $$work/final.def; \
	      if cmp -s $(FLOW_DIR)/final.def $$work/final.def; then echo "$$name: the case changed nothing"; exit 1; fi; \
	      run="--def $$work/final.def --gds $(FLOW_DIR)/final.gds --items def";; \
	    *.py) \
	      $(PYTHON_EXE) $$case --in $(FLOW_DIR)/final.gds --out $$work/final.gds > $$work/case.log 2>&1 \
	        || { echo "$$name: the case did not run"; tail -3 $$work/case.log; exit 1; }; \
	      run="--gds $$work/final.gds --items gds_cells,gds_masks";; \
	    *) echo "$$name: no rule for this case"; exit 1;; \
	  esac; \
	  if $(PYTHON_EXE) scripts/base_digest.py $$run --expect $(RELEASE_DIGESTS) > $$work/check.log 2>&1; then \
	    echo "$$name: passed, but should fail"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect:" $$work/check.log; then \
	    echo "$$name: did not fail on $$expect"; tail -3 $$work/check.log; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	  grep '^FAIL' $$work/check.log | sed 's/^/  /'; \
	done

# an unlisted use means something only beside a change list, so the spare
# cases run with one of their own
test_check_spares: export SPARES_CHANGES = tests/cases/spares_unlisted_use.changes

# the unused spares by kind and the farthest site from each kind, on the
# release or, with CHANGE, on the change's layout after its change list
SPARE_REACH_DEF = $(if $(CHANGE),$(CHANGE_DIR)/final.def,$(FLOW_DIR)/final.def)
SPARE_REACH_TABLE = $(if $(CHANGE),$(CHANGE_DIR),$(FLOW_DIR))/reports/spare_reach.txt

spare_reach: scripts/check_spares.py
	$(call need,$(SPARE_REACH_DEF))
	$(call need,$(FLOW_DIR)/reports/spares.txt)
	mkdir -p $(dir $(SPARE_REACH_TABLE))
	python3 scripts/check_spares.py --def $(SPARE_REACH_DEF) --report $(FLOW_DIR)/reports/spares.txt \
	  $(if $(CHANGE),--changes $(CHANGE_DIR)/changes.txt) --settings $(FLOW_SETTINGS) --platform $(PLATFORM_DIR) \
	  --table $(SPARE_REACH_TABLE) > $(dir $(SPARE_REACH_TABLE))spare_reach.log \
	  || { grep '^FAIL' $(dir $(SPARE_REACH_TABLE))spare_reach.log; exit 1; }
	cat $(SPARE_REACH_TABLE)

ifeq ($(CHANGE),)

metal_change change_start change_gds change_digests change_spares:
	@echo "FAIL metal_change: no change script given; run make metal_change CHANGE=eco/NAME.tcl"; exit 1

else ifeq ($(wildcard $(CHANGE)),)

metal_change change_start change_gds change_digests change_spares:
	@echo "FAIL metal_change: there is no change script $(CHANGE)"; exit 1

else

# the stage, with the digests of its GDS and the spare check on its change
# list
metal_change: change_digests change_spares
	@echo "metal_change: $(CHANGE) passed in $(CHANGE_DIR)"

# the base must be the release, byte for byte in its DEF and in the cells
# and base layers of its GDS; the stamp keeps its date while the digests
# stay the same, so the stage reruns only when the base changes
CHANGE_START := $(CHANGE_DIR)/start_digests.txt

change_start: $(CHANGE_START)

$(CHANGE_START): FORCE scripts/base_digest.py $(RELEASE_DIGESTS)
	mkdir -p $(CHANGE_DIR)/reports
	$(MAKE) --no-print-directory check_base_digests 2>&1 | tee $(CHANGE_DIR)/reports/start_digests.txt
	grep '^PASS' $(CHANGE_DIR)/reports/start_digests.txt > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# the change script writes the connected layout, the touched nets and the
# change list
CHANGE_CONNECTED := $(addprefix $(CHANGE_DIR)/,1_connect.odb 1_connect.def touched_nets.txt changes.txt)

$(CHANGE_CONNECTED) &: $(CHANGE) $(CHANGE_START) eco/settings.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	rm -f $(CHANGE_CONNECTED)
	$(CHANGE_ENV) $(PNR) -threads $(THREADS) -exit $(CHANGE) 2>&1 | tee $(CHANGE_DIR)/connect.log
	for file in $(CHANGE_CONNECTED); do \
	  test -s $$file || { echo "FAIL connect: $(CHANGE) wrote no $$file"; rm -f $(CHANGE_CONNECTED); exit 1; }; \
	done

# scratch route of the touched nets with every other net held
$(CHANGE_DIR)/2_scratch.def: eco/route.tcl eco/settings.tcl $(CHANGE_CONNECTED)
	rm -f $@
	$(CHANGE_ENV) $(PNR) -threads $(THREADS) -exit eco/route.tcl 2>&1 | tee $(CHANGE_DIR)/route.log
	$(call need,$@)

# the routed nets put into the release's DEF
$(CHANGE_DIR)/3_splice.def: eco/splice.py $(CHANGE_DIR)/2_scratch.def
	python3 eco/splice.py --changed $(CHANGE_DIR)/1_connect.def --routed $(CHANGE_DIR)/2_scratch.def \
	  --nets $(CHANGE_DIR)/touched_nets.txt --base $(FLOW_DIR)/final.def --layers $(CHANGE_LAYERS) \
	  --out $@ --report $(CHANGE_DIR)/reports/nets.txt

# checks and timing of every touched path
$(CHANGE_DIR)/final.def $(CHANGE_DIR)/10_final.odb $(CHANGE_DIR)/final.v &: eco/finish.tcl eco/settings.tcl \
  flow/modes.tcl $(CHANGE_DIR)/3_splice.def
	rm -f $(CHANGE_DIR)/reports/new_paths.txt
	cp $(CHANGE_DIR)/3_splice.def $(CHANGE_DIR)/final.def
	$(CHANGE_ENV) $(PNR) -threads $(THREADS) -exit eco/finish.tcl 2>&1 | tee $(CHANGE_DIR)/finish.log \
	  || { rm -f $(CHANGE_DIR)/final.def; exit 1; }

# GDS of the change by the release's own rule, whose base layers must be
# those of the release
change_gds: $(CHANGE_DIR)/final.gds

$(CHANGE_DIR)/final.gds: $(CHANGE_DIR)/final.def flow/gds.py
	$(MAKE) --no-print-directory FLOW_DIR=$(CHANGE_DIR) -o $(CHANGE_DIR)/final.def $@

change_digests: $(CHANGE_DIR)/final.gds scripts/base_digest.py $(RELEASE_DIGESTS)
	$(PYTHON_EXE) scripts/base_digest.py --gds $(CHANGE_DIR)/final.gds --expect $(RELEASE_DIGESTS) \
	  --items gds_cells,gds_masks 2>&1 | tee $(CHANGE_DIR)/reports/digests.txt

# spare groups are those of the release
change_spares: $(CHANGE_DIR)/final.def $(CHANGE_DIR)/changes.txt
	$(MAKE) --no-print-directory check_spares SPARES_DEF=$(CHANGE_DIR)/final.def \
	  SPARES_REPORT=$(FLOW_DIR)/reports/spares.txt SPARES_CHANGES=$(CHANGE_DIR)/changes.txt \
	  2>&1 | tee $(CHANGE_DIR)/reports/spares.txt

endif
endif
