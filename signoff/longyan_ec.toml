include = "signoff/longyan_ec.limits.toml"
design = "design.json"
patience = 3
# aclk is clk divided by two outside the block, edge-aligned within 0.6 ns
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/longyan_ec.v"
def = "build/layout/longyan_ec.final.def"
gds = "build/layout/longyan_ec.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/longyan_ec.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/longyan_ec.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in assertion and release by ec_reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
