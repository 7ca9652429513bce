FLOW_DIR := $(BUILD_DIR)/flow
FLOW_NETLIST := $(SYNTH_DIR)/hmu.v
FLOW_SDC := constraints/hmu_func.sdc
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLOW_SETTINGS := flow/settings.tcl
# the router's own options for hold repair, sourced by port_hold.tcl
HOLD_HOOK ?= $(wildcard tools/hold_hook.tcl)
export HOLD_HOOK

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) \
  FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)

# one layout stage: script, log and run time
define flow_stage
mkdir -p $(FLOW_DIR)
$(FLOW_ENV) /usr/bin/time -f "$(2) %e s" -a -o $(FLOW_DIR)/stage_times.txt \
  $(PNR) -threads $(THREADS) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(2).log
endef

.PHONY: floorplan pdn scan gpl spares stitch place picture early check_floorplan test_check_floorplan

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan.odb
gpl: $(FLOW_DIR)/4_gpl.odb
spares: $(FLOW_DIR)/4_spares.odb
stitch: $(FLOW_DIR)/5_stitch.odb
place: $(FLOW_DIR)/6_placed.odb

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST)
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_taps.odb: flow/taps.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stage,taps,2_taps)

$(FLOW_DIR)/2_pdn.odb: flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/2_taps.odb
	$(call flow_stage,pdn,2_pdn)

$(FLOW_DIR)/3_scan.odb: flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/2_pdn.odb
	$(call flow_stage,scan_swap,3_scan)

$(FLOW_DIR)/4_gpl.odb: flow/gpl.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/3_scan.odb
	$(call flow_stage,gpl,4_gpl)

$(FLOW_DIR)/4_spares.odb: flow/spares.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/4_gpl.odb
	$(call flow_stage,spares,4_spares)

$(FLOW_DIR)/5_stitch.odb: flow/stitch.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/4_spares.odb
	$(call flow_stage,stitch,5_stitch)

$(FLOW_DIR)/6_placed.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v &: flow/place.tcl \
  flow/scan_enable.tcl flow/size_drivers.tcl flow/fanout_trees.tcl flow/output_buffers.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/5_stitch.odb
	$(call flow_stage,place,6_placed)

# picture
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: flow/picture.py $(FLOW_DIR)/placed.def
	$(PYTHON_EXE) flow/picture.py --def $(FLOW_DIR)/placed.def --platform $(PLATFORM_DIR) --out $@

# constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run signoff/hmu.toml --early $(FLOW_DIR)/placed.def

# floorplan and scan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) \
  --netlist $(FLOW_NETLIST)

check_floorplan: $(FLOW_DIR)/placed.def
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/placed.def --settings $(FLOW_SETTINGS)

# each case mutates a copy of the placed design or of the settings, and the
# check must fail on the item that the case names
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.sed))

