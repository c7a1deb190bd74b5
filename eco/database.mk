# STATISTICS-RECORD ECO ON THE BANK DATABASE
# The ECO revision of the bank starts from the base bank's final database.
# Its own netlist (for equivalence) comes from the patched RTL, synthesized
# with the base's settings, and the database patch from the gates in
# eco/hazard_bank_decide_patch.sv, mapped onto the kinds of the spare gates.
ECO_LEVEL = hazard_bank_eco
ECO_BUILD = $(FLOW_ROOT)/build/$(ECO_LEVEL)
ECO_THREADS ?= $(or $(THREADS),4)
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/hazard_bank/config.mk \
  WORK_HOME=$(ECO_BUILD) BUILD_DIR=$(ECO_BUILD) NUM_CORES=$(ECO_THREADS)
eco_run = $(eco_orfs) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

flow_inputs_eco_synth = $(FLOW_ROOT)/build/eco/src/.inputs $(FLOW_ROOT)/designs/hazard_bank-eco.json $(call flow_settings,hazard_bank)
flow_text_eco_synth = $(call flow_text_synth,hazard_bank)
flow_output_eco_synth = $(ECO_BUILD)/1_synth.v
flow_command_eco_synth = $(eco_orfs) DESIGN_LIST=$(FLOW_ROOT)/designs/hazard_bank-eco.json \
  'DONT_USE_CELLS=$$(SYNTH_DONT_USE)' clean_synth synth && \
  cp $(ECO_BUILD)/results/asap7/hazard_bank/base/1_2_yosys.v $(ECO_BUILD)/1_synth.v

ECO_PATCH_FILES = $(FLOW_ROOT)/eco/hazard_bank_decide_patch.sv $(FLOW_ROOT)/eco/spare_map.v \
  $(FLOW_ROOT)/eco/patch_synth.ys $(FLOW_ROOT)/eco/patch_plan.py
flow_inputs_eco_patch = $(FLOW_ROOT)/build/hazard_bank/synth.sha256 $(ECO_PATCH_FILES)
flow_output_eco_patch = $(ECO_BUILD)/patch_plan.tcl
flow_command_eco_patch = cd $(FLOW_ROOT) && yosys -q -l $(ECO_BUILD)/patch_synth.log -s eco/patch_synth.ys >/dev/null && \
  python3 eco/patch_plan.py --base build/hazard_bank/1_synth.v \
    --module hazard_bank_decide \
    --patch build/$(ECO_LEVEL)/patch.v --output build/$(ECO_LEVEL)/patch_plan.tcl

flow_inputs_eco_route = $(FLOW_ROOT)/build/hazard_bank/final.sha256 $(ECO_BUILD)/patch.sha256 \
  $(call flow_settings,hazard_bank) $(FLOW_ROOT)/flow/scripts/load.tcl $(FLOW_ROOT)/eco/eco.tcl
flow_output_eco_route = $(ECO_BUILD)/8_route.odb
flow_command_eco_route = $(call eco_run,$(FLOW_ROOT)/eco/eco.tcl,8_eco) SDC_SCAN_FREE=1 \
  ECO_BASE=$(FLOW_ROOT)/build/hazard_bank/9_final.odb ECO_PLAN=$(ECO_BUILD)/patch_plan.tcl

flow_inputs_eco_final = $(ECO_BUILD)/route.sha256 $(call flow_settings,hazard_bank) $(call flow_scripts,final)
flow_output_eco_final = $(ECO_BUILD)/9_final.odb
flow_command_eco_final = $(call eco_run,$(FLOW_ROOT)/flow/scripts/final.tcl,9_final) SDC_SCAN_FREE=1

flow_inputs_eco_gds = $(ECO_BUILD)/final.sha256 $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/hazard_bank/config.mk
flow_output_eco_gds = $(ECO_BUILD)/9_final.gds
flow_command_eco_gds = $(eco_orfs) do-gds > $(ECO_BUILD)/9_gds.log 2>&1 && \
  cp $(ECO_BUILD)/results/asap7/hazard_bank/base/6_final.gds $(ECO_BUILD)/9_final.gds

eco_abstract_run = $(call eco_run,$(FLOW_ROOT)/flow/scripts/abstract.tcl,abstract_$(1)) \
  CORNERS=$(1) SDC_NO_CLOCK_DRIVER=1 ABSTRACT_SOURCE=$(ECO_BUILD)/9_final.odb ABSTRACT_SPEF=$(ECO_BUILD)/9_final.spef
