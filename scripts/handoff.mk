# ============================================================================
# handoff.mk   Hand-off views of both levels
# ============================================================================

.PHONY: handoff

HANDOFF_CPUS    ?= 12-14
HANDOFF_THREADS ?= 3

# The final databases are read where the flow left them. The target builds
# no stage, so that it never restarts the flow, and fails when a view's
# source is missing.
handoff:
	@BUILD=$(BUILD) HANDOFF_CPUS=$(HANDOFF_CPUS) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    bash $(ROOT)/scripts/handoff.sh
