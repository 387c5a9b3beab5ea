# che_node flow rules, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
CHE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHE_BUILD ?= $(CHE_ROOT)/build/che_node
FLOW_THREADS ?= 8

CHE_RESULTS := $(CHE_BUILD)/results
CHE_LOGS := $(CHE_BUILD)/logs
CHE_REPORTS := $(CHE_BUILD)/reports
CHE_STAMPS := $(CHE_BUILD)/stamps
CHE_CONFIG := $(CHE_ROOT)/flow/config.mk

# The clock gate and clock mux wrappers are read as kit cells in synthesis.
CHE_RTL ?= $(if $(wildcard $(CHE_ROOT)/design.json),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(CHE_ROOT)/design.json"))["files"]))'))
CHE_VERILOG ?= $(addprefix $(CHE_ROOT)/,$(filter-out rtl/clock_gate.sv rtl/clock_mux.sv,$(CHE_RTL))) \
               $(CHE_ROOT)/flow/cells/clock_gate.v $(CHE_ROOT)/flow/cells/clock_mux.v

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
CHE_DONT_USE := $(shell sed -n 's/^export DONT_USE_CELLS *= *//p' $(CHE_CONFIG))

OPENROAD_RUN = CHE_ROOT=$(CHE_ROOT) CHE_BUILD=$(CHE_BUILD) FLOW_HOME=$(FLOW_HOME) \
  FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Each stage keys on a hash of its inputs. The stamp file is rewritten only
# when the hash changes, so make reruns a stage only when an input's content
# has changed, whatever the dates.
define update_stamp
	@mkdir -p $(CHE_STAMPS)
	@{ echo "$(subst $(CHE_ROOT)/,,$(2))"; sha256sum $(1) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# flow/config.mk is grouped by stage. A stage hashes only the groups above the
# one named here, so that a placement setting does not rerun synthesis.
config_before = $(shell sed '/^\# $(1)$$/,$$d' $(CHE_CONFIG) | sha256sum | cut -c1-16)

.PHONY: FORCE
FORCE:

# synthesis
$(CHE_STAMPS)/synth.sum: FORCE
	$(call update_stamp,$(CHE_VERILOG) $(CHE_ROOT)/flow/synth.tcl,$(CHE_VERILOG) $(call config_before,floorplan))

# do-yosys reads do-yosys-canonicalize's output, and the platform's Makefile
# gives the two no order, so they run one at a time under make -j as well.
$(CHE_RESULTS)/1_2_yosys.v: $(CHE_STAMPS)/synth.sum
	$(if $(filter %.sv,$(CHE_VERILOG)),,$(error no RTL to synthesize, design.json is missing or lists no files))
	rm -f $(CHE_RESULTS)/1_1_yosys_canonicalize.rtlil $(CHE_RESULTS)/clock_period.txt
	TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CHE_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CHE_BUILD) \
	  RESULTS_DIR=$(CHE_RESULTS) LOG_DIR=$(CHE_LOGS) REPORTS_DIR=$(CHE_REPORTS) \
	  OBJECTS_DIR=$(CHE_BUILD)/objects NUM_CORES=$(FLOW_THREADS) \
	  VERILOG_FILES="$(CHE_VERILOG)" SDC_FILE=$(CHE_ROOT)/constraints/func.sdc \
	  SYNTH_SCRIPT=$(CHE_ROOT)/flow/synth.tcl DONT_USE_CELLS="$(CHE_DONT_USE)" \
	  do-yosys-canonicalize do-yosys

# own OpenROAD stages, each from the previous database
CHE_SDC = $(CHE_ROOT)/constraints/func.sdc

define openroad_stage
$(CHE_STAMPS)/$(1).sum: $(2) FORCE
	$$(call update_stamp,$(2) $(CHE_ROOT)/flow/$(1).tcl $(CHE_ROOT)/flow/setup.tcl $(3),$$(call config_before,$(5)))

$(CHE_RESULTS)/$(4): $(CHE_STAMPS)/$(1).sum
	@mkdir -p $(CHE_LOGS) $(CHE_REPORTS)
	$(OPENROAD_RUN) -log $(CHE_LOGS)/$(1).log $(CHE_ROOT)/flow/$(1).tcl

.PHONY: $(1)
$(1): $(CHE_RESULTS)/$(4)
endef

$(eval $(call openroad_stage,scan,$(CHE_RESULTS)/1_2_yosys.v,,2_1_scan.odb,floorplan))
$(eval $(call openroad_stage,floorplan,$(CHE_RESULTS)/2_1_scan.odb,$(CHE_ROOT)/flow/pins.tcl $(CHE_ROOT)/flow/pin_positions.tsv,2_2_floorplan.odb,taps and power grid))
$(eval $(call openroad_stage,tapcell,$(CHE_RESULTS)/2_2_floorplan.odb,,2_3_tapcell.odb,placement))
$(eval $(call openroad_stage,pdn,$(CHE_RESULTS)/2_3_tapcell.odb,,2_4_pdn.odb,placement))
$(eval $(call openroad_stage,global_place,$(CHE_RESULTS)/2_4_pdn.odb,$(CHE_SDC),3_1_global_place.odb,routing))
$(eval $(call openroad_stage,detail_place,$(CHE_RESULTS)/3_1_global_place.odb,$(CHE_SDC),3_2_detail_place.odb,routing))
$(eval $(call openroad_stage,scan_stitch,$(CHE_RESULTS)/3_2_detail_place.odb,$(CHE_ROOT)/flow/scan_common.tcl,3_3_scan.odb,routing))

.PHONY: synth place
synth: $(CHE_RESULTS)/1_2_yosys.v
place: detail_place

# floorplan and scan targets on the placed block
.PHONY: check_floorplan
check_floorplan: $(CHE_RESULTS)/2_3_tapcell.odb $(CHE_RESULTS)/3_2_detail_place.odb
	openroad -no_init -no_splash -exit -python $(CHE_ROOT)/flow/check_floorplan.py \
	  $(CHE_CONFIG) $^

# constraints and taps on the placed block
.PHONY: signoff_early
EARLY_OUT ?= build/signoff/che_node.early
signoff_early: $(CHE_RESULTS)/3_2_detail_place.odb
	cd $(CHE_ROOT) && signoff run signoff/che_node.toml --early $< --out $(EARLY_OUT)
