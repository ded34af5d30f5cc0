ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/top

RTL := $(ROOT)/rtl/srm_pkg.sv $(filter-out $(ROOT)/rtl/srm_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
       $(ROOT)/models/fakeram_256x64.v $(ROOT)/models/fakeregfile_64x64.v
BENCH := $(ROOT)/models/ICGx1_ASAP7_75t_R.v srm_top_smoke_tb.sv

.PHONY: test clean
test: $(BUILD)/obj/Vsrm_top_smoke_tb
	@$(BUILD)/obj/Vsrm_top_smoke_tb > $(BUILD)/smoke.log 2>&1; \
	grep -E '^(rows|TILE_ENABLE|FAIL|PASS)' $(BUILD)/smoke.log; \
	grep -qx PASS $(BUILD)/smoke.log

$(BUILD)/obj/Vsrm_top_smoke_tb: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module srm_top_smoke_tb \
	  -Mdir $(BUILD)/obj $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
