# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesize the chip into folder $(1)
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(1)/apurimac.v"
	@$(SYNTH) tools/synth.tcl $(1) $(PDK_ROOT) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; echo "synthesis failed, see $(1)/synth.log" >&2; exit 1; }
	@grep -E '^Note: \[FLOW-04[0-6]\]' $(1)/synth.log || true
	@! grep -E '\[SDC-[0-9]+\]' $(1)/synth.log \
	    || { echo "synthesis could not read every constraint, see $(1)/synth.log" >&2; rm -f $(1)/apurimac.v; exit 1; }
endef

# Synthesize unit $(1) alone into folder $(2)
define synthesize_unit
	@mkdir -p $(2)
	@$(SYNTH) tools/synth.tcl $(2) $(PDK_ROOT) $(1) > $(2)/synth.log 2>&1 \
	    || { tail -20 $(2)/synth.log; echo "synthesis of $(1) failed, see $(2)/synth.log" >&2; exit 1; }
	@! grep -E '\[SDC-[0-9]+\]' $(2)/synth.log \
	    || { echo "synthesis of $(1) could not read every constraint, see $(2)/synth.log" >&2; rm -f $(2)/counts.rpt; exit 1; }
	@echo "synthesis: $(1): $$(grep -E '^standard cells +[0-9]+$$' $(2)/counts.rpt | tr -s ' ')"
endef

# Run layout script $(1) with its log in $(2)
layout = $(PNR) -exit -no_splash -threads 4 -log $(2) $(1)

# Prove netlist $(1) against the RTL, guided by synthesis stages $(2), in folder $(3)
define prove
	@command -v $(EQUIV) > /dev/null || { echo "$(EQUIV) is not installed" >&2; exit 2; }
	tools/eqcheck/run.sh $(1) $(2) $(3)
endef

# Run testbench top $(2) from files $(1) with seed $(3) and plusargs $(4)
simulate = $(SIM) sim --threads 4 --build-threads 4 --top $(2) --timescale 1ns/1ps -nospecify --seed $(3) $(1) $(4)

# Shift patterns through the chains of netlist $(1), with models $(2), log $(3)
define scan_shift
	@mkdir -p $(dir $(3))
	@echo "scan shift: $(1)"
	@$(SIM) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL --seed 1 $(2) tests/scan/bondpad_70x70.v $(1) \
	    tests/scan/scan_shift_tb.sv +flops=$$(grep -cE '^\s*sg13g2_sdfrbpq_[12] ' $(1)) > $(3) 2>&1 || true
	@grep '^scan:' $(3) || true
	@tail -1 $(3) | grep -qx 'SCAN PASS' || grep -q '^SCAN PASS' $(3) \
	    || { echo "scan shift failed, see $(3)" >&2; exit 1; }
endef

# Run the four-state reset check on design files $(1) with models $(2), log $(3)
define xcheck
	@mkdir -p $(dir $(3))
	@echo "four-state reset check: $(3)"
	@$(SIM) sim --top reset_x_tb --timescale 1ns/1ps -nospecify -DFUNCTIONAL --seed 1 $(2) $(1) \
	    tests/xcheck/reset_x_tb.sv > $(3) 2>&1 || true
	@grep '^xcheck:' $(3) || true
	@grep -qx 'XCHECK PASS' $(3) || { echo "four-state reset check failed, see $(3)" >&2; exit 1; }
endef
