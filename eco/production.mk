# -----------------------------------------------------------------------------
# production.mk  Production revision by ECO on the routed sample
# -----------------------------------------------------------------------------
# Rounds of eco/production.tcl on the sample's final database, written to
# their own folder with the same file names as the sample's, so that sign-off
# and the views read either revision alike. Each round starts from the last
# one's result, and the final database is that of PRODUCTION_LAST.

PRODUCTION_BUILD   ?= $(FLOW_BUILD)/production
PRODUCTION_THREADS ?= $(ROUTE_THREADS)
PRODUCTION_LAST    ?= round3
PRODUCTION_SDC     := constraints/production/func.sdc constraints/production/flow.sdc \
                      constraints/production/limits.sdc constraints/func.sdc $(FLOW_SDC)
PRODUCTION_SCRIPTS := eco/production.tcl flow/antennas.tcl flow/margins.tcl flow/rc.tcl flow/setup.tcl
PRODUCTION_RUN      = env FLOW_OUT=$(PRODUCTION_BUILD) FLOW_THREADS=$(PRODUCTION_THREADS) $(FLOW_OPENROAD) eco/production.tcl

.PHONY: production production-views

production: $(PRODUCTION_BUILD)/final.gds

# Start: the sample's final database and parasitics
$(PRODUCTION_BUILD)/start.odb: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_max.spef $(FLOW_BUILD)/final_min.spef
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final_max.spef $(PRODUCTION_BUILD)/start_max.spef
	cp $(FLOW_BUILD)/final_min.spef $(PRODUCTION_BUILD)/start_min.spef
	cp $(FLOW_BUILD)/synth.v $(PRODUCTION_BUILD)/synth.v
	cp $(FLOW_BUILD)/final.odb $@

# Rounds
define production_round
$(PRODUCTION_BUILD)/$(2).hash: flow-always
	$$(call flow_hash,$(PRODUCTION_SCRIPTS) $(PRODUCTION_SDC),$(PRODUCTION_THREADS))

$(PRODUCTION_BUILD)/$(2).odb: $(PRODUCTION_BUILD)/$(1).odb $(PRODUCTION_BUILD)/$(2).hash
	$$(call flow_run,production_$(2),env ECO_FROM=$(1) ECO_TO=$(2) $(PRODUCTION_RUN))
endef
$(eval $(call production_round,start,round1))
$(eval $(call production_round,round1,round2))
$(eval $(call production_round,round2,round3))

$(PRODUCTION_BUILD)/final.odb: $(PRODUCTION_BUILD)/$(PRODUCTION_LAST).odb
	cp $(PRODUCTION_BUILD)/$(PRODUCTION_LAST).odb $@
	cp $(PRODUCTION_BUILD)/$(PRODUCTION_LAST).def $(PRODUCTION_BUILD)/final.def
	cp $(PRODUCTION_BUILD)/$(PRODUCTION_LAST).spef $(PRODUCTION_BUILD)/final.spef
	cp $(PRODUCTION_BUILD)/$(PRODUCTION_LAST)_max.spef $(PRODUCTION_BUILD)/final_max.spef
	cp $(PRODUCTION_BUILD)/$(PRODUCTION_LAST)_min.spef $(PRODUCTION_BUILD)/final_min.spef
	klayout -zz -r flow/image.py -rd layout=$(PRODUCTION_BUILD)/final.def -rd png=$(PRODUCTION_BUILD)/final.png \
		-rd lefs="$(FLOW_LEFS)" > $(PRODUCTION_BUILD)/final.image.log 2>&1

$(PRODUCTION_BUILD)/final.gds: $(PRODUCTION_BUILD)/final.odb flow/gds.py
	$(call flow_run,production_gds,klayout -zz -r flow/gds.py -rd routed=$(PRODUCTION_BUILD)/final.def -rd top=$(FLOW_TOP) \
		-rd gds=$@ -rd lyt=$(FLOW_PLATFORM)/sky130hd.lyt -rd lefs="$(FLOW_LEFS)" \
		-rd cells="$(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(FLOW_KIT_SRAM)/gds/$(FLOW_SRAM).gds")

# Hand-off views of the production database
production-views: $(PRODUCTION_BUILD)/final.odb
	$(MAKE) views VIEWS_DB=$(PRODUCTION_BUILD)/final.odb VIEWS_SPEF=$(PRODUCTION_BUILD)/final.spef \
		VIEWS_OUT=$(PRODUCTION_BUILD)/views_handoff VIEWS_SDC=constraints/production/func.sdc \
		VIEWS_SPEF_ss_100C_1v60=$(PRODUCTION_BUILD)/final_max.spef \
		VIEWS_SPEF_ff_n40C_1v95=$(PRODUCTION_BUILD)/final_min.spef
