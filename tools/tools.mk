# Tool commands

THREADS := 8

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
EQUIV := eqcheck
VIEWER := openroad -no_splash -exit

# synthesis script, driven by the SYNTH_* variables of the caller
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# equivalence check: reference, netlist copy and job file, then the run
EQUIV_SCRIPT := tools/equivalence_job.py
EQUIV_JOB = python3 $(EQUIV_SCRIPT) --threads $(THREADS)
EQUIV_RUN = $(EQUIV) --config
