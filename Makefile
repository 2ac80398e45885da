# =====================================================================
# Makefile
# Implementation flow by level and stage
# =====================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     := build/flow
PYTHON    ?= python3

# Threads are fixed by level, since a run repeats exactly only at a
# fixed count. The two levels run side by side on 15 cores: the top
# starts once the partition has its tree (see the abstracts below).
THREADS_wdb_subchannel := 8
THREADS_svendborg_wdb  := 7
# The top's tree waits for the routed partition, so from there on the
# top runs alone: its tree takes 8 threads beside the partition's
# sign-off, and its global and detailed routing stages take 14.
THREADS_svendborg_wdb_cts        := 8
THREADS_svendborg_wdb_grt        := 14
THREADS_svendborg_wdb_grt_repair := 14
THREADS_svendborg_wdb_route      := 14
THREADS_svendborg_wdb_eco        := 14
THREADS_svendborg_wdb_final      := 14
OPENROAD  = openroad -exit -no_init \
  -threads $(or $(THREADS_$(LEVEL_OF)_$(basename $(SCRIPT_OF))),$(THREADS_$(LEVEL_OF)))

STAGE     := $(PYTHON) flow/scripts/stage.py
LEVELS    := wdb_subchannel svendborg_wdb

# The platform sets DONT_USE_CELLS itself, so it is given on the command
# line. DFFHQx4 has no scan twin and must not be mapped.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------------
# Sources by level
# ---------------------------------------------------------------------
wdb_subchannel_RTL ?= $(shell $(PYTHON) flow/scripts/design_files.py designs/wdb_subchannel.json)
svendborg_wdb_RTL  ?= $(shell $(PYTHON) flow/scripts/design_files.py designs/svendborg_wdb.json)

wdb_subchannel_FLOORPLAN := flow/scripts/floorplan_subchannel.tcl flow/scripts/pdn_subchannel.tcl
svendborg_wdb_FLOORPLAN  := flow/scripts/floorplan_top.tcl flow/scripts/pdn_top.tcl

# The top reads the partition through its abstract: in its floorplan
# and placement through the views written after the partition's tree
# (abstract_early), and from its own tree on through the routed
# partition's (abstract). The early views' core_clk insertion at SS
# (191.7 to 295.0 ps, mean 243.4) is 112 ps below the routed
# partition's (294.1 to 417.0 ps, mean 355.6; partition-rebuild-2), so
# the top's tree, which is built to the partition's insertion, waits for
# the routed views. The two LEFs are identical.
partition_views = $(BUILD)/wdb_subchannel/$(1)/wdb_subchannel.lef \
                  $(foreach corner,slow typ fast,$(BUILD)/wdb_subchannel/$(1)/wdb_subchannel_$(corner).lib)
PARTITION_EARLY_VIEWS := $(call partition_views,abstract_early)
PARTITION_VIEWS       := $(call partition_views,abstract)
wdb_subchannel_EARLY_VIEWS :=
wdb_subchannel_VIEWS       :=
svendborg_wdb_EARLY_VIEWS  := $(PARTITION_EARLY_VIEWS)
svendborg_wdb_VIEWS        := $(PARTITION_VIEWS)

COMMON_SCRIPTS := flow/scripts/setup.tcl
REPORT_SCRIPTS := flow/scripts/stage_reports.tcl flow/scripts/skew_schedule.tcl flow/skew_schedule.tsv

# The top's GDS takes in the partition's.
wdb_subchannel_STREAMS :=
svendborg_wdb_STREAMS  := $(BUILD)/wdb_subchannel/6_final.gds

.PHONY: all synth floorplan place cts grt route eco final abstract views signoff clean
all: place

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
cts:       $(addprefix cts-,$(LEVELS))
grt:       $(addprefix grt-,$(LEVELS))
route:     $(addprefix route-,$(LEVELS))
eco:       $(addprefix eco-,$(LEVELS))
final:     $(addprefix final-,$(LEVELS))
abstract:  abstract-wdb_subchannel
views:     $(addprefix views-,$(LEVELS))

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------
# Each stage runs only when the content of its inputs has changed, and
# leaves one database or netlist behind.
define level_stages

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) signoff-$(1)

