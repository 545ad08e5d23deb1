# ------------------------------------------------------------------------------
# gcv_block.toml : ports, SRAMs, scan and crossings of every gcv configuration
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Neighbours drive and load every port like a mid-size buffer and a short
# wire to a few flop inputs.
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The scan ports have no functional budget. They take 5 ns while idle, half
# of the core period at 100 MHz, and a quarter of the shift period while
# shifting.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# AHB-Lite releases hresetn with HCLK, so it takes the AHB-Lite budget of the
# requirements in func.
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 9.0]

# In shift mode the functional ports keep their functional delays, of which
# the tightest bounds them all.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 5.6]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The layout used copies of the LEFs with a gate area on every input pin.
# The simulation models keep the kit's timing and print nothing.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit drives; the design's 1.5 ns limit holds instead"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave serves single word transfers, so the byte address bits are ignored and htrans[0], which tells SEQ from NONSEQ, changes nothing"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# In func, hresetn is a bus input of hclk: AHB-Lite releases it just after a
# rising HCLK edge, and the constraints give it the bus budget.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.state[0]", "u_ahb_slave.acknowledge", "u_ahb_slave.core_ready"]
reason = "the AHB request (state bit 0), the core's acknowledge and its ready level are four-phase levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.transfer_word", "u_ahb_slave.early_select", "u_ahb_slave.early_word", "u_ahb_slave.early_block", "u_ahb_slave.transfer_write", "u_ahb_slave.transfer_wdata", "u_ahb_slave.read_hold"]
reason = "the address and its decodes, the direction and the write data stay in their AHB-clock registers while the request is high, and the read data in its core register while the acknowledge is high; each is loaded on the far side only once the synchronized level has arrived"
