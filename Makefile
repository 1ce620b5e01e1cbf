# THREADS BY LEVEL
# Results repeat exactly at a given thread count, and the recorded runs use
# these: LEVEL_THREADS for every stage but the detailed routes, which run at
# LEVEL_ROUTE_THREADS. At 12 threads the slice's detailed route holds about
# 47 GiB at its peak, so a machine of 48 GiB needs swap space beside it.
rex_slice_THREADS ?= 8
rex_slice_ROUTE_THREADS ?= 12
chemung_rex_THREADS ?= 8
chemung_rex_ROUTE_THREADS ?= 12
# DETAILED ROUTE SETTINGS, by level
# LEVEL_ROUTE_END_ITER: the last pass of the detailed router's schedule that
#   the route stage runs (0: its first pass only; empty: all, until clean).
# LEVEL_ROUTE_SKIP: passes of the schedule that the route stage leaves out.
# LEVEL_ROUTE_ROUNDS: further rounds of detailed routing, each from the wires
#   of the round before and each in a process of its own. One number a round:
#   the last of the router's passes that it runs (flow/lib/reroute.tcl).
# LEVEL_ROUTE_REPAIR: 1 routes again, on the last route's database, every net
#   that it left in violation, moving a port clear of the supply vias at the
#   edge where a violation of its own net lies at its pin
#   (flow/lib/route_repair.tcl).
# LEVEL_ECO_REPAIR: 0 keeps the post-route stage to extraction and reports.
# LEVEL_ECO_VT: 1 follows the post-route stage with threshold swaps on failing
#   setup paths, made by the database so that every wire stays
#   (flow/lib/vt_swap.tcl).
# The slice's first pass takes about 30 minutes at 12 threads.
rex_slice_ROUTE_END_ITER ?=
rex_slice_ROUTE_SKIP ?= 1 2
rex_slice_ROUTE_ROUNDS ?=
rex_slice_ROUTE_REPAIR ?= 1
rex_slice_ECO_REPAIR ?= 0
rex_slice_ECO_VT ?= 1
chemung_rex_ROUTE_END_ITER ?=
chemung_rex_ROUTE_SKIP ?= 1 2
chemung_rex_ROUTE_ROUNDS ?= 25
chemung_rex_ROUTE_REPAIR ?= 1
chemung_rex_ECO_REPAIR ?= 0
chemung_rex_ECO_VT ?= 1
ENGINES ?= 4
BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys

export FLOW_HOME
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.PHONY: FORCE all help

all: rex_slice

help:
	@echo "Stages, in order, for LEVEL = rex_slice or chemung_rex:"
	@echo "  LEVEL-synth LEVEL-sdc LEVEL-floorplan LEVEL-pdn LEVEL-scan LEVEL-place"
	@echo "  LEVEL-cts LEVEL-grt LEVEL-route LEVEL-fill LEVEL-eco LEVEL-final"
	@echo "  rex_slice-views (abstract and timing views of the slice for the top)"
	@echo "  chemung_rex-views, handoff (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels)"
	@echo "  LEVEL (constraint check and placement), clean-LEVEL"
	@echo "  scan-shift reset-xcheck latency (checks on the final netlists)"
	@echo "Variables: LEVEL_THREADS, LEVEL_ROUTE_THREADS, ENGINES=$(ENGINES) (rex_slice only, 3 to 6)"
	@echo "  TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) (4_cts: the top's stages up to fill read the slice's tree-stage views)"

# LEVELS
rex_slice_DIR := $(BUILD)/rex_slice$(if $(filter-out 4,$(ENGINES)),/engines$(ENGINES))
rex_slice_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
rex_slice_PARAMS := ENGINES=$(ENGINES)
rex_slice_BLACKBOXES :=
rex_slice_VIEWS :=
rex_slice_FINAL_VIEWS :=
rex_slice_VIEW_ENV :=
rex_slice_FINAL_VIEW_ENV :=
rex_slice_CTS_LIB :=
rex_slice_GRT_LIB :=

# The top parses the slice's RTL but keeps rex_slice as a black box
chemung_rex_DIR := $(BUILD)/chemung_rex
chemung_rex_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
chemung_rex_PARAMS :=
chemung_rex_BLACKBOXES := rex_slice
chemung_rex_CTS_LIB := flow/lib/trunk.tcl flow/lib/hold.tcl
chemung_rex_GRT_LIB := flow/lib/hold.tcl

