# Hermon-CCP implementation targets

PD_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PD_KIT = $(FLOW_HOME)/platforms/asap7
PD_PLATFORM = $(PD_REPOSITORY)/build/platform/asap7_m7
PD_PLATFORM_STAMPS = $(PD_REPOSITORY)/build/platform/stamps

# ORFS work area; a trial run can give its own, with RTL_FILES
PD_WORK ?= $(PD_REPOSITORY)/build/flow
PD_STAMPS = $(PD_WORK)/stamps
PD_RESULTS = $(PD_WORK)/results/asap7/hermon_ccp/base
PD_RTL = $(abspath $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard $(PD_REPOSITORY)/rtl/*.sv))))

# The platform's config.mk sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin.
PD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PD_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PD_REPOSITORY)/flow/config.mk WORK_HOME=$(PD_WORK) \
  RTL_FILES="$(PD_RTL)" DONT_USE_CELLS="$(PD_DONT_USE)"


# Stage inputs, by content
PD_PLATFORM_INPUTS = $(PD_REPOSITORY)/flow/platform/make_platform.py \
  $(wildcard $(PD_KIT)/*.mk $(PD_KIT)/*.tcl $(PD_KIT)/*.rules $(PD_KIT)/lef/*.lef \
  $(PD_KIT)/KLayout/* $(PD_KIT)/openRoad/*.tcl $(PD_KIT)/openRoad/pdn/*)
PD_SYNTH_INPUTS = $(PD_RTL) $(PD_REPOSITORY)/flow/config.mk $(PD_REPOSITORY)/flow/derate.tcl $(PD_REPOSITORY)/flow/synth_names.tcl \
  $(addprefix $(PD_REPOSITORY)/constraints/,flow.sdc func.sdc)
PD_FLOORPLAN_INPUTS = $(addprefix $(PD_REPOSITORY)/flow/,config.mk regions.tcl outline.tcl \
  scan_replace.tcl place_io.tcl pins_table.tcl pins_release11.csv macros.tcl pdn.tcl derate.tcl) $(addprefix $(PD_REPOSITORY)/constraints/,flow.sdc func.sdc)
PD_PLACE_INPUTS = $(addprefix $(PD_REPOSITORY)/flow/,config.mk spares.tcl port_buffers.tcl scan_stitch.tcl place_report.tcl)

.PHONY: platform synth floorplan place cts route eco mend final check_floorplan pd_force

# The release that this checkout builds, and the folders of its results
RELEASE := 2.2.1
PD_FINAL = $(PD_RESULTS)
PD_FINAL_DONE = $(PD_STAMPS)/final.done
PD_ORFS_FINAL = $(PD_ORFS)

platform: $(PD_PLATFORM_STAMPS)/platform.done
synth: $(PD_STAMPS)/synth.done
floorplan: $(PD_STAMPS)/floorplan.done
place: $(PD_STAMPS)/place.done
cts: $(PD_STAMPS)/cts.done
route: $(PD_STAMPS)/route.done
eco: $(PD_STAMPS)/eco.done
mend: $(PD_STAMPS)/mend.done
final: $(PD_FINAL_DONE)

# Write the hash of a stage's inputs, touching the file only when the hash changes
# $(1): hash file, $(2): input files, $(3): settings
define pd_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) /dev/null | sed 's|$(PD_REPOSITORY)/||'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Write the sum of a netlist's cells and connections, without its source attributes
# $(1): netlist, $(2): sum file, touched only when the sum changes
define pd_netlist_sum
	@sed -e 's/(\* src = "[^"]*" \*)//g' $(1) | grep -v '^ *$$' | sha256sum > $(2).new
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); echo "flow: netlist $(notdir $(1)) changed"; fi
endef

$(PD_PLATFORM_STAMPS)/platform.hash: pd_force
	$(call pd_hash,$@,$(PD_PLATFORM_INPUTS),$(PD_KIT))

$(PD_STAMPS)/synth.hash: pd_force $(PD_PLATFORM_STAMPS)/platform.done
	$(call pd_hash,$@,$(PD_SYNTH_INPUTS) $(PD_PLATFORM_STAMPS)/platform.done,$(PD_DONT_USE))

# The floorplan reads the synthesized netlist's logic, not the RTL's text
# A change to the RTL that synthesis maps to the same cells and connections (a comment, say) then
# reruns synthesis alone. The netlist's
# source attributes, which carry line numbers, are left out of its sum.
$(PD_STAMPS)/floorplan.hash: pd_force $(PD_STAMPS)/synth.done
	$(call pd_hash,$@,$(PD_FLOORPLAN_INPUTS) $(PD_STAMPS)/netlist.sum $(PD_PLATFORM_STAMPS)/platform.done,)

$(PD_STAMPS)/place.hash: pd_force $(PD_STAMPS)/floorplan.done
	$(call pd_hash,$@,$(PD_PLACE_INPUTS) $(PD_STAMPS)/floorplan.done,)

PD_CTS_INPUTS = $(addprefix $(PD_REPOSITORY)/flow/,config.mk pre_cts.tcl reset_flags.tcl clock_trunk.tcl clock_groups.tcl post_cts.tcl clock_balance.tcl delay_cells.tcl) \
  $(PD_REPOSITORY)/constraints/flow.sdc
PD_ROUTE_INPUTS = $(PD_REPOSITORY)/flow/config.mk
PD_ECO_INPUTS = $(addprefix $(PD_REPOSITORY)/flow/,config.mk eco_extract.tcl eco.tcl eco_route.tcl delay_cells.tcl)
PD_MEND_INPUTS = $(addprefix $(PD_REPOSITORY)/flow/,config.mk mend.tcl eco_mend.tcl eco_route.tcl)
PD_FINAL_INPUTS = $(PD_REPOSITORY)/flow/config.mk

$(PD_STAMPS)/cts.hash: pd_force $(PD_STAMPS)/place.done
	$(call pd_hash,$@,$(PD_CTS_INPUTS) $(PD_STAMPS)/place.done,)

$(PD_STAMPS)/route.hash: pd_force $(PD_STAMPS)/cts.done
	$(call pd_hash,$@,$(PD_ROUTE_INPUTS) $(PD_STAMPS)/cts.done,)

$(PD_STAMPS)/eco.hash: pd_force $(PD_STAMPS)/route.done
	$(call pd_hash,$@,$(PD_ECO_INPUTS) $(PD_STAMPS)/route.done,)

$(PD_STAMPS)/mend.hash: pd_force $(PD_STAMPS)/eco.done
	$(call pd_hash,$@,$(PD_MEND_INPUTS) $(PD_STAMPS)/eco.done,)

$(PD_STAMPS)/final.hash: pd_force $(PD_STAMPS)/mend.done
	$(call pd_hash,$@,$(PD_FINAL_INPUTS) $(PD_STAMPS)/mend.done,)

# Rerun a stage whose inputs changed or whose result is gone
$(PD_PLATFORM_STAMPS)/platform.done: $(PD_PLATFORM_STAMPS)/platform.hash $(if $(wildcard $(PD_PLATFORM)/CUT.txt),,pd_force)
	python3 $(PD_REPOSITORY)/flow/platform/make_platform.py --kit $(PD_KIT) --out $(PD_PLATFORM) \
	  --derate $(PD_REPOSITORY)/flow/derate.tcl
	cp $< $@

$(PD_STAMPS)/synth.done: $(PD_STAMPS)/synth.hash $(PD_PLATFORM_STAMPS)/platform.done $(if $(wildcard $(PD_RESULTS)/1_synth.odb),,pd_force)
	@test -n "$(PD_RTL)" || { echo "flow: no RTL in rtl/*.sv"; exit 1; }
	$(PD_ORFS) clean_synth
	$(PD_ORFS) synth
	$(call pd_netlist_sum,$(PD_RESULTS)/1_2_yosys.v,$(PD_STAMPS)/netlist.sum)
	cp $< $@

$(PD_STAMPS)/floorplan.done: $(PD_STAMPS)/floorplan.hash $(if $(wildcard $(PD_RESULTS)/2_floorplan.odb),,pd_force)
	$(PD_ORFS) do-floorplan
	cp $< $@

$(PD_STAMPS)/place.done: $(PD_STAMPS)/place.hash $(PD_STAMPS)/floorplan.done $(if $(wildcard $(PD_RESULTS)/3_place.odb),,pd_force)
	$(PD_ORFS) do-place
	cp $< $@

# Report the placed design: summary, worst path, congestion and DEF
# No check reads it, so it runs beside the early sign-off rather than inside the placement stage.
.PHONY: place-report
place-report: $(PD_STAMPS)/place.done
	$(PD_ORFS) run RUN_SCRIPT=$(PD_REPOSITORY)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

$(PD_STAMPS)/cts.done: $(PD_STAMPS)/cts.hash $(PD_STAMPS)/place.done $(if $(wildcard $(PD_RESULTS)/4_cts.odb),,pd_force)
	$(PD_ORFS) do-cts
	cp $< $@

$(PD_STAMPS)/route.done: $(PD_STAMPS)/route.hash $(PD_STAMPS)/cts.done $(if $(wildcard $(PD_RESULTS)/5_route.odb),,pd_force)
	$(PD_ORFS) do-route
	cp $< $@

# Timing ECO on the routed database: reads 5_3_fillcell.odb, writes 5_route.odb
# The port nets' names and the wires' extraction come first, in a session of their own.
$(PD_STAMPS)/eco.done: $(PD_STAMPS)/eco.hash $(PD_STAMPS)/route.done
	ECO_RCX_RULES=$(PD_KIT)/rcx_patterns.rules $(PD_ORFS) run RUN_SCRIPT=$(PD_REPOSITORY)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_RCX_RULES=$(PD_KIT)/rcx_patterns.rules $(PD_ORFS) run RUN_SCRIPT=$(PD_REPOSITORY)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(PD_RESULTS)/5_route.odb $(PD_RESULTS)/5_4_eco.odb
	cp $< $@

# Mend the hold endpoints that the ECO's routing left under a small margin (flow/eco_mend.tcl)
# It reads the ECO's copy, 5_4_eco.odb, and writes 5_route.odb, which the final stage reads.
$(PD_STAMPS)/mend.done: $(PD_STAMPS)/mend.hash $(PD_STAMPS)/eco.done $(if $(wildcard $(PD_RESULTS)/5_4_eco.odb),,pd_force)
	ECO_RCX_RULES=$(PD_KIT)/rcx_patterns.rules $(PD_ORFS) run RUN_SCRIPT=$(PD_REPOSITORY)/flow/mend.tcl RUN_LOG_NAME_STEM=5_5_mend
	cp $< $@

$(PD_STAMPS)/final.done: $(PD_STAMPS)/final.hash $(PD_STAMPS)/mend.done $(if $(wildcard $(PD_RESULTS)/6_final.gds),,pd_force)
	$(PD_ORFS) do-finish
	$(PD_ORFS) do-gds
	cp $< $@

# Hold the placed design and the flow settings to the floorplan and scan targets
check_floorplan: $(PD_STAMPS)/place.done
	CHECK_RESULTS=$(PD_RESULTS) CHECK_CONFIG=$(PD_REPOSITORY)/flow/config.mk \
	  openroad -no_init -no_splash -exit $(PD_REPOSITORY)/scripts/check_floorplan.tcl

# Hand-off views from the routed database
# Each corner's Liberty, parasitics and port timing come from an OpenROAD session that loads that
# corner's Liberty alone, since with several corners loaded the fast view takes the slow
# clock-to-output. The abstract is written in the SS session. The corners run side by side, and a
# top-level session then reads the models of FF and SS as an integrator would.
PD_VIEWS ?= $(PD_REPOSITORY)/build/views/$(RELEASE)
PD_VIEW_CORNERS = SS TT FF
PD_TOP_CORNERS = $(filter FF SS,$(PD_VIEW_CORNERS))
PD_VIEW_THREADS ?= 4
PD_VIEW_JOBS ?= 3
PD_VIEW_DATABASE = $(addprefix $(PD_FINAL)/,6_final.odb 6_final.def 6_final.gds 6_final.v)
PD_VIEW_FILES = $(addprefix $(PD_VIEWS)/,hermon_ccp.gds hermon_ccp.v hermon_ccp.lef hermon_ccp_scan_chains.txt \
  hermon_ccp_func.sdc hermon_ccp_shift.sdc pins.csv stack/make_platform.py stack/CUT.txt) \
  $(PD_VIEW_CORNERS:%=$(PD_VIEWS)/hermon_ccp_%.lib)

# Extract with the kit's rules, which sign-off reads
# The cut copy's rules gave 4% more capacitance on run full1's database (53.8 against 51.8 pF in
# all), whose wires all lie on M7 or below. The views must agree with sign-off's parasitics.
PD_VIEW_RCX = $(PD_KIT)/rcx_patterns.rules

.PHONY: views views-build
views: $(PD_FINAL_DONE)
	$(MAKE) --no-print-directory -j $(PD_VIEW_JOBS) views-build

# Build the views from the routed database as it stands, and compare them with it
views-build: $(PD_VIEW_CORNERS:%=$(PD_VIEWS)/work/%.done) $(PD_VIEW_FILES)
	rc=0; python3 $(PD_REPOSITORY)/scripts/compare_views.py --views $(PD_VIEWS) --corners $(PD_VIEW_CORNERS) \
	  --tech-lef $(PD_PLATFORM)/lef/asap7_tech_1x_201209.lef || rc=1; \
	python3 $(PD_REPOSITORY)/scripts/compare_abstract.py --lef $(PD_VIEWS)/hermon_ccp.lef \
	  --reference-lef $(PD_REPOSITORY)/flow/abstract_release11.lef --pins $(PD_VIEWS)/pins.csv \
	  --reference-pins $(PD_REPOSITORY)/flow/pins_release11.csv | tee $(PD_VIEWS)/compare_abstract.txt || rc=1; \
	for corner in $(PD_TOP_CORNERS); do \
	  TOP_CORNER=$$corner TOP_VIEWS=$(PD_VIEWS) TOP_OUT=$(PD_VIEWS)/work/top_$$corner \
	    TOP_LIBS="$$(cat $(PD_VIEWS)/work/cells_$$corner.txt)" TOP_MACRO_LIBS="$$(cat $(PD_VIEWS)/work/macros_$$corner.txt)" \
	    TOP_THREADS=$(PD_VIEW_THREADS) sta -no_init -no_splash -exit $(PD_REPOSITORY)/scripts/top_session.tcl > $(PD_VIEWS)/top_$$corner.txt 2>&1 || rc=1; \
	  grep -v "reproduced" $(PD_VIEWS)/top_$$corner.txt | tail -n 12; \
	done; \
	cd $(PD_VIEWS) && ls -l hermon_ccp* pins.* compare.txt top_*.txt stack; \
	echo "views: $(PD_VIEWS)"; exit $$rc

$(PD_VIEWS)/work/%.done: $(PD_VIEW_DATABASE) $(PD_REPOSITORY)/scripts/views_corner.tcl \
  $(PD_REPOSITORY)/constraints/func.sdc
	@mkdir -p $(@D)
	@rm -f $@
	start=$$SECONDS; \
	VIEWS_CORNER=$* VIEWS_DIR=$(PD_VIEWS) VIEWS_RCX_RULES=$(PD_VIEW_RCX) \
	  VIEWS_ABSTRACT=$(if $(filter SS,$*),$(PD_VIEWS)/work/hermon_ccp_raw.lef) \
	  $(PD_ORFS_FINAL) NUM_CORES=$(PD_VIEW_THREADS) run RUN_SCRIPT=$(PD_REPOSITORY)/scripts/views_corner.tcl \
	  RUN_LOG_NAME_STEM=views_$*; \
	echo "views: corner $* took $$((SECONDS - start)) s" | tee $@

# Write the late and early models of each corner under the sign-off derates
$(PD_VIEWS)/hermon_ccp_%.lib $(PD_VIEWS)/hermon_ccp_%_early.lib: $(PD_VIEWS)/work/%.done \
  $(PD_REPOSITORY)/scripts/derate_model.py
	python3 $(PD_REPOSITORY)/scripts/derate_model.py --corner $* --model $(PD_VIEWS)/work/hermon_ccp_$*_nominal.lib \
	  --ports $(PD_VIEWS)/work/ports_$*.tsv --late $(PD_VIEWS)/hermon_ccp_$*.lib --early $(PD_VIEWS)/hermon_ccp_$*_early.lib

# Obstruct the abstract over the whole outline but the pins
$(PD_VIEWS)/hermon_ccp.lef: $(PD_VIEWS)/work/SS.done $(PD_VIEWS)/pins.csv $(PD_REPOSITORY)/scripts/abstract_lef.py
	python3 $(PD_REPOSITORY)/scripts/abstract_lef.py obstruct --lef $(PD_VIEWS)/work/hermon_ccp_raw.lef \
	  --pins $(PD_VIEWS)/pins.csv --tech-lef $(PD_PLATFORM)/lef/asap7_tech_1x_201209.lef --out $@

# Copy the GDS once the layer check passes on it and on the DEF
$(PD_VIEWS)/hermon_ccp.gds: $(PD_FINAL)/6_final.gds $(PD_FINAL)/6_final.def
	@mkdir -p $(@D)
	python3 $(PD_REPOSITORY)/scripts/check_layers.py $^
	cp $< $@

$(PD_VIEWS)/hermon_ccp.v: $(PD_FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(PD_VIEWS)/hermon_ccp_scan_chains.txt: $(PD_FINAL)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(PD_VIEWS)/hermon_ccp_%.sdc: $(PD_REPOSITORY)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Write the pin table, which the integration notes carry
$(PD_VIEWS)/pins.csv: $(PD_FINAL)/6_final.odb $(PD_REPOSITORY)/scripts/pin_table.tcl
	@mkdir -p $(@D)
	PIN_TABLE_ODB=$< PIN_TABLE_DIR=$(@D) openroad -no_init -no_splash -exit $(PD_REPOSITORY)/scripts/pin_table.tcl

# Copy the stack set-up: the script that cuts the kit, and the list of what it removed
$(PD_VIEWS)/stack/make_platform.py: $(PD_REPOSITORY)/flow/platform/make_platform.py
	@mkdir -p $(@D)
	cp $< $@

$(PD_VIEWS)/stack/CUT.txt: $(PD_PLATFORM)/CUT.txt
	@mkdir -p $(@D)
	cp $< $@
