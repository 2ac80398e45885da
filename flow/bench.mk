# =====================================================================
# bench.mk
# Partition testbench at a chosen queue depth
# =====================================================================

# make bench-partition runs the partition bench at WQ_DEPTH 48, and
# BENCH_WQ_DEPTH=32 or 40 runs another depth. bench-partition-depths
# runs all three. The cell models are those of the scan simulations.
BENCH_WORK     := build/bench
BENCH_WQ_DEPTH ?= 48
BENCH_DIR      := $(BENCH_WORK)/wdb_subchannel_wq$(BENCH_WQ_DEPTH)
BENCH_PART_RTL := $(shell $(PYTHON) flow/scripts/design_files.py designs/wdb_subchannel.json)
BENCH_SOURCES  := $(BENCH_PART_RTL) $(SCAN_CELLS) tb/models/fakeram_256x64.sv tb/wdb_tb_pkg.sv \
                  tb/wdb_subchannel_tb.sv
BENCH_THREADS  := 4

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD -j $(BENCH_THREADS)

.PHONY: bench-partition bench-partition-depths

bench-partition: $(SCAN_CELLS)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) -GWQ_DEPTH=$(BENCH_WQ_DEPTH) --top-module wdb_subchannel_tb \
	  -Itb -Irtl --Mdir $(BENCH_DIR) -o bench $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep '%Error' $(BENCH_DIR)/build.log | head -n 20; exit 1; }
	$(BENCH_DIR)/bench > $(BENCH_DIR)/run.log 2>&1; grep -v '^- ' $(BENCH_DIR)/run.log | tail -n 24
	! grep -q -e '%Error' -e 'BENCH FAIL' $(BENCH_DIR)/run.log
	grep -qx 'BENCH PASS' $(BENCH_DIR)/run.log

# Every depth runs, and a failure at any of them fails the target.
bench-partition-depths:
	status=0; \
	for depth in 32 40 48; do \
	  $(MAKE) --no-print-directory bench-partition BENCH_WQ_DEPTH=$$depth || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------
# Drain rate over loads and seeds
# ---------------------------------------------------------------------
# The top-level testbench's drain_rate run, which sign-off's bench list
# leaves out because the mutant and coverage checks need every listed
# run to pass. It fails while the rate is missed (signoff/pending).
RATE_DIR     := $(BENCH_WORK)/drain_rate
RATE_RTL     := $(shell $(PYTHON) flow/scripts/design_files.py designs/svendborg_wdb.json)
RATE_SOURCES := $(SCAN_CELLS) tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv $(RATE_RTL) \
                tb/wdb_tb_pkg.sv tb/wdb_tb_hold_model.sv tb/wdb_tb_scoreboard.sv tb/svendborg_wdb_tb.sv

.PHONY: drain-rate

drain-rate: $(SCAN_CELLS)
	@mkdir -p $(RATE_DIR)
	verilator $(VERILATOR_FLAGS) -DFUNCTIONAL -DUNIT_DELAY= --top-module svendborg_wdb_tb \
	  -Itb -Irtl --Mdir $(RATE_DIR) -o bench $(RATE_SOURCES) > $(RATE_DIR)/build.log 2>&1 \
	  || { grep '%Error' $(RATE_DIR)/build.log | head -n 20; exit 1; }
	$(RATE_DIR)/bench +test=drain_rate +period_ns=1.111 > $(RATE_DIR)/run.log 2>&1; \
	  grep -e '^FIGURE' -e '^drain rate' -e 'BENCH' $(RATE_DIR)/run.log
	! grep -q -e '%Error' -e 'BENCH FAIL' $(RATE_DIR)/run.log
	grep -qx 'BENCH PASS' $(RATE_DIR)/run.log
