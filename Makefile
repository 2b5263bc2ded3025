SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
BUILD := build

# kit views, LVT first for the flops and clock buffers, SLVT for late paths and RVT for the clock-gate cell alone
kit_libs = $(foreach vt,$(2),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call kit_libs,SS,LVT SLVT RVT)
FAST_LIBS := $(call kit_libs,FF,LVT SLVT RVT)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# small cells crowd the pins, DFFHQx4 and negative-edge flops have no scan twin, scan flops come in after synthesis
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* *_ASAP7_75t_R

# levels
LEVELS := ire_slice ire_engine
ire_slice_FLOW := flow/slice
ire_slice_MACROS := fakeram_256x128 fakeram7_64x256
ire_slice_BLACKBOXES :=
ire_engine_FLOW := flow/engine
ire_engine_MACROS := fakeram7_2048x39 fakeram7_256x256 fakeregfile_64x64
ire_engine_BLACKBOXES := ire_slice

# sources come from the level's design description, without the behavioral macro models
design_files = $(or $($(1)_FILES),$(filter-out models/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)))
macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)

.DEFAULT_GOAL := all
all: final-ire_slice views-ire_slice views-ire_engine
.PHONY: all

# content stamps
# a stamp is rewritten only when its file's content changes, so a stage is redone for new content and never for a
# new date alone. Stamps of sources lie in build/LEVEL/.hash/src, and those of stage results in build/LEVEL/.hash/out.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_stamps
$(BUILD)/$(1)/.hash/src/%.sha: FORCE
	$$(call stamp,$$*)
$(BUILD)/$(1)/.hash/out/%.sha: $(BUILD)/$(1)/% FORCE
	$$(call stamp,$$<)
$(BUILD)/$(1)/.hash/%.settings: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' "$$(SETTINGS_$$*)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(LEVELS),$(eval $(call level_stamps,$(level))))
FORCE:
.PHONY: FORCE
# a stage's result that does not exist yet is no explicit prerequisite of the pattern above, and make chains no
# pattern rule through itself, so each stage's result gets an explicit stamp rule of its own
define stage_stamp
$(BUILD)/$(1)/.hash/out/$(2).odb.sha: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call stamp,$$<)
endef
src_sha = $(addprefix $(BUILD)/$(1)/.hash/src/,$(addsuffix .sha,$(2)))
out_sha = $(BUILD)/$(1)/.hash/out/$(2).sha

# the constraints that synthesis and layout read: a level's flow constraints where it has them, which add margins to
# the sign-off constraints, and else the sign-off constraints of its func mode
flow_sdc = $(or $(wildcard constraints/$(1)_flow.sdc),constraints/$(1)_func.sdc)

# synthesis
SETTINGS_synth = $(SLOW_LIBS) $(DONT_USE) $(THREADS)

synth_inputs = $(call src_sha,$(1),$(call design_files,$(1)) $(wildcard constraints/$(1)_*.sdc) tools/synth.tcl $(wildcard designs/$(1).json)) $(BUILD)/$(1)/.hash/synth.settings

$(BUILD)/%/synth.v: $$(call synth_inputs,$$*)
	@mkdir -p $(@D)
	@echo "synth: $*"
	@SYNTH_TOP=$* \
	SYNTH_FILES="$(call design_files,$*)" \
	SYNTH_SDC="$(call flow_sdc,$*)" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$*)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*)" \
	SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_OUT_DIR=$(@D) \
	$(synth_command) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_counts.txt

# layout stages, each from the one before
STAGES := floorplan place cts route eco final
floorplan_FROM := synth.v
floorplan_SCRIPTS := settings common floorplan grid scan_swap
place_FROM := floorplan.odb
place_SCRIPTS := settings common place scan_stitch port_registers
cts_FROM := place.odb
cts_SCRIPTS := settings common cts
route_FROM := cts.odb
route_SCRIPTS := settings common route
eco_FROM := route.odb
eco_SCRIPTS := settings common eco
# a level with an eco stage takes its final layout from there
final_FROM = $(if $(wildcard $($(1)_FLOW)/eco.tcl),eco.odb,route.odb)
final_SCRIPTS := settings common final

