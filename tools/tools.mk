# synthesis
SYNTH = gatesyn tools/synth.tcl

# layout stages and checks
LAYOUT = laypnr -exit -no_init -threads $(THREADS)