# The top's stages up to fill read the slice's views of TOP_SLICE_VIEWS, and
# its post-route and final stages those of the finished slice. With 4_cts the
# top is placed and routed beside the slice's own route.
TOP_SLICE_VIEWS ?= 6_final
SLICE_VIEW_FILES := rex_slice.lef rex_slice_slow.lib rex_slice_typical.lib rex_slice_fast.lib
slice_view_dir = $(BUILD)/rex_slice/views$(if $(filter-out 6_final,$(1)),_$(1))
chemung_rex_VIEWS := $(addprefix $(call slice_view_dir,$(TOP_SLICE_VIEWS))/,$(SLICE_VIEW_FILES))
chemung_rex_FINAL_VIEWS := $(addprefix $(call slice_view_dir,6_final)/,$(SLICE_VIEW_FILES))
chemung_rex_VIEW_ENV := SLICE_VIEW_DIR=$(call slice_view_dir,$(TOP_SLICE_VIEWS))
chemung_rex_FINAL_VIEW_ENV := SLICE_VIEW_DIR=$(call slice_view_dir,6_final)

CLOCK_PERIOD_PS := 888.9
PYTHON_EXE ?= python3
PYTHON ?= python3
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
rex_slice_LEFS :=
rex_slice_GDS :=
chemung_rex_LEFS := $(BUILD)/rex_slice/views/rex_slice.lef
chemung_rex_GDS := $(BUILD)/rex_slice/6_final.gds
FLOW_LIB := flow/lib/platform.tcl flow/lib/stage.tcl

# STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so make reruns a stage on content, never on file dates alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES
define level_rules
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-sdc: $$($(1)_DIR)/reports/sdc.done
$(1)-floorplan: $$($(1)_DIR)/2_1_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/2_2_pdn.odb
$(1)-scan: $$($(1)_DIR)/2_3_scan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb $$($(1)_DIR)/reports/3_place.png
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-grt: $$($(1)_DIR)/5_1_grt.odb
$(1)-route: $$($(1)_DIR)/5_2_route.odb
$(1)-fill: $$($(1)_DIR)/5_3_fill.odb
$(1)-eco: $$($(1)_DIR)/5_4_eco.odb
$(1)-final: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/reports/6_final.png
$(1): $(1)-sdc $(1)-place
clean-$(1):
	rm -rf $$($(1)_DIR)
.PHONY: $(1) $(1)-synth $(1)-sdc $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place clean-$(1)
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-fill $(1)-eco $(1)-final

$$($(1)_DIR)/stamps/synth: flow/synth/synth.tcl flow/lib/platform.tcl $$($(1)_RTL) FORCE
	$$(call stamp,$$($(1)_PARAMS) blackboxes=$$($(1)_BLACKBOXES))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$(@D)/logs
	start=$$$$(date +%s); DESIGN=$(1) RESULTS_DIR=$$(@D) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	SYNTH_PARAMS="$$($(1)_PARAMS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" RTL_FILES="$$($(1)_RTL)" \
	$(YOSYS) -q -l $$(@D)/logs/1_synth.log -c flow/synth/synth.tcl && \
	echo "synth $$$$(( $$$$(date +%s) - start )) s" >> $$(@D)/logs/times.txt
	@cat $$(@D)/synth_stat.txt

$$($(1)_DIR)/stamps/sdc: flow/$(1)/sdc.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$(wildcard constraints/$(1)_*.sdc) $$($(1)_VIEWS) $$($(1)_DIR)/1_synth.v FORCE
	$$(call stamp)
$$($(1)_DIR)/reports/sdc.done: $$($(1)_DIR)/stamps/sdc
	$$(call run_openroad,$(1),sdc,func)
	$$(call run_openroad,$(1),sdc,shift)
	@touch $$@

$$($(1)_DIR)/stamps/floorplan: flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$(wildcard constraints/$(1)_*.sdc) $$($(1)_VIEWS) $$($(1)_DIR)/1_synth.v FORCE
	$$(call stamp)
$$($(1)_DIR)/2_1_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run_openroad,$(1),floorplan)

$$($(1)_DIR)/stamps/pdn: flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$($(1)_DIR)/2_1_floorplan.odb FORCE
	$$(call stamp)
$$($(1)_DIR)/2_2_pdn.odb: $$($(1)_DIR)/stamps/pdn
	$$(call run_openroad,$(1),pdn)

$$($(1)_DIR)/stamps/scan: flow/$(1)/scan.tcl flow/$(1)/setup.tcl flow/lib/scan.tcl $(FLOW_LIB) $$($(1)_DIR)/2_2_pdn.odb FORCE
	$$(call stamp)
