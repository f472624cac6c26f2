ROOT := ../../..

include $(ROOT)/tools/tools.mk

KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEED     ?= 1
STRIDE   ?= 1

SOURCES = $(addprefix $(ROOT)/rtl/gain/,gain.sv gain_reciprocal.sv gain_writeback.sv kept_nand.sv) \
          $(addprefix $(ROOT)/rtl/common/,clock_gate.sv kept_inverter.sv sram_sp_128x64.sv) \
          $(ROOT)/models/fakeram7_128x64.v \
          $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
          $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
          $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: test gain reciprocal

test: gain reciprocal

gain:
	$(SIM) $(SOURCES) gain_tb.sv --top gain_tb +seed=$(SEED)

# every S value at the default stride of 1
reciprocal:
	$(SIM) $(ROOT)/rtl/gain/gain_reciprocal.sv reciprocal_tb.sv --top reciprocal_tb +stride=$(STRIDE)
