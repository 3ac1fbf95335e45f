include = "signoff/aal5_sar.limits.toml"
design = "design.json"
patience = 3

# the layout under sign-off; a release run points it at a copy of the flow's results
[vars]
layout = "build/flow"
netlist = "build/synth/aal5_sar.v"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aal5_sar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aal5_sar.shift.sdc"]

# The layout's run-time LEF copies give every macro input an antenna gate
# area, which the kit's LEF lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_payload_buffer.g_bank*.u_bank.macro/addr0*", "u_payload_buffer.g_bank*.u_bank.macro/addr1*",
        "u_payload_buffer.g_bank*.u_bank.macro/wmask0*",
        "u_buffer_manager.g_ram*.u_ram.macro/addr0*", "u_buffer_manager.g_ram*.u_ram.macro/addr1*",
        "u_buffer_manager.g_ram*.u_ram.macro/wmask0*"]
reason = "the RAM views set a 0.04 ns slew limit on address and mask pins, where their tables end, which no cell of the library meets; the constraints hold these pins to 0.5 ns, the limit that the same views give the other inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan; the RTL ties scan_out low"

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_8"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# the met5 strap ends on the west and east edges, where the chip feeds the grid
sources.VDD = [["met5", 5.00, 85.88], ["met5", 5.00, 185.88], ["met5", 5.00, 285.88], ["met5", 5.00, 385.88], ["met5", 5.00, 485.88], ["met5", 5.00, 585.88], ["met5", 5.00, 685.88], ["met5", 5.00, 785.88], ["met5", 5.00, 885.88], ["met5", 5.00, 985.88], ["met5", 5.00, 1085.88], ["met5", 5.00, 1185.88], ["met5", 5.00, 1285.88], ["met5", 5.00, 1385.88], ["met5", 5.00, 1485.88], ["met5", 5.00, 1585.88], ["met5", 5.00, 1685.88], ["met5", 5.00, 1785.88], ["met5", 5.00, 1885.88], ["met5", 5.00, 1985.88], ["met5", 5.00, 2085.88], ["met5", 3159.80, 85.88], ["met5", 3159.80, 185.88], ["met5", 3159.80, 285.88], ["met5", 3159.80, 385.88], ["met5", 3159.80, 485.88], ["met5", 3159.80, 585.88], ["met5", 3159.80, 685.88], ["met5", 3159.80, 785.88], ["met5", 3159.80, 885.88], ["met5", 3159.80, 985.88], ["met5", 3159.80, 1085.88], ["met5", 3159.80, 1185.88], ["met5", 3159.80, 1285.88], ["met5", 3159.80, 1385.88], ["met5", 3159.80, 1485.88], ["met5", 3159.80, 1585.88], ["met5", 3159.80, 1685.88], ["met5", 3159.80, 1785.88], ["met5", 3159.80, 1885.88], ["met5", 3159.80, 1985.88], ["met5", 3159.80, 2085.88]]
sources.VSS = [["met5", 5.00, 35.88], ["met5", 5.00, 135.88], ["met5", 5.00, 235.88], ["met5", 5.00, 335.88], ["met5", 5.00, 435.88], ["met5", 5.00, 535.88], ["met5", 5.00, 635.88], ["met5", 5.00, 735.88], ["met5", 5.00, 835.88], ["met5", 5.00, 935.88], ["met5", 5.00, 1035.88], ["met5", 5.00, 1135.88], ["met5", 5.00, 1235.88], ["met5", 5.00, 1335.88], ["met5", 5.00, 1435.88], ["met5", 5.00, 1535.88], ["met5", 5.00, 1635.88], ["met5", 5.00, 1735.88], ["met5", 5.00, 1835.88], ["met5", 5.00, 1935.88], ["met5", 5.00, 2035.88], ["met5", 3159.80, 35.88], ["met5", 3159.80, 135.88], ["met5", 3159.80, 235.88], ["met5", 3159.80, 335.88], ["met5", 3159.80, 435.88], ["met5", 3159.80, 535.88], ["met5", 3159.80, 635.88], ["met5", 3159.80, 735.88], ["met5", 3159.80, 835.88], ["met5", 3159.80, 935.88], ["met5", 3159.80, 1035.88], ["met5", 3159.80, 1135.88], ["met5", 3159.80, 1235.88], ["met5", 3159.80, 1335.88], ["met5", 3159.80, 1435.88], ["met5", 3159.80, 1535.88], ["met5", 3159.80, 1635.88], ["met5", 3159.80, 1735.88], ["met5", 3159.80, 1835.88], ["met5", 3159.80, 1935.88], ["met5", 3159.80, 2035.88]]
