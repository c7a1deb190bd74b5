ifndef flow_orfs
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP = release_unit
TOP_PARTITIONS = hazard_bank merger
TOP_THREADS = 4

# PARTITION ABSTRACTS
# One session a corner, from an SDC without the clock port's driving cell,
# because write_timing_model would count that driver into every arc.
ABSTRACT_SOURCE_STAGE = 5_place
abstract_run = $(call flow_run,$(1),$(FLOW_ROOT)/flow/scripts/abstract.tcl,abstract_$(2)) \
  NUM_CORES=$(TOP_THREADS) CORNERS=$(2) SDC_NO_CLOCK_DRIVER=1 \
  ABSTRACT_SOURCE=$(FLOW_ROOT)/build/$(1)/$(ABSTRACT_SOURCE_STAGE).odb
flow_inputs_abstract = $(FLOW_ROOT)/build/$(1)/place.sha256 $(call flow_settings,$(1)) $(call flow_scripts,abstract)
flow_output_abstract = $(FLOW_ROOT)/build/$(1)/$(1).lef $(FLOW_ROOT)/build/$(1)/$(1)_slow.lib $(FLOW_ROOT)/build/$(1)/$(1)_fast.lib
flow_command_abstract = $(call abstract_run,$(1),slow) ABSTRACT_LEF=1 && $(call abstract_run,$(1),fast)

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

flow_output_top_synth = $(call flow_output_synth,$(TOP))
flow_output_top_floorplan = $(call flow_output_floorplan,$(TOP))
flow_output_top_pdn = $(call flow_output_pdn,$(TOP))
flow_output_top_gpl = $(call flow_output_gpl,$(TOP))
flow_output_top_place = $(call flow_output_place,$(TOP))

# The platform sets SET_RC_TCL after the design's settings, so the top's own
# file, which adds M8 and M9, goes on the command line.
top_run = $(call flow_run,$(TOP),$(1),$(2)) SET_RC_TCL=$(FLOW_ROOT)/flow/$(TOP)/set_rc.tcl
flow_command_top_synth = $(call flow_synth,$(TOP))
flow_command_top_floorplan = $(call top_run,$(FLOW_ROOT)/flow/scripts/floorplan.tcl,2_floorplan)
flow_command_top_pdn = $(call top_run,$(FLOW_ROOT)/flow/$(TOP)/pdn.tcl,3_pdn)
flow_command_top_gpl = $(call top_run,$(FLOW_ROOT)/flow/scripts/global_place.tcl,4_gpl)
flow_command_top_place = $(call top_run,$(FLOW_ROOT)/flow/scripts/place.tcl,5_place)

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

$(foreach partition,$(TOP_PARTITIONS),$(eval $(call top_stage,$(partition),abstract,$(partition)-place,abstract)))
$(eval $(call top_stage,$(TOP),synth,$(foreach partition,$(TOP_PARTITIONS),$(partition)-abstract),top_synth))
$(eval $(call top_stage,$(TOP),floorplan,$(TOP)-synth,top_floorplan))
$(eval $(call top_stage,$(TOP),pdn,$(TOP)-floorplan,top_pdn))
$(eval $(call top_stage,$(TOP),gpl,$(TOP)-pdn,top_gpl))
$(eval $(call top_stage,$(TOP),place,$(TOP)-gpl,top_place))

# PICTURE
.PHONY: $(TOP)-image
$(TOP)-image: $(TOP)-place
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_ROOT)/build/$(TOP)/5_place.odb IMAGE_FILE=$(FLOW_ROOT)/build/$(TOP)/$(TOP)_place.png \
	  IMAGE_RESOLUTION=0.25 openroad -threads $(TOP_THREADS) -gui -exit -no_init $(FLOW_ROOT)/flow/scripts/image.tcl
