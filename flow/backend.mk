# Slice flow from scan to GDS, and the back-end checks

CTS_DB := $(SLICE_BUILD)/cts/cts.odb
REORDER_DB := $(SLICE_BUILD)/scan/reordered.odb
FINAL_CHAINS := $(SLICE_BUILD)/scan/reordered_chains.txt
ROUTE_DB := $(SLICE_BUILD)/route/routed.odb
FINAL_DIR := $(SLICE_BUILD)/final
FINAL_DB := $(FINAL_DIR)/final.odb
FINAL_GDS := $(FINAL_DIR)/final.gds
KLAYOUT_EXE ?= $(shell command -v klayout)

# Standard-cell GDS of the Vt flavours that synthesis used
VT_FLAVOURS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(FLOW_ROOT)/flow/config.mk)
CELL_GDS := $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_OUT)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(flavour))_220121a.gds)

.PHONY: scan-replace scan cts reorder route eco swap patch finish gds views backend-checks check-stack check-clock scan-sim check-faults check-scan-faults signoff check-views check-views-lef check-views-slow check-views-fast check-views-func check-views-shift check-views-faults check-views-sdc-faults

# Scan flop replacement, after the floorplan
scan-replace: $(SCAN_REPLACED_DB)

$(SLICE_BUILD)/scan/replace.md5: flow-force | $(FLOORPLAN_DB)
	$(call write_stamp,$(FLOORPLAN_DB) $(STAGE_TCL) $(FLOW_ROOT)/flow/scan_replace.tcl)

$(SCAN_REPLACED_DB): $(SLICE_BUILD)/scan/replace.md5
	rm -f $@
	$(OPENROAD_RUN) -log $(SLICE_BUILD)/scan/replace.log flow/scan_replace.tcl

# Chain stitching by location, after placement
scan: $(SCAN_DB)

