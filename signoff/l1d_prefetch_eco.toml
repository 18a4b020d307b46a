include = "signoff/l1d_prefetch.limits.toml"
design = "design.json"

# The ECO successor of the frozen block, on the late kit update. Its netlist
# is still proved against the synthesized one.
[files]
synth = "build/l1d_prefetch/1_synth.v"
odb = "build/l1d_prefetch_eco/eco_final.odb"
gds = "build/l1d_prefetch_eco/eco_final.gds"

# CORNERS
# The update's extraction rules, written by flow/kit_update.tcl from the
# installed kit, at every corner.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# FROZEN
[frozen]
start = "build/l1d_prefetch/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "an ECO of the routed block onto the late kit update: barred cells are replaced and timing repaired with new and changed cells only, so the outline and the pins stay as they were; clock buffers and the drivers of nets near the slew limit may move to a faster flavour where the update's wire capacitance slows their edges"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/l1d_prefetch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_prefetch_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and scan_out is tied low in the RTL"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit access of the word at ahb_haddr[11:2], and a SEQ transfer is taken as a NONSEQ one (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]",
         "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies in these write-data bits: CTRL has bit 0, THROTTLE bits 3:0 and 11:8 (Interface, Registers)"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_prefetch_regs.u_core_reset_sync.stage"]
modes = ["func"]
reason = "the raw core reset enters a two-flop synchronizer on core_clk, and one on fabric_clk for the core-in-reset flag"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage"]
modes = ["func"]
reason = "the raw fabric reset enters a two-flop synchronizer on fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_prefetch_regs.ctrl_enable", "u_prefetch_regs.throttle_issue_gap", "u_prefetch_regs.throttle_l2_limit"]
reason = "CTRL and THROTTLE bits, each through its own synchronizer; a field is a rate or a bound, so a mix of old and new bits for one core cycle has no further effect (Interface, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_prefetch_regs.request_toggle", "u_prefetch_regs.echo_toggle"]
reason = "the request and echo bits of the counter snapshot handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_pair_table.table_ready"]
reason = "the end of the table sweep, read in STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_prefetch_regs.counter_index"]
to = ["u_prefetch_regs.snapshot"]
reason = "the counter index is a fabric register that changes when a read starts or a fabric reset clears it, and the snapshot's clock gate opens on the synchronized request; a fabric reset that clears the index while the core samples it aborts the read, and that snapshot is never read, because the reset lasts longer than the handshake's return (Interface, Clocks, resets and scan)"

[[crossing]]
scheme = "qualified"
from = ["u_prefetch_regs.snapshot"]
to = ["u_prefetch_regs.ahb_hrdata"]
reason = "the snapshot holds from its load until the next request or a core reset, and the read data takes it when the synchronized echo equals the request bit; a read that ends in the two fabric edges after core_rst_n falls, before the core-in-reset flag reaches the fabric logic, can take it while the reset clears it and return a mix of the old count and zero with OKAY, which the snapshot ECO removes (Plan, Registers and the snapshot handshake)"

# POWER AND IR DROP
# The specification takes each SRAM as 3 mW for the IR analysis.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
