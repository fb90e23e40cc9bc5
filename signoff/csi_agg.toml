# Skien-CSIAGG sign-off configuration

include = "signoff/csi_agg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/csi_agg.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