$(SLICE_BUILD)/scan/stitch.md5: flow-force | $(PLACE_DB)
	$(call write_stamp,$(PLACE_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/scan_stitch.tcl)

$(SCAN_DB): $(SLICE_BUILD)/scan/stitch.md5
	rm -f $@
	$(OPENROAD_RUN) -log $(SLICE_BUILD)/scan/stitch.log flow/scan_stitch.tcl

# Clock tree and timing repair
cts: $(CTS_DB)

$(SLICE_BUILD)/cts/inputs.md5: flow-force | $(SCAN_DB)
	$(call write_stamp,$(SCAN_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/cts.tcl)

$(CTS_DB): $(SLICE_BUILD)/cts/inputs.md5
	rm -f $@
	$(OPENROAD_RUN) -log $(SLICE_BUILD)/cts/cts.log flow/cts.tcl

# Chains reordered along the built tree, with hold repair of the shift paths
reorder: $(REORDER_DB)

$(SLICE_BUILD)/scan/reorder.md5: flow-force | $(CTS_DB)
	$(call write_stamp,$(CTS_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/scan_reorder.tcl)

$(REORDER_DB): $(SLICE_BUILD)/scan/reorder.md5
	rm -f $@
	$(OPENROAD_RUN) -log $(SLICE_BUILD)/scan/reorder.log flow/scan_reorder.tcl

# Global and detailed routing
route: $(ROUTE_DB)

$(SLICE_BUILD)/route/inputs.md5: flow-force | $(REORDER_DB)
	$(call write_stamp,$(REORDER_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/route.tcl)

# Detailed routing takes most of the flow's time, so it gets more threads than the other stages
ROUTE_THREADS := 12

$(ROUTE_DB): $(SLICE_BUILD)/route/inputs.md5
	rm -f $@
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -exit -no_init -threads $(ROUTE_THREADS) -log $(SLICE_BUILD)/route/route.log flow/route.tcl

# Timing ECO on the routed database, with the same threads as routing
ECO_DB := $(SLICE_BUILD)/eco/eco.odb

eco: $(ECO_DB)

$(SLICE_BUILD)/eco/inputs.md5: flow-force | $(ROUTE_DB)
	$(call write_stamp,$(ROUTE_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/eco.tcl)

$(ECO_DB): $(SLICE_BUILD)/eco/inputs.md5
	rm -f $@
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -exit -no_init -threads $(ROUTE_THREADS) -log $(SLICE_BUILD)/eco/eco.log flow/eco.tcl

# Setup ECO by Vt swaps on the ECO database, which needs no routing
SWAP_DB := $(SLICE_BUILD)/swap/swapped.odb

swap: $(SWAP_DB)

$(SLICE_BUILD)/swap/inputs.md5: flow-force | $(ECO_DB)
	$(call write_stamp,$(ECO_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/eco_swap.tcl)

$(SWAP_DB): $(SLICE_BUILD)/swap/inputs.md5
	rm -f $@
	$(OPENROAD_RUN) -log $(SLICE_BUILD)/swap/swap.log flow/eco_swap.tcl

# Patch ECO on the swapped database: V1 keep-outs in the clock gates and the wider trunk rule, routed again
PATCH_DB := $(SLICE_BUILD)/patch/patched.odb

patch: $(PATCH_DB)

$(SLICE_BUILD)/patch/inputs.md5: flow-force | $(SWAP_DB)
	$(call write_stamp,$(SWAP_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/eco_patch.tcl)

$(PATCH_DB): $(SLICE_BUILD)/patch/inputs.md5
	rm -f $@
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -exit -no_init -threads $(ROUTE_THREADS) -log $(SLICE_BUILD)/patch/patch.log flow/eco_patch.tcl

# Fill, final database, DEF, netlist and parasitics
finish: $(FINAL_DB)

$(FINAL_DIR)/inputs.md5: flow-force | $(PATCH_DB)
	$(call write_stamp,$(PATCH_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/finish.tcl)

$(FINAL_DB): $(FINAL_DIR)/inputs.md5
	rm -f $@
	$(OPENROAD_RUN) -log $(FINAL_DIR)/finish.log flow/finish.tcl

# GDS through the seven-metal KLayout technology, whose LEF paths are absolute
# The bank macros have no layout in the kit, so their cells stay empty. Any warning fails the stream, since a lost via
# shows only as one, except the unit note: the technology LEF has 1000 units a micron and the KLayout setup 4000.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DB) $(CELL_GDS)
	rm -f $@
	cd $(FLOW_ROOT) && GDS_ALLOW_EMPTY='fakeram7_.*' $(KLAYOUT_EXE) -zz -rd design_name=sf_slice \
	  -rd in_def=$(FINAL_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_OUT)/KLayout/asap7.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@if grep -E '\[ERROR\]|Warning|WARNING' $(FINAL_DIR)/gds.log | grep -v -e 'GDS_ALLOW_EMPTY' -e 'DEF UNITS does not match'; then \
	  echo "gds: the stream log has errors or warnings (see $(FINAL_DIR)/gds.log)"; rm -f $@; exit 1; fi
	@echo "Wrote $@"

# Back-end checks on the final layout
backend-checks: check-stack check-clock scan-sim

check-stack: $(FINAL_GDS)
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -python -exit -no_init scripts/check_stack.py $(ROUTE_DB) $(FINAL_DB)
	cd $(FLOW_ROOT) && $(PYTHON_EXE) scripts/check_stack.py $(FINAL_GDS)

# Insertion delay and skew of the core clock in each mode at each corner; CLOCK_CHECK_DB picks an earlier stage
CLOCK_CHECK_DB ?= $(FINAL_DB)
CLOCK_CHECK_SPEF ?= $(if $(filter $(FINAL_DB),$(CLOCK_CHECK_DB)),$(FINAL_DIR)/final.spef)
CLOCK_LIMIT_PS ?= 350
CLOCK_SLEW_LIMIT_PS ?= 60

check-clock: $(CLOCK_CHECK_DB)
	cd $(FLOW_ROOT) && for mode in func shift; do for corner in slow fast; do \
	  CLOCK_DB=$(CLOCK_CHECK_DB) CLOCK_SPEF=$(CLOCK_CHECK_SPEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	  CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) $(OPENROAD_EXE) -exit -no_init \
	  -threads 4 scripts/check_clock.tcl > $(dir $(CLOCK_CHECK_DB))clock_$${mode}_$${corner}.log 2>&1; status=$$?; \
	  grep '^check_clock' $(dir $(CLOCK_CHECK_DB))clock_$${mode}_$${corner}.log; \
	  grep -A2 'ERROR' $(dir $(CLOCK_CHECK_DB))clock_$${mode}_$${corner}.log; \
	  [ $$status -eq 0 ] || failed=1; done; done; [ -z "$$failed" ]

# Scan shift through every chain of the final netlist
scan-sim: $(FINAL_DB)
	cd $(FLOW_ROOT) && scripts/scan_sim.sh $(FINAL_DIR)/final.v $(FINAL_CHAINS) build/scan_sim

# Each own check, seen to fail on a bad input: an M8 shape and wire, a 10 ps clock limit, a 10 ps clock-path slew
# limit in a copy of the functional SDC, a 5 ps clock pin slew limit, and a broken chain
FAULTS := $(FLOW_ROOT)/build/faults

check-faults: $(FINAL_DB)
	mkdir -p $(FAULTS)
	cd $(FLOW_ROOT) && $(PYTHON_EXE) tests/stack_cases.py gds --out $(FAULTS)/stack
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -python -exit -no_init tests/stack_cases.py odb --out $(FAULTS)/stack
	cd $(FLOW_ROOT) && $(PYTHON_EXE) scripts/check_stack.py $(FAULTS)/stack/clean.gds
	cd $(FLOW_ROOT) && ! $(PYTHON_EXE) scripts/check_stack.py $(FAULTS)/stack/m8_shape.gds
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -python -exit -no_init scripts/check_stack.py $(FAULTS)/stack/clean.odb
	cd $(FLOW_ROOT) && ! $(OPENROAD_EXE) -python -exit -no_init scripts/check_stack.py $(FAULTS)/stack/m8_wire.odb
	cd $(FLOW_ROOT) && ! CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_DIR)/final.spef CLOCK_LIMIT_PS=10 \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/check_clock.tcl > $(FAULTS)/clock_limit.log 2>&1
	grep '^check_clock: FAIL' $(FAULTS)/clock_limit.log
	printf 'source constraints/sf_slice_func.sdc\nset_max_transition 10 -clock_path [all_clocks]\n' > $(FAULTS)/clock_slew.sdc
	cd $(FLOW_ROOT) && ! CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_DIR)/final.spef CLOCK_SDC=$(FAULTS)/clock_slew.sdc \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/check_clock.tcl > $(FAULTS)/clock_slew.log 2>&1
	grep '^check_clock: FAIL, clock slew' $(FAULTS)/clock_slew.log
	cd $(FLOW_ROOT) && ! CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_DIR)/final.spef CLOCK_SLEW_LIMIT_PS=5 \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/check_clock.tcl > $(FAULTS)/clock_pin_slew.log 2>&1
	grep '^check_clock: FAIL, .* clock pins over' $(FAULTS)/clock_pin_slew.log
	cd $(FLOW_ROOT) && $(PYTHON_EXE) tests/break_chain.py $(FINAL_DIR)/final.v $(FINAL_CHAINS) \
	  $(FAULTS)/broken_chain.v
	cd $(FLOW_ROOT) && ! scripts/scan_sim.sh $(FAULTS)/broken_chain.v $(FINAL_CHAINS) $(FAULTS)/scan_sim
	@echo "check-faults: every check failed on its bad input and passed on the clean cases"

# Whole sign-off of the final layout, and the project's own checks
# Every own check runs even when one before it failed; a miss must stand in signoff/pending under its key.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, after a change that moves the main figures.
SIGNOFF_ARGS ?=

# The sign-off command and the own checks run side by side; the command's output follows the checks' own.
signoff: $(FINAL_GDS) $(SCAN_DB) views
	cd $(FLOW_ROOT) && { signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(FINAL_DIR)/signoff.log 2>&1; \
	  echo $$? > $(FINAL_DIR)/signoff.status; } & \
	cd $(FLOW_ROOT) && $(PYTHON_EXE) scripts/own_checks.py --log $(FINAL_DIR)/own_checks.log \
	  "scan_shift=scripts/scan_sim.sh $(FINAL_DIR)/final.v $(FINAL_CHAINS) build/scan_sim" \
	  "fourstate=scripts/fourstate.sh" \
	  "insertion_delay=$(MAKE) --no-print-directory check-clock" \
	  "floorplan=$(OPENROAD_EXE) -python -exit -no_init scripts/check_floorplan.py --floorplan $(SCAN_REPLACED_DB) --placed $(FINAL_DB) --platform $(PLATFORM_OUT) --scan $(FINAL_DB)" \
	  "stack=$(MAKE) --no-print-directory check-stack" \
	  "views=$(MAKE) --no-print-directory check-views"; own=$$?; wait; cat $(FINAL_DIR)/signoff.log; \
	  [ $$own -eq 0 ] || { echo "signoff: an own check failed"; exit 1; }
	@[ "$$(cat $(FINAL_DIR)/signoff.status)" = 0 ] || { echo "signoff: the sign-off command failed"; exit 1; }

# The chain and clock gate checks on a broken chain and on a gate whose test enable is off scan_en, the reset
# synchronizer check on a flop moved onto the first stage, and the own check runner on a miss that signoff/pending
# does not list
check-scan-faults: $(SCAN_DB)
	mkdir -p $(FAULTS)
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -python -exit -no_init tests/break_scan_db.py $(SCAN_DB) --out $(FAULTS)
	for fault in broken_chain gate_enable reset_tap; do \
	  cd $(FLOW_ROOT) && ! $(OPENROAD_EXE) -python -exit -no_init scripts/check_floorplan.py --floorplan $(SCAN_REPLACED_DB) \
	    --placed $(PLACE_DB) --platform $(PLATFORM_OUT) --scan $(FAULTS)/$$fault.odb > $(FAULTS)/$$fault.log 2>&1 || exit 1; \
	  grep '^FAIL' $(FAULTS)/$$fault.log; \
	done
	cd $(FLOW_ROOT) && ! $(PYTHON_EXE) scripts/own_checks.py --log $(FAULTS)/own_checks.log "unlisted_case=false"
	@echo "check-scan-faults: each check failed on its bad input"

# Hand-off views: a timing model for each corner and the constraints of each mode, each in an OpenROAD session of
# its own
# The slow model's session also writes the views that are the same at every corner: the abstract, both netlists, the
# SPEF and the GDS.
VIEWS_DIR := $(SLICE_BUILD)/views
VIEW_THREADS := 4
VIEW_INPUTS := $(FINAL_DB) $(FINAL_GDS) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/views.tcl
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,sf_slice.lef sf_slice.v sf_slice_physical.v sf_slice.spef sf_slice.gds)
VIEW_SDC := $(VIEWS_DIR)/sf_slice_func.sdc $(VIEWS_DIR)/sf_slice_shift.sdc
VIEW_SESSION = mkdir -p $(VIEWS_DIR) && cd $(FLOW_ROOT) && VIEW_CORNER=$(1) $(OPENROAD_EXE) -exit -no_init \
  -threads $(VIEW_THREADS) -log $(VIEWS_DIR)/views_$(1).log flow/views.tcl

# Database and parasitics that the constraints are resolved on; a trial can name those of another stage
VIEW_SDC_DB ?= $(FINAL_DB)
VIEW_SDC_SPEF ?= $(FINAL_DIR)/final.spef

views: $(VIEWS_DIR)/sf_slice_slow.lib $(VIEWS_DIR)/sf_slice_fast.lib $(VIEW_FILES) $(VIEW_SDC)

$(VIEWS_DIR)/sf_slice_slow.lib $(VIEW_FILES) &: $(VIEW_INPUTS)
	$(call VIEW_SESSION,slow)

$(VIEWS_DIR)/sf_slice_fast.lib: $(VIEW_INPUTS)
	$(call VIEW_SESSION,fast)

$(VIEW_SDC): $(VIEWS_DIR)/sf_slice_%.sdc: $(VIEW_SDC_DB) $(CONSTRAINTS) $(STAGE_TCL) $(FLOW_ROOT)/flow/views_sdc.tcl
	mkdir -p $(VIEWS_DIR) && cd $(FLOW_ROOT) && VIEW_MODE=$* VIEW_DB=$(VIEW_SDC_DB) VIEW_SPEF=$(VIEW_SDC_SPEF) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(VIEW_THREADS) -log $(VIEWS_DIR)/views_$*.log flow/views_sdc.tcl

# The abstract against the database and the GDS, each model against the flat block at its corner, and each mode's
# SDC, read alone with the netlist and SPEF views, against the project's SDC on the database
# The five parts can run side by side under make -j.
check-views: check-views-lef check-views-slow check-views-fast check-views-func check-views-shift

check-views-lef: views
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -python -exit -no_init scripts/check_views.py lef --lef $(VIEWS_DIR)/sf_slice.lef \
	  --odb $(FINAL_DB) --gds $(VIEWS_DIR)/sf_slice.gds

check-views-slow check-views-fast: check-views-%: views
	cd $(FLOW_ROOT) && $(OPENROAD_EXE) -python -exit -no_init -threads $(VIEW_THREADS) scripts/check_views.py lib \
	  --corner $* --lib $(VIEWS_DIR)/sf_slice_$*.lib --odb $(FINAL_DB) --spef $(VIEWS_DIR)/sf_slice.spef \
	  --work $(VIEWS_DIR)/check

VIEW_SDC_CHECK = $(OPENROAD_EXE) -python -exit -no_init -threads $(VIEW_THREADS) scripts/check_views.py sdc --mode $(1) \
  --sdc $(2) --netlist $(VIEWS_DIR)/sf_slice.v --spef $(VIEWS_DIR)/sf_slice.spef --odb $(VIEW_SDC_DB) \
  --db-spef $(VIEW_SDC_SPEF) --work $(3)

check-views-func check-views-shift: check-views-%: $(VIEWS_DIR)/sf_slice_%.sdc $(VIEWS_DIR)/sf_slice.v $(VIEWS_DIR)/sf_slice.spef
	cd $(FLOW_ROOT) && $(call VIEW_SDC_CHECK,$*,$(VIEWS_DIR)/sf_slice_$*.sdc,$(VIEWS_DIR)/check)

# The view check on bad inputs: the abstract with one signal pin moved by 0.1 um, the slow model with one setup
# constraint 10 ps larger, the project's functional SDC in place of the views' one, and the views' functional SDC
# without the input delays of lkp_valid
VIEW_FAULTS := $(FAULTS)/views

check-views-sdc-faults: $(VIEWS_DIR)/sf_slice_func.sdc $(VIEWS_DIR)/sf_slice.v $(VIEWS_DIR)/sf_slice.spef
	mkdir -p $(VIEW_FAULTS)
	cd $(FLOW_ROOT) && ! $(call VIEW_SDC_CHECK,func,$(FLOW_ROOT)/constraints/sf_slice_func.sdc,$(VIEW_FAULTS)/check) \
	  > $(VIEW_FAULTS)/sourced_sdc.log 2>&1
	grep "'source' is not an SDC command" $(VIEW_FAULTS)/sourced_sdc.log
	grep -v 'set_input_delay .*\[get_ports {lkp_valid}\]' $(VIEWS_DIR)/sf_slice_func.sdc > $(VIEW_FAULTS)/no_input_delay.sdc
	! cmp -s $(VIEWS_DIR)/sf_slice_func.sdc $(VIEW_FAULTS)/no_input_delay.sdc
	cd $(FLOW_ROOT) && ! $(call VIEW_SDC_CHECK,func,$(VIEW_FAULTS)/no_input_delay.sdc,$(VIEW_FAULTS)/check) \
	  > $(VIEW_FAULTS)/no_input_delay.log 2>&1
	grep 'lack a minimum or maximum input delay: lkp_valid (no delay)' $(VIEW_FAULTS)/no_input_delay.log
	@echo "check-views-sdc-faults: the SDC check failed on each bad input"

check-views-faults: views check-views-sdc-faults
	mkdir -p $(VIEW_FAULTS)
	awk '/USE SIGNAL/ {armed = 1} armed && !done && $$1 == "RECT" {$$3 += 0.1; $$5 += 0.1; done = 1} {print}' $(VIEWS_DIR)/sf_slice.lef > $(VIEW_FAULTS)/moved_pin.lef
	! cmp -s $(VIEWS_DIR)/sf_slice.lef $(VIEW_FAULTS)/moved_pin.lef
	cd $(FLOW_ROOT) && ! $(OPENROAD_EXE) -python -exit -no_init scripts/check_views.py lef --lef $(VIEW_FAULTS)/moved_pin.lef \
	  --odb $(FINAL_DB) --gds $(VIEWS_DIR)/sf_slice.gds > $(VIEW_FAULTS)/moved_pin.log 2>&1
	grep -e 'in the LEF and' -e 'FAIL lef' $(VIEW_FAULTS)/moved_pin.log
	awk '/timing_type : setup_rising/ {armed = 1} armed && !done && /values\("/ {match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2) + 10; sub(/"[-0-9.]+"/, "\"" value "\""); done = 1} {print}' $(VIEWS_DIR)/sf_slice_slow.lib > $(VIEW_FAULTS)/changed_arc_slow.lib
	! cmp -s $(VIEWS_DIR)/sf_slice_slow.lib $(VIEW_FAULTS)/changed_arc_slow.lib
	cd $(FLOW_ROOT) && ! $(OPENROAD_EXE) -python -exit -no_init -threads $(VIEW_THREADS) scripts/check_views.py lib \
	  --corner slow --lib $(VIEW_FAULTS)/changed_arc_slow.lib --odb $(FINAL_DB) --spef $(VIEWS_DIR)/sf_slice.spef \
	  --work $(VIEW_FAULTS)/check > $(VIEW_FAULTS)/changed_arc.log 2>&1
	grep -e 'setup_rising .* ps at ' -e 'FAIL lib' $(VIEW_FAULTS)/changed_arc.log
	@echo "check-views-faults: the view check failed on each bad input"
