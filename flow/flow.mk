# -----------------------------------------------------------------------------
# flow.mk  Make rules for synthesis through global routing
# -----------------------------------------------------------------------------
# Stages are redone when the content of their inputs changes, not their
# dates: each stage keeps a hash of its inputs, rewritten only when it moves.
# A stage names the stage before it ahead of its hash, so that the hash is
# taken just before the stage runs: taken at the start of a long make, it
# missed a script edited while earlier stages ran (run route-05).

FLOW_DESIGN    ?= design.json
FLOW_BUILD     ?= build/flow
FLOW_THREADS   ?= $(or $(THREADS),4)
# Detailed routing is most of the run and scales with threads, so the route
# and ECO stages may take their own count
ROUTE_THREADS  ?= $(FLOW_THREADS)
FLOW_PERIOD_PS ?= 12219
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk

FLOW_TOP := $(shell python3 -c "import json; print(json.load(open('$(FLOW_DESIGN)'))['top'])" 2>/dev/null)
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_DESIGN)'))['files']))" 2>/dev/null)

FLOW_SRAM       := sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_KIT_SRAM   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SLOW_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_VIEWS      := $(FLOW_BUILD)/views
FLOW_PLATFORM   := $(FLOW_HOME)/platforms/sky130hd
FLOW_LEFS       := $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
                   $(FLOW_VIEWS)/$(FLOW_SRAM).lef
FLOW_SDC        := constraints/flow.sdc constraints/risley_cpf.sdc

export FLOW_TOP FLOW_RTL FLOW_THREADS FLOW_PERIOD_PS FLOW_HOME FLOW_SLOW_LIB PDK_ROOT
export FLOW_OUT   = $(FLOW_BUILD)
export FLOW_VIEWS
export FLOW_DIR   = flow
export FLOW_SRAM_LIB = $(FLOW_KIT_SRAM)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib

# Hash of the files in $(1) and the words in $(2), kept in $@ when it moves
define flow_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs stage $(1) with tool command $(2), logging and timing it
define flow_run
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_BUILD)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/runtimes.txt; \
	else \
		tail -n 30 $(FLOW_BUILD)/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/$(1).log"; exit 1; \
	fi
endef

# Layout picture of stage $(1)
define flow_image
	klayout -zz -r flow/image.py -rd layout=$(FLOW_BUILD)/$(1).def -rd png=$(FLOW_BUILD)/$(1).png \
		-rd lefs="$(FLOW_LEFS)" > $(FLOW_BUILD)/$(1).image.log 2>&1
endef

FLOW_OPENROAD := openroad -no_init -exit

# Picture of stage $(1) with each unit's registers in its own colour
define flow_units
	FLOW_PICTURE_DB=$(FLOW_BUILD)/$(1).odb FLOW_PICTURE_BOXES=$(FLOW_BUILD)/$(1)_units.txt \
		$(FLOW_OPENROAD) flow/picture.tcl > $(FLOW_BUILD)/$(1)_units.log 2>&1
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_BUILD)/$(1)_units.txt -rd png=$(FLOW_BUILD)/$(1)_units.png \
		>> $(FLOW_BUILD)/$(1)_units.log 2>&1
endef

.PHONY: synth floorplan pdn place cts grt route eco eco2 eco3 eco4 patch final flow-ci flow-check clock-check flow-clean flow-always

synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn:       $(FLOW_BUILD)/pdn.odb
place:     $(FLOW_BUILD)/place.odb
cts:       $(FLOW_BUILD)/cts.odb
grt:       $(FLOW_BUILD)/grt.odb
route:     $(FLOW_BUILD)/route.odb
eco:       $(FLOW_BUILD)/eco.odb
eco2:      $(FLOW_BUILD)/eco2.odb
eco3:      $(FLOW_BUILD)/eco3.odb
eco4:      $(FLOW_BUILD)/eco4.odb
patch:     $(FLOW_BUILD)/patch.odb
final:     $(FLOW_BUILD)/final.gds

flow-ci: place flow-check

flow-check: $(FLOW_BUILD)/place.odb
	FLOW_PLACED=$(FLOW_BUILD)/place.odb $(FLOW_OPENROAD) checks/floorplan_check.tcl

CLOCK_DB  ?= $(FLOW_BUILD)/cts.odb
CLOCK_OUT ?= $(FLOW_BUILD)

# No stage is a prerequisite: a stage's hash holds the thread count, so a
# check called with another count would build the flow again
clock-check:
	@mkdir -p $(CLOCK_OUT)
	FLOW_CLOCK_DB=$(CLOCK_DB) $(FLOW_OPENROAD) checks/clock_check.tcl > $(CLOCK_OUT)/clock_check.rpt 2>&1; \
		status=$$?; cat $(CLOCK_OUT)/clock_check.rpt; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)

