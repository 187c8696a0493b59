# Simulator words of the scan shift check: the routed netlists with the kit's cell models, timing checks off

# $(call scan_sim,TOP,SOURCES AND PLUSARGS). The netlists set no time unit, so a default one is given.
scan_sim = $(SIM_RUN) --top $(1) --seed 1 --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps $(2)