synth-$(1):
	@mkdir -p $(BUILD)/$(1)
	$(STAGE) --stamp $(BUILD)/$(1)/synth.sha256 --outputs $(BUILD)/$(1)/1_synth.v \
	  --inputs $$($(1)_RTL) flow/$(1).mk flow/scripts/synth.sh \
	  --settings "$(DONT_USE)" -- \
	  flow/scripts/synth.sh $(1) "$$($(1)_RTL)" "$(DONT_USE)"

floorplan-$(1): synth-$(1) $(if $(1:wdb_subchannel=),abstract-early-wdb_subchannel)
	$(STAGE) --stamp $(BUILD)/$(1)/floorplan.sha256 --outputs $(BUILD)/$(1)/2_floorplan.odb \
	  --inputs $(BUILD)/$(1)/1_synth.v $(COMMON_SCRIPTS) $$($(1)_FLOORPLAN) flow/scripts/scan_swap.tcl \
	    $$($(1)_EARLY_VIEWS) -- \
	  $(MAKE) --no-print-directory run-$(1)-$$(notdir $$(firstword $$($(1)_FLOORPLAN))) LOG=2_floorplan \
	    ABSTRACT_DIR=abstract_early

place-$(1): floorplan-$(1)
	$(STAGE) --stamp $(BUILD)/$(1)/place.sha256 --outputs $(BUILD)/$(1)/3_place.odb \
	  --inputs $(BUILD)/$(1)/2_floorplan.odb $(COMMON_SCRIPTS) flow/scripts/place.tcl flow/settings/$(1).place.tcl \
	    flow/constraints/$(1).func.sdc $$($(1)_EARLY_VIEWS) -- \
	  $(MAKE) --no-print-directory run-$(1)-place.tcl LOG=3_place ABSTRACT_DIR=abstract_early

cts-$(1): place-$(1) $(if $(1:wdb_subchannel=),abstract-wdb_subchannel)
	$(STAGE) --stamp $(BUILD)/$(1)/cts.sha256 --outputs $(BUILD)/$(1)/4_cts.odb \
	  --inputs $(BUILD)/$(1)/3_place.odb $(COMMON_SCRIPTS) $(REPORT_SCRIPTS) flow/scripts/cts.tcl \
	    $$(wildcard flow/settings/$(1).cts.tcl) flow/constraints/$(1).func.sdc $$($(1)_VIEWS) -- \
	  $(MAKE) --no-print-directory run-$(1)-cts.tcl LOG=4_cts

grt-$(1): cts-$(1)
	$(STAGE) --stamp $(BUILD)/$(1)/grt.sha256 --outputs $(BUILD)/$(1)/5_1_grt.odb \
	  --inputs $(BUILD)/$(1)/4_cts.odb $(COMMON_SCRIPTS) $(REPORT_SCRIPTS) flow/scripts/grt.tcl \
	    flow/settings/$(1).grt.tcl \
	    $$(if $$(wildcard flow/settings/$(1).grt_repair.tcl),flow/scripts/grt_repair.tcl flow/settings/$(1).grt_repair.tcl) \
	    flow/constraints/$(1).func.sdc $$($(1)_VIEWS) -- \
	  sh -c '$(MAKE) --no-print-directory run-$(1)-grt.tcl LOG=5_1_grt \
	    $$(if $$(wildcard flow/settings/$(1).grt_repair.tcl),&& $(MAKE) --no-print-directory run-$(1)-grt_repair.tcl LOG=5_1_grt_repair)'

