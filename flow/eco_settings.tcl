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
