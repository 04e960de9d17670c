# ----------------------------------------------------------------------------
# ci.mk   Landing checks and the function group of sign-off
# ----------------------------------------------------------------------------

CI_OUT       ?= build/ci
FUNCTION     ?= lock,design,bench,coverage,mutants
CI_JOBS      ?= 12

.PHONY: ci ci-lock ci-model ci-cluster-function ci-partition-function
.PHONY: ci-partition-early ci-cluster-early

ci:
	python3 tests/steps.py ci

ci-lock:
	signoff lock

ci-model:
	python3 -m unittest discover -s model -v

ci-cluster-function:
	env -u CORE_PERIOD signoff run signoff/tsc_cluster.toml --only $(FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/cluster_function

ci-partition-function:
	env -u CORE_PERIOD signoff run signoff/tsc_partition.toml --only $(FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/partition_function