flow_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(call macro_libs,$(1))" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$(1))" \
	SDC_FUNC=$(call flow_sdc,$(1)) DONT_USE="$(DONT_USE)" TOOL_HOOKS=$(TOOL_HOOKS) THREADS=$(THREADS)

SETTINGS_floorplan = $(SLOW_LIBS) $(DONT_USE) $(THREADS)
SETTINGS_place = $(SLOW_LIBS) $(DONT_USE) $(THREADS)
SETTINGS_cts = $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(THREADS)
SETTINGS_route = $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(THREADS) $(PLATFORM_DIR)/rcx_patterns.rules
SETTINGS_eco = $(SETTINGS_route)
SETTINGS_final = $(THREADS)

stage_inputs = $(call out_sha,$(1),$($(2)_FROM)) $(call src_sha,$(1),$(wildcard $(patsubst %,$($(1)_FLOW)/%.tcl,$($(2)_SCRIPTS))) $(wildcard constraints/$(1)_*.sdc) $(wildcard tools/hooks/$(2)_*.tcl)) $(BUILD)/$(1)/.hash/$(2).settings

define stage_rule
$(BUILD)/%/$(1).odb: $$$$(call stage_inputs,$$$$*,$(1))
	@echo "$(1): $$*"
	@start=$$$$(date +%s); \
	$$(call flow_env,$$*) $$(call pnr_command,$$($$*_FLOW)/$(1).tcl,$$(@D)/$(1).log) > /dev/null || { tail -30 $$(@D)/$(1).log; exit 1; }; \
	echo "$(1): $$* took $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_stamp,$(level),$(stage)))))

# GDS of a routed level, streamed by KLayout from the final DEF with the kit's cell layouts
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
macro_gds = $(wildcard $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $$($$*_FLOW)/stream.py
	@echo "gds: $*"
	@klayout -zz -r $($*_FLOW)/stream.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*)" -rd gds_files="$(CELL_GDS) $(call macro_gds,$*)" \
		-rd black_boxes="$(ire_slice_MACROS) $(ire_engine_MACROS)" \
		-rd def_file=$(BUILD)/$*/final.def -rd out=$@ > $(BUILD)/$*/stream.log 2>&1 || { tail -20 $(BUILD)/$*/stream.log; exit 1; }
	@grep '^stream:' $(BUILD)/$*/stream.log

# targets by level and stage, with short names for the slice
# a level gets a stage's target only once its flow has the stage's script
stage_target = $(BUILD)/$(1)/$(2).odb $(if $(filter final,$(2)),$(BUILD)/$(1)/final.gds)
level_stages = $(foreach stage,$(STAGES),$(if $(wildcard $($(1)_FLOW)/$(stage).tcl),$(stage)))
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(foreach stage,$(call level_stages,$(level)),$(eval $(stage)-$(level): $(call stage_target,$(level),$(stage)))))
synth-slice: synth-ire_slice
floorplan-slice: floorplan-ire_slice
place-slice: place-ire_slice
cts-slice: cts-ire_slice
route-slice: route-ire_slice
eco-slice: eco-ire_slice
final-slice: final-ire_slice
.PHONY: $(foreach level,$(LEVELS),synth-$(level) $(foreach stage,$(STAGES),$(stage)-$(level))) \
	synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice final-slice

# layout pictures, drawn by openroad from a stage's DEF
$(BUILD)/%/place.png: $(BUILD)/%/place.odb
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$*)" \
	PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_PNG=$@ openroad -exit -no_splash -threads $(THREADS) $($*_FLOW)/picture.tcl > $(BUILD)/$*/picture.log 2>&1
$(BUILD)/%/route.png: $(BUILD)/%/route.odb
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$*)" \
	PICTURE_DEF=$(BUILD)/$*/route.def PICTURE_PNG=$@ openroad -exit -no_splash -threads $(THREADS) $($*_FLOW)/picture.tcl > $(BUILD)/$*/picture.log 2>&1