test_check_floorplan: $(FLOW_DIR)/placed.def
	mkdir -p $(FLOW_DIR)/cases
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  def=$(FLOW_DIR)/placed.def; \
	  settings=$(FLOW_SETTINGS); \
	  if grep -q '^# settings' $$case; then \
	    settings=$(FLOW_DIR)/cases/$$name.tcl; \
	    sed -f $$case $(FLOW_SETTINGS) > $$settings; \
	    cp flow/pin_places.tcl $(FLOW_DIR)/cases/; \
	  else \
	    def=$(FLOW_DIR)/cases/$$name.def; \
	    sed -f $$case $(FLOW_DIR)/placed.def > $$def; \
	  fi; \
	  if cmp -s $$def $(FLOW_DIR)/placed.def && cmp -s $$settings $(FLOW_SETTINGS); then \
	    echo "$$name: the case changed nothing"; exit 1; \
	  fi; \
	  if $(CHECK_FLOORPLAN) --def $$def --settings $$settings > $(FLOW_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: passed, but should fail"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect:" $(FLOW_DIR)/cases/$$name.log; then \
	    echo "$$name: did not fail on $$expect"; tail -3 $(FLOW_DIR)/cases/$$name.log; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	  grep '^FAIL' $(FLOW_DIR)/cases/$$name.log; \
	done

# clock tree, routing and finish
.PHONY: cts grt route eco finish gds check_clock_tree check_clock_layers test_clock_checks

# the router's own hold on the trunk layers, a hook beside the tool settings
ROUTE_HOOK ?= $(wildcard tools/route_hook.tcl)

cts: $(FLOW_DIR)/7_cts.odb
grt: $(FLOW_DIR)/8_grt.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/9_eco.odb
finish: $(FLOW_DIR)/10_final.odb
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/7_cts.odb: flow/cts.tcl flow/port_hold.tcl $(HOLD_HOOK) $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/6_placed.odb
	$(call flow_stage,cts,7_cts)

$(FLOW_DIR)/8_grt.odb: export ROUTE_STAGE = global
$(FLOW_DIR)/8_grt.odb: export ROUTE_HOOK := $(ROUTE_HOOK)
$(FLOW_DIR)/8_grt.odb: flow/route.tcl flow/port_hold.tcl $(HOLD_HOOK) flow/modes.tcl flow/scan_enable.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(ROUTE_HOOK) $(FLOW_DIR)/7_cts.odb
	$(call flow_stage,route,8_grt)

$(FLOW_DIR)/9_route.odb: export ROUTE_STAGE = detailed
$(FLOW_DIR)/9_route.odb: export ROUTE_HOOK := $(ROUTE_HOOK)
$(FLOW_DIR)/9_route.odb: flow/route.tcl flow/port_hold.tcl $(HOLD_HOOK) flow/modes.tcl flow/scan_enable.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(ROUTE_HOOK) $(FLOW_DIR)/8_grt.odb
	$(call flow_stage,route,9_route)

# repair of the last misses on the extracted routes, a hook beside the tool
# settings
ECO_HOOK ?= $(wildcard tools/eco_hook.tcl)

$(FLOW_DIR)/9_eco.odb: export ECO_HOOK := $(ECO_HOOK)
$(FLOW_DIR)/9_eco.odb: flow/eco.tcl flow/recover_vt.tcl flow/port_hold.tcl $(HOLD_HOOK) flow/modes.tcl flow/scan_enable.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(ECO_HOOK) $(FLOW_DIR)/9_route.odb
	$(call flow_stage,eco,9_eco)

$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: flow/finish.tcl \
  $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/9_eco.odb
	$(call flow_stage,finish,10_final)

# GDS merge, run from the DEF's own folder
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.gds: flow/gds.py $(FLOW_DIR)/final.def
	cd $(FLOW_DIR) && klayout -zz -rd design=hmu -rd def_file=final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" \
	  -rd "gds_files=$(GDS_CELLS)" -rd "allow_empty=fakeram_.*" -rd out_file=final.gds \
	  -r $(CURDIR)/flow/gds.py 2>&1 | tee gds.log

# clock checks on the routed design
CHECK_CLOCK_TREE = $(FLOW_ENV) $(PNR) -threads $(THREADS) -exit scripts/check_clock_tree.tcl
CHECK_CLOCK_LAYERS = $(FLOW_ENV) $(PNR) -threads $(THREADS) -exit scripts/check_clock_layers.tcl

# the tree check also takes the tree stage (CLOCK_DATABASE=build/flow/7_cts.odb)
CLOCK_DATABASE ?= $(FLOW_DIR)/10_final.odb

check_clock_tree: $(CLOCK_DATABASE)
	CHECK_DATABASE=$(CLOCK_DATABASE) $(CHECK_CLOCK_TREE) 2>&1 | tee $(FLOW_DIR)/check_clock_tree.log

check_clock_layers: $(FLOW_DIR)/10_final.odb
	CHECK_DATABASE=$(FLOW_DIR)/10_final.odb $(CHECK_CLOCK_LAYERS) 2>&1 | tee $(FLOW_DIR)/check_clock_layers.log

# a layers case is a script that spoils a copy of the routed design, a tree
# case tightens a limit; either way the check must fail on the named item
CLOCK_CASES := $(sort $(wildcard tests/cases/clock_*))

test_clock_checks: $(FLOW_DIR)/10_final.odb
	mkdir -p $(FLOW_DIR)/cases
	@for case in $(CLOCK_CASES); do \
	  name=$$(basename $$case); \
	  name=$${name%.*}; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(FLOW_DIR)/cases/$$name.log; \
	  case $$case in \
	    *.tcl) \
	      CASE_INPUT=$(FLOW_DIR)/10_final.odb CASE_OUTPUT=$(FLOW_DIR)/cases/$$name.odb \
	        $(FLOW_ENV) $(PNR) -exit $$case > $(FLOW_DIR)/cases/$$name.make.log 2>&1 \
	        || { echo "$$name: the case did not run"; tail -3 $(FLOW_DIR)/cases/$$name.make.log; exit 1; }; \
	      run="CHECK_DATABASE=$(FLOW_DIR)/cases/$$name.odb $(CHECK_CLOCK_LAYERS)";; \
	    *.env) \
	      run="$$(grep -v '^#' $$case | xargs) CHECK_DATABASE=$(FLOW_DIR)/10_final.odb $(CHECK_CLOCK_TREE)";; \
	  esac; \
	  if eval "$$run" > $$log 2>&1; then \
	    echo "$$name: passed, but should fail"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect:" $$log; then \
	    echo "$$name: did not fail on $$expect"; tail -3 $$log; exit 1; \
	  fi; \
	  echo "$$name: fails as expected"; \
	  grep '^FAIL' $$log; \
	done

# cells of the final layout by class, with the nets that repair buffered
# and the paths that took hold buffers
.PHONY: cell_classes

cell_classes: $(FLOW_DIR)/reports/cell_classes.txt

$(FLOW_DIR)/reports/cell_classes.txt: scripts/cell_classes.tcl flow/modes.tcl $(FLOW_DIR)/10_final.odb
	CHECK_DATABASE=$(FLOW_DIR)/10_final.odb CHECK_OUT=$@ $(FLOW_ENV) \
	  $(PNR) -threads $(THREADS) -exit scripts/cell_classes.tcl > $(FLOW_DIR)/cell_classes.log 2>&1
