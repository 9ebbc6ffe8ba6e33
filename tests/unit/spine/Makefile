# ============================================================================
# Makefile
# Spine testbench with behavioural partitions
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE      := $(ROOT)/tests/unit/spine
BUILD     ?= $(ROOT)/build/spine/unit
FLOW_HOME ?= /opt/orfs/flow
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TEST      ?= all

# Kit cell models for the clock gates
KIT_CELLS := -v $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_DIR   ?= $(ROOT)/rtl

RTL := $(addprefix $(RTL_DIR)/,qrd_pkg.sv qrd_sync.sv qrd_reset_sync.sv qrd_clock_gate.sv \
         qrd_out_queue.sv qrd_ring_node.sv qrd_reset_tree.sv qrd_root_gates.sv qrd_station.sv \
         qrd_in_port.sv qrd_merge.sv qrd_bist_ctrl.sv qrd_ring_spine.sv alcyone_top.sv)

BENCH := $(HERE)/spine_tb_pkg.sv $(HERE)/alcyone_part_model.sv $(HERE)/spine_tb.sv

VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN \
             --timescale 1ns/1ps -j 2 $(ROOT)/tests/unit/infra/kit_cells.vlt

.PHONY: all build run

all: run

build:
	@mkdir -p $(BUILD)
	$(VERILATOR) --Mdir $(BUILD) --top-module spine_tb $(RTL) $(KIT_CELLS) $(BENCH) \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

# A run passes only when its last line is BENCH PASS
run: build
	cd $(ROOT) && $(BUILD)/Vspine_tb +test=$(TEST) > $(BUILD)/run_$(TEST).log 2>&1; \
	  status=$$?; grep -E "^(- |FIGURE|ERROR|BENCH|results)" $(BUILD)/run_$(TEST).log | head -60; \
	  test $$status -eq 0 && ! grep -q "BENCH FAIL\|%Error\|ERROR" $(BUILD)/run_$(TEST).log \
	  && test "$$(grep -v "^- " $(BUILD)/run_$(TEST).log | tail -1)" = "BENCH PASS"
