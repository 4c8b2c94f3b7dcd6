# Lublin-CFAR on SG13G2, spare cells in the one compact die at 135 MHz:
# the specification's limits
#
# The limits of the one compact die at 135 MHz, unchanged. The spare cells
# change no function and no path; the ECO's own targets stand in the
# project's configuration.

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 33,000.
cells = 66000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Ports by interface

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Throughput: core cycles per 1,000 records in the sustained workload

[[goal]]
figure = "bench_cycles_per_kpixel"
max    = 2000

# Compact outline: about 0.75 mm2 of cells and 1,401,411 um2 of macros at
# about 59% of the core, 1.2 wide per 1 tall, 14.5% below the 4,325,929 um2
# die of the release outline.

[[goal]]
figure = "die_area_um2"
max    = 3700000
