# Tool commands of the flow: synthesis by gatesyn, layout by laypnr, which runs the OpenROAD scripts in flow/

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit

# The ECO stage's repair on extracted parasitics, by laypnr's own command
ECO_REPAIR = tools/eco_repair.tcl
