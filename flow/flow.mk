FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_LEVELS = hazard_bank merger

# A level listed here repairs its routed database in a stage of its own, and
# its final stage reads that database. The merger's route stopped with
# violations that its router no longer cleared (run 024). The bank repairs
# its routed slew there (run 027).
ROUTE_ECO_LEVELS = merger hazard_bank
flow_routed = $(if $(filter $(1),$(ROUTE_ECO_LEVELS)),route_eco,route)

# ORFS SESSIONS
# Every stage runs inside ORFS's make, so the scripts see the platform's and
# the level's settings as environment variables.
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_ROOT)/build/$(1) $(if $(THREADS),NUM_CORES=$(THREADS))

# The platform overwrites DONT_USE_CELLS, so it goes on the command line, as a
# reference that ORFS expands to the list in flow/common.mk.
# The netlist is copied to the name that the sign-off configuration reads.
flow_synth = $(call flow_orfs,$(1)) 'DONT_USE_CELLS=$$(SYNTH_DONT_USE)' clean_synth synth && \
  cp $(FLOW_ROOT)/build/$(1)/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_ROOT)/build/$(1)/1_synth.v

flow_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

# INPUTS BY STAGE
flow_design_list = $(or $(DESIGN_LIST),$(FLOW_ROOT)/designs/$(1).json)
flow_sdc = $(or $(SDC_FILE),$(FLOW_ROOT)/constraints/$(1)/func.sdc)
flow_rtl = $(filter-out $(FLOW_ROOT)/rtl/models/%,$(shell python3 $(FLOW_ROOT)/flow/scripts/design_files.py $(call flow_design_list,$(1)) $(FLOW_ROOT)))
flow_settings = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$(1)/config.mk $(call flow_sdc,$(1))
flow_scripts = $(FLOW_ROOT)/flow/scripts/load.tcl $(FLOW_ROOT)/flow/scripts/$(1).tcl

# Synthesis reads only the file list of the design list, and the settings
# above the floorplan section of each settings file.
flow_inputs_synth = $(call flow_rtl,$(1))
flow_text_synth = echo '$(call flow_rtl,$(1))'; sed -s '/^\# FLOORPLAN/,$$d' $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$(1)/config.mk
flow_inputs_floorplan = $(FLOW_ROOT)/build/$(1)/synth.sha256 $(call flow_settings,$(1)) \
  $(call flow_scripts,floorplan) $(FLOW_ROOT)/flow/$(1)/floorplan.tcl
flow_inputs_pdn = $(FLOW_ROOT)/build/$(1)/floorplan.sha256 $(call flow_settings,$(1)) $(call flow_scripts,pdn)
flow_inputs_gpl = $(FLOW_ROOT)/build/$(1)/pdn.sha256 $(call flow_settings,$(1)) $(call flow_scripts,global_place)
flow_inputs_place = $(FLOW_ROOT)/build/$(1)/gpl.sha256 $(call flow_settings,$(1)) $(call flow_scripts,place)

flow_inputs_cts = $(FLOW_ROOT)/build/$(1)/place.sha256 $(call flow_settings,$(1)) $(call flow_scripts,cts) \
  $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl $(FLOW_ROOT)/flow/scripts/scan_check.tcl
flow_inputs_grt = $(FLOW_ROOT)/build/$(1)/cts.sha256 $(call flow_settings,$(1)) $(call flow_scripts,grt)
flow_inputs_route = $(FLOW_ROOT)/build/$(1)/grt.sha256 $(call flow_settings,$(1)) $(call flow_scripts,route)
flow_inputs_route_eco = $(FLOW_ROOT)/build/$(1)/route.sha256 $(call flow_settings,$(1)) $(call flow_scripts,route_eco) \
  $(FLOW_ROOT)/flow/scripts/route_sizing.tcl
flow_inputs_final = $(FLOW_ROOT)/build/$(1)/$(call flow_routed,$(1)).sha256 $(call flow_settings,$(1)) $(call flow_scripts,final)
flow_inputs_gds = $(FLOW_ROOT)/build/$(1)/final.sha256 $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$(1)/config.mk

