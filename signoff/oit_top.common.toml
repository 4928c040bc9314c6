# ============================================================================
# oit_top.common.toml
# Modes, macros, scan and crossings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oit_top_func.sdc", "constraints/test_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oit_top_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/oit_top_func.sdc", "constraints/test_off.sdc", "constraints/oit_top_bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "oit_tile"
lef  = "build/oit_tile/views/oit_tile.lef"
gds  = "build/oit_tile/stages/8_final.gds"
lib  = { slow = "build/oit_tile/views/oit_tile_slow.lib", fast = "build/oit_tile/views/oit_tile_fast.lib", typical = "build/oit_tile/views/oit_tile_typical.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop but the reset synchronizers for its scan twin and stitches the chains after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request", "u_registers.acknowledge"]
reason = "four-phase handshake of the register port, each level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.stage_q"]
reason = "asynchronous assertion, release through the clk_reg reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage_q", "u_access_reset_sync.stage_q"]
reason = "asynchronous assertion, release through the clk_core reset synchronizer, and through the clk_reg one of the access that the register port holds"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage_q[1]", "u_reg_reset_sync.stage_q[1]"]
reason = "each domain sees the other's synchronized reset only through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.address", "u_register_port.write", "u_register_port.write_data", "u_register_port.resumed"]
reason = "loaded by the register port when a request starts and cleared only by a core reset, so stable from the request until the next one starts, a register port reset included, and used in clk_core only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_data"]
to     = ["u_register_port.capture_q"]
reason = "held by the registers while the acknowledge is high, and captured in clk_reg only after the acknowledge's synchronizer"