$$($(1)_DIR)/2_3_scan.odb: $$($(1)_DIR)/stamps/scan
	$$(call run_openroad,$(1),scan)

$$($(1)_DIR)/stamps/place: flow/$(1)/place.tcl flow/$(1)/setup.tcl flow/lib/scan.tcl $(FLOW_LIB) $$(wildcard constraints/$(1)_*.sdc) $$($(1)_VIEWS) $$($(1)_DIR)/2_3_scan.odb FORCE
	$$(call stamp)
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/place
	$$(call run_openroad,$(1),place)
$$($(1)_DIR)/reports/3_place.png: $$($(1)_DIR)/3_place.odb flow/lib/image.tcl
	$$(call run_image,$(1),3_place)

$$($(1)_DIR)/stamps/cts: flow/$(1)/cts.tcl flow/lib/clock.tcl flow/lib/scan.tcl flow/lib/reorder.tcl $$($(1)_CTS_LIB) flow/$(1)/setup.tcl $(FLOW_LIB) $$(wildcard constraints/$(1)_*.sdc) $$($(1)_VIEWS) $$($(1)_DIR)/3_place.odb FORCE
	$$(call stamp)
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(call run_openroad,$(1),cts)

$$($(1)_DIR)/stamps/grt: flow/lib/grt.tcl $$(wildcard flow/$(1)/grt_hooks.tcl) $$($(1)_GRT_LIB) flow/$(1)/setup.tcl $(FLOW_LIB) $$(wildcard constraints/$(1)_*.sdc) $$($(1)_VIEWS) $$($(1)_DIR)/4_cts.odb FORCE
	$$(call stamp)
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/stamps/grt
	$$(call run_openroad,$(1),grt)

$$($(1)_DIR)/stamps/route: flow/lib/route.tcl flow/lib/route_schedule.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$($(1)_VIEWS) $$($(1)_DIR)/5_1_grt.odb FORCE
	$$(call stamp,end_iter=$$($(1)_ROUTE_END_ITER) skip=$$($(1)_ROUTE_SKIP))
$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/stamps/route
	$$(call run_openroad,$(1),route,,ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER) ROUTE_SKIP="$$($(1)_ROUTE_SKIP)")

$$($(1)_DIR)/stamps/fill: flow/lib/fill.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$($(1)_VIEWS) $$($(1)_DIR)/$$($(1)_ROUTED) FORCE
	$$(call stamp)
$$($(1)_DIR)/5_3_fill.odb: $$($(1)_DIR)/stamps/fill
	$$(call run_openroad,$(1),fill,,ROUTED_STAGE=$$($(1)_ROUTED))

$$($(1)_DIR)/stamps/eco: flow/lib/eco.tcl flow/lib/hold.tcl $$(if $$(filter 1,$$($(1)_ECO_VT)),flow/lib/vt_swap.tcl) flow/$(1)/setup.tcl $(FLOW_LIB) $$(wildcard constraints/$(1)_*.sdc) $$($(1)_FINAL_VIEWS) $$($(1)_DIR)/5_3_fill.odb FORCE
	$$(call stamp,repair=$$($(1)_ECO_REPAIR)$$(if $$(filter 1,$$($(1)_ECO_VT)), vt=1))
$$($(1)_DIR)/5_4_eco.odb: $$($(1)_DIR)/stamps/eco
	$$(call run_openroad,$(1),eco,,ECO_REPAIR=$$($(1)_ECO_REPAIR) $$($(1)_FINAL_VIEW_ENV))
	$$(if $$(filter 1,$$($(1)_ECO_VT)),$$(call run_openroad,$(1),vt_swap,,$$($(1)_FINAL_VIEW_ENV)))

$$($(1)_DIR)/stamps/final: flow/lib/final.tcl flow/lib/clock.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$(wildcard constraints/$(1)_*.sdc) $$($(1)_FINAL_VIEWS) $$($(1)_DIR)/5_4_eco.odb FORCE
	$$(call stamp)
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/stamps/final
	$$(call run_openroad,$(1),final,,$$($(1)_FINAL_VIEW_ENV))
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/lib/gds.py $$($(1)_GDS)
	$(PYTHON_EXE) flow/lib/gds.py --def $$($(1)_DIR)/6_final.def --design $(1) \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(ASAP7_LEFS) $$($(1)_LEFS) --gds $(ASAP7_GDS) $$($(1)_GDS) \
	  --allow-empty 'fakeram_.*' --out $$@.tmp > $$($(1)_DIR)/logs/gds.log 2>&1 && mv $$@.tmp $$@
