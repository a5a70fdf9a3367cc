# -----------------------------------------------------------------------------
# bench.mk : build and run the top-level testbench
# -----------------------------------------------------------------------------
BENCH_FOLDER  := build/bench
BENCH_DESIGN  := designs/noe_top.json
BENCH_THREADS := 4
BENCH_MODELS  := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_PROGRAM := $(BENCH_FOLDER)/obj/noe_top_tb

# Sources, runs and clock period come from the design file
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')

# One run: its log, then PASS or FAIL with the first reason
BENCH_RUN = name=$$(echo "$$1" | sed -e "s/^+//" -e "s/ +/,/g"); \
    log=$(BENCH_FOLDER)/run.$$name.log; \
    timeout 600 $(BENCH_PROGRAM) $$1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
    last=$$(grep -v -e "^FIGURE " -e "^SIGNOFF " -e "^- " -e "^ *$$" $$log | tail -n 1); \
    if grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "readmem file not found" $$log || [ "$$last" != "BENCH PASS" ]; \
    then echo "FAIL $$name: $$(grep -m 1 -e "BENCH FAIL" -e "%Error" -e "%Fatal" $$log || echo "last line $$last")"; \
    else echo "PASS $$name $$(grep "^FIGURE" $$log | tr "\n" " ")"; fi

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_FOLDER)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(BENCH_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $(BENCH_FOLDER)/obj --top-module noe_top_tb -o noe_top_tb \
	    $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_FOLDER)/build.log 2>&1 \
	    || { grep -m 20 "%Error" $(BENCH_FOLDER)/build.log; exit 1; }

bench: $(BENCH_PROGRAM)
	python3 -c 'import json; [print(run) for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' \
	    > $(BENCH_FOLDER)/runs.txt
	xargs -P $(BENCH_THREADS) -d '\n' -I {} sh -c '$(BENCH_RUN)' run {} < $(BENCH_FOLDER)/runs.txt \
	    | tee $(BENCH_FOLDER)/summary.txt
	! grep -q "^FAIL" $(BENCH_FOLDER)/summary.txt
