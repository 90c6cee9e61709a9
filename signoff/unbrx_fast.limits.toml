kind = "block"
kit = "sky130hd"
cells = 74000                      # ceiling: twice the planned 37,000
# The 100 MHz speed grade: the same RTL, bench, outline and targets as unbrx, with core_clk at 10.0 ns

[limits]
ir_drop_pct = 3.0                  # per rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
workload = "test=workload"         # the bench run whose activity gives power
from_ns = "symbol_start_ns"        # power over the symbol at full load: 64 tracked bursts and the new detections,
                                   # with the four lanes streaming into the conditioner as in operation
to_ns = "symbol_end_ns"

[routing]
top_layer = "met4"                 # signals met1-met4
top_supply_layer = "met5"          # grid met4-met5

[timing]
max_delay_ns = 6.0                 # Gray pointer buses, source flop to first synchronizer

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz speed grade
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 38.14                  # 26.2144 MHz + 100 ppm
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.36]

# PORTS
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [2.0, 17.0]             # from the lane clock's edge at the pin
against = "pin"

[[timing.port]]
name = ["frame_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "macro_area_um2"          # six 512x32 sample-buffer banks, FFT, SOFT and the 256x32 CTX
min = 2467000

[[goal]]
figure = "bench_symbol_cycles"     # the 83.3 MHz grade's 10 ms symbol, 833,333 cycles (1,000,000 at 100 MHz)
max = 833000

[[goal]]
figure = "bench_tracked_bursts"
min = 64

[[goal]]
figure = "bench_hypotheses_per_read"
min = 1
max = 4

[[goal]]
figure = "detection_margin"        # 32 new detections per symbol for each hypothesis per read
value = "bench_new_detections - 32 * bench_hypotheses_per_read"
min = 0

[[goal]]
figure = "die_area_um2"            # the release outline, 3,258.40 x 2,046.40 um, so the chip top can swap the grades
min = 6660000
max = 6670000

# POWER: the standard cells' power over the full-load symbol with the four lanes streaming, at the 83.3 MHz
# grade's 0.60 nJ per core cycle (50.0 mW there), with the SRAMs' share not raised
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 60.0

[[goal]]
figure = "macro_power_mw"
max = 72.0
