# Equivalence of each level's routed netlist with its RTL (eqcheck)

# The kit's SS LVT Liberty, as the flow reads it
EQUIV_LIBS := $(shell echo 'source flow/lib/asap7.tcl; puts [kit_liberty ss]' | FLOW_HOME=$(FLOW_HOME) tclsh)
EQUIV_THREADS := 4
# The tile took 5 s and the top 14 s on 4 threads. Twenty minutes leaves room for a slower machine, inside CI's half hour.
EQUIV_BUDGET_S := 1200
export EQUIV_RUN EQUIV_LIBS EQUIV_THREADS EQUIV_BUDGET_S

# $(call equiv_check,FOLDER,TOP,CLOCKS,CONSTANTS,BOXES,RTL): exit 0 proved, 1 different, 2 no answer
equiv_check = tools/equiv.sh $(1) $(2) '$(3)' '$(4)' '$(5)' -- $(6)
