TOP := rxcorr
BUILD := build/$(TOP)
RELEASE := $(BUILD)
# Release 2.2.1 is laid out with 8 threads. The placer and router repeat
# exactly only at a fixed count, so the release run keeps it.
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/rxcorr.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/rxcorr_func.sdc
SHIFT_SDC := constraints/rxcorr_shift.sdc
# The view scripts only read the final layout, so they are kept out of the
# stage stamps.
VIEW_SCRIPTS := flow/views.tcl flow/abstract.tcl
# The ECO stages are kept out of the release's stamps too.
ECO_SCRIPTS := $(wildcard flow/eco_*.tcl)
FLOW_SCRIPTS := $(filter-out $(VIEW_SCRIPTS) $(ECO_SCRIPTS),$(wildcard flow/*.tcl)) flow/gds.py

MACROS := fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram_32x46
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
EQ_LIBS = $(CELL_LIBS) $(MACRO_LIBS)

comma := ,
space := $(subst ,, )

include tools/tools.mk

.PHONY: handoff-views release-checks spares spares-picture check-spares-place previous-floorplan bench-cancel handoff bench-case views check-views check-views-case check-view-side view-unit-derate view-model-table check-floorplan-case all synth floorplan place cts route finish picture equivalence early layout-checks check-floorplan signoff bench sim ring16 ring16-case ci prove-mutant prove-mutant-case check-handshake check-handshake-case clean FORCE
.DELETE_ON_ERROR:

all: finish handoff equivalence

include scripts/checks/checks.mk

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs or its settings
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth.stamp: FORCE
	$(call stamp,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(MACROS))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(synthesize)
	$(count_cells)
	@cat $(BUILD)/synth_count.txt

synth: $(BUILD)/1_synth.v

# FLOORPLAN
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(FUNC_SDC) $(FLOW_SCRIPTS),)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call layout,flow/floorplan.tcl,2_floorplan,)
	tclsh scripts/check_floorplan.tcl $(BUILD)/2_floorplan.def -only vias

floorplan: $(BUILD)/2_floorplan.odb

# SPARE CELLS
$(BUILD)/spares.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(FLOW_SCRIPTS),)

$(BUILD)/2_spares.odb: $(BUILD)/spares.stamp
	$(call layout,flow/spares.tcl,2_spares,$(BUILD)/2_floorplan.odb)

spares: $(BUILD)/2_spares.odb

# PLACEMENT
$(BUILD)/place.stamp: $(BUILD)/2_spares.odb FORCE
	$(call stamp,$(BUILD)/2_spares.odb $(FUNC_SDC) $(FLOW_SCRIPTS),)

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(call layout,flow/place.tcl,3_place,$(BUILD)/2_spares.odb)

place: $(BUILD)/3_place.odb

# CLOCK TREE
$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SCRIPTS),)

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(call layout,flow/cts.tcl,4_cts,$(BUILD)/3_place.odb)

cts: $(BUILD)/4_cts.odb

# ROUTING
$(BUILD)/route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SCRIPTS),)

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(call layout,flow/route.tcl,5_route,$(BUILD)/4_cts.odb)

route: $(BUILD)/5_route.odb

# FINISH
$(BUILD)/finish.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SCRIPTS),)

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	$(call layout,flow/finish.tcl,6_final,$(BUILD)/5_route.odb)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	python3 flow/gds.py --def $(BUILD)/6_final.def --out $@ --top $(TOP) --platform $(PLATFORM_DIR)

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/picture.tcl
	DEF=$(BUILD)/6_final.def PICTURE=$@ OUT_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/6_final_png.log 2>&1

$(BUILD)/spares.png: $(BUILD)/6_final.odb scripts/spares_picture.py
	python3 scripts/spares_picture.py $(BUILD)/6_final.def --lef-dir $(PLATFORM_DIR)/lef --out $@

finish: $(BUILD)/6_final.gds

picture: $(BUILD)/6_final.png

spares-picture: $(BUILD)/spares.png

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, so that the
# fast view never takes the slow clock-to-output.
VIEW_CORNERS := slow fast typical
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rxcorr_$(corner).lib)

$(BUILD)/rxcorr_%.lib: $(BUILD)/6_final.odb flow/views.tcl
	VIEW_CORNER=$* $(call layout,flow/views.tcl,6_views_$*,$(BUILD)/6_final.odb)

$(BUILD)/rxcorr.lef: $(BUILD)/6_final.odb flow/abstract.tcl flow/settings.tcl
	$(call layout,flow/abstract.tcl,6_abstract,$(BUILD)/6_final.odb)

$(BUILD)/rxcorr_lef.passed: $(BUILD)/rxcorr.lef scripts/check_floorplan.tcl flow/settings.tcl
	tclsh scripts/check_floorplan.tcl $(BUILD)/6_final.def -only abstract -abstract $(BUILD)/rxcorr.lef
	touch $@

$(BUILD)/pin_order.tsv: $(BUILD)/6_final.odb scripts/pin_order.tcl flow/pins.tcl
	tclsh scripts/pin_order.tcl $(BUILD)/6_final.def $@

# SIGN-OFF TIMER
# The stand-alone SDC and the view check run in the timer that sign-off
# uses, whose reading of reference pins the budgets must follow.
# $(1) script, $(2) log; the script's settings go ahead of the call.
timer = OUT_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	openroad -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null \
	|| { tail -20 $(2); exit 1; }

# STAND-ALONE SDC
# One file for each mode and corner, since each holds the mean clock
# arrival of its corner. The functional one brings the model's boundary SDC.
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
FUNC_HANDOFF_SDCS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/rxcorr_func_$(corner).sdc)
SHIFT_HANDOFF_SDCS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/rxcorr_shift_$(corner).sdc)
BOUNDARY_SDCS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SDC_DIR)/rxcorr_func_$(corner)_model.sdc)
HANDOFF_SDCS := $(FUNC_HANDOFF_SDCS) $(SHIFT_HANDOFF_SDCS)

$(FUNC_HANDOFF_SDCS): $(HANDOFF_SDC_DIR)/rxcorr_func_%.sdc: $(BUILD)/6_final.odb $(FUNC_SDC) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=func MODE_SDC=$(FUNC_SDC) VIEW_CORNER=$* HANDOFF_SDC=$@ BOUNDARY_SDC=$(@D)/rxcorr_func_$*_model.sdc \
	  $(call timer,scripts/handoff_sdc.tcl,$(@D)/rxcorr_func_$*.log)

$(BOUNDARY_SDCS): $(HANDOFF_SDC_DIR)/rxcorr_func_%_model.sdc: $(HANDOFF_SDC_DIR)/rxcorr_func_%.sdc
	@test -f $@

$(SHIFT_HANDOFF_SDCS): $(HANDOFF_SDC_DIR)/rxcorr_shift_%.sdc: $(BUILD)/6_final.odb $(SHIFT_SDC) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=shift MODE_SDC=$(SHIFT_SDC) VIEW_CORNER=$* HANDOFF_SDC=$@ \
	  $(call timer,scripts/handoff_sdc.tcl,$(@D)/rxcorr_shift_$*.log)

views: $(VIEW_LIBS) $(HANDOFF_SDCS) $(BOUNDARY_SDCS)

# VIEW CHECK
# Worst slack of each port group, flat with the mode SDC and with the
# stand-alone SDC, each with and without the reconvergence credit, and of
# the timing model in a top of its own with the boundary SDC.
VIEWS_DIR := $(BUILD)/views
VIEW_TOLERANCE_PS := 5

# $(1) corner, $(2) SDC, $(3) table, $(4) more settings
port_table = $(4) VIEW_CORNER=$(1) PORT_SDC=$(2) PORT_TABLE=$(3) \
	$(call timer,scripts/views/port_slack.tcl,$(basename $(3)).log)

# $(1) corner, $(2) Liberty, $(3) table
model_table = python3 scripts/views/model_top.py $(2) $(basename $(3))_top.v && \
	$(call port_table,$(1),$(HANDOFF_SDC_DIR)/rxcorr_func_$(1)_model.sdc,$(3), \
	MODEL_LIB=$(2) MODEL_LEF=$(BUILD)/rxcorr.lef MODEL_TOP=$(basename $(3))_top.v PORT_DETAIL=$(basename $(3))_ports.tsv)

define mode_tables
$(VIEWS_DIR)/$(1)_%_mode.tsv: $(BUILD)/6_final.odb $(2) scripts/views/port_slack.tcl
	@mkdir -p $$(@D)
	$$(call port_table,$$*,$(2),$$@,NOCREDIT_TABLE=$$(@:.tsv=_nocredit.tsv))

$(VIEWS_DIR)/$(1)_%_handoff.tsv: $(HANDOFF_SDC_DIR)/rxcorr_$(1)_%.sdc scripts/views/port_slack.tcl
	@mkdir -p $$(@D)
	$$(call port_table,$$*,$$<,$$@,NOCREDIT_TABLE=$$(@:.tsv=_nocredit.tsv) NOCREDIT_DETAIL=$$(@:.tsv=_nocredit_ports.tsv))
endef
$(eval $(call mode_tables,func,$(FUNC_SDC)))
$(eval $(call mode_tables,shift,$(SHIFT_SDC)))

$(VIEWS_DIR)/func_%_model.tsv: $(BUILD)/rxcorr_%.lib $(BUILD)/rxcorr.lef $(HANDOFF_SDC_DIR)/rxcorr_func_%_model.sdc \
		scripts/views/port_slack.tcl scripts/views/model_top.py
	@mkdir -p $(@D)
	$(call model_table,$*,$<,$@)

VIEW_TABLES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/func_$(corner)_model.tsv \
	$(foreach mode,func shift,$(VIEWS_DIR)/$(mode)_$(corner)_mode.tsv $(VIEWS_DIR)/$(mode)_$(corner)_handoff.tsv))

check-views: $(VIEW_TABLES)
	python3 scripts/views/compare.py --dir $(VIEWS_DIR) --corners $(VIEW_CORNERS) --tolerance $(VIEW_TOLERANCE_PS)

# The check must refuse a model with a scaled arc.
check-views-case: $(VIEW_TABLES)
	BUILD=$(BUILD) sh tests/cases/views_scaled_arc/run.sh

# The model writer gives some port arcs beyond the view check's tolerance
# (pending list). Until it is mended, each of them must at least lie on the
# safe side, with less slack in the model than in flat timing.
check-view-side: $(VIEW_TABLES)
	python3 scripts/views/safe_side.py --dir $(VIEWS_DIR) --corners $(VIEW_CORNERS) --tolerance $(VIEW_TOLERANCE_PS)
	BUILD=$(BUILD) sh tests/cases/view_side_optimistic/run.sh

# UNIT DERATES
# The timing model written and the flat timing read with every derate at
# 1.0. A gap that stays is not a derate counted twice.
UNIT_DIR := $(BUILD)/views_unit
UNIT_TABLES := $(foreach corner,$(VIEW_CORNERS),$(UNIT_DIR)/func_$(corner)_pair.tsv)
UNIT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(UNIT_DIR)/rxcorr_$(corner).lib $(UNIT_DIR)/func_$(corner)_model.sdc)
.SECONDARY: $(UNIT_VIEWS)

$(UNIT_DIR)/func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -E 's/(set_timing_derate -(early|late) -(cell|net)_delay) [0-9.]+/\1 1.0/' $< > $@
	@test $$(grep -c 'set_timing_derate.* 1.0' $@) -eq 6

$(UNIT_DIR)/rxcorr_%.lib: $(UNIT_DIR)/func.sdc $(BUILD)/6_final.odb flow/views.tcl
	VIEW_CORNER=$* VIEW_SDC=$< VIEW_OUT=$(UNIT_DIR) $(call layout,flow/views.tcl,views_unit/views_$*,$(BUILD)/6_final.odb)

$(UNIT_DIR)/func_%_model.sdc: $(UNIT_DIR)/func.sdc $(BUILD)/6_final.odb scripts/handoff_sdc.tcl
	HANDOFF_MODE=func MODE_SDC=$< VIEW_CORNER=$* HANDOFF_SDC=$(UNIT_DIR)/func_$*.sdc BOUNDARY_SDC=$@ \
	  $(call timer,scripts/handoff_sdc.tcl,$(UNIT_DIR)/func_$*_sdc.log)

$(UNIT_DIR)/func_%_pair.tsv: $(UNIT_DIR)/rxcorr_%.lib $(UNIT_DIR)/func_%_model.sdc $(BUILD)/rxcorr.lef \
		scripts/views/port_slack.tcl scripts/views/model_top.py scripts/views/pair.py
	$(call port_table,$*,$(UNIT_DIR)/func.sdc,$(UNIT_DIR)/func_$*_flat.tsv, \
	  NOCREDIT_TABLE=$(UNIT_DIR)/func_$*_flat_nocredit.tsv NOCREDIT_DETAIL=$(UNIT_DIR)/func_$*_flat_ports.tsv)
	python3 scripts/views/model_top.py $< $(UNIT_DIR)/func_$*_model_top.v
	$(call port_table,$*,$(UNIT_DIR)/func_$*_model.sdc,$(UNIT_DIR)/func_$*_model.tsv, \
	  MODEL_LIB=$< MODEL_LEF=$(BUILD)/rxcorr.lef MODEL_TOP=$(UNIT_DIR)/func_$*_model_top.v PORT_DETAIL=$(UNIT_DIR)/func_$*_model_ports.tsv)
	python3 scripts/views/pair.py $(UNIT_DIR)/func_$*_flat_ports.tsv $(UNIT_DIR)/func_$*_model_ports.tsv > $@

view-unit-derate: $(UNIT_TABLES)
	@for table in $(UNIT_TABLES); do echo "$$table"; awk -F'\t' 'NR == 1 || $$5 + 0 > 2 || $$5 + 0 < -2' $$table; done

# One model against the flat tables, without rebuilding them: VIEW_CORNER,
# MODEL_LIB and MODEL_TABLE.
view-model-table:
	@mkdir -p $(dir $(MODEL_TABLE))
	$(call model_table,$(VIEW_CORNER),$(MODEL_LIB),$(MODEL_TABLE))

# HAND-OFF
# Views copied under their own names; further views can be appended.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/rxcorr.lef $(VIEW_LIBS) $(BUILD)/pin_order.tsv $(HANDOFF_SDCS) $(BOUNDARY_SDCS)

# The clock and latency checks take minutes, so the hand-off takes their
# results where they are current for the final layout and runs them where
# they are missing or older.
handoff: handoff-views

handoff-views: $(BUILD)/6_final.gds $(BUILD)/rxcorr_lef.passed $(HANDOFF_VIEWS)
	@test -f $(CLOCK_DIR)/layout.txt \
	  && test "$$(cat $(CLOCK_DIR)/layout.txt)" = "$(BUILD)/6_final.def $(BUILD)/6_final.spef" \
	  && test $(CLOCK_DIR)/layout.txt -nt $(BUILD)/6_final.def && test $(CLOCK_DIR)/layout.txt -nt $(BUILD)/6_final.spef \
	  || $(MAKE) --no-print-directory -f scripts/checks/checks.mk BUILD=$(BUILD) CHECK_DIR=$(CHECK_DIR) THREADS=$(THREADS) check-clocks
	@grep -qxF $(BUILD)/6_final.v $(LATENCY_DIR)/bench.f \
	  && test $(LATENCY_DIR)/workload.log -nt $(BUILD)/6_final.v && test $(LATENCY_DIR)/divider.log -nt $(BUILD)/6_final.v \
	  || $(MAKE) --no-print-directory -f scripts/checks/checks.mk BUILD=$(BUILD) CHECK_DIR=$(CHECK_DIR) \
	       CHECK_BENCH="$(CHECK_BENCH)" THREADS=$(THREADS) check-latency
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/latency
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(BUILD)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(BUILD)/6_final.spef $(HANDOFF)/$(TOP).spef
	cp $(HANDOFF_VIEWS) $(HANDOFF)/
	python3 scripts/checks/clock_judge.py $(CLOCK_DIR) --sdc $(FUNC_SDC) $(SHIFT_SDC) --out $(HANDOFF)/crossings \
	  > $(HANDOFF)/clock_report.txt || { cat $(HANDOFF)/clock_report.txt; exit 1; }
	cp $(LATENCY_DIR)/workload.log $(LATENCY_DIR)/divider.log $(HANDOFF)/latency/
	python3 scripts/checks/latency_judge.py $(HANDOFF)/latency/workload.log $(HANDOFF)/latency/divider.log \
	  > $(HANDOFF)/latency_report.txt || { cat $(HANDOFF)/latency_report.txt; exit 1; }
	ls -l $(HANDOFF)

# EQUIVALENCE
# The netlist of a layout stage, scan included, against the RTL with scan_en
# held low and the scan outputs taken off both sides. CI checks the placed
# netlist; EQ_STAGE=6_final checks the routed one.
EQ_STAGE ?= 3_place
EQ_WORK := $(BUILD)/equivalence/$(EQ_STAGE)
EQ_HINTS ?= $(BUILD)/stages

$(BUILD)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	$(call export_netlist,$<,$@)

$(EQ_WORK).stamp: $(BUILD)/$(EQ_STAGE).v FORCE
	$(call stamp,$(BUILD)/$(EQ_STAGE).v $(RTL_FILES) tools/tools.mk scripts/drop_port.py,$(EQ_WALL))

$(EQ_WORK)/passed: $(EQ_WORK).stamp
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	cp -r $(EQ_HINTS) $(EQ_WORK)/in/stages
	python3 scripts/drop_port.py $(BUILD)/$(EQ_STAGE).v $(EQ_WORK)/in/net.v $(TOP) scan_out
	$(eq_reference)
	$(eq_job)
	$(eq_run)
	touch $@

equivalence: $(EQ_WORK)/passed

# RELEASE 1.1 FLOORPLAN
# Sign-off's frozen table holds the ports, pins, pin order and outline to
# release 1.1's floorplan, which is built here from its release commit.
RELEASE_1_1 := 7cbab74
PREVIOUS := build/release-1.1
PREVIOUS_DEF := $(PREVIOUS)/build/rxcorr/2_floorplan.def

$(PREVIOUS_DEF):
	rm -rf $(PREVIOUS)
	mkdir -p $(PREVIOUS)
	git archive $(RELEASE_1_1) | tar -x -C $(PREVIOUS)
	$(MAKE) -C $(PREVIOUS) --no-print-directory floorplan THREADS=$(THREADS)

previous-floorplan: $(PREVIOUS_DEF)

# SIGN-OFF
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

layout-checks: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -D stage=place -D layout=$(BUILD)/3_place --only placement,macros,grid

check-floorplan: $(BUILD)/3_place.odb
	tclsh scripts/check_floorplan.tcl $(BUILD)/3_place.def -floorplan $(BUILD)/2_floorplan.def -used $(SPARE_USED)

# The spare and endpoint checks on the placed layout, for CI.
check-spares-place: $(BUILD)/3_place.odb
	$(MAKE) --no-print-directory check-spares check-spares-case check-endpoints CHECK_DEF=$(BUILD)/3_place.def \
	  CHECK_DIR=build/checks/place

# The sign-off command, then the project's own checks, which run even when
# the command fails so that one run shows every open item. The view check
# runs three one-thread timers side by side. SIGNOFF_FLAGS passes --record or
# --release to the command.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/1_synth.v $(BUILD)/6_final.gds $(PREVIOUS_DEF)
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory release-checks || status=1; \
	exit $$status

release-checks:
	status=0; \
	$(MAKE) -k checks check-spares check-endpoints CHECK_CHAINS=scripts/checks/scan_chains.tsv || status=1; \
	$(MAKE) --no-print-directory equivalence EQ_STAGE=6_final || status=1; \
	$(MAKE) -k check-cases check-spares-case check-floorplan-case check-masks-case bench-case bench-cancel ring16 ring16-case \
	  prove-mutant prove-mutant-case check-handshake check-handshake-case || status=1; \
	$(MAKE) -k -j3 THREADS=1 check-views || status=1; \
	$(MAKE) -k check-views-case check-view-side || status=1; \
	exit $$status

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Every run of the bench in the simulator, with the period that sign-off adds.
DESIGN_JSON ?= design.json
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SEED ?= 1

sim:
	@mkdir -p $(BUILD)/sim
	@python3 -c 'import json; b = json.load(open("$(DESIGN_JSON)")); print("\n".join(b["bench"]["files"] + b["files"]))' > $(BUILD)/bench.f
	@for run in $(BENCH_RUNS); do \
	  log=$(BUILD)/sim/$$(echo $$run | tr -c 'A-Za-z0-9\n' _).log; \
	  $(call simulate,$$(echo $$run | tr , ' ') +period_ns=$(PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run, see $$log"; exit 1; \
	  fi; \
	done

# PLANTED MUTE FAULTS
# The mute run must fail on two faults planted in a copy of the RTL: a
# staging clear at the reset's assertion and a mask taken before the tag's
# frame.
CASE_SRC := build/checks/src
CASE_COPIED := design.json $(RTL_FILES) model/rxcorr_model.sv $(sort $(wildcard tb/*.sv tb/models/*.sv))

bench-case: $(CASE_COPIED)
	rm -rf $(CASE_SRC)
	mkdir -p $(CASE_SRC)
	cp --parents $(CASE_COPIED) $(CASE_SRC)/
	sh tests/cases/mute_rtl_faults/run.sh $(CASE_SRC) $(call case_sim,+period_ns=$(PERIOD_NS))

# PLANTED CANCEL FAULTS
# The cancel run must pass on the design and fail on three faults planted in
# copies of the RTL: a ring reset alone that leaves an apply standing, loads
# held from the fall of ring_rst_n, and an apply in the first clk_ring cycle
# after the ring's release taken back by the core.
bench-cancel: $(CASE_COPIED)
	sh tests/cases/cancel_kept_request/run.sh $(call case_sim,+period_ns=$(PERIOD_NS))
	sh tests/cases/cancel_held_load/run.sh $(call case_sim,+period_ns=$(PERIOD_NS))
	sh tests/cases/cancel_late_follow/run.sh $(call case_sim,+period_ns=$(PERIOD_NS))

# RING OF SIXTEEN
# Sixteen slices chained by their ring ports, in the simulator.
RING_DIR := build/ring16
RING_THREADS ?= 1
RING_FILES := $(wildcard tb/models/*.sv) model/rxcorr_model.sv $(RTL_FILES) tb/tb_ring16.sv

$(RING_DIR)/bench.f: $(RING_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(RING_FILES) > $@

ring16: $(RING_DIR)/bench.f
	@$(call ring_sim,$<,+period_ns=$(PERIOD_NS)) > $(RING_DIR)/ring16.log 2>&1; status=$$?; \
	grep -E '^(SUMMARY|FIGURE)' $(RING_DIR)/ring16.log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(RING_DIR)/ring16.log && ! grep -q 'BENCH FAIL' $(RING_DIR)/ring16.log; then \
	  echo "pass ring16"; \
	else \
	  echo "FAIL ring16, see $(RING_DIR)/ring16.log"; exit 1; \
	fi

# The ring bench must refuse a firing that comes before slice 15 takes the apply.
ring16-case: $(RING_DIR)/bench.f
	sh tests/cases/ring16_late_apply/run.sh $(call ring_sim,$<,+period_ns=$(PERIOD_NS))

ci: bench bench-case bench-cancel place equivalence early layout-checks check-floorplan check-floorplan-case check-spares-place ring16 ring16-case \
	check-handshake check-handshake-case

# The floorplan check must refuse a pin on the wrong side, an outline that
# is not the frozen one, a failed grid via, a supply pad on a reserved M7
# track, a spare group with one flop and a used spare flop on no chain.
check-floorplan-case: $(BUILD)/3_place.odb
	sh tests/cases/floorplan_pins/run.sh
	BUILD=$(BUILD) sh tests/cases/floorplan_outline/run.sh
	sh tests/cases/grid_vias/run.sh
	sh tests/cases/reserved_track/run.sh
	BUILD=$(BUILD) SPARE_USED=$(SPARE_USED) sh tests/cases/floorplan_spare_flop/run.sh
	BUILD=$(BUILD) SPARE_USED=$(SPARE_USED) sh tests/cases/floorplan_used_flop/run.sh

# MUTANT 95
# The decimator with the sequence bit of the sign-off's mutant 95 against the design, with
# the correlator's stream rules proved on the units that produce them (Yosys, sby and ABC).
# The case must show a late sequence bit and a leaking one failing.
MUTANT_CASE := tests/cases/mutant_pair_second

prove-mutant:
	sh formal/prove_mutant.sh $(MUTANT_CASE)/mutant_95.patch build/formal/mutant_95

prove-mutant-case:
	sh $(MUTANT_CASE)/run.sh

clean:
	rm -rf $(BUILD)
