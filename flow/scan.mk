# =====================================================================
# scan.mk
# Scan shift and four-state reset simulations
# =====================================================================

SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))

PYTHON     ?= python3
BUILD      ?= build/flow
SCAN_STAGE ?= 3_place
SCAN_WORK  := build/scan_work
SCAN_CELLS := $(SCAN_WORK)/asap7_cells.v

# Icarus keeps immediate assertions and skips concurrent ones. Every
# simulation is stopped after an hour, which then counts as a failure.
SCAN_IVERILOG  := iverilog -g2012 -gsupported-assertions
SCAN_SIM_LIMIT := timeout 3600

SCAN_PARTITION_MODELS  := tb/models/fakeram_256x64.sv
SCAN_TOP_MODELS        := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
SCAN_TOP_RTL           := $(shell $(PYTHON) flow/scripts/design_files.py designs/svendborg_wdb.json)
SCAN_PART_RTL          := $(shell $(PYTHON) flow/scripts/design_files.py designs/wdb_subchannel.json)

SCAN_PARTITION_ODB     := $(BUILD)/wdb_subchannel/$(SCAN_STAGE).odb
SCAN_TOP_ODB           := $(BUILD)/svendborg_wdb/$(SCAN_STAGE).odb
SCAN_PARTITION_NETLIST := $(SCAN_WORK)/wdb_subchannel/$(SCAN_STAGE).v
SCAN_TOP_NETLIST       := $(SCAN_WORK)/svendborg_wdb/$(SCAN_STAGE).v

.PHONY: scan-shift scan-shift-wdb_subchannel scan-shift-svendborg_wdb
.PHONY: xcheck xcheck-rtl xcheck-wdb_subchannel xcheck-svendborg_wdb scan-faults xcheck-fault

# ---------------------------------------------------------------------
# Cell models and netlists
# ---------------------------------------------------------------------
$(SCAN_CELLS): scripts/asap7_cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/asap7_cell_models.py --out $@

# A level's netlist at SCAN_STAGE, written from its database. The flow
# has no rule here for the database, so without it every target that
# reads the netlist fails, also when an older netlist is left.
define netlist_rule
$(1): $(2) scripts/scan_netlist.tcl
	@mkdir -p $$(dir $$@)
	ODB=$(2) NETLIST=$$@ openroad -exit -no_init -threads 1 -log $$(dir $$@)netlist.log \
	  scripts/scan_netlist.tcl
	test -s $$@
endef
$(eval $(call netlist_rule,$(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_ODB)))
$(eval $(call netlist_rule,$(SCAN_TOP_NETLIST),$(SCAN_TOP_ODB)))

# ---------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------
scan-shift: scan-shift-wdb_subchannel scan-shift-svendborg_wdb

scan-shift-wdb_subchannel: $(SCAN_PARTITION_NETLIST) $(SCAN_CELLS)
	$(PYTHON) scripts/scan_shift.py --level partition --top wdb_subchannel \
	  --netlist $(SCAN_PARTITION_NETLIST) --cells $(SCAN_CELLS) \
	  $(addprefix --model ,$(SCAN_PARTITION_MODELS)) --work $(SCAN_WORK)/wdb_subchannel/shift

# The top's netlist holds the partitions as instances; the partition's
# netlist of the same stage gives their contents.
scan-shift-svendborg_wdb: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_CELLS)
	$(PYTHON) scripts/scan_shift.py --level top --top svendborg_wdb \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PARTITION_NETLIST) --cells $(SCAN_CELLS) \
	  $(addprefix --model ,$(SCAN_TOP_MODELS)) --work $(SCAN_WORK)/svendborg_wdb/shift

# ---------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------
# $(call xcheck_run,folder,bench,sources,plusargs)
define xcheck_run
	@mkdir -p $(1)
	$(SCAN_IVERILOG) -o $(1)/sim.vvp -s $(2) $(3) > $(1)/iverilog.log 2>&1 || { cat $(1)/iverilog.log; exit 1; }
	$(SCAN_SIM_LIMIT) vvp -n $(1)/sim.vvp $(4) > $(1)/vvp.log 2>&1; grep '^XCHECK' $(1)/vvp.log | tail -24
	grep -qx 'XCHECK PASS' $(1)/vvp.log
endef

xcheck: xcheck-rtl xcheck-wdb_subchannel xcheck-svendborg_wdb

