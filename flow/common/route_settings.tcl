# Global routing capacity by layer, read by routability-driven placement and
# by global routing

# M2 keeps the platform's reserve, because the cells' M1 pins are reached
# through it. Inside the lane's band only M2 and M4 run east to west, so M4
# gives up less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
