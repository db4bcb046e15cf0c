include = "signoff/fcal_port.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/fcal_port/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/fcal_port/base/6_final.odb"
gds = "build/flow/results/sky130hd/fcal_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, below what any cell drives at the slow corner; the SDC's 0.75 ns limit holds them, and their setup and hold tables are flat beyond 0.04 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the flow stitches eight chains after the first placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcs_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset clears its own reset_sync at once and reaches the other domains only through the foreign_sync stage of their reset_sync"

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
from = ["elasticity_buffer.overflow_flag", "irq"]
reason = "status bits through sync_bit: the elasticity buffer overflow, held for two receive word cycles, and the interrupt"
