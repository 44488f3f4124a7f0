# ============================================================================
# edrx.toml : sign-off configuration of the edrx block
# ============================================================================

include = "signoff/edrx.limits.toml"
design  = "design.json"

# The GDS is the hand-off file (make views), with drawing metal under every
# pin shape, so that DRC and LVS judge what the chip receives.
[files]
synth = "build/synth/edrx.v"
def   = "build/flow/results/sky130hd/edrx/base/6_final.def"
gds   = "build/views/edrx.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/edrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/edrx_shift.sdc"]

# ---------------------------------------------------------------- macros
# The layout is made with a run-time copy of the SRAM abstract that gives
# every input pin an antenna gate area, which the kit's abstract lacks.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns in its 10-90% measure, 0.030 ns in the cell library's 20-80%, which no cell reaches at ss into the pin's 6.9 fF (buf_12 gives 0.057 ns in the view's measure); every SRAM input has a buf_12 beside it, and make sram-slew holds them to 0.070 ns at ss and 0.040 ns at ff"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after the first placement; test_mode only opens the clock gates and holds the resets released for scan"

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode holds both synchronized resets released, so in shift the raw resets reach only the synchronizers' own flip-flops"

# ---------------------------------------------------------------- configuration and status crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_status_sync.core_down", "u_status_sync.u_down_sync.sync_q"]
reason = "the core reset crosses to pclk as the level core_down, which its assertion sets asynchronously and which is cleared only after the pclk side has answered through the returning synchronizer, so a reset of any width is seen and the pclk registers follow both its assertion and its release on pclk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.ack_core", "u_cfg_sync.busy_send", "u_cfg_sync.enable_send",
          "u_cfg_sync.req_apb", "u_status_sync.report_core", "u_status_sync.taken_apb"]
reason = "request, acknowledge, busy, enable and report levels, each through a two-flop synchronizer, the acknowledge and the report with one register more in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.hold"]
to     = ["u_cfg_sync.cfg"]
reason = "the holding copy of the configuration is loaded into the core only on a synchronized request, while it stands still"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.held"]
to     = ["u_status_sync.status_apb"]
reason = "held status is taken into the pclk domain only on a synchronized report toggle, while it stands still"

# ---------------------------------------------------------------- ports in shift mode
# The functional ports keep their budgets while the chains shift, so that
# every port stays constrained in that mode too.
[[timing.port]]
name     = "sample_*"
modes    = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = "rx_*"
modes     = ["shift"]
output_ns = [0.0, 4.8]
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

# ---------------------------------------------------------------- scan ports in functional mode
# The scan ports carry no function outside shift. They keep the share of the
# period that the shift budget takes (16 of 40 ns) at their chain's clock.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- supply feed points
# The chip's grid feeds the block at the west and east ends of every met5
# strap. They follow the outline: make power-sources prints them from the
# placed layout.
[power]
sources.VDD = [
    ["met5", 1.00, 1885.88],
    ["met5", 3099.40, 1885.88],
    ["met5", 1.00, 1785.88],
    ["met5", 3099.40, 1785.88],
    ["met5", 1.00, 1685.88],
    ["met5", 3099.40, 1685.88],
    ["met5", 1.00, 1585.88],
    ["met5", 3099.40, 1585.88],
    ["met5", 1.00, 1485.88],
    ["met5", 3099.40, 1485.88],
    ["met5", 1.00, 1385.88],
    ["met5", 3099.40, 1385.88],
    ["met5", 1.00, 1285.88],
    ["met5", 3099.40, 1285.88],
    ["met5", 1.00, 1185.88],
    ["met5", 3099.40, 1185.88],
    ["met5", 1.00, 1085.88],
    ["met5", 3099.40, 1085.88],
    ["met5", 1.00, 985.88],
    ["met5", 3099.40, 985.88],
    ["met5", 1.00, 885.88],
    ["met5", 3099.40, 885.88],
    ["met5", 1.00, 785.88],
    ["met5", 3099.40, 785.88],
    ["met5", 1.00, 685.88],
    ["met5", 3099.40, 685.88],
    ["met5", 1.00, 585.88],
    ["met5", 3099.40, 585.88],
    ["met5", 1.00, 485.88],
    ["met5", 3099.40, 485.88],
    ["met5", 1.00, 385.88],
    ["met5", 3099.40, 385.88],
    ["met5", 1.00, 285.88],
    ["met5", 3099.40, 285.88],
    ["met5", 1.00, 185.88],
    ["met5", 3099.40, 185.88],
    ["met5", 1.00, 85.88],
    ["met5", 3099.40, 85.88]
]
sources.VSS = [
    ["met5", 1.00, 1835.88],
    ["met5", 3099.40, 1835.88],
    ["met5", 1.00, 1735.88],
    ["met5", 3099.40, 1735.88],
    ["met5", 1.00, 1635.88],
    ["met5", 3099.40, 1635.88],
    ["met5", 1.00, 1535.88],
    ["met5", 3099.40, 1535.88],
    ["met5", 1.00, 1435.88],
    ["met5", 3099.40, 1435.88],
    ["met5", 1.00, 1335.88],
    ["met5", 3099.40, 1335.88],
    ["met5", 1.00, 1235.88],
    ["met5", 3099.40, 1235.88],
    ["met5", 1.00, 1135.88],
    ["met5", 3099.40, 1135.88],
    ["met5", 1.00, 1035.88],
    ["met5", 3099.40, 1035.88],
    ["met5", 1.00, 935.88],
    ["met5", 3099.40, 935.88],
    ["met5", 1.00, 835.88],
    ["met5", 3099.40, 835.88],
    ["met5", 1.00, 735.88],
    ["met5", 3099.40, 735.88],
    ["met5", 1.00, 635.88],
    ["met5", 3099.40, 635.88],
    ["met5", 1.00, 535.88],
    ["met5", 3099.40, 535.88],
    ["met5", 1.00, 435.88],
    ["met5", 3099.40, 435.88],
    ["met5", 1.00, 335.88],
    ["met5", 3099.40, 335.88],
    ["met5", 1.00, 235.88],
    ["met5", 3099.40, 235.88],
    ["met5", 1.00, 135.88],
    ["met5", 3099.40, 135.88],
    ["met5", 1.00, 35.88],
    ["met5", 3099.40, 35.88]
]

# ---------------------------------------------------------------- power goals
# Release 1.1 goals on the workload run at ss_100C_1v60 (plan, section 11.1):
# the cells (clock tree and gates, flip-flops, other logic) and the whole
# block with the macros.
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 37.0

[[goal]]
figure = "power_mw"
max    = 115.0

# ---------------------------------------------------------------- faults
# The marker latency must be the same in every frame, so a marker one cycle
# late in every second frame must fail the bench. The vectors are named,
# because a fault's copy of a big project leaves out large files unless
# they are.
[[fault]]
patch = "tests/faults/late_sfd.patch"
fails = "bench"
needs = ["tests/cases/*"]

# ---------------------------------------------------------------- hand-off views
# The committed abstract and timing models must equal the ones that make
# views builds from this layout (make views-update copies them).
[[rebuilt]]
committed = "views/edrx.lef"
built     = "build/views/edrx.lef"

[[rebuilt]]
committed = "views/edrx_*.lib"
built     = "build/views/edrx_*.lib"
