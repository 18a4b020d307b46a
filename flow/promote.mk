# PROMOTE ECO
# The promote hold and request order, with the snapshot change rebased onto
# it, carried onto the kit-update ECO's routed database. It is kept outside
# make signoff and CI until its timing closes.
promote_PATCHES = eco/promote/promote.patch eco/promote/snapshot.patch
promote_START = $(ECO_BUILD)/eco_final.odb
promote_START_SPEF = $(ECO_BUILD)/eco_final.spef
promote_CHAINS = $(FLOW_BUILD)/scan_chains.txt
promote_SELECT = prefetch_buffer/request_pick

$(eval $(call functional_eco,promote,promote))
