name,figure,value
virtio_rx,bench_beats_per_kcycle,1000
virtio_rx,bench_hit_to_dma_cycles,8
virtio_rx,cell_area_um2,21242.5
virtio_rx,core_area_um2,86430
virtio_rx,core_aspect,1.5993
virtio_rx,die_area_um2,89059.1
virtio_rx,excepted_endpoints,2
virtio_rx,exceptions,8
virtio_rx,hold_slack_ns,0.011317
virtio_rx,max_delays_ns,1.92
virtio_rx,period_ns,0.64
virtio_rx,power_mw,215.914
virtio_rx,setup_slack_ns,0.02165
virtio_rx,synth_cells,94459
virtio_rx,timed_endpoints,201114
virtio_rx,wire_length_um,1.20867e+06
