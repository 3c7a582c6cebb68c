# ==============================================================================
# ime_common.toml: modes, macros, scan and crossings of the IME block
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ime_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ime_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ime_bist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's simulation models write with an OR of the old word and have no
# fault injection; the buffer macro's model has other pins than its LEF.
# Power reads copies of the kit's views without internal power (make
# power-views), because the specification's SRAM figures are added per macro.
# The kit has one view for every corner, so the slow and fast roles name it,
# or they would take the typical one too.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[macro.lib]
slow    = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
typical = "build/flow/lib_power/fakeram_256x128.lib"
fast    = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[macro.lib]
slow    = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
typical = "build/flow/lib_power/fakeram7_256x32.lib"
fast    = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[macro.lib]
slow    = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
typical = "build/flow/lib_power/fakeregfile_128x64.lib"
fast    = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Lines are 64-byte aligned and APB registers are 32-bit words, so the low
# address bits carry no information.
[[allow]]
what   = "unread_input"
names  = ["n_req_addr[0]", "n_req_addr[1]", "n_req_addr[2]", "n_req_addr[3]", "n_req_addr[4]", "n_req_addr[5]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "line addresses have bits 5:0 zero and APB addresses are word aligned, as the interface specification states"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The APB bridge passes each transfer with a four-phase request and
# acknowledge; each level crosses through a two-flop synchronizer whose
# stages are reset by the clocked reset copy of their own domain.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.request", "u_apb_bridge.ack"]
gated_by = ["u_apb_reset_clocked.q", "u_bridge_reset_clocked.q"]
reason   = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta", "u_core_reset_sync.released", "u_north_reset_sync.meta", "u_north_reset_sync.released", "u_south_reset_sync.meta", "u_south_reset_sync.released"]
reason = "core reset, asserted asynchronously and released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.meta", "u_apb_reset_sync.released", "u_bridge_reset_sync.meta", "u_bridge_reset_sync.released"]
reason = "APB reset, synchronized into the APB domain and into the core-side half of the bridge"

# Address, data and direction are held from the request until the
# acknowledge, so the core samples them only once the synchronized request
# has arrived; the response is held likewise until the APB side sees the
# synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata"]
reason = "APB transfer held stable until the acknowledge, sampled after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.core_error", "u_apb_bridge.core_rdata"]
reason = "core response held stable until the request falls, sampled after the acknowledge synchronizer"
