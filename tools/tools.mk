# Commands and options of the tools that the flow runs. The Makefile and the flow's scripts name only these variables.

# threads
# The machine is shared, so every run takes a fixed number of threads.
FLOW_THREADS := 8
export FLOW_THREADS

# synthesis: the script's words are the top, the netlist, the constraints, the report folder and the RTL files
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN := gatesyn $(SYNTH_SCRIPT)

# place and route: one script a stage
PNR_RUN := laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# pictures of a layout, from its DEF
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# GDS merge of a DEF with the cells' layouts: the script, then its -rd settings
GDS_RUN := klayout -zz -r

# simulator: the file list, then --top
SIM_RUN := poppy sim

# equivalence: the job file
EQUIV_RUN := eqcheck --config
