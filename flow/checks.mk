# Own checks of the targets that the sign-off command does not measure

CHE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHE_BUILD ?= $(CHE_ROOT)/build/che_node
CHECK_ROUTED ?= $(CHE_BUILD)/final/che_node.odb
CHECK_NETLIST ?= $(CHE_BUILD)/final/che_node.v
CHECK_PLACED ?= $(CHE_BUILD)/results/3_2_detail_place.odb
CHECK_CHAINS ?= $(CHE_BUILD)/reports/scan_chains.tsv
CHECK_SPEF ?=
CHECK_SDC_DIR ?= $(CHE_ROOT)/constraints
CHECK_WORK ?= $(CHE_BUILD)/checks
CHECK_SCRIPTS := $(CHE_ROOT)/flow/checks

# The report goes to CHECK_WORK and the terminal, and the exit status is the
# check's own. A third argument adds settings to the environment.
define run_check
	@mkdir -p $(CHECK_WORK)
	cd $(CHECK_WORK) && CHECK_WORK=$(CHECK_WORK) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC_DIR=$(CHECK_SDC_DIR) CHECK_ODB=$(1) $(3) \
	  openroad -no_init -no_splash -exit -threads 4 $(CHECK_SCRIPTS)/$(2).tcl > $(CHECK_WORK)/$(2).txt 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECK_WORK)/$(2).txt; exit $$status
endef

.PHONY: checks check_floorplan_routed check_scan_shift check_scan_shift_broken check_fourstate check_hold check_skew check_gray check_slvt check_utilization
checks: check_floorplan_routed check_scan_shift check_scan_shift_broken check_fourstate check_hold check_skew check_gray check_slvt check_utilization

# scan shift and four-state simulation of the netlist
CHECK_SIM_THREADS ?= 2
CHECK_BROKEN_CHAIN ?= 5

check_scan_shift:
	python3 $(CHECK_SCRIPTS)/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) \
	  --work $(CHECK_WORK)/scan_shift --threads $(CHECK_SIM_THREADS)

# One flop of the named chain is bypassed in a copy of the netlist. The target
# passes only when the bench itself miscompares, and every mismatch that it
# prints is on that chain.
check_scan_shift_broken:
	@mkdir -p $(CHECK_WORK)
	python3 $(CHECK_SCRIPTS)/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) \
	  --work $(CHECK_WORK)/scan_shift_broken --threads $(CHECK_SIM_THREADS) \
	  --break $(CHECK_BROKEN_CHAIN) > $(CHECK_WORK)/scan_shift_broken.txt 2>&1; \
	  status=$$?; cat $(CHECK_WORK)/scan_shift_broken.txt; \
	  if [ $$status -ne 0 ] \
	    && tail -n 1 $(CHECK_WORK)/scan_shift_broken.txt | grep -Eq '^SCAN FAIL [0-9]+ of [0-9]+ bits wrong' \
	    && grep -q '^mismatch chain $(CHECK_BROKEN_CHAIN) ' $(CHECK_WORK)/scan_shift_broken.txt \
	    && ! grep '^mismatch chain' $(CHECK_WORK)/scan_shift_broken.txt | grep -vq '^mismatch chain $(CHECK_BROKEN_CHAIN) '; then \
	    echo "broken chain $(CHECK_BROKEN_CHAIN) caught"; \
	  else \
	    echo "broken chain $(CHECK_BROKEN_CHAIN) not caught"; exit 1; \
	  fi

check_fourstate:
	FOURSTATE_DIR=$(CHECK_WORK)/fourstate $(CHE_ROOT)/tb/fourstate/run.sh --netlist $(CHECK_NETLIST)

# the floorplan and scan check of the placed block, on the routed database
check_floorplan_routed:
	openroad -no_init -no_splash -exit -python $(CHE_ROOT)/flow/check_floorplan.py \
	  $(CHE_ROOT)/flow/config.mk $(CHE_BUILD)/results/2_3_tapcell.odb $(CHECK_ROUTED)

check_hold:
	$(call run_check,$(CHECK_ROUTED),hold_report)

# The hold report joins the views only from a passing check on the current
# routed database. The target does not run the check, since the database has
# rules of its own that would rebuild the block.
CHECK_HOLD_REPORT := $(CHECK_WORK)/che_node_hold.rpt

