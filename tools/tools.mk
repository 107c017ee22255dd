# Command lines of synthesis, layout, simulation and equivalence. The Makefile
# reaches these tools only through the variables and macros below.

THREADS ?= 8

# SYNTHESIS
# $(call synthesize,TOP,SDC,FILELIST,OUTDIR)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)
synthesize = $(SYNTH) $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# Reference of the RTL for the equivalence check
# $(call reference,TOP,FILELIST,OUTFILE,OPTIONS)
REFERENCE = gatesyn ref --threads $(THREADS)
reference = $(REFERENCE) --top $(1) --findings $(3).findings -o $(3) $(4) -f $(2)

# LAYOUT
# $(call layout_stage,SCRIPT,LOG)
ROUTER = laypnr -exit -no_splash -threads $(THREADS)
layout_stage = $(ROUTER) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Options of the layout tool's own, beyond OpenROAD's, which the stage scripts read from the
# environment. The tree builder spends skew on timing unless a bound is given.
export CTS_ARGS = -max_skew 20

# SIMULATION
# $(call simulate,FILELIST,TOP,SEED)
SIMULATOR = poppy sim
simulate = $(SIMULATOR) -f $(1) --top $(2) --seed $(3)
VERILATE = poppy verilate
include tools/scan_sim.mk

# EQUIVALENCE
# $(call prove,JOBFILE)
# eqcheck refuses --threads beside --config, so the thread count is written into the job.
EQUIVALENCE = eqcheck --config
prove = $(EQUIVALENCE) $(1)

include tools/equiv.mk
