# -----------------------------------------------------------------------------
# production.mk  Production revision by ECO on the routed sample
# -----------------------------------------------------------------------------
# Rounds of eco/production.tcl on the sample's routed database, each entered
# through eco/production_round.tcl (the global route of its changed nets
# held to the router's first pass), written to
# their own folder with the same file names as the sample's, so that sign-off
# and the views read either revision alike. Each round starts from the last
# one's result, and the final database is that of PRODUCTION_LAST with the
# sample's metal patch.

PRODUCTION_BUILD   ?= $(FLOW_BUILD)/production
PRODUCTION_THREADS ?= $(ROUTE_THREADS)
PRODUCTION_LAST    ?= round7
PRODUCTION_SDC     := constraints/production/func.sdc constraints/production/flow.sdc \
                      constraints/production/limits.sdc constraints/func.sdc $(FLOW_SDC)
PRODUCTION_SCRIPTS := eco/production_round.tcl eco/production.tcl flow/antennas.tcl flow/margins.tcl flow/rc.tcl flow/setup.tcl
# A round may take a thread count of its own (PRODUCTION_THREADS_round4=15),
# so that rounds built at one count stand when later rounds take more cores
production_threads = $(or $(PRODUCTION_THREADS_$(1)),$(PRODUCTION_THREADS))
production_run     = env FLOW_OUT=$(PRODUCTION_BUILD) FLOW_THREADS=$(call production_threads,$(1)) \
                     $(FLOW_OPENROAD) eco/production_round.tcl

.PHONY: production production-views

production: $(PRODUCTION_BUILD)/final.gds

# Start: the sample's routed database and parasitics ahead of its metal
# patch (eco2), since the production revision's own rounds route again
# and its patch comes last
$(PRODUCTION_BUILD)/start.odb: $(FLOW_BUILD)/eco2.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/eco2_max.spef $(PRODUCTION_BUILD)/start_max.spef
	cp $(FLOW_BUILD)/eco2_min.spef $(PRODUCTION_BUILD)/start_min.spef
	cp $(FLOW_BUILD)/synth.v $(PRODUCTION_BUILD)/synth.v
	cp $(FLOW_BUILD)/eco2.odb $@

# Rounds: $(1) the round before, $(2) this one, $(3) its settings. The
# fourth to seventh close what the three before them left (ECO_CLOSING in
# eco/production.tcl).
define production_round
$(PRODUCTION_BUILD)/$(2).hash: flow-always
	$$(call flow_hash,$(PRODUCTION_SCRIPTS) $(PRODUCTION_SDC),$$(call production_threads,$(2)) $(3))

$(PRODUCTION_BUILD)/$(2).odb: $(PRODUCTION_BUILD)/$(1).odb $(PRODUCTION_BUILD)/$(2).hash
	$$(call flow_run,production_$(2),env ECO_FROM=$(1) ECO_TO=$(2) $(3) $$(call production_run,$(2)))
endef
$(eval $(call production_round,start,round1,ECO_CLOSING=0))
$(eval $(call production_round,round1,round2,ECO_CLOSING=0))
$(eval $(call production_round,round2,round3,ECO_CLOSING=0))
$(eval $(call production_round,round3,round4,ECO_CLOSING=1))
$(eval $(call production_round,round4,round5,ECO_CLOSING=1))
$(eval $(call production_round,round5,round6,ECO_CLOSING=1))
$(eval $(call production_round,round6,round7,ECO_CLOSING=1))

# The sample's metal patch at the turned banks (flow/pin_patch.py) on the
# last round
$(PRODUCTION_BUILD)/patch.hash: flow-always
	$(call flow_hash,$(PATCH_SCRIPTS),$(FLOW_THREADS) $(PRODUCTION_LAST))

$(PRODUCTION_BUILD)/patch.odb: $(PRODUCTION_BUILD)/$(PRODUCTION_LAST).odb $(PRODUCTION_BUILD)/patch.hash
	$(call flow_patch,$(PRODUCTION_BUILD),$(PRODUCTION_LAST),patch,production_)

$(PRODUCTION_BUILD)/final.odb: $(PRODUCTION_BUILD)/patch.odb
	$(call flow_final,$(PRODUCTION_BUILD),patch)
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