flow_output_synth = $(FLOW_ROOT)/build/$(1)/1_synth.v
flow_output_floorplan = $(FLOW_ROOT)/build/$(1)/2_floorplan.odb
flow_output_pdn = $(FLOW_ROOT)/build/$(1)/3_pdn.odb
flow_output_gpl = $(FLOW_ROOT)/build/$(1)/4_gpl.odb
flow_output_place = $(FLOW_ROOT)/build/$(1)/5_place.odb

flow_output_cts = $(FLOW_ROOT)/build/$(1)/6_cts.odb
flow_output_grt = $(FLOW_ROOT)/build/$(1)/7_grt.odb
flow_output_route = $(FLOW_ROOT)/build/$(1)/8_route.odb
flow_output_route_eco = $(FLOW_ROOT)/build/$(1)/8_route_eco.odb
flow_output_final = $(FLOW_ROOT)/build/$(1)/9_final.odb
flow_output_gds = $(FLOW_ROOT)/build/$(1)/9_final.gds

flow_command_synth = $(call flow_synth,$(1))
flow_command_floorplan = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/floorplan.tcl,2_floorplan)
flow_command_pdn = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/pdn.tcl,3_pdn)
flow_command_gpl = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/global_place.tcl,4_gpl)
flow_command_place = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/place.tcl,5_place)

# From the clock tree on, scan enable and test mode are left free, so that
# repair also sees the shift paths and the reset bypass.
flow_command_cts = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/cts.tcl,6_cts) SDC_SCAN_FREE=1
flow_command_grt = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/grt.tcl,7_grt) SDC_SCAN_FREE=1
flow_command_route = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/route.tcl,8_route) SDC_SCAN_FREE=1 \
  $(if $(filter $(1),$(ROUTE_ECO_LEVELS)),ROUTE_ECO_FOLLOWS=1)
# A route that stops on a pin without access point names the pin's cell and
# ends the stage (FLW-414), which then runs again from its start with that
# cell's nets routed again too, up to six times in all.
flow_retry = ( rm -f $(2); for attempt in 1 2 3 4 5 6; do $(1) && break; \
  grep -q FLW-0414 $(3) && [ $$attempt -lt 6 ] || exit 1; echo "$(4): run $$attempt stopped on pin access, run again"; done )
flow_command_route_eco = $(call flow_retry,$(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/route_eco.tcl,8_route_eco) SDC_SCAN_FREE=1,\
  $(FLOW_ROOT)/build/$(1)/8_route_eco_free.txt,$(FLOW_ROOT)/build/$(1)/logs/asap7/$(1)/base/8_route_eco.log,$(1)-route_eco)
flow_command_final = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/final.tcl,9_final) SDC_SCAN_FREE=1 \
  $(if $(filter $(1),$(ROUTE_ECO_LEVELS)),FINAL_SOURCE=8_route_eco)
flow_command_gds = $(call flow_orfs,$(1)) do-gds > $(FLOW_ROOT)/build/$(1)/9_gds.log 2>&1 && \
  cp $(FLOW_ROOT)/build/$(1)/results/asap7/$(1)/base/6_final.gds $(FLOW_ROOT)/build/$(1)/9_final.gds

# STAGE RULES
# A stage runs again when the hash of its inputs differs from the one stored
# beside its database. A stage's inputs include the previous stage's hash, so
# a change ripples down while dates play no part.
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@mkdir -p $(FLOW_ROOT)/build/$(1)
	@for file in $$(call flow_inputs_$(2),$(1)); do \
	  test -f $$$$file || { echo "$(1)-$(2): missing input $$$$file"; exit 1; }; \
	done
	@hash=$$$$( { echo '$$(DESIGN_LIST) $$(SDC_FILE)'; $$(or $$(call flow_text_$(2),$(1)),true); cat $$(call flow_inputs_$(2),$(1)); } | sha256sum | cut -d' ' -f1); \
	stamp=$(FLOW_ROOT)/build/$(1)/$(2).sha256; \
	if [ -f $$$$stamp ] && [ "$$$$(cat $$$$stamp)" = "$$$$hash" ] && [ -f $$(call flow_output_$(2),$(1)) ]; then \
	  echo "$(1)-$(2) is up to date"; \
	else \
	  rm -f $$$$stamp; \
	  start=$$$$(date +%s); \
	  $$(call flow_command_$(2),$(1)) || exit 1; \
	  echo "$(1)-$(2) took $$$$(( $$$$(date +%s) - start )) s"; \
	  echo $$$$hash > $$$$stamp; \
	fi
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),synth,)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),floorplan,synth)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),pdn,floorplan)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),gpl,pdn)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),place,gpl)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),cts,place)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),grt,cts)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),route,grt)))
$(foreach level,$(ROUTE_ECO_LEVELS),$(eval $(call flow_stage,$(level),route_eco,route)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),final,$(call flow_routed,$(level)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),gds,final)))