$$($(1)_DIR)/reports/6_final.png: $$($(1)_DIR)/6_final.odb flow/lib/image.tcl
	$$(call run_image,$(1),6_final)
endef

# Each stage writes its database last, so a failed run leaves the old one
# behind its newer stamp and the stage runs again next time.
stage_threads = $(if $(filter route reroute route_repair,$(2)),$($(1)_ROUTE_THREADS),$($(1)_THREADS))
define run_openroad
	@mkdir -p $($(1)_DIR)/logs
	start=$$(date +%s); RESULTS_DIR=$($(1)_DIR) MODE=$(3) LEVEL=$(1) THREADS=$(call stage_threads,$(1),$(2)) $($(1)_VIEW_ENV) $(4) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(call stage_threads,$(1),$(2)) \
	  -log $($(1)_DIR)/logs/$(2)$(if $(3),_$(3)).log $(if $(wildcard flow/$(1)/$(2).tcl),flow/$(1)/$(2).tcl,flow/lib/$(2).tcl) && \
	echo "$(2)$(if $(3),_$(3)) $(4) $$(( $$(date +%s) - start )) s" >> $($(1)_DIR)/logs/times.txt
endef

define run_image
	RESULTS_DIR=$($(1)_DIR) STAGE=$(2) LEVEL=$(1) THREADS=$($(1)_THREADS) \
	$(OPENROAD) -exit -no_init -no_splash -threads $($(1)_THREADS) \
	  -log $($(1)_DIR)/logs/$(2)_image.log flow/lib/image.tcl
endef

# ROUTE ROUNDS
# Round K reads the database of round K-1 (round 0: the route stage) and
# writes 5_2_route_rK.odb; fill reads the last. Round 1 starts at the router's
# pass 1 (the route stage ran pass 0), and each later round at the pass after
# the last of the round before.
define route_round
$$($(1)_DIR)/stamps/route_r$(2): flow/lib/reroute.tcl flow/lib/route_schedule.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$($(1)_VIEWS) $$($(1)_DIR)/$(4) FORCE
	$$(call stamp,passes=$(5)-$(3) skip=$$($(1)_ROUTE_SKIP))
$$($(1)_DIR)/5_2_route_r$(2).odb: $$($(1)_DIR)/stamps/route_r$(2)
	$$(call run_openroad,$(1),reroute,r$(2),ROUTE_IN=$(4) ROUTE_OUT=5_2_route_r$(2).odb ROUTE_FIRST_PASS=$(5) ROUTE_END_ITER=$(3) ROUTE_SKIP="$$($(1)_ROUTE_SKIP)")
endef
# With LEVEL_ROUTE_REPAIR = 1, fill reads the repaired database, written from
# the last round's.
define route_repair
$$($(1)_DIR)/stamps/route_repair: flow/lib/route_repair.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $$($(1)_VIEWS) $$($(1)_DIR)/$(2) FORCE
	$$(call stamp)
$$($(1)_DIR)/5_2_route_repair.odb: $$($(1)_DIR)/stamps/route_repair
	$$(call run_openroad,$(1),route_repair,,ROUTE_IN=$(2) ROUTE_DRC=$(patsubst 5_2_%.odb,%_drc.rpt,$(2)))
endef
$(foreach level,rex_slice chemung_rex,\
  $(eval $(level)_LAST_ROUTE := $(if $($(level)_ROUTE_ROUNDS),5_2_route_r$(words $($(level)_ROUTE_ROUNDS)).odb,5_2_route.odb)) \
  $(eval $(level)_ROUTED := $(if $(filter 1,$($(level)_ROUTE_REPAIR)),5_2_route_repair.odb,$($(level)_LAST_ROUTE))) \
  $(if $(filter 1,$($(level)_ROUTE_REPAIR)),$(eval $(call route_repair,$(level),$($(level)_LAST_ROUTE)))) \
  $(foreach k,$(shell seq 1 $(words $($(level)_ROUTE_ROUNDS)) 2>/dev/null),\
    $(eval $(call route_round,$(level),$(k),$(word $(k),$($(level)_ROUTE_ROUNDS)),$(if $(filter 1,$(k)),5_2_route.odb,5_2_route_r$(shell expr $(k) - 1).odb),$(if $(filter 1,$(k)),1,$(shell expr $(word $(shell expr $(k) - 1),$($(level)_ROUTE_ROUNDS)) + 1))))))

