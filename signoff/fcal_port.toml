include = "signoff/fcal_port.limits.toml"
design = "design.json"

# Flow stage under judgement
# The final layout comes from the routed-database ECO in flow variant eco. A
# trial on an earlier database takes -D results=build/flow/results/sky130hd/
# fcal_port/base -D stage=4_cts.
[vars]
stage = "6_final"
results = "build/flow/results/sky130hd/fcal_port/eco"
synthesis = "build/flow/results/sky130hd/fcal_port/base"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# SRAM
# The layout was made with the run-time LEF copy, which adds antenna gate areas.
# Timing reads the kit's Liberty, with its 0.04 ns pin limit.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, below what any cell drives at the slow corner; the SDC's 0.75 ns limit holds them, and their setup and hold tables are flat beyond 0.04 ns"

# Intended structures
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface ignores bits 1:0"

[[allow]]
what = "unread_input"
names = ["txp_data_last"]
reason = "the interface keeps txp_data_last for the host, and the engine counts beats from txp_cmd_words instead"

[[allow]]
what = "constant_output"
names = ["txp_done_status[1]"]
reason = "a completion status is 0 (sent) or 1 (not sent), so bit 1 is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the flow stitches eight chains after the first placement"

# Power and IR drop
# The met5 straps are the block's supply pins and lie on the chip grid's
# tracks, so the chip's met5 straps run on into them across the die edge.
# Nothing lies above met5, so current enters each strap at its west and east
# ends only, and the drop along the straps counts as the block's own. The feed
# points are those two ends, 0.8 um in from the core edge, on every strap that
# pdn.tcl lays: 68 a net at a 27.2 um pitch, VSS from y = 35.36 um and VDD from
# y = 48.96 um.
[power]
workload = "test=workload"
sources.VDD = [
    ["met5", 31.16, 48.96], ["met5", 2821.76, 48.96],
    ["met5", 31.16, 76.16], ["met5", 2821.76, 76.16],
    ["met5", 31.16, 103.36], ["met5", 2821.76, 103.36],
    ["met5", 31.16, 130.56], ["met5", 2821.76, 130.56],
    ["met5", 31.16, 157.76], ["met5", 2821.76, 157.76],
    ["met5", 31.16, 184.96], ["met5", 2821.76, 184.96],
    ["met5", 31.16, 212.16], ["met5", 2821.76, 212.16],
    ["met5", 31.16, 239.36], ["met5", 2821.76, 239.36],
    ["met5", 31.16, 266.56], ["met5", 2821.76, 266.56],
    ["met5", 31.16, 293.76], ["met5", 2821.76, 293.76],
    ["met5", 31.16, 320.96], ["met5", 2821.76, 320.96],
    ["met5", 31.16, 348.16], ["met5", 2821.76, 348.16],
    ["met5", 31.16, 375.36], ["met5", 2821.76, 375.36],
    ["met5", 31.16, 402.56], ["met5", 2821.76, 402.56],
    ["met5", 31.16, 429.76], ["met5", 2821.76, 429.76],
    ["met5", 31.16, 456.96], ["met5", 2821.76, 456.96],
    ["met5", 31.16, 484.16], ["met5", 2821.76, 484.16],
    ["met5", 31.16, 511.36], ["met5", 2821.76, 511.36],
    ["met5", 31.16, 538.56], ["met5", 2821.76, 538.56],
    ["met5", 31.16, 565.76], ["met5", 2821.76, 565.76],
    ["met5", 31.16, 592.96], ["met5", 2821.76, 592.96],
    ["met5", 31.16, 620.16], ["met5", 2821.76, 620.16],
    ["met5", 31.16, 647.36], ["met5", 2821.76, 647.36],
    ["met5", 31.16, 674.56], ["met5", 2821.76, 674.56],
    ["met5", 31.16, 701.76], ["met5", 2821.76, 701.76],
    ["met5", 31.16, 728.96], ["met5", 2821.76, 728.96],
    ["met5", 31.16, 756.16], ["met5", 2821.76, 756.16],
    ["met5", 31.16, 783.36], ["met5", 2821.76, 783.36],
    ["met5", 31.16, 810.56], ["met5", 2821.76, 810.56],
    ["met5", 31.16, 837.76], ["met5", 2821.76, 837.76],
    ["met5", 31.16, 864.96], ["met5", 2821.76, 864.96],
    ["met5", 31.16, 892.16], ["met5", 2821.76, 892.16],
    ["met5", 31.16, 919.36], ["met5", 2821.76, 919.36],
    ["met5", 31.16, 946.56], ["met5", 2821.76, 946.56],
    ["met5", 31.16, 973.76], ["met5", 2821.76, 973.76],
    ["met5", 31.16, 1000.96], ["met5", 2821.76, 1000.96],
    ["met5", 31.16, 1028.16], ["met5", 2821.76, 1028.16],
    ["met5", 31.16, 1055.36], ["met5", 2821.76, 1055.36],
    ["met5", 31.16, 1082.56], ["met5", 2821.76, 1082.56],
    ["met5", 31.16, 1109.76], ["met5", 2821.76, 1109.76],
    ["met5", 31.16, 1136.96], ["met5", 2821.76, 1136.96],
    ["met5", 31.16, 1164.16], ["met5", 2821.76, 1164.16],
    ["met5", 31.16, 1191.36], ["met5", 2821.76, 1191.36],
    ["met5", 31.16, 1218.56], ["met5", 2821.76, 1218.56],
    ["met5", 31.16, 1245.76], ["met5", 2821.76, 1245.76],
    ["met5", 31.16, 1272.96], ["met5", 2821.76, 1272.96],
    ["met5", 31.16, 1300.16], ["met5", 2821.76, 1300.16],
    ["met5", 31.16, 1327.36], ["met5", 2821.76, 1327.36],
    ["met5", 31.16, 1354.56], ["met5", 2821.76, 1354.56],
    ["met5", 31.16, 1381.76], ["met5", 2821.76, 1381.76],
    ["met5", 31.16, 1408.96], ["met5", 2821.76, 1408.96],
    ["met5", 31.16, 1436.16], ["met5", 2821.76, 1436.16],
    ["met5", 31.16, 1463.36], ["met5", 2821.76, 1463.36],
    ["met5", 31.16, 1490.56], ["met5", 2821.76, 1490.56],
    ["met5", 31.16, 1517.76], ["met5", 2821.76, 1517.76],
    ["met5", 31.16, 1544.96], ["met5", 2821.76, 1544.96],
    ["met5", 31.16, 1572.16], ["met5", 2821.76, 1572.16],
    ["met5", 31.16, 1599.36], ["met5", 2821.76, 1599.36],
    ["met5", 31.16, 1626.56], ["met5", 2821.76, 1626.56],
    ["met5", 31.16, 1653.76], ["met5", 2821.76, 1653.76],
    ["met5", 31.16, 1680.96], ["met5", 2821.76, 1680.96],
    ["met5", 31.16, 1708.16], ["met5", 2821.76, 1708.16],
    ["met5", 31.16, 1735.36], ["met5", 2821.76, 1735.36],
    ["met5", 31.16, 1762.56], ["met5", 2821.76, 1762.56],
    ["met5", 31.16, 1789.76], ["met5", 2821.76, 1789.76],
    ["met5", 31.16, 1816.96], ["met5", 2821.76, 1816.96],
    ["met5", 31.16, 1844.16], ["met5", 2821.76, 1844.16],
    ["met5", 31.16, 1871.36], ["met5", 2821.76, 1871.36],
]
sources.VSS = [
    ["met5", 31.16, 35.36], ["met5", 2821.76, 35.36],
    ["met5", 31.16, 62.56], ["met5", 2821.76, 62.56],
    ["met5", 31.16, 89.76], ["met5", 2821.76, 89.76],
    ["met5", 31.16, 116.96], ["met5", 2821.76, 116.96],
    ["met5", 31.16, 144.16], ["met5", 2821.76, 144.16],
    ["met5", 31.16, 171.36], ["met5", 2821.76, 171.36],
    ["met5", 31.16, 198.56], ["met5", 2821.76, 198.56],
    ["met5", 31.16, 225.76], ["met5", 2821.76, 225.76],
    ["met5", 31.16, 252.96], ["met5", 2821.76, 252.96],
    ["met5", 31.16, 280.16], ["met5", 2821.76, 280.16],
    ["met5", 31.16, 307.36], ["met5", 2821.76, 307.36],
    ["met5", 31.16, 334.56], ["met5", 2821.76, 334.56],
    ["met5", 31.16, 361.76], ["met5", 2821.76, 361.76],
    ["met5", 31.16, 388.96], ["met5", 2821.76, 388.96],
    ["met5", 31.16, 416.16], ["met5", 2821.76, 416.16],
    ["met5", 31.16, 443.36], ["met5", 2821.76, 443.36],
    ["met5", 31.16, 470.56], ["met5", 2821.76, 470.56],
    ["met5", 31.16, 497.76], ["met5", 2821.76, 497.76],
    ["met5", 31.16, 524.96], ["met5", 2821.76, 524.96],
    ["met5", 31.16, 552.16], ["met5", 2821.76, 552.16],
    ["met5", 31.16, 579.36], ["met5", 2821.76, 579.36],
    ["met5", 31.16, 606.56], ["met5", 2821.76, 606.56],
    ["met5", 31.16, 633.76], ["met5", 2821.76, 633.76],
    ["met5", 31.16, 660.96], ["met5", 2821.76, 660.96],
    ["met5", 31.16, 688.16], ["met5", 2821.76, 688.16],
    ["met5", 31.16, 715.36], ["met5", 2821.76, 715.36],
    ["met5", 31.16, 742.56], ["met5", 2821.76, 742.56],
    ["met5", 31.16, 769.76], ["met5", 2821.76, 769.76],
    ["met5", 31.16, 796.96], ["met5", 2821.76, 796.96],
    ["met5", 31.16, 824.16], ["met5", 2821.76, 824.16],
    ["met5", 31.16, 851.36], ["met5", 2821.76, 851.36],
    ["met5", 31.16, 878.56], ["met5", 2821.76, 878.56],
    ["met5", 31.16, 905.76], ["met5", 2821.76, 905.76],
    ["met5", 31.16, 932.96], ["met5", 2821.76, 932.96],
    ["met5", 31.16, 960.16], ["met5", 2821.76, 960.16],
    ["met5", 31.16, 987.36], ["met5", 2821.76, 987.36],
    ["met5", 31.16, 1014.56], ["met5", 2821.76, 1014.56],
    ["met5", 31.16, 1041.76], ["met5", 2821.76, 1041.76],
    ["met5", 31.16, 1068.96], ["met5", 2821.76, 1068.96],
    ["met5", 31.16, 1096.16], ["met5", 2821.76, 1096.16],
    ["met5", 31.16, 1123.36], ["met5", 2821.76, 1123.36],
    ["met5", 31.16, 1150.56], ["met5", 2821.76, 1150.56],
    ["met5", 31.16, 1177.76], ["met5", 2821.76, 1177.76],
    ["met5", 31.16, 1204.96], ["met5", 2821.76, 1204.96],
    ["met5", 31.16, 1232.16], ["met5", 2821.76, 1232.16],
    ["met5", 31.16, 1259.36], ["met5", 2821.76, 1259.36],
    ["met5", 31.16, 1286.56], ["met5", 2821.76, 1286.56],
    ["met5", 31.16, 1313.76], ["met5", 2821.76, 1313.76],
    ["met5", 31.16, 1340.96], ["met5", 2821.76, 1340.96],
    ["met5", 31.16, 1368.16], ["met5", 2821.76, 1368.16],
    ["met5", 31.16, 1395.36], ["met5", 2821.76, 1395.36],
    ["met5", 31.16, 1422.56], ["met5", 2821.76, 1422.56],
    ["met5", 31.16, 1449.76], ["met5", 2821.76, 1449.76],
    ["met5", 31.16, 1476.96], ["met5", 2821.76, 1476.96],
    ["met5", 31.16, 1504.16], ["met5", 2821.76, 1504.16],
    ["met5", 31.16, 1531.36], ["met5", 2821.76, 1531.36],
    ["met5", 31.16, 1558.56], ["met5", 2821.76, 1558.56],
    ["met5", 31.16, 1585.76], ["met5", 2821.76, 1585.76],
    ["met5", 31.16, 1612.96], ["met5", 2821.76, 1612.96],
    ["met5", 31.16, 1640.16], ["met5", 2821.76, 1640.16],
    ["met5", 31.16, 1667.36], ["met5", 2821.76, 1667.36],
    ["met5", 31.16, 1694.56], ["met5", 2821.76, 1694.56],
    ["met5", 31.16, 1721.76], ["met5", 2821.76, 1721.76],
    ["met5", 31.16, 1748.96], ["met5", 2821.76, 1748.96],
    ["met5", 31.16, 1776.16], ["met5", 2821.76, 1776.16],
    ["met5", 31.16, 1803.36], ["met5", 2821.76, 1803.36],
    ["met5", 31.16, 1830.56], ["met5", 2821.76, 1830.56],
    ["met5", 31.16, 1857.76], ["met5", 2821.76, 1857.76],
]

