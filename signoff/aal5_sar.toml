include = "signoff/aal5_sar.limits.toml"
design = "design.json"
patience = 3

# the layout under sign-off and the hand-off views; a release run points both
# at a copy of the build
[vars]
layout = "build/flow"
handoff = "build/handoff"
netlist = "build/synth/aal5_sar.v"

[files]
synth = "$netlist"
def = "$layout/final.def"
# the labelled hand-off GDS, the one that the chip receives
gds = "$handoff/aal5_sar.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_manager.core_ready", "u_csr_port.access_ack", "u_csr_port.access_busy", "u_csr_port.request", "u_pkt_in_fifo.rd_code", "u_pkt_in_fifo.wr_code", "u_pkt_out_fifo.rd_code", "u_pkt_out_fifo.wr_code", "u_rx_fifo.rd_code", "u_rx_fifo.wr_code", "u_tx_fifo.rd_code", "u_tx_fifo.rd_peer_flush_done", "u_tx_fifo.wr_code", "u_utopia_tx.phy_done", "u_utopia_tx.phy_room"]
reason = "Gray-coded FIFO pointers, the transmit FIFO's flush-done flag, the register request, acknowledge and busy levels, core ready and the PHY room and done bits, each through a two-stage synchronizer (specification, Crossings)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
reason = "the register domain's reset pin reaches only its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pkt_rst_n"]
to = ["u_pkt_in_fifo.read_peer_reset.first_stage", "u_pkt_in_fifo.read_peer_reset.second_stage", "u_pkt_out_fifo.write_peer_reset.first_stage", "u_pkt_out_fifo.write_peer_reset.second_stage", "u_pkt_reset.first_stage", "u_pkt_reset.second_stage"]
reason = "the packet domain's reset pin reaches its own reset synchronizer and the core-side peer-reset synchronizers of the two packet FIFOs"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cell_rst_n"]
to = ["u_cell_reset.first_stage", "u_cell_reset.second_stage", "u_rx_fifo.read_peer_reset.first_stage", "u_rx_fifo.read_peer_reset.second_stage", "u_tx_fifo.write_peer_reset.first_stage", "u_tx_fifo.write_peer_reset.second_stage"]
reason = "the cell domain's reset pin reaches its own reset synchronizer and the core-side peer-reset synchronizers of the two cell FIFOs"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "u_pkt_in_fifo.rd_peer_flush_done", "u_pkt_out_fifo.rd_peer_flush_done", "u_rx_fifo.rd_peer_flush_done"]
reason = "the core reset pin, and each FIFO's flag that its read side has applied a peer flush, reach only reset synchronizers in the other domains"

[[crossing]]
scheme = "qualified"
from = ["u_pkt_in_fifo.gen_entry[*].word", "u_pkt_out_fifo.gen_entry[*].word", "u_rx_fifo.gen_entry[*].word", "u_tx_fifo.gen_entry[*].word"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.hold_addr", "u_csr_port.hold_wdata", "u_csr_port.hold_write"]
reason = "register address, data and direction, held by the register side while its request is high and captured by the core when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.read_data"]
reason = "register read data, held by the core from before its acknowledge until the next access, and loaded by the register side at every edge of its wait step, the last load at the edge that takes the synchronized acknowledge"
