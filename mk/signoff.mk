# ----------------------------------------------------------------------------
# signoff.mk   Both levels to GDS, sign-off and the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 8
SIGNOFF_CPUS  ?= 0-14
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-partition signoff-cluster signoff-record

signoff:
	python3 tests/steps.py signoff

# The cluster's levels check looks for the partition's run in build/signoff
signoff-partition:
	taskset -c $(SIGNOFF_CPUS) env -u CORE_PERIOD signoff run signoff/tsc_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/tsc_partition

signoff-cluster:
	taskset -c $(SIGNOFF_CPUS) env -u CORE_PERIOD signoff run signoff/tsc_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/tsc_cluster

# Renews runs/signoff.csv from whole runs of every configuration, to be
# committed; the partition's runs come first, since each cluster run counts
# its partition run
RECORD_CONFIGS := tsc_partition tsc_partition_update tsc_partition_grade \
                  tsc_cluster tsc_cluster_update tsc_cluster_grade

signoff-record:
	for name in $(RECORD_CONFIGS); do \
	    env -u CORE_PERIOD signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$$name \
	        || exit 1; \
	done
