# Moers-LENC sign-off limits, from the block's requirements
kind = "block"
kit = "asap7"

# planned size about 51,000 cells, corrected to about 65,000 by the first
# synthesis at ROWS = 8; the setting stays at twice the first figure
cells = 102000

# corners: setup and hold at SS (0.63 V, 100 C), hold also at FF
[[corner]]
name = "SS"
role = "slow"
rc = "max"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"

[[corner]]
name = "FF"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# static IR drop: 3 mW per tone bank, 1 mW per codeword-buffer macro
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.0

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, functional mode
[[timing.port]]
name = ["din_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["stream*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput in the worst code, from the testbench's workload run:
# at least 16 coded bits per cycle for one user, and the 14 needed by
# four 320 MHz 4096-QAM streams for 16 users
[[goal]]
figure = "bench_worst_code_bits_per_cycle"
min = 16

[[goal]]
figure = "bench_ofdma_bits_per_cycle"
min = 14

# 16 banks of 16.72 x 84.0 um and 2 macros of 8.36 x 28.0 um
[[goal]]
figure = "macro_area_um2"
min = 22939

# outline, frozen at the RTL freeze: core 308.448 x 220.32 um (1.4:1, the
# routed cells, taps and macros at 52%) inside a die of 312.768 x 224.64 um
[[goal]]
figure = "die_area_um2"
min = 70259
max = 70261

# power at TT on the testbench's workload run: release 1.1 drew 127.6 mW,
# 106 mW of it in the macros (50 mW of fixed share above and 54 mW of
# clock-pin energy on ungated macro clocks); gating each macro clock by
# its port's requests keeps the total at or below 100 mW even with every
# tone reader at its full rate
[[goal]]
figure = "power_mw"
max = 100
