# Function checks beside the bench: coverage for CI, bank latency and the
# four-state check

VERIF_OUT := build/verif
VERIF_RTL := rtl/fme_pkg.sv $(filter-out rtl/fme_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
VERIF_JOBS := 4
CI_OUT ?= build/ci
YOSYS ?= yosys

.PHONY: ci-coverage ci-top-coverage ci-tile-coverage bank-latency xcheck

# coverage of both levels, each in its own output folder
ci-coverage: ci-top-coverage ci-tile-coverage

ci-top-coverage:
	signoff run signoff/fme_top.toml --only coverage --out $(CI_OUT)/fme_top.coverage

ci-tile-coverage:
	signoff run signoff/fme_tile.toml --only coverage --out $(CI_OUT)/fme_tile.coverage

# bank latency, every tile against every bank
BANK_LATENCY_DIR := $(VERIF_OUT)/bank_latency
BANK_LATENCY_ARGS ?=

$(BANK_LATENCY_DIR)/obj/fme_bank_latency_tb: $(VERIF_RTL) tb/fme_bank_latency_tb.sv
	@mkdir -p $(BANK_LATENCY_DIR)
	verilator --binary --timing -j $(VERIF_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fme_bank_latency_tb --Mdir $(BANK_LATENCY_DIR)/obj -o fme_bank_latency_tb \
	  $(VERIF_RTL) tb/fme_bank_latency_tb.sv > $(BANK_LATENCY_DIR)/build.log 2>&1 \
	  || { tail -20 $(BANK_LATENCY_DIR)/build.log; exit 1; }

bank-latency: $(BANK_LATENCY_DIR)/obj/fme_bank_latency_tb
	$< $(BANK_LATENCY_ARGS) > $(BANK_LATENCY_DIR)/run.log 2>&1 || { cat $(BANK_LATENCY_DIR)/run.log; exit 1; }
	@cat $(BANK_LATENCY_DIR)/run.log
	@grep -q '^BANK LATENCY PASS' $(BANK_LATENCY_DIR)/run.log

# Icarus 13 rejects three constructs of rtl/ (an enum assigned from a
# conditional of two enum literals, a variable index into a packed array
# followed by a further select, and whole unpacked-array assignments), so it
# simulates the RTL as Yosys elaborates it, written out as plain Verilog. Its
# multiplexers give X on an unknown select where the RTL's if statements take
# the else branch, which errs on the side of reporting X.
XCHECK_DIR := $(VERIF_OUT)/xcheck

$(XCHECK_DIR)/fme_top_rtl.v: $(VERIF_RTL)
	@mkdir -p $(XCHECK_DIR)
	$(YOSYS) -q -l $(XCHECK_DIR)/yosys.log -p "read_slang $(VERIF_RTL) --top fme_top --keep-hierarchy --ignore-assertions; \
	  hierarchy -check -top fme_top; proc; opt_clean; write_verilog -noattr $@"

$(XCHECK_DIR)/fme_xcheck_tb.vvp: $(XCHECK_DIR)/fme_top_rtl.v rtl/fme_pkg.sv tb/fme_xcheck_tb.sv
	iverilog -g2012 -o $@ -s fme_xcheck_tb rtl/fme_pkg.sv $(XCHECK_DIR)/fme_top_rtl.v tb/fme_xcheck_tb.sv

xcheck: $(XCHECK_DIR)/fme_xcheck_tb.vvp
	vvp -n $< > $(XCHECK_DIR)/run.log 2>&1 || { cat $(XCHECK_DIR)/run.log; exit 1; }
	@cat $(XCHECK_DIR)/run.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log
