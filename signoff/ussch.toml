# ---------------------------------------------------------------
# ussch.toml    Sign-off configuration of the ussch block
# ---------------------------------------------------------------

include = ["signoff/ussch.limits.toml", "signoff/ussch_power.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/ussch/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/ussch/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/ussch/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ussch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ussch_shift.sdc"]

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ts_n"]
modes  = ["func"]
reason = "asynchronous assertion at the port, release through the two registers of each domain's reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ts_sync.held_toggle", "u_ts_sync.held_valid"]
reason = "toggle that announces each new held timestamp and the capture's valid bit, each through its own bit_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ts_sync.held_value"]
reason = "held timestamp word, stable for eleven core cycles and loaded only one cycle after a change of the synchronized toggle, while the synchronized valid bit is set"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["grant_data[28]", "grant_data[29]", "grant_data[42]", "grant_data[43]"]
reason = "the descriptor's offset and minislot fields are 14 bits wide like the IE offset, and MAP_MINISLOTS holds 12 bits, so their top two bits are always zero"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

[[rebuilt]]
committed = "views/ussch.lef"
built     = "build/flow/views/base/ussch.lef"

[[rebuilt]]
committed = "views/ussch_slow.lib"
built     = "build/flow/views/base/ussch_slow.lib"

[[rebuilt]]
committed = "views/ussch_typ.lib"
built     = "build/flow/views/base/ussch_typ.lib"

[[rebuilt]]
committed = "views/ussch_fast.lib"
built     = "build/flow/views/base/ussch_fast.lib"
