name,figure,value
ventoux_mac,bench_strip_cycles,85031
ventoux_mac,cell_area_um2,658257
ventoux_mac,core_area_um2,1.98533e+06
ventoux_mac,die_area_um2,2.04698e+06
ventoux_mac,excepted_endpoints,0
ventoux_mac,exceptions,4
ventoux_mac,hold_slack_ns,0.12441
ventoux_mac,period_ns,6.666
ventoux_mac,power_mw,66.8642
ventoux_mac,setup_slack_ns,0.423872
ventoux_mac,synth_cells,25515
ventoux_mac,timed_endpoints,24930
ventoux_mac,wire_length_um,1.79193e+06
ventoux_mac-compact,bench_strip_cycles,85031
ventoux_mac-compact,cell_area_um2,667220
ventoux_mac-compact,core_area_um2,1.52319e+06
ventoux_mac-compact,die_area_um2,1.57967e+06
ventoux_mac-compact,excepted_endpoints,0
ventoux_mac-compact,exceptions,4
ventoux_mac-compact,hold_slack_ns,0.107483
ventoux_mac-compact,period_ns,6.666
ventoux_mac-compact,power_mw,67.3658
ventoux_mac-compact,setup_slack_ns,0.37324
ventoux_mac-compact,synth_cells,25515
ventoux_mac-compact,timed_endpoints,24930
ventoux_mac-compact,wire_length_um,1.81139e+06
ventoux_mac-eco,bench_strip_cycles,85031
ventoux_mac-eco,cell_area_um2,652507
ventoux_mac-eco,core_area_um2,1.98533e+06
ventoux_mac-eco,die_area_um2,2.04698e+06
ventoux_mac-eco,excepted_endpoints,0
ventoux_mac-eco,exceptions,4
ventoux_mac-eco,hold_slack_ns,0.116295
ventoux_mac-eco,period_ns,7.299
ventoux_mac-eco,power_mw,61.4196
ventoux_mac-eco,setup_slack_ns,0.580363
ventoux_mac-eco,synth_cells,25756
ventoux_mac-eco,timed_endpoints,24476
ventoux_mac-eco,wire_length_um,1.70996e+06
ventoux_mac-sp,bench_strip_cycles,85031
ventoux_mac-sp,cell_area_um2,652531
ventoux_mac-sp,core_area_um2,1.65197e+06
ventoux_mac-sp,die_area_um2,1.71183e+06
ventoux_mac-sp,excepted_endpoints,0
ventoux_mac-sp,exceptions,4
ventoux_mac-sp,hold_slack_ns,0.122369
ventoux_mac-sp,period_ns,6.666
ventoux_mac-sp,power_mw,66.8634
ventoux_mac-sp,setup_slack_ns,0.585955
ventoux_mac-sp,synth_cells,25756
ventoux_mac-sp,timed_endpoints,24826
ventoux_mac-sp,wire_length_um,1.65571e+06
