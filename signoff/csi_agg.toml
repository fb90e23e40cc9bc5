# Skien-CSIAGG sign-off configuration

include = "signoff/csi_agg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/csi_agg.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Receive reset release
[[extra_bench]]
top = "rx_release_tb"
files = ["tests/rx_release/rx_release_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# Runs added since the testbench was locked, in the extra testbench
[[extra_bench]]
top = "csi_agg_extra_tb"
files = ["model/csi_agg_ref_pkg.sv", "tests/extra/csi_agg_extra_tb.sv"]
inc = ["tests/extra"]
timescale = "1ns/1ps"
plusargs = ["+test=regreset", "+seed=1"]

[[extra_bench]]
top = "csi_agg_extra_tb"
files = ["model/csi_agg_ref_pkg.sv", "tests/extra/csi_agg_extra_tb.sv"]
inc = ["tests/extra"]
timescale = "1ns/1ps"
plusargs = ["+test=dropline", "+seed=1"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pool macros
# The LEF is a run-time copy with a gate area on every input pin, since the kit's has no antenna values.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the chains' clock gates take scan_en there"

# Scan ports in functional mode
# The chains stay stitched in functional operation, so their ports keep the shift budget on their own clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Crossings
# Reset synchronizers: each reset pin is asserted asynchronously and released through two flops of its own domain.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.stage"]
reason = "the core reset pin, released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_reset_rx.stage"]
reason = "the receive reset pin, released through the receive domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reset_reg.stage"]
reason = "the register port reset pin, released through the register domain's reset synchronizer"

# In scan mode the reset synchronizers pass the pins straight through, so the tester drives every clear directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_rx_n", "rst_reg_n"]
reason = "scan mode bypasses the reset synchronizers; the resets are held steady by the tester during shift"

# The core reset reaches the register port at once, since a register acknowledge may already be crossing when it
# falls, and is released through two clk_reg flops.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_core.stage[1]"]
to = ["u_sync_core_rst_reg.stage"]
reason = "the core reset, asserted in the register port at once and released through two of its flops"

# The other domains see a reset as a level through two flops of the local clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.stage[1]", "u_reset_rx.stage[1]", "u_reset_reg.stage[1]"]
to = ["u_sync_core_rst_rx.stage", "u_sync_rx_rst_core.stage", "u_sync_reg_rst_core.stage"]
reason = "a domain's reset seen in another domain as a level, asserted and released on the local clock"

# Gray pointers of the receive FIFOs and the register handshake toggles pass three flops.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.u_fifo.write_gray", "u_rx*.u_fifo.read_gray", "u_reg_if.request_toggle", "u_reg_if.ack_toggle"]
stages = 3
reason = "Gray-coded FIFO pointers and four-phase handshake toggles, one stage more than the reset levels"

# Held data read only behind a synchronized pointer or toggle
[[crossing]]
scheme = "qualified"
from = ["u_rx*.u_fifo.g_entry[*].word"]
reason = "FIFO words are read in the core domain only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.core_addr", "u_reg_if.core_we", "u_reg_if.core_wdata"]
reason = "the held request is used in the core domain only after the synchronized request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.read_hold"]
reason = "the held read data is sampled by clk_reg only after the synchronized acknowledge toggle has changed"

# SRAM pins
# The macro's Liberty limits its address and mask pins to 0.04 ns of slew, which no cell of the kit drives at any
# corner; these pins are held to the SDC's 1.5 ns instead.
[[timing.macro_pin]]
name = ["u_bank*.u_sram.u_macro/addr0*", "u_bank*.u_sram.u_macro/addr1*", "u_bank*.u_sram.u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns slew limit on address and mask pins is met by no cell of the kit"
