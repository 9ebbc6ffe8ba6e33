# ============================================================================
# Makefile
# Unit testbenches of the shared units
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/infra
BUILD     := $(ROOT)/build/infra/unit
FLOW_HOME ?= /opt/orfs/flow
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Kit cell models for the clock gate and the collar
KIT_CELLS := -v $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             -v $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
             -v $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

MODEL     := $(ROOT)/tb/models/qrd_fault_pkg.sv $(ROOT)/tb/models/fakeram_256x128.sv

VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN \
             --timescale 1ns/1ps -j 2 $(HERE)/kit_cells.vlt

# ----------------------------------------------------------------------------
# Sources per bench
# ----------------------------------------------------------------------------

qrd_sync_tb         := $(ROOT)/rtl/qrd_sync.sv
qrd_reset_sync_tb   := $(ROOT)/rtl/qrd_reset_sync.sv
qrd_clock_gate_tb   := $(ROOT)/rtl/qrd_clock_gate.sv $(KIT_CELLS)
qrd_collar_mux_tb   := $(ROOT)/rtl/qrd_collar_mux.sv $(KIT_CELLS)
qrd_sram_tb         := $(MODEL) $(ROOT)/rtl/qrd_collar_mux.sv $(ROOT)/rtl/qrd_sram.sv $(KIT_CELLS)
qrd_out_queue_tb    := $(ROOT)/rtl/qrd_out_queue.sv
qrd_ring_node_tb    := $(ROOT)/rtl/qrd_ring_node.sv
qrd_bist_compare_tb := $(MODEL) $(ROOT)/rtl/qrd_collar_mux.sv $(ROOT)/rtl/qrd_sram.sv \
                       $(ROOT)/rtl/qrd_bist_compare.sv $(KIT_CELLS)
qrd_status_crossing_tb := $(ROOT)/rtl/qrd_pkg.sv $(HERE)/qrd_sync_late.sv $(ROOT)/rtl/qrd_bist_ctrl.sv \
                          $(ROOT)/rtl/qrd_ring_node.sv $(ROOT)/rtl/qrd_ring_spine.sv

BENCHES   := qrd_sync_tb qrd_reset_sync_tb qrd_clock_gate_tb qrd_collar_mux_tb \
             qrd_sram_tb qrd_out_queue_tb qrd_ring_node_tb qrd_bist_compare_tb \
             qrd_status_crossing_tb

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: all queue_loads $(BENCHES)

all: $(BENCHES) queue_loads

# A run passes only when it exits cleanly and its last line is BENCH PASS
$(BENCHES):
	@mkdir -p $(BUILD)/$@
	@$(VERILATOR) --Mdir $(BUILD)/$@ --top-module $@ $($@) $(HERE)/$@.sv > $(BUILD)/$@/build.log 2>&1 \
	  || { tail -20 $(BUILD)/$@/build.log; echo "$@: build failed"; exit 1; }
	@cd $(ROOT) && $(BUILD)/$@/V$@ $(PLUSARGS) > $(BUILD)/$@/run.log 2>&1; \
	  status=$$?; \
	  last="$$(grep -v '^- ' $(BUILD)/$@/run.log | tail -1)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(BUILD)/$@/run.log; then \
	    echo "$@ $(PLUSARGS): pass"; \
	  else \
	    grep -m3 "%Error\|BENCH FAIL" $(BUILD)/$@/run.log; echo "$@ $(PLUSARGS): FAIL"; exit 1; \
	  fi

# Queue under other load mixes
queue_loads: qrd_out_queue_tb
	@$(MAKE) --no-print-directory qrd_out_queue_tb PLUSARGS="+push_percent=90 +ready_percent=20"
	@$(MAKE) --no-print-directory qrd_out_queue_tb PLUSARGS="+push_percent=30 +ready_percent=95"
	@$(MAKE) --no-print-directory qrd_out_queue_tb PLUSARGS="+push_percent=100 +ready_percent=50"
