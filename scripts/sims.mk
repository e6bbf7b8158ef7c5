# ============================================================================
# sims.mk : scan shift and reset simulations of the netlists
# ============================================================================

# Icarus Verilog and OpenROAD run single-threaded here. The targets build
# none of their inputs: each fails when its database or netlist is missing.

SIMS_HOME := build/sims

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-fault

# ------------------------------------------------------------- scan shift --
# A routed database and the chain order that its scan stage wrote beside it
ODB    ?= build/$(or $(VARIANT),base)/final.odb
CHAINS ?= $(dir $(ODB))scan_chains.txt

SCAN_SIM  = python3 scripts/scan_shift/scan_shift.py --odb $(ODB) --chains $(CHAINS)
SCAN_HOME = $(SIMS_HOME)/$(or $(VARIANT),base)

# Each revision has its own folder, since make signoff runs both at once.
scan-sim:
	$(SCAN_SIM) --work $(SCAN_HOME)/scan

# The middle flop of chain 3 is left out of a copy of the netlist. Only that
# chain may fail, and one cycle short.
scan-sim-fault:
	@mkdir -p $(SCAN_HOME)
	! $(SCAN_SIM) --work $(SCAN_HOME)/scan_fault --skip-flop 3 | tee $(SCAN_HOME)/scan_fault.txt
	grep -q "^FAIL chain 3 .*(1 short)" $(SCAN_HOME)/scan_fault.txt
	test "$$(grep -c '^FAIL' $(SCAN_HOME)/scan_fault.txt)" -eq 1

# ------------------------------------------------------------------ reset --
RESET_NETLIST ?= $(SYNTH_RESULTS)/1_2_yosys.v

RESET_SIM = python3 scripts/reset_sim/reset_sim.py --netlist $(RESET_NETLIST)

reset-sim:
	$(RESET_SIM) --work $(SIMS_HOME)/reset

# With llr_ready at 0, llr_valid holds its value, so its flop keeps the
# unknown start value once its reset is tied inactive in a copy of the
# netlist.
reset-sim-fault:
	@mkdir -p $(SIMS_HOME)
	! $(RESET_SIM) --work $(SIMS_HOME)/reset_fault --free-reset llr_valid | tee $(SIMS_HOME)/reset_fault.txt
	grep -q "^FAIL llr_valid " $(SIMS_HOME)/reset_fault.txt
	test "$$(grep -c '^FAIL' $(SIMS_HOME)/reset_fault.txt)" -eq 1
