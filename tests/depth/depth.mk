# Top and model compared at warm-up depths 2 and 6 and at the built depth, each from its own copy of the RTL in build/depth/D/

DEPTH_CHECK_DEPTHS ?= 2 5 6

.PHONY: depth-check depth-fault

depth-check:
	tests/depth/run.sh $(DEPTH_CHECK_DEPTHS)

# Planted faults, each of which must disagree with the model at every depth listed. Tiles 1 to 10 read across a block
# edge only above depth 4, so the second fault is run at depths 5 and 6 alone.
depth-fault:
	DEPTH_BUILD=build/depth/fault_tail tests/depth/run.sh --expect-mismatch \
	  --patch tests/cases/depth/tail_wrong_lanes.patch $(DEPTH_CHECK_DEPTHS)
	DEPTH_BUILD=build/depth/fault_end_tiles tests/depth/run.sh --expect-mismatch \
	  --patch tests/cases/depth/end_tiles_only.patch 5 6
