# CONGESTION OF THE PLACED DESIGN
# A global route of a copy, on the layers and with the adjustment that routing will use
read_db $::env(RESULTS_DIR)/$::env(STEP).odb
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_routing_layers -signal M2-$::env(TOP_LAYER)
set_routing_layers -clock M4-$::env(TOP_LAYER)
set clean [check_routability -report_file $::env(CONGESTION_REPORT)]
puts "routable $clean"
