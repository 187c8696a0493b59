# Simulator words of the project's own checks (tests/flow/checks.mk)

# Four-state run from an all-unknown start: $(call xcheck_sim,TOP,SOURCES). Registers start unknown, which is the
# simulator's default and what the check is about, so no option may set them. The RTL and the clock gate's model set
# no time unit, so a default one is given.
xcheck_sim = $(SIM_RUN) --top $(1) --seed 1 --threads 2 --timescale 1ns/1ps $(2)
