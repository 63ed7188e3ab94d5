name,figure,value
ventoux_mac,bench_strip_cycles,85031
ventoux_mac,cell_area_um2,636644
ventoux_mac,core_area_um2,1.98533e+06
ventoux_mac,die_area_um2,2.04698e+06
ventoux_mac,excepted_endpoints,0
ventoux_mac,exceptions,4
ventoux_mac,hold_slack_ns,0.135667
ventoux_mac,period_ns,7.299
ventoux_mac,power_mw,59.5527
ventoux_mac,setup_slack_ns,0.61569
ventoux_mac,synth_cells,25706
ventoux_mac,timed_endpoints,24458
ventoux_mac,wire_length_um,1.69189e+06