# =============================================================================
# Run-time SRAM views
# =============================================================================
$(FLOW_BUILD)/views.hash: flow-always
	$(call flow_hash,flow/sram_views.tcl $(FLOW_KIT_SRAM)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib $(FLOW_KIT_SRAM)/lef/$(FLOW_SRAM).lef)

$(FLOW_VIEWS)/$(FLOW_SRAM).lef: $(FLOW_BUILD)/views.hash
	tclsh flow/sram_views.tcl $(FLOW_VIEWS)

# =============================================================================
# Stages
# =============================================================================
$(FLOW_BUILD)/synth.hash: flow-always
	@test -n "$(FLOW_TOP)" || { echo "flow: no top or file list in $(FLOW_DESIGN)"; exit 1; }
	$(call flow_hash,$(FLOW_RTL) flow/synth.tcl flow/abc.script,$(FLOW_TOP) $(FLOW_PERIOD_PS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	$(call flow_run,synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.hash: flow-always
	$(call flow_hash,flow/floorplan.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_THREADS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_VIEWS)/$(FLOW_SRAM).lef $(FLOW_BUILD)/floorplan.hash
	$(call flow_run,floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)
	$(call flow_image,floorplan)

$(FLOW_BUILD)/pdn.hash: flow-always
	$(call flow_hash,flow/pdn.tcl flow/setup.tcl,$(FLOW_THREADS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/pdn.hash
	$(call flow_run,pdn,$(FLOW_OPENROAD) flow/pdn.tcl)
	$(call flow_image,pdn)

$(FLOW_BUILD)/place.hash: flow-always
	$(call flow_hash,flow/place.tcl flow/setup.tcl flow/wire_rc.tcl $(FLOW_SDC),$(FLOW_THREADS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/place.hash
	$(call flow_run,place,$(FLOW_OPENROAD) flow/place.tcl)
	$(call flow_image,place)
	$(call flow_units,place)

$(FLOW_BUILD)/cts.hash: flow-always
	$(call flow_hash,flow/cts.tcl flow/clock_gates.tcl flow/clock_tree.tcl flow/setup.tcl flow/wire_rc.tcl $(FLOW_SDC),$(FLOW_THREADS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.hash
	$(call flow_run,cts,$(FLOW_OPENROAD) flow/cts.tcl)
	$(call flow_image,cts)

# The repair session and the fresh route of its netlist are stages of their
# own, so that a change of the route alone does not redo the repair
$(FLOW_BUILD)/grt_repaired.hash: flow-always
	$(call flow_hash,flow/grt.tcl flow/margins.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_THREADS))

$(FLOW_BUILD)/grt_repaired.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt_repaired.hash
	$(call flow_run,grt,$(FLOW_OPENROAD) flow/grt.tcl)

$(FLOW_BUILD)/grt.hash: flow-always
	$(call flow_hash,flow/grt_route.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_THREADS))

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt_repaired.odb $(FLOW_BUILD)/grt.hash
	$(call flow_run,grt_route,$(FLOW_OPENROAD) flow/grt_route.tcl)
	$(call flow_image,grt)

$(FLOW_BUILD)/route.hash: flow-always
	$(call flow_hash,flow/route.tcl flow/antennas.tcl flow/setup.tcl $(FLOW_SDC),$(ROUTE_THREADS))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/route.hash
	$(call flow_run,route,env FLOW_THREADS=$(ROUTE_THREADS) $(FLOW_OPENROAD) flow/route.tcl)
	$(call flow_image,route)

# The route stage's parasitics with the kit's maximum and minimum RC rules,
# each in a session of its own, for the ECO stage's repair
$(FLOW_BUILD)/route_rc.hash: flow-always
	$(call flow_hash,flow/extract.tcl flow/rc.tcl flow/setup.tcl,$(FLOW_THREADS))

$(FLOW_BUILD)/route_max.spef $(FLOW_BUILD)/route_min.spef &: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route_rc.hash
	$(call flow_run,route_max,env FLOW_STAGE=route FLOW_RC=max $(FLOW_OPENROAD) flow/extract.tcl)
	$(call flow_run,route_min,env FLOW_STAGE=route FLOW_RC=min $(FLOW_OPENROAD) flow/extract.tcl)

# Two ECO rounds: the second repairs what the first round's new routes cost
$(FLOW_BUILD)/eco.hash: flow-always
	$(call flow_hash,flow/eco.tcl flow/antennas.tcl flow/margins.tcl flow/rc.tcl flow/setup.tcl $(FLOW_SDC) constraints/func.sdc,$(ROUTE_THREADS))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route_max.spef $(FLOW_BUILD)/route_min.spef $(FLOW_BUILD)/eco.hash
	$(call flow_run,eco,env FLOW_THREADS=$(ROUTE_THREADS) ECO_FROM=route ECO_TO=eco $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_image,eco)

$(FLOW_BUILD)/eco2.hash: flow-always
	$(call flow_hash,flow/eco.tcl flow/antennas.tcl flow/margins.tcl flow/rc.tcl flow/setup.tcl $(FLOW_SDC) constraints/func.sdc,$(ROUTE_THREADS))

$(FLOW_BUILD)/eco2.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco2.hash
	$(call flow_run,eco2,env FLOW_THREADS=$(ROUTE_THREADS) ECO_FROM=eco ECO_TO=eco2 $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_image,eco2)

# A third round for the SRAM outputs that the second round's routes left at
# their capacitance limit (run eco-02), which repair_design found but did
# not mend: the production ECO's closing round (eco/production.tcl) under
# the sample's own constraints, with 15% of margin on their 1.5 ns
# transition limit. The production revision starts from the second round.
ECO3_SETTINGS := ECO_CLOSING=1 ECO_FUNC_SDC=constraints/func.sdc ECO_FLOW_SDC=constraints/flow.sdc ECO_SLEW_TARGET=1.275
# The closing rounds may take their own thread count, so that they can run
# beside the production rounds
ECO3_THREADS  ?= $(ROUTE_THREADS)

$(FLOW_BUILD)/eco3.hash: flow-always
	$(call flow_hash,eco/production.tcl flow/antennas.tcl flow/margins.tcl flow/rc.tcl flow/setup.tcl $(FLOW_SDC) constraints/func.sdc,$(ECO3_THREADS) $(ECO3_SETTINGS))

$(FLOW_BUILD)/eco3.odb: $(FLOW_BUILD)/eco2.odb $(FLOW_BUILD)/eco3.hash
	$(call flow_run,eco3,env FLOW_THREADS=$(ECO3_THREADS) ECO_FROM=eco2 ECO_TO=eco3 $(ECO3_SETTINGS) FLOW_OUT=$(FLOW_BUILD) $(FLOW_OPENROAD) eco/production.tcl)
	$(call flow_image,eco3)

# A fourth round, the same as the third, for what the third round's routes
# and diodes cost: in run clean-05 its antenna repair put 11 diodes on the
# net of u_bank_config.u_macro/din0[10], whose slew went from 1.18 to
# 1.58 ns against the 1.5 ns limit, with no round after it
$(FLOW_BUILD)/eco4.hash: flow-always
	$(call flow_hash,eco/production.tcl flow/antennas.tcl flow/margins.tcl flow/rc.tcl flow/setup.tcl $(FLOW_SDC) constraints/func.sdc,$(ECO3_THREADS) $(ECO3_SETTINGS))

$(FLOW_BUILD)/eco4.odb: $(FLOW_BUILD)/eco3.odb $(FLOW_BUILD)/eco4.hash
	$(call flow_run,eco4,env FLOW_THREADS=$(ECO3_THREADS) ECO_FROM=eco3 ECO_TO=eco4 $(ECO3_SETTINGS) FLOW_OUT=$(FLOW_BUILD) $(FLOW_OPENROAD) eco/production.tcl)
	$(call flow_image,eco4)

# Metal patch at the turned banks' met4 pin stubs (flow/pin_patch.py), on
# any routed database: $(1) the folder, $(2) the stage before, $(3) the
# patch stage's name, $(4) the log prefix. Two sessions (patch, then the
# router's check on the patched database), then the corner extractions.
PATCH_RUN = openroad -python -no_init flow/pin_patch.py
define flow_patch
	$(call flow_run,$(4)patch,env FLOW_OUT=$(1) PATCH_FROM=$(2) PATCH_TO=$(3) PATCH_PHASE=patch $(PATCH_RUN))
	$(call flow_run,$(4)patch_check,env FLOW_OUT=$(1) PATCH_FROM=$(2) PATCH_TO=$(3) PATCH_PHASE=check $(PATCH_RUN))
	$(call flow_run,$(4)patch_max,env FLOW_OUT=$(1) FLOW_STAGE=$(3) FLOW_RC=max $(FLOW_OPENROAD) flow/extract.tcl)
	$(call flow_run,$(4)patch_min,env FLOW_OUT=$(1) FLOW_STAGE=$(3) FLOW_RC=min $(FLOW_OPENROAD) flow/extract.tcl)
endef
PATCH_SCRIPTS := flow/pin_patch.py flow/extract.tcl flow/rc.tcl flow/setup.tcl

$(FLOW_BUILD)/patch.hash: flow-always
	$(call flow_hash,$(PATCH_SCRIPTS),$(FLOW_THREADS))

$(FLOW_BUILD)/patch.odb: $(FLOW_BUILD)/eco4.odb $(FLOW_BUILD)/patch.hash
	$(call flow_patch,$(FLOW_BUILD),eco4,patch,)
	$(call flow_image,patch)

# =============================================================================
# Final database and GDS
# =============================================================================
# Stage $(2) of folder $(1) as its final database, DEF and SPEF files
define flow_final
	cp $(1)/$(2).odb $(1)/final.odb
	cp $(1)/$(2).def $(1)/final.def
	for rc in "" _max _min; do cp $(1)/$(2)$$rc.spef $(1)/final$$rc.spef; done
endef

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/patch.odb
	$(call flow_final,$(FLOW_BUILD),patch)

$(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final_max.spef $(FLOW_BUILD)/final_min.spef: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/gds.py
	$(call flow_run,gds,klayout -zz -r flow/gds.py -rd routed=$(FLOW_BUILD)/final.def -rd top=$(FLOW_TOP) \
		-rd gds=$@ -rd lyt=$(FLOW_PLATFORM)/sky130hd.lyt -rd lefs="$(FLOW_LEFS)" \
		-rd cells="$(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(FLOW_KIT_SRAM)/gds/$(FLOW_SRAM).gds")

# =============================================================================
# Hand-off views
# =============================================================================
# One OpenROAD session for the abstract and netlists, and one for each corner's
# timing model, so that no model mixes corners.
VIEWS_DB      ?= $(FLOW_BUILD)/final.odb
VIEWS_SPEF    ?= $(FLOW_BUILD)/final.spef
VIEWS_OUT     ?= $(FLOW_BUILD)/views_handoff
VIEWS_SDC     ?= constraints/func.sdc
VIEWS_CORNERS := ss_100C_1v60 ff_n40C_1v95

# Each corner's model takes the extraction with the kit's rules for that corner
VIEWS_SPEF_ss_100C_1v60 ?= $(FLOW_BUILD)/final_max.spef
VIEWS_SPEF_ff_n40C_1v95 ?= $(FLOW_BUILD)/final_min.spef
VIEWS_ENV      = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS_OUT) VIEWS_SDC=$(VIEWS_SDC)

VIEWS_PHYSICAL := $(VIEWS_OUT)/$(FLOW_TOP).lef $(VIEWS_OUT)/$(FLOW_TOP).v $(VIEWS_OUT)/$(FLOW_TOP)_power.v
VIEWS_TIMING   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(FLOW_TOP)_$(corner).lib $(VIEWS_OUT)/$(FLOW_TOP)_$(corner).sdc)
VIEWS_COPIES   := $(VIEWS_OUT)/$(FLOW_TOP).spef

.PHONY: views views-check

views: $(VIEWS_PHYSICAL) $(VIEWS_TIMING) $(VIEWS_COPIES)
	checks/views_check $(VIEWS_OUT) --design $(FLOW_DESIGN) --corners $(VIEWS_CORNERS)

views-check:
	checks/views_check $(VIEWS_OUT) --design $(FLOW_DESIGN) --corners $(VIEWS_CORNERS)

$(VIEWS_OUT).hash: flow-always
	$(call flow_hash,flow/views.tcl $(VIEWS_SDC) constraints/func.sdc constraints/risley_cpf.sdc,$(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SPEF_ss_100C_1v60) $(VIEWS_SPEF_ff_n40C_1v95) $(VIEWS_OUT))

$(VIEWS_PHYSICAL) &: $(VIEWS_OUT).hash $(VIEWS_DB)
	$(call flow_run,views_physical,env $(VIEWS_ENV) VIEWS_CORNER=physical $(FLOW_OPENROAD) flow/views.tcl)

$(VIEWS_OUT)/$(FLOW_TOP)_%.lib $(VIEWS_OUT)/$(FLOW_TOP)_%.sdc: $(VIEWS_OUT).hash $(VIEWS_DB) \
		$(VIEWS_SPEF_ss_100C_1v60) $(VIEWS_SPEF_ff_n40C_1v95) $(FLOW_VIEWS)/$(FLOW_SRAM).lef
	$(call flow_run,views_$*,env $(VIEWS_ENV) VIEWS_SPEF=$(VIEWS_SPEF_$*) VIEWS_CORNER=$* $(FLOW_OPENROAD) flow/views.tcl)

$(VIEWS_OUT)/$(FLOW_TOP).spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@
