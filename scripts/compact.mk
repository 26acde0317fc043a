COMPACT_CONFIG = cck_rsse_compact
COMPACT_BUILD = build/compact
# The derivative's layout runs beside release 1.1's at a thread count of its own, pinned, since the
# layout tool's results follow the thread count.
COMPACT_THREADS = 6

# release 1.2's patched sources, laid out again from synthesis with the derivative's settings
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD) DESIGN=$(ECO_DESIGN) CONFIG=$(COMPACT_CONFIG) THREADS=$(COMPACT_THREADS) \
  TB=$(ECO_SOURCES)/tb SIM_DEFINES='+define+CASE_DIR=\"$(ECO_SOURCES)/tests/cases\"'

.PHONY: compact compact-flow compact-ci compact-checks compact-early signoff-compact

ifeq ($(CONFIG),$(TOP))

# the derivative alone: its layout to GDS, its own checks and its whole sign-off run
compact: signoff-compact

compact-flow: $(ECO_SOURCES)/patched
	$(COMPACT_MAKE) all

compact-early: compact-flow
	$(COMPACT_MAKE) early

# in CI: the layout through the routed ECO stage, its floorplan and scan check with its bad inputs, the early
# sign-off run on the placed design, routed slack and router violations, and equivalence with the patched RTL
compact-ci: compact-flow
	$(COMPACT_MAKE) check-floorplan-case spare-activity-case early slack equivalence

compact-checks: compact-flow
	$(COMPACT_MAKE) slack scan-shift x-check gating equivalence views power clock-tree

signoff-compact: compact-checks
	signoff run signoff/$(COMPACT_CONFIG).toml -D build=$(COMPACT_BUILD) --out $(SIGNOFF_OUT)/compact_full

endif
