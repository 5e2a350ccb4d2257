BENCH_DIR := $(BUILD)/bench
BENCH_BINARY := $(BENCH_DIR)/obj/bench

BENCH_FILES = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The kit's Verilog clock gate drives its latch through timing-check nets that Verilator leaves undriven, so
# tb/icg_cell.sv stands in for it here. Sign-off builds its own cell models and does not read that file.
BENCH_MODELS := models/fakeram_256x128.v models/fakeram7_64x256.v tb/icg_cell.sv

$(BENCH_BINARY): design.json $(wildcard rtl/*.sv models/*.v tb/*.sv)
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j 2 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench $(addprefix -I,$(sort $(dir $(BENCH_FILES)))) \
	  $(BENCH_MODELS) $(BENCH_FILES)

# each run as sign-off starts it; a run passes when its last line other than FIGURE is BENCH PASS
bench: $(BENCH_BINARY)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +verilator+seed+1 +verilator+rand+reset+2 $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    printf 'pass  %-28s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	    status=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

.PHONY: bench