route-$(1): grt-$(1)
	$(STAGE) --stamp $(BUILD)/$(1)/route.sha256 --outputs $(BUILD)/$(1)/5_route.odb \
	  --inputs $(BUILD)/$(1)/5_1_grt.odb $(COMMON_SCRIPTS) flow/scripts/route.tcl \
	    $$(wildcard flow/settings/$(1).route.tcl) -- \
	  $(MAKE) --no-print-directory run-$(1)-route.tcl LOG=5_route

# The ECO reads the route stage's DRC report, where there is one, for
# the markers it left.
eco-$(1): route-$(1)
	$(STAGE) --stamp $(BUILD)/$(1)/eco.sha256 --outputs $(BUILD)/$(1)/5_eco.odb \
	  --inputs $(BUILD)/$(1)/5_route.odb $$(wildcard $(BUILD)/$(1)/reports/5_route_drc.rpt) $(COMMON_SCRIPTS) \
	    $(REPORT_SCRIPTS) flow/scripts/eco.tcl flow/scripts/clock_balance.tcl flow/scripts/extract.tcl \
	    flow/scripts/mode_slack.tcl \
	    flow/settings/$(1).grt.tcl $$(wildcard flow/settings/$(1).eco.tcl) \
	    flow/constraints/$(1).func.sdc flow/constraints/$(1).shift.sdc $$($(1)_VIEWS) -- \
	  $(MAKE) --no-print-directory run-$(1)-eco.tcl LOG=5_eco

final-$(1): eco-$(1) $(if $(1:wdb_subchannel=),final-wdb_subchannel)
	$(STAGE) --stamp $(BUILD)/$(1)/final.sha256 \
	  --outputs $(foreach view,odb def v spef gds,$(BUILD)/$(1)/6_final.$(view)) \
	  --inputs $(BUILD)/$(1)/5_eco.odb $(COMMON_SCRIPTS) $(REPORT_SCRIPTS) flow/scripts/final.tcl \
	    flow/constraints/$(1).func.sdc $$($(1)_VIEWS) $$($(1)_STREAMS) -- \
	  $(MAKE) --no-print-directory run-$(1)-final.tcl LOG=6_final

signoff-$(1): final-$(1)
	$$(SIGNOFF) signoff/$(1).toml --out build/signoff/$(1)

endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# One OpenROAD session of a level's script
run-%:
	@mkdir -p $(BUILD)/$(LEVEL_OF)/logs
	LEVEL=$(LEVEL_OF) BUILD_DIR=$(abspath $(BUILD)/$(LEVEL_OF)) PROJECT_ROOT=$(CURDIR) \
	FLOW_HOME=$(FLOW_HOME) CORNERS="$(CORNERS)" ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  $(OPENROAD) -log $(BUILD)/$(LEVEL_OF)/logs/$(LOG).log flow/scripts/$(SCRIPT_OF)

run-%: LEVEL_OF  = $(firstword $(subst -, ,$*))
run-%: SCRIPT_OF = $(word 2,$(subst -, ,$*))
run-%: CORNERS  ?= slow fast
run-%: ABSTRACT_DIR ?= abstract

# Congestion of a placed level, from a short global route
.PHONY: congestion-%
congestion-%:
	$(MAKE) --no-print-directory run-$*-congestion.tcl LOG=3_place_congestion

# ---------------------------------------------------------------------
# Partition abstracts
# ---------------------------------------------------------------------
# One session a corner, because with several corners loaded every view
# gets the slow corner's clock to output delay. The early views come
# from the partition's tree stage and let the top be floorplanned and
# placed while the partition routes.
.PHONY: abstract-early-wdb_subchannel abstract-wdb_subchannel
abstract_stage = $(STAGE) --stamp $(BUILD)/wdb_subchannel/$(2).sha256 --outputs $(call partition_views,$(2)) \
	  --inputs $(BUILD)/wdb_subchannel/$(1).odb $(COMMON_SCRIPTS) flow/scripts/abstract.tcl \
	  --settings "$(1) $(2)" -- \
	  sh -c '$(foreach corner,slow typ fast,$(MAKE) --no-print-directory run-wdb_subchannel-abstract.tcl \
	    CORNERS=$(corner) LOG=$(2)_$(corner) ABSTRACT_SOURCE=$(1) ABSTRACT_DIR=$(2) && ) true'