# FLOORPLAN CHECK
# Runs on the database after the clock tree, or on CHECK_DB.
define flow_check
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan:
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$$(or $$(CHECK_DB),$(FLOW_ROOT)/build/$(1)/6_cts.odb) \
	  CHECK_TRANSFORM=$$(CHECK_TRANSFORM)

# Keep-outs hold only after legalization, and the scan chains exist only once
# the tree is built, so the check reads the database after the clock tree.
.PHONY: $(1)-ci
$(1)-ci: $(1)-cts
	$$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(1)-check-floorplan CHECK_DB=$(FLOW_ROOT)/build/$(1)/6_cts.odb

# The GUI renders off screen, so the picture needs no display.
.PHONY: $(1)-image
$(1)-image: $(1)-place
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_ROOT)/build/$(1)/5_place.odb IMAGE_FILE=$(FLOW_ROOT)/build/$(1)/$(1)_place.png \
	  IMAGE_RESOLUTION=0.1 openroad -gui -exit -no_init $(FLOW_ROOT)/flow/scripts/image.tcl

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $(FLOW_ROOT)/build/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_check,$(level))))

# The check must reject the damaged bank floorplan kept in tests/cases.
.PHONY: floorplan-check-selftest
floorplan-check-selftest:
	@if $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk hazard_bank-check-floorplan \
	  CHECK_TRANSFORM=$(FLOW_ROOT)/tests/cases/check_floorplan/bad_bank_floorplan.tcl \
	  > $(FLOW_ROOT)/build/hazard_bank/check_floorplan_selftest.log 2>&1; then \
	  echo "floorplan check accepted the damaged floorplan"; exit 1; \
	fi
	@grep -q "FAIL macro-orientation" $(FLOW_ROOT)/build/hazard_bank/check_floorplan_selftest.log
	@grep -q "FAIL pin-sides" $(FLOW_ROOT)/build/hazard_bank/check_floorplan_selftest.log
	@echo "floorplan check rejected the damaged floorplan"

# The scan check must reject the damaged chains kept in tests/cases.
.PHONY: scan-check-selftest
scan-check-selftest:
	@if $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk hazard_bank-check-floorplan \
	  CHECK_TRANSFORM=$(FLOW_ROOT)/tests/cases/scan/bad_chain.tcl \
	  > $(FLOW_ROOT)/build/hazard_bank/scan_check_selftest.log 2>&1; then \
	  echo "scan check accepted the damaged chains"; exit 1; \
	fi
	@grep -q "FAIL scan-chains" $(FLOW_ROOT)/build/hazard_bank/scan_check_selftest.log
	@echo "scan check rejected the damaged chains"

# SCAN SHIFT
# Flushes a pattern through every chain of the final netlists. The top's run
# reads the partitions' netlists too, so its chains 0 to 9 cross them.
scan_shift_inputs = --netlist $(FLOW_ROOT)/build/$(1)/9_final.v --chains $(FLOW_ROOT)/build/$(1)/scan_chains.rpt
.PHONY: hazard_bank-scan-shift merger-scan-shift release_unit-scan-shift
hazard_bank-scan-shift merger-scan-shift:
	python3 $(FLOW_ROOT)/scripts/scan_shift.py --top $(@:-scan-shift=) $(call scan_shift_inputs,$(@:-scan-shift=)) \
	  --work $(FLOW_ROOT)/build/$(@:-scan-shift=)/scan_shift
release_unit-scan-shift:
	python3 $(FLOW_ROOT)/scripts/scan_shift.py --top release_unit \
	  $(foreach level,release_unit hazard_bank merger,$(call scan_shift_inputs,$(level))) \
	  --work $(FLOW_ROOT)/build/release_unit/scan_shift
