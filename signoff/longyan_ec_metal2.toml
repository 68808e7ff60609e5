include = "signoff/longyan_ec.limits.toml"
design = "eco/metal2/design.json"
patience = 3
# aclk is clk divided by two outside the block, edge-aligned within 0.6 ns
related_clocks = [["clk", "aclk"]]

# The kit update ECO's outputs, metal revision 1's, metal revision 2's and
# the kit update's views. A run on another database overrides them with -D.
[vars]
eco = "build/eco"
metal1 = "build/metal"
metal = "build/metal2"
kit = "build/kit-update"

# The changed RTL's netlist is the reference of the logic checks.
[files]
synth = "$metal/synth/longyan_ec.v"
def = "$metal/longyan_ec_metal2.def"
gds = "$metal/longyan_ec_metal2.gds"

# UPDATED KIT
# Metal revision 2 is made on the updated kit, like the databases that it
# starts from. The changed RTL is synthesized as the frozen design was, so
# its netlist can hold the banned cells, whose function the comparison of
# the logic takes from the kit's own typical view.
[[corner]]
name = "ss_100C_1v60"
lib = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
extra_lib = ["$eco/banned_cells_tt.lib"]
rcx = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

# METAL REVISION 1
[frozen]
start = "$metal1/longyan_ec_metal.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["via4", "met5"]
reason = "a metal-only change on metal revision 1: two registers have RESET_B tied high from a spare cluster's tie cell, so every cell, fill included, keeps its place and size, the clock tree keeps its sinks, and pins, ports and the outline are what the chip connects to; via4 and met5 carry only the grid, which the change leaves alone"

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
# The run-time LEF copies carry antenna gate areas on the SRAM inputs, which
# the kit's LEF lacks, so that the antenna check covers the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# CROSSINGS
# The two registers taken off the reset are clk registers fed from clk
# registers, so the crossings are those of metal revision 1.
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in assertion and release by ec_reset_sync"

# SCAN
# Metal revision 1's spare flops stand in the chains behind spare mux2s,
# and metal revision 2 leaves the chains as they are.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# PORTS
# The neighbours reach the block through the chip top's repeaters: buf_4 as
# the driver, and one buf_4 input plus about 40 um of wire as the load.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In func the scan ports are held by case analysis or tied low, and the SDC
# gives them a quarter of the clk period like the shift budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# SRAM PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no sky130hd cell meets at ss; strong drivers sit beside the pins and the flow repairs to 0.15 ns"

# COVERAGE
[[coverage.exclude]]
module = "ec_r4_butterfly"
text = ["6'd17: twiddle", "6'd19: twiddle", "6'd23: twiddle", "6'd25: twiddle", "6'd29: twiddle",
        "6'd31: twiddle", "6'd32: twiddle", "6'd34: twiddle", "6'd35: twiddle", "6'd37: twiddle",
        "6'd38: twiddle", "6'd40: twiddle", "6'd41: twiddle", "6'd43: twiddle", "6'd44: twiddle",
        "default: twiddle"]
reason = "the twiddle index is q times a base of 0 to 15 for q = 0 to 3 and never takes these values, which the table holds only to run from 0 to 45 like the specification's C and S"

[[coverage.exclude]]
module = "ec_regs_axi"
text = ["s_axi_rresp <= rsp_error"]
reason = "a read never sets rsp_error, which only CTRL and COEF writes raise, so a read taken by the clk side is always answered OKAY"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and aclk flops"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte offset within a 32-bit register, which the interface ignores"