xcheck-rtl: $(SCAN_CELLS)
	$(call xcheck_run,$(SCAN_WORK)/xcheck/svendborg_wdb_rtl,svendborg_wdb_xcheck_tb,\
	  $(SCAN_TOP_RTL) $(SCAN_CELLS) $(SCAN_TOP_MODELS) tb/svendborg_wdb_xcheck_tb.sv,)
	$(call xcheck_run,$(SCAN_WORK)/xcheck/wdb_subchannel_rtl,wdb_subchannel_xcheck_tb,\
	  $(SCAN_PART_RTL) $(SCAN_CELLS) $(SCAN_PARTITION_MODELS) tb/wdb_subchannel_xcheck_tb.sv,)

xcheck-wdb_subchannel: $(SCAN_PARTITION_NETLIST) $(SCAN_CELLS)
	$(call xcheck_run,$(SCAN_WORK)/xcheck/wdb_subchannel_$(SCAN_STAGE),wdb_subchannel_xcheck_tb,\
	  rtl/wdb_pkg.sv $(SCAN_CELLS) $(SCAN_PARTITION_MODELS) $(SCAN_PARTITION_NETLIST) tb/wdb_subchannel_xcheck_tb.sv,+netlist)

xcheck-svendborg_wdb: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_CELLS)
	$(call xcheck_run,$(SCAN_WORK)/xcheck/svendborg_wdb_$(SCAN_STAGE),svendborg_wdb_xcheck_tb,\
	  rtl/wdb_pkg.sv $(SCAN_CELLS) $(SCAN_TOP_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) \
	  tb/svendborg_wdb_xcheck_tb.sv,+netlist)

# ---------------------------------------------------------------------
# Checks seen failing
# ---------------------------------------------------------------------
# Each damaged netlist must fail, and for its own reason.
SCAN_FAULT_REASONS := cut:'chain from scan_in\[3\] ends after' \
                      swapped:'chain 2 leaves at scan_out\[9\]' \
                      shortened:'1 of [0-9]* flops on no traced chain' \
                      scan_enable:'^MISMATCH chain 6 '

scan-faults: $(SCAN_PARTITION_NETLIST) $(SCAN_CELLS)
	$(PYTHON) tests/faults/scan_faults.py --netlist $(SCAN_PARTITION_NETLIST) --out $(SCAN_WORK)/faults
	@for fault in $(SCAN_FAULT_REASONS); do \
	  name=$${fault%%:*}; reason=$${fault#*:}; \
	  if $(PYTHON) scripts/scan_shift.py --level partition --top wdb_subchannel \
	      --netlist $(SCAN_WORK)/faults/$$name.v --cells $(SCAN_CELLS) \
	      $(addprefix --model ,$(SCAN_PARTITION_MODELS)) --work $(SCAN_WORK)/faults/$$name \
	      > $(SCAN_WORK)/faults/$$name.log 2>&1; then \
	    echo "scan shift passed the $$name netlist"; exit 1; fi; \
	  grep -q "$$reason" $(SCAN_WORK)/faults/$$name.log || \
	    { echo "scan shift failed the $$name netlist for another reason"; tail $(SCAN_WORK)/faults/$$name.log; exit 1; }; \
	  echo "scan shift fails on the $$name netlist: $$(grep -m1 -e FAIL -e MISMATCH $(SCAN_WORK)/faults/$$name.log)"; \
	done

# The top's RTL with the reset of the RFM request register removed
SCAN_FAULT_RTL := $(SCAN_WORK)/xcheck/lost_reset
xcheck-fault: $(SCAN_CELLS)
	rm -rf $(SCAN_FAULT_RTL) && mkdir -p $(SCAN_FAULT_RTL) && cp -r rtl $(SCAN_FAULT_RTL)/
	patch -d $(SCAN_FAULT_RTL) -p1 < tests/faults/xcheck_lost_reset.patch
	if $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) xcheck-rtl-copy > $(SCAN_FAULT_RTL).log 2>&1; then \
	  echo "four-state check passed the RTL without the reset"; exit 1; fi
	grep -q 'XCHECK ERROR .* sch_rfm_req' $(SCAN_FAULT_RTL).log
	@echo "four-state check fails without the reset: $$(grep -m1 'XCHECK ERROR' $(SCAN_FAULT_RTL).log)"

.PHONY: xcheck-rtl-copy
xcheck-rtl-copy:
	$(call xcheck_run,$(SCAN_FAULT_RTL)/run,svendborg_wdb_xcheck_tb,\
	  $(subst $(CURDIR)/rtl/,$(SCAN_FAULT_RTL)/rtl/,$(SCAN_TOP_RTL)) $(SCAN_CELLS) $(SCAN_TOP_MODELS) \
	  tb/svendborg_wdb_xcheck_tb.sv,)
