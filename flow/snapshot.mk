# SNAPSHOT ECO
# The counter snapshot that no core reset changes, carried onto the
# kit-update ECO's routed database. This is the database that the core top
# level takes.
snapshot_PATCHES = eco/snapshot/snapshot.patch
snapshot_START = $(ECO_BUILD)/eco_final.odb
snapshot_START_SPEF = $(ECO_BUILD)/eco_final.spef
snapshot_CHAINS = $(FLOW_BUILD)/scan_chains.txt

$(eval $(call functional_eco,snapshot,snapshot))
