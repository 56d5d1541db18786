BUILD       ?= build/mstx
THREADS     ?= 4
GHASH_DIGIT ?= 16
RTL         ?= $(wildcard rtl/*.v)

export BUILD THREADS GHASH_DIGIT RTL
export FLOW           := flow
export PLATFORM       ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_VIEWS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORE_PERIOD_NS := 7.5

# Every stage prints its start time, so that a make log shows where the hours go.
YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth units floorplan place cts global-route route views port-arcs signoff check-floorplan ci-place clean FORCE \
  checkpoint restore

# CONTENT STAMPS
# A stage depends on a checksum of its scripts and sources, rewritten only when their content changes, so a
# fresh checkout with new file dates reuses the databases that a kept build folder already has.
STAMPS := $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(3)"; cat $(2); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/abc.script,GHASH_DIGIT=$(GHASH_DIGIT)))
$(eval $(call stamp,units,$(RTL) flow/synth_units.tcl flow/abc.script,GHASH_DIGIT=$(GHASH_DIGIT)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/liberty.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,macros,flow/macros.tcl,))
$(eval $(call stamp,pins,flow/pins.tcl,))
$(eval $(call stamp,scan,flow/scan_replace.tcl,))
$(eval $(call stamp,pdn,flow/pdn.tcl,))
$(eval $(call stamp,global,flow/global_place.tcl flow/timing.tcl flow/liberty.tcl flow/rc.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,stitched,flow/scan_stitch.tcl,))
$(eval $(call stamp,placed,flow/place.tcl flow/timing.tcl flow/liberty.tcl flow/rc.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,report,flow/report_place.tcl flow/liberty.tcl flow/rc.tcl,))
$(eval $(call stamp,cts,flow/cts.tcl flow/tree_groups.tcl flow/timing.tcl flow/liberty.tcl flow/rc.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,global_route,flow/global_route.tcl flow/timing.tcl flow/liberty.tcl flow/rc.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,route,flow/route.tcl flow/timing.tcl flow/liberty.tcl flow/rc.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_wires.tcl flow/eco_room.tcl flow/tree_groups.tcl flow/timing.tcl flow/liberty.tcl flow/rc.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,eco_finish,flow/eco_finish.tcl flow/eco_wires.tcl flow/eco_room.tcl flow/tree_groups.tcl flow/timing.tcl flow/liberty.tcl flow/rc.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,views,flow/views.tcl flow/timing_model.tcl flow/liberty.tcl flow/rc.tcl,))
$(eval $(call stamp,gds,flow/stream_gds.sh,))

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)
	@date +"%T $@"
	$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl

units: $(BUILD)/synth_units.rpt

$(BUILD)/synth_units.rpt: $(STAMPS)/units.sum
	@mkdir -p $(BUILD)
	@date +"%T $@"
	$(YOSYS) -q -l $(BUILD)/synth_units.log -c flow/synth_units.tcl

# FLOORPLAN
floorplan: $(BUILD)/pdn.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/macros.odb: $(BUILD)/floorplan.odb $(STAMPS)/macros.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/macros.log flow/macros.tcl

$(BUILD)/pins.odb: $(BUILD)/macros.odb $(STAMPS)/pins.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/pins.log flow/pins.tcl

$(BUILD)/scan.odb: $(BUILD)/pins.odb $(STAMPS)/scan.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/scan.log flow/scan_replace.tcl

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(STAMPS)/pdn.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

# PLACEMENT
place: $(BUILD)/place.rpt

$(BUILD)/global.odb: $(BUILD)/pdn.odb $(STAMPS)/global.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/global.log flow/global_place.tcl

$(BUILD)/stitched.odb: $(BUILD)/global.odb $(STAMPS)/stitched.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/stitched.log flow/scan_stitch.tcl

$(BUILD)/placed.odb: $(BUILD)/stitched.odb $(STAMPS)/placed.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl

$(BUILD)/place.rpt: $(BUILD)/placed.odb $(STAMPS)/report.sum
	@date +"%T $@"
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/report_place.log flow/report_place.tcl

# CLOCK TREE
cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/placed.odb $(STAMPS)/cts.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl

# ROUTING
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/final.odb

$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(STAMPS)/global_route.sum
	@date +"%T $@"
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/global_route.log flow/global_route.tcl

$(BUILD)/route.odb: $(BUILD)/global_route.odb $(STAMPS)/route.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/route.log flow/route.tcl

ECO_SIZING := -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal

# ECO ROUNDS
# The closing repairs run on the routed database with extracted parasitics, in five rounds, since routing
# the touched nets again costs each round part of the slack that its repairs found.
$(BUILD)/eco1.odb: $(BUILD)/route.odb $(STAMPS)/eco.sum
	@date +"%T $@"
	ECO_IN=$(BUILD)/route.odb ECO_MARKERS=$(BUILD)/route_drc.rpt ECO_DIR=$(BUILD)/eco1 ECO_OUT=$@ \
	  $(OPENROAD) -log $(BUILD)/eco1.log flow/eco.tcl

$(BUILD)/eco2.odb: $(BUILD)/eco1.odb
	@date +"%T $@"
	ECO_IN=$(BUILD)/eco1.odb ECO_MARKERS=$(BUILD)/eco1/eco_check_drc.rpt ECO_DIR=$(BUILD)/eco2 ECO_OUT=$@ \
	  $(OPENROAD) -log $(BUILD)/eco2.log flow/eco.tcl

# The last three rounds resize only and leave the cells on long nets at their size, so that the nets they
# route again come back close to their extracted values. The fifth round frees long nets' drivers from
# 0.5 ns of output slew, since a kept fanout split buffer can hold the worst path.
$(BUILD)/eco3.odb: $(BUILD)/eco2.odb
	@date +"%T $@"
	ECO_IN=$(BUILD)/eco2.odb ECO_MARKERS=$(BUILD)/eco2/eco_check_drc.rpt ECO_DIR=$(BUILD)/eco3 ECO_OUT=$@ \
	  ECO_SETUP_MOVES="$(ECO_SIZING)" ECO_SETUP_MARGIN=0.1 $(OPENROAD) -log $(BUILD)/eco3.log flow/eco.tcl

$(BUILD)/eco4.odb: $(BUILD)/eco3.odb
	@date +"%T $@"
	ECO_IN=$(BUILD)/eco3.odb ECO_MARKERS=$(BUILD)/eco3/eco_check_drc.rpt ECO_DIR=$(BUILD)/eco4 ECO_OUT=$@ \
	  ECO_SETUP_MOVES="$(ECO_SIZING)" ECO_SETUP_MARGIN=0.1 $(OPENROAD) -log $(BUILD)/eco4.log flow/eco.tcl

$(BUILD)/eco5.odb: $(BUILD)/eco4.odb
	@date +"%T $@"
	ECO_IN=$(BUILD)/eco4.odb ECO_MARKERS=$(BUILD)/eco4/eco_check_drc.rpt ECO_DIR=$(BUILD)/eco5 ECO_OUT=$@ \
	  ECO_SETUP_MOVES="$(ECO_SIZING)" ECO_SETUP_MARGIN=0.1 ECO_KEEP_SLEW=0.5 $(OPENROAD) -log $(BUILD)/eco5.log \
	  flow/eco.tcl

# The last misses that the rounds leave and cannot reach are mended on extracted wires (flow/eco_finish.tcl):
# diodes beside gates in antenna breach, drivers over their capacitance limit one size up, delay cells before
# hold misses, and the nets of whole-die markers routed again, in passes until none is left. Without any, the
# database passes through unchanged.
$(BUILD)/final.odb: $(BUILD)/eco5.odb $(STAMPS)/eco_finish.sum
	@date +"%T $@"
	ECO_IN=$(BUILD)/eco5.odb ECO_DIR=$(BUILD)/eco_finish ECO_OUT=$@ $(OPENROAD) -log $(BUILD)/eco_finish.log \
	  flow/eco_finish.tcl

# CHECKPOINTS
# A restored stage database stands for the stages before it, whose databases the archive leaves out.
# checkpoints/ holds archives written by scripts/checkpoint.sh, which restores one only where the stage
# scripts are those that made it. A build folder starts without them.
.SECONDARY: $(addprefix $(BUILD)/,floorplan.odb macros.odb pins.odb scan.odb pdn.odb global.odb stitched.odb \
  placed.odb cts.odb route.odb eco1.odb eco2.odb eco3.odb eco4.odb eco5.odb)

checkpoint:
	sh scripts/checkpoint.sh save $(STAGE) $(RUN)

restore:
	sh scripts/checkpoint.sh restore checkpoints/mstx_$(STAGE).tar.xz

# HAND-OFF VIEWS
views: $(BUILD)/views/mstx_fast.lib $(BUILD)/final.gds

$(BUILD)/views/mstx.spef: $(BUILD)/final.odb $(STAMPS)/views.sum
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/views.log flow/views.tcl
	cp constraints/mstx.func.sdc constraints/mstx.shift.sdc constraints/mstx.scan.sdc $(BUILD)/views/

$(BUILD)/views/mstx_slow.lib: $(BUILD)/views/mstx.spef
	@date +"%T $@"
	CORNER=slow $(OPENROAD) -log $(BUILD)/views_slow.log flow/timing_model.tcl

$(BUILD)/views/mstx_typ.lib: $(BUILD)/views/mstx_slow.lib
	@date +"%T $@"
	CORNER=typ $(OPENROAD) -log $(BUILD)/views_typ.log flow/timing_model.tcl

$(BUILD)/views/mstx_fast.lib: $(BUILD)/views/mstx_typ.lib
	@date +"%T $@"
	CORNER=fast $(OPENROAD) -log $(BUILD)/views_fast.log flow/timing_model.tcl

$(BUILD)/final.gds: $(BUILD)/views/mstx.spef $(STAMPS)/gds.sum
	@date +"%T $@"
	sh flow/stream_gds.sh $(BUILD)/views/mstx.def $@

# The models' port arcs against the functional SDC's port budgets. ARRIVALS gives each clock's mean register
# arrival of the run, for all corners (core_clk=2.527) or for one (fast:core_clk=1.168). The views are not
# rebuilt, so that a kept or read-only build folder can be checked.
port-arcs:
	python3 scripts/port_arcs.py $(BUILD)/views $(addprefix --arrival=,$(ARRIVALS))

# SIGN-OFF
# Rebuilds what changed in both revisions, up to the hand-off views, then runs signoff and the project's
# own checks on each.
signoff: views revb-views
	sh scripts/signoff.sh

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	@date +"%T $@"
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

ci-place: $(BUILD)/global.odb
	MODE=func $(OPENROAD) -log $(BUILD)/ci_func.log flow/ci_checks.tcl
	MODE=shift $(OPENROAD) -log $(BUILD)/ci_shift.log flow/ci_checks.tcl

clean:
	rm -rf $(BUILD)

# PROTOCOL MODELS
# Run outside CI; rumur is the Debian package of that name.
MODEL_BUILD := build/model

model:
	@mkdir -p $(MODEL_BUILD)
	sh scripts/run_models.sh $(MODEL_BUILD)

# CONTINUOUS INTEGRATION
ci:
	sh scripts/ci.sh

.PHONY: model ci

# REVISION B
# The minimum-fragment rule: a patched copy of the sources, synthesized by the same flow, and a functional
# ECO that replaces the suspend decision's cells in revision A's final database.
REVB := $(BUILD)_revb

$(eval $(call stamp,revb_sources,eco/revb/rtl.patch $(wildcard eco/revb/tb.patch) scripts/revb_sources.sh design.json $(RTL) $(wildcard tb/* tests/cases/*),))
$(eval $(call stamp,revb_synth,flow/synth.tcl flow/abc.script,GHASH_DIGIT=$(GHASH_DIGIT)))
$(eval $(call stamp,revb_eco,flow/eco_revb.tcl flow/eco_wires.tcl flow/liberty.tcl flow/rc.tcl flow/timing.tcl constraints/mstx.func.sdc,))
$(eval $(call stamp,revb_views,flow/views.tcl flow/timing_model.tcl flow/liberty.tcl flow/rc.tcl,))
$(eval $(call stamp,revb_gds,flow/stream_gds.sh,))

.PHONY: revb-sources revb-synth revb-eco revb-views

revb-sources: $(REVB)/design.json
revb-synth: $(REVB)/synth.v
revb-eco: $(REVB)/final.odb
revb-views: $(REVB)/views/mstx_fast.lib $(REVB)/final.gds

# A copy that the patch did not apply to must not look up to date.
$(REVB)/src/rtl/mstx_sched_suspend.v: $(STAMPS)/revb_sources.sum
	@date +"%T $@"
	sh scripts/revb_sources.sh $(REVB)/src || { rm -f $@; exit 1; }

# signoff reads a design description's paths from the project's root, so the copy's own description is
# written again with its sources, bench and test data named inside the copy. The bench runs from the root
# too, so each run is pointed at the copy's vector files.
$(REVB)/design.json: $(REVB)/src/rtl/mstx_sched_suspend.v
	sed -e 's#"\(rtl\|tb\|tests\)/#"$(REVB)/src/\1/#' -e 's#"\(+test=[^"]*\)"#"\1 +cases=$(REVB)/src/tests/cases"#' \
	  $(REVB)/src/design.json > $@

$(REVB)/synth.v: $(REVB)/src/rtl/mstx_sched_suspend.v $(STAMPS)/revb_synth.sum
	@date +"%T $@"
	BUILD=$(REVB) RTL="$$(echo $(REVB)/src/rtl/*.v)" $(YOSYS) -q -l $(REVB)/synth.log -c flow/synth.tcl

$(REVB)/final.odb: $(BUILD)/final.odb $(REVB)/synth.v $(STAMPS)/revb_eco.sum
	@date +"%T $@"
	REVB=$(REVB) $(OPENROAD) -log $(REVB)/eco.log flow/eco_revb.tcl

$(REVB)/views/mstx.spef: $(REVB)/final.odb $(STAMPS)/revb_views.sum
	@date +"%T $@"
	BUILD=$(REVB) $(OPENROAD) -log $(REVB)/views.log flow/views.tcl
	cp constraints/mstx.func.sdc constraints/mstx.shift.sdc constraints/mstx.scan.sdc $(REVB)/views/

$(REVB)/views/mstx_slow.lib: $(REVB)/views/mstx.spef
	@date +"%T $@"
	BUILD=$(REVB) CORNER=slow $(OPENROAD) -log $(REVB)/views_slow.log flow/timing_model.tcl

$(REVB)/views/mstx_typ.lib: $(REVB)/views/mstx_slow.lib
	@date +"%T $@"
	BUILD=$(REVB) CORNER=typ $(OPENROAD) -log $(REVB)/views_typ.log flow/timing_model.tcl

$(REVB)/views/mstx_fast.lib: $(REVB)/views/mstx_typ.lib
	@date +"%T $@"
	BUILD=$(REVB) CORNER=fast $(OPENROAD) -log $(REVB)/views_fast.log flow/timing_model.tcl

$(REVB)/final.gds: $(REVB)/views/mstx.spef $(STAMPS)/revb_gds.sum
	@date +"%T $@"
	sh flow/stream_gds.sh $(REVB)/views/mstx.def $@