abstract-early-wdb_subchannel: cts-wdb_subchannel
	$(call abstract_stage,4_cts,abstract_early)

abstract-wdb_subchannel: final-wdb_subchannel
	$(call abstract_stage,6_final,abstract)

# ---------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------
# Each level's LEF, a timing model at each corner and the SDC of each
# mode are written from its final database, beside hard links of its
# GDS, netlist and SPEF, so that the folder can be copied out whole. A
# model takes one session a corner, as an abstract does, and an SDC one
# session a mode with every corner loaded.
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
level_views = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(BUILD)/$(1)/views/$(1).$(mode).sdc) \
              $(foreach view,lef gds v spef,$(BUILD)/$(1)/views/$(1).$(view))

define level_views_rule

.PHONY: views-$(1)
views-$(1): final-$(1)
	$(STAGE) --stamp $(BUILD)/$(1)/views.sha256 --outputs $(call level_views,$(1)) \
	  --inputs $(foreach view,odb v spef gds,$(BUILD)/$(1)/6_final.$(view)) $(COMMON_SCRIPTS) \
	    flow/scripts/views.tcl flow/constraints/$(1).func.sdc flow/constraints/$(1).shift.sdc $$($(1)_VIEWS) -- \
	  sh -c '$(foreach corner,$(VIEW_CORNERS),$(MAKE) --no-print-directory run-$(1)-views.tcl \
	      CORNERS=$(corner) MODE= LOG=views_$(corner) && ) \
	    $(foreach mode,$(VIEW_MODES),$(MAKE) --no-print-directory run-$(1)-views.tcl \
	      CORNERS="$(VIEW_CORNERS)" MODE=$(mode) LOG=views_$(mode) && ) \
	    $(foreach view,gds v spef,ln -f $(BUILD)/$(1)/6_final.$(view) $(BUILD)/$(1)/views/$(1).$(view) && ) true'

endef
$(foreach level,$(LEVELS),$(eval $(call level_views_rule,$(level))))

# ---------------------------------------------------------------------
# Bump feed points
# ---------------------------------------------------------------------
# Sign-off's IR analysis feeds the top's grid at these points. The file
# is committed, so it is written again whenever the top's grid changes.
.PHONY: bump-sources
bump-sources: floorplan-svendborg_wdb
	ODB=$(BUILD)/svendborg_wdb/2_floorplan.odb OUT=signoff/svendborg_wdb.power.toml \
	  openroad -exit -no_init -threads 1 flow/scripts/bump_sources.tcl

# ---------------------------------------------------------------------
# Layout pictures
# ---------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
wdb_subchannel_LEFS := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
svendborg_wdb_LEFS  := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                       $(firstword $(wildcard $(BUILD)/wdb_subchannel/abstract/wdb_subchannel.lef) \
                         $(BUILD)/wdb_subchannel/abstract_early/wdb_subchannel.lef)

# make image-LEVEL-STAGE, for example image-wdb_subchannel-3_place
image-%:
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/scripts/layout_image.py \
	  -rd layout=$(abspath $(BUILD)/$(LEVEL_OF)/$(STAGE_OF).def) \
	  -rd lefs="$(abspath $($(LEVEL_OF)_LEFS))" -rd out=$(abspath $(BUILD)/$(LEVEL_OF)/$(STAGE_OF).png)

image-%: LEVEL_OF = $(firstword $(subst -, ,$*))
image-%: STAGE_OF = $(word 2,$(subst -, ,$*))

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------
# The checks of every landing: sign-off's lock, design and bench checks
# on both levels, and the mutants and coverage at the top, whose draw and
# bench cover every module of both levels; the model self-test; the
# partition through placement with its early timing checks and the floorplan and scan
# check; the top's early checks on its synthesized netlist; and the
# floorplan check seen failing on a damaged copy.
CI_OUT  := build/ci
SIGNOFF := signoff run