flow_inputs_eco_abstract = $(ECO_BUILD)/final.sha256 $(call flow_settings,hazard_bank) $(call flow_scripts,abstract)
flow_output_eco_abstract = $(ECO_BUILD)/hazard_bank.lef $(ECO_BUILD)/hazard_bank_slow.lib \
  $(ECO_BUILD)/hazard_bank_typical.lib $(ECO_BUILD)/hazard_bank_fast.lib
flow_command_eco_abstract = $(call eco_abstract_run,slow) ABSTRACT_LEF=1 && $(call eco_abstract_run,typical) && \
  $(call eco_abstract_run,fast)

$(eval $(call top_stage,$(ECO_LEVEL),synth,eco-sources,eco_synth))
$(eval $(call top_stage,$(ECO_LEVEL),patch,hazard_bank-synth,eco_patch))
$(eval $(call top_stage,$(ECO_LEVEL),route,hazard_bank-final $(ECO_LEVEL)-patch,eco_route))
$(eval $(call top_stage,$(ECO_LEVEL),final,$(ECO_LEVEL)-route,eco_final))
$(eval $(call top_stage,$(ECO_LEVEL),gds,$(ECO_LEVEL)-final,eco_gds))
$(eval $(call top_stage,$(ECO_LEVEL),abstract,$(ECO_LEVEL)-final,eco_abstract))

# CELLS ADDED OR MOVED
# The requirements allow at most 250 a bank.
.PHONY: $(ECO_LEVEL)-count
$(ECO_LEVEL)-count: $(ECO_LEVEL)-final
	cd $(FLOW_ROOT) && openroad -python -no_init -no_splash scripts/eco_count.py \
	  --base build/hazard_bank/9_final.odb --eco build/$(ECO_LEVEL)/9_final.odb --limit 250

# TOP OF THE ECO REVISION
# The top's own database is the base's. Its GDS is streamed again with the
# ECO bank's GDS in all four places. The LEF list given here replaces the
# platform's, so it names the SLVT cells' LEF too, and the stream's log
# folder is made first, because the platform's stream step writes its log
# there (both stopped the first stream, run 023).
TOP_ECO_BUILD = $(FLOW_ROOT)/build/release_unit_eco
TOP_RESULTS = results/asap7/release_unit/base
flow_inputs_top_eco_gds = $(FLOW_ROOT)/build/release_unit/final.sha256 $(ECO_BUILD)/gds.sha256 $(ECO_BUILD)/abstract.sha256 \
  $(FLOW_ROOT)/build/merger/9_final.gds
flow_output_top_eco_gds = $(TOP_ECO_BUILD)/9_final.gds
flow_command_top_eco_gds = mkdir -p $(TOP_ECO_BUILD)/$(TOP_RESULTS) $(TOP_ECO_BUILD)/logs/asap7/release_unit/base && \
  cp $(FLOW_ROOT)/build/release_unit/$(TOP_RESULTS)/6_final.def $(TOP_ECO_BUILD)/$(TOP_RESULTS)/ && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/release_unit/config.mk \
    WORK_HOME=$(TOP_ECO_BUILD) BUILD_DIR=$(TOP_ECO_BUILD) SET_RC_TCL=$(FLOW_ROOT)/flow/release_unit/set_rc.tcl \
    'ADDITIONAL_LEFS=$(ECO_BUILD)/hazard_bank.lef $(FLOW_ROOT)/build/merger/merger.lef \
      $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
    'ADDITIONAL_GDS=$(ECO_BUILD)/9_final.gds $(FLOW_ROOT)/build/merger/9_final.gds' \
    do-gds > $(TOP_ECO_BUILD)/9_gds.log 2>&1 && \
  cp $(TOP_ECO_BUILD)/$(TOP_RESULTS)/6_final.gds $(TOP_ECO_BUILD)/9_final.gds

$(eval $(call top_stage,release_unit_eco,gds,release_unit-final $(ECO_LEVEL)-gds $(ECO_LEVEL)-abstract merger-gds,top_eco_gds))

# The top's database of the ECO revision is the base top's DEF read with the
# ECO bank's abstract, so that its sign-off reads the patched bank's views
# in all four places and its [frozen] check has the base top's database as
# its start (a start equal to the final database stops the check, run 025).
ECO_TOP_LEFS = $(ECO_BUILD)/hazard_bank.lef $(FLOW_ROOT)/build/merger/merger.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_inputs_top_eco_odb = $(FLOW_ROOT)/build/release_unit/final.sha256 $(ECO_BUILD)/abstract.sha256 \
  $(FLOW_ROOT)/build/merger/9_final.gds $(FLOW_ROOT)/eco/top_database.tcl
flow_output_top_eco_odb = $(TOP_ECO_BUILD)/9_final.odb
flow_command_top_eco_odb = mkdir -p $(TOP_ECO_BUILD)/logs/asap7/release_unit/base && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/release_unit/config.mk \
    WORK_HOME=$(TOP_ECO_BUILD) BUILD_DIR=$(TOP_ECO_BUILD) NUM_CORES=1 'ADDITIONAL_LEFS=$(ECO_TOP_LEFS)' \
    ECO_TOP_DEF=$(FLOW_ROOT)/build/release_unit/$(TOP_RESULTS)/6_final.def \
    run RUN_SCRIPT=$(FLOW_ROOT)/eco/top_database.tcl RUN_LOG_NAME_STEM=9_final_odb

$(eval $(call top_stage,release_unit_eco,odb,release_unit-gds $(ECO_LEVEL)-abstract merger-gds,top_eco_odb))

# HAND-OFF VIEWS OF THE ECO REVISION
# The bank's views come from its patched database, and the top's GDS holds
# the patched bank; the top's other views are the base's. The patched
# sources and their synthesized netlist are made here too, since the ECO
# revisions' sign-off reads them and nothing else in make signoff makes them.
.PHONY: handoff-eco
handoff-eco: $(ECO_LEVEL)-synth $(ECO_LEVEL)-gds $(ECO_LEVEL)-abstract release_unit_eco-gds release_unit_eco-odb release_unit-abstract
	@mkdir -p $(HANDOFF)/hazard_bank_eco $(HANDOFF)/release_unit_eco
	cp $(ECO_BUILD)/9_final.gds $(HANDOFF)/hazard_bank_eco/hazard_bank.gds
	cp $(ECO_BUILD)/hazard_bank.lef $(ECO_BUILD)/hazard_bank_slow.lib $(ECO_BUILD)/hazard_bank_typical.lib \
	  $(ECO_BUILD)/hazard_bank_fast.lib $(HANDOFF)/hazard_bank_eco/
	cp $(ECO_BUILD)/9_final.v $(HANDOFF)/hazard_bank_eco/hazard_bank.v
	cp $(ECO_BUILD)/9_final.spef $(HANDOFF)/hazard_bank_eco/hazard_bank.spef
	cp constraints/hazard_bank/func.sdc $(HANDOFF)/hazard_bank_eco/hazard_bank_func.sdc
	cp constraints/hazard_bank/shift.sdc $(HANDOFF)/hazard_bank_eco/hazard_bank_shift.sdc
	cp $(TOP_ECO_BUILD)/9_final.gds $(HANDOFF)/release_unit_eco/release_unit.gds
	cp build/release_unit/release_unit.lef build/release_unit/release_unit_slow.lib build/release_unit/release_unit_typical.lib \
	  build/release_unit/release_unit_fast.lib $(HANDOFF)/release_unit_eco/
	cp build/release_unit/9_final.v $(HANDOFF)/release_unit_eco/release_unit.v
	cp build/release_unit/9_final.spef $(HANDOFF)/release_unit_eco/release_unit.spef
	cp constraints/release_unit/func.sdc $(HANDOFF)/release_unit_eco/release_unit_func.sdc
	cp constraints/release_unit/shift.sdc $(HANDOFF)/release_unit_eco/release_unit_shift.sdc
	@echo "hand-off views of the ECO revision in $(HANDOFF)"

# SCAN SHIFT OF THE ECO REVISION
# The ECO adds no flop, so the base bank's chains are flushed through the
# patched netlist.
.PHONY: $(ECO_LEVEL)-scan-shift
$(ECO_LEVEL)-scan-shift:
	python3 $(FLOW_ROOT)/scripts/scan_shift.py --top hazard_bank --netlist $(ECO_BUILD)/9_final.v \
	  --chains $(FLOW_ROOT)/build/hazard_bank/scan_chains.rpt --work $(ECO_BUILD)/scan_shift
