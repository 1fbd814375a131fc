# ============================================================================
# Makefile : rohc_top from RTL to GDS and hand-off views
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DESIGN_TOP   := rohc_top
RTL_DIR      ?= rtl
BUILD        ?= build
B            := $(BUILD)/$(DESIGN_TOP)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS  ?= RVT LVT
SDC_FUNC     := constraints/rohc_top_func.sdc
SDC_SHIFT    := constraints/rohc_top_shift.sdc

RTL_SOURCES  := $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_FILES    := $(RTL_DIR)/rohc_pkg.sv $(filter-out %/rohc_pkg.sv,$(filter %_pkg.sv,$(RTL_SOURCES))) \
                $(filter-out %_pkg.sv,$(RTL_SOURCES))

LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
vt_lib_files  = $(foreach vt,$(2),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
lib_files     = $(call vt_lib_files,$(1),$(VT_FLAVOURS))
SYNTH_LIBS   := $(call lib_files,SS) $(LIB_DIR)/fakeram_256x128.lib
# The layout also holds the clock tree's SLVT buffers (flow/settings.tcl).
LAYOUT_VTS   := $(sort $(VT_FLAVOURS) SLVT)
LAYOUT_LIBS  := $(call vt_lib_files,SS,$(LAYOUT_VTS)) $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS     := $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

FLOW_COMMON  := flow/setup.tcl flow/settings.tcl $(SDC_FUNC)

export DESIGN_TOP PLATFORM_DIR VT_FLAVOURS SDC_FUNC SDC_SHIFT THREADS RTL_FILES SYNTH_LIBS
export BUILD_DIR := $(B)
export SYNTH_DIR := $(B)/synth

.PHONY: macro-edge-drc macro-edge-drc-bad eco-macro-edge-drc signoff-base signoff-eco base-checks macro-hold eco eco-checks eco-scan-shift eco-xcheck-netlist eco-clock-report eco-vt-share eco-touch eco-equiv eco-views eco-signoff picture congestion-picture signoff ci ci-function xcheck xcheck-netlist xcheck-bad vt-share random-start all synth floorplan place cts route finish views ci-flow signoff-early \
        check-floorplan check-floorplan-bad check-constraints clock-report \
        equiv-synth equiv-placed scan-shift scan-shift-final scan-shift-bad model vectors stress-vectors depth-sweep clean FORCE

all: finish views

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A key file is rewritten only when the content of a stage's inputs or its
# settings change, and each stage depends on its key, so make redoes a stage
# for a changed input, never for a touched one.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a command into a log, and shows the log's end when it fails.
define logged
	@mkdir -p $(B)/logs
	@echo "$(2)"
	@$(1) > $(B)/logs/$(2).log 2>&1 || { tail -n 40 $(B)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(B)/synth/synth.v

$(B)/keys/synth: FORCE
	$(call content_key,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(SYNTH_LIBS) $(synth_run))

$(B)/synth/synth.v: $(B)/keys/synth
	@rm -rf $(B)/synth && mkdir -p $(B)/synth
	$(call logged,$(synth_run),1_synth)
	$(call logged,$(call synth_ref,$(B)/synth/reference.v),1_reference)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(B)/2_2_pdn.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_route.odb
finish: $(B)/6_final.gds

$(B)/keys/1_floorplan: $(B)/synth/synth.v FORCE
	$(call content_key,$< flow/floorplan.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/1_floorplan.odb: $(B)/keys/1_floorplan
	$(call logged,NETLIST=$(B)/synth/synth.v $(call pnr_run,flow/floorplan.tcl),2_floorplan)

$(B)/keys/2_1_scan: $(B)/1_floorplan.odb FORCE
	$(call content_key,$< flow/scan_swap.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/2_1_scan.odb: $(B)/keys/2_1_scan
	$(call logged,STAGE_IN=$(B)/1_floorplan.odb $(call pnr_run,flow/scan_swap.tcl),2_1_scan)

$(B)/keys/2_2_pdn: $(B)/2_1_scan.odb FORCE
	$(call content_key,$< flow/pdn.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/2_2_pdn.odb: $(B)/keys/2_2_pdn
	$(call logged,STAGE_IN=$(B)/2_1_scan.odb $(call pnr_run,flow/pdn.tcl),2_2_pdn)

$(B)/keys/3_1_global: $(B)/2_2_pdn.odb FORCE
	$(call content_key,$< flow/place_global.tcl flow/scan_stitch.tcl flow/scan_procs.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/3_1_global.odb: $(B)/keys/3_1_global
	$(call logged,STAGE_IN=$(B)/2_2_pdn.odb $(call pnr_run,flow/place_global.tcl),3_1_global)

$(B)/keys/3_place: $(B)/3_1_global.odb FORCE
	$(call content_key,$< flow/place.tcl flow/report.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/3_place.odb: $(B)/keys/3_place
	$(call logged,STAGE_IN=$(B)/3_1_global.odb $(call pnr_run,flow/place.tcl),3_place)

$(B)/keys/4_cts: $(B)/3_place.odb FORCE
	$(call content_key,$< flow/cts.tcl flow/scan_reorder.tcl flow/scan_procs.tcl flow/report.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/4_cts.odb: $(B)/keys/4_cts
	$(call logged,STAGE_IN=$(B)/3_place.odb $(call pnr_run,flow/cts.tcl),4_cts)

$(B)/keys/5_route: $(B)/4_cts.odb FORCE
	$(call content_key,$< flow/route.tcl flow/stack_clear.tcl flow/stack_cuts_common.tcl flow/report.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/5_route.odb: $(B)/keys/5_route
	$(call logged,STAGE_IN=$(B)/4_cts.odb $(call pnr_run,flow/route.tcl),5_route)

$(B)/keys/5_2_repair: $(B)/5_route.odb FORCE
	$(call content_key,$< flow/route_repair.tcl flow/report.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/5_2_repair.odb: $(B)/keys/5_2_repair
	$(call logged,STAGE_IN=$(B)/5_route.odb $(call pnr_run,flow/route_repair.tcl),5_2_repair)

$(B)/keys/5_3_hold: $(B)/5_2_repair.odb FORCE
	$(call content_key,$< flow/route_hold.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/5_3_hold.odb: $(B)/keys/5_3_hold
	$(call logged,VIEW_CORNER=FF STAGE_OUT=5_3_hold STAGE_IN=$(B)/5_2_repair.odb $(call pnr_run,flow/route_hold.tcl),5_3_hold)

$(B)/keys/6_final: $(B)/5_3_hold.odb FORCE
	$(call content_key,$< flow/finish.tcl flow/stack_cuts.tcl flow/stack_cuts_common.tcl flow/report.tcl scripts/merge_gds.py $(FLOW_COMMON),$(VT_FLAVOURS))
$(B)/6_final.odb: $(B)/keys/6_final
	$(call logged,STAGE_IN=$(B)/5_3_hold.odb $(call pnr_run,flow/finish.tcl),6_final)

$(B)/6_final.gds: $(B)/6_final.odb
	$(call logged,klayout -zz -r scripts/merge_gds.py -rd def_file=$(B)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" -rd gds_files="$(CELL_GDS)",6_gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_CORNERS := SS TT FF

views: $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN_TOP).$(shell echo $(corner) | tr A-Z a-z).lib)

$(B)/views/$(DESIGN_TOP).%.lib: $(B)/6_final.odb
	$(call logged,VIEW_CORNER=$(shell echo $* | tr a-z A-Z) STAGE_IN=$< $(call pnr_run,flow/views.tcl),7_views_$*)

clock-report: $(B)/6_final.odb
	$(call logged,STAGE_IN=$< SPEF=$(B)/6_final.spef $(call pnr_run,flow/clock_report.tcl),clock_report)
	$(call logged,VIEW_CORNER=TT STAGE_IN=$< SPEF=$(B)/6_final.spef $(call pnr_run,flow/clock_report.tcl),clock_report_tt)
	@cat $(B)/reports/clock_ports.txt $(B)/reports/clock_ports_tt.txt

# Clock lead and hold slack at the SRAM inputs, one corner a session
macro-hold: $(B)/6_final.odb
	$(call logged,VIEW_CORNER=SS STAGE_IN=$< SPEF=$(B)/6_final.spef $(call pnr_run,flow/macro_hold.tcl),macro_hold_ss)
	$(call logged,VIEW_CORNER=FF STAGE_IN=$< SPEF=$(B)/6_final.spef $(call pnr_run,flow/macro_hold.tcl),macro_hold_ff)
	@tail -q -n 1 $(B)/reports/macro_hold_ss.txt $(B)/reports/macro_hold_ff.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(B)/3_1_global.odb
	$(call logged,STAGE_IN=$< $(call pnr_run,flow/check_floorplan.tcl),check_floorplan)
	@grep '^check:' $(B)/logs/check_floorplan.log

# The check must fail on a floorplan that breaks its targets.
check-floorplan-bad: $(B)/3_1_global.odb
	@STAGE_IN=$< STAGE_OUT=$(B)/bad_floorplan.odb $(call pnr_run,flow/break_floorplan.tcl) > $(B)/logs/break_floorplan.log 2>&1
	@if STAGE_IN=$(B)/bad_floorplan.odb $(call pnr_run,flow/check_floorplan.tcl) > $(B)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed a broken floorplan"; exit 1; fi
	@grep '^check: ' $(B)/logs/check_floorplan_bad.log | grep -v 'chain\|utilization'
	@echo "check-floorplan failed on the broken floorplan, as it must"

check-constraints: $(B)/3_1_global.odb
	$(call logged,STAGE_IN=$< $(call pnr_run,flow/check_constraints.tcl),check_constraints)
	@if grep -E '$(PNR_UNMATCHED)' $(B)/logs/check_constraints.log; then \
	  echo "a constraint matches nothing"; exit 1; fi
	@if grep -i '$(PNR_UNCONSTRAINED)' $(B)/logs/check_constraints.log; then \
	  echo "unconstrained endpoints"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

LEC_DIR   = $(realpath $(BUILD))/$(DESIGN_TOP)/equiv
comma    := ,
empty    :=
space    := $(empty) $(empty)
# A placed netlist may hold SLVT cells, so the job reads every flavour.
LEC_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(LAYOUT_LIBS),'$(lib)'))

# $(1): job name, $(2): netlist to prove against the RTL
define lec_job
	@rm -rf $(LEC_DIR)/$(1) && mkdir -p $(LEC_DIR)/$(1)/ref $(LEC_DIR)/$(1)/net
	@cp $(B)/synth/reference.v $(B)/synth/reference.v.boxes $(LEC_DIR)/$(1)/ref/
	@cp -r $(B)/synth/stages $(LEC_DIR)/$(1)/hints
	@cp $(2) $(LEC_DIR)/$(1)/net/netlist.v
	@sed -e "s|@NETLIST@|'net/netlist.v'|" -e "s|@TOP@|$(DESIGN_TOP)|" \
	  -e "s|@LIBS@|$(LEC_LIBS)|" \
	  -e "s|@BUDGET@|$(LEC_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv_job.yaml.in > $(LEC_DIR)/$(1)/job.yaml
	$(call logged,$(call lec_run,$(LEC_DIR)/$(1)),equiv_$(1))
endef

equiv-synth: $(B)/synth/synth.v
	$(call lec_job,synth,$(B)/synth/synth.v)

$(B)/3_1_global.v: $(B)/3_1_global.odb
	$(call logged,STAGE_IN=$< NETLIST_OUT=$@ NETLIST_EQUIV=$(B)/3_1_global.equiv.v $(call pnr_run,flow/netlist.tcl),3_1_netlist)

equiv-placed: $(B)/3_1_global.v
	$(call lec_job,placed,$(B)/3_1_global.equiv.v)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift: $(B)/3_1_global.v
	$(call logged,python3 scripts/scan_shift.py --netlist $< --top $(DESIGN_TOP) --work $(B)/scan_shift,scan_shift)
	@tail -n 3 $(B)/logs/scan_shift.log

# The chains are ordered again once the clock trees stand, so the routed
# netlist is flushed too.
scan-shift-final: $(B)/6_final.v
	$(call logged,python3 scripts/scan_shift.py --netlist $< --top $(DESIGN_TOP) --work $(B)/scan_shift_final,scan_shift_final)
	@tail -n 3 $(B)/logs/scan_shift_final.log

# The flush must fail on a netlist with one chain cut.
scan-shift-bad: $(B)/3_1_global.v
	@if python3 scripts/scan_shift.py --netlist $< --top $(DESIGN_TOP) --work $(B)/scan_shift_bad --break-chain 3 \
	  > $(B)/logs/scan_shift_bad.log 2>&1; then echo "the flush passed a broken chain"; exit 1; fi
	@tail -n 3 $(B)/logs/scan_shift_bad.log
	@echo "the flush failed on the broken chain, as it must"

# ----------------------------------------------------------------------------
# M4 spacing at the SRAM macros' pin edges
# ----------------------------------------------------------------------------

# The sign-off deck counts the macros' pins as metal and fires inside the
# macro abstract itself, so this check judges the design's metal against it.
macro-edge-drc: $(B)/6_final.gds
	python3 scripts/macro_edge_drc.py $<

# The check must fail on a wire planted 30 nm from a macro pin.
macro-edge-drc-bad: $(B)/6_final.gds
	@if python3 scripts/macro_edge_drc.py $< --plant > $(B)/logs/macro_edge_drc_bad.log 2>&1; then \
	  echo "the check passed a planted wire"; exit 1; fi
	@tail -n 4 $(B)/logs/macro_edge_drc_bad.log
	@echo "the check failed on the planted wire, as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

$(B)/placed.def: $(B)/3_1_global.odb
	@cp $(B)/3_1_global.def $@

signoff-early: $(B)/placed.def
	@if [ -f signoff/$(DESIGN_TOP).toml ]; then signoff run signoff/$(DESIGN_TOP).toml --early $<; \
	else echo "signoff/$(DESIGN_TOP).toml is missing"; exit 1; fi

# The test command of the README: the function checks of sign-off, the
# vectors against their generator, and the flow through global placement.
# The two halves run side by side, on 4 and 8 threads.
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-function
	python3 model/gen_vectors.py --check
	python3 model/gen_stress.py --check

ci-flow: $(B)/3_1_global.odb
	$(MAKE) check-constraints
	$(MAKE) check-floorplan
	$(MAKE) equiv-placed
	$(MAKE) signoff-early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include tools/sim.mk

xcheck:
	scripts/reset_xcheck.sh --build $(B)/xcheck

xcheck-netlist: $(B)/6_final.v
	scripts/reset_xcheck.sh --netlist $< --build $(B)/xcheck_netlist

# The check must fail on a copy of the RTL with one reset removed.
xcheck-bad:
	@s=0; scripts/reset_xcheck.sh --plant --build $(B)/xcheck_bad || s=$$?; \
	if [ $$s != 1 ]; then echo "the check did not fail on the planted fault (exit $$s)"; exit 1; fi
	@echo "xcheck failed on the planted fault, as it must"

# Rate and latency of the decompressor's known misses, and of each study of
# the seed path applied to a copy of the RTL
known-misses:
	scripts/bench_figures.sh --build $(BUILD)/bench_figures

# The studies were made on the RTL of release 1.0
STUDY_BASE := 9a332d8

seed-study-%: studies/seed/%.patch
	scripts/bench_figures.sh --patch $< --base $(STUDY_BASE) --build $(BUILD)/studies/$*/known
	scripts/bench_figures.sh --patch $< --base $(STUDY_BASE) --build $(BUILD)/studies/$*/all --all

# Every bench run with seeds 1 to SEEDS
SEEDS ?= 20
bench-seeds:
	scripts/bench_figures.sh --seeds $(SEEDS) --build $(BUILD)/bench_seeds

# Every bench run at each window depth of DEPTHS, with the cases written by
# the model at that depth. A run without a pass line counts as failed.
DEPTHS     ?= 3 8
BENCH_RUNS := vectors loopback errors ts static_change long_ir backpressure resets axi workload rate stress
depth-sweep:
	@failed=""; \
	for depth in $(DEPTHS); do \
	  rm -rf $(BUILD)/depth_$$depth; \
	  scripts/bench_figures.sh --depth $$depth --build $(BUILD)/depth_$$depth; \
	  for run in $(BENCH_RUNS); do \
	    grep -q "^$$run: BENCH PASS" $(BUILD)/depth_$$depth/figures.txt 2>/dev/null || failed="$$failed depth_$$depth/$$run"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "make depth-sweep failed in:$$failed"; exit 1; fi

# The rate and errors runs in four states, on the RTL and on a patched copy
four-state-misses:
	scripts/bench_figures.sh --four-state --build $(BUILD)/bench_four_state

# The rate and errors runs from random start states 1 to STARTS of every
# register and macro row, as a power-up leaves them before reset
STARTS ?= 3
random-start:
	scripts/bench_figures.sh --random-start $(STARTS) --build $(BUILD)/bench_random_start

four-state-study-%: studies/seed/%.patch
	scripts/bench_figures.sh --four-state --patch $< --base $(STUDY_BASE) --build $(BUILD)/studies/$*/four_state

vt-share: $(B)/6_final.def
	scripts/vt_share.py $<

# ----------------------------------------------------------------------------
# ECO to the faster revision (952.32 MHz)
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed database and writes its own folder;
# the base's RTL, scripts and database stay as they are.
E           := $(BUILD)/$(DESIGN_TOP)_eco
ECO_PERIODS := CORE_PERIOD_PS=1050.06 AXI_PERIOD_PS=2100.12

eco: $(E)/6_final.gds

$(E)/keys/eco_1: $(B)/6_final.odb FORCE
	$(call content_key,$< flow/eco.tcl flow/report.tcl $(FLOW_COMMON),$(VT_FLAVOURS) $(ECO_PERIODS))
$(E)/eco_1.odb: $(E)/keys/eco_1
	$(call logged,$(ECO_PERIODS) ECO_ROUND=1 BUILD_DIR=$(E) STAGE_IN=$(B)/6_final.odb $(call pnr_run,flow/eco.tcl),eco_1)

$(E)/keys/eco_1_hold: $(E)/eco_1.odb FORCE
	$(call content_key,$< flow/route_hold.tcl $(FLOW_COMMON),$(VT_FLAVOURS) $(ECO_PERIODS))
$(E)/eco_1_hold.odb: $(E)/keys/eco_1_hold
	$(call logged,$(ECO_PERIODS) VIEW_CORNER=FF BUILD_DIR=$(E) STAGE_OUT=eco_1_hold STAGE_IN=$(E)/eco_1.odb $(call pnr_run,flow/route_hold.tcl),eco_1_hold)

$(E)/keys/6_final: $(E)/eco_1_hold.odb FORCE
	$(call content_key,$< flow/finish.tcl flow/stack_cuts.tcl flow/stack_cuts_common.tcl flow/report.tcl $(FLOW_COMMON),$(VT_FLAVOURS) $(ECO_PERIODS))
$(E)/6_final.odb: $(E)/keys/6_final
	$(call logged,$(ECO_PERIODS) BUILD_DIR=$(E) STAGE_IN=$(E)/eco_1_hold.odb $(call pnr_run,flow/finish.tcl),eco_final)

$(E)/6_final.gds: $(E)/6_final.odb
	$(call logged,klayout -zz -r scripts/merge_gds.py -rd def_file=$(E)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" -rd gds_files="$(CELL_GDS)",eco_gds)

eco-clock-report: $(E)/6_final.odb
	$(call logged,$(ECO_PERIODS) BUILD_DIR=$(E) STAGE_IN=$< SPEF=$(E)/6_final.spef $(call pnr_run,flow/clock_report.tcl),eco_clock_report)
	$(call logged,$(ECO_PERIODS) VIEW_CORNER=TT BUILD_DIR=$(E) STAGE_IN=$< SPEF=$(E)/6_final.spef $(call pnr_run,flow/clock_report.tcl),eco_clock_report_tt)
	@cat $(E)/reports/clock_ports.txt $(E)/reports/clock_ports_tt.txt

eco-vt-share: $(E)/6_final.def
	scripts/vt_share.py $<

eco-touch: $(E)/6_final.odb
	scripts/eco_touch.py $(B)/6_final.def $(E)/6_final.def

$(E)/6_final.equiv.v: $(E)/6_final.odb
	$(call logged,STAGE_IN=$< NETLIST_OUT=$(E)/6_final.netlist.v NETLIST_EQUIV=$@ $(call pnr_run,flow/netlist.tcl),eco_netlist)

eco-equiv: $(E)/6_final.equiv.v
	$(call lec_job,eco,$<)

eco-views: $(foreach corner,$(VIEW_CORNERS),$(E)/views/$(DESIGN_TOP).$(shell echo $(corner) | tr A-Z a-z).lib)

$(E)/views/$(DESIGN_TOP).%.lib: $(E)/6_final.odb
	$(call logged,$(ECO_PERIODS) BUILD_DIR=$(E) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) STAGE_IN=$< $(call pnr_run,flow/views.tcl),eco_views_$*)

# The project's own checks on the revision's routed netlist
eco-scan-shift: $(E)/6_final.odb
	$(call logged,python3 scripts/scan_shift.py --netlist $(E)/6_final.v --top $(DESIGN_TOP) --work $(E)/scan_shift_final,eco_scan_shift)
	@tail -n 3 $(B)/logs/eco_scan_shift.log

eco-xcheck-netlist: $(E)/6_final.odb
	scripts/reset_xcheck.sh --netlist $(E)/6_final.v --build $(E)/xcheck_netlist

eco-macro-edge-drc: $(E)/6_final.gds
	python3 scripts/macro_edge_drc.py $<

eco-checks: eco-scan-shift eco-xcheck-netlist eco-vt-share eco-clock-report eco-macro-edge-drc

signoff-eco: eco eco-views eco-touch eco-equiv
	signoff run signoff/$(DESIGN_TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN_TOP)_eco

eco-signoff:
	@failed=""; \
	for step in signoff-eco eco-checks; do $(MAKE) $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make eco-signoff failed in:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

picture: $(B)/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd png=$(B)/layout.png

congestion-picture: $(B)/4_cts.odb
	$(call logged,QT_QPA_PLATFORM=offscreen DEF=$(B)/4_cts.def PNG=$(B)/congestion.png openroad -exit scripts/congestion_picture.tcl,congestion_picture)

# Every result of both revisions from the RTL to the hand-off views, then the
# sign-off command and the project's own checks on each. Every step runs, and
# the target fails if any of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4

signoff-base: finish views clock-report macro-hold picture congestion-picture
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN_TOP)

base-checks: scan-shift scan-shift-final xcheck xcheck-netlist vt-share macro-edge-drc macro-edge-drc-bad

signoff:
	@failed=""; \
	for step in signoff-base base-checks signoff-eco eco-checks; do $(MAKE) $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed in:$$failed"; exit 1; fi; \
	echo "make signoff passed on both revisions"

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

model:
	model/run_models.sh

vectors:
	python3 model/gen_vectors.py --out tests/cases

stress-vectors:
	python3 model/gen_stress.py --out tests/cases/stress

clean:
	rm -rf $(B)

include flow/handoff.mk
