# ============================================================================
# power_groups.mk   Power and area by cell class
# ============================================================================

.PHONY: power-groups-bf_tile power-groups-bf_top power-groups-bad

POWER_GROUPS_CPUS ?= 14
PYTHON_EXE        ?= python3

# Each level is read from its final database and its sign-off power table,
# and the sums must meet sign-off's figures within 0.5%.
power-groups-bf_tile power-groups-bf_top: power-groups-%:
	@taskset -c $(POWER_GROUPS_CPUS) $(PYTHON_EXE) $(ROOT)/scripts/power_groups.py $* $(BUILD) \
	    --output $(BUILD)/power_groups

# Copies of the tile's power table with line 100 damaged and with one
# instance renamed, and a table that is not there. The target passes only
# when the script fails on each and names the fault.
power-groups-bad:
	@output=$(BUILD)/checks/power_groups_bad
	table=$(BUILD)/signoff/bf_tile/power/instances.tsv
	rm -rf $$output
	mkdir -p $$output
	test -s $$table
	sed '100s/\t[^\t]*$$/\tnot_a_number/' $$table > $$output/damaged.tsv
	sed '100s/^[^\t]*/power_groups_stranger/' $$table > $$output/stranger.tsv
	for case in damaged stranger missing; do
	    if taskset -c $(POWER_GROUPS_CPUS) $(PYTHON_EXE) $(ROOT)/scripts/power_groups.py bf_tile $(BUILD) \
	        --table $$output/$$case.tsv --output $$output/$$case > $$output/$$case.log 2>&1; then
	        cat $$output/$$case.log
	        echo "power-groups-bad: the script passed the $$case table"
	        exit 1
	    fi
	done
	grep -E '^POWER GROUPS FAIL: unparsed line 100 of .*/damaged\.tsv: ' $$output/damaged.log
	grep -E '^POWER GROUPS FAIL: instance power_groups_stranger .* is not in ' $$output/stranger.log
	grep -E '^POWER GROUPS FAIL: missing power table .*/missing\.tsv$$' $$output/missing.log
	echo "power-groups-bad: the damaged line, the unknown instance and the missing table were reported"
