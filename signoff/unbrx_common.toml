# Shared by every configuration (unbrx, unbrx_compact and unbrx_fast): crossings, inserted scan, macros and
# listed timing cases. Each configuration adds its limits, its design file and modes, which carry the grade's
# core_clk period, and its own layout files.
patience = 4

# MACROS
# The flow's run-time LEF copies carry an antenna gate area on every input pin, which the kit's LEF lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# CROSSINGS
# The lane and core domains meet only at the four elastic buffers and at the resets.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray", "u_lane_rx*.read_gray", "u_lane_rx*.word_dropped"]
reason = "Gray write and read pointers of each elastic buffer and its drop flag, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.entries"]
to = ["u_deskew.view_head"]
reason = "storage array words, read in the core domain only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1", "u_clock_reset.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its reset_sync"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["u_clock_reset.u_lane_reset_sync*.stage*"]
modes = ["func"]
reason = "each lane reset pin, asserted asynchronously and released through its reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_lane_reset_sync*.stage*", "u_lane_rx*.u_lane_reset_copy.stage*"]
reason = "each domain's reset enters the other domain of its lane through a two-flop synchronizer, as a clear"

# MACRO PIN SLEW
# The SRAMs' Liberty limits address and mask pins to 0.04 ns, which no cell of the kit meets. The flow reads a
# copy without that limit, and the SDC's design-wide 0.75 ns holds these pins instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is met by no cell of the kit"

# LANE PORT REGISTERS
# The lane ports are timed against their own lane clock at the pin, so their registers sit on the lane trees,
# about 1.2 ns after the pin at ss. In shift, scan_clk reaches them through those trees some 2 ns ahead of the
# core registers that set its mean arrival, while the lane ports carry no data. The lane reset synchronizers
# take lane_rst_nN on the same trees.
[[timing.offset]]
name = ["u_lane_rx*", "u_clock_reset.u_lane_reset_sync*"]
reason = "lane port and lane reset registers, clocked by the lane trees for pin timing against their lane clocks"

# CAPTURE PORTS
# The tester drives the ports in capture as in functional operation, so capture keeps the functional budgets,
# counted from the mean clock arrival as at the core ports.
[[timing.port]]
name = ["lane_*"]
modes = ["capture"]
input_ns = [2.0, 17.0]

[[timing.port]]
name = ["frame_*"]
modes = ["capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["reg_*"]
modes = ["capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["scan_*"]
modes = ["capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
