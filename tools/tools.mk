# Tool commands

THREADS := 8

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
EQUIV := eqcheck
VIEWER := openroad -no_splash -exit

# steps of the layout scripts that use the place-and-route tool's own commands
export PNR_HOOKS := tools/pnr_hooks.tcl

# steps of the functional ECO that use the tool's own commands
export ECO_HOOKS := tools/eco_hooks.tcl

# synthesis script, driven by the SYNTH_* variables of the caller
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# equivalence check: reference, netlist copy and job file, then the run
EQUIV_SCRIPT := tools/equivalence_job.py
EQUIV_JOB = python3 $(EQUIV_SCRIPT) --threads $(THREADS)
EQUIV_RUN = $(EQUIV) --config
