# dfe_top_r3_0: release 3.0, the power-recovered 1.0 GHz grade of the equalizer's top level, with
# the eight dfe_tile_1ghz instances of release 2.0 and nine SRAMs. Function, outline, pins, layers
# and clk_dsp at 1.0 ns as dfe_top_1ghz; workload power at most 78.2 mW.
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% per rail; each tile takes 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0           # assumed for every SRAM; IR figures that use it are estimates

[timing]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 1.0                # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0                # 200 MHz APB, asynchronous to clk_dsp
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_dsp", "pclk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# ADC samples from the abutting AFE
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# decisions to the LDPC decoder, and its ready
[[timing.port]]
name = ["ldpc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# APB and its interrupt, on pclk
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port in scan shift: half of the 10 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload of the testbench
[[goal]]
figure = "bench_symbols_per_valid_cycle"
min = 56

[[goal]]
figure = "bench_latency_cycles"
max = 17

[[goal]]
figure = "bench_adapt_latency_cycles"
max = 10

# the outline of dfe_top: from the tiles at 58%, the channels of at most 10 um, the SRAM columns and the pin strips
[[goal]]
figure = "die_area_um2"
max = 54250

# workload power at the typical corner, on the run that gave release 2.0's 102.97 mW
[power]
workload = "test=workload"

# release 2.0's 102.97 mW, less the 24.21 mW that the nine idle SRAMs draw at their clock pins,
# the 0.21 mW of the leaf buffers that drive those pins, and 0.3 mW of the top's own cells
[[goal]]
figure = "power_mw"
max = 78.2
