name,figure,value
hci_pchan,bench_pass_through_cycles,8
hci_pchan,bench_pc_read_gbps,288
hci_pchan,bench_pc_write_gbps,288
hci_pchan,bench_tile_read_gbps,2304
hci_pchan,bench_tile_write_gbps,2304
hci_pchan,cell_area_um2,3242.52
hci_pchan,core_area_um2,4591.83
hci_pchan,die_area_um2,4934.4
hci_pchan,excepted_endpoints,1282
hci_pchan,exceptions,11
hci_pchan,hold_slack_ns,-0.017679
hci_pchan,max_delays_ns,0.8889
hci_pchan,multicycles,-1
hci_pchan,period_ns,0.8889
hci_pchan,power_mw,9.76385
hci_pchan,setup_slack_ns,-0.11304
hci_pchan,synth_cells,14526
hci_pchan,timed_endpoints,24396
hci_pchan,wire_length_um,197733