$(foreach level,rex_slice chemung_rex,$(eval $(call level_rules,$(level))))

# SLICE VIEWS FOR THE TOP
# Abstract and one timing view per corner of the slice, each corner written in
# a session of its own: of the finished slice in views/, and of the tree stage,
# with estimated wires, in views_4_cts/ for a top that starts early
rex_slice-views: $(chemung_rex_FINAL_VIEWS)
rex_slice-views-4_cts: $(addprefix $(call slice_view_dir,4_cts)/,$(SLICE_VIEW_FILES))
.PHONY: rex_slice-views rex_slice-views-4_cts

define slice_view_rules
$(BUILD)/rex_slice/stamps/views_$(1): flow/rex_slice/views.tcl flow/rex_slice/setup.tcl $(FLOW_LIB) $(wildcard constraints/rex_slice_*.sdc) $(BUILD)/rex_slice/$(1).odb FORCE
	$$(call stamp,stage=$(1))
$(call slice_view_dir,$(1))/rex_slice.lef: $(BUILD)/rex_slice/stamps/views_$(1)
	$$(call run_openroad,rex_slice,views,slow_$(1),CORNER=slow VIEW_STAGE=$(1))
$(call slice_view_dir,$(1))/rex_slice_slow.lib: $(call slice_view_dir,$(1))/rex_slice.lef
$(call slice_view_dir,$(1))/rex_slice_typical.lib: $(BUILD)/rex_slice/stamps/views_$(1)
	$$(call run_openroad,rex_slice,views,typical_$(1),CORNER=typical VIEW_STAGE=$(1))
$(call slice_view_dir,$(1))/rex_slice_fast.lib: $(BUILD)/rex_slice/stamps/views_$(1)
	$$(call run_openroad,rex_slice,views,fast_$(1),CORNER=fast VIEW_STAGE=$(1))
endef
$(foreach stage,4_cts 6_final,$(eval $(call slice_view_rules,$(stage))))

# HAND-OFF VIEWS OF THE TOP
# Abstract and one timing view per corner, each corner in a session of its
# own, written from the final database and its SPEF
TOP_VIEW_DIR := $(BUILD)/chemung_rex/views
TOP_VIEW_FILES := chemung_rex.lef chemung_rex_slow.lib chemung_rex_typical.lib chemung_rex_fast.lib
chemung_rex-views: $(addprefix $(TOP_VIEW_DIR)/,$(TOP_VIEW_FILES))
.PHONY: chemung_rex-views

$(BUILD)/chemung_rex/stamps/views: flow/chemung_rex/views.tcl flow/chemung_rex/setup.tcl $(FLOW_LIB) constraints/chemung_rex_func.sdc $(chemung_rex_FINAL_VIEWS) $(BUILD)/chemung_rex/6_final.odb FORCE
	$(call stamp)
$(TOP_VIEW_DIR)/chemung_rex.lef: $(BUILD)/chemung_rex/stamps/views
	$(call run_openroad,chemung_rex,views,slow,CORNER=slow $(chemung_rex_FINAL_VIEW_ENV))
$(TOP_VIEW_DIR)/chemung_rex_slow.lib: $(TOP_VIEW_DIR)/chemung_rex.lef
$(TOP_VIEW_DIR)/chemung_rex_typical.lib: $(BUILD)/chemung_rex/stamps/views
	$(call run_openroad,chemung_rex,views,typical,CORNER=typical $(chemung_rex_FINAL_VIEW_ENV))
$(TOP_VIEW_DIR)/chemung_rex_fast.lib: $(BUILD)/chemung_rex/stamps/views
	$(call run_openroad,chemung_rex,views,fast,CORNER=fast $(chemung_rex_FINAL_VIEW_ENV))

# HAND-OFF
# Everything that chip integration takes, for both levels, in one folder
HANDOFF ?= build/handoff
.PHONY: handoff
handoff: chemung_rex-views rex_slice-views $(BUILD)/chemung_rex/6_final.gds $(BUILD)/rex_slice/6_final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/chemung_rex $(HANDOFF)/rex_slice
	cp $(addprefix $(TOP_VIEW_DIR)/,$(TOP_VIEW_FILES)) $(addprefix $(BUILD)/chemung_rex/6_final.,gds v spef) \
	  constraints/chemung_rex_func.sdc constraints/chemung_rex_shift.sdc $(HANDOFF)/chemung_rex/
	cp $(chemung_rex_FINAL_VIEWS) $(addprefix $(BUILD)/rex_slice/6_final.,gds v spef) \
	  constraints/rex_slice_func.sdc constraints/rex_slice_shift.sdc constraints/rex_slice_budgets.sdc $(HANDOFF)/rex_slice/

