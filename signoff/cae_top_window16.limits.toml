# Fallow-CAE top, window-16 derivative: the top limits of release 1.0; the spine has no depth in it, and the outline joins after the first full pass
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the planned 13,000 cells of the spine

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail; each slice has 0.5

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # rst_n into its synchronizer

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Functional port budgets; each interface's delay holds in both directions
[[timing.port]]
name = ["fl_*"]
modes = ["func"]
input_ns = [0.0, 0.55]         # flash back-end, the farthest neighbour
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["nw_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["post_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate, from the testbench's workload run
[[goal]]
figure = "bench_cpl_in_per_kcycle"
min = 2000                     # two completions accepted per cycle

[[goal]]
figure = "bench_post_bytes_per_kcycle"
min = 32000                    # one 64-byte write every second cycle

# Coalescing-off completion that closes a run, wake of a gated slice included
[[goal]]
figure = "bench_latency_max_cycles"
max = 13
