# Timing runs of the project's own checks (flat timing, the flow gate's queries): OpenROAD scripts run by laypnr on
# 4 threads, beside the sign-off runs on the same machine
CHECK_THREADS := 4
TIMING_RUN := laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit
