Eleventh sign-off, stall assertion and group header figure (make signoff-record in a fresh clone of e30075f, final DEF 122f1fef)

lock         n/a
design       pass
bench        pass
coverage     pass
mutants      pass
gatesim      pass
size         pass
equiv        pass
rtl          pass
structure    pass
crossings    pass
frozen       n/a
placement    pass
macros       pass
grid         pass
routing      pass
antenna      n/a
power        pass
ir           pass
drc          pass
lvs          pass
corners      pass
parasitics   pass
slack        pass
clocks       pass
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
rebuilt      pass
levels       n/a
goals        open
    error bench_max_group_header_latency_cycles: this run measured no figure bench_max_group_header_latency_cycles; it has all_levels_cells, bench_cycles, bench_lane_cycles_per_message, bench_max_cycles, bench_max_lane_cycles_per_message, bench_max_ungrouped_latency_cycles, bench_min_cycles, bench_min_lane_cycles_per_message, bench_min_ungrouped_latency_cycles, bench_ungrouped_latency_cycles, branches_percent, cell_area_um2, clock_arrival_core_clk_func_FF_ns, clock_arrival_core_clk_func_SS_ns, clock_arrival_core_clk_func_TT_ns, clock_arrival_core_clk_shift_FF_ns, clock_arrival_core_clk_shift_SS_ns, clock_arrival_core_clk_shift_TT_ns, clock_arrival_mac_clk_func_FF_ns, clock_arrival_mac_clk_func_SS_ns, clock_arrival_mac_clk_func_TT_ns, clock_arrival_mac_clk_shift_FF_ns, clock_arrival_mac_clk_shift_SS_ns, clock_arrival_mac_clk_shift_TT_ns, clock_latency_ns, clock_power_mw, clock_skew_ns, clock_slew_ps, combinational_power_mw, control_mutants_percent, core_area_um2, core_height_um, core_width_um, crossings, die_area_um2, die_height_um, die_width_um, drc_stock_markers, drc_violations, excepted_endpoints and 57 more
    fail power_mw: 163.76 (at most 163)
    fail cell_area_um2: 23818 (at most 23400)
faults       n/a
record       n/a
verdict OPEN
