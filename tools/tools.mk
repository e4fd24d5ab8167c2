GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)

# the layout flow runs on the router's own OpenROAD
export OPENROAD_EXE := $(LAYPNR)
PNR := $(LAYPNR) -no_splash -threads $(NUM_CORES) -exit

# synthesis of one level: $(1) folder for netlist and reports; the settings
# come as SYNTH_* in the environment
synthesize = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
