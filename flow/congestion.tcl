set out $::env(FLOW_OUT)
read_db $out/global_route.odb
gui::dump_heatmap Routing $out/reports/global_route.congestion.csv
