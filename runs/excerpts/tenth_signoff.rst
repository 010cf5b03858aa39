Tenth sign-off, defect repairs (make signoff at 707638f, final DEF 122f1fef)

lock         pass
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
goals        fail
    fail bench_max_ungrouped_latency_cycles: 15 (at most 9)
    fail power_mw: 163.76 (at most 163)
    fail cell_area_um2: 23818 (at most 23400)
faults       n/a
record       fail
    fail cell_area_um2: 23818, recorded as 22260 (within 445)
    fail excepted_endpoints: 288, recorded as 284 (within 0.02)
    fail setup_slack_ns: 0.061226, recorded as 0.11786 (within 0.02)
    fail synth_cells: 1.2147e+05, recorded as 1.1464e+05 (within 2.29e+03)
    fail timed_endpoints: 1.4074e+05, recorded as 1.2937e+05 (within 2.59e+03)
    fail wire_length_um: 1.4052e+06, recorded as 1.3074e+06 (within 2.61e+04)
verdict FAIL
