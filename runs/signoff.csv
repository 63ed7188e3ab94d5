name,figure,value
ventoux_mac,bench_strip_cycles,85031
ventoux_mac,cell_area_um2,640750
ventoux_mac,core_area_um2,1.98533e+06
ventoux_mac,die_area_um2,2.04698e+06
ventoux_mac,excepted_endpoints,0
ventoux_mac,exceptions,4
ventoux_mac,hold_slack_ns,0.115047
ventoux_mac,period_ns,7.299
ventoux_mac,power_mw,60.3749
ventoux_mac,setup_slack_ns,0.59112
ventoux_mac,synth_cells,25623
ventoux_mac,timed_endpoints,24466
ventoux_mac,wire_length_um,1.7294e+06
