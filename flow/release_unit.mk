ifndef flow_orfs
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP = release_unit
TOP_PARTITIONS = hazard_bank merger
TOP_THREADS = 4

# PARTITION ABSTRACTS
# One session a corner, from an SDC without the clock port's driving cell,
# because write_timing_model would count that driver into every arc.
# The views come from the routed database and its extracted parasitics.
abstract_run = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/abstract.tcl,abstract_$(2)) \
  NUM_CORES=$(TOP_THREADS) CORNERS=$(2) SDC_NO_CLOCK_DRIVER=1 \
  ABSTRACT_SOURCE=$(FLOW_ROOT)/build/$(1)/9_final.odb ABSTRACT_SPEF=$(FLOW_ROOT)/build/$(1)/9_final.spef \
  $(if $(filter $(TOP),$(1)),SET_RC_TCL=$(FLOW_ROOT)/flow/$(TOP)/set_rc.tcl)
flow_inputs_abstract = $(FLOW_ROOT)/build/$(1)/final.sha256 $(call flow_settings,$(1)) $(call flow_scripts,abstract)
flow_output_abstract = $(FLOW_ROOT)/build/$(1)/$(1).lef $(FLOW_ROOT)/build/$(1)/$(1)_slow.lib \
  $(FLOW_ROOT)/build/$(1)/$(1)_typical.lib $(FLOW_ROOT)/build/$(1)/$(1)_fast.lib
flow_command_abstract = $(call abstract_run,$(1),slow) ABSTRACT_LEF=1 && $(call abstract_run,$(1),typical) && \
  $(call abstract_run,$(1),fast)

# TOP INPUTS BY STAGE
# The partitions' own RTL is left out, since synthesis reads them as black
# boxes from their timing views.
top_views = $(foreach partition,$(TOP_PARTITIONS),$(call flow_output_abstract,$(partition)))
top_rtl = $(filter-out $(FLOW_ROOT)/rtl/hazard_bank% $(FLOW_ROOT)/rtl/merger%,$(call flow_rtl,$(TOP)))
top_scripts = $(FLOW_ROOT)/flow/scripts/load.tcl $(FLOW_ROOT)/flow/$(TOP)/set_rc.tcl $(1)

flow_inputs_top_synth = $(call flow_design_list,$(TOP)) $(top_rtl) $(top_views)
flow_text_top_synth = $(call flow_text_synth,$(TOP))
flow_inputs_top_floorplan = $(FLOW_ROOT)/build/$(TOP)/synth.sha256 $(call flow_settings,$(TOP)) $(top_views) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/floorplan.tcl) $(FLOW_ROOT)/flow/$(TOP)/floorplan.tcl
flow_inputs_top_pdn = $(FLOW_ROOT)/build/$(TOP)/floorplan.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/$(TOP)/pdn.tcl) $(FLOW_ROOT)/flow/$(TOP)/ir.tcl
flow_inputs_top_gpl = $(FLOW_ROOT)/build/$(TOP)/pdn.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/global_place.tcl)
flow_inputs_top_place = $(FLOW_ROOT)/build/$(TOP)/gpl.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/place.tcl)

flow_inputs_top_cts = $(FLOW_ROOT)/build/$(TOP)/place.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/cts.tcl) \
  $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl $(FLOW_ROOT)/flow/scripts/scan_check.tcl
flow_inputs_top_grt = $(FLOW_ROOT)/build/$(TOP)/cts.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/grt.tcl)
flow_inputs_top_route = $(FLOW_ROOT)/build/$(TOP)/grt.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/route.tcl)
flow_inputs_top_route_eco = $(FLOW_ROOT)/build/$(TOP)/route.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/route_eco.tcl $(FLOW_ROOT)/flow/scripts/route_sizing.tcl)
flow_inputs_top_route_round = $(FLOW_ROOT)/build/$(TOP)/route_eco.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/route_eco.tcl $(FLOW_ROOT)/flow/scripts/route_sizing.tcl)
flow_inputs_top_final = $(FLOW_ROOT)/build/$(TOP)/route_round.sha256 $(call flow_settings,$(TOP)) \
  $(call top_scripts,$(FLOW_ROOT)/flow/scripts/final.tcl)
flow_inputs_top_gds = $(FLOW_ROOT)/build/$(TOP)/final.sha256 $(call flow_settings,$(TOP)) \
  $(foreach partition,$(TOP_PARTITIONS),$(FLOW_ROOT)/build/$(partition)/9_final.gds)

