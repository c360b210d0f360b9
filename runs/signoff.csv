name,figure,value
hci_pchan,bench_pass_through_cycles,8
hci_pchan,bench_pc_read_gbps,288
hci_pchan,bench_pc_write_gbps,288
hci_pchan,bench_tile_read_gbps,2304
hci_pchan,bench_tile_write_gbps,2304
hci_pchan,cell_area_um2,3273.47
hci_pchan,core_area_um2,4591.83
hci_pchan,die_area_um2,4934.4
hci_pchan,excepted_endpoints,1282
hci_pchan,exceptions,11
hci_pchan,hold_slack_ns,0.00099
hci_pchan,max_delays_ns,0.8889
hci_pchan,multicycles,-1
hci_pchan,period_ns,0.8889
hci_pchan,power_mw,9.98259
hci_pchan,setup_slack_ns,-0.000806
hci_pchan,synth_cells,14526
hci_pchan,timed_endpoints,24396
hci_pchan,wire_length_um,196955
hci_tile,bench_pass_through_cycles,8
hci_tile,bench_pc_read_gbps,288
hci_tile,bench_pc_write_gbps,288
hci_tile,bench_tile_read_gbps,2304
hci_tile,bench_tile_write_gbps,2304
hci_tile,cell_area_um2,4246.22
hci_tile,core_area_um2,140985
hci_tile,die_area_um2,142102
hci_tile,excepted_endpoints,4762
hci_tile,exceptions,18
hci_tile,hold_slack_ns,-0.000186
hci_tile,max_delays_ns,0.8889
hci_tile,multicycles,-1
hci_tile,period_ns,0.8889
hci_tile,power_mw,367.465
hci_tile,setup_slack_ns,-0.000312
hci_tile,synth_cells,9131
hci_tile,timed_endpoints,50206
hci_tile,wire_length_um,816781
