# ECO SESSIONS
# The router's result depends on its thread count, so every session of the
# ECO runs on four threads, the router too.
set thread_count 4
set drt_thread_count 4

# KIT UPDATE
# The update changes only the platform's setRC.tcl and rcx_patterns.rules,
# and flow/kit_update.tcl writes the changed copies under the same names.
# Libraries, LEFs and GDS are already set from the installed platform above,
# so the platform folder is pointed at the update here for the wire estimates
# and extraction alone. The GDS is streamed without this file, since the
# stream reads the platform's layer map.
set platform_dir $kit_update_dir

# ECO REPAIR
# Slew is repaired to 4% under the limit. On E4 the repair read the frozen
# wires' extraction under the update, where u_pair_table/_03030_ stood at
# 314.6 ps at SS; after the touched nets were routed again the same net read
# 321.7 ps against the limit of 320, and six more pins lay up to 1.7 ps over.
# A 4% margin (307.2 ps) covers that 7.1 ps shift.
set eco_slew_margin 4

# SLEW SWAPS
# After the route, the driver of a net whose pins lie within 3% of the
# library's limit (320 ps, its default_max_transition, which sign-off
# applies) moves to its fastest flavour. E6's worst pin stood 1.1% over the
# limit on the routed wires. The flow's extraction of E6 and sign-off's
# listed the same five pins over the limit; the 3% (310.4 ps) guards against
# a difference between the two, which was not measured pin by pin.
set slew_limit 320.0
set eco_slew_swap_margin 3
