name,figure,value
virtio_rx,bench_beats_per_kcycle,1000
virtio_rx,bench_hit_to_dma_cycles,8
virtio_rx,bench_parked_64b_beats_per_kcycle,1000
virtio_rx,bench_parked_64b_packets_per_kcycle,500
virtio_rx,cell_area_um2,21185.5
virtio_rx,core_area_um2,86430
virtio_rx,core_aspect,1.5993
virtio_rx,die_area_um2,89059.1
virtio_rx,excepted_endpoints,2
virtio_rx,exceptions,8
virtio_rx,hold_slack_ns,0.012632
virtio_rx,max_delays_ns,1.92
virtio_rx,period_ns,0.64
virtio_rx,power_mw,195.041
virtio_rx,setup_slack_ns,0.025607
virtio_rx,synth_cells,90936
virtio_rx,timed_endpoints,212718
virtio_rx,wire_length_um,1.19973e+06
virtio_rx_b0,bench_beats_per_kcycle,1000
virtio_rx_b0,bench_hit_to_dma_cycles,8
virtio_rx_b0,bench_parked_64b_beats_per_kcycle,1000
virtio_rx_b0,bench_parked_64b_packets_per_kcycle,500
virtio_rx_b0,cell_area_um2,21191
virtio_rx_b0,core_area_um2,86430
virtio_rx_b0,core_aspect,1.5993
virtio_rx_b0,die_area_um2,89059.1
virtio_rx_b0,excepted_endpoints,2
virtio_rx_b0,exceptions,8
virtio_rx_b0,hold_slack_ns,0.007632
virtio_rx_b0,max_delays_ns,1.92
virtio_rx_b0,period_ns,0.64
virtio_rx_b0,power_mw,195.041
virtio_rx_b0,setup_slack_ns,0.026532
virtio_rx_b0,synth_cells,90936
virtio_rx_b0,timed_endpoints,212718
virtio_rx_b0,wire_length_um,1.1998e+06
