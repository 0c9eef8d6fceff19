# ============================================================================
# tb.mk
# Testbench build, runs and the four-state reset check
# ============================================================================

include tools/sim.mk

.PHONY: bench reset-x

SIGNOFF_CHECKS += reset-x

TB_BUILD  := build/tb
TB_DESIGN := designs/spica_qrs.json
TB_PERIOD := 1.111
TB_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call tb_json,EXPRESSION): a list read from the design's JSON as d
tb_json = $(shell python3 -c 'import json; d = json.load(open("$(TB_DESIGN)")); print(" ".join($(1)))')

TB_RTL    = $(call tb_json,d["files"])
TB_MODELS = $(call tb_json,path for macro in d["macros"] for path in macro.get("model", []))
TB_FILES  = $(call tb_json,d["bench"]["files"])

# ----------------------------------------------------------------------------
# Bench: every run of the design's JSON, built as sign-off builds it
# ----------------------------------------------------------------------------

bench:
	mkdir -p $(TB_BUILD)/bench
	verilator --binary --timing --timescale 1ns/1ps -O1 -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module spica_tb \
	  --Mdir $(TB_BUILD)/bench/obj -o spica_tb \
	  $(TB_RTL) $(TB_MODELS) $(TB_CELLS) $(TB_FILES) > $(TB_BUILD)/bench/build.log 2>&1
	@status=0; \
	python3 -c 'import json; [print(r) for r in json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]]' | \
	{ while read -r args; do \
	    name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
	    $(TB_BUILD)/bench/obj/spica_tb $$args +period_ns=$(TB_PERIOD) > $(TB_BUILD)/bench/$$name.log 2>&1; \
	    verdict=$$(grep -v '^- \|^FIGURE ' $(TB_BUILD)/bench/$$name.log | grep -v '^$$' | tail -1); \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(TB_BUILD)/bench/$$name.log); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(TB_BUILD)/bench/$$name.log; then \
	      echo "pass  $$args  $$seconds s"; \
	    else \
	      echo "FAIL  $$args  $$seconds s  ($(TB_BUILD)/bench/$$name.log)"; status=1; \
	    fi; \
	    grep '^FIGURE ' $(TB_BUILD)/bench/$$name.log | sed 's/^/      /'; \
	  done; exit $$status; }

# ----------------------------------------------------------------------------
# Four-state reset: no control output unknown after reset
# ----------------------------------------------------------------------------

reset-x:
	mkdir -p $(TB_BUILD)/reset_x
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_CELLS) tb/reset_x_tb.sv > $(TB_BUILD)/reset_x/files.f
	$(SIM_4STATE) -f $(TB_BUILD)/reset_x/files.f --top reset_x_tb --seed 1 > $(TB_BUILD)/reset_x/run.log 2>&1
	grep -q 'RESET-X PASS' $(TB_BUILD)/reset_x/run.log
	@echo "reset-x: pass"
