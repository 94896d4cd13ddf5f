# synthesis by gatesyn, placement and routing by laypnr
THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
PNR = laypnr -threads $(THREADS) -exit
ROUTED_REPAIR := tools/routed_repair.tcl

# simulation of netlists
SIM = poppy sim --threads 2 -nospecify
