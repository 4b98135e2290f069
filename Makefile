# ladyfish-gldpc build: ORFS synthesis, then the project's own OpenROAD stages for each level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -no_splash -exit -threads $(NUM_CORES)
LEVELS := gldpc_tile gldpc_top

# ORFS is called as a plain command, so that make -n prints its line instead of running it.
ORFS_MAKE := make --no-print-directory

.PHONY: all
all: gldpc_tile-views gldpc_top-place

# Sources by level
gldpc_tile_sources := $(wildcard rtl/tile/*.v) $(wildcard rtl/lib/*.v) sdc/gldpc_tile_func.sdc
gldpc_top_sources := $(wildcard rtl/top/*.v) $(wildcard rtl/lib/*.v) $(wildcard rtl/tile/*.v) sdc/gldpc_top_func.sdc

# Synthesis settings that must be on make's command line
# The platform overwrites DONT_USE_CELLS in its own file. DFFHQx4 has no scan twin, and SLVT enters only
# through timing repair, where its share is counted.
gldpc_tile_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
gldpc_top_dont_use := $(gldpc_tile_dont_use)

# Level scripts that placement reads
gldpc_tile_place_scripts := $(addprefix flow/gldpc_tile/,preplace.tcl bit_slices.tcl enum_spread.tcl scan.tcl)
gldpc_top_place_scripts := $(addprefix flow/gldpc_top/,preplace.tcl scan.tcl)

# The routed database that filling starts from, after the routing ECO stages
gldpc_tile_routed := 7_route_eco
gldpc_top_routed := 7_route_eco2

# Each level's views come from its routed, final database.
gldpc_tile_view_source := 9_final
gldpc_top_view_source := 9_final

# Macros in the top's stream-out. The SRAM has no layout in the kit, so only its abstract is read, and its
# cell is left empty in the GDS.
gldpc_top_extra_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(BUILD)/gldpc_tile/views/gldpc_tile.lef
gldpc_top_extra_gds := $(BUILD)/gldpc_tile/9_final.gds
gldpc_top_gds_allow_empty := fakeram7_64x256

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes. Stages depend on stamps, never on the
# dates of committed files, so a fresh checkout over an old build/ rebuilds only what has changed.
define stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# One OpenROAD stage: $(1) level, $(2) script, $(3) log name, $(4) more environment, $(5) script path if
# not the common one
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs
	$(4) LEVEL=$(1) NUM_CORES=$(NUM_CORES) /usr/bin/time -f '$(3): %e s elapsed, %M kB peak' \
	    $(OPENROAD) $(if $(5),$(5),flow/scripts/$(2).tcl) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log
endef

stage_common := flow/scripts/setup.tcl

# One later stage: $(1) level, $(2) stage, $(3) script, $(4) stage it opens, $(5) settings it stamps
# A level may replace the common script with one of the same name in its own folder.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/scripts/$(2).tcl)

define later_stage
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/$(4).odb $(stage_common) $(call stage_script,$(1),$(3)) $(5) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call openroad_stage,$(1),$(3),$(2),OPEN_STAGE=$(4),$(call stage_script,$(1),$(3)))
endef

# Standard-cell layouts for the stream-out, one a Vt flavor
cell_gds := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cell_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define level_flow
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-route-eco $(1)-fill $(1)-final $(1)-gds $(1)-views \
    $(1)-images
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-cts: $(BUILD)/$(1)/5_cts.odb
$(1)-grt: $(BUILD)/$(1)/6_grt.odb
$(1)-route: $(BUILD)/$(1)/7_route.odb
$(1)-route-eco: $(BUILD)/$(1)/7_route_eco.odb
$(1)-fill: $(BUILD)/$(1)/8_fill.odb
$(1)-final: $(BUILD)/$(1)/9_final.odb
$(1)-gds: $(BUILD)/$(1)/9_final.gds
$(1)-views: $(BUILD)/$(1)/views/READY

# Settings up to a stage
# The settings go by stage, so the floorplan, power grid and placement stamp only the part above the clock
# tree's, the clock tree only the part above routing's, and routing the part above its ECO's. A later
# setting then reruns no earlier stage.
$(BUILD)/$(1)/settings_place.tcl: flow/$(1)/settings.tcl FORCE
	@mkdir -p $$(@D)
	@sed '/^# Clock tree/,$$$$d' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/settings_cts.tcl: flow/$(1)/settings.tcl FORCE
	@mkdir -p $$(@D)
	@sed '/^# Routing/,$$$$d' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/settings_route.tcl: flow/$(1)/settings.tcl FORCE
	@mkdir -p $$(@D)
	@sed '/^# Routing ECO/,$$$$d' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Synthesis
$(BUILD)/$(1)/1_synth.hash: $$($(1)_sources) flow/$(1)/config.mk FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	rm -rf $(BUILD)/$(1)/orfs
	@mkdir -p $(BUILD)/$(1)/logs
	/usr/bin/time -f 'synth: %e s elapsed, %M kB peak' \
	    $(ORFS_MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$$($(1)_dont_use)' synth 2>&1 | tee $(BUILD)/$(1)/logs/synth.log
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/logs/synth_stat.txt

# Floorplan
$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v $(stage_common) flow/scripts/floorplan.tcl \
    flow/scripts/scan_replace.tcl $(BUILD)/$(1)/settings_place.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl \
    $$(wildcard flow/$(1)/scan.tcl) $$($(1)_sources) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call openroad_stage,$(1),floorplan,2_floorplan)

# Power grid
$(BUILD)/$(1)/3_pdn.hash: $(BUILD)/$(1)/2_floorplan.odb $(stage_common) flow/scripts/pdn.tcl \
    $(BUILD)/$(1)/settings_place.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.hash
	$$(call openroad_stage,$(1),pdn,3_pdn)

# Placement
$(BUILD)/$(1)/4_place.hash: $(BUILD)/$(1)/3_pdn.odb $(stage_common) flow/scripts/place.tcl \
    flow/scripts/scan_stitch.tcl $(BUILD)/$(1)/settings_place.tcl $$($(1)_place_scripts) $$($(1)_sources) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.hash
	$$(call openroad_stage,$(1),place,4_place)

# Clock tree, routing, filler and the final database with its DEF, netlist and SPEF
$(eval $(call later_stage,$(1),5_cts,cts,4_place,$(BUILD)/$(1)/settings_cts.tcl))
$(eval $(call later_stage,$(1),6_grt,global_route,5_cts,$(BUILD)/$(1)/settings_route.tcl))
$(eval $(call later_stage,$(1),7_route,detail_route,6_grt,$(BUILD)/$(1)/settings_route.tcl))
$(eval $(call later_stage,$(1),7_route_eco,route_eco,7_route,flow/$(1)/settings.tcl))
$(eval $(call later_stage,$(1),8_fill,fill,$($(1)_routed),flow/$(1)/settings.tcl))
$(eval $(call later_stage,$(1),9_final,final,8_fill,flow/$(1)/settings.tcl))

# Stream-out
# KLayout reads the DEF with a run-time copy of the platform's technology file, whose LEF paths must count
# from the DEF's folder.
$(BUILD)/$(1)/9_final.gds: $(BUILD)/$(1)/9_final.odb
	@mkdir -p $(BUILD)/$(1)/stream $(BUILD)/$(1)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(BUILD)/$(1)/stream/$(1).lyt --reference-dir $(BUILD)/$(1) \
	    --lef-files $(cell_lefs) $$($(1)_extra_lefs)
	GDS_ALLOW_EMPTY='$$($(1)_gds_allow_empty)' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/9_final.def \
	    -rd in_files="$(cell_gds) $$($(1)_extra_gds)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$(BUILD)/$(1)/stream/$(1).gds -rd tech_file=$(BUILD)/$(1)/stream/$(1).lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/logs/9_gds.log
	mv $(BUILD)/$(1)/stream/$(1).gds $$@

# Pictures of the placed and the routed layout for the run records, reduced to a small palette
$(1)-images: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/9_final.odb
	for stage in 4_place 9_final; do \
	    QT_QPA_PLATFORM=offscreen LEVEL=$(1) IMAGE_SOURCE=$$$$stage $(OPENROAD) flow/scripts/layout_image.tcl; \
	    convert $(BUILD)/$(1)/images/$$$$stage.png -resize 900x -colors 24 -strip png8:$(BUILD)/$(1)/images/$$$${stage}_small.png; \
	done

# Views for the level above, one corner a session
# READY is written once all four views are, so that the level above never takes a half-written set.
$(BUILD)/$(1)/views.hash: $(BUILD)/$(1)/$$($(1)_view_source).odb $(stage_common) flow/scripts/views.tcl \
    flow/$(1)/settings.tcl $$($(1)_sources) FORCE
	$$(stamp)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.hash
	rm -f $(BUILD)/$(1)/views/READY
	$$(call openroad_stage,$(1),views,views_lef,VIEW_SOURCE=$$($(1)_view_source))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views.hash
	rm -f $(BUILD)/$(1)/views/READY
	$$(call openroad_stage,$(1),views,views_$$*,CORNER=$$* VIEW_SOURCE=$$($(1)_view_source))

$(BUILD)/$(1)/views/READY: $(BUILD)/$(1)/views/$(1).lef \
    $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib)
	echo "from $$($(1)_view_source)" > $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_flow,$(level))))

# Stages and checks that only one level has
include $(wildcard flow/*/rules.mk)