.PHONY: hold_view
hold_view:
	@test -f $(CHECK_HOLD_REPORT) || { echo "no $(CHECK_HOLD_REPORT), run make check_hold"; exit 1; }
	@test $(CHECK_HOLD_REPORT) -nt $(CHECK_ROUTED) || { echo "$(CHECK_HOLD_REPORT) is older than $(CHECK_ROUTED), run make check_hold"; exit 1; }
	@tail -n 1 $(CHECK_HOLD_REPORT) | grep -q '^CHECK PASS' || { echo "$(CHECK_HOLD_REPORT) did not pass, not copied"; exit 1; }
	@mkdir -p $(CHE_BUILD)/views
	cp $(CHECK_HOLD_REPORT) $(CHE_BUILD)/views/che_node_hold.rpt

check_skew:
	$(call run_check,$(CHECK_ROUTED),clock_skew)

check_gray:
	$(call run_check,$(CHECK_ROUTED),gray_skew)

check_slvt:
	$(call run_check,$(CHECK_ROUTED),slvt_share)

check_utilization:
	$(call run_check,$(CHECK_PLACED),utilization)

# clock tables to read before a tree change
# clock_read lists the latest register clock sinks of core_clk and scan_clk
# at SS and the scan_clk entry path at every corner. clock_power splits the
# clock network's power at TT by cell kind, from the sign-off's per-instance
# power file of the same database (OpenSTA's own power with default activity
# when CHECK_POWER_TSV is empty).
CHECK_CLOCK_ODB ?= $(CHECK_ROUTED)
CHECK_POWER_TSV ?= $(CHE_ROOT)/build/signoff/che_node/power/instances.tsv

.PHONY: clock_read clock_power clock_tables
clock_tables: clock_read clock_power

clock_read:
	$(call run_check,$(CHECK_CLOCK_ODB),clock_read)

clock_power:
	$(call run_check,$(CHECK_CLOCK_ODB),clock_power,CHECK_POWER_TSV=$(CHECK_POWER_TSV))

# hand-off views
# The abstract LEF and the Liberty views against the routed block at each
# corner, and the hand-off SDC of each mode in a plain OpenSTA session
# against the report stage.
CHECK_VIEWS ?= $(CHE_BUILD)/views
CHECK_VIEW_SPEF ?= $(CHE_BUILD)/final/che_node.spef

.PHONY: check_views check_sdc_views check_footprint
checks: check_views check_sdc_views check_footprint

check_views:
	python3 $(CHECK_SCRIPTS)/view_check.py --views $(CHECK_VIEWS) --odb $(CHECK_ROUTED) \
	  --spef $(CHECK_VIEW_SPEF) --sdc-dir $(CHECK_SDC_DIR) --work $(CHECK_WORK)/views

check_sdc_views:
	@mkdir -p $(CHECK_WORK)
	CHE_BUILD=$(CHE_BUILD) CHECK_VIEWS=$(CHECK_VIEWS) CHECK_WORK=$(CHECK_WORK) \
	  sta -no_init -no_splash -exit $(CHECK_SCRIPTS)/sdc_views.tcl

# The footprint that a top places the block by, the outline and each pin's
# edge, order, layer and shape, against the abstract of the release named by
# CHECK_FOOTPRINT_REF (release 1.0, whose outline and pins later releases keep).
CHECK_FOOTPRINT_REF ?= 220eaf6
check_footprint:
	@mkdir -p $(CHECK_WORK)
	git -C $(CHE_ROOT) show $(CHECK_FOOTPRINT_REF):views/che_node.lef > $(CHECK_WORK)/footprint_reference.lef
	python3 $(CHECK_SCRIPTS)/lef_footprint.py --reference $(CHECK_WORK)/footprint_reference.lef \
	  --reference-label $(CHECK_FOOTPRINT_REF):views/che_node.lef --candidate $(CHECK_VIEWS)/che_node.lef

# V1 corner-to-corner spacing over the whole block, which sign-off's deck
# samples by windows
CHECK_DEF ?= $(CHE_BUILD)/final/che_node.def
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
.PHONY: check_v1_corner
checks: check_v1_corner
check_v1_corner:
	python3 $(CHECK_SCRIPTS)/v1_corner.py --def $(CHECK_DEF) \
	  --tech-lef $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
	  --cell-lef $(CHECK_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
