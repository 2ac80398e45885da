# =====================================================================
# checks.mk
# Targets that sign-off does not measure, and their faults
# =====================================================================

FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= build/flow
PYTHON       ?= python3

CHECKS_OUT   := build/targets
SIGNOFF_RUNS ?= build/signoff
TARGET_STAGE ?= 6_final

CHECK_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1
CHECK_STA      := sta -no_init -exit -threads 2

PARTITION_DB := $(BUILD)/wdb_subchannel/$(TARGET_STAGE).odb
TOP_DB       := $(BUILD)/svendborg_wdb/$(TARGET_STAGE).odb

# Sign-off's own views of each routed level, at the slow corner
PARTITION_FINAL := $(SIGNOFF_RUNS)/wdb_subchannel
TOP_FINAL       := $(SIGNOFF_RUNS)/svendborg_wdb

define slow_views
PARTITION_NETLIST=$(PARTITION_FINAL)/layout/final.v PARTITION_SPEF=$(PARTITION_FINAL)/parasitics/SS.spef \
TOP_NETLIST=$(TOP_FINAL)/layout/final.v TOP_SPEF=$(TOP_FINAL)/parasitics/SS.spef
endef

.PHONY: check-targets check-utilization check-channels check-slvt check-hold-buffers \
        check-ir-sum check-clocks check-flat-timing

check-targets: check-utilization check-channels check-slvt check-hold-buffers \
               check-ir-sum check-clocks check-flat-timing