# The routing ECO and the final stage extract their routes in a session of their own.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/7_route_eco.hash $(BUILD)/$(level)/9_final.hash: \
    flow/scripts/extract.tcl flow/scripts/read_extracted.tcl))

# The top reads the tile's views in synthesis and in every stage.
# TILE_VIEWS can name a copy of a complete set, which has no rule behind it, so that the top's stages run
# without reaching into the tile's. The view files' content enters the top's stamps.
TILE_VIEWS ?= $(BUILD)/gldpc_tile/views
export TILE_VIEWS
$(BUILD)/gldpc_top/9_final.gds: $(BUILD)/gldpc_tile/9_final.gds

$(BUILD)/gldpc_top/1_synth.hash: $(TILE_VIEWS)/READY $(TILE_VIEWS)/gldpc_tile.lef \
    $(foreach corner,slow typical fast,$(TILE_VIEWS)/gldpc_tile_$(corner).lib)

# The tile is a black box to synthesis, whose netlist stays the same when only the tile's views change.
# The floorplan stores the tile's abstract in the database, so the LEF enters the stamps from there on,
# and placement and every stage after it time the tile, so the Liberty views enter from placement on.
$(BUILD)/gldpc_top/2_floorplan.hash: $(TILE_VIEWS)/gldpc_tile.lef
$(BUILD)/gldpc_top/7_route_eco.hash: $(TILE_VIEWS)/gldpc_tile.lef
$(BUILD)/gldpc_top/4_place.hash: $(foreach corner,slow typical fast,$(TILE_VIEWS)/gldpc_tile_$(corner).lib)

