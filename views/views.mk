VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DATABASE := $(FLOW_DIR)/10_final.odb

VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(VIEWS_DATABASE)

# sign-off extracts the DEF once, in OpenROAD with the platform's rules, and
# times SS, TT and FF on that one file; the router's own extraction reads
# about 9% more wire capacitance, so the views take sign-off's
OPENROAD ?= openroad
SPEF_CORNERS := SS TT FF

# the block is timed at two corners, each in a session of its own
MODEL_CORNERS := slow fast
corner_spef = $(VIEWS_DIR)/hmu_$(if $(filter slow,$(1)),SS,FF).spef

# speed grades in MHz with the core period of each in ps, which the
# functional constraints read from CLK_CORE_PERIOD; the layout, the abstract
# and the timing models serve both grades and come from the 900 MHz one
GRADE_PERIODS := 900:1111 800:1250
GRADES := $(foreach pair,$(GRADE_PERIODS),$(firstword $(subst :, ,$(pair))))
grade_period = $(lastword $(subst :, ,$(filter $(1):%,$(GRADE_PERIODS))))
MODEL_GRADE := 900

# the functional mode is timed at each grade, and shift mode once, since its
# clocks are the same at both; each timing has a constraints file for each
# corner
TIMINGS := $(addprefix func_,$(GRADES)) shift
timing_mode = $(firstword $(subst _, ,$(1)))
timing_grade = $(word 2,$(subst _, ,$(1)))
timing_period_setting = $(if $(call timing_grade,$(1)),CLK_CORE_PERIOD=$(call grade_period,$(call timing_grade,$(1))))

VIEWS := hmu.gds hmu.v hmu_lvs.v $(foreach corner,$(SPEF_CORNERS),hmu_$(corner).spef) \
  $(foreach timing,$(TIMINGS),$(foreach corner,$(MODEL_CORNERS),hmu_$(timing)_$(corner).sdc)) \
  hmu.lef $(foreach corner,$(MODEL_CORNERS),hmu_$(corner).lib)
RELEASED_VIEWS := hmu.lef $(foreach corner,$(MODEL_CORNERS),hmu_$(corner).lib)

.PHONY: views views_release views_readback views_pin_map

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS))

# layout, with the macros as the empty cells that the merge leaves
$(VIEWS_DIR)/hmu.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# netlists and abstract
$(VIEWS_DIR)/hmu.v $(VIEWS_DIR)/hmu_lvs.v $(VIEWS_DIR)/hmu.lef &: views/write_views.tcl views/stamp.py \
  $(FLOW_SETTINGS) $(VIEWS_DATABASE)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) $(PNR) -threads $(THREADS) -exit views/write_views.tcl 2>&1 | tee $(VIEWS_WORK)/write_views.log
	python3 views/stamp.py --lef $(VIEWS_WORK)/hmu.lef --out $(VIEWS_DIR)/hmu.lef

# parasitics
$(VIEWS_WORK)/extracted.spef: views/extract.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/final.def
	mkdir -p $(VIEWS_WORK)
	$(FLOW_ENV) VIEWS_DEF=$(FLOW_DIR)/final.def VIEWS_SPEF=$@ \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit views/extract.tcl 2>&1 | tee $(VIEWS_WORK)/extract.log

# the extractor writes the time of day into the header
$(VIEWS_DIR)/hmu_%.spef: $(VIEWS_WORK)/extracted.spef
	sed '1,20s/^\*DATE .*/*DATE ""/' $< > $@

# clock arrivals and port slacks under the working constraints of a timing,
# the hand-off constraints filled from them, the port slacks under those,
# and the timing model of the corner in place of the block under them, a
# timing and a corner a session. A session that stops leaves no report
define timing_rules
$(VIEWS_WORK)/block_$(1)_$(2).txt: views/time_block.tcl $(FLOW_SETTINGS) constraints/hmu_$(call timing_mode,$(1)).sdc \
  $(VIEWS_DATABASE) $(call corner_spef,$(2))
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) $(call timing_period_setting,$(1)) VIEWS_CORNER=$(2) VIEWS_SPEF=$(call corner_spef,$(2)) \
	  VIEWS_SDC=constraints/hmu_$(call timing_mode,$(1)).sdc VIEWS_REPORT=$$@ \
	  $(PNR) -threads $(THREADS) -exit views/time_block.tcl 2>&1 | tee $(VIEWS_WORK)/block_$(1)_$(2).log \
	  || { rm -f $$@; exit 1; }

$(VIEWS_DIR)/hmu_$(1)_$(2).sdc: views/hmu_$(call timing_mode,$(1)).sdc.in views/fill_sdc.py $(VIEWS_WORK)/block_$(1)_$(2).txt
	python3 views/fill_sdc.py --template $$< --block $(VIEWS_WORK)/block_$(1)_$(2).txt --corner $(2) \
	  $(if $(call timing_grade,$(1)),--grade $(call timing_grade,$(1))) --out $$@

$(VIEWS_WORK)/handoff_$(1)_$(2).txt: views/time_block.tcl $(FLOW_SETTINGS) $(VIEWS_DIR)/hmu_$(1)_$(2).sdc \
  $(VIEWS_DATABASE) $(call corner_spef,$(2))
	$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_SPEF=$(call corner_spef,$(2)) VIEWS_SDC=$(VIEWS_DIR)/hmu_$(1)_$(2).sdc \
	  VIEWS_REPORT=$$@ $(PNR) -threads $(THREADS) -exit views/time_block.tcl 2>&1 | tee $(VIEWS_WORK)/handoff_$(1)_$(2).log \
	  || { rm -f $$@; exit 1; }

$(VIEWS_WORK)/model_$(1)_$(2).txt: views/wrapper.py views/readback_model.tcl $(FLOW_SETTINGS) $(VIEWS_DIR)/hmu.v \
  $(VIEWS_DIR)/hmu_$(1)_$(2).sdc $(VIEWS_WORK)/block_$(1)_$(2).txt $(VIEWS_DIR)/hmu_$(2).lib
	python3 views/wrapper.py --netlist $(VIEWS_DIR)/hmu.v --sdc $(VIEWS_DIR)/hmu_$(1)_$(2).sdc \
	  --block $(VIEWS_WORK)/block_$(1)_$(2).txt --out $(VIEWS_WORK)/wrapper_$(1)_$(2)
	$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_LIBERTY=$(VIEWS_DIR)/hmu_$(2).lib VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper_$(1)_$(2) \
	  VIEWS_REPORT=$$@ $(PNR) -threads $(THREADS) -exit views/readback_model.tcl > $(VIEWS_WORK)/readback_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -3 $(VIEWS_WORK)/readback_$(1)_$(2).log; exit 1; }
endef
$(foreach timing,$(TIMINGS),$(foreach corner,$(MODEL_CORNERS),$(eval $(call timing_rules,$(timing),$(corner)))))

# timing models, from the 900 MHz functional constraints without their
# driving cells, which would otherwise add the clock port's driver to every
# arc
$(VIEWS_WORK)/model.sdc: $(FLOW_SDC)
	mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/hmu_%.lib: views/write_model.tcl views/stamp.py $(FLOW_SETTINGS) $(VIEWS_WORK)/model.sdc \
  $(VIEWS_DATABASE) $(VIEWS_DIR)/hmu.lef $(call corner_spef,slow) $(call corner_spef,fast)
	$(VIEWS_ENV) CLK_CORE_PERIOD=$(call grade_period,$(MODEL_GRADE)) VIEWS_CORNER=$* \
	  VIEWS_SPEF=$(call corner_spef,$*) VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_MODEL=$(VIEWS_WORK)/hmu_$*.lib \
	  $(PNR) -threads $(THREADS) -exit views/write_model.tcl 2>&1 | tee $(VIEWS_WORK)/model_$*.log
	python3 views/stamp.py --liberty $(VIEWS_WORK)/hmu_$*.lib --outline $(VIEWS_DIR)/hmu.lef --out $@

# the released views are the built ones, copied for a commit
views_release: $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS))
	cp $^ views/

# each model's arcs as the router and OpenSTA read them
$(VIEWS_WORK)/arcs_%.router: views/list_arcs.tcl $(VIEWS_DIR)/hmu_%.lib
	VIEWS_LIBERTY=$(VIEWS_DIR)/hmu_$*.lib VIEWS_ARCS=$@ \
	  $(PNR) -threads $(THREADS) -exit views/list_arcs.tcl > $@.log 2>&1 || { rm -f $@; tail -3 $@.log; exit 1; }

$(VIEWS_WORK)/arcs_%.timer: views/list_arcs.tcl $(VIEWS_DIR)/hmu_%.lib
	VIEWS_LIBERTY=$(VIEWS_DIR)/hmu_$*.lib VIEWS_ARCS=$@ \
	  sta -no_splash -no_init -exit views/list_arcs.tcl > $@.log 2>&1 || { rm -f $@; tail -3 $@.log; exit 1; }

# each view read once: the abstract in the router, each model in the router
# and in OpenSTA, the block under the hand-off constraints of each timing
# and corner, and each model timed in place of the block with the budgets
# of each timing at its corner
READBACK := $(foreach corner,$(MODEL_CORNERS),$(VIEWS_WORK)/arcs_$(corner).router $(VIEWS_WORK)/arcs_$(corner).timer) \
  $(foreach timing,$(TIMINGS),$(foreach corner,$(MODEL_CORNERS), \
    $(VIEWS_WORK)/handoff_$(timing)_$(corner).txt $(VIEWS_WORK)/model_$(timing)_$(corner).txt))

