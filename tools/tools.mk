# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
# The rest of the build runs these through the variables below and never names a tool.
THREADS ?= 8

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck --config

export SYNTH PNR SIM EQUIV THREADS

# The C6 test of the top bench on the RTL with the scan cell models, four simulator threads.
C6_SIM = $(SIM) -nospecify --threads 4 --build-threads 4 --top atu_top_tb

include tools/equiv.mk