# Checks
# The placed tile against its floorplan and scan targets, and a shift simulation through every chain
.PHONY: gldpc_tile-check
gldpc_tile-check: $(BUILD)/gldpc_tile/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
	python3 scripts/check_scan_shift.py --netlist $(BUILD)/gldpc_tile/4_place.v \
	    --chains $(BUILD)/gldpc_tile/scan_chains.txt --work $(BUILD)/scan_check/gldpc_tile --jobs $(NUM_CORES)

# Sign-off
# Both levels to GDS and views, the sign-off command on each (the tile first, since the top's levels check
# reads its run), then the project's own checks: scan shift through every chain, the four-state run, flat
# timing across the hierarchy and the targets that sign-off does not measure. Every step runs, and the
# closing line counts the failures.
signoff_steps := signoff-tile signoff-top scan-tile scan-top xstate flat-timing targets floorplan-tile floorplan-top

.PHONY: signoff $(signoff_steps)
signoff:
	@failed=0; for step in $(signoff_steps); do \
	    if $(MAKE) --no-print-directory $$step; then echo "signoff step $$step: PASS"; \
	    else echo "signoff step $$step: FAIL"; failed=$$((failed + 1)); fi; \
	done; echo "make signoff: $$failed of $(words $(signoff_steps)) steps failed"; test $$failed -eq 0

signoff-tile: gldpc_tile-gds gldpc_tile-views
	signoff run signoff/gldpc_tile.toml -j $(NUM_CORES)

signoff-top: gldpc_top-gds gldpc_top-views
	@cmp -s <(tail -n +4 signoff/gldpc_top.power.toml) $(BUILD)/gldpc_top/power_sources.toml || \
	    { echo "signoff-top: signoff/gldpc_top.power.toml differs from the build's bumps; run make gldpc_top-power-sources"; exit 1; }
	signoff run signoff/gldpc_top.toml -j $(NUM_CORES)

scan-tile: $(BUILD)/gldpc_tile/9_final.odb
	python3 scripts/check_scan_shift.py --netlist $(BUILD)/gldpc_tile/9_final.v \
	    --chains $(BUILD)/gldpc_tile/scan_chains.txt --work $(BUILD)/scan_check/gldpc_tile_final --jobs $(NUM_CORES)

scan-top: $(BUILD)/gldpc_top/9_final.odb $(BUILD)/gldpc_tile/9_final.odb
	python3 scripts/check_scan_shift.py --netlist $(BUILD)/gldpc_top/9_final.v \
	    --chains $(BUILD)/gldpc_top/scan_chains.txt \
	    --block $(BUILD)/gldpc_tile/9_final.v:$(BUILD)/gldpc_tile/scan_chains.txt \
	    --work $(BUILD)/scan_check/gldpc_top_final --jobs $(NUM_CORES)

xstate:
	tests/xstate/run.sh

flat-timing: $(BUILD)/gldpc_top/9_final.odb $(BUILD)/gldpc_tile/9_final.odb $(BUILD)/gldpc_tile/views/READY
	FLAT_THREADS=$(NUM_CORES) scripts/flat_timing.sh --stage 9_final

targets: $(BUILD)/gldpc_top/9_final.odb $(BUILD)/gldpc_tile/9_final.odb
	TARGETS_STAGE=9_final $(OPENROAD) scripts/check_targets.tcl

floorplan-tile: gldpc_tile-check

floorplan-top: gldpc_top-check

# Continuous integration
# The steps, their logs and the closing count are in the script.
.PHONY: ci
ci:
	scripts/run_ci.sh

.PHONY: FORCE
FORCE:
