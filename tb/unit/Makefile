# Unit testbenches of the clock, reset and record FIFO logic (Verilator).
# Run from the repository root: make -f tb/unit/Makefile

BUILD    ?= build/unit
SEEDS    ?= 1 2 3 4 5 6
STDCELL  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT      := -v $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
            -v $(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v \
            -v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --timescale 1ps/1fs -j 2

FIFO_RTL  := rtl/rca_reset.sv rtl/rca_record_fifo.sv rtl/rca_egress.sv \
             rtl/rca_sram_2clk_64x64.sv rtl/macros/fakeregfile_64x64.sv
CLOCK_RTL := rtl/rca_clock.sv rtl/rca_clock_mux.sv rtl/rca_clock_gate.sv

.PHONY: all fifo clock reset
all: fifo clock reset

# BUILDS
# Each bench is built twice, with rca_sync and with the bench model that
# captures a changing bit late or early at random.
$(BUILD)/fifo/Vfifo_tb: tb/unit/fifo_tb.sv $(FIFO_RTL) rtl/rca_sync.sv
	mkdir -p $(BUILD)/fifo
	$(VERILATE) --top-module fifo_tb -Mdir $(BUILD)/fifo $^

$(BUILD)/fifo_jitter/Vfifo_tb: tb/unit/fifo_tb.sv $(FIFO_RTL) tb/unit/rca_sync_jitter.sv
	mkdir -p $(BUILD)/fifo_jitter
	$(VERILATE) --top-module fifo_tb -Mdir $(BUILD)/fifo_jitter $^

$(BUILD)/clock/Vclock_tb: tb/unit/clock_tb.sv $(CLOCK_RTL) rtl/rca_sync.sv
	mkdir -p $(BUILD)/clock
	$(VERILATE) --top-module clock_tb -Mdir $(BUILD)/clock $^ $(KIT)

$(BUILD)/clock_jitter/Vclock_tb: tb/unit/clock_tb.sv $(CLOCK_RTL) tb/unit/rca_sync_jitter.sv
	mkdir -p $(BUILD)/clock_jitter
	$(VERILATE) --top-module clock_tb -Mdir $(BUILD)/clock_jitter $^ $(KIT)

$(BUILD)/reset/Vreset_tb: tb/unit/reset_tb.sv rtl/rca_reset.sv rtl/rca_sync.sv
	mkdir -p $(BUILD)/reset
	$(VERILATE) --top-module reset_tb -Mdir $(BUILD)/reset $^

# RUNS
# Every run must end on its PASS line, or the target fails.
fifo: $(BUILD)/fifo/Vfifo_tb $(BUILD)/fifo_jitter/Vfifo_tb
	@for bench in $^; do for seed in $(SEEDS); do for core in 853 1280; do \
	  $$bench +seed=$$seed +core_ps=$$core | grep -v '^-' | tail -1 | grep -q 'FIFO TEST PASS' \
	  || { echo "fifo failed: $$bench +seed=$$seed +core_ps=$$core"; exit 1; }; \
	done; done; done; echo "fifo: all runs pass"

clock: $(BUILD)/clock/Vclock_tb $(BUILD)/clock_jitter/Vclock_tb
	@for bench in $^; do for seed in $(SEEDS); do \
	  $$bench +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 | grep -v '^-' | tail -1 \
	  | grep -q 'CLOCK TEST PASS' || { echo "clock failed: $$bench +seed=$$seed"; exit 1; }; \
	done; done; echo "clock: all runs pass"

reset: $(BUILD)/reset/Vreset_tb
	@for seed in $(SEEDS); do for core in 853 1280; do \
	  $< +seed=$$seed +core_ps=$$core | grep -v '^-' | tail -1 | grep -q 'RESET TEST PASS' \
	  || { echo "reset failed: +seed=$$seed +core_ps=$$core"; exit 1; }; \
	done; done; echo "reset: all runs pass"