# NETLIST CHECKS
# Scan shift through every chain and a four-state reset, on the finished
# databases; each exits 1 on any failure
.PHONY: scan-shift reset-xcheck
scan-shift: $(BUILD)/rex_slice/6_final.odb $(BUILD)/chemung_rex/6_final.odb
	$(PYTHON) scripts/scan_shift.py $(BUILD)/rex_slice/6_final.odb $(BUILD)/rex_slice/reports/scan_chains.txt \
	  --work $(BUILD)/rex_slice/scan_shift
	$(PYTHON) scripts/scan_shift.py $(BUILD)/chemung_rex/6_final.odb $(BUILD)/chemung_rex/reports/scan_chains.txt \
	  --block $(BUILD)/rex_slice/6_final.odb $(BUILD)/rex_slice/reports/scan_chains.txt --work $(BUILD)/chemung_rex/scan_shift

reset-xcheck: $(BUILD)/rex_slice/6_final.odb $(BUILD)/chemung_rex/6_final.odb
	$(PYTHON) scripts/reset_xcheck.py $(BUILD)/chemung_rex/6_final.odb --block $(BUILD)/rex_slice/6_final.odb \
	  --work $(BUILD)/chemung_rex/reset_xcheck

# Stations, repeaters and routed layers of every spine bus at each slice, for
# the bus plan
.PHONY: bus-report
bus-report: $(BUILD)/chemung_rex/6_final.odb
	$(PYTHON) scripts/bus_report.py $(BUILD)/chemung_rex/6_final.v $(BUILD)/chemung_rex/6_final.def \
	  --rst $(BUILD)/chemung_rex/reports/bus_report.rst

# Ingress and event latency of every slice, in simulation of the final
# netlists; exits 1 when either is over 6 edges or a packet is lost
.PHONY: latency
latency: $(BUILD)/rex_slice/6_final.odb $(BUILD)/chemung_rex/6_final.odb
	$(PYTHON) scripts/latency.py $(BUILD)/chemung_rex/6_final.odb --block $(BUILD)/rex_slice/6_final.odb \
	  --work $(BUILD)/chemung_rex/latency

# Flat timing of the top with the slice netlists under it, against each
# level's own sign-off timing, and the slice's port budgets that hold in all
# eight places. Each mode and corner takes about 9 GB.
FLAT_JOBS ?= 2
.PHONY: flat-timing
flat-timing:
	$(PYTHON) scripts/flat_timing.py --top build/signoff/chemung_rex --slice build/signoff/rex_slice \
	  --out $(BUILD)/flat_timing --budgets '$(BUILD)/flat_timing/rex_slice_budgets_{mode}.sdc' \
	  --limits $(BUILD)/flat_timing/rex_slice.budgets.toml --jobs $(FLAT_JOBS)

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each level
# and the project's own checks. It takes hours and runs outside CI; run it as
# make -k signoff so that every check runs whatever fails before it. The flow
# stages check the SLVT share (report_vt_mix) and the floorplan targets as
# they go, and the utilization of the placed slice is held by the floorplan
# check.
.PHONY: signoff signoff-slice signoff-top check-floorplan
signoff: signoff-slice signoff-top scan-shift reset-xcheck latency bus-report flat-timing check-floorplan

signoff-slice: rex_slice-final
	signoff run signoff/rex_slice.toml --out build/signoff/rex_slice

signoff-top: rex_slice-views chemung_rex-final chemung_rex-bumps
	signoff run signoff/chemung_rex.toml --out build/signoff/chemung_rex

# The IR check's bump feed points follow the top's M9 straps, so they are
# written again from its power grid before its sign-off; the file is
# committed, and a changed die shows as a change to it
.PHONY: chemung_rex-bumps
chemung_rex-bumps: $(BUILD)/chemung_rex/2_2_pdn.odb
	$(PYTHON) scripts/bumps.py --odb $< --out signoff/chemung_rex.bumps.toml --work $(BUILD)/bumps

flat-timing: signoff-slice signoff-top

check-floorplan: rex_slice-place
	DATABASE=$(BUILD)/rex_slice/3_place.odb $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

include ci.mk
