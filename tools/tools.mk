SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# the layout repeats exactly only at a fixed thread count
THREADS ?= 6

# slow corner libraries
LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(VT_FLAVORS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# synthesis
# the first two patterns are the platform's own list, which the flow keeps
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_LATE_DERATE ?= 1.16

$(SYNTH_DIR)/hmu.v: tools/synth.tcl constraints/hmu_func.sdc $(RTL)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/hmu_func.sdc CANDIDATES=$(CANDIDATES) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# equivalence
# the checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with every input one level below
EQUIV_ROOT = $(shell realpath -m $(BUILD_DIR)/equiv)
EQUIV_WALL ?= 3600

equiv: $(NETLIST) $(SYNTH_DIR)/hmu.v
	rm -rf $(EQUIV_ROOT)/in
	mkdir -p $(EQUIV_ROOT)/in
	$(SYNTH) ref --top hmu -G CANDIDATES=$(CANDIDATES) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_ROOT)/in/ref.findings -o $(EQUIV_ROOT)/in/ref.v $(RTL)
	perl -0pe 's{^(module\s+hmu\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*,\s*scan_out\b//; "$$head$$ports$$tail"}mse; s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
	  $(NETLIST) > $(EQUIV_ROOT)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_ROOT)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,\]|]|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|; s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(EQUIV_ROOT)/job.yaml
	cd $(EQUIV_ROOT) && $(EQUIV) --config job.yaml 2>&1 | tee $(EQUIV_ROOT)/equiv.log

# simulation of the project's own checks: four states, no timing, one file
# list and one top ($(call SIM_RUN,LIST,TOP)); plusargs may follow
SIM_SEED ?= 1
SIM_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED) -f $(1) --top $(2)