flow_output_top_synth = $(call flow_output_synth,$(TOP))
flow_output_top_floorplan = $(call flow_output_floorplan,$(TOP))
flow_output_top_pdn = $(call flow_output_pdn,$(TOP))
flow_output_top_gpl = $(call flow_output_gpl,$(TOP))
flow_output_top_place = $(call flow_output_place,$(TOP))
flow_output_top_cts = $(call flow_output_cts,$(TOP))
flow_output_top_grt = $(call flow_output_grt,$(TOP))
flow_output_top_route = $(call flow_output_route,$(TOP))
flow_output_top_route_eco = $(FLOW_ROOT)/build/$(TOP)/8_route_eco.odb
flow_output_top_route_round = $(FLOW_ROOT)/build/$(TOP)/8_route_round.odb
flow_output_top_final = $(call flow_output_final,$(TOP))
flow_output_top_gds = $(call flow_output_gds,$(TOP))

# The platform sets SET_RC_TCL after the design's settings, so the top's own
# file, which adds M8 and M9, goes on the command line.
top_run = $(call flow_run,$(TOP),$(1),$(2)) SET_RC_TCL=$(FLOW_ROOT)/flow/$(TOP)/set_rc.tcl
flow_command_top_synth = $(call flow_synth,$(TOP))
flow_command_top_floorplan = $(call top_run,$(FLOW_ROOT)/flow/scripts/floorplan.tcl,2_floorplan)
flow_command_top_pdn = $(call top_run,$(FLOW_ROOT)/flow/$(TOP)/pdn.tcl,3_pdn)
flow_command_top_gpl = $(call top_run,$(FLOW_ROOT)/flow/scripts/global_place.tcl,4_gpl)
flow_command_top_place = $(call top_run,$(FLOW_ROOT)/flow/scripts/place.tcl,5_place)
flow_command_top_cts = $(call top_run,$(FLOW_ROOT)/flow/scripts/cts.tcl,6_cts) SDC_SCAN_FREE=1
flow_command_top_grt = $(call top_run,$(FLOW_ROOT)/flow/scripts/grt.tcl,7_grt) SDC_SCAN_FREE=1
flow_command_top_route = $(call top_run,$(FLOW_ROOT)/flow/scripts/route.tcl,8_route) SDC_SCAN_FREE=1 ROUTE_ECO_FOLLOWS=1
flow_command_top_route_eco = $(call flow_retry,$(call top_run,$(FLOW_ROOT)/flow/scripts/route_eco.tcl,8_route_eco) SDC_SCAN_FREE=1,\
  $(FLOW_ROOT)/build/$(TOP)/8_route_eco_free.txt,$(FLOW_ROOT)/build/$(TOP)/logs/asap7/$(TOP)/base/8_route_eco.log,$(TOP)-route_eco)

# SECOND ROUND OF THE ECO STAGE
# The ECO stage routes the whole top again, and its new route clocked the
# configuration registers up to 12 ps later at FF: hold read -6.5 ps at
# u_registers.cfg_wdata[23] after the stage, against +5.5 ps on the route's
# extraction, which had given it no hold cell (run 030). Where the stage's
# last extraction reads a negative setup or hold slack, the same stage runs
# once more on its result, in a folder of its own, and puts hold cells in
# front of the endpoints that read under 5 ps.
TOP_ROUND_BUILD = $(FLOW_ROOT)/build/$(TOP)_round
top_eco_log = $(FLOW_ROOT)/build/$(TOP)/logs/asap7/$(TOP)/base/8_route_eco.log
top_eco_figure = $$(grep "$(1) WNS after sizing on the extraction" $(top_eco_log) | tail -n 1 | awk '{print $$(NF-1)}')
top_round_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(TOP)/config.mk \
  WORK_HOME=$(TOP_ROUND_BUILD) BUILD_DIR=$(TOP_ROUND_BUILD) $(if $(THREADS),NUM_CORES=$(THREADS)) \
  SET_RC_TCL=$(FLOW_ROOT)/flow/$(TOP)/set_rc.tcl SDC_SCAN_FREE=1 \
  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=8_route_eco
flow_command_top_route_round = ( setup=$(call top_eco_figure,Setup); hold=$(call top_eco_figure,Hold); \
  if [ -z "$$setup" ] || [ -z "$$hold" ]; then echo "$(TOP)-route_round: no extraction figures in $(top_eco_log)"; exit 1; fi; \
  echo "$(TOP)-route_round: the ECO stage's last extraction reads $$setup ps of setup and $$hold ps of hold"; \
  if awk "BEGIN {exit !($$setup < 0 || $$hold < 0)}"; then \
    rm -rf $(TOP_ROUND_BUILD) && mkdir -p $(TOP_ROUND_BUILD)/reports && \
    cp $(FLOW_ROOT)/build/$(TOP)/8_route_eco.odb $(TOP_ROUND_BUILD)/8_route.odb && \
    $(call flow_retry,$(top_round_run),$(TOP_ROUND_BUILD)/8_route_eco_free.txt,\
      $(TOP_ROUND_BUILD)/logs/asap7/$(TOP)/base/8_route_eco.log,$(TOP)-route_round) && \
    cp $(TOP_ROUND_BUILD)/8_route_eco.odb $(FLOW_ROOT)/build/$(TOP)/8_route_round.odb; \
  else \
    cp $(FLOW_ROOT)/build/$(TOP)/8_route_eco.odb $(FLOW_ROOT)/build/$(TOP)/8_route_round.odb; \
  fi )
