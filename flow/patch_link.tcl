source [file dirname [info script]]/settings.tcl

# PATCHED NETLIST
# Linked on the kit's LEF views alone, so that the patch stage can read its
# instances and nets by the same hierarchical names as the routed database.
read_physical_views
read_verilog $::env(NETLIST)
link_design $design
write_stage $::env(OUTPUT)
