# hydraulic_engine: sign-off configuration of the implementation

include = "signoff/hydraulic_engine.limits.toml"
design  = "design.json"

#==============================================================================
# Files
#==============================================================================
[files]
synth = "build/synth/hydraulic_engine.v"
def   = "build/pd/final.def"
gds   = "build/pd/final.gds"

#==============================================================================
# Modes
#==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

#==============================================================================
# Macros
#==============================================================================
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

#==============================================================================
# Structure
#==============================================================================
[[allow]]
what   = "unread_input"
names  = ["pprot"]
reason = "the APB protection type is ignored, as the interface's port table states"

#==============================================================================
# Crossings
#==============================================================================
# Raw resets, functional mode: each port reaches only its reset synchronizer
# and the level synchronizer into the other domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, released through two-stage reset synchronizers"

# In shift mode test_mode routes both reset ports past the synchronizers, as
# the tester drives them.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester's resets reach the registers directly"

# APB handshake, pclk to clk: request line and the pclk domain's reset state
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_reset_sync_pclk.released"]
reason = "APB request level and pclk-domain reset state, each through a two-stage synchronizer into clk"

# APB handshake, clk to pclk: answer and ready lines and the clk domain's reset state
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.answered", "u_apb_bridge.ready", "u_reset_sync_clk.released"]
reason = "answer and ready levels and clk-domain reset state, each through a two-stage synchronizer into pclk"

# Words held across the handshake
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_strb"]
reason = "access words held in pclk from the request until its answer, taken in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_err"]
reason = "response words held in clk from the answer until the next request, taken in pclk under the synchronized answer"

#==============================================================================
# Scan
#==============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; functional operation holds scan_en and test_mode low"

#==============================================================================
# Timing
#==============================================================================
# Ports left open by the specification's limits: crank_ready takes the east
# outputs' budget, scan ports take 40% of their clock's period in both modes,
# and shift mode keeps the functional budgets against its 50 ns clocks.
[[timing.port]]
name      = ["crank_ready"]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]

[[timing.port]]
name     = ["crank_valid", "crank_angle*", "crank_injector*", "crank_metering*"]
modes    = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = ["combustion_*"]
modes     = ["shift"]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = ["sensor_*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes    = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = ["prdata*", "pready", "pslverr"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Every input, clocks included, is driven by a buf_4 and every output loads 10 fF
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name   = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM views limit address and mask pins to a 0.04 ns transition that no kit cell drives; the SDC's data limit holds there instead, and the figure rests on typical-only views"

#==============================================================================
# Registers the rtl check cannot pair by name
#==============================================================================
# Synthesis joins no register, as its register record shows. These unpacked
# arrays keep their RTL names in the netlist (orifice_count[9][4],
# valid_pipe[13]), but the rtl check numbers their bits otherwise
# (orifice_count[49], valid_pipe[10]). Without this entry it pairs them wrongly
# or not at all, and fails on 378 registers.
[[retimed]]
registers = ["u_volume_unit.orifice_count", "u_volume_unit.remaining", "u_frame_sequencer.pipe_timer",
             "g_pipe[0].u_orifice_pipe.valid_pipe", "g_pipe[0].u_orifice_pipe.blocked_pipe",
             "g_pipe[0].u_orifice_pipe.forward_pipe", "g_pipe[0].u_orifice_pipe.laminar_pipe",
             "g_pipe[0].u_orifice_pipe.shift_g_pipe",
             "g_pipe[1].u_orifice_pipe.valid_pipe", "g_pipe[1].u_orifice_pipe.blocked_pipe",
             "g_pipe[1].u_orifice_pipe.forward_pipe", "g_pipe[1].u_orifice_pipe.laminar_pipe",
             "g_pipe[1].u_orifice_pipe.shift_g_pipe",
             "u_config_tables.one_way", "u_config_tables.report", "u_config_tables.enable"]
reason    = "unpacked arrays whose bits the rtl check numbers unlike the netlist; synthesis keeps each bit under its RTL name, and the equivalence proof of the netlist against the RTL passes"

#==============================================================================
# Power
#==============================================================================
[power]
workload = "test=workload,case=workload.hex,seed=1"