picture-ire_slice: $(BUILD)/ire_slice/place.png
picture-route-ire_slice: $(BUILD)/ire_slice/route.png
.PHONY: picture-ire_slice picture-route-ire_slice

# hand-off views of the slice for the top, from its layout after the eco stage, each corner in a session of its own.
# The views' constraints leave out the ports' driving cell, which would otherwise be counted into every arc.
VIEW_STAGE := eco
VIEWS := $(BUILD)/ire_slice/views
VIEW_CORNERS := slow fast typical
TYPICAL_LIBS := $(call kit_libs,TT,LVT SLVT RVT)
view_libs_slow = $(SLOW_LIBS)
view_libs_fast = $(FAST_LIBS)
view_libs_typical = $(TYPICAL_LIBS)

$(VIEWS)/ire_slice.sdc: constraints/ire_slice_func.sdc constraints/ire_slice_ports.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell constraints/ire_slice_ports.sdc > $(@D)/ire_slice_ports.sdc
	@cp constraints/ire_slice_func.sdc $@

$(VIEWS)/ire_slice.lef: $(BUILD)/ire_slice/$(VIEW_STAGE).odb flow/slice/abstract.tcl
	@mkdir -p $(@D)
	@VIEW_FROM=$< VIEW_LEF=$@ $(call pnr_command,flow/slice/abstract.tcl,$(@D)/abstract.log) > /dev/null

# parasitics of each corner, as the eco stage extracted them
$(VIEWS)/ire_slice_%.spef: $(BUILD)/ire_slice/$(VIEW_STAGE).odb
	@mkdir -p $(@D)
	@cp $(BUILD)/ire_slice/$(VIEW_STAGE)_$*.spef $@

$(VIEWS)/ire_slice.v: $(BUILD)/ire_slice/$(VIEW_STAGE).odb flow/slice/netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_FROM=$< NETLIST_OUT=$@ NETLIST_KEEP_SCAN=1 $(call pnr_command,flow/slice/netlist.tcl,$(@D)/netlist.log) > /dev/null

$(VIEWS)/ire_slice_%.lib: $(BUILD)/ire_slice/$(VIEW_STAGE).odb $(VIEWS)/ire_slice_%.spef $(VIEWS)/ire_slice.sdc flow/slice/timing_view.tcl
	@VIEW_FROM=$< VIEW_SDC=$(VIEWS)/ire_slice.sdc VIEW_CORNER=$* VIEW_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_SPEF=$(VIEWS)/ire_slice_$*.spef VIEW_LIBS="$(view_libs_$*) $(call macro_libs,ire_slice)" \
	$(call pnr_command,flow/slice/timing_view.tcl,$(@D)/timing_$*.log) > /dev/null
	@echo "views: $(@F), slack inside the slice $$(grep -h '^worst slack' $(@D)/timing_$*.log | tr '\n' ' ')"

views-ire_slice: $(VIEWS)/ire_slice.lef $(VIEWS)/ire_slice.v $(VIEWS)/ire_slice.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ire_slice_$(corner).lib $(VIEWS)/ire_slice_$(corner).spef)
views-slice: views-ire_slice
.PHONY: views-ire_slice views-slice

# checks of the project's own
check-floorplan-slice: $(BUILD)/ire_slice/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/ire_slice/place.def --floorplan-def $(BUILD)/ire_slice/floorplan.def --settings flow/slice/settings.tcl --lef $(CELL_LEFS) $(call macro_lefs,ire_slice)
.PHONY: check-floorplan-slice

