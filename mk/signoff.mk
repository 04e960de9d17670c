# ----------------------------------------------------------------------------
# signoff.mk   Both levels to GDS, sign-off and the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-partition signoff-cluster signoff-record

signoff:
	python3 tests/steps.py signoff

# The cluster's levels check looks for the partition's run in build/signoff
signoff-partition:
	signoff run signoff/tsc_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/tsc_partition

signoff-cluster:
	signoff run signoff/tsc_cluster.toml -j $(SIGNOFF_JOBS) --out build/signoff/tsc_cluster

# Renews runs/signoff.csv from whole runs, to be committed
signoff-record:
	signoff run signoff/tsc_partition.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/tsc_partition
	signoff run signoff/tsc_cluster.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/tsc_cluster