flow_command_top_final = $(call top_run,$(FLOW_ROOT)/flow/scripts/final.tcl,9_final) SDC_SCAN_FREE=1 FINAL_SOURCE=8_route_round
flow_command_top_gds = $(call flow_orfs,$(TOP)) SET_RC_TCL=$(FLOW_ROOT)/flow/$(TOP)/set_rc.tcl do-gds > $(FLOW_ROOT)/build/$(TOP)/9_gds.log 2>&1 && \
  cp $(FLOW_ROOT)/build/$(TOP)/results/asap7/$(TOP)/base/6_final.gds $(FLOW_ROOT)/build/$(TOP)/9_final.gds

# STAGE RULES
# As for the partitions, a stage runs again when the hash of its inputs
# differs from the stamp beside its database.
define top_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(3)
	@mkdir -p $(FLOW_ROOT)/build/$(1)
	@for file in $$(call flow_inputs_$(4),$(1)); do \
	  test -f $$$$file || { echo "$(1)-$(2): missing input $$$$file"; exit 1; }; \
	done
	@hash=$$$$( { echo '$$(DESIGN_LIST) $$(SDC_FILE)'; $$(or $$(call flow_text_$(4),$(1)),true); cat $$(call flow_inputs_$(4),$(1)); } | sha256sum | cut -d' ' -f1); \
	stamp=$(FLOW_ROOT)/build/$(1)/$(2).sha256; \
	if [ -f $$$$stamp ] && [ "$$$$(cat $$$$stamp)" = "$$$$hash" ] && ls $$(call flow_output_$(4),$(1)) >/dev/null 2>&1; then \
	  echo "$(1)-$(2) is up to date"; \
	else \
	  rm -f $$$$stamp; \
	  start=$$$$(date +%s); \
	  $$(call flow_command_$(4),$(1)) || exit 1; \
	  echo "$(1)-$(2) took $$$$(( $$$$(date +%s) - start )) s"; \
	  echo $$$$hash > $$$$stamp; \
	fi
endef

$(foreach partition,$(TOP_PARTITIONS),$(eval $(call top_stage,$(partition),abstract,$(partition)-final,abstract)))
$(eval $(call top_stage,$(TOP),abstract,$(TOP)-final,abstract))
$(eval $(call top_stage,$(TOP),synth,$(foreach partition,$(TOP_PARTITIONS),$(partition)-abstract),top_synth))
$(eval $(call top_stage,$(TOP),floorplan,$(TOP)-synth,top_floorplan))
$(eval $(call top_stage,$(TOP),pdn,$(TOP)-floorplan,top_pdn))
$(eval $(call top_stage,$(TOP),gpl,$(TOP)-pdn,top_gpl))
$(eval $(call top_stage,$(TOP),place,$(TOP)-gpl,top_place))
$(eval $(call top_stage,$(TOP),cts,$(TOP)-place,top_cts))
$(eval $(call top_stage,$(TOP),grt,$(TOP)-cts,top_grt))
$(eval $(call top_stage,$(TOP),route,$(TOP)-grt,top_route))
$(eval $(call top_stage,$(TOP),route_eco,$(TOP)-route,top_route_eco))
$(eval $(call top_stage,$(TOP),route_round,$(TOP)-route_eco,top_route_round))
$(eval $(call top_stage,$(TOP),final,$(TOP)-route_round,top_final))
$(eval $(call top_stage,$(TOP),gds,$(TOP)-final $(foreach partition,$(TOP_PARTITIONS),$(partition)-gds),top_gds))

# PICTURE
.PHONY: $(TOP)-image
$(TOP)-image: $(TOP)-place
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_ROOT)/build/$(TOP)/5_place.odb IMAGE_FILE=$(FLOW_ROOT)/build/$(TOP)/$(TOP)_place.png \
	  IMAGE_RESOLUTION=0.25 openroad -threads $(TOP_THREADS) -gui -exit -no_init $(FLOW_ROOT)/flow/scripts/image.tcl