# the floorplan check must refuse a bad layout and a DEF that it cannot read
check-floorplan-cases:
	@mkdir -p $(BUILD)/ire_slice
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --floorplan-def tests/cases/floorplan_bad.def \
		--settings flow/slice/settings.tcl --lef $(CELL_LEFS) $(call macro_lefs,ire_slice) > $(BUILD)/ire_slice/check_bad.txt || test $$? -eq 1
	@grep -q "check_floorplan: FAIL" $(BUILD)/ire_slice/check_bad.txt
	@grep -q "floorplan utilization 0.101 is outside 0.66" $(BUILD)/ire_slice/check_bad.txt
	@grep -q "is on the west edge, not the east" $(BUILD)/ire_slice/check_bad.txt
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_unreadable.def --settings flow/slice/settings.tcl \
		--lef $(CELL_LEFS) $(call macro_lefs,ire_slice) > $(BUILD)/ire_slice/check_unreadable.txt || test $$? -eq 1
	@grep -q "cannot check" $(BUILD)/ire_slice/check_unreadable.txt
	@echo "check-floorplan-cases: both bad inputs refused"
.PHONY: check-floorplan-cases

# equivalence of the flow's last netlist with the RTL, scan held off and the chains' ends taken off both sides.
# The check runs in the build folder's real path, because the checker refuses a path through a link.
EQUIV_WALL := 900
equiv_env = EQ_ROOT=$(CURDIR) EQ_TOP=$(1) EQ_FILES="$(call design_files,$(1))" \
	EQ_LIBS="$(SLOW_LIBS) $(call macro_libs,$(1))" EQ_THREADS=$(THREADS) EQ_WALL=$(EQUIV_WALL) \
	EQ_CLOCKS=clk EQ_CONSTANTS="scan_en: 0" EQ_REMOVE_PORTS=scan_out

NETLIST_STAGE := eco
equiv_inputs = rm -rf $(2) && mkdir -p $(2)/in && \
	NETLIST_FROM=$(BUILD)/$(1)/$(NETLIST_STAGE).odb NETLIST_OUT=$(2)/in/net.v \
	$(call pnr_command,$($(1)_FLOW)/netlist.tcl,$(2)/netlist.log) > /dev/null && \
	cp -r $(BUILD)/$(1)/stages $(2)/in/stages

equiv-ire_slice: $(BUILD)/ire_slice/$(NETLIST_STAGE).odb
	@work=$$(realpath $(BUILD))/ire_slice/equiv; \
	$(call equiv_inputs,ire_slice,$$work) && \
	$(call equiv_env,ire_slice) EQ_WORK=$$work $(equiv_command)

# the same check must refuse the netlist with its first AND gate turned into an OR
equiv-ire_slice-broken: $(BUILD)/ire_slice/$(NETLIST_STAGE).odb
	@work=$$(realpath $(BUILD))/ire_slice/equiv_broken; \
	$(call equiv_inputs,ire_slice,$$work) && \
	sed -i '0,/^ AND2x2_ASAP7_75t_\(L\|SL\) /s// OR2x2_ASAP7_75t_\1 /' $$work/in/net.v; \
	status=0; $(call equiv_env,ire_slice) EQ_WORK=$$work $(equiv_command) || status=$$?; \
	test $$status -eq 1 && echo "equiv-ire_slice-broken: the changed gate is found"
.PHONY: equiv-ire_slice equiv-ire_slice-broken

early-slice: $(BUILD)/ire_slice/place.odb
	signoff run signoff/ire_slice.toml --early $(BUILD)/ire_slice/place.def --out $(BUILD)/flow_slice/early
.PHONY: early-slice

# the engine top's own stages and checks
-include flow/engine/engine.mk

clean-%:
	rm -rf $(BUILD)/$*
.PHONY: clean-%
-include flow/flat/flat.mk
-include scripts/checks.mk

# every level from its sources to GDS, the whole sign-off of each, slice first, then the project's own checks.
# The two runs take most of the machine's memory, so they run one after the other with four cores each.
signoff: final-ire_slice views-ire_slice final-ire_engine
	signoff run signoff/ire_slice.toml -j 4
	signoff run signoff/ire_engine.toml -j 4
	$(MAKE) check-sim flat-timing figures buses
.PHONY: signoff