views_readback: views $(READBACK)
	$(VIEWS_ENV) VIEWS_LEF=$(VIEWS_DIR)/hmu.lef \
	  $(PNR) -threads $(THREADS) -exit views/readback_lef.tcl 2>&1 | tee $(VIEWS_WORK)/readback_lef.log
	python3 views/port_table.py --work $(VIEWS_WORK) --views $(VIEWS_DIR) | tee $(VIEWS_DIR)/port_table.txt

# each case spoils a copy of one hand-off constraints file with sed, the
# block and its model are timed under it, and the port table, on a copy of
# the read-back's reports, must then fail on the item that the case names.
# An item that fails without the case already would show nothing, so it
# fails the test
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff_*.sed))
# an abstract case spoils a copy of the abstract, whose read-back must fail
ABSTRACT_CASES := $(sort $(wildcard tests/cases/abstract_*.sed))

.PHONY: test_views_readback

test_views_readback: views $(READBACK)
	@mkdir -p $(VIEWS_WORK)/cases
	@python3 views/port_table.py --work $(VIEWS_WORK) --views $(VIEWS_DIR) > $(VIEWS_WORK)/cases/unspoiled.log 2>&1 || true; \
	  grep -q '^port table: ' $(VIEWS_WORK)/cases/unspoiled.log \
	  || { echo "the port table did not run on the read-back's reports"; tail -3 $(VIEWS_WORK)/cases/unspoiled.log; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  stem=$$(basename $$file .sdc); stem=$${stem#hmu_}; corner=$${stem##*_}; \
	  spef=$(VIEWS_DIR)/hmu_$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef; \
	  work=$(VIEWS_WORK)/cases/$$name; \
	  if grep -qF "FAIL $$expect:" $(VIEWS_WORK)/cases/unspoiled.log; then \
	    echo "$$name: $$expect fails without the case too, so the case shows nothing"; exit 1; \
	  fi; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp $(VIEWS_WORK)/*.txt $(VIEWS_WORK)/arcs_*.router $(VIEWS_WORK)/arcs_*.timer $$work/; \
	  sed -f $$case $(VIEWS_DIR)/$$file > $$work/$$file; \
	  if cmp -s $(VIEWS_DIR)/$$file $$work/$$file; then \
	    echo "$$name: the case changed nothing"; exit 1; \
	  fi; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$$spef VIEWS_SDC=$$work/$$file \
	    VIEWS_REPORT=$$work/handoff_$$stem.txt $(PNR) -threads $(THREADS) -exit views/time_block.tcl \
	    > $$work/time.log 2>&1 || { echo "$$name: the timing did not run"; tail -3 $$work/time.log; exit 1; }; \
	  python3 views/wrapper.py --netlist $(VIEWS_DIR)/hmu.v --sdc $$work/$$file --block $$work/block_$$stem.txt \
	    --out $$work/wrapper_$$stem > $$work/wrapper.log 2>&1 \
	    || { echo "$$name: the wrapper was not written"; tail -3 $$work/wrapper.log; exit 1; }; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_LIBERTY=$(VIEWS_DIR)/hmu_$$corner.lib VIEWS_WRAPPER=$$work/wrapper_$$stem \
	    VIEWS_REPORT=$$work/model_$$stem.txt $(PNR) -threads $(THREADS) -exit views/readback_model.tcl \
	    > $$work/model.log 2>&1 || { echo "$$name: the model timing did not run"; tail -3 $$work/model.log; exit 1; }; \
	  if python3 views/port_table.py --work $$work --views $(VIEWS_DIR) > $$work/check.log 2>&1; then \
	    echo "$$name: passed, but should fail"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect:" $$work/check.log; then \
	    echo "$$name: did not fail on $$expect"; tail -3 $$work/check.log; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	  grep '^FAIL' $$work/check.log | sed 's/^/  /'; \
	done
	@for case in $(ABSTRACT_CASES); do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  work=$(VIEWS_WORK)/cases/$$name; \
	  rm -rf $$work; mkdir -p $$work; \
	  sed -f $$case $(VIEWS_DIR)/hmu.lef > $$work/hmu.lef; \
	  if cmp -s $(VIEWS_DIR)/hmu.lef $$work/hmu.lef; then \
	    echo "$$name: the case changed nothing"; exit 1; \
	  fi; \
	  if $(VIEWS_ENV) VIEWS_LEF=$$work/hmu.lef $(PNR) -threads $(THREADS) -exit views/readback_lef.tcl \
	    > $$work/check.log 2>&1; then \
	    echo "$$name: passed, but should fail"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect:" $$work/check.log; then \
	    echo "$$name: did not fail on $$expect"; tail -3 $$work/check.log; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	  grep '^FAIL' $$work/check.log | sed 's/^/  /'; \
	done

# pin map of the released abstract, for the integration notes
views_pin_map:
	python3 views/pin_map.py views/hmu.lef
