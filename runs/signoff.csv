name,figure,value
srm_tile,bench_disjoint_products_per_kcycle,7708
srm_tile,bench_multipass_products_per_kcycle,1962
srm_tile,bench_products_per_kcycle,7774
srm_tile,bench_refill_products_per_kcycle,8000
srm_tile,cell_area_um2,4551.53
srm_tile,core_area_um2,15019.2
srm_tile,die_area_um2,15553.3
srm_tile,excepted_endpoints,0
srm_tile,exceptions,2
srm_tile,hold_slack_ns,0.000634
srm_tile,period_ns,1.0667
srm_tile,power_mw,45.9118
srm_tile,setup_slack_ns,0.014049
srm_tile,synth_cells,26690
srm_tile,timed_endpoints,22990
srm_tile,wire_length_um,183410
srm_top,bench_disjoint_products_per_kcycle,7708
srm_top,bench_multipass_products_per_kcycle,1962
srm_top,bench_products_per_kcycle,7774
srm_top,bench_refill_products_per_kcycle,8000
srm_top,cell_area_um2,7086.89
srm_top,core_area_um2,161042
srm_top,die_area_um2,164660
srm_top,excepted_endpoints,52
srm_top,exceptions,14
srm_top,hold_slack_ns,0.001319
srm_top,max_delays_ns,1.0667
srm_top,period_ns,1.0667
srm_top,power_mw,378.741
srm_top,setup_slack_ns,0.019945
srm_top,synth_cells,33906
srm_top,timed_endpoints,39116
srm_top,wire_length_um,684321
srm_top-eco,bench_disjoint_products_per_kcycle,7708
srm_top-eco,bench_multipass_products_per_kcycle,1962
srm_top-eco,bench_products_per_kcycle,7774
srm_top-eco,bench_refill_products_per_kcycle,8000
srm_top-eco,cell_area_um2,6867.63
srm_top-eco,core_area_um2,161042
srm_top-eco,die_area_um2,164660
srm_top-eco,excepted_endpoints,52
srm_top-eco,exceptions,14
srm_top-eco,hold_slack_ns,0.001444
srm_top-eco,max_delays_ns,1.0667
srm_top-eco,period_ns,1.0667
srm_top-eco,power_mw,378.301
srm_top-eco,setup_slack_ns,0.017756
srm_top-eco,synth_cells,34038
srm_top-eco,timed_endpoints,38822
srm_top-eco,wire_length_um,690509
