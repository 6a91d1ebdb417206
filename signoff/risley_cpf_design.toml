# -----------------------------------------------------------------------------
# risley_cpf_design.toml  Sign-off settings common to both revisions
# -----------------------------------------------------------------------------
# The including file sets flow (the build folder) and constraints (the
# folder of the mode constraints).
design = "design.json"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["$constraints/func.sdc"]

[[mode]]
name = "idle"
sdc  = ["$constraints/idle.sdc"]

[[mode]]
name = "shift"
sdc  = ["$constraints/shift.sdc"]

# =============================================================================
# Benches
# =============================================================================
# The gating bench watches the unit clock gates through probes bound to the
# gate cell, so it runs on the RTL only
[[extra_bench]]
top   = "risley_cpf_gating_tb"
files = ["tests/gating/risley_cpf_gating_tb.sv"]

# =============================================================================
# SRAM
# =============================================================================
# The layout is made with a run-time copy of the kit's LEF that adds a gate
# area to every input, so that antenna repair protects the macro's pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_bank_*.u_macro/addr0*", "u_bank_*.u_macro/addr1*", "u_bank_*.u_macro/wmask0*"]
reason = "the kit's Liberty gives these pins a 0.04 ns slew limit, the top of the macro's characterized input slew, which no sky130hd cell meets at ss_100C_1v60 (buf_12 into one pin alone: 0.042 ns); the flow repairs them to 0.10 ns, and checks/sram_pins.tcl holds them to 0.10 ns at ss and to the kit's 0.04 ns at ff, since this list applies at every corner"

# =============================================================================
# Port budgets chosen by the project
# =============================================================================
# Test pins in the functional modes: a third of the core period
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "idle"]
input_ns = [0.0, 4.0]

# Test controls: driven from tester registers, a sixth of the core period
[[timing.port]]
name     = ["scan_en", "test_mode"]
modes    = ["func", "idle"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "idle"]
output_ns = [0.0, 4.0]

# Scan shift: the tester drives and strobes every pin within 40% of its cycle
[[timing.port]]
name     = ["cor_*", "nav_ready", "scan_in*", "scan_en", "test_mode", "rst_core_n", "rst_nav_n"]
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = ["cor_ready", "side_*", "nav_valid", "nav_data*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the nine chains are stitched by placement; the RTL ties scan_out low"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray", "u_fifo.write_gray[*]_reg",
          "u_fifo.write_count[2]_reg", "u_fifo.read_count[2]_reg"]
reason = "FIFO record pointers in Gray code, each through a cpf_sync; a Gray code's top bit equals the count's, so synthesis keeps one register for both and names it after the count, and the write pointer's registers drive the synchroniser's input net"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_running", "u_fifo.u_sync_read_reset.q_reg"]
reason = "the FIFO's reset handshake: the read side's request into the write side, and the write side's copy of it back into the read side, each through a cpf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
reason = "FIFO entries, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_nav_n"]
modes  = ["func", "idle"]
reason = "asynchronous reset pins, each released through its own cpf_reset_sync"

