ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/merger

RTL := $(ROOT)/rtl/srm_pkg.sv $(ROOT)/rtl/srm_clock_gate.sv $(ROOT)/rtl/srm_sram_256x64.sv \
       $(ROOT)/rtl/srm_merge_reg.sv $(ROOT)/rtl/srm_merge_fifo.sv $(ROOT)/rtl/srm_merge_node.sv \
       $(ROOT)/rtl/srm_merge_leaf.sv $(ROOT)/rtl/srm_merge_partial.sv $(ROOT)/rtl/srm_bf16_mul.sv \
       $(ROOT)/rtl/srm_fp_prefix_add.sv $(ROOT)/rtl/srm_fp32_add.sv $(ROOT)/rtl/srm_merge_reduce.sv $(ROOT)/rtl/srm_merger.sv \
       $(ROOT)/models/fakeram_256x64.v
BENCH := $(ROOT)/models/ICGx1_ASAP7_75t_R.v tb_merger.sv
RADIX := $(shell sed -n 's/^ *localparam int RADIX = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/srm_pkg.sv)

# name:seed:mode:plusargs
RUNS := random1:1:random:+gaps=30+ready=70 \
        random2:2:random:+gaps=60+ready=30 \
        random3:3:random:+gaps=0+ready=100 \
        special4:4:special:+gaps=20+ready=80 \
        special5:5:special:+gaps=50+ready=50 \
        stream6:6:stream:+gaps=0+ready=100+throughput=900

.PHONY: test clean
test: $(BUILD)/obj/Vtb_merger $(BUILD)/adder_obj/Vtb_fp32_add
	@status=0; \
	python3 merger_vectors.py --seed 7 --mode adder --out $(BUILD)/adder || exit 1; \
	$(BUILD)/adder_obj/Vtb_fp32_add +vectors=$(BUILD)/adder > $(BUILD)/adder.log 2>&1; \
	result=$$(grep -qx 'BENCH PASS' $(BUILD)/adder.log && echo PASS || echo FAIL); \
	echo "adder: $$result ($$(grep checked $(BUILD)/adder.log))"; \
	[ "$$result" = PASS ] || status=1; \
	for run in $(RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); \
	  mode=$$(echo $$run | cut -d: -f3); args=$$(echo $$run | cut -d: -f4 | tr '+' ' '); \
	  python3 merger_vectors.py --seed $$seed --mode $$mode --radix $(RADIX) --out $(BUILD)/$$name || exit 1; \
	  plus=""; for arg in $$args; do plus="$$plus +$$arg"; done; \
	  $(BUILD)/obj/Vtb_merger +vectors=$(BUILD)/$$name +seed=$$seed $$plus > $(BUILD)/$$name.log 2>&1; \
	  result=$$(grep -qx 'BENCH PASS' $(BUILD)/$$name.log && echo PASS || echo FAIL); \
	  echo "$$name: $$result ($$(grep -E 'checked|FIGURE' $(BUILD)/$$name.log | tr '\n' ' '))"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "merger unit bench PASS"; else echo "merger unit bench FAIL"; fi; \
	exit $$status

$(BUILD)/obj/Vtb_merger: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_merger \
	  -Mdir $(BUILD)/obj $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

$(BUILD)/adder_obj/Vtb_fp32_add: $(RTL) $(ROOT)/models/ICGx1_ASAP7_75t_R.v tb_fp32_add.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fp32_add \
	  -Mdir $(BUILD)/adder_obj $(RTL) $(ROOT)/models/ICGx1_ASAP7_75t_R.v tb_fp32_add.sv > $(BUILD)/adder_build.log 2>&1 \
	  || (tail -30 $(BUILD)/adder_build.log; exit 1)

clean:
	rm -rf $(BUILD)
