source [file join [file dirname [info script]] legalize_padding.tcl]

# global routing reserves more of met1 and met2, where the cells' pins and
# rails sit, so that detailed routing finds room; usage was 12% in run 3
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