# ---------------------------------------------------------------------
# Database checks
# ---------------------------------------------------------------------
check-utilization:
	ODB=$(PARTITION_DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl

check-channels:
	ODB=$(TOP_DB) $(CHECK_OPENROAD) scripts/check_channels.tcl

# Both levels run, and either one's miss fails the target.
check_script = scripts/check_$(subst -,_,$(@:check-%=%)).tcl

check-slvt check-hold-buffers:
	status=0; \
	LEVEL=wdb_subchannel ODB=$(PARTITION_DB) $(CHECK_OPENROAD) $(check_script) || status=1; \
	LEVEL=svendborg_wdb  ODB=$(TOP_DB)       $(CHECK_OPENROAD) $(check_script) || status=1; \
	exit $$status

# ---------------------------------------------------------------------
# Sign-off outputs
# ---------------------------------------------------------------------
check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py $(PARTITION_FINAL)/report.json $(TOP_FINAL)/report.json

check-clocks:
	status=0; \
	LEVEL=wdb_subchannel MODE=func CORNER=slow $(slow_views) \
	  $(CHECK_STA) scripts/check_clocks.tcl || status=1; \
	LEVEL=svendborg_wdb MODE=func CORNER=slow $(slow_views) \
	  $(CHECK_STA) scripts/check_clocks.tcl || status=1; \
	exit $$status

# One corner a session. Every session runs, and any miss fails the target.
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

check-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then spef=SS; else spef=FF; fi; \
	    LEVEL=svendborg_wdb MODE=$$mode CORNER=$$corner REPORTS=$(CHECKS_OUT)/flat \
	    PARTITION_NETLIST=$(PARTITION_FINAL)/layout/final.v \
	    PARTITION_SPEF=$(PARTITION_FINAL)/parasitics/$$spef.spef \
	    TOP_NETLIST=$(TOP_FINAL)/layout/final.v TOP_SPEF=$(TOP_FINAL)/parasitics/$$spef.spef \
	      $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat/$$mode.$$corner.log 2>&1 || status=1; \
	    tail -n 20 $(CHECKS_OUT)/flat/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# ---------------------------------------------------------------------
# Trial runs of the sta scripts
# ---------------------------------------------------------------------
# Before sign-off has extracted the routed levels, the sta scripts run on
# placed netlists with estimated parasitics. Such a run prints TRIAL and
# exits 2 where it would pass, so it can never stand for a result. The
# top uses its placed database once there is one, else its synthesized
# netlist without parasitics.
TRIAL_OUT        := $(CHECKS_OUT)/trial
TRIAL_STAGE      ?= 3_place
TRIAL_TOP_SOURCE := $(if $(wildcard $(BUILD)/svendborg_wdb/$(TRIAL_STAGE).odb),placed,synthesized)

.PHONY: trial-views check-clocks-trial flat-timing-trial

trial-views:
	@mkdir -p $(TRIAL_OUT)
	ODB=$(BUILD)/wdb_subchannel/$(TRIAL_STAGE).odb OUT=$(TRIAL_OUT)/wdb_subchannel \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 2 scripts/trial_views.tcl
ifeq ($(TRIAL_TOP_SOURCE),placed)
	ODB=$(BUILD)/svendborg_wdb/$(TRIAL_STAGE).odb OUT=$(TRIAL_OUT)/svendborg_wdb \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 2 scripts/trial_views.tcl
else
	cp $(BUILD)/svendborg_wdb/1_synth.v $(TRIAL_OUT)/svendborg_wdb.v
	rm -f $(TRIAL_OUT)/svendborg_wdb.spef
endif

# Another folder of SDCs can be tried here, as CONSTRAINTS.
TRIAL_CONSTRAINTS ?= flow/constraints
TRIAL_TOP_SPEF = $(if $(wildcard $(TRIAL_OUT)/svendborg_wdb.spef),$(TRIAL_OUT)/svendborg_wdb.spef,none)
define trial_views
TRIAL=1 CONSTRAINTS=$(TRIAL_CONSTRAINTS) PARTITION_NETLIST=$(TRIAL_OUT)/wdb_subchannel.v PARTITION_SPEF=$(TRIAL_OUT)/wdb_subchannel.spef \
TOP_NETLIST=$(TRIAL_OUT)/svendborg_wdb.v TOP_SPEF=$(TRIAL_TOP_SPEF)
endef

# A trial target succeeds only where every script exits 2, a trial run
# that missed nothing. A miss or a run that can't complete fails it.
check-clocks-trial:
	status=0; \
	for level in wdb_subchannel svendborg_wdb; do \
	  LEVEL=$$level MODE=func CORNER=slow $(trial_views) $(CHECK_STA) scripts/check_clocks.tcl; \
	  [ $$? -eq 2 ] || status=1; \
	done; \
	exit $$status

flat-timing-trial:
	@mkdir -p $(TRIAL_OUT)/flat
	LEVEL=svendborg_wdb MODE=func CORNER=slow REPORTS=$(TRIAL_OUT)/flat $(trial_views) \
	  $(CHECK_STA) scripts/flat_timing.tcl; [ $$? -eq 2 ]

# ---------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------
# Each check must fail on its bad input, with the message that names the
# fault. The cell checks take damaged copies of a placed partition.
FAULTS_OUT   := $(CHECKS_OUT)/faults
FAULT_SOURCE ?= $(BUILD)/wdb_subchannel/3_place.odb

.PHONY: check-faults fault-utilization fault-slvt fault-hold-buffers fault-channels \
        fault-ir-sum fault-clocks fault-flat-timing

check-faults: fault-utilization fault-slvt fault-hold-buffers fault-channels \
              fault-ir-sum fault-clocks fault-flat-timing

# $(call expect_fault,NAME,MESSAGE,COMMAND)
define expect_fault
	@mkdir -p $(FAULTS_OUT)
	if $(3) > $(FAULTS_OUT)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	grep -F "$(2)" $(FAULTS_OUT)/$(1).log
	@echo "$(1): the check fails on its bad input, as it must"
endef

.PHONY: damage-utilization damage-slvt damage-hold-buffers
damage-utilization damage-slvt damage-hold-buffers: damage-%:
	@mkdir -p $(FAULTS_OUT)
	IN=$(FAULT_SOURCE) OUT=$(FAULTS_OUT)/$*.odb FAULT=$(firstword $(subst -, ,$*)) \
	  $(CHECK_OPENROAD) tests/faults/damage_cells.tcl > $(FAULTS_OUT)/damage_$*.log 2>&1

fault-utilization: damage-utilization
	$(call expect_fault,utilization,UTILIZATION CHECK FAIL: utilization,\
	  ODB=$(FAULTS_OUT)/utilization.odb $(CHECK_OPENROAD) scripts/check_utilization.tcl)

fault-slvt: damage-slvt
	$(call expect_fault,slvt,SLVT CHECK FAIL: wdb_subchannel: 33,\
	  LEVEL=wdb_subchannel ODB=$(FAULTS_OUT)/slvt.odb $(CHECK_OPENROAD) scripts/check_slvt.tcl)

fault-hold-buffers: damage-hold-buffers
	$(call expect_fault,hold-buffers,HOLD BUFFER CHECK FAIL: wdb_subchannel,\
	  LEVEL=wdb_subchannel ODB=$(FAULTS_OUT)/hold-buffers.odb $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl)

fault-channels:
	@mkdir -p $(FAULTS_OUT)
	DEF=tests/faults/channels/row_wide_channel.def OUT=$(FAULTS_OUT)/row_wide_channel.odb \
	  $(CHECK_OPENROAD) tests/faults/channels/make_row.tcl > $(FAULTS_OUT)/make_row.log 2>&1
	$(call expect_fault,channels,FAIL g_subchannel[4].u_subchannel,\
	  ODB=$(FAULTS_OUT)/row_wide_channel.odb $(CHECK_OPENROAD) scripts/check_channels.tcl)

fault-ir-sum:
	$(call expect_fault,ir-sum,IR SUM CHECK FAIL: worst summed drop 3.400%,\
	  $(PYTHON) scripts/check_ir_sum.py tests/faults/ir/wdb_subchannel.report.json tests/faults/ir/svendborg_wdb.report.json)

# The sta faults run on the trial views.
fault-clocks: trial-views
	$(call expect_fault,clocks,u_table_c.u_sram.u_ram/clk matches no pin,\
	  LEVEL=wdb_subchannel MODE=func CORNER=slow SCHEDULE=tests/faults/skew_schedule_unmatched.tsv \
	  $(trial_views) $(CHECK_STA) scripts/check_clocks.tcl)

fault-flat-timing: trial-views
	@mkdir -p $(FAULTS_OUT)
	$(PYTHON) tests/faults/stub_partition.py $(TRIAL_OUT)/wdb_subchannel.v $(FAULTS_OUT)/wdb_subchannel_stub.v
	$(call expect_fault,flat-timing,no constrained setup path crosses a partition edge,\
	  LEVEL=svendborg_wdb MODE=func CORNER=slow REPORTS=$(FAULTS_OUT)/flat TRIAL=1 \
	  PARTITION_NETLIST=$(FAULTS_OUT)/wdb_subchannel_stub.v PARTITION_SPEF=none \
	  TOP_NETLIST=$(TRIAL_OUT)/svendborg_wdb.v TOP_SPEF=$(TRIAL_TOP_SPEF) \
	  $(CHECK_STA) scripts/flat_timing.tcl)
