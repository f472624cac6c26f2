ROOT := ../../..

include $(ROOT)/tools/tools.mk

KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEED     ?= 1

SOURCES = lane_ref_pkg.sv \
          $(ROOT)/rtl/lane/lane.sv \
          $(addprefix $(ROOT)/rtl/common/,clock_gate.sv sram_sp_128x64.sv sram_1r1w_128x64.sv) \
          $(addprefix $(ROOT)/models/,fakeram7_128x64.v fakeregfile_128x64.v) \
          $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: test lane seeds

test: lane

lane:
	$(SIM) $(SOURCES) lane_tb.sv --top lane_tb +seed=$(SEED)

# one seed for each lane index
seeds:
	for seed in 1 2 3 4 5 6 7 8; do $(MAKE) --no-print-directory lane SEED=$$seed || exit 1; done