# Resets
# Each reset_sync holds two chains on its raw reset: foreign_sync, which brings
# the other domain's reset in, and the release stages, which its output clears.
# They are listed apart because the last release stage takes both chains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcs_rst_n", "reg_rst_n"]
to = ["*reset.release_sync_stage", "*reset.release_stage"]
modes = ["func"]
gated_by = ["*reset.foreign_sync.q"]
reason = "each raw reset clears the release stages of its own reset_sync at once and is released through them, and the foreign_sync output clears them on the clock edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcs_rst_n", "reg_rst_n"]
to = ["*reset.foreign_sync.sync_stage", "*reset.foreign_sync.q"]
modes = ["func"]
reason = "a raw reset clears the foreign_sync chain of its own reset_sync and enters the other domains only as data of their foreign_sync first stage"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pcs_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "while test_mode is high each reset_sync passes its raw reset straight to its domain, so the tester controls the resets and holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["elasticity_buffer.fifo.write_gray", "elasticity_buffer.fifo.read_gray"]
reason = "Gray pointers of the elasticity buffer, one sync_bit for each bit"

[[crossing]]
scheme = "synchroniser"
from = ["elasticity_buffer.fifo.write_alive", "elasticity_buffer.fifo.read_alive"]
reason = "each side's out-of-reset flag, so that a reset side looks full to the writer and empty to the reader"

[[crossing]]
scheme = "qualified"
from = ["elasticity_buffer.fifo.entries*.entry_word"]
reason = "elasticity buffer words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["register_port.request_level", "register_port.ack_level"]
reason = "register port request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["register_port.held_write", "register_port.held_address", "register_port.held_wdata"]
reason = "register request held in reg_clk from before the request level rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["register_port.read_data"]
reason = "read data held in core_clk from before the acknowledge level rises until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["elasticity_buffer.overflow_flag", "registers.irq"]
reason = "status bits through sync_bit: the elasticity buffer overflow, held for two receive word cycles, and the interrupt"