.PHONY: ci ci-function ci-partition ci-top ci-floorplan-fault model-test
# The function checks and the flow run side by side, within 15 cores.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target \
	  ci-function model-test ci-partition ci-top ci-floorplan-fault bench-partition-depths

ci-function:
	$(SIGNOFF) signoff/svendborg_wdb.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/svendborg_wdb
	$(SIGNOFF) signoff/wdb_subchannel.toml --only lock,design,bench --out $(CI_OUT)/wdb_subchannel

model-test:
	$(PYTHON) -m unittest tests.test_model

ci-partition: place-wdb_subchannel
	$(SIGNOFF) signoff/wdb_subchannel.toml --early $(BUILD)/wdb_subchannel/3_place.odb \
	  --out $(CI_OUT)/wdb_subchannel.early
	LEVEL=wdb_subchannel ODB=$(BUILD)/wdb_subchannel/3_place.odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

ci-top: synth-svendborg_wdb
	$(SIGNOFF) signoff/svendborg_wdb.toml --early $(BUILD)/svendborg_wdb/1_synth.v \
	  --out $(CI_OUT)/svendborg_wdb.early

# The check must fail on a copy with a turned SRAM and a stray pin.
ci-floorplan-fault: place-wdb_subchannel
	@mkdir -p $(CI_OUT)
	IN=$(BUILD)/wdb_subchannel/3_place.odb OUT=$(CI_OUT)/damaged.odb \
	  openroad -exit -no_init -threads 1 tests/faults/damage_floorplan.tcl
	if LEVEL=wdb_subchannel ODB=$(CI_OUT)/damaged.odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(CI_OUT)/damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged layout"; exit 1; fi
	grep -q "FAIL  east_edge" $(CI_OUT)/damaged.log
	grep -q "FAIL  pins/sch_" $(CI_OUT)/damaged.log
	@echo "floorplan check fails on the damaged copy, as it must"

# ---------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------
# The partition is built to GDS and signed off while the top is built on
# the partition's routed views; the top's run starts after the
# partition's, and the scan simulations and the hand-off views run
# beside it. Each run and script writes its exit status, so that every
# one of them runs after a miss, and any miss fails the target at the
# end.
SIGNOFF_JOBS   ?= 6
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_PARTS  := wdb_subchannel svendborg_wdb scan targets views rate

signoff:
	rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_PARTS:%=signoff-status-%)
	@status=0; for part in $(SIGNOFF_PARTS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo "no status"); \
	  echo "signoff $$part: exit $$result"; [ "$$result" = 0 ] || status=1; \
	done; exit $$status

.PHONY: $(SIGNOFF_PARTS:%=signoff-status-%)
signoff-status-wdb_subchannel: final-wdb_subchannel
signoff-status-svendborg_wdb: final-svendborg_wdb signoff-status-wdb_subchannel
signoff-status-wdb_subchannel signoff-status-svendborg_wdb: signoff-status-%:
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(SIGNOFF) signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) \
	  > build/signoff/$*.log 2>&1 || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/$*; tail -n 3 build/signoff/$*.log

signoff-status-scan: final-svendborg_wdb
	status=0; $(MAKE) --no-print-directory -k scan-shift xcheck SCAN_STAGE=6_final || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/scan

signoff-status-views: final-svendborg_wdb
	status=0; $(MAKE) --no-print-directory -k views || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/views

signoff-status-rate:
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(MAKE) --no-print-directory drain-rate || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/rate

signoff-status-targets: signoff-status-wdb_subchannel signoff-status-svendborg_wdb
	status=0; $(MAKE) --no-print-directory -k check-targets || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/targets

# Murphi models, outside CI
include model/model.mk

# Own target checks, scan shift and four-state simulations
include flow/checks.mk
include flow/scan.mk
include flow/bench.mk
